// The init sweep sets every window start to 0x8000_0000, 2^31 units before C = 0, which
// stands for a trader idle longer than any window. Rate counts sit at the rate limit of 3, so
// an order is accepted only when it opens a new window.
task automatic case_trader_age();
  int first;
  int first_cancel;
  logic [31:0] none [] = '{};
  logic [31:0] longest [] = '{-WINDOW_LENGTH_MAX, -WINDOW_LENGTH_MAX + 1, -WINDOW_LENGTH_MAX - 1};

  // trader 200 opens a window before the reset
  open_trader(200);
  open_firm(200);
  send(order(23, 200, 200, 0, 0, 1));
  drain();
  core_reset(4, clk_drive_ns());
  wait_ready();

  // Only word 0 is written for traders 200 and 201. Trader 202 also gets word 1 written with
  // zero, a start a few units before now, so its window is still open.
  open_firm(200);
  for (int t = 200; t < 203; t++) begin
    set_trader_limits(t, 16'hFFFF, 3);
    set_trader_counts(t, 0, 3);
  end
  reg_write(16'h2000 + 4 * 202 + 1, 0);
  drain();
  first = sb.accepts.size();
  first_cancel = sb.cancels.size();
  for (int t = 200; t < 203; t++)
    send(order(23, t, 200, t % 4, 0, 1), 12);
  drain();
  expect_reason(first, REASON_ACCEPT, "window start after a core reset, trader with a window before the reset");
  expect_reason(first + 1, REASON_ACCEPT, "window start after a core reset, trader without orders");
  expect_reason(first + 2, REASON_RATE, "window start written as zero after a core reset");
  if (sb.cancels.size() != first_cancel + 1
      || sb.cancels[first_cancel].data !== make_cancel(CAUSE_BREACH, 1'b1, 202, 200, 4'b0000, sb.accepts[first + 2].data[47:32]))
    fail($sformatf("window start after a core reset: %0d mass cancels, expected one for the rate breach of trader 202",
                   sb.cancels.size() - first_cancel));
  for (int t = 200; t < 202; t++) begin
    expect_read(16'h2000 + 16'(4 * t), {16'd1, 16'd1}, $sformatf("rate count of trader %0d in its new window", t));
    expect_read(16'h2000 + 16'(4 * t + 1), 32'(sb.accepts[first + t - 200].cycle >>> 10),
                $sformatf("window start of trader %0d", t));
  end
  expect_read(16'h2000 + 4 * 202, {16'd3, 16'd0}, "rate count of trader 202 after its breach");

  // The longest window W is 2^30 units. With RATE_WINDOW at its largest value, the starts lie
  // W, W - 1 and W + 1 units before now.
  open_firm(60);
  reg_write(16'h000A, 32'hFFFF_FFFF);
  expect_read(16'h000A, 32'hFFFF_FFFF, "RATE_WINDOW above the longest window reads back as written");
  first = sb.accepts.size();
  rate_window_trial(32'hFFFF_FFFF, none, longest, 210);
  expect_reason(first, REASON_ACCEPT, "longest rate window, start W units before now");
  expect_reason(first + 1, REASON_RATE, "longest rate window, start W - 1 units before now");
  expect_reason(first + 2, REASON_ACCEPT, "longest rate window, start W + 1 units before now");
  reg_write(16'h000A, 32'h400);

  // Every trader opens a window after a core reset, and its second order falls inside that
  // window after all the other traders have opened theirs. Each start comes from the sweep
  // word of its own entry, so each trader is taken. A rate limit of 1 turns the second order
  // into a breach.
  core_reset(4, clk_drive_ns());
  wait_ready();
  open_firm(62);
  for (int t = 0; t < 1024; t++)
    set_trader_limits(t, 16'hFFFF, 1);
  drain();
  first = sb.accepts.size();
  for (int pass = 0; pass < 2; pass++)
    for (int t = 0; t < 1024; t++)
      send(order(t % 64, t, 62, t % 4, pass, 1));
  drain();
  for (int i = 0; i < 2048; i++)
    expect_reason(first + i, i < 1024 ? REASON_ACCEPT : REASON_RATE,
                  $sformatf("window start of every trader, %s order of trader %0d", i < 1024 ? "first" : "second", i % 1024));
endtask
