// Slice partition: index walker, request table with reassembly buffer, pool adder and chain. List and row
// reads share the read port, list reads first. Every output that leaves the partition is a flop output.
module sge_slice
  import sge_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,

  // Read port
  output logic                axr_arvalid,
  input  logic                axr_arready,
  output logic [ID_W-1:0]     axr_arid,
  output logic [ADDR_W-1:0]   axr_araddr,
  output logic [7:0]          axr_arlen,
  output logic [2:0]          axr_arsize,
  output logic [1:0]          axr_arburst,
  output logic [3:0]          axr_arcache,
  output logic [2:0]          axr_arprot,
  input  logic                axr_rvalid,
  output logic                axr_rready,
  input  logic [ID_W-1:0]     axr_rid,
  input  logic [DATA_W-1:0]   axr_rdata,
  input  logic [1:0]          axr_rresp,
  input  logic                axr_rlast,

  // Work chain
  input  logic                wk_in_valid,
  output logic                wk_in_ready,
  input  logic [WORK_W-1:0]   wk_in_data,
  output logic                wk_out_valid,
  input  logic                wk_out_ready,
  output logic [WORK_W-1:0]   wk_out_data,

  // Result chain
  input  logic                rs_in_valid,
  output logic                rs_in_ready,
  input  logic [RESULT_W-1:0] rs_in_data,
  output logic                rs_out_valid,
  input  logic                rs_out_ready,
  output logic [RESULT_W-1:0] rs_out_data,

  output logic                busy,
  output logic                chain_busy
);

  localparam int AR_W = ID_W + ADDR_W + 8;
  localparam int R_W = ID_W + DATA_W + 2 + 1;

  // Work to the walker
  logic              work_valid;
  logic              work_ready;
  work_t             work;
  work_t             chain_work_out;
  result_t           chain_result_out;

  // List reads
  logic              list_ar_valid;
  logic              list_ar_ready;
  logic [ADDR_W-1:0] list_ar_addr;
  logic [7:0]        list_ar_len;
  logic              list_r_valid;
  logic              list_r_ready;

  // Row reads
  logic              row_ar_valid;
  logic              row_ar_ready;
  logic [5:0]        row_ar_entry;
  logic [ADDR_W-1:0] row_ar_addr;
  logic              row_r_valid;
  logic              row_r_ready;

  // AR and R register slices
  logic              ar_valid;
  logic              ar_ready;
  logic [AR_W-1:0]   ar_data;
  logic [AR_W-1:0]   ar_port;
  logic [R_W-1:0]    r_port;
  logic              r_valid;
  logic              r_ready;
  logic [ID_W-1:0]   r_id;
  logic [DATA_W-1:0] r_data;
  logic [1:0]        r_resp;
  logic              r_last;

  // Items and beats
  logic              item_valid;
  logic              item_ready;
  item_t             item;
  logic              beat_valid;
  logic              beat_ready;
  beat_t             beat;
  logic              result_valid;
  logic              result_ready;
  result_t           result;

  // Busy
  logic              walker_busy;
  logic              table_busy;
  logic              adder_busy;
  logic              chain_holds;

  // Reset synchroniser
  // slice_rst_n comes from a top register across the partition edge; releasing it through two flops here
  // keeps the slice's reset tree off the port's budget.
  logic              core_rst_n;

  sge_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  // Index walker
  sge_index_walker u_walker (
    .clk(clk),
    .rst_n(core_rst_n),
    .work_valid(work_valid),
    .work_ready(work_ready),
    .work(work),
    .ar_valid(list_ar_valid),
    .ar_ready(list_ar_ready),
    .ar_addr(list_ar_addr),
    .ar_len(list_ar_len),
    .r_valid(list_r_valid),
    .r_ready(list_r_ready),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item(item),
    .busy(walker_busy)
  );

  // Request table and reassembly buffer
  sge_req_table u_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item(item),
    .ar_valid(row_ar_valid),
    .ar_ready(row_ar_ready),
    .ar_entry(row_ar_entry),
    .ar_addr(row_ar_addr),
    .r_valid(row_r_valid),
    .r_ready(row_r_ready),
    .r_entry(r_id[5:0]),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_beat(beat),
    .busy(table_busy)
  );

  // Pool adder
  sge_pool_adder #(
    .LANES_P(LANES)
  ) u_adder (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_beat(beat),
    .res_valid(result_valid),
    .res_ready(result_ready),
    .res(result),
    .busy(adder_busy)
  );

  // Chain
  sge_chain u_chain (
    .clk(clk),
    .rst_n(core_rst_n),
    .wk_in_valid(wk_in_valid),
    .wk_in_ready(wk_in_ready),
    .wk_in(work_t'(wk_in_data)),
    .wk_out_valid(wk_out_valid),
    .wk_out_ready(wk_out_ready),
    .wk_out(chain_work_out),
    .wk_own_valid(work_valid),
    .wk_own_ready(work_ready),
    .wk_own(work),
    .rs_in_valid(rs_in_valid),
    .rs_in_ready(rs_in_ready),
    .rs_in(result_t'(rs_in_data)),
    .rs_own_valid(result_valid),
    .rs_own_ready(result_ready),
    .rs_own(result),
    .rs_out_valid(rs_out_valid),
    .rs_out_ready(rs_out_ready),
    .rs_out(chain_result_out),
    .chain_busy(chain_holds)
  );

  assign wk_out_data = chain_work_out;
  assign rs_out_data = chain_result_out;

  // AR: list reads first
  assign ar_valid = list_ar_valid || row_ar_valid;
  assign list_ar_ready = ar_ready;
  assign row_ar_ready = ar_ready && !list_ar_valid;

  always_comb begin
    if (list_ar_valid) begin
      ar_data = {LIST_ID, list_ar_addr, list_ar_len};
    end else begin
      ar_data = {1'b0, row_ar_entry, row_ar_addr, 8'd7};
    end
  end

  sge_reg_slice #(
    .WIDTH(AR_W)
  ) u_ar_slice (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(ar_valid),
    .in_ready(ar_ready),
    .in_data(ar_data),
    .out_valid(axr_arvalid),
    .out_ready(axr_arready),
    .out_data(ar_port)
  );

  assign axr_arid = ar_port[AR_W-1 -: ID_W];
  assign axr_araddr = ar_port[8 +: ADDR_W];
  assign axr_arlen = ar_port[7:0];
  assign axr_arsize = 3'd5;
  assign axr_arburst = 2'd1;
  assign axr_arcache = 4'b0011;
  assign axr_arprot = 3'b000;

  // R: list beats (rid[6] = 1) to the walker, row beats to the table
  sge_reg_slice #(
    .WIDTH(R_W)
  ) u_r_slice (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(axr_rvalid),
    .in_ready(axr_rready),
    .in_data({axr_rid, axr_rdata, axr_rresp, axr_rlast}),
    .out_valid(r_valid),
    .out_ready(r_ready),
    .out_data(r_port)
  );

  assign r_id = r_port[R_W-1 -: ID_W];
  assign r_data = r_port[3 +: DATA_W];
  assign r_resp = r_port[2:1];
  assign r_last = r_port[0];
  assign list_r_valid = r_valid && r_id[6];
  assign row_r_valid = r_valid && !r_id[6];
  assign r_ready = r_id[6] ? list_r_ready : row_r_ready;

  // Status
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      chain_busy <= 1'b0;
    end else begin
      busy <= walker_busy || table_busy || adder_busy;
      chain_busy <= chain_holds;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
