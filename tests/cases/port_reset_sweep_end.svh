// A write waits for the init sweep, and the register port takes its reset just as the sweep
// ends. Software lowers rp_req with rp_rst_n and then shows a firm kill of firm 77 on the bus.
// The waiting write may run or not, but the word on the bus must never run.
task automatic case_port_reset_sweep_end();
  longint ready_edges;
  int ran = 0;
  int withheld = 0;
  real earliest = 1.0e9;
  real latest = -1.0e9;

  // edges from the release of rst_n to the first gw_ready, with no request waiting
  core_reset(4, clk_drive_ns());
  wait_ready();
  ready_edges = cycle_base - reset_release_edge;

  // rst_n rises one clk cycle later against rp_clk in each round, so the port reset moves
  // across the end of the sweep in steps of about 0.6 ns.
  for (int round = 0; round < 17; round++) begin
    int first_cancel = sb.cancels.size();
    real released;
    real ready_ns;
    real port_reset_ns;
    logic [31:0] depth;
    logic [31:0] kills;
    bit done;

    @(posedge rp_clk);
    wait_cycles(round);
    core_reset(4, clk_drive_ns());
    released = $realtime - clk_drive_ns();
    ready_ns = released + real'(1 + ready_edges) * period_ns;
    fork
      stim.reg_write_dropped_at_reset(16'h0008, 7, done);
    join_none

    // The port takes its reset at the last rp_clk edge before ready_ns + 2 ns. rp_rst_n falls
    // after the edge 40 ns ahead of it, and rp_clk edges are 10 ns apart.
    port_reset_ns = rp_edge_ns + 10.0 * $floor((ready_ns + 2.0 - rp_edge_ns) / 10.0);
    #(port_reset_ns - 45.0 - $realtime);
    stim.show_bus_word(1'b1, 16'h0003, 77);
    rp_reset(3, RP_DRIVE_NS);
    wait_ready();
    reg_read(16'h0008, depth);
    reg_read(16'h0012, kills);
    drain();

    if (port_reset_ns - ready_ns < earliest)
      earliest = port_reset_ns - ready_ns;
    if (port_reset_ns - ready_ns > latest)
      latest = port_reset_ns - ready_ns;
    if (depth == 7)
      ran++;
    else if (depth == 'h3FF)
      withheld++;
    else
      fail($sformatf("port reset at the end of the sweep, round %0d: THROTTLE_DEPTH reads 0x%08h, expected 7 or 0x3FF",
                     round, depth));
    if (kills[13])
      fail($sformatf("port reset at the end of the sweep, round %0d: firm 77 killed by the word on the bus", round));
    for (int c = first_cancel; c < sb.cancels.size(); c++)
      if (sb.cancels[c].data[20:13] == 77)
        fail($sformatf("port reset at the end of the sweep, round %0d: mass cancel %s", round,
                       cancel_text(sb.cancels[c].data)));
  end
  $display("port reset at the end of the sweep: port reset %0.1f to %0.1f ns from the first gw_ready, write run in %0d rounds, not run in %0d",
           earliest, latest, ran, withheld);
  if (ran == 0 || withheld == 0)
    fail($sformatf("port reset at the end of the sweep: the write ran in %0d rounds and not in %0d, so the rounds missed the end of the sweep",
                   ran, withheld));
endtask
