// Messages 0, 2 and 3 of every five are cancels, two of them with reserved bits, and the zero
// counts after a core reset accept them too. The others are a new order and a kind 2 or 3
// message with reserved bits. Every message takes one slot.
function automatic logic [127:0] cancel_mix(input int i, input int session, input int trader, input int firm);
  logic [3:0] bits = 4'(1 + (7 * i) % 15);
  case (i % 5)
    0: return reserved(cancel(session, trader, firm, i % 4, i % 2, 1), bits);
    1: return reserved(order(session, trader, firm, i % 4, 0, 1), bits);
    3: return reserved(message(KIND_CANCEL, session, trader, firm, 4, leg(0, 0, 1), leg(1, 1, 1), leg(2, 0, 1),
                               leg(3, 1, 1)), bits);
    4: return reserved(message(2 + i % 2, session, trader, firm, 1, leg(i % 4, 0, 1)), bits);
    default: return cancel(session, trader, firm, i % 4, i % 2, 1);
  endcase
endfunction

function automatic int cancel_mix_reason(input int i);
  return (i % 5 inside {0, 2, 3}) ? REASON_ACCEPT : REASON_FORMAT;
endfunction

function automatic int cancel_mix_accepts(input int first, input int count);
  int accepts = 0;
  for (int i = first; i < first + count; i++)
    accepts += (cancel_mix_reason(i) == REASON_ACCEPT);
  return accepts;
endfunction

task automatic case_cancel_reserved();
  logic [3:0] patterns [5] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111};
  int first;
  int first_cancel;
  int first_verdict;
  longint ticks;
  logic [31:0] value;
  logic [31:0] cancels_before;
  bit done;
  int accepted_at_reset;
  int verdicts_at_reset;

  // The monitor takes any output before the first accept after a reset as an error, so an
  // order goes ahead of the first kill.
  open_trader(80);
  open_firm(80);
  open_firm(81);
  send(order(49, 80, 80, 3, 0, 1));
  drain();
  set_trader_counts(80, 5, 0);
  set_firm_exposure(80, 0, 20, 20);

  // EMPTY THROTTLE BUCKET
  // One tick every 2^15 cycles from cycle 0. The section runs in the first tick period after a
  // core reset, so no token comes back between the session writes and the messages.
  reg_write(16'h0003, 81);
  drain();
  reg_write(16'h0009, 15);
  ticks = (edge_count - cycle_base) >>> 15;
  reg_write(16'h0100 + 50, session_word(1, ticks));
  reg_write(16'h0100 + 51, session_word(0, ticks));
  first = sb.accepts.size();
  first_cancel = sb.cancels.size();
  send(reserved(cancel(50, 80, 80, 0, 0, 1), 4'b0100));
  send(cancel(50, 80, 80, 0, 0, 1));
  send(reserved(cancel(50, 80, 80, 0, 0, 1), 4'b1111));
  send(reserved(cancel(51, 80, 80, 0, 0, 1), 4'b0001));
  send(reserved(order(51, 80, 80, 0, 0, 1), 4'b0001));
  send(reserved(cancel(51, 80, 81, 0, 0, 1), 4'b1000));
  send(reserved(message(KIND_CANCEL, 51, 80, 80, 2, leg(0, 0, 1), leg(1, 0, 0)), 4'b0010));
  drain();
  if ((edge_count - cycle_base) >>> 15 != ticks)
    fail("reserved bits on a cancel at an empty bucket: a refill tick passed during the section");
  expect_reasons(first, '{REASON_ACCEPT, REASON_THROTTLE, REASON_THROTTLE, REASON_THROTTLE, REASON_FORMAT,
                          REASON_KILL, REASON_FORMAT}, "reserved bits on a cancel at an empty bucket");
  expect_cancel_count(first_cancel, 0, "reserved bits on a cancel at an empty bucket");
  expect_read(16'h0100 + 50, session_word(0, ticks), "last token taken by a cancel with reserved bits");
  expect_read(16'h0100 + 51, session_word(0, ticks), "empty session after cancels with reserved bits");
  reg_write(16'h0004, 81);
  reg_write(16'h0009, 0);
  expect_read(16'h2000 + 4 * 80, {16'd0, 16'd4}, "open orders of trader 80 after one accepted cancel");
  expect_read(16'h2000 + 4 * 80 + 3, 1, "accepted cancels of trader 80");
  expect_read(firm_addr(0, 80, 0), 19, "buy exposure of firm 80 after one accepted cancel");

  // SAME EFFECT AS A CLEAN CANCEL
  // Key 82 takes clean cancels and key 83 the same cancels with reserved bits. An order of each
  // then finds open orders at zero, or breaches its open-order limit of 1.
  begin
    logic [127:0] shapes [9];
    int shape_slots [9] = '{1, 1, 2, 1, 3, 1, 1, 1, 1};
    longint offsets [];
    logic [3:0] bits [9] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111, 4'b1010, 4'b0101, 4'b0011, 4'b1100};
    logic [31:0] exposure [4][2] = '{'{91, 92}, '{43, 100}, '{0, 91}, '{89, 94}};  // by group and side, after the order
    for (int key = 82; key < 84; key++) begin
      set_trader_limits(key, 1, 16'hFFFF);
      set_trader_counts(key, 6, 2);
      open_firm(key);
      for (int g = 0; g < 4; g++)
        set_firm_exposure(key, g, 100, 100);
    end
    drain();
    first = sb.accepts.size();
    first_cancel = sb.cancels.size();
    for (int key = 82; key < 84; key++) begin
      shapes[0] = cancel(52, key, key, 0, 0, 10);
      shapes[1] = message(KIND_CANCEL, 52, key, key, 4, leg(0, 1, 5), leg(1, 0, 7), leg(2, 1, 9), leg(3, 0, 11));
      shapes[2] = message(KIND_CANCEL, 52, key, key, 2, leg(1, 0, 20), leg(1, 0, 30));
      shapes[3] = cancel(52, key, key, 2, 0, 150);
      shapes[4] = message(KIND_CANCEL, 52, key, key, 3, leg(3, 1, 1), leg(3, 1, 2), leg(3, 1, 3));
      shapes[5] = message(KIND_CANCEL, 52, key, key, 2, leg(0, 0, 4), leg(1, 0, 0));
      for (int i = 6; i < 9; i++)
        shapes[i] = cancel(52, key, key, 0, 1, 1);
      foreach (shapes[i])
        send(key == 83 ? reserved(shapes[i], bits[i]) : shapes[i]);
    end
    send(order(52, 82, 82, 0, 0, 1));
    send(order(52, 83, 83, 0, 0, 1));
    drain();
    offsets = new[20];
    offsets[0] = 0;
    for (int i = 1; i < 20; i++)
      offsets[i] = offsets[i - 1] + 2 * ((i - 1) < 18 ? shape_slots[(i - 1) % 9] : 1);
    expect_accept_offsets(first, offsets, "slots of cancels with and without reserved bits");
    for (int key = 0; key < 2; key++) begin
      string what = key ? "cancels with reserved bits" : "clean cancels";
      for (int i = 0; i < 9; i++)
        expect_reason(first + 9 * key + i, (i == 5) ? REASON_FORMAT : REASON_ACCEPT,
                      $sformatf("%s, message %0d", what, i));
      expect_reason(first + 18 + key, REASON_ACCEPT, $sformatf("order after %s", what));
    end
    expect_cancel_count(first_cancel, 0, "cancels with and without reserved bits");
    for (int key = 82; key < 84; key++) begin
      string what = (key == 83) ? "after cancels with reserved bits" : "after clean cancels";
      // The trader's first order since the core reset opens a window
      expect_read(16'h2000 + 16'(4 * key), {16'd1, 16'd1},
                  $sformatf("open orders and rate count of trader %0d %s", key, what));
      expect_read(16'h2000 + 16'(4 * key + 1), 32'(sb.accepts[first + 18 + key - 82].cycle >>> 10),
                  $sformatf("rate window start of trader %0d %s", key, what));
      expect_read(16'h2000 + 16'(4 * key + 2), 1, $sformatf("accepted new orders of trader %0d %s", key, what));
      expect_read(16'h2000 + 16'(4 * key + 3), 8, $sformatf("accepted cancels of trader %0d %s", key, what));
      for (int g = 0; g < 4; g++)
        for (int side = 0; side < 2; side++)
          expect_read(firm_addr(g, key, side), exposure[g][side],
                      $sformatf("%s exposure of firm %0d group %0d %s", side ? "sell" : "buy", key, g, what));
    end
  end

  // NEW ORDERS AND KINDS 2 AND 3
  open_trader(84);
  open_firm(84);
  first = sb.accepts.size();
  first_cancel = sb.cancels.size();
  foreach (patterns[p]) begin
    send(reserved(order(53, 84, 84, p % 4, 0, 1), patterns[p]));
    send(reserved(message(KIND_ORDER, 53, 84, 84, 4, leg(0, 0, 1), leg(1, 1, 1), leg(2, 0, 1), leg(3, 1, 1)),
                  patterns[p]));
    send(reserved(message(2, 53, 84, 84, 1, leg(p % 4, 0, 1)), patterns[p]));
    send(reserved(message(3, 53, 84, 84, 1, leg(p % 4, 0, 1)), patterns[p]));
  end
  send(message(2, 53, 84, 84, 1, leg(0, 0, 1)));
  send(message(3, 53, 84, 84, 1, leg(0, 0, 1)));
  send(order(53, 84, 84, 1, 0, 1));
  drain();
  for (int i = 0; i < 22; i++)
    expect_reason(first + i, REASON_FORMAT, $sformatf("new order or kind 2 or 3, message %0d", i));
  expect_reason(first + 22, REASON_ACCEPT, "clean order after reserved bits on other kinds");
  expect_cancel_count(first_cancel, 0, "reserved bits on new orders and kinds 2 and 3");
  expect_read(16'h2000 + 4 * 84, {16'd1, 16'd1}, "open orders and rate count of trader 84, clean order only");
  expect_read(16'h2000 + 4 * 84 + 3, 0, "accepted cancels of trader 84");
  expect_read(firm_addr(0, 84, 0), 0, "buy exposure of firm 84 group 0");
  expect_read(firm_addr(1, 84, 0), 1, "buy exposure of firm 84 group 1, clean order only");

  // KILL
  open_trader(85);
  set_trader_counts(85, 3, 0);
  first = sb.accepts.size();
  first_cancel = sb.cancels.size();
  reg_write(16'h0003, 85);
  send(reserved(cancel(54, 85, 85, 0, 0, 1), 4'b0001));
  send(cancel(54, 85, 85, 0, 0, 1));
  send(reserved(order(54, 85, 85, 0, 0, 1), 4'b0010));
  drain();
  reg_write(16'h0004, 85);
  reg_write(16'h0002, 1);
  send(reserved(cancel(54, 85, 85, 1, 0, 1), 4'b1111));
  send(reserved(message(KIND_CANCEL, 54, 85, 86, 2, leg(2, 0, 1), leg(3, 1, 1)), 4'b0100));
  send(reserved(message(3, 54, 85, 85, 1, leg(1, 0, 1)), 4'b1000));
  drain();
  reg_write(16'h0002, 0);
  send(reserved(cancel(54, 85, 85, 0, 0, 1), 4'b0010));
  drain();
  expect_reasons(first, '{REASON_KILL, REASON_KILL, REASON_FORMAT, REASON_KILL, REASON_KILL, REASON_FORMAT,
                          REASON_ACCEPT}, "cancels with reserved bits under kill");
  expect_cancel_count(first_cancel, 2, "cancels with reserved bits under kill");
  if (sb.cancels.size() == first_cancel + 2
      && (sb.cancels[first_cancel].data !== make_cancel(CAUSE_FIRM_KILL, 1'b0, 0, 85, 4'b1111, 16'h0000)
          || sb.cancels[first_cancel + 1].data !== make_cancel(CAUSE_GLOBAL_KILL, 1'b0, 0, 0, 4'b0000, 16'h0000)))
    fail("cancels with reserved bits under kill: expected the firm kill cancel and the global kill cancel only");
  expect_read(16'h2000 + 4 * 85, {16'd0, 16'd2}, "open orders of trader 85, cleared kill only");
  expect_read(16'h2000 + 4 * 85 + 3, 1, "accepted cancels of trader 85, cleared kill only");

  // KILL IN FLIGHT
  // Cancels older than the kill slot are accepted and the younger ones get kill, so the
  // reasons run accept, then kill.
  set_trader_counts(86, 100, 0);
  drain();
  first = sb.accepts.size();
  first_cancel = sb.cancels.size();
  for (int i = 0; i < 40; i++)
    send(reserved(cancel(55 + i % 2, 86, 87, i % 4, i % 2, 1), patterns[i % 5]));
  @(accept_event);
  reg_write(16'h0003, 87);
  drain();
  reg_write(16'h0004, 87);
  begin
    int accepts = 0;
    int kills = 0;
    for (int i = 0; i < 40 && first + i < sb.accepts.size(); i++) begin
      int v = verdict_of(first + i);
      if (v < 0)
        continue;
      if (sb.verdicts[v].data[36:33] == 4'(REASON_ACCEPT) && kills == 0)
        accepts++;
      else if (sb.verdicts[v].data[36:33] == 4'(REASON_KILL))
        kills++;
      else
        fail($sformatf("cancels with reserved bits across a kill, message %0d: got %s after %0d accepts and %0d kills", i,
                       verdict_text(sb.verdicts[v].data), accepts, kills));
    end
    if (accepts == 0 || kills == 0)
      fail($sformatf("cancels with reserved bits across a kill: %0d accepted and %0d killed, expected some of each",
                     accepts, kills));
    expect_cancel_count(first_cancel, 1, "cancels with reserved bits across a kill");
    if (sb.cancels.size() == first_cancel + 1
        && sb.cancels[first_cancel].data !== make_cancel(CAUSE_FIRM_KILL, 1'b0, 0, 87, 4'b1111, 16'h0000))
      fail("cancels with reserved bits across a kill: expected the firm kill cancel only");
    expect_read(16'h2000 + 4 * 86, {16'd0, 16'(100 - accepts)}, "open orders of trader 86 after the kill");
    expect_read(16'h2000 + 4 * 86 + 3, accepts, "accepted cancels of trader 86 after the kill");
  end

  // PURGE
  // A purge window holds the messages accepted two and four edges after the breaching order,
  // and the one at six edges is checked normally.
  open_trader(88);
  set_trader_counts(89, 5, 0);
  open_firm(88);
  set_firm_limits(87, 2, 100, 100);
  set_firm_exposure(87, 2, 90, 0);
  set_firm_exposure(87, 1, 50, 0);
  drain();
  first = sb.accepts.size();
  first_cancel = sb.cancels.size();
  send(order(56, 88, 87, 2, 0, 20));
  send(reserved(cancel(56, 89, 87, 2, 0, 1), 4'b0010));
  send(reserved(cancel(56, 89, 87, 1, 0, 1), 4'b1000));
  send(reserved(cancel(56, 89, 87, 2, 0, 1), 4'b1111));
  drain();
  expect_accept_offsets(first, '{0, 2, 4, 6}, "cancels with reserved bits behind a firm breach");
  expect_reasons(first, '{REASON_POSITION, REASON_PURGE, REASON_ACCEPT, REASON_ACCEPT},
                 "cancels with reserved bits behind a firm breach");
  expect_cancel_count(first_cancel, 1, "cancels with reserved bits behind a firm breach");
  if (sb.cancels.size() == first_cancel + 1
      && sb.cancels[first_cancel].data !== make_cancel(CAUSE_BREACH, 1'b0, 88, 87, 4'b0100, sb.accepts[first].data[47:32]))
    fail("cancels with reserved bits behind a firm breach: expected the mass cancel of the breaching order only");
  expect_read(firm_addr(2, 87, 0), 89, "buy exposure of firm 87 group 2, purged cancel not applied");
  expect_read(firm_addr(1, 87, 0), 49, "buy exposure of firm 87 group 1, outside the breached groups");
  expect_read(16'h2000 + 4 * 89, {16'd0, 16'd3}, "open orders of trader 89 after a purge");
  expect_read(16'h2000 + 4 * 89 + 3, 2, "accepted cancels of trader 89 after a purge");

  set_trader_limits(90, 1, 16'hFFFF);
  set_trader_counts(90, 1, 0);
  drain();
  first = sb.accepts.size();
  first_cancel = sb.cancels.size();
  send(order(57, 90, 88, 0, 0, 1));
  send(reserved(cancel(57, 90, 89, 1, 0, 1), 4'b0001));
  send(reserved(message(KIND_CANCEL, 57, 90, 88, 2, leg(0, 0, 1), leg(3, 1, 1)), 4'b0100));
  send(reserved(cancel(57, 90, 89, 3, 1, 1), 4'b1111));
  drain();
  expect_accept_offsets(first, '{0, 2, 4, 6}, "cancels with reserved bits behind a trader breach");
  expect_reasons(first, '{REASON_OPEN, REASON_PURGE, REASON_PURGE, REASON_ACCEPT},
                 "cancels with reserved bits behind a trader breach");
  expect_cancel_count(first_cancel, 1, "cancels with reserved bits behind a trader breach");
  if (sb.cancels.size() == first_cancel + 1
      && sb.cancels[first_cancel].data !== make_cancel(CAUSE_BREACH, 1'b1, 90, 88, 4'b0000, sb.accepts[first].data[47:32]))
    fail("cancels with reserved bits behind a trader breach: expected the mass cancel of the breaching order only");
  expect_read(16'h2000 + 4 * 90, {16'd0, 16'd0}, "open orders of trader 90 after a purge");
  expect_read(16'h2000 + 4 * 90 + 3, 1, "accepted cancels of trader 90 after a purge");

  // VERDICTS HELD BACK
  // Eight verdict entries and the output flops hold nine messages, and the rest wait at the
  // gateway until vd_ready rises. A second batch sees vd_ready high on a third of the edges.
  reg_read(16'h2000 + 4 * 91 + 3, cancels_before);
  vd_ready_percent = 0;
  wait_cycles(2);
  first = sb.accepts.size();
  first_cancel = sb.cancels.size();
  for (int i = 0; i < 15; i++)
    send(cancel_mix(i, 58, 91, 91));
  queue_fill(first, 9, 200, "cancels with reserved bits with vd_ready low");
  vd_ready_percent = 33;
  for (int i = 15; i < 40; i++)
    send(cancel_mix(i, 58, 91, 91));
  wait_sent();
  vd_ready_percent = 100;
  drain();
  if (sb.accepts.size() - first != 40)
    fail($sformatf("cancels with reserved bits under back-pressure: %0d of 40 messages accepted",
                   sb.accepts.size() - first));
  for (int i = 0; i < 40; i++)
    expect_reason(first + i, cancel_mix_reason(i),
                  $sformatf("cancels with reserved bits under back-pressure, message %0d", i));
  expect_accept_order(first, 40, "cancels with reserved bits under back-pressure");
  expect_cancel_count(first_cancel, 0, "cancels with reserved bits under back-pressure");
  expect_read(16'h2000 + 4 * 91 + 3, cancels_before + cancel_mix_accepts(0, 40),
              "accepted cancels of trader 91 after back-pressure");

  // REGISTER PORT RESET
  // The core runs on and keeps its state, so every message keeps its verdict. The read cut
  // off by the reset may or may not be served, and the scoreboard alone judges its data. The
  // cancel after the reset names another trader, so the first read after it has one answer.
  reg_read(16'h2000 + 4 * 91 + 3, cancels_before);
  first = sb.accepts.size();
  first_cancel = sb.cancels.size();
  first_verdict = sb.verdicts.size();
  fork
    reg_access(1'b0, 16'h2000 + 4 * 91 + 3, '0, value, done);
    begin
      wait (rp_req);
      for (int i = 0; i < 16; i++)
        send(cancel_mix(i, 59, 91, 91));
      @(accept_event);
      rp_reset(6, 1.3);
    end
    begin
      @(negedge rp_rst_n);
      accepted_at_reset = sb.accepts.size() - first;
      verdicts_at_reset = sb.verdicts.size() - first_verdict;
    end
  join
  if (verdicts_at_reset >= accepted_at_reset || accepted_at_reset >= 16)
    fail($sformatf("cancels with reserved bits across a register port reset: %0d messages accepted and %0d verdicts when rp_rst_n fell, expected some in flight and some still to come",
                   accepted_at_reset, verdicts_at_reset));
  begin
    longint release_edge = edge_count;
    if (stim.gw_queue.size() != 0 || sb.accepts.size() != first + 16)
      fail($sformatf("cancels with reserved bits across a register port reset: %0d of 16 messages accepted before the reset ended",
                     sb.accepts.size() - first));

    // first transfers after the reset
    send(reserved(cancel(59, 92, 92, 0, 0, 1), 4'b0100));
    expect_read(16'h2000 + 4 * 91 + 3, cancels_before + cancel_mix_accepts(0, 16),
                "accepted cancels of trader 91, read first after the register port reset");
    drain();
    if (sb.accepts.size() != first + 17)
      fail("cancel with reserved bits after a register port reset: not accepted");
    else if (sb.accepts[first + 16].edge_number > release_edge + 3)
      fail($sformatf("cancel with reserved bits after a register port reset: accepted at edge %0d, expected at the first slot, by edge %0d",
                     sb.accepts[first + 16].edge_number, release_edge + 3));
  end
  for (int i = 0; i < 16; i++)
    expect_reason(first + i, cancel_mix_reason(i),
                  $sformatf("cancels with reserved bits across a register port reset, message %0d", i));
  expect_reason(first + 16, REASON_ACCEPT, "cancel with reserved bits, first message after a register port reset");
  expect_accept_order(first, 17, "cancels with reserved bits across a register port reset");
  expect_cancel_count(first_cancel, 0, "cancels with reserved bits across a register port reset");
  expect_read(16'h2000 + 4 * 92 + 3, 1, "accepted cancels of trader 92 after the register port reset");

  // CORE RESET
  // A message whose verdict has not transferred by edge r + 3 gets none. With vd_ready high
  // the verdict of a single-slot message transfers at its accept edge + 8. The first two rounds
  // take rst_n low behind the seventh accept, so the eighth message is accepted at edge r. Later
  // rounds move rst_n one cycle later every second round, and the last round holds vd_ready low.
  // Each round takes another phase of clk. The monitor records no transfer at edges r to r + 3,
  // so the round records its own.
  for (int round = 0; round < 9; round++) begin
    logic [63:0] window_verdict [longint];
    longint window_edge [longint];
    bit released = 1'b0;
    bit held = (round == 8);
    int trigger = (round < 2) ? 7 : 8;
    int delay = (round < 2) ? 0 : (round - 2) / 2;
    longint low_edge;
    first = sb.accepts.size();
    first_cancel = sb.cancels.size();
    if (held)
      vd_ready_percent = 0;
    fork
      begin
        while (!released) begin
          @(negedge clk);
          if (vd_valid && vd_ready) begin
            window_verdict[vd_data[31:0]] = vd_data;
            window_edge[vd_data[31:0]] = edge_count + 1;
          end
        end
      end
      begin
        for (int i = 0; i < 8; i++)
          send(cancel_mix(i + round, 60, 94, 94));
        wait (sb.accepts.size() >= first + trigger);
        repeat (delay) @(posedge clk);
        core_reset(6, period_ns * (0.1 + 0.2 * real'(round % 4)));
        released = 1'b1;
      end
      begin
        // offered while rst_n is low, so it is the first transfer after the sweep
        wait (core_in_reset);
        repeat (4) @(posedge clk);
        send(reserved(cancel(60, 95, 95, round % 4, 0, 1), patterns[round % 5]));
        send(reserved(order(60, 95, 95, round % 4, 0, 1), patterns[round % 5]));
        send(reserved(message(3, 60, 95, 95, 1, leg(0, 0, 1)), patterns[round % 5]));
      end
    join
    low_edge = reset_low_edge;
    wait_ready();
    vd_ready_percent = 100;
    drain();

    // messages in flight
    for (int i = 0; i < 8 && first + i < sb.accepts.size(); i++) begin
      accept_rec_t a = sb.accepts[first + i];
      longint due_edge = a.edge_number + 8 + 2 * (slot_count(a.data) - 1);
      bit due = !held && due_edge <= low_edge + 3;
      string what = $sformatf("cancels with reserved bits across a core reset, round %0d, message %0d accepted at edge %0d, rst_n low at edge %0d",
                              round, i, a.edge_number, low_edge);
      longint id = longint'(a.data[63:32]);
      if (a.edge_number > low_edge + 2)
        fail($sformatf("%s: accepted after edge r + 2", what));
      if (due && !window_verdict.exists(id))
        fail($sformatf("%s: no verdict, expected its transfer at edge %0d", what, due_edge));
      else if (due && window_edge[id] != due_edge)
        fail($sformatf("%s: verdict transferred at edge %0d, expected at edge %0d", what, window_edge[id], due_edge));
      else if (due && (window_verdict[id][36:33] != 4'(cancel_mix_reason(i + round))
                       || window_verdict[id][32] != (cancel_mix_reason(i + round) == REASON_ACCEPT)))
        fail($sformatf("%s: got %s, expected reason %0d", what, verdict_text(window_verdict[id]),
                       cancel_mix_reason(i + round)));
      if (!due && (window_verdict.exists(id) || verdict_of(first + i) >= 0))
        fail($sformatf("%s: got a verdict, expected none since it could not transfer by edge %0d", what, low_edge + 3));
    end

    // first messages after the sweep
    if (sb.accepts.size() != first + 11)
      fail($sformatf("cancels with reserved bits after a core reset, round %0d: %0d messages accepted, expected 11", round,
                     sb.accepts.size() - first));
    else begin
      if (sb.accepts[first + 8].cycle != 0)
        fail($sformatf("cancel with reserved bits after a core reset, round %0d: accepted %0d cycles after gw_ready rose",
                       round, sb.accepts[first + 8].cycle));
      expect_reasons(first + 8, '{REASON_ACCEPT, REASON_FORMAT, REASON_FORMAT},
                     $sformatf("reserved bits after a core reset, round %0d, zero counts", round));
    end
    expect_cancel_count(first_cancel, 0, $sformatf("cancels with reserved bits across a core reset, round %0d", round));
    expect_read(16'h2000 + 4 * 95, 0, $sformatf("open orders of trader 95 after a core reset, round %0d", round));
    expect_read(16'h2000 + 4 * 95 + 3, 1, $sformatf("accepted cancels of trader 95 after a core reset, round %0d", round));
  end
endtask
