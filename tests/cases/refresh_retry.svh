// Saturated link with slots from first_slot to last_slot. Up to pattern_last every third slot is
// an order of a clash trader in bank 0 and the others are orders of the free trader in bank 1, so
// a bank 0 refresh is issued two boundaries after a bank 0 slot and meets the next at its check.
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

// An aged refresh that meets a slot of its bank at its check writes nothing and waits again for
// the same trader, while a refresh that finds a young start moves on.
task automatic case_refresh_retry();
  int clash_trader [1] = '{200};
  int young_trader [8] = '{60, 61, 62, 63, 64, 65, 66, 67};
  int free_trader = 400;
  int firm = 91;
  int refreshed_trader [8] = '{29, 30, 31, 43, 44, 70, 75, 76};
  int refresh_unit [8] = '{1, 2, 2, 2, 3, 4, 4, 5};

  core_reset(4, clk_drive_ns());
  wait_ready();
  open_trader(clash_trader[0]);
  open_trader(free_trader);
  foreach (young_trader[i])
    open_trader(young_trader[i]);
  set_firm_limits(firm, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
  if (edge_count - cycle_base >= 1850)
    fail($sformatf("refresh retry: programming ended at cycle %0d", edge_count - cycle_base));

  // Trader 29 is refreshed in cycle 1,922, ahead of the pattern. Trader 30 falls due in cycle
  // 1,986 and is issued at the end of cycle 1,990, and again every six cycles, each time
  // meeting a bank 0 slot at its check. The last bank 0 slot is at the end of cycle 2,196, so it
  // is issued for good at the end of cycle 2,200, in unit 2. The dues of cycles 2,050, 2,114 and
  // 2,178 are merged with it, and trader k then falls due in cycle 64 k + 258.
  send_clash_pattern(1950, 2196, 2260, clash_trader, free_trader, firm, "refresh retry, aged start");

  // Traders 60 to 67 open their windows in the first bank 0 slots, so their refreshes find young
  // starts. Each meets a bank 0 slot at its check and still moves on, so the traders from 68 on
  // keep their times, with traders 75 and 76 on either side of unit 5.
  send_clash_pattern(4044, 4500, 4520, young_trader, free_trader, firm, "refresh retry, young start");

  wait_until_cycle(64 * 76 + 258 + 64);
  foreach (refreshed_trader[i])
    expect_read(16'h2000 + 16'(4 * refreshed_trader[i] + 1), 32'h8000_0000 + 32'(refresh_unit[i]),
                $sformatf("window start of trader %0d, refreshed around a clash pattern", refreshed_trader[i]));
  foreach (young_trader[i])
    expect_read(16'h2000 + 16'(4 * young_trader[i] + 1), 32'd3,
                $sformatf("window start of trader %0d, opened by an order before its refresh", young_trader[i]));
endtask
