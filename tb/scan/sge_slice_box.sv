// Box of the slice partition for the top's scan flush: 16 short chains in place of the slice's own
module sge_slice
  import sge_pkg::*;
/* verilator lint_off UNUSEDSIGNAL */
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
/* verilator lint_on UNUSEDSIGNAL */

  // Scan chains
  // Each chain has CHAIN_LENGTH stages that shift on clk while scan_en is high, each inverting as the kit's scan
  // flops do, and every stage clears at once while rst_n is low, so a slice reset during shift loses the bits.
  localparam int CHAIN_LENGTH = 3;

  for (genvar k = 0; k < 16; k++) begin : g_chain
    logic [CHAIN_LENGTH-1:0] stages;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stages <= '0;
      end else if (scan_en) begin
        stages <= ~{stages[CHAIN_LENGTH-2:0], scan_in[k]};
      end
    end

    assign scan_out[k] = stages[CHAIN_LENGTH-1];
  end

  // Resets while scan_en is high, read by the testbench
  int reset_count = 0;

  always @(negedge rst_n) begin
    if (scan_en === 1'b1) begin
      reset_count++;
    end
  end

  // Outputs held low
  assign axr_arvalid = '0;
  assign axr_arid = '0;
  assign axr_araddr = '0;
  assign axr_arlen = '0;
  assign axr_arsize = '0;
  assign axr_arburst = '0;
  assign axr_arcache = '0;
  assign axr_arprot = '0;
  assign axr_rready = '0;
  assign wk_in_ready = '0;
  assign wk_out_valid = '0;
  assign wk_out_data = '0;
  assign rs_in_ready = '0;
  assign rs_out_valid = '0;
  assign rs_out_data = '0;
  assign busy = '0;
  assign chain_busy = '0;

endmodule
