// Scan flush of sge_top with the slice's netlist in all four slices: 9 top chains and 64 slice chains
module sge_top_scan_tb;

  // The slice chains shift first until every slice flop holds a checked bit, and only then the top's chains
  // start. They are checked over 3,072 bits, so they still take checked bits when the top's chains end, some 1,690
  // clocks later. A slice reset at any time while the top's flops shift must then clear checked bits.
  localparam int SLICE_BITS = 3072;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic slice_start = 1'b0;
  logic top_start = 1'b0;
  logic [7:0] scan_in_t;
  logic [7:0] scan_out_t;
  logic scan_in_p;
  logic scan_out_p;
  logic [15:0] scan_in_s [4];
  logic [15:0] scan_out_s [4];
  logic clk_done;
  logic pclk_done;
  logic [3:0] slice_done;
  int clk_failed;
  int pclk_failed;
  int slice_failed [4];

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
    .scan_in_s0(scan_in_s[0]),
    .scan_out_s0(scan_out_s[0]),
    .scan_in_s1(scan_in_s[1]),
    .scan_out_s1(scan_out_s[1]),
    .scan_in_s2(scan_in_s[2]),
    .scan_out_s2(scan_out_s[2]),
    .scan_in_s3(scan_in_s[3]),
    .scan_out_s3(scan_out_s[3])
  );
  /* verilator lint_on PINMISSING */

  // Top chains
  scan_flush_domain #(.CLOCK("clk"), .CHAINS(8)) u_clk_chains (
    .clk(clk),
    .start(top_start),
    .scan_in(scan_in_t),
    .scan_out(scan_out_t),
    .done(clk_done),
    .failed_chains(clk_failed)
  );

  scan_flush_domain #(.CLOCK("pclk"), .CHAINS(1)) u_pclk_chain (
    .clk(pclk),
    .start(top_start),
    .scan_in(scan_in_p),
    .scan_out(scan_out_p),
    .done(pclk_done),
    .failed_chains(pclk_failed)
  );

  // Slice chains, each slice from the slice's own chain list
  for (genvar s = 0; s < 4; s++) begin : g_slice
    scan_flush_domain #(
      .CLOCK("clk"),
      .LIST("slice_chains"),
      .PREFIX($sformatf("u_slice%0d.", s)),
      .CHAINS(16),
      .EXTRA(SLICE_BITS)
    ) u_chains (
      .clk(clk),
      .start(slice_start),
      .scan_in(scan_in_s[s]),
      .scan_out(scan_out_s[s]),
      .done(slice_done[s]),
      .failed_chains(slice_failed[s])
    );
  end

  initial begin
    #20000 $fatal(1, "scan flush sge_top: not done after 20 us");
  end

  initial begin
    int top_failed;
    int slices_failed;

    #10 slice_start = 1'b1;
    wait (g_slice[0].u_chains.cycle >= g_slice[0].u_chains.longest);
    top_start = 1'b1;

    wait (clk_done && pclk_done);
    if (g_slice[0].u_chains.cycle >= SLICE_BITS - 1) begin
      $fatal(1, "the slice chains took their last checked bit before the top's chains ended");
    end

    wait (slice_done == 4'b1111);
    top_failed = clk_failed + pclk_failed;
    slices_failed = slice_failed.sum();
    if (top_failed + slices_failed != 0) begin
      $display("scan flush sge_top: %0d top chains FAIL, %0d slice chains FAIL (u_slice0 to u_slice3: %0d %0d %0d %0d)",
               top_failed, slices_failed, slice_failed[0], slice_failed[1], slice_failed[2], slice_failed[3]);
      $fatal(1, "scan flush failed");
    end
    $display("scan flush sge_top: PASS, 9 top chains and 64 slice chains");
    $finish;
  end

endmodule
