// AXI4 read port between one slice and the top's read pins: one register slice on AR and one on R.
// While hold is high the slice can issue no new AR, but an AR already on the pins stays valid until accepted,
// and R beats are taken from the pins and dropped. The port counts its outstanding bursts so that the power
// controller keeps the slice in reset and the clock running until every burst has returned.
module sge_axr_port (
  // Read-port gated clock and synchronised reset
  input  logic         clk,
  input  logic         rst_n,

  // Power control: hold while isolated or in slice reset, idle with no burst outstanding or buffered
  input  logic         hold,
  output logic         idle,

  // Slice side, AR (from the clamps)
  input  logic         slice_arvalid,
  output logic         slice_arready,
  input  logic [6:0]   slice_arid,
  input  logic [39:0]  slice_araddr,
  input  logic [7:0]   slice_arlen,
  input  logic [2:0]   slice_arsize,
  input  logic [1:0]   slice_arburst,
  input  logic [3:0]   slice_arcache,
  input  logic [2:0]   slice_arprot,

  // Slice side, R (rready from the clamps)
  output logic         slice_rvalid,
  input  logic         slice_rready,
  output logic [6:0]   slice_rid,
  output logic [255:0] slice_rdata,
  output logic [1:0]   slice_rresp,
  output logic         slice_rlast,

  // Top pins, AR
  output logic         axr_arvalid,
  input  logic         axr_arready,
  output logic [6:0]   axr_arid,
  output logic [39:0]  axr_araddr,
  output logic [7:0]   axr_arlen,
  output logic [2:0]   axr_arsize,
  output logic [1:0]   axr_arburst,
  output logic [3:0]   axr_arcache,
  output logic [2:0]   axr_arprot,

  // Top pins, R
  input  logic         axr_rvalid,
  output logic         axr_rready,
  input  logic [6:0]   axr_rid,
  input  logic [255:0] axr_rdata,
  input  logic [1:0]   axr_rresp,
  input  logic         axr_rlast
);

  localparam int AR_W = 7 + 40 + 8 + 3 + 2 + 4 + 3;
  localparam int R_W = 7 + 256 + 2 + 1;

  logic            active;
  logic            ar_in_valid;
  logic            ar_in_ready;
  logic [AR_W-1:0] ar_in_data;
  logic [AR_W-1:0] ar_out_data;
  logic            r_in_valid;
  logic            r_in_ready;
  logic [R_W-1:0]  r_in_data;
  logic            r_out_valid;
  logic            r_out_ready;
  logic [R_W-1:0]  r_out_data;
  logic            ar_accepted;
  logic            last_accepted;
  logic [7:0]      outstanding;
  logic            none_outstanding;

  // Out of reset
  // The register slices show in_ready = 1 during reset, so active keeps both channels closed until the first edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // AR
  assign ar_in_valid = slice_arvalid && active && !hold;
  assign slice_arready = ar_in_ready && active && !hold;
  // The payload is zeroed while the slice's arvalid is low: a slice's unreset address flops must not reach
  // the pins, where they would stay unknown while the read-port clock is stopped.
  assign ar_in_data = slice_arvalid ? {slice_arid, slice_araddr, slice_arlen, slice_arsize, slice_arburst, slice_arcache, slice_arprot} : '0;

  sge_reg_slice #(
    .WIDTH(AR_W)
  ) u_ar_slice (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(ar_in_valid),
    .in_ready(ar_in_ready),
    .in_data(ar_in_data),
    .out_valid(axr_arvalid),
    .out_ready(axr_arready),
    .out_data(ar_out_data)
  );

  assign {axr_arid, axr_araddr, axr_arlen, axr_arsize, axr_arburst, axr_arcache, axr_arprot} = ar_out_data;

  // R
  // While hold is high every beat is taken from the pins and dropped, and the beats already buffered are flushed.
  assign r_in_valid = axr_rvalid && active && !hold;
  assign axr_rready = active && (hold || r_in_ready);
  assign r_in_data = {axr_rid, axr_rdata, axr_rresp, axr_rlast};

  sge_reg_slice #(
    .WIDTH(R_W)
  ) u_r_slice (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(r_in_valid),
    .in_ready(r_in_ready),
    .in_data(r_in_data),
    .out_valid(r_out_valid),
    .out_ready(r_out_ready),
    .out_data(r_out_data)
  );

  assign slice_rvalid = r_out_valid && !hold;
  assign r_out_ready = slice_rready || hold;
  assign {slice_rid, slice_rdata, slice_rresp, slice_rlast} = r_out_data;

  // Outstanding bursts
  assign ar_accepted = axr_arvalid && axr_arready;
  assign last_accepted = axr_rvalid && axr_rready && axr_rlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      none_outstanding <= 1'b1;
    end else if (ar_accepted && !last_accepted) begin
      outstanding <= outstanding + 8'd1;
      none_outstanding <= 1'b0;
    end else if (last_accepted && !ar_accepted) begin
      outstanding <= outstanding - 8'd1;
      none_outstanding <= outstanding == 8'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(last_accepted && !ar_accepted && outstanding == 8'd0))
    else $error("sge_axr_port: R burst end with no outstanding burst");

  assert property (@(posedge clk) disable iff (!rst_n) !(ar_accepted && !last_accepted && outstanding == 8'd255))
    else $error("sge_axr_port: outstanding burst count overflow");

  // Idle
  // Taken from registers alone, so the path to the power controller is short.
  assign idle = none_outstanding && !axr_arvalid && ar_in_ready && !r_out_valid;

endmodule
