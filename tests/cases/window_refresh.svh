task automatic wait_until_cycle(input longint cycle);
  while (edge_count - cycle_base < cycle)
    @(posedge clk);
endtask

// After a core reset the refresh of trader k falls due in cycle 64 (k + 1) + 2. A message
// accepted at the end of cycle c has its first slot issued at the end of cycle c + 2, so the
// refresh is issued at the end of the cycle in which it falls due when neither the slot issued
// there nor the one issued two cycles before uses the trader's bank. Its now is then that of
// cycle 64 (k + 1), in unit (k + 1) / 16 of the first round.
function automatic longint first_refresh_cycle(input int trader);
  return 64 * (longint'(trader) + 1) + 2;
endfunction

function automatic longint first_refresh_unit(input int trader);
  return (first_refresh_cycle(trader) - 2) >>> 10;
endfunction

// From first on, a message must be accepted at the end of every second cycle except cycle
// lost. A negative lost allows no gap.
function automatic void expect_lost_slot(input int first, input int count, input longint lost, input string what);
  string missing = "";
  string expected = lost < 0 ? "none" : $sformatf("%0d", lost);
  for (int i = first + 1; i < first + count; i++)
    for (longint c = sb.accepts[i - 1].cycle + 2; c < sb.accepts[i].cycle; c += 2)
      missing = {missing, missing == "" ? "" : ", ", $sformatf("%0d", c)};
  if (missing == "")
    missing = "none";
  if (missing != expected)
    fail($sformatf("%s: no accept at the end of cycles %s, expected %s", what, missing, expected));
endfunction

task automatic case_window_refresh();
  // Start ages at each trader's first refresh. The first lies 40 units short of a wrap, so the
  // stored start would read as a current window by the time of its order.
  int start_trader [8] = '{197, 245, 309, 437, 565, 693, 821, 949};
  logic [31:0] start_age [8] = '{32'hFFFF_FFD8, 32'h3FFF_FC18, 32'h3FFF_FFFF, 32'h4000_0000, 32'h7FFF_FFFF,
                                 32'h8000_0000, 32'hC000_0000, 32'hFFFF_FFFF};
  bit start_rewritten [8] = '{1, 0, 0, 1, 1, 1, 1, 1};
  int start_reason [8] = '{REASON_ACCEPT, REASON_RATE, REASON_ACCEPT, REASON_ACCEPT, REASON_ACCEPT, REASON_ACCEPT,
                           REASON_ACCEPT, REASON_ACCEPT};
  int ahead_trader [3] = '{700, 701, 152};
  int cancel_trader = 460;
  int order_trader [6] = '{476, 492, 508, 524, 540, 556};
  int write_trader [7] = '{642, 644, 646, 648, 650, 652, 654};
  int untouched_trader = 100;
  int first_round_trader [2] = '{110, 111};
  int second_round_trader [2] = '{30, 31};
  int late_trader = 1000;
  int burst_trader [2] = '{333, 666};
  int first_round_late [3] = '{980, 1000, 1023};
  int second_round_early [3] = '{0, 5, 10};
  int firm = 70;
  int first;
  int burst;
  logic [31:0] written_start [8];
  logic [31:0] value;

  core_reset(4, clk_drive_ns());
  wait_ready();

  // programming ahead of the first refreshes
  open_firm(firm);
  foreach (start_trader[i]) begin
    written_start[i] = 32'(first_refresh_unit(start_trader[i])) - start_age[i];
    set_trader_limits(start_trader[i], 16'hFFFF, 2);
    set_trader_counts(start_trader[i], 0, 2);
    reg_write(16'h2000 + 16'(4 * start_trader[i] + 1), written_start[i]);
    if (edge_count - cycle_base >= first_refresh_cycle(start_trader[i]))
      fail($sformatf("window refresh: start of trader %0d written at cycle %0d, after its refresh", start_trader[i],
                     edge_count - cycle_base));
  end
  foreach (ahead_trader[i]) begin
    set_trader_limits(ahead_trader[i], 16'hFFFF, 2);
    set_trader_counts(ahead_trader[i], 0, 2);
  end
  set_trader_counts(cancel_trader, 20, 0);
  foreach (order_trader[j])
    open_trader(order_trader[j]);
  foreach (burst_trader[j])
    open_trader(burst_trader[j]);
  for (int t = 0; t < 16; t++)
    open_trader(t);
  for (int f = 0; f < 4; f++)
    open_firm(f);
  expect_read(16'h2000 + 16'(4 * late_trader + 1), 32'h8000_0000, "window start left by the sweep");
  if (edge_count - cycle_base >= 8 * 1024)
    fail($sformatf("window refresh: programming ended at cycle %0d, after unit 8 began", edge_count - cycle_base));

  // Starts written ahead of now in unit 8, each at the rate limit, so an order is accepted
  // only when the start reads as expired. Trader 700 orders before now passes its start and
  // trader 701 after, with neither refreshed in between. Trader 152 is refreshed in unit 9,
  // which moves its start before now passes it.
  wait_until_cycle(8 * 1024 + 16);
  reg_write(16'h2000 + 16'(4 * ahead_trader[0] + 1), 32'd11);
  reg_write(16'h2000 + 16'(4 * ahead_trader[1] + 1), 32'd9);
  reg_write(16'h2000 + 16'(4 * ahead_trader[2] + 1), 32'd11);
  first = sb.accepts.size();
  send(order(33, ahead_trader[0], firm, 0, 0, 1));
  drain();
  wait_until_cycle(10 * 1024 + 16);
  send(order(33, ahead_trader[1], firm, 1, 0, 1));
  drain();
  expect_read(16'h2000 + 16'(4 * ahead_trader[2] + 1), 32'h8000_0009, "start written ahead of now, moved by its refresh");
  wait_until_cycle(12 * 1024 + 16);
  send(order(33, ahead_trader[2], firm, 2, 0, 1));
  drain();
  expect_reason(first, REASON_ACCEPT, "order before now passes a start written ahead");
  expect_reason(first + 1, REASON_RATE, "order after now passes a start written ahead, with no refresh between");
  expect_reason(first + 2, REASON_ACCEPT, "order after now passes a start written ahead, moved by a refresh first");
  for (int i = 0; i < 3; i++)
    if (sb.accepts[first + i].cycle >>> 10 != 8 + 2 * i)
      fail($sformatf("window refresh: order on a start written ahead accepted at cycle %0d, outside unit %0d",
                     sb.accepts[first + i].cycle, 8 + 2 * i));

  // The first refresh falls due in cycle 66 and takes trader 0, so trader 110 is refreshed in
  // unit 6 and trader 111 at the edge of unit 7. A first refresh one period earlier or later
  // would put both in one unit.
  expect_read(16'h2000 + 16'(4 * untouched_trader + 1), 32'h8000_0000 + 32'(first_refresh_unit(untouched_trader)),
              "window start of a trader refreshed after the sweep");
  foreach (first_round_trader[i])
    expect_read(16'h2000 + 16'(4 * first_round_trader[i] + 1),
                32'h8000_0000 + 32'(first_refresh_unit(first_round_trader[i])),
                $sformatf("window start of trader %0d, with trader 0 refreshed first in cycle 66", first_round_trader[i]));

  // Cancels every fourth cycle across the refresh of their trader use its bank at every second
  // boundary, so the refresh waits until they end, in the same unit, and must keep the counts
  // that they commit.
  wait_until_cycle(first_refresh_cycle(cancel_trader) - 26);
  for (int i = 0; i < 12; i++)
    send(cancel(30, cancel_trader, firm, i % 4, 0, 1), 2);
  drain();
  expect_read(16'h2000 + 16'(4 * cancel_trader), {16'd0, 16'd8}, "open orders after cancels across a refresh");
  expect_read(16'h2000 + 16'(4 * cancel_trader + 1), 32'h8000_0000 + 32'(first_refresh_unit(cancel_trader)),
              "window start refreshed between cancels");
  expect_read(16'h2000 + 16'(4 * cancel_trader + 3), 12, "accepted cancels across a refresh");

  // An order that opens a window in one of the slots around its trader's refresh, each
  // trader at another phase. The refresh must see the new start and write nothing.
  foreach (order_trader[j]) begin
    wait_until_cycle(first_refresh_cycle(order_trader[j]) - 12 + 2 * j);
    first = sb.accepts.size();
    send(order(31, order_trader[j], firm, 0, 0, 1));
    for (int i = 0; i < 4; i++)
      send(cancel(31, order_trader[j], firm, 1 + i % 3, 0, 1), 2);
    drain();
    expect_read(16'h2000 + 16'(4 * order_trader[j]), {16'd1, 16'd0}, "order and cancels around a refresh");
    expect_read(16'h2000 + 16'(4 * order_trader[j] + 1), 32'(sb.accepts[first].cycle >>> 10),
                "window opened just before a refresh");
    expect_read(16'h2000 + 16'(4 * order_trader[j] + 2), 1, "accepted new orders around a refresh");
    expect_read(16'h2000 + 16'(4 * order_trader[j] + 3), 4, "accepted cancels around a refresh");
  end

  // Register writes that reach the core a little before or after their trader's refresh. A
  // count written next to the refresh must stand, and so must a young start.
  foreach (write_trader[j]) begin
    wait_until_cycle(first_refresh_cycle(write_trader[j]) - 8 - 4 * j);
    if (j % 2 == 0)
      reg_write(16'h2000 + 16'(4 * write_trader[j] + 2), 32'h5A00 + j);
    else
      reg_write(16'h2000 + 16'(4 * write_trader[j] + 1), 32'(first_refresh_unit(write_trader[j])) - 3);
  end
  foreach (write_trader[j]) begin
    if (j % 2 == 0) begin
      expect_read(16'h2000 + 16'(4 * write_trader[j] + 2), 32'h5A00 + j, "count written next to a refresh");
      expect_read(16'h2000 + 16'(4 * write_trader[j] + 1), 32'h8000_0000 + 32'(first_refresh_unit(write_trader[j])),
                  "window start refreshed next to a write of another word");
    end
    else
      expect_read(16'h2000 + 16'(4 * write_trader[j] + 1), 32'(first_refresh_unit(write_trader[j])) - 3,
                  "young start written next to a refresh");
  end

  // rewritten or kept starts
  wait_until_cycle(first_refresh_cycle(start_trader[7]) - 2000);
  expect_read(16'h2000 + 16'(4 * start_trader[7] + 1), written_start[7], "window start before its refresh");
  wait_until_cycle(first_refresh_cycle(start_trader[7]) + 200);
  foreach (start_trader[i])
    expect_read(16'h2000 + 16'(4 * start_trader[i] + 1),
                start_rewritten[i] ? 32'h8000_0000 + 32'(first_refresh_unit(start_trader[i])) : written_start[i],
                $sformatf("window start %0d units old at its refresh", start_age[i]));
  if (edge_count - cycle_base >= 62536 - 100)
    fail($sformatf("window refresh: reads of the first round ended at cycle %0d", edge_count - cycle_base));

  // A saturated link of single-slot orders from the end of cycle 62,536 to the end of cycle
  // 66,300, on traders of banks 1 and 2 only. No slot is lost across C = 65,536. The refreshes
  // of traders 977 to 1,023 (bank 3) and of traders 0 to 10 in the second round (bank 0) find
  // their banks free and are issued in the cycles in which they fall due.
  wait_until_cycle(62536 - 3);
  burst = sb.accepts.size();
  for (int i = 0; i < 1883; i++)
    send(order(i % 64, burst_trader[i % 2], firm, i % 4, i % 2, 1));
  drain();
  if (sb.accepts[burst].cycle != 62536)
    fail($sformatf("window refresh: first burst accepted from cycle %0d, expected 62536", sb.accepts[burst].cycle));
  if (sb.accepts[burst + 1882].cycle != 66300)
    fail($sformatf("window refresh: first burst ended at cycle %0d, expected 66300", sb.accepts[burst + 1882].cycle));
  expect_lost_slot(burst, 1883, -1, "saturated link across C = 65,536");

  // Trader k of the second round falls due in cycle 65,536 + 64 (k + 1) + 2, in unit 64 on.
  foreach (first_round_late[i]) begin
    int t = first_round_late[i];
    expect_read(16'h2000 + 16'(4 * t + 1), 32'h8000_0000 + 32'(first_refresh_unit(t)),
                $sformatf("window start of trader %0d, refreshed during the saturated link", t));
  end
  foreach (second_round_early[i]) begin
    int t = second_round_early[i];
    expect_read(16'h2000 + 16'(4 * t + 1), 32'h8000_0000 + 32'(64 + first_refresh_unit(t)),
                $sformatf("window start of trader %0d in the second round, refreshed during the saturated link", t));
  end
  foreach (burst_trader[j])
    for (int w = 0; w < 4; w++)
      reg_read(16'h2000 + 16'(4 * burst_trader[j] + w), value);

  // The second round follows the first without a gap, so trader 30 is refreshed at the end of
  // cycle 67,522 in unit 65 and trader 31 at the end of cycle 67,586 in unit 66.
  wait_until_cycle(67586 + 64);
  foreach (second_round_trader[i]) begin
    int t = second_round_trader[i];
    expect_read(16'h2000 + 16'(4 * t + 1), 32'h8000_0000 + 32'(64 + first_refresh_unit(t)),
                $sformatf("window start of trader %0d in the second round", t));
  end

  // orders at the rate limit, with the longest window
  reg_write(16'h000A, 32'hFFFF_FFFF);
  first = sb.accepts.size();
  foreach (start_trader[i])
    send(order(32, start_trader[i], firm, i % 4, 0, 1), 12);
  drain();
  foreach (start_trader[i])
    expect_reason(first + i, start_reason[i],
                  $sformatf("order after a start %0d units old at its refresh", start_age[i]));
  reg_write(16'h000A, 32'h400);

  // A second saturated link, of traders 0 to 15 in bank 0, from the end of cycle 131,010 across
  // C = 131,072. The refreshes then due are of traders in bank 3, and no slot is lost.
  wait_until_cycle(131010 - 3);
  burst = sb.accepts.size();
  for (int i = 0; i < 60; i++)
    send(workload_message(16, 20));
  drain();
  if (sb.accepts[burst].cycle != 131010)
    fail($sformatf("window refresh: second burst accepted from cycle %0d, expected 131010", sb.accepts[burst].cycle));
  expect_lost_slot(burst, 60, -1, "saturated link across C = 131,072");

  // second round, issued at the end of cycle 72,002
  expect_read(16'h2000 + 16'(4 * untouched_trader + 1),
              32'h8000_0000 + 32'(64 + first_refresh_unit(untouched_trader)),
              $sformatf("window start of trader %0d in the second round", untouched_trader));
endtask
