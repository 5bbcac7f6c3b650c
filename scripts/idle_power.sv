// Phase times of a workload run on the final netlist, for the power windows of scripts/idle_power.py
// Each module is bound into its bench and reads the bench's own signals. It prints PHASE lines at the end.

// Slice bench: ranges go in four cycles after reset, so the idle state is the tail after the last result.
module idle_power_slice;

  real reset_release_ns = -1.0;
  real first_work_ns = -1.0;
  real gather_from_ns = -1.0;
  real gather_to_ns = -1.0;
  real last_busy_ns = -1.0;

  always @(negedge sge_slice_tb.clk) begin
    if (reset_release_ns < 0.0 && sge_slice_tb.rst_n === 1'b1 && sge_slice_tb.clocks_on) begin
      reset_release_ns = $realtime;
    end
    if (first_work_ns < 0.0 && sge_slice_tb.wk_in_valid === 1'b1) begin
      first_work_ns = $realtime;
    end

    // The bench's rate window: 10% to 90% of the rows
    if (sge_slice_tb.measuring && gather_from_ns < 0.0 && sge_slice_tb.low_cycle >= 0) begin
      gather_from_ns = $realtime;
    end
    if (sge_slice_tb.measuring && gather_to_ns < 0.0 && sge_slice_tb.high_cycle >= 0) begin
      gather_to_ns = $realtime;
    end

    // Work held anywhere in the slice
    if (sge_slice_tb.busy !== 1'b0 || sge_slice_tb.chain_busy !== 1'b0 || sge_slice_tb.wk_in_valid !== 1'b0
        || sge_slice_tb.rs_out_valid !== 1'b0) begin
      last_busy_ns = $realtime;
    end
  end

  final begin
    $display("PHASE period_ns %0.4f", sge_slice_tb.period_ns);
    $display("PHASE reset_release_ns %0.4f", reset_release_ns);
    $display("PHASE first_work_ns %0.4f", first_work_ns);
    $display("PHASE gather_from_ns %0.4f", gather_from_ns);
    $display("PHASE gather_to_ns %0.4f", gather_to_ns);
    $display("PHASE last_busy_ns %0.4f", last_busy_ns);
    $display("PHASE end_ns %0.4f", $realtime);
  end

endmodule

// Top bench: the slices are powered up through APB before the first descriptor is staged.
// Only the bench's signals and the top's ports are read, so the module serves the RTL and the netlist alike.
module idle_power_top;

  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [2:0] POWER_ON = 3'd3;
  localparam logic [11:0] DESC_STAGE = 12'h020;
  localparam logic [11:0] DESC_END = 12'h040;

  real powered_ns = -1.0;
  real first_stage_ns = -1.0;
  real gather_from_ns = -1.0;
  real gather_to_ns = -1.0;

  // The bench's rate window: 10% to 90% of the rows
  always @(negedge sge_top_tb.clk) begin
    if (sge_top_tb.measuring && gather_from_ns < 0.0 && sge_top_tb.low_cycle >= 0) begin
      gather_from_ns = $realtime;
    end
    if (sge_top_tb.measuring && gather_to_ns < 0.0 && sge_top_tb.high_cycle >= 0) begin
      gather_to_ns = $realtime;
    end
  end

  // First read of STATUS that shows power state ON, then the first write to the staging or push registers
  // Sampled on the falling edge: pready and prdata change on the rising one.
  always @(negedge sge_top_tb.pclk) begin
    if (powered_ns < 0.0 && sge_top_tb.apb_psel === 1'b1 && sge_top_tb.apb_penable === 1'b1 && sge_top_tb.apb_pready === 1'b1
        && sge_top_tb.apb_pwrite === 1'b0 && sge_top_tb.apb_paddr == STATUS && sge_top_tb.apb_prdata[18:16] == POWER_ON) begin
      powered_ns = $realtime;
    end
    if (first_stage_ns < 0.0 && powered_ns >= 0.0 && sge_top_tb.apb_psel === 1'b1 && sge_top_tb.apb_pwrite === 1'b1
        && sge_top_tb.apb_paddr >= DESC_STAGE && sge_top_tb.apb_paddr <= DESC_END) begin
      first_stage_ns = $realtime;
    end
  end

  final begin
    $display("PHASE period_ns %0.4f", sge_top_tb.period_ns);
    $display("PHASE powered_ns %0.4f", powered_ns);
    $display("PHASE first_stage_ns %0.4f", first_stage_ns);
    $display("PHASE gather_from_ns %0.4f", gather_from_ns);
    $display("PHASE gather_to_ns %0.4f", gather_to_ns);
    $display("PHASE end_ns %0.4f", $realtime);
  end

endmodule
