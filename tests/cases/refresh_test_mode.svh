// Returns a quarter period into the cycle, so that an input set then is first sampled at the
// edge that ends it.
task automatic enter_cycle(input longint cycle);
  do begin
    @(posedge clk);
    #(clk_drive_ns());
  end while (edge_count - cycle_base < cycle - 1);
  if (edge_count - cycle_base != cycle - 1)
    fail($sformatf("entered cycle %0d, expected cycle %0d", edge_count - cycle_base + 1, cycle));
endtask

// Number of clk edges up to a time
function automatic longint clk_edges_by(input real time_ns);
  return longint'($floor((time_ns - period_ns / 2.0) / period_ns)) + 1;
endfunction

// Cycle at whose end the register slot of an access is issued, when the register port driver is
// called just after an rp_clk edge at that time. rp_req rises after the next rp_clk edge and is
// first sampled at the one after, and the core takes the request at the third clk edge after
// that. The slot then stands at the next boundary but one, with no message in the way.
function automatic longint register_slot_cycle(input real call_ns);
  longint slot = clk_edges_by(call_ns + 20.0) + 3 + 2 - cycle_base;
  if (slot % 2 != 0)
    slot++;
  return slot + 2;
endfunction

// The refresh of trader 12 falls due in cycle 834 with the link idle and no register access in
// flight, so it is issued at the end of that cycle and reads at the end of cycle 835, while
// test_mode is high. It writes nothing, and trader 13 follows in cycle 898. The two passes
// lower test_mode in cycle 836 and in cycle 837, on either side of the refresh's check edge.
task automatic case_refresh_test_mode();
  logic [31:0] written [4] = '{32'h0005_0003, 32'h1234_5678, 32'h0005_2225, 32'h0005_3336};
  longint low_from [2] = '{836, 837};

  foreach (low_from[k]) begin
    core_reset(4, clk_drive_ns());
    wait_ready();
    for (int w = 0; w < 4; w++)
      reg_write(16'h2030 + 16'(w), written[w]);
    reg_write(16'h2035, 32'h4000_0000);
    if (edge_count - cycle_base >= 790)
      fail($sformatf("refresh in test mode: writes ended at cycle %0d", edge_count - cycle_base));

    enter_cycle(805);
    test_mode = 1'b1;
    enter_cycle(low_from[k]);
    test_mode = 1'b0;

    wait_until_cycle(898 + 16);
    for (int w = 0; w < 4; w++)
      expect_read(16'h2030 + 16'(w), written[w],
                  $sformatf("word %0d of trader 12 after its refresh in test mode, test_mode low from cycle %0d", w,
                            low_from[k]));
    expect_read(16'h2035, 32'h8000_0000, "window start of trader 13, refreshed after test mode");
  end
endtask

// A register read of a bank 0 counter word in test mode, aimed at the check edge of a bank 0
// refresh that reads in test mode. The refresh writes nothing and does not wait again, so its
// trader keeps an aged start written beforehand, although test_mode falls before the refresh
// could be issued once more. The refresh reads in test mode wherever the read's slot falls
// within two boundaries of its aim.
task automatic case_refresh_test_mode_clash();
  real call_ns;
  longint check;
  longint issue;
  int trader;
  logic [31:0] value;

  core_reset(4, clk_drive_ns());
  wait_ready();

  // the first rp_clk edge at least 300 cycles ahead whose read meets a refresh check
  @(posedge rp_clk);
  call_ns = $realtime;
  while (call_ns < $realtime + 300.0 * period_ns || register_slot_cycle(call_ns) % 64 != 4)
    call_ns += 10.0;
  check = register_slot_cycle(call_ns);
  issue = check - 2;
  trader = int'((issue - 2) / 64) - 1;
  reg_write(16'h2000 + 16'(4 * trader + 1), 32'h1234_5678);
  if (edge_count - cycle_base >= issue - 60)
    fail($sformatf("refresh clash in test mode: write ended at cycle %0d", edge_count - cycle_base));

  enter_cycle(issue - 40);
  test_mode = 1'b1;
  while ($realtime < call_ns - 1.0)
    @(posedge rp_clk);
  fork
    reg_read(16'h2000 + 16'(4 * 200 + 2), value);
    begin
      enter_cycle(issue + 6);
      test_mode = 1'b0;
    end
  join

  wait_until_cycle(issue + 64 + 16);
  expect_read(16'h2000 + 16'(4 * trader + 1), 32'h1234_5678,
              $sformatf("window start of trader %0d after its refresh in test mode met a register slot", trader));
  expect_read(16'h2000 + 16'(4 * (trader + 1) + 1), 32'h8000_0000 + 32'((issue + 64 - 2) >>> 10),
              $sformatf("window start of trader %0d, refreshed after test mode", trader + 1));
endtask
