// rp_rst_n is sampled low at edges r and r + 1 and high from r + 2, and the write is raised
// between r + 1 and r + 2. It must run once, whatever the port did while it was in reset.
task automatic write_in_release_cycle(input logic [15:0] addr, input logic [31:0] wdata, input string what);
  int rises = rp_ack_rises;
  bit done;
  fork
    rp_reset(2, 1.0);
    begin
      @(negedge rp_rst_n);
      @(posedge rp_clk);
      stim.reg_write_at_release(addr, wdata, done);
    end
  join
  if (!done)
    fail($sformatf("%s: the write raised as the register port reset ended was cut off", what));
  wait_cycles(100);
  if (rp_ack_rises != rises + 1)
    fail($sformatf("%s: rp_ack rose %0d times for one write", what, rp_ack_rises - rises));
endtask

task automatic case_release_cycle_request();
  int first;
  int first_cancel;
  int kills = 0;
  int accepted = 0;
  logic [47:0] kill = make_cancel(CAUSE_FIRM_KILL, 1'b0, 0, 10, 4'b1111, 16'h0000);

  // firm kill with the core idle and the cancel queue empty
  drain();
  first_cancel = sb.cancels.size();
  write_in_release_cycle(16'h0003, 10, "firm kill in the first cycle after a register port reset");
  drain();
  for (int c = first_cancel; c < sb.cancels.size(); c++)
    if (sb.cancels[c].data === kill)
      kills++;
  if (kills != 1)
    fail($sformatf("firm kill in the first cycle after a register port reset: %0d mass cancels for firm 10, expected 1",
                   kills));
  expect_read(16'h0010, 32'h0000_0400, "kill bits after a firm kill in the first cycle after a register port reset");
  reg_write(16'h0004, 10);

  // Trader 33 stands at its open-order limit of 5, so only the order after the write of 4 is
  // accepted, and a second execution of the write lets one more in.
  set_trader_limits(33, 5, 16'hFFFF);
  set_trader_counts(33, 5, 0);
  open_firm(33);
  drain();
  first = sb.accepts.size();
  for (int i = 0; i < 30; i++)
    send(order(36, 33, 33, i % 4, 0, 1), 7);
  wait_cycles(60);
  write_in_release_cycle(16'h2000 + 4 * 33, {16'd0, 16'd4},
                         "open orders written in the first cycle after a register port reset");
  drain();
  for (int i = first; i < sb.accepts.size(); i++) begin
    int v = verdict_of(i);
    if (v >= 0 && sb.verdicts[v].data[32])
      accepted++;
  end
  if (accepted != 1)
    fail($sformatf("open orders written in the first cycle after a register port reset: %0d orders of trader 33 accepted, expected 1",
                   accepted));
  expect_read(16'h2000 + 4 * 33, {16'd1, 16'd5}, "open orders of trader 33 at its limit");
endtask
