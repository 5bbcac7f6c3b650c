// Scan flush of the placed sge_top: 8 chains on clk, 1 on pclk and the 64 chains of the slice boxes
module sge_top_scan_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic start = 1'b0;
  logic [7:0] scan_in_t;
  logic [7:0] scan_out_t;
  logic scan_in_p;
  logic scan_out_p;
  logic [63:0] scan_in_s;
  logic [63:0] scan_out_s;
  logic clk_done;
  logic pclk_done;
  logic slice_done;
  int clk_failed;
  int pclk_failed;
  int slice_failed;
  int resets_at_start;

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
    .scan_out_p(scan_out_p),
    .scan_in_s0(scan_in_s[15:0]),
    .scan_out_s0(scan_out_s[15:0]),
    .scan_in_s1(scan_in_s[31:16]),
    .scan_out_s1(scan_out_s[31:16]),
    .scan_in_s2(scan_in_s[47:32]),
    .scan_out_s2(scan_out_s[47:32]),
    .scan_in_s3(scan_in_s[63:48]),
    .scan_out_s3(scan_out_s[63:48])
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

  // The slice chains are checked for 2,048 bits, longer than the top's clk chains take, so that they keep their
  // data for the whole time that the top's flops shift.
  scan_flush_domain #(.CLOCK("clk"), .LIST("slice_chains"), .CHAINS(64), .EXTRA(2048)) u_slice_chains (
    .clk(clk),
    .start(start),
    .scan_in(scan_in_s),
    .scan_out(scan_out_s),
    .done(slice_done),
    .failed_chains(slice_failed)
  );

  function automatic int slice_resets();
    return u_dut.u_slice0.reset_count + u_dut.u_slice1.reset_count + u_dut.u_slice2.reset_count
      + u_dut.u_slice3.reset_count;
  endfunction

  initial begin
    #10 start = 1'b1;
    resets_at_start = slice_resets();

    wait (clk_done);
    if (slice_done) begin
      $fatal(1, "the slice chains stopped before the top's clk chains");
    end

    wait (pclk_done && slice_done);
    if (clk_failed + pclk_failed + slice_failed != 0 || slice_resets() != resets_at_start) begin
      $display("scan flush sge_top: %0d top chains FAIL, %0d slice chains FAIL, %0d slice resets during shift",
               clk_failed + pclk_failed, slice_failed, slice_resets() - resets_at_start);
      $fatal(1, "scan flush failed");
    end
    $display("scan flush sge_top: PASS");
    $finish;
  end

endmodule
