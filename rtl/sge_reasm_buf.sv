// Reassembly buffer: 64 rows of 256 bytes in two banks interleaved by beat.
// Bank 0 holds even beats and bank 1 odd beats, at address {entry, beat[2:1]}; each bank is two macros side by side.
// Read data stays on a bank's macro outputs until that bank is read again.
module sge_reasm_buf import sge_pkg::*; #(
  parameter int WBUF_DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               wr_valid,
  input  logic               wr_bank,
  input  logic [7:0]         wr_addr,
  input  logic [DATA_W-1:0]  wr_data,
  input  logic               rd_valid,
  input  logic               rd_bank,
  input  logic [7:0]         rd_addr,
  input  logic               rd_data_bank,
  output logic [DATA_W-1:0]  rd_data,
  output logic               done0_valid,
  output logic [ENTRY_W-1:0] done0_entry,
  output logic               done1_valid,
  output logic [ENTRY_W-1:0] done1_entry,
  output logic [2:0]         fill0,
  output logic [2:0]         fill1,
  output logic               busy
);

  localparam int HALF_W = DATA_W / 2;

  logic              bank0_ce;
  logic              bank0_we;
  logic [7:0]        bank0_addr;
  logic [DATA_W-1:0] bank0_wdata;
  logic [DATA_W-1:0] bank0_rdata;
  logic              bank0_busy;
  logic              bank1_ce;
  logic              bank1_we;
  logic [7:0]        bank1_addr;
  logic [DATA_W-1:0] bank1_wdata;
  logic [DATA_W-1:0] bank1_rdata;
  logic              bank1_busy;

  // Bank 0
  sge_reasm_bank #(
    .DEPTH(WBUF_DEPTH)
  ) u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .push(wr_valid && !wr_bank),
    .push_addr(wr_addr),
    .push_data(wr_data),
    .read(rd_valid && !rd_bank),
    .read_addr(rd_addr),
    .ram_ce(bank0_ce),
    .ram_we(bank0_we),
    .ram_addr(bank0_addr),
    .ram_wdata(bank0_wdata),
    .done_valid(done0_valid),
    .done_entry(done0_entry),
    .fill(fill0),
    .busy(bank0_busy)
  );

  sge_sram_sp #(
    .WORDS(256),
    .BITS(128)
  ) u_reasm_ram0 (
    .clk(clk),
    .ce(bank0_ce),
    .we(bank0_we),
    .addr(bank0_addr),
    .wdata(bank0_wdata[HALF_W-1:0]),
    .rdata(bank0_rdata[HALF_W-1:0])
  );

  sge_sram_sp #(
    .WORDS(256),
    .BITS(128)
  ) u_reasm_ram1 (
    .clk(clk),
    .ce(bank0_ce),
    .we(bank0_we),
    .addr(bank0_addr),
    .wdata(bank0_wdata[DATA_W-1:HALF_W]),
    .rdata(bank0_rdata[DATA_W-1:HALF_W])
  );

  // Bank 1
  sge_reasm_bank #(
    .DEPTH(WBUF_DEPTH)
  ) u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .push(wr_valid && wr_bank),
    .push_addr(wr_addr),
    .push_data(wr_data),
    .read(rd_valid && rd_bank),
    .read_addr(rd_addr),
    .ram_ce(bank1_ce),
    .ram_we(bank1_we),
    .ram_addr(bank1_addr),
    .ram_wdata(bank1_wdata),
    .done_valid(done1_valid),
    .done_entry(done1_entry),
    .fill(fill1),
    .busy(bank1_busy)
  );

  sge_sram_sp #(
    .WORDS(256),
    .BITS(128)
  ) u_reasm_ram2 (
    .clk(clk),
    .ce(bank1_ce),
    .we(bank1_we),
    .addr(bank1_addr),
    .wdata(bank1_wdata[HALF_W-1:0]),
    .rdata(bank1_rdata[HALF_W-1:0])
  );

  sge_sram_sp #(
    .WORDS(256),
    .BITS(128)
  ) u_reasm_ram3 (
    .clk(clk),
    .ce(bank1_ce),
    .we(bank1_we),
    .addr(bank1_addr),
    .wdata(bank1_wdata[DATA_W-1:HALF_W]),
    .rdata(bank1_rdata[DATA_W-1:HALF_W])
  );

  // Read data
  assign rd_data = rd_data_bank ? bank1_rdata : bank0_rdata;
  assign busy = bank0_busy || bank1_busy;

endmodule
