// AXI4 write port: AW, W and B register slices between the output stage and the axw_ pins
module sge_axi_wr
  import sge_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Output stage side; aw_addr holds address bits 39:9
  input  logic                 aw_valid,
  output logic                 aw_ready,
  input  logic [TRK_W-1:0]     aw_id,
  input  logic [ADDR_W-10:0]   aw_addr,
  input  logic                 w_valid,
  output logic                 w_ready,
  input  logic [DATA_W-1:0]    w_data,
  input  logic                 w_strobe,
  input  logic                 w_last,
  output logic                 b_valid,
  output logic [TRK_W-1:0]     b_id,
  output logic [1:0]           b_resp,

  // Pins
  output logic                 axw_awvalid,
  input  logic                 axw_awready,
  output logic [1:0]           axw_awid,
  output logic [39:0]          axw_awaddr,
  output logic [7:0]           axw_awlen,
  output logic [2:0]           axw_awsize,
  output logic [1:0]           axw_awburst,
  output logic [3:0]           axw_awcache,
  output logic [2:0]           axw_awprot,
  output logic                 axw_wvalid,
  input  logic                 axw_wready,
  output logic [255:0]         axw_wdata,
  output logic [31:0]          axw_wstrb,
  output logic                 axw_wlast,
  input  logic                 axw_bvalid,
  output logic                 axw_bready,
  input  logic [1:0]           axw_bid,
  input  logic [1:0]           axw_bresp
);

  localparam int AW_W = TRK_W + ADDR_W - 9;
  localparam int W_W = DATA_W + 2;
  localparam int B_W = TRK_W + 2;

  logic [AW_W-1:0] aw_word;
  logic [W_W-1:0]  w_word;
  logic [B_W-1:0]  b_word;
  logic            w_strobe_out;
  logic            port_on;
  logic            b_in_ready;

  // AW
  sge_reg_slice #(
    .WIDTH(AW_W)
  ) u_aw (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(aw_valid),
    .in_ready(aw_ready),
    .in_data({aw_id, aw_addr}),
    .out_valid(axw_awvalid),
    .out_ready(axw_awready),
    .out_data(aw_word)
  );

  assign axw_awid = aw_word[AW_W-1:AW_W-TRK_W];
  assign axw_awaddr = {aw_word[ADDR_W-10:0], 9'd0};
  assign axw_awlen = 8'd15;
  assign axw_awsize = 3'd5;
  assign axw_awburst = 2'b01;
  assign axw_awcache = 4'b0011;
  assign axw_awprot = 3'b000;

  // W
  sge_reg_slice #(
    .WIDTH(W_W)
  ) u_w (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(w_valid),
    .in_ready(w_ready),
    .in_data({w_strobe, w_last, w_data}),
    .out_valid(axw_wvalid),
    .out_ready(axw_wready),
    .out_data(w_word)
  );

  assign w_strobe_out = w_word[W_W-1];
  assign axw_wlast = w_word[W_W-2];
  assign axw_wdata = w_word[DATA_W-1:0];
  assign axw_wstrb = {32{w_strobe_out}};

  // B: the output stage takes every response, so the slice never holds one back.
  // bready stays low until the cycle after reset, so no response is taken while the logic behind it is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_on <= 1'b0;
    end else begin
      port_on <= 1'b1;
    end
  end

  assign axw_bready = b_in_ready && port_on;

  sge_reg_slice #(
    .WIDTH(B_W)
  ) u_b (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(axw_bvalid && port_on),
    .in_ready(b_in_ready),
    .in_data({axw_bid, axw_bresp}),
    .out_valid(b_valid),
    .out_ready(1'b1),
    .out_data(b_word)
  );

  assign b_id = b_word[B_W-1:2];
  assign b_resp = b_word[1:0];

endmodule
