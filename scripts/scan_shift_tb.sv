// Shifts a pattern through every scan chain of the risk_gate netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int EXTRA = 64;  // pattern bits beyond one chain length

  logic       clk = 1'b0;
  logic       rp_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // SHIFT MODE
  // Every functional input is held still. scan_en selects SI and opens
  // every clock gate, and test_mode keeps the macros disabled.
  /* verilator lint_off PINCONNECTEMPTY */
  risk_gate dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .rp_clk    (rp_clk),
    .rp_rst_n  (1'b1),
    .gw_valid  (1'b0),
    .gw_data   (128'd0),
    .gw_ready  (),
    .vd_valid  (),
    .vd_data   (),
    .vd_ready  (1'b0),
    .cx_valid  (),
    .cx_data   (),
    .cx_ready  (1'b0),
    .rp_req    (1'b0),
    .rp_we     (1'b0),
    .rp_addr   (16'd0),
    .rp_wdata  (32'd0),
    .rp_ack    (),
    .rp_rdata  (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Both clocks at 10 ns
  always #5 clk = ~clk;
  always #5 rp_clk = ~rp_clk;

  // A fixed pseudo-random bit for each chain and position
  function automatic bit pattern(int chain, int position);
    logic [31:0] x;
    x = position * 32'h9E3779B1 + chain * 32'h85EBCA77 + 32'h2545F491;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  string length_argument;
  string invert_argument;
  bit    found_length;
  bit    found_invert;
  int    value;
  int    cycles;
  int    edges;
  int    failed_chains;
  bit    expected;

  initial begin
    // CHAIN LENGTHS
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Each value passes through a plain variable, since an array element
      // given to $value$plusargs stays unwritten in this Verilator
      length_argument = $sformatf("length%0d=%%d", chain);
      invert_argument = $sformatf("invert%0d=%%d", chain);
      found_length = $value$plusargs(length_argument, value);
      length[chain] = value;
      found_invert = $value$plusargs(invert_argument, value);
      invert[chain] = value;
      if (!found_length || !found_invert || length[chain] <= 0) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
    end

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = 2 * length[chain] + EXTRA > cycles ? 2 * length[chain] + EXTRA : cycles;
    end

    // SHIFT AND COMPARE
    // The bit driven ahead of edge i reaches scan_out after edge i + length - 1,
    // inverted once per stage.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      edges = cycle + 1;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] && edges - length[chain] < length[chain] + EXTRA) begin
          expected = pattern(chain, edges - length[chain]) ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("chain %0d: scan_out is %b after edge %0d, expected %b", chain,
                       scan_out[chain], edges, expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edges);
      end
    end

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d stages, %0s, %0d bits compared, %0d mismatches", chain,
               length[chain], invert[chain] != 0 ? "inverted" : "true", checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != length[chain] + EXTRA) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
