// Saturated link with slots from first_slot to last_slot. Up to pattern_last every third slot is
// an order of a clash trader in bank 0 and the others are orders of the free trader in bank 1, so
// a bank 0 refresh that reads after the second free boundary meets the next bank 0 slot when it
// would write.
task automatic send_clash_pattern(input longint first_slot, input longint pattern_last, input longint last_slot,
                                  input int clash_trader [], input int free_trader, input int firm,
                                  input string what);
  int first;
  int count = int'((last_slot - first_slot) / 2) + 1;
  int clashes = 0;
  wait_until_cycle(first_slot - 2 - 3);
  first = sb.accepts.size();
  for (int i = 0; i < count; i++) begin
    longint slot = first_slot + 2 * i;
    int trader = free_trader;
    if (slot <= pattern_last && (slot - first_slot) % 6 == 0) begin
      trader = clash_trader[clashes % clash_trader.size()];
      clashes++;
    end
    send(order(i % 64, trader, firm, 0, i % 2, 1));
  end
  drain();
  if (sb.accepts[first].cycle != first_slot - 2)
    fail($sformatf("%s: burst accepted from cycle %0d, expected %0d", what, sb.accepts[first].cycle, first_slot - 2));
  expect_lost_slot(first, count, -1, what);
endtask

// An aged refresh that meets a slot of its bank two cycles after its read waits for the next free
// boundary of the bank to write, and the next trader follows. A refresh that finds a young start
// writes nothing and moves on as well.
task automatic case_refresh_retry();
  int clash_trader [1] = '{200};
  int young_trader [8] = '{60, 61, 62, 63, 64, 65, 66, 67};
  int free_trader = 400;
  int firm = 91;
  int refreshed_trader [8] = '{29, 30, 31, 43, 44, 70, 75, 76};
  int refresh_unit [8] = '{1, 1, 2, 2, 2, 4, 4, 4};

  core_reset(4, clk_drive_ns());
  wait_ready();
  open_trader(clash_trader[0]);
  open_trader(free_trader);
  foreach (young_trader[i])
    open_trader(young_trader[i]);
  set_firm_limits(firm, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
  if (edge_count - cycle_base >= 1850)
    fail($sformatf("refresh retry: programming ended at cycle %0d", edge_count - cycle_base));

  // Bank 0 slots stand at the ends of cycles 1,950 + 6m up to 2,196. Trader 29 is refreshed in
  // cycle 1,922, ahead of the pattern. Trader 30 falls due in cycle 1,986 on a bank 0 slot,
  // reads after the free boundary of cycle 1,988 and writes at the end of cycle 1,991, in unit
  // 1. Trader 31 falls due in cycle 2,050 on a free boundary, in unit 2, and meets the bank 0
  // slot of cycle 2,052, so it writes after the free boundary of cycle 2,054. Traders 32 and 33
  // follow in cycles 2,114 and 2,180, and every trader k keeps its due cycle 64 (k + 1) + 2, so
  // traders 43 and 44 are both in unit 2.
  send_clash_pattern(1950, 2196, 2260, clash_trader, free_trader, firm, "refresh retry, aged start");

  // Traders 60 to 67 open their windows in the first bank 0 slots, in unit 3. Traders 60 to 62
  // are refreshed before their first orders and the others find young starts, so every start
  // reads 3. The traders from 68 on keep their due cycles, so traders 70, 75 and 76 are all
  // refreshed in unit 4.
  send_clash_pattern(4044, 4500, 4520, young_trader, free_trader, firm, "refresh retry, young start");

  wait_until_cycle(64 * 76 + 258 + 64);
  foreach (refreshed_trader[i])
    expect_read(16'h2000 + 16'(4 * refreshed_trader[i] + 1), 32'h8000_0000 + 32'(refresh_unit[i]),
                $sformatf("window start of trader %0d, refreshed around a clash pattern", refreshed_trader[i]));
  foreach (young_trader[i])
    expect_read(16'h2000 + 16'(4 * young_trader[i] + 1), 32'd3,
                $sformatf("window start of trader %0d, opened by an order before its refresh", young_trader[i]));
endtask
