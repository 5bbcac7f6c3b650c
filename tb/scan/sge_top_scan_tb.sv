// Scan flush of the placed sge_top: 8 chains on clk and 1 on pclk, the slices as empty boxes
module sge_top_scan_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic start = 1'b0;
  logic [7:0] scan_in_t;
  logic [7:0] scan_out_t;
  logic scan_in_p;
  logic scan_out_p;
  logic clk_done;
  logic pclk_done;
  int clk_failed;
  int pclk_failed;

  // pclk runs at another rate, so the two domains shift independently.
  always #1 clk = ~clk;
  always #5 pclk = ~pclk;

  /* verilator lint_off PINMISSING */
  sge_top u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in_t(scan_in_t),
    .scan_out_t(scan_out_t),
    .scan_in_p(scan_in_p),
    .scan_out_p(scan_out_p)
  );
  /* verilator lint_on PINMISSING */

  scan_flush_domain #(.CLOCK("clk"), .CHAINS(8)) u_clk_chains (
    .clk(clk),
    .start(start),
    .scan_in(scan_in_t),
    .scan_out(scan_out_t),
    .done(clk_done),
    .failed_chains(clk_failed)
  );

  scan_flush_domain #(.CLOCK("pclk"), .CHAINS(1)) u_pclk_chain (
    .clk(pclk),
    .start(start),
    .scan_in(scan_in_p),
    .scan_out(scan_out_p),
    .done(pclk_done),
    .failed_chains(pclk_failed)
  );

  initial begin
    #10 start = 1'b1;
    wait (clk_done && pclk_done);
    if (clk_failed + pclk_failed != 0) begin
      $display("scan flush sge_top: %0d chains FAIL", clk_failed + pclk_failed);
      $fatal(1, "scan flush failed");
    end
    $display("scan flush sge_top: PASS");
    $finish;
  end

endmodule
