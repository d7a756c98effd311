// Slots of bank 0 at three boundaries in four leave one free boundary in every four, which is
// enough for a refresh to read and then write, so every bank 0 refresh that falls due during the
// load is done in its own unit and no slot is lost.
task automatic case_refresh_bank_load();
  int loaded_trader = 40;
  int free_trader = 300;
  int firm = 90;
  int count = 1100;
  longint first_slot = 1002;
  longint last_loaded_slot = 3132;
  int first;
  int refreshed_trader [6] = '{15, 16, 17, 30, 31, 47};
  int open_orders [2] = '{5, 8};
  int rate_count [2] = '{7, 9};

  core_reset(4, clk_drive_ns());
  wait_ready();
  open_trader(loaded_trader);
  open_trader(free_trader);
  set_firm_limits(firm, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
  for (int i = 0; i < 2; i++)
    set_trader_counts(15 + i, open_orders[i], rate_count[i]);
  if (edge_count - cycle_base >= first_slot - 100)
    fail($sformatf("refresh bank load: programming ended at cycle %0d", edge_count - cycle_base));

  // Message i is accepted at the end of cycle 1,000 + 2i, and its slot is issued two cycles later.
  wait_until_cycle(first_slot - 2 - 3);
  first = sb.accepts.size();
  for (int i = 0; i < count; i++) begin
    longint slot = first_slot + 2 * i;
    bit loaded = slot <= last_loaded_slot && (last_loaded_slot - slot) / 2 % 4 != 2;
    send(order(i % 64, loaded ? loaded_trader : free_trader, firm, 0, i % 2, 1));
  end
  drain();
  if (sb.accepts[first].cycle != first_slot - 2)
    fail($sformatf("refresh bank load: burst accepted from cycle %0d, expected %0d", sb.accepts[first].cycle,
                   first_slot - 2));
  expect_lost_slot(first, count, -1, "link on bank 0 at three boundaries in four");

  // Bank 0 is free at the ends of cycles 1,008 + 8m up to 3,128. Trader 15 falls due in cycle
  // 1,026 on a bank 0 slot, reads after the free boundary at the end of cycle 1,032, in unit 1,
  // and meets bank 0 again at the end of cycle 1,034. It writes at the end of cycle 1,041, after
  // the next free boundary. Trader 16 falls due in cycle 1,090 and reads after cycle 1,096. Each
  // trader k waits at most eight cycles for a free boundary and is done well before the next
  // falls due, so it is refreshed in unit 64 (k + 1) / 1,024 (rounded down). Traders 30 and 31
  // fall on either side of unit 2, and trader 47, the last during the load, reads after cycle
  // 3,080 in unit 3.
  wait_until_cycle(4098 + 64);
  foreach (refreshed_trader[i])
    expect_read(16'h2000 + 16'(4 * refreshed_trader[i] + 1),
                32'h8000_0000 + 32'(first_refresh_unit(refreshed_trader[i])),
                $sformatf("window start of trader %0d, refreshed during the bank load", refreshed_trader[i]));

  // Traders 15 and 16 are refreshed four cycles apart in one bank, and each keeps its own counts.
  for (int i = 0; i < 2; i++)
    expect_read(16'h2000 + 16'(4 * (15 + i)), {16'(rate_count[i]), 16'(open_orders[i])},
                $sformatf("counts of trader %0d after its refresh", 15 + i));
endtask
