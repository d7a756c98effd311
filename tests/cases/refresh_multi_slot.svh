// Sends a message at the end of a cycle and checks that it was taken there.
task automatic send_at_cycle(input logic [127:0] m, input longint cycle, input string what);
  int first;
  if (edge_count - cycle_base >= cycle - 3)
    fail($sformatf("%s: reached cycle %0d, too late to send for cycle %0d", what, edge_count - cycle_base, cycle));
  wait_until_cycle(cycle - 3);
  first = sb.accepts.size();
  send(m);
  drain();
  if (first >= sb.accepts.size() || sb.accepts[first].cycle != cycle)
    fail($sformatf("%s: message accepted at cycle %0d, expected %0d",
                   what, first < sb.accepts.size() ? sb.accepts[first].cycle : -1, cycle));
  else
    expect_reason(first, REASON_ACCEPT, what);
endtask

// A refresh that reads its trader's entry after the last slot of a multi-slot message of the
// trader and before the message's write. A message writes its entry four cycles after its last
// slot, and only its first slot uses the bank, so the refresh finds the bank free and reads the
// entry as it was before the message. The message's write then lands at the first free boundary
// of the bank, which leaves the refresh with nothing to write.
//
// Trader t falls due in cycle 64 (t + 1) + 2 after a core reset, with the link idle and no
// register access in flight, so for each bank b:
//
//   trader       message                        accepted     slots                refresh  lands
//   64 + 256 b   order, group b: buy 3, sell 2  C - 6        C - 4, C - 2         C        C + 2
//   73 + 256 b   cancel, group b: buy 1, buy 1  C - 6        C - 4, C - 2         C        C + 2
//   79 + 256 b   order, group b: 3 legs         C - 8        C - 6, C - 4, C - 2  C        C + 2
//   100 + 256 b  order, groups 0 to 3           C - 2 - 2 s  C - 2 s to C - 2     C        C + 2
//
// where C is the trader's due cycle and s the slot count of a four-leg order with one leg in each
// group, 1 with four firm leg checkers and 2 with two or three. The refresh reads the start of
// 0x8000_0000 left by the sweep, aged, and takes the boundary at C + 2 as its write boundary, at
// which the message lands first. Every message falls in unit 4 + 16 b, or 6 + 16 b for trader
// 100 + 256 b. A cancel of a trader in the next bank follows the four-leg order on the link, so its
// accept shows the order's slot count.
task automatic case_refresh_multi_slot();
  int firm = 63;
  int session = 40;
  logic [31:0] unit;

  core_reset(4, clk_drive_ns());
  wait_ready();

  // limits and open orders
  for (int b = 0; b < 4; b++) begin
    reg_write(16'h1000 + 16'(64 + 256 * b), 32'hFFFF_FFFF);
    reg_write(16'h1000 + 16'(79 + 256 * b), 32'hFFFF_FFFF);
    reg_write(16'h1000 + 16'(100 + 256 * b), 32'hFFFF_FFFF);
    set_firm_limits(firm, b, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    set_trader_counts(73 + 256 * b, 5, 0);
  end
  if (edge_count - cycle_base >= first_refresh_cycle(64) - 100)
    fail($sformatf("refresh next to a multi-slot message: programming ended at cycle %0d", edge_count - cycle_base));

  for (int b = 0; b < 4; b++) begin
    int order_trader = 64 + 256 * b;
    int cancel_trader = 73 + 256 * b;
    int long_trader = 79 + 256 * b;
    int spread_trader = 100 + 256 * b;
    int follow_trader = 104 + 256 * ((b + 1) % 4);
    logic [127:0] spread;
    longint spread_accept;
    int slots;
    int first;
    logic [15:0] order_word = 16'h2000 + 16'(4 * order_trader);
    logic [15:0] cancel_word = 16'h2000 + 16'(4 * cancel_trader);
    logic [15:0] long_word = 16'h2000 + 16'(4 * long_trader);
    logic [15:0] spread_word = 16'h2000 + 16'(4 * spread_trader);
    unit = 32'(4 + 16 * b);

    // two-slot order
    send_at_cycle(message(KIND_ORDER, session, order_trader, firm, 2, leg(b, 0, 3), leg(b, 1, 2)),
                  first_refresh_cycle(order_trader) - 6,
                  $sformatf("two-slot order of trader %0d before its refresh", order_trader));
    expect_read(order_word, 32'h0001_0001, $sformatf("counts of trader %0d after a two-slot order met its refresh", order_trader));
    expect_read(order_word + 1, unit, $sformatf("window start of trader %0d opened by a two-slot order next to its refresh", order_trader));
    expect_read(order_word + 2, 1, $sformatf("accepted new orders of trader %0d after a two-slot order", order_trader));
    expect_read(order_word + 3, 0, $sformatf("accepted cancels of trader %0d after a two-slot order", order_trader));
    send(order(session, order_trader, firm, b, 0, 1));
    drain();
    expect_read(order_word, 32'h0002_0002, $sformatf("counts of trader %0d after a second order in its window", order_trader));

    // two-slot cancel
    send_at_cycle(message(KIND_CANCEL, session, cancel_trader, firm, 2, leg(b, 0, 1), leg(b, 0, 1)),
                  first_refresh_cycle(cancel_trader) - 6,
                  $sformatf("two-slot cancel of trader %0d before its refresh", cancel_trader));

    // three-slot order
    send_at_cycle(message(KIND_ORDER, session, long_trader, firm, 3, leg(b, 0, 1), leg(b, 1, 1), leg(b, 0, 2)),
                  first_refresh_cycle(long_trader) - 8,
                  $sformatf("three-slot order of trader %0d before its refresh", long_trader));

    expect_read(cancel_word, 32'h0000_0004, $sformatf("open orders of trader %0d after a two-slot cancel met its refresh", cancel_trader));
    expect_read(cancel_word + 1, 32'h8000_0000 + unit, $sformatf("window start of trader %0d moved by a two-slot cancel", cancel_trader));
    expect_read(cancel_word + 3, 1, $sformatf("accepted cancels of trader %0d after a two-slot cancel", cancel_trader));
    expect_read(long_word, 32'h0001_0001, $sformatf("counts of trader %0d after a three-slot order met its refresh", long_trader));
    expect_read(long_word + 1, unit, $sformatf("window start of trader %0d opened by a three-slot order next to its refresh", long_trader));
    expect_read(long_word + 2, 1, $sformatf("accepted new orders of trader %0d after a three-slot order", long_trader));

    // four-leg order across the groups
    spread = message(KIND_ORDER, session, spread_trader, firm, 4, leg(0, 0, 1), leg(1, 1, 1), leg(2, 0, 1), leg(3, 1, 1));
    slots = slot_count(spread);
    spread_accept = first_refresh_cycle(spread_trader) - 2 - 2 * slots;
    if (edge_count - cycle_base >= spread_accept - 3)
      fail($sformatf("four-leg order of trader %0d: reached cycle %0d, too late to send for cycle %0d", spread_trader,
                     edge_count - cycle_base, spread_accept));
    wait_until_cycle(spread_accept - 3);
    first = sb.accepts.size();
    send(spread);
    send(cancel(session + 1, follow_trader, firm, 0, 0, 1));
    drain();
    if (first >= sb.accepts.size() || sb.accepts[first].cycle != spread_accept)
      fail($sformatf("four-leg order of trader %0d accepted at cycle %0d, expected %0d", spread_trader,
                     first < sb.accepts.size() ? sb.accepts[first].cycle : -1, spread_accept));
    expect_accept_offsets(first, '{0, 2 * slots}, $sformatf("four-leg order of trader %0d and the cancel behind it",
                                                           spread_trader));
    for (int i = first; i < first + 2 && i < sb.accepts.size(); i++)
      expect_reason(i, REASON_ACCEPT, $sformatf("four-leg order of trader %0d and the cancel behind it", spread_trader));
    expect_read(spread_word, 32'h0001_0001, $sformatf("counts of trader %0d after a four-leg order met its refresh", spread_trader));
    expect_read(spread_word + 1, unit + 2, $sformatf("window start of trader %0d opened by a four-leg order next to its refresh",
                                                     spread_trader));
  end

  refresh_cancelled_wait();
endtask

// A refresh that waits to write is cancelled by a commit of its trader, and the next refresh,
// due while it waited, is launched at the boundary at which the commit lands.
//
// After a core reset with the link idle, trader 29 falls due in cycle 1,922 and is launched at
// its end, since no slot stands there. Cancels of bank 0 traders are then accepted at the end of
// every second cycle from 1,922 to 2,044, so bank 0 is used by every slot from 1,924 to 2,046
// and the refresh, aged, waits to write throughout. Trader 30 falls due in cycle 1,986 and waits for it.
// The cancel of trader 29 accepted at the end of cycle 2,042 has its slot at 2,044 and lands at
// 2,048, where the slot leaves bank 0 free. Trader 30 is therefore launched at the end of cycle
// 2,048, with now in cycle 2,046, and writes start 0x8000_0001. Had the cancelled refresh still
// been in progress at 2,048, trader 30 would be launched two cycles later, in unit 2.
task automatic refresh_cancelled_wait();
  int waiting_trader = 29;
  int next_trader = 30;
  int filler_trader = 200;
  int firm = 63;
  longint first_accept = 1922;
  longint cancel_accept = 2042;
  longint last_accept = 2044;
  int count = int'((last_accept - first_accept) / 2) + 1;
  logic [15:0] waiting_word = 16'h2000 + 16'(4 * waiting_trader);
  int first;

  core_reset(4, clk_drive_ns());
  wait_ready();
  set_trader_counts(waiting_trader, 5, 0);
  if (edge_count - cycle_base >= first_accept - 100)
    fail($sformatf("cancelled refresh wait: programming ended at cycle %0d", edge_count - cycle_base));

  // saturated bank 0 burst
  wait_until_cycle(first_accept - 3);
  first = sb.accepts.size();
  for (int i = 0; i < count; i++) begin
    int trader = first_accept + 2 * i == cancel_accept ? waiting_trader : filler_trader;
    send(cancel(i % 64, trader, firm, 0, i % 2, 1));
  end
  drain();
  if (sb.accepts[first].cycle != first_accept)
    fail($sformatf("cancelled refresh wait: burst accepted from cycle %0d, expected %0d", sb.accepts[first].cycle,
                   first_accept));
  expect_lost_slot(first, count, -1, "cancelled refresh wait");
  for (int i = first; i < first + count; i++)
    expect_reason(i, REASON_ACCEPT, "cancelled refresh wait");

  // cancel stands, next trader in unit 1
  expect_read(waiting_word, 32'h0000_0004, $sformatf("open orders of trader %0d after its cancel met its waiting refresh",
                                                     waiting_trader));
  expect_read(waiting_word + 1, 32'h8000_0001, $sformatf("window start of trader %0d moved by its cancel",
                                                         waiting_trader));
  expect_read(waiting_word + 3, 1, $sformatf("accepted cancels of trader %0d", waiting_trader));
  expect_read(16'h2000 + 16'(4 * next_trader + 1), 32'h8000_0001,
              $sformatf("window start of trader %0d, launched where the cancel of trader %0d landed", next_trader,
                        waiting_trader));
  expect_read(16'h2000 + 16'(4 * (next_trader + 1) + 1), 32'h8000_0002,
              $sformatf("window start of trader %0d, due after the burst", next_trader + 1));
endtask
