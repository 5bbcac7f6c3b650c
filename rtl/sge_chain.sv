// Slice chain: work from the inner side goes to this slice's walker (hops 0) or on to the outer slice with
// hops - 1; results from the outer slice merge with this slice's own onto the inner side. The merge is round
// robin per unit, where a unit is a bag's 16 data beats or one token beat, so a bag's beats stay together.
// Every port that crosses the partition edge has a register slice, so no ready path runs through the slice.
module sge_chain
  import sge_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,

  // Work from the inner side
  input  logic    wk_in_valid,
  output logic    wk_in_ready,
  input  work_t   wk_in,

  // Work to the outer side
  output logic    wk_out_valid,
  input  logic    wk_out_ready,
  output work_t   wk_out,

  // Work to this slice's walker
  output logic    wk_own_valid,
  input  logic    wk_own_ready,
  output work_t   wk_own,

  // Results from the outer side
  input  logic    rs_in_valid,
  output logic    rs_in_ready,
  input  result_t rs_in,

  // Results of this slice
  input  logic    rs_own_valid,
  output logic    rs_own_ready,
  input  result_t rs_own,

  // Results to the inner side
  output logic    rs_out_valid,
  input  logic    rs_out_ready,
  output result_t rs_out,

  output logic    chain_busy
);

  // Work
  logic    work_head_valid;
  logic    work_head_ready;
  work_t   work_head;
  work_t   work_forward;
  logic    take_own;
  logic    own_in_ready;
  logic    forward_in_ready;

  // Results
  logic    outer_valid;
  logic    outer_ready;
  result_t outer_result;
  logic    pick_outer;
  logic    merge_valid;
  logic    merge_ready;
  result_t merge_result;
  logic    unit_end;
  logic    locked;
  logic    last_outer;

  // Work in
  sge_reg_slice #(
    .WIDTH(WORK_W)
  ) u_work_in (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(wk_in_valid),
    .in_ready(wk_in_ready),
    .in_data(wk_in),
    .out_valid(work_head_valid),
    .out_ready(work_head_ready),
    .out_data(work_head)
  );

  assign take_own = work_head.hops == 2'd0;
  assign work_head_ready = take_own ? own_in_ready : forward_in_ready;

  always_comb begin
    work_forward = work_head;
    work_forward.hops = work_head.hops - 2'd1;
  end

  // Own work
  sge_reg_slice #(
    .WIDTH(WORK_W)
  ) u_work_own (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(work_head_valid && take_own),
    .in_ready(own_in_ready),
    .in_data(work_head),
    .out_valid(wk_own_valid),
    .out_ready(wk_own_ready),
    .out_data(wk_own)
  );

  // Work out
  sge_reg_slice #(
    .WIDTH(WORK_W)
  ) u_work_out (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(work_head_valid && !take_own),
    .in_ready(forward_in_ready),
    .in_data(work_forward),
    .out_valid(wk_out_valid),
    .out_ready(wk_out_ready),
    .out_data(wk_out)
  );

  // Results in
  sge_reg_slice #(
    .WIDTH(RESULT_W)
  ) u_result_in (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(rs_in_valid),
    .in_ready(rs_in_ready),
    .in_data(rs_in),
    .out_valid(outer_valid),
    .out_ready(outer_ready),
    .out_data(outer_result)
  );

  // Merge: a locked source keeps the output, else the source not served last goes first
  always_comb begin
    if (locked) begin
      pick_outer = last_outer;
    end else if (outer_valid && rs_own_valid) begin
      pick_outer = !last_outer;
    end else begin
      pick_outer = outer_valid;
    end
  end

  assign merge_valid = pick_outer ? outer_valid : rs_own_valid;
  assign merge_result = pick_outer ? outer_result : rs_own;
  assign outer_ready = merge_ready && pick_outer;
  assign rs_own_ready = merge_ready && !pick_outer;
  assign unit_end = merge_result.token || merge_result.beat == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      last_outer <= 1'b0;
    end else if (merge_valid && merge_ready) begin
      locked <= !unit_end;
      last_outer <= pick_outer;
    end
  end

  // Results out
  sge_reg_slice #(
    .WIDTH(RESULT_W)
  ) u_result_out (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(merge_valid),
    .in_ready(merge_ready),
    .in_data(merge_result),
    .out_valid(rs_out_valid),
    .out_ready(rs_out_ready),
    .out_data(rs_out)
  );

  // A register slice's skid entry fills only behind a valid output, so the output valids cover both entries
  assign chain_busy = work_head_valid || wk_own_valid || wk_out_valid || outer_valid || rs_out_valid;

endmodule
