// Four-state reset simulation of the risk_gate RTL from unknown flops.
module reset_sim_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF = 0.588;
  localparam real RP_CLK_HALF = 5.0;
  localparam int  READY_WAIT = 2000;   // clk cycles to wait for a verdict
  localparam int  ACK_WAIT = 200;      // rp_clk cycles from a request to its acknowledge
  localparam real TIME_LIMIT = 50000.0;

  logic         clk = 1'b0;
  logic         rp_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         rp_rst_n = 1'b1;
  logic         gw_valid = 1'b0;
  logic [127:0] gw_data = '0;
  logic         gw_ready;
  logic         vd_valid;
  logic [63:0]  vd_data;
  logic         vd_ready = 1'b1;
  logic         cx_valid;
  logic [47:0]  cx_data;
  logic         cx_ready = 1'b1;
  logic         rp_req = 1'b0;
  logic         rp_we = 1'b0;
  logic [15:0]  rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic [8:0]   scan_out;

  risk_gate dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n),
    .gw_valid  (gw_valid),
    .gw_data   (gw_data),
    .gw_ready  (gw_ready),
    .vd_valid  (vd_valid),
    .vd_data   (vd_data),
    .vd_ready  (vd_ready),
    .cx_valid  (cx_valid),
    .cx_data   (cx_data),
    .cx_ready  (cx_ready),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // rp_clk starts 1.3 ns late, so that its edges never meet those of clk
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #1.3;
    forever #(RP_CLK_HALF) rp_clk = ~rp_clk;
  end

  // RESET TRACKING
  // A domain's reset has acted at the third edge after the first edge that
  // samples its pin low. From then on the domain's outputs must be known.
  bit  core_armed = 1'b0;
  bit  port_armed = 1'b0;
  bit  core_quiet = 1'b0;  // no message accepted since the core reset acted
  bit  port_quiet = 1'b0;  // no request raised since the port reset acted
  int  core_low_edges = 0;
  int  port_low_edges = 0;
  real core_armed_ns = 0.0;
  real port_armed_ns = 0.0;
  int  core_resets = 0;
  int  port_resets = 0;
  bit  took = 1'b0;
  int  accepted = 0;
  int  verdicts = 0;
  int  cancels = 0;
  int  acknowledges = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      if (core_low_edges == 4) begin
        if (!core_armed) begin
          core_armed_ns = $realtime;
        end
        core_armed = 1'b1;
        core_quiet = 1'b1;
        core_resets++;
      end
    end
    took = gw_valid && gw_ready === 1'b1;
    if (took) begin
      accepted++;
      core_quiet = 1'b0;
    end
    if (vd_valid === 1'b1 && vd_ready) begin
      verdicts++;
    end
    if (cx_valid === 1'b1 && cx_ready) begin
      cancels++;
    end
  end

  always @(posedge rp_clk) begin
    if (rp_rst_n) begin
      port_low_edges = 0;
    end else begin
      port_low_edges++;
      if (port_low_edges == 4) begin
        if (!port_armed) begin
          port_armed_ns = $realtime;
        end
        port_armed = 1'b1;
        port_quiet = ~rp_req;
        port_resets++;
      end
    end
  end

  // OUTPUT CHECKS
  // Sampled mid-cycle in each output's own domain
  int gw_ready_samples = 0;
  int vd_valid_samples = 0;
  int cx_valid_samples = 0;
  int rp_ack_samples = 0;
  int gw_ready_unknown = 0;
  int vd_valid_unknown = 0;
  int cx_valid_unknown = 0;
  int rp_ack_unknown = 0;
  int vd_valid_spurious = 0;
  int cx_valid_spurious = 0;
  int rp_ack_spurious = 0;

  always @(negedge clk) begin
    if (core_armed) begin
      gw_ready_samples++;
      vd_valid_samples++;
      cx_valid_samples++;
      if ($isunknown(gw_ready)) begin
        if (gw_ready_unknown++ == 0) $display("%t gw_ready is %b", $realtime, gw_ready);
      end
      if ($isunknown(vd_valid)) begin
        if (vd_valid_unknown++ == 0) $display("%t vd_valid is %b", $realtime, vd_valid);
      end
      if ($isunknown(cx_valid)) begin
        if (cx_valid_unknown++ == 0) $display("%t cx_valid is %b", $realtime, cx_valid);
      end
      if (core_quiet && vd_valid === 1'b1) begin
        if (vd_valid_spurious++ == 0) $display("%t vd_valid high before any message", $realtime);
      end
      if (core_quiet && cx_valid === 1'b1) begin
        if (cx_valid_spurious++ == 0) $display("%t cx_valid high before any message", $realtime);
      end
    end
  end

  always @(negedge rp_clk) begin
    if (port_armed) begin
      rp_ack_samples++;
      if ($isunknown(rp_ack)) begin
        if (rp_ack_unknown++ == 0) $display("%t rp_ack is %b", $realtime, rp_ack);
      end
      if (port_quiet && rp_ack === 1'b1) begin
        if (rp_ack_spurious++ == 0) $display("%t rp_ack high before any request", $realtime);
      end
    end
  end

  // MESSAGE STREAM
  // One leg of one lot for a new trader and firm each time. The limits are
  // zero after reset, so each order is rejected with a breach and a cancel.
  bit streaming = 1'b0;
  int sent = 0;

  function automatic logic [127:0] message(int number);
    logic [127:0] data;
    data = '0;
    data[7:2] = number[5:0];
    data[17:8] = number[9:0];
    data[25:18] = number[7:0];
    data[63:32] = number;
    data[79:64] = {number[1:0], 1'b0, 13'd1};
    return data;
  endfunction

  always @(negedge clk) begin
    if (streaming) begin
      if (!gw_valid || took) begin
        gw_data = message(sent);
        sent++;
      end
      gw_valid = 1'b1;
    end else if (!gw_valid || took) begin
      gw_valid = 1'b0;
    end
  end

  // REGISTER READS
  // The identification register, read over and over. A port reset drops
  // the request at once, as the software behind the port is reset with it.
  bit reading = 1'b0;
  int ack_timer = 0;
  bit ack_timeout = 1'b0;

  always @(negedge rp_clk) begin
    if (!rp_rst_n || (!reading && rp_ack !== 1'b1)) begin
      rp_req = 1'b0;
    end else if (reading && !rp_req && rp_ack === 1'b0) begin
      rp_req = 1'b1;
      rp_addr = 16'h0000;
      port_quiet = 1'b0;
      ack_timer = 0;
    end else if (rp_req && rp_ack === 1'b1) begin
      rp_req = 1'b0;
      acknowledges++;
    end else if (rp_req && ++ack_timer > ACK_WAIT) begin
      ack_timeout = 1'b1;
    end
  end

  // RESET PULSES
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic port_reset();
    @(negedge rp_clk);
    rp_rst_n = 1'b0;
    repeat (6) @(negedge rp_clk);
    rp_rst_n = 1'b1;
  endtask

  task automatic apply_resets(string order);
    if (order == "both") begin
      fork
        core_reset();
        port_reset();
      join
    end else if (order == "core") begin
      core_reset();
      port_reset();
    end else if (order == "port") begin
      port_reset();
      core_reset();
    end else begin
      $display("RESET SIM FAIL: unknown order %0s", order);
      $fatal(1);
    end
  endtask

  // TRAFFIC AFTER A RESET
  // Waits for one verdict and one acknowledge, so that a quiet output
  // means a checked one
  int  traffic_failures = 0;

  task automatic expect_traffic(string phase);
    int verdicts_before;
    int acknowledges_before;
    int cycles;
    verdicts_before = verdicts;
    acknowledges_before = acknowledges;
    streaming = 1'b1;
    reading = 1'b1;
    cycles = 0;
    while ((verdicts == verdicts_before || acknowledges == acknowledges_before)
           && cycles < READY_WAIT && !ack_timeout) begin
      @(posedge clk);
      cycles++;
    end
    if (verdicts == verdicts_before) begin
      $display("%t no verdict within %0d cycles %0s", $realtime, READY_WAIT, phase);
      traffic_failures++;
    end
    if (acknowledges == acknowledges_before || ack_timeout) begin
      $display("%t no acknowledge %0s", $realtime, phase);
      traffic_failures++;
    end
  endtask

  // SEQUENCE
  string order;
  string order_text;
  bit    failed;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("order=%s", order)) begin
      $display("RESET SIM FAIL: no +order=both|core|port");
      $fatal(1);
    end
    order_text = order == "both" ? "both together" : order == "core" ? "rst_n, then rp_rst_n" :
                 "rp_rst_n, then rst_n";

    // Power-up from unknown flops, then an idle stretch before any traffic
    apply_resets(order);
    repeat (400) @(posedge clk);
    expect_traffic("after the first resets");

    // The same resets again in mid-traffic
    repeat (50) @(posedge clk);
    apply_resets(order);
    expect_traffic("after the resets in mid-traffic");
    streaming = 1'b0;
    reading = 1'b0;
    repeat (200) @(posedge clk);

    // RESULT
    $display("resets: %0s, core %0d, port %0d; %0d messages accepted, %0d verdicts, %0d cancels, %0d acknowledges",
             order_text, core_resets, port_resets, accepted, verdicts, cancels, acknowledges);
    $display("output    clock   checked from  samples  unknown  spurious  verdict");
    report("gw_ready", "clk", core_armed, core_armed_ns, gw_ready_samples, gw_ready_unknown, 0);
    report("vd_valid", "clk", core_armed, core_armed_ns, vd_valid_samples, vd_valid_unknown,
           vd_valid_spurious);
    report("cx_valid", "clk", core_armed, core_armed_ns, cx_valid_samples, cx_valid_unknown,
           cx_valid_spurious);
    report("rp_ack", "rp_clk", port_armed, port_armed_ns, rp_ack_samples, rp_ack_unknown,
           rp_ack_spurious);
    failed = failed || core_resets != 2 || port_resets != 2 || traffic_failures != 0;
    if (failed) begin
      $display("RESET SIM FAIL");
      $fatal(1);
    end
    $display("RESET SIM PASS");
    $finish;
  end

  task automatic report(string name, string clock_name, bit armed, real armed_ns, int samples,
                        int unknown, int spurious);
    bit bad;
    bad = !armed || samples == 0 || unknown != 0 || spurious != 0;
    failed = failed || bad;
    $display("%-9s %-7s %9.1f ns  %7d  %7d  %8d  %0s", name, clock_name, armed_ns, samples, unknown,
             spurious, bad ? "FAIL" : "PASS");
  endtask

  // WATCHDOG
  initial begin
    #(TIME_LIMIT);
    $display("RESET SIM FAIL: still running at %0.0f ns", TIME_LIMIT);
    $fatal(1);
  end

endmodule
