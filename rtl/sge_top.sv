// Mahimahi-SGE top level: four slice partitions on a switched supply, their read ports, the isolation clamps,
// the power sequencer, the APB registers, the descriptor queue, dispatch, the output stage and the write port.
// West work enters u_slice1 and passes on to u_slice0; east work enters u_slice2 and passes on to u_slice3.
// Results return the same way and meet in the output stage. Every slice output that reaches top logic or a pin
// passes u_iso; the nets between neighbouring slices don't.
module sge_top
  import sge_pkg::*;
(
  // Read port 0
  output logic           axr0_arvalid,
  input  logic           axr0_arready,
  output logic [6:0]     axr0_arid,
  output logic [39:0]    axr0_araddr,
  output logic [7:0]     axr0_arlen,
  output logic [2:0]     axr0_arsize,
  output logic [1:0]     axr0_arburst,
  output logic [3:0]     axr0_arcache,
  output logic [2:0]     axr0_arprot,
  input  logic           axr0_rvalid,
  output logic           axr0_rready,
  input  logic [6:0]     axr0_rid,
  input  logic [255:0]   axr0_rdata,
  input  logic [1:0]     axr0_rresp,
  input  logic           axr0_rlast,
  input  logic [15:0]    scan_in_s0,
  output logic [15:0]    scan_out_s0,

  // Read port 1
  output logic           axr1_arvalid,
  input  logic           axr1_arready,
  output logic [6:0]     axr1_arid,
  output logic [39:0]    axr1_araddr,
  output logic [7:0]     axr1_arlen,
  output logic [2:0]     axr1_arsize,
  output logic [1:0]     axr1_arburst,
  output logic [3:0]     axr1_arcache,
  output logic [2:0]     axr1_arprot,
  input  logic           axr1_rvalid,
  output logic           axr1_rready,
  input  logic [6:0]     axr1_rid,
  input  logic [255:0]   axr1_rdata,
  input  logic [1:0]     axr1_rresp,
  input  logic           axr1_rlast,
  input  logic [15:0]    scan_in_s1,
  output logic [15:0]    scan_out_s1,

  // Core clock and reset
  input  logic           clk,
  input  logic           rst_n,

  // Write port
  output logic           axw_awvalid,
  input  logic           axw_awready,
  output logic [1:0]     axw_awid,
  output logic [39:0]    axw_awaddr,
  output logic [7:0]     axw_awlen,
  output logic [2:0]     axw_awsize,
  output logic [1:0]     axw_awburst,
  output logic [3:0]     axw_awcache,
  output logic [2:0]     axw_awprot,
  output logic           axw_wvalid,
  input  logic           axw_wready,
  output logic [255:0]   axw_wdata,
  output logic [31:0]    axw_wstrb,
  output logic           axw_wlast,
  input  logic           axw_bvalid,
  output logic           axw_bready,
  input  logic [1:0]     axw_bid,
  input  logic [1:0]     axw_bresp,

  // Top scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]     scan_in_t,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]     scan_out_t,

  // Read port 2
  output logic           axr2_arvalid,
  input  logic           axr2_arready,
  output logic [6:0]     axr2_arid,
  output logic [39:0]    axr2_araddr,
  output logic [7:0]     axr2_arlen,
  output logic [2:0]     axr2_arsize,
  output logic [1:0]     axr2_arburst,
  output logic [3:0]     axr2_arcache,
  output logic [2:0]     axr2_arprot,
  input  logic           axr2_rvalid,
  output logic           axr2_rready,
  input  logic [6:0]     axr2_rid,
  input  logic [255:0]   axr2_rdata,
  input  logic [1:0]     axr2_rresp,
  input  logic           axr2_rlast,
  input  logic [15:0]    scan_in_s2,
  output logic [15:0]    scan_out_s2,

  // Read port 3
  output logic           axr3_arvalid,
  input  logic           axr3_arready,
  output logic [6:0]     axr3_arid,
  output logic [39:0]    axr3_araddr,
  output logic [7:0]     axr3_arlen,
  output logic [2:0]     axr3_arsize,
  output logic [1:0]     axr3_arburst,
  output logic [3:0]     axr3_arcache,
  output logic [2:0]     axr3_arprot,
  input  logic           axr3_rvalid,
  output logic           axr3_rready,
  input  logic [6:0]     axr3_rid,
  input  logic [255:0]   axr3_rdata,
  input  logic [1:0]     axr3_rresp,
  input  logic           axr3_rlast,
  input  logic [15:0]    scan_in_s3,
  output logic [15:0]    scan_out_s3,

  // APB
  input  logic           pclk,
  input  logic           presetn,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  input  logic [3:0]     apb_pstrb,
  input  logic [2:0]     apb_pprot,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,
  output logic           irq,

  // Regulator and test
  input  logic           rail_good,
  input  logic           scan_en,
  input  logic           scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           scan_in_p,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           scan_out_p
);

  // Clocks and resets
  logic                 core_rst_n;
  logic [3:0]           slice_clk;
  logic                 axr_clk;
  logic [3:0]           slice_clock_en;
  logic                 axr_clock_en;
  logic                 slice_rst_n;
  logic                 slice_port_rst_n;

  // Power control
  logic                 iso_en;
  logic                 iso_n;
  logic                 axr_hold;
  logic                 dispatch_stop;
  logic [2:0]           pwr_state;
  logic                 rail_fault_pulse;
  logic                 pwr_up;
  logic                 pwr_down;
  logic [3:0]           axr_idle;
  logic [3:0]           slice_busy;
  logic [3:0]           slice_chain_busy;
  logic [3:0]           dispatch_wake;
  logic                 drained;

  // Slice 0 read port and status, before and after the clamps
  logic                 slice0_arvalid;
  logic                 slice0_arvalid_clamped;
  logic                 slice0_arready;
  logic [6:0]           slice0_arid;
  logic [6:0]           slice0_arid_clamped;
  logic [39:0]          slice0_araddr;
  logic [39:0]          slice0_araddr_clamped;
  logic [7:0]           slice0_arlen;
  logic [7:0]           slice0_arlen_clamped;
  logic [2:0]           slice0_arsize;
  logic [2:0]           slice0_arsize_clamped;
  logic [1:0]           slice0_arburst;
  logic [1:0]           slice0_arburst_clamped;
  logic [3:0]           slice0_arcache;
  logic [3:0]           slice0_arcache_clamped;
  logic [2:0]           slice0_arprot;
  logic [2:0]           slice0_arprot_clamped;
  logic                 slice0_rvalid;
  logic                 slice0_rready;
  logic                 slice0_rready_clamped;
  logic [6:0]           slice0_rid;
  logic [255:0]         slice0_rdata;
  logic [1:0]           slice0_rresp;
  logic                 slice0_rlast;
  logic                 slice0_busy;
  logic                 slice0_chain_busy;
  logic [15:0]          slice0_scan_out;

  // Slice 1 read port and status, before and after the clamps
  logic                 slice1_arvalid;
  logic                 slice1_arvalid_clamped;
  logic                 slice1_arready;
  logic [6:0]           slice1_arid;
  logic [6:0]           slice1_arid_clamped;
  logic [39:0]          slice1_araddr;
  logic [39:0]          slice1_araddr_clamped;
  logic [7:0]           slice1_arlen;
  logic [7:0]           slice1_arlen_clamped;
  logic [2:0]           slice1_arsize;
  logic [2:0]           slice1_arsize_clamped;
  logic [1:0]           slice1_arburst;
  logic [1:0]           slice1_arburst_clamped;
  logic [3:0]           slice1_arcache;
  logic [3:0]           slice1_arcache_clamped;
  logic [2:0]           slice1_arprot;
  logic [2:0]           slice1_arprot_clamped;
  logic                 slice1_rvalid;
  logic                 slice1_rready;
  logic                 slice1_rready_clamped;
  logic [6:0]           slice1_rid;
  logic [255:0]         slice1_rdata;
  logic [1:0]           slice1_rresp;
  logic                 slice1_rlast;
  logic                 slice1_busy;
  logic                 slice1_chain_busy;
  logic [15:0]          slice1_scan_out;

  // Slice 2 read port and status, before and after the clamps
  logic                 slice2_arvalid;
  logic                 slice2_arvalid_clamped;
  logic                 slice2_arready;
  logic [6:0]           slice2_arid;
  logic [6:0]           slice2_arid_clamped;
  logic [39:0]          slice2_araddr;
  logic [39:0]          slice2_araddr_clamped;
  logic [7:0]           slice2_arlen;
  logic [7:0]           slice2_arlen_clamped;
  logic [2:0]           slice2_arsize;
  logic [2:0]           slice2_arsize_clamped;
  logic [1:0]           slice2_arburst;
  logic [1:0]           slice2_arburst_clamped;
  logic [3:0]           slice2_arcache;
  logic [3:0]           slice2_arcache_clamped;
  logic [2:0]           slice2_arprot;
  logic [2:0]           slice2_arprot_clamped;
  logic                 slice2_rvalid;
  logic                 slice2_rready;
  logic                 slice2_rready_clamped;
  logic [6:0]           slice2_rid;
  logic [255:0]         slice2_rdata;
  logic [1:0]           slice2_rresp;
  logic                 slice2_rlast;
  logic                 slice2_busy;
  logic                 slice2_chain_busy;
  logic [15:0]          slice2_scan_out;

  // Slice 3 read port and status, before and after the clamps
  logic                 slice3_arvalid;
  logic                 slice3_arvalid_clamped;
  logic                 slice3_arready;
  logic [6:0]           slice3_arid;
  logic [6:0]           slice3_arid_clamped;
  logic [39:0]          slice3_araddr;
  logic [39:0]          slice3_araddr_clamped;
  logic [7:0]           slice3_arlen;
  logic [7:0]           slice3_arlen_clamped;
  logic [2:0]           slice3_arsize;
  logic [2:0]           slice3_arsize_clamped;
  logic [1:0]           slice3_arburst;
  logic [1:0]           slice3_arburst_clamped;
  logic [3:0]           slice3_arcache;
  logic [3:0]           slice3_arcache_clamped;
  logic [2:0]           slice3_arprot;
  logic [2:0]           slice3_arprot_clamped;
  logic                 slice3_rvalid;
  logic                 slice3_rready;
  logic                 slice3_rready_clamped;
  logic [6:0]           slice3_rid;
  logic [255:0]         slice3_rdata;
  logic [1:0]           slice3_rresp;
  logic                 slice3_rlast;
  logic                 slice3_busy;
  logic                 slice3_chain_busy;
  logic [15:0]          slice3_scan_out;

  // West chain
  logic                 west_work_valid;
  logic [WORK_W-1:0]    west_work_data;
  logic                 slice1_wk_in_ready;
  logic                 slice1_wk_in_ready_clamped;
  logic                 west_outer_work_valid;
  logic                 west_outer_work_ready;
  logic [WORK_W-1:0]    west_outer_work_data;
  logic                 west_outer_result_valid;
  logic                 west_outer_result_ready;
  logic [RESULT_W-1:0]  west_outer_result_data;
  logic                 slice1_rs_out_valid;
  logic                 slice1_rs_out_valid_clamped;
  logic [RESULT_W-1:0]  slice1_rs_out_data;
  logic [RESULT_W-1:0]  slice1_rs_out_data_clamped;
  logic                 west_result_ready;

  // East chain
  logic                 east_work_valid;
  logic [WORK_W-1:0]    east_work_data;
  logic                 slice2_wk_in_ready;
  logic                 slice2_wk_in_ready_clamped;
  logic                 east_outer_work_valid;
  logic                 east_outer_work_ready;
  logic [WORK_W-1:0]    east_outer_work_data;
  logic                 east_outer_result_valid;
  logic                 east_outer_result_ready;
  logic [RESULT_W-1:0]  east_outer_result_data;
  logic                 slice2_rs_out_valid;
  logic                 slice2_rs_out_valid_clamped;
  logic [RESULT_W-1:0]  slice2_rs_out_data;
  logic [RESULT_W-1:0]  slice2_rs_out_data_clamped;
  logic                 east_result_ready;

  // The outer slices end the chains: their work output and result-input ready go nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 slice0_wk_out_valid;
  logic [WORK_W-1:0]    slice0_wk_out_data;
  logic                 slice0_rs_in_ready;
  logic                 slice3_wk_out_valid;
  logic [WORK_W-1:0]    slice3_wk_out_data;
  logic                 slice3_rs_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // Registers
  logic                 bus_valid;
  logic                 bus_write;
  logic [11:0]          bus_addr;
  logic [31:0]          bus_wdata;
  logic                 bus_resp_valid;
  logic [31:0]          bus_rdata;
  logic                 bus_error;
  logic                 irq_pending;
  logic                 dispatch_en;
  logic                 push_valid;
  logic [255:0]         push_desc;

  // Descriptor queue and dispatch
  logic                 queue_full;
  logic [6:0]           queue_count;
  logic [5:0]           queue_head;
  logic                 desc_valid;
  logic                 desc_ready;
  logic [255:0]         desc_data;
  logic [5:0]           desc_slot;
  logic                 inflight;
  logic [TRACKS-1:0]              trk_busy;
  logic [TRACKS-1:0]              trk_alloc;
  logic [TRACKS-1:0][5:0]         trk_slot;
  logic [TRACKS-1:0][ADDR_W-10:0] trk_out_base;
  logic [TRACKS-1:0][2:0]         trk_ranges;
  logic [TRACKS-1:0]              trk_done;
  logic                 empty_done;
  logic                 empty_ack;

  // Output stage and write port
  logic                 out_empty;
  logic                 done_pulse;
  logic                 fail_pulse;
  logic [5:0]           fail_slot;
  logic [2:0]           fail_cause;
  logic                 aw_valid;
  logic                 aw_ready;
  logic [TRK_W-1:0]     aw_id;
  logic [ADDR_W-10:0]   aw_addr;
  logic                 w_valid;
  logic                 w_ready;
  logic [DATA_W-1:0]    w_data;
  logic                 w_strobe;
  logic                 w_last;
  logic                 b_valid;
  logic [TRK_W-1:0]     b_id;
  logic [1:0]           b_resp;

  // Reset synchroniser: rst_n asserts at once and is released through two flops
  sge_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  // Root clock gates
  sge_clock_gate u_cg_slice0 (
    .clk(clk),
    .enable(slice_clock_en[0]),
    .test_enable(scan_en),
    .gated_clk(slice_clk[0])
  );

  sge_clock_gate u_cg_slice1 (
    .clk(clk),
    .enable(slice_clock_en[1]),
    .test_enable(scan_en),
    .gated_clk(slice_clk[1])
  );

  sge_clock_gate u_cg_slice2 (
    .clk(clk),
    .enable(slice_clock_en[2]),
    .test_enable(scan_en),
    .gated_clk(slice_clk[2])
  );

  sge_clock_gate u_cg_slice3 (
    .clk(clk),
    .enable(slice_clock_en[3]),
    .test_enable(scan_en),
    .gated_clk(slice_clk[3])
  );

  sge_clock_gate u_cg_axr (
    .clk(clk),
    .enable(axr_clock_en),
    .test_enable(scan_en),
    .gated_clk(axr_clk)
  );

  // Slice reset
  // In scan_mode the slices' reset is held off, so that a power-controller flop that shifts can never reset a slice
  // during shift or capture. A mux to rst_n here failed the reset crossing check: synthesis added a consensus term
  // through which rst_n reached the slices in the functional mode as well.
  assign slice_port_rst_n = slice_rst_n || scan_mode;

  // Slices
  sge_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_port_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_s0),
    .scan_out(slice0_scan_out),
    .axr_arvalid(slice0_arvalid),
    .axr_arready(slice0_arready),
    .axr_arid(slice0_arid),
    .axr_araddr(slice0_araddr),
    .axr_arlen(slice0_arlen),
    .axr_arsize(slice0_arsize),
    .axr_arburst(slice0_arburst),
    .axr_arcache(slice0_arcache),
    .axr_arprot(slice0_arprot),
    .axr_rvalid(slice0_rvalid),
    .axr_rready(slice0_rready),
    .axr_rid(slice0_rid),
    .axr_rdata(slice0_rdata),
    .axr_rresp(slice0_rresp),
    .axr_rlast(slice0_rlast),
    .wk_in_valid(west_outer_work_valid),
    .wk_in_ready(west_outer_work_ready),
    .wk_in_data(west_outer_work_data),
    .wk_out_valid(slice0_wk_out_valid),
    .wk_out_ready(1'b1),
    .wk_out_data(slice0_wk_out_data),
    .rs_in_valid(1'b0),
    .rs_in_ready(slice0_rs_in_ready),
    .rs_in_data('0),
    .rs_out_valid(west_outer_result_valid),
    .rs_out_ready(west_outer_result_ready),
    .rs_out_data(west_outer_result_data),
    .busy(slice0_busy),
    .chain_busy(slice0_chain_busy)
  );

  sge_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_port_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_s1),
    .scan_out(slice1_scan_out),
    .axr_arvalid(slice1_arvalid),
    .axr_arready(slice1_arready),
    .axr_arid(slice1_arid),
    .axr_araddr(slice1_araddr),
    .axr_arlen(slice1_arlen),
    .axr_arsize(slice1_arsize),
    .axr_arburst(slice1_arburst),
    .axr_arcache(slice1_arcache),
    .axr_arprot(slice1_arprot),
    .axr_rvalid(slice1_rvalid),
    .axr_rready(slice1_rready),
    .axr_rid(slice1_rid),
    .axr_rdata(slice1_rdata),
    .axr_rresp(slice1_rresp),
    .axr_rlast(slice1_rlast),
    .wk_in_valid(west_work_valid),
    .wk_in_ready(slice1_wk_in_ready),
    .wk_in_data(west_work_data),
    .wk_out_valid(west_outer_work_valid),
    .wk_out_ready(west_outer_work_ready),
    .wk_out_data(west_outer_work_data),
    .rs_in_valid(west_outer_result_valid),
    .rs_in_ready(west_outer_result_ready),
    .rs_in_data(west_outer_result_data),
    .rs_out_valid(slice1_rs_out_valid),
    .rs_out_ready(west_result_ready),
    .rs_out_data(slice1_rs_out_data),
    .busy(slice1_busy),
    .chain_busy(slice1_chain_busy)
  );

  sge_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_port_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_s2),
    .scan_out(slice2_scan_out),
    .axr_arvalid(slice2_arvalid),
    .axr_arready(slice2_arready),
    .axr_arid(slice2_arid),
    .axr_araddr(slice2_araddr),
    .axr_arlen(slice2_arlen),
    .axr_arsize(slice2_arsize),
    .axr_arburst(slice2_arburst),
    .axr_arcache(slice2_arcache),
    .axr_arprot(slice2_arprot),
    .axr_rvalid(slice2_rvalid),
    .axr_rready(slice2_rready),
    .axr_rid(slice2_rid),
    .axr_rdata(slice2_rdata),
    .axr_rresp(slice2_rresp),
    .axr_rlast(slice2_rlast),
    .wk_in_valid(east_work_valid),
    .wk_in_ready(slice2_wk_in_ready),
    .wk_in_data(east_work_data),
    .wk_out_valid(east_outer_work_valid),
    .wk_out_ready(east_outer_work_ready),
    .wk_out_data(east_outer_work_data),
    .rs_in_valid(east_outer_result_valid),
    .rs_in_ready(east_outer_result_ready),
    .rs_in_data(east_outer_result_data),
    .rs_out_valid(slice2_rs_out_valid),
    .rs_out_ready(east_result_ready),
    .rs_out_data(slice2_rs_out_data),
    .busy(slice2_busy),
    .chain_busy(slice2_chain_busy)
  );

  sge_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_port_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in_s3),
    .scan_out(slice3_scan_out),
    .axr_arvalid(slice3_arvalid),
    .axr_arready(slice3_arready),
    .axr_arid(slice3_arid),
    .axr_araddr(slice3_araddr),
    .axr_arlen(slice3_arlen),
    .axr_arsize(slice3_arsize),
    .axr_arburst(slice3_arburst),
    .axr_arcache(slice3_arcache),
    .axr_arprot(slice3_arprot),
    .axr_rvalid(slice3_rvalid),
    .axr_rready(slice3_rready),
    .axr_rid(slice3_rid),
    .axr_rdata(slice3_rdata),
    .axr_rresp(slice3_rresp),
    .axr_rlast(slice3_rlast),
    .wk_in_valid(east_outer_work_valid),
    .wk_in_ready(east_outer_work_ready),
    .wk_in_data(east_outer_work_data),
    .wk_out_valid(slice3_wk_out_valid),
    .wk_out_ready(1'b1),
    .wk_out_data(slice3_wk_out_data),
    .rs_in_valid(1'b0),
    .rs_in_ready(slice3_rs_in_ready),
    .rs_in_data('0),
    .rs_out_valid(east_outer_result_valid),
    .rs_out_ready(east_outer_result_ready),
    .rs_out_data(east_outer_result_data),
    .busy(slice3_busy),
    .chain_busy(slice3_chain_busy)
  );

  // Isolation clamps
  sge_iso_clamp u_iso (
    .iso_n(iso_n),
    .scan_mode(scan_mode),
    .s0_arvalid(slice0_arvalid),
    .s0_arid(slice0_arid),
    .s0_araddr(slice0_araddr),
    .s0_arlen(slice0_arlen),
    .s0_arsize(slice0_arsize),
    .s0_arburst(slice0_arburst),
    .s0_arcache(slice0_arcache),
    .s0_arprot(slice0_arprot),
    .s0_rready(slice0_rready),
    .s0_busy(slice0_busy),
    .s0_chain_busy(slice0_chain_busy),
    .s0_scan_out(slice0_scan_out),
    .s0_arvalid_clamped(slice0_arvalid_clamped),
    .s0_arid_clamped(slice0_arid_clamped),
    .s0_araddr_clamped(slice0_araddr_clamped),
    .s0_arlen_clamped(slice0_arlen_clamped),
    .s0_arsize_clamped(slice0_arsize_clamped),
    .s0_arburst_clamped(slice0_arburst_clamped),
    .s0_arcache_clamped(slice0_arcache_clamped),
    .s0_arprot_clamped(slice0_arprot_clamped),
    .s0_rready_clamped(slice0_rready_clamped),
    .s0_busy_clamped(slice_busy[0]),
    .s0_chain_busy_clamped(slice_chain_busy[0]),
    .s0_scan_out_clamped(scan_out_s0),
    .s1_arvalid(slice1_arvalid),
    .s1_arid(slice1_arid),
    .s1_araddr(slice1_araddr),
    .s1_arlen(slice1_arlen),
    .s1_arsize(slice1_arsize),
    .s1_arburst(slice1_arburst),
    .s1_arcache(slice1_arcache),
    .s1_arprot(slice1_arprot),
    .s1_rready(slice1_rready),
    .s1_busy(slice1_busy),
    .s1_chain_busy(slice1_chain_busy),
    .s1_scan_out(slice1_scan_out),
    .s1_wk_in_ready(slice1_wk_in_ready),
    .s1_rs_out_valid(slice1_rs_out_valid),
    .s1_rs_out_data(slice1_rs_out_data),
    .s1_arvalid_clamped(slice1_arvalid_clamped),
    .s1_arid_clamped(slice1_arid_clamped),
    .s1_araddr_clamped(slice1_araddr_clamped),
    .s1_arlen_clamped(slice1_arlen_clamped),
    .s1_arsize_clamped(slice1_arsize_clamped),
    .s1_arburst_clamped(slice1_arburst_clamped),
    .s1_arcache_clamped(slice1_arcache_clamped),
    .s1_arprot_clamped(slice1_arprot_clamped),
    .s1_rready_clamped(slice1_rready_clamped),
    .s1_busy_clamped(slice_busy[1]),
    .s1_chain_busy_clamped(slice_chain_busy[1]),
    .s1_scan_out_clamped(scan_out_s1),
    .s1_wk_in_ready_clamped(slice1_wk_in_ready_clamped),
    .s1_rs_out_valid_clamped(slice1_rs_out_valid_clamped),
    .s1_rs_out_data_clamped(slice1_rs_out_data_clamped),
    .s2_arvalid(slice2_arvalid),
    .s2_arid(slice2_arid),
    .s2_araddr(slice2_araddr),
    .s2_arlen(slice2_arlen),
    .s2_arsize(slice2_arsize),
    .s2_arburst(slice2_arburst),
    .s2_arcache(slice2_arcache),
    .s2_arprot(slice2_arprot),
    .s2_rready(slice2_rready),
    .s2_busy(slice2_busy),
    .s2_chain_busy(slice2_chain_busy),
    .s2_scan_out(slice2_scan_out),
    .s2_wk_in_ready(slice2_wk_in_ready),
    .s2_rs_out_valid(slice2_rs_out_valid),
    .s2_rs_out_data(slice2_rs_out_data),
    .s2_arvalid_clamped(slice2_arvalid_clamped),
    .s2_arid_clamped(slice2_arid_clamped),
    .s2_araddr_clamped(slice2_araddr_clamped),
    .s2_arlen_clamped(slice2_arlen_clamped),
    .s2_arsize_clamped(slice2_arsize_clamped),
    .s2_arburst_clamped(slice2_arburst_clamped),
    .s2_arcache_clamped(slice2_arcache_clamped),
    .s2_arprot_clamped(slice2_arprot_clamped),
    .s2_rready_clamped(slice2_rready_clamped),
    .s2_busy_clamped(slice_busy[2]),
    .s2_chain_busy_clamped(slice_chain_busy[2]),
    .s2_scan_out_clamped(scan_out_s2),
    .s2_wk_in_ready_clamped(slice2_wk_in_ready_clamped),
    .s2_rs_out_valid_clamped(slice2_rs_out_valid_clamped),
    .s2_rs_out_data_clamped(slice2_rs_out_data_clamped),
    .s3_arvalid(slice3_arvalid),
    .s3_arid(slice3_arid),
    .s3_araddr(slice3_araddr),
    .s3_arlen(slice3_arlen),
    .s3_arsize(slice3_arsize),
    .s3_arburst(slice3_arburst),
    .s3_arcache(slice3_arcache),
    .s3_arprot(slice3_arprot),
    .s3_rready(slice3_rready),
    .s3_busy(slice3_busy),
    .s3_chain_busy(slice3_chain_busy),
    .s3_scan_out(slice3_scan_out),
    .s3_arvalid_clamped(slice3_arvalid_clamped),
    .s3_arid_clamped(slice3_arid_clamped),
    .s3_araddr_clamped(slice3_araddr_clamped),
    .s3_arlen_clamped(slice3_arlen_clamped),
    .s3_arsize_clamped(slice3_arsize_clamped),
    .s3_arburst_clamped(slice3_arburst_clamped),
    .s3_arcache_clamped(slice3_arcache_clamped),
    .s3_arprot_clamped(slice3_arprot_clamped),
    .s3_rready_clamped(slice3_rready_clamped),
    .s3_busy_clamped(slice_busy[3]),
    .s3_chain_busy_clamped(slice_chain_busy[3]),
    .s3_scan_out_clamped(scan_out_s3)
  );

  // Read ports
  sge_axr_port u_axr0 (
    .clk(axr_clk),
    .rst_n(core_rst_n),
    .hold(axr_hold),
    .idle(axr_idle[0]),
    .slice_arvalid(slice0_arvalid_clamped),
    .slice_arready(slice0_arready),
    .slice_arid(slice0_arid_clamped),
    .slice_araddr(slice0_araddr_clamped),
    .slice_arlen(slice0_arlen_clamped),
    .slice_arsize(slice0_arsize_clamped),
    .slice_arburst(slice0_arburst_clamped),
    .slice_arcache(slice0_arcache_clamped),
    .slice_arprot(slice0_arprot_clamped),
    .slice_rvalid(slice0_rvalid),
    .slice_rready(slice0_rready_clamped),
    .slice_rid(slice0_rid),
    .slice_rdata(slice0_rdata),
    .slice_rresp(slice0_rresp),
    .slice_rlast(slice0_rlast),
    .axr_arvalid(axr0_arvalid),
    .axr_arready(axr0_arready),
    .axr_arid(axr0_arid),
    .axr_araddr(axr0_araddr),
    .axr_arlen(axr0_arlen),
    .axr_arsize(axr0_arsize),
    .axr_arburst(axr0_arburst),
    .axr_arcache(axr0_arcache),
    .axr_arprot(axr0_arprot),
    .axr_rvalid(axr0_rvalid),
    .axr_rready(axr0_rready),
    .axr_rid(axr0_rid),
    .axr_rdata(axr0_rdata),
    .axr_rresp(axr0_rresp),
    .axr_rlast(axr0_rlast)
  );

  sge_axr_port u_axr1 (
    .clk(axr_clk),
    .rst_n(core_rst_n),
    .hold(axr_hold),
    .idle(axr_idle[1]),
    .slice_arvalid(slice1_arvalid_clamped),
    .slice_arready(slice1_arready),
    .slice_arid(slice1_arid_clamped),
    .slice_araddr(slice1_araddr_clamped),
    .slice_arlen(slice1_arlen_clamped),
    .slice_arsize(slice1_arsize_clamped),
    .slice_arburst(slice1_arburst_clamped),
    .slice_arcache(slice1_arcache_clamped),
    .slice_arprot(slice1_arprot_clamped),
    .slice_rvalid(slice1_rvalid),
    .slice_rready(slice1_rready_clamped),
    .slice_rid(slice1_rid),
    .slice_rdata(slice1_rdata),
    .slice_rresp(slice1_rresp),
    .slice_rlast(slice1_rlast),
    .axr_arvalid(axr1_arvalid),
    .axr_arready(axr1_arready),
    .axr_arid(axr1_arid),
    .axr_araddr(axr1_araddr),
    .axr_arlen(axr1_arlen),
    .axr_arsize(axr1_arsize),
    .axr_arburst(axr1_arburst),
    .axr_arcache(axr1_arcache),
    .axr_arprot(axr1_arprot),
    .axr_rvalid(axr1_rvalid),
    .axr_rready(axr1_rready),
    .axr_rid(axr1_rid),
    .axr_rdata(axr1_rdata),
    .axr_rresp(axr1_rresp),
    .axr_rlast(axr1_rlast)
  );

  sge_axr_port u_axr2 (
    .clk(axr_clk),
    .rst_n(core_rst_n),
    .hold(axr_hold),
    .idle(axr_idle[2]),
    .slice_arvalid(slice2_arvalid_clamped),
    .slice_arready(slice2_arready),
    .slice_arid(slice2_arid_clamped),
    .slice_araddr(slice2_araddr_clamped),
    .slice_arlen(slice2_arlen_clamped),
    .slice_arsize(slice2_arsize_clamped),
    .slice_arburst(slice2_arburst_clamped),
    .slice_arcache(slice2_arcache_clamped),
    .slice_arprot(slice2_arprot_clamped),
    .slice_rvalid(slice2_rvalid),
    .slice_rready(slice2_rready_clamped),
    .slice_rid(slice2_rid),
    .slice_rdata(slice2_rdata),
    .slice_rresp(slice2_rresp),
    .slice_rlast(slice2_rlast),
    .axr_arvalid(axr2_arvalid),
    .axr_arready(axr2_arready),
    .axr_arid(axr2_arid),
    .axr_araddr(axr2_araddr),
    .axr_arlen(axr2_arlen),
    .axr_arsize(axr2_arsize),
    .axr_arburst(axr2_arburst),
    .axr_arcache(axr2_arcache),
    .axr_arprot(axr2_arprot),
    .axr_rvalid(axr2_rvalid),
    .axr_rready(axr2_rready),
    .axr_rid(axr2_rid),
    .axr_rdata(axr2_rdata),
    .axr_rresp(axr2_rresp),
    .axr_rlast(axr2_rlast)
  );

  sge_axr_port u_axr3 (
    .clk(axr_clk),
    .rst_n(core_rst_n),
    .hold(axr_hold),
    .idle(axr_idle[3]),
    .slice_arvalid(slice3_arvalid_clamped),
    .slice_arready(slice3_arready),
    .slice_arid(slice3_arid_clamped),
    .slice_araddr(slice3_araddr_clamped),
    .slice_arlen(slice3_arlen_clamped),
    .slice_arsize(slice3_arsize_clamped),
    .slice_arburst(slice3_arburst_clamped),
    .slice_arcache(slice3_arcache_clamped),
    .slice_arprot(slice3_arprot_clamped),
    .slice_rvalid(slice3_rvalid),
    .slice_rready(slice3_rready_clamped),
    .slice_rid(slice3_rid),
    .slice_rdata(slice3_rdata),
    .slice_rresp(slice3_rresp),
    .slice_rlast(slice3_rlast),
    .axr_arvalid(axr3_arvalid),
    .axr_arready(axr3_arready),
    .axr_arid(axr3_arid),
    .axr_araddr(axr3_araddr),
    .axr_arlen(axr3_arlen),
    .axr_arsize(axr3_arsize),
    .axr_arburst(axr3_arburst),
    .axr_arcache(axr3_arcache),
    .axr_arprot(axr3_arprot),
    .axr_rvalid(axr3_rvalid),
    .axr_rready(axr3_rready),
    .axr_rid(axr3_rid),
    .axr_rdata(axr3_rdata),
    .axr_rresp(axr3_rresp),
    .axr_rlast(axr3_rlast)
  );

  // Power sequencer
  sge_pwr_ctrl u_pwr (
    .clk(clk),
    .rst_n(core_rst_n),
    .rail_good(rail_good),
    .pwr_up(pwr_up),
    .pwr_down(pwr_down),
    .drained(drained),
    .axr_idle(axr_idle),
    .slice_busy(slice_busy),
    .slice_chain_busy(slice_chain_busy),
    .dispatch_wake(dispatch_wake),
    .iso_en(iso_en),
    .iso_n(iso_n),
    .slice_rst_n(slice_rst_n),
    .slice_clock_en(slice_clock_en),
    .axr_clock_en(axr_clock_en),
    .axr_hold(axr_hold),
    .dispatch_stop(dispatch_stop),
    .pwr_state(pwr_state),
    .rail_fault_pulse(rail_fault_pulse)
  );

  // Drained: nothing in flight, every slice idle, the output stage empty with every B received
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= !inflight && slice_busy == 4'd0 && slice_chain_busy == 4'd0 && out_empty;
    end
  end

  // APB bridge and registers
  sge_apb_bridge u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .pprot(apb_pprot),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .irq(irq),
    .clk(clk),
    .rst_n(core_rst_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_resp_valid(bus_resp_valid),
    .bus_rdata(bus_rdata),
    .bus_error(bus_error),
    .irq_pending(irq_pending)
  );

  sge_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_resp_valid(bus_resp_valid),
    .bus_rdata(bus_rdata),
    .bus_error(bus_error),
    .dispatch_en(dispatch_en),
    .push_valid(push_valid),
    .push_desc(push_desc),
    .pwr_up(pwr_up),
    .pwr_down(pwr_down),
    .irq_pending(irq_pending),
    .queue_count(queue_count),
    .queue_full(queue_full),
    .queue_head(queue_head),
    .inflight(inflight),
    .drained(drained),
    .pwr_state(pwr_state),
    .iso_en(iso_en),
    .slice_busy(slice_busy),
    .done_pulse(done_pulse),
    .fail_pulse(fail_pulse),
    .fail_slot(fail_slot),
    .fail_cause(fail_cause),
    .rail_fault_pulse(rail_fault_pulse)
  );

  // Descriptor queue
  sge_desc_queue u_desc (
    .clk(clk),
    .rst_n(core_rst_n),
    .push_valid(push_valid),
    .push_desc(push_desc),
    .queue_full(queue_full),
    .queue_count(queue_count),
    .queue_head(queue_head),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_slot(desc_slot)
  );

  // Dispatch
  sge_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .dispatch_en(dispatch_en),
    .dispatch_stop(dispatch_stop),
    .iso_en(iso_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_slot(desc_slot),
    .wk_west_valid(west_work_valid),
    .wk_west_ready(slice1_wk_in_ready_clamped),
    .wk_west_data(west_work_data),
    .wk_east_valid(east_work_valid),
    .wk_east_ready(slice2_wk_in_ready_clamped),
    .wk_east_data(east_work_data),
    .dispatch_wake(dispatch_wake),
    .trk_busy(trk_busy),
    .trk_alloc(trk_alloc),
    .trk_slot(trk_slot),
    .trk_out_base(trk_out_base),
    .trk_ranges(trk_ranges),
    .trk_done(trk_done),
    .empty_done(empty_done),
    .empty_ack(empty_ack),
    .inflight(inflight)
  );

  // Output stage
  sge_out_stage u_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .iso_en(iso_en),
    .rs_west_valid(slice1_rs_out_valid_clamped),
    .rs_west_ready(west_result_ready),
    .rs_west_data(slice1_rs_out_data_clamped),
    .rs_east_valid(slice2_rs_out_valid_clamped),
    .rs_east_ready(east_result_ready),
    .rs_east_data(slice2_rs_out_data_clamped),
    .trk_busy(trk_busy),
    .trk_alloc(trk_alloc),
    .trk_slot(trk_slot),
    .trk_out_base(trk_out_base),
    .trk_ranges(trk_ranges),
    .trk_done(trk_done),
    .empty_done(empty_done),
    .empty_ack(empty_ack),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_id(aw_id),
    .aw_addr(aw_addr),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strobe(w_strobe),
    .w_last(w_last),
    .b_valid(b_valid),
    .b_id(b_id),
    .b_resp(b_resp),
    .done_pulse(done_pulse),
    .fail_pulse(fail_pulse),
    .fail_slot(fail_slot),
    .fail_cause(fail_cause),
    .out_empty(out_empty)
  );

  // Write port
  sge_axi_wr u_axw (
    .clk(clk),
    .rst_n(core_rst_n),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_id(aw_id),
    .aw_addr(aw_addr),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strobe(w_strobe),
    .w_last(w_last),
    .b_valid(b_valid),
    .b_id(b_id),
    .b_resp(b_resp),
    .axw_awvalid(axw_awvalid),
    .axw_awready(axw_awready),
    .axw_awid(axw_awid),
    .axw_awaddr(axw_awaddr),
    .axw_awlen(axw_awlen),
    .axw_awsize(axw_awsize),
    .axw_awburst(axw_awburst),
    .axw_awcache(axw_awcache),
    .axw_awprot(axw_awprot),
    .axw_wvalid(axw_wvalid),
    .axw_wready(axw_wready),
    .axw_wdata(axw_wdata),
    .axw_wstrb(axw_wstrb),
    .axw_wlast(axw_wlast),
    .axw_bvalid(axw_bvalid),
    .axw_bready(axw_bready),
    .axw_bid(axw_bid),
    .axw_bresp(axw_bresp)
  );

  // Scan outputs of the top until the chains are stitched
  assign scan_out_t = 8'd0;
  assign scan_out_p = 1'b0;

endmodule
