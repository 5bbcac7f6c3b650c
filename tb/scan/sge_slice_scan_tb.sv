// Scan flush of the placed sge_slice: 16 chains on clk
module sge_slice_scan_tb;

  logic clk = 1'b0;
  logic start = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic done;
  int failed_chains;

  always #1 clk = ~clk;

  // Functional inputs stay unconnected: in shift mode every scan flop takes SI.
  /* verilator lint_off PINMISSING */
  sge_slice u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
  /* verilator lint_on PINMISSING */

  scan_flush_domain #(.CLOCK("clk"), .CHAINS(16)) u_clk_chains (
    .clk(clk),
    .start(start),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done),
    .failed_chains(failed_chains)
  );

  initial begin
    #10 start = 1'b1;
    wait (done);
    if (failed_chains != 0) begin
      $display("scan flush sge_slice: %0d chains FAIL", failed_chains);
      $fatal(1, "scan flush failed");
    end
    $display("scan flush sge_slice: PASS");
    $finish;
  end

endmodule
