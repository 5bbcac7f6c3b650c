// Self-checking bench of sge_top
module sge_top_tb;

  import sge_pkg::*;
  import sge_tb_pkg::*;

  // Minimum reset length: 40 ns with both clocks running, 45 clk cycles
  localparam int RESET_CYCLES = 45;

  // rail_good to ISOLATE: two synchroniser edges and the next edge
  localparam int RAIL_HOLD_CYCLES = 4;

  // Clocks, started once both resets are low, so that no edge meets an unreset design
  real    period_ns;
  logic   clk;
  logic   pclk;
  longint cycle;
  bit     clocks_on;

  initial begin
    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk = 1'b0;
    pclk = 1'b0;
    cycle = 0;
    clocks_on = 1'b0;
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The status run takes pclk from clk, 11 clk periods to a pclk period, so that every APB access meets the same
  // phase of clk and a later rail_good moves the dispatch against the STATUS reads by exactly one cycle.
  initial begin
    wait (clocks_on);
    if (test == "status") begin
      forever begin
        repeat (11) @(clk);
        #0.3;
        pclk = ~pclk;
      end
    end
    #0.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ports of the design
  logic         rst_n;
  logic         presetn;
  logic         rail_good;
  logic         scan_en;
  logic         scan_mode;
  logic         scan_in_p;
  logic         scan_out_p;
  logic [7:0]   scan_in_t;
  logic [7:0]   scan_out_t;
  logic [15:0]  scan_in_s0;
  logic [15:0]  scan_in_s1;
  logic [15:0]  scan_in_s2;
  logic [15:0]  scan_in_s3;
  logic [15:0]  scan_out_s0;
  logic [15:0]  scan_out_s1;
  logic [15:0]  scan_out_s2;
  logic [15:0]  scan_out_s3;

  logic         axr0_arvalid;
  logic         axr0_arready;
  logic [6:0]   axr0_arid;
  logic [39:0]  axr0_araddr;
  logic [7:0]   axr0_arlen;
  logic [2:0]   axr0_arsize;
  logic [1:0]   axr0_arburst;
  logic [3:0]   axr0_arcache;
  logic [2:0]   axr0_arprot;
  logic         axr0_rvalid;
  logic         axr0_rready;
  logic [6:0]   axr0_rid;
  logic [255:0] axr0_rdata;
  logic [1:0]   axr0_rresp;
  logic         axr0_rlast;

  logic         axr1_arvalid;
  logic         axr1_arready;
  logic [6:0]   axr1_arid;
  logic [39:0]  axr1_araddr;
  logic [7:0]   axr1_arlen;
  logic [2:0]   axr1_arsize;
  logic [1:0]   axr1_arburst;
  logic [3:0]   axr1_arcache;
  logic [2:0]   axr1_arprot;
  logic         axr1_rvalid;
  logic         axr1_rready;
  logic [6:0]   axr1_rid;
  logic [255:0] axr1_rdata;
  logic [1:0]   axr1_rresp;
  logic         axr1_rlast;

  logic         axr2_arvalid;
  logic         axr2_arready;
  logic [6:0]   axr2_arid;
  logic [39:0]  axr2_araddr;
  logic [7:0]   axr2_arlen;
  logic [2:0]   axr2_arsize;
  logic [1:0]   axr2_arburst;
  logic [3:0]   axr2_arcache;
  logic [2:0]   axr2_arprot;
  logic         axr2_rvalid;
  logic         axr2_rready;
  logic [6:0]   axr2_rid;
  logic [255:0] axr2_rdata;
  logic [1:0]   axr2_rresp;
  logic         axr2_rlast;

  logic         axr3_arvalid;
  logic         axr3_arready;
  logic [6:0]   axr3_arid;
  logic [39:0]  axr3_araddr;
  logic [7:0]   axr3_arlen;
  logic [2:0]   axr3_arsize;
  logic [1:0]   axr3_arburst;
  logic [3:0]   axr3_arcache;
  logic [2:0]   axr3_arprot;
  logic         axr3_rvalid;
  logic         axr3_rready;
  logic [6:0]   axr3_rid;
  logic [255:0] axr3_rdata;
  logic [1:0]   axr3_rresp;
  logic         axr3_rlast;

  logic         axw_awvalid;
  logic         axw_awready;
  logic [1:0]   axw_awid;
  logic [39:0]  axw_awaddr;
  logic [7:0]   axw_awlen;
  logic [2:0]   axw_awsize;
  logic [1:0]   axw_awburst;
  logic [3:0]   axw_awcache;
  logic [2:0]   axw_awprot;
  logic         axw_wvalid;
  logic         axw_wready;
  logic [255:0] axw_wdata;
  logic [31:0]  axw_wstrb;
  logic         axw_wlast;
  logic         axw_bvalid;
  logic         axw_bready;
  logic [1:0]   axw_bid;
  logic [1:0]   axw_bresp;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  // Memory and write-port settings
  int latency;
  int jitter;
  int interleave;
  int arready_percent;
  int rvalid_percent;
  bit hold_check;
  int awready_percent;
  int wready_percent;
  int bvalid_percent;
  int b_delay;
  bit w_stall;
  bit zero_strobe_ok;

  // Inputs reach the design 0.1 ns after the clock edge
  // Synthesis turns register enables into clock gates. In a zero-delay simulation of the netlist a register
  // behind a gate takes its edge after the bench's nonblocking updates of that edge, and took the next
  // cycle's inputs; the RTL has no such gate. The delay puts every input change clear of the edge.
  logic axr0_arready_late;
  logic axr0_rvalid_late;
  logic [6:0] axr0_rid_late;
  logic [255:0] axr0_rdata_late;
  logic [1:0] axr0_rresp_late;
  logic axr0_rlast_late;
  logic [15:0] scan_in_s0_late;
  logic axr1_arready_late;
  logic axr1_rvalid_late;
  logic [6:0] axr1_rid_late;
  logic [255:0] axr1_rdata_late;
  logic [1:0] axr1_rresp_late;
  logic axr1_rlast_late;
  logic [15:0] scan_in_s1_late;
  logic axw_awready_late;
  logic axw_wready_late;
  logic axw_bvalid_late;
  logic [1:0] axw_bid_late;
  logic [1:0] axw_bresp_late;
  logic [7:0] scan_in_t_late;
  logic axr2_arready_late;
  logic axr2_rvalid_late;
  logic [6:0] axr2_rid_late;
  logic [255:0] axr2_rdata_late;
  logic [1:0] axr2_rresp_late;
  logic axr2_rlast_late;
  logic [15:0] scan_in_s2_late;
  logic axr3_arready_late;
  logic axr3_rvalid_late;
  logic [6:0] axr3_rid_late;
  logic [255:0] axr3_rdata_late;
  logic [1:0] axr3_rresp_late;
  logic axr3_rlast_late;
  logic [15:0] scan_in_s3_late;
  logic apb_psel_late;
  logic apb_penable_late;
  logic apb_pwrite_late;
  logic [11:0] apb_paddr_late;
  logic [31:0] apb_pwdata_late;
  logic [3:0] apb_pstrb_late;
  logic [2:0] apb_pprot_late;
  logic rail_good_late;
  logic scan_en_late;
  logic scan_mode_late;
  logic scan_in_p_late;

  assign #0.1 axr0_arready_late = axr0_arready;
  assign #0.1 axr0_rvalid_late = axr0_rvalid;
  assign #0.1 axr0_rid_late = axr0_rid;
  assign #0.1 axr0_rdata_late = axr0_rdata;
  assign #0.1 axr0_rresp_late = axr0_rresp;
  assign #0.1 axr0_rlast_late = axr0_rlast;
  assign #0.1 scan_in_s0_late = scan_in_s0;
  assign #0.1 axr1_arready_late = axr1_arready;
  assign #0.1 axr1_rvalid_late = axr1_rvalid;
  assign #0.1 axr1_rid_late = axr1_rid;
  assign #0.1 axr1_rdata_late = axr1_rdata;
  assign #0.1 axr1_rresp_late = axr1_rresp;
  assign #0.1 axr1_rlast_late = axr1_rlast;
  assign #0.1 scan_in_s1_late = scan_in_s1;
  assign #0.1 axw_awready_late = axw_awready;
  assign #0.1 axw_wready_late = axw_wready;
  assign #0.1 axw_bvalid_late = axw_bvalid;
  assign #0.1 axw_bid_late = axw_bid;
  assign #0.1 axw_bresp_late = axw_bresp;
  assign #0.1 scan_in_t_late = scan_in_t;
  assign #0.1 axr2_arready_late = axr2_arready;
  assign #0.1 axr2_rvalid_late = axr2_rvalid;
  assign #0.1 axr2_rid_late = axr2_rid;
  assign #0.1 axr2_rdata_late = axr2_rdata;
  assign #0.1 axr2_rresp_late = axr2_rresp;
  assign #0.1 axr2_rlast_late = axr2_rlast;
  assign #0.1 scan_in_s2_late = scan_in_s2;
  assign #0.1 axr3_arready_late = axr3_arready;
  assign #0.1 axr3_rvalid_late = axr3_rvalid;
  assign #0.1 axr3_rid_late = axr3_rid;
  assign #0.1 axr3_rdata_late = axr3_rdata;
  assign #0.1 axr3_rresp_late = axr3_rresp;
  assign #0.1 axr3_rlast_late = axr3_rlast;
  assign #0.1 scan_in_s3_late = scan_in_s3;
  assign #0.1 apb_psel_late = apb_psel;
  assign #0.1 apb_penable_late = apb_penable;
  assign #0.1 apb_pwrite_late = apb_pwrite;
  assign #0.1 apb_paddr_late = apb_paddr;
  assign #0.1 apb_pwdata_late = apb_pwdata;
  assign #0.1 apb_pstrb_late = apb_pstrb;
  assign #0.1 apb_pprot_late = apb_pprot;
  assign #0.1 rail_good_late = rail_good;
  assign #0.1 scan_en_late = scan_en;
  assign #0.1 scan_mode_late = scan_mode;
  assign #0.1 scan_in_p_late = scan_in_p;

  sge_top dut (
    .axr0_arready(axr0_arready_late),
    .axr0_rvalid(axr0_rvalid_late),
    .axr0_rid(axr0_rid_late),
    .axr0_rdata(axr0_rdata_late),
    .axr0_rresp(axr0_rresp_late),
    .axr0_rlast(axr0_rlast_late),
    .scan_in_s0(scan_in_s0_late),
    .axr1_arready(axr1_arready_late),
    .axr1_rvalid(axr1_rvalid_late),
    .axr1_rid(axr1_rid_late),
    .axr1_rdata(axr1_rdata_late),
    .axr1_rresp(axr1_rresp_late),
    .axr1_rlast(axr1_rlast_late),
    .scan_in_s1(scan_in_s1_late),
    .axw_awready(axw_awready_late),
    .axw_wready(axw_wready_late),
    .axw_bvalid(axw_bvalid_late),
    .axw_bid(axw_bid_late),
    .axw_bresp(axw_bresp_late),
    .scan_in_t(scan_in_t_late),
    .axr2_arready(axr2_arready_late),
    .axr2_rvalid(axr2_rvalid_late),
    .axr2_rid(axr2_rid_late),
    .axr2_rdata(axr2_rdata_late),
    .axr2_rresp(axr2_rresp_late),
    .axr2_rlast(axr2_rlast_late),
    .scan_in_s2(scan_in_s2_late),
    .axr3_arready(axr3_arready_late),
    .axr3_rvalid(axr3_rvalid_late),
    .axr3_rid(axr3_rid_late),
    .axr3_rdata(axr3_rdata_late),
    .axr3_rresp(axr3_rresp_late),
    .axr3_rlast(axr3_rlast_late),
    .scan_in_s3(scan_in_s3_late),
    .apb_psel(apb_psel_late),
    .apb_penable(apb_penable_late),
    .apb_pwrite(apb_pwrite_late),
    .apb_paddr(apb_paddr_late),
    .apb_pwdata(apb_pwdata_late),
    .apb_pstrb(apb_pstrb_late),
    .apb_pprot(apb_pprot_late),
    .rail_good(rail_good_late),
    .scan_en(scan_en_late),
    .scan_mode(scan_mode_late),
    .scan_in_p(scan_in_p_late),
    .*
  );

  sge_tb_axi_mem #(.BENCH("top"), .PORT(0)) u_mem0 (
    .clk(clk), .rst_n(rst_n), .latency(latency), .jitter(jitter), .interleave_percent(interleave),
    .arready_percent(arready_percent), .rvalid_percent(rvalid_percent), .hold_check(hold_check),
    .arvalid(axr0_arvalid), .arready(axr0_arready), .arid(axr0_arid), .araddr(axr0_araddr), .arlen(axr0_arlen),
    .arsize(axr0_arsize), .arburst(axr0_arburst), .arcache(axr0_arcache), .arprot(axr0_arprot),
    .rvalid(axr0_rvalid), .rready(axr0_rready), .rid(axr0_rid), .rdata(axr0_rdata), .rresp(axr0_rresp),
    .rlast(axr0_rlast)
  );

  sge_tb_axi_mem #(.BENCH("top"), .PORT(1)) u_mem1 (
    .clk(clk), .rst_n(rst_n), .latency(latency), .jitter(jitter), .interleave_percent(interleave),
    .arready_percent(arready_percent), .rvalid_percent(rvalid_percent), .hold_check(hold_check),
    .arvalid(axr1_arvalid), .arready(axr1_arready), .arid(axr1_arid), .araddr(axr1_araddr), .arlen(axr1_arlen),
    .arsize(axr1_arsize), .arburst(axr1_arburst), .arcache(axr1_arcache), .arprot(axr1_arprot),
    .rvalid(axr1_rvalid), .rready(axr1_rready), .rid(axr1_rid), .rdata(axr1_rdata), .rresp(axr1_rresp),
    .rlast(axr1_rlast)
  );

  sge_tb_axi_mem #(.BENCH("top"), .PORT(2)) u_mem2 (
    .clk(clk), .rst_n(rst_n), .latency(latency), .jitter(jitter), .interleave_percent(interleave),
    .arready_percent(arready_percent), .rvalid_percent(rvalid_percent), .hold_check(hold_check),
    .arvalid(axr2_arvalid), .arready(axr2_arready), .arid(axr2_arid), .araddr(axr2_araddr), .arlen(axr2_arlen),
    .arsize(axr2_arsize), .arburst(axr2_arburst), .arcache(axr2_arcache), .arprot(axr2_arprot),
    .rvalid(axr2_rvalid), .rready(axr2_rready), .rid(axr2_rid), .rdata(axr2_rdata), .rresp(axr2_rresp),
    .rlast(axr2_rlast)
  );

  sge_tb_axi_mem #(.BENCH("top"), .PORT(3)) u_mem3 (
    .clk(clk), .rst_n(rst_n), .latency(latency), .jitter(jitter), .interleave_percent(interleave),
    .arready_percent(arready_percent), .rvalid_percent(rvalid_percent), .hold_check(hold_check),
    .arvalid(axr3_arvalid), .arready(axr3_arready), .arid(axr3_arid), .araddr(axr3_araddr), .arlen(axr3_arlen),
    .arsize(axr3_arsize), .arburst(axr3_arburst), .arcache(axr3_arcache), .arprot(axr3_arprot),
    .rvalid(axr3_rvalid), .rready(axr3_rready), .rid(axr3_rid), .rdata(axr3_rdata), .rresp(axr3_rresp),
    .rlast(axr3_rlast)
  );

  sge_tb_axi_wr #(.BENCH("top")) u_wr (
    .clk(clk), .rst_n(rst_n), .awready_percent(awready_percent), .wready_percent(wready_percent),
    .bvalid_percent(bvalid_percent), .b_delay(b_delay), .w_stall(w_stall), .zero_strobe_ok(zero_strobe_ok),
    .awvalid(axw_awvalid), .awready(axw_awready), .awid(axw_awid), .awaddr(axw_awaddr), .awlen(axw_awlen),
    .awsize(axw_awsize), .awburst(axw_awburst), .awcache(axw_awcache), .awprot(axw_awprot),
    .wvalid(axw_wvalid), .wready(axw_wready), .wdata(axw_wdata), .wstrb(axw_wstrb), .wlast(axw_wlast),
    .bvalid(axw_bvalid), .bready(axw_bready), .bid(axw_bid), .bresp(axw_bresp)
  );

  sge_tb_apb u_apb (
    .pclk(pclk), .presetn(presetn), .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite),
    .paddr(apb_paddr), .pwdata(apb_pwdata), .pstrb(apb_pstrb), .pprot(apb_pprot), .prdata(apb_prdata),
    .pready(apb_pready), .pslverr(apb_pslverr)
  );

  // Run state
  string       test;
  logic [63:0] cfg [CFG_WORDS];
  int          failures;
  int          push_count;
  int          done_expected;
  int          errors_expected;
  int          handle_desc [512];
  int          handle_slot [512];
  int          handles;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL %s, cycle %0d, %0.1f ns: %s", test, cycle, $realtime, text);
    end
  endfunction

  function automatic int total_failures();
    return failures + u_mem0.failures + u_mem1.failures + u_mem2.failures + u_mem3.failures + u_wr.failures +
           u_apb.failures;
  endfunction

  function automatic int rows_done();
    return u_mem0.rows_done + u_mem1.rows_done + u_mem2.rows_done + u_mem3.rows_done;
  endfunction

  function automatic int bursts_open();
    return u_mem0.bursts_open + u_mem1.bursts_open + u_mem2.bursts_open + u_mem3.bursts_open;
  endfunction

  // Descriptor table of the vectors
  function automatic int desc_count();
    return int'(cfg[1]);
  endfunction

  function automatic logic [63:0] desc_word(input int index, input int word);
    return cfg[CFG_DESC + 8 * index + word];
  endfunction

  function automatic int desc_bags(input int index);
    return int'(desc_word(index, 1)[63:48]);
  endfunction

  function automatic int desc_cause(input int index);
    return int'(desc_word(index, 5)[2:0]);
  endfunction

  function automatic int desc_list_beats(input int index);
    return int'(desc_word(index, 5)[63:32]);
  endfunction

  function automatic int list_beats_read();
    return u_mem0.list_beats + u_mem1.list_beats + u_mem2.list_beats + u_mem3.list_beats;
  endfunction

  function automatic int desc_rows(input int index);
    return int'(desc_word(index, 6));
  endfunction

  function automatic int desc_group(input int index);
    return int'(desc_word(index, 7));
  endfunction

  // A 32-bit word of the lists in the memory image
  function automatic logic [31:0] memory_word(input logic [39:0] address);
    logic [255:0] beat;
    beat = u_mem0.image[image_index(address)];
    return beat[32 * address[4:2] +: 32];
  endfunction

  // Watchdog
  real watchdog_us;

  initial begin
    watchdog_us = 400.0;
    #1;
    forever begin
      #1000.0;
      if ($realtime / 1000.0 > watchdog_us) begin
        fail($sformatf("watchdog at %0.1f us", watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // First AR on any read port after the bench arms the watch, and the cycle in which the last open burst ended
  bit     watch_ar;
  longint first_ar_cycle;
  longint last_burst_cycle;
  int     bursts_ended;

  always @(posedge clk) begin
    if (watch_ar && first_ar_cycle < 0 &&
        (axr0_arvalid === 1'b1 || axr1_arvalid === 1'b1 || axr2_arvalid === 1'b1 || axr3_arvalid === 1'b1)) begin
      first_ar_cycle = cycle;
    end
    if ((axr0_rvalid && axr0_rready && axr0_rlast) || (axr1_rvalid && axr1_rready && axr1_rlast) ||
        (axr2_rvalid && axr2_rready && axr2_rlast) || (axr3_rvalid && axr3_rready && axr3_rlast)) begin
      last_burst_cycle = cycle;
    end
    if (watch_ar && first_ar_cycle < 0) begin
      bursts_ended += int'(axr0_rvalid && axr0_rready && axr0_rlast) + int'(axr1_rvalid && axr1_rready && axr1_rlast) +
                      int'(axr2_rvalid && axr2_rready && axr2_rlast) + int'(axr3_rvalid && axr3_rready && axr3_rlast);
    end
  end

  // rail_good rises just after an edge; returns that edge's cycle
  task automatic raise_rail(output longint rise);
    @(posedge clk);
    rail_good = 1'b1;
    rise = cycle;
  endtask

  // Cycles from the rise of rail_good to the first AR of the queued work
  task automatic time_power_up(input string why, output int cycles);
    longint rise;
    real    start;
    first_ar_cycle = -1;
    watch_ar = 1'b1;
    raise_rail(rise);
    start = $realtime;
    while (first_ar_cycle < 0 && $realtime - start < 5000.0) begin
      wait_cycles(1);
    end
    watch_ar = 1'b0;
    if (first_ar_cycle < 0) begin
      fail($sformatf("%s: no AR within 5 us of rail_good", why));
      cycles = -1;
    end else begin
      cycles = int'(first_ar_cycle - rise);
    end
  endtask

  // Read requests of the four ports
  localparam int AR_LOG = 2048;

  bit          ar_logging;
  int          ar_count [4];
  longint      ar_cycle [4][AR_LOG];
  logic [6:0]  ar_id [4][AR_LOG];
  logic [7:0]  ar_len [4][AR_LOG];
  logic [39:0] ar_addr [4][AR_LOG];

  function automatic void log_ar(input int port, input logic [6:0] id, input logic [39:0] address,
                                 input logic [7:0] length);
    if (ar_count[port] < AR_LOG) begin
      ar_cycle[port][ar_count[port]] = cycle;
      ar_id[port][ar_count[port]] = id;
      ar_len[port][ar_count[port]] = length;
      ar_addr[port][ar_count[port]] = address;
    end
    ar_count[port]++;
  endfunction

  always @(posedge clk) begin
    if (ar_logging) begin
      if (axr0_arvalid === 1'b1 && axr0_arready === 1'b1) begin
        log_ar(0, axr0_arid, axr0_araddr, axr0_arlen);
      end
      if (axr1_arvalid === 1'b1 && axr1_arready === 1'b1) begin
        log_ar(1, axr1_arid, axr1_araddr, axr1_arlen);
      end
      if (axr2_arvalid === 1'b1 && axr2_arready === 1'b1) begin
        log_ar(2, axr2_arid, axr2_araddr, axr2_arlen);
      end
      if (axr3_arvalid === 1'b1 && axr3_arready === 1'b1) begin
        log_ar(3, axr3_arid, axr3_araddr, axr3_arlen);
      end
    end
  end

  // Quiet ports while rst_n is low: no transfer is accepted or offered
  int reset_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 1) begin
        if (axr0_arvalid !== 1'b0 || axr1_arvalid !== 1'b0 || axr2_arvalid !== 1'b0 || axr3_arvalid !== 1'b0) begin
          fail("arvalid not 0 in reset");
        end
        if (axr0_rready !== 1'b0 || axr1_rready !== 1'b0 || axr2_rready !== 1'b0 || axr3_rready !== 1'b0) begin
          fail("rready not 0 in reset");
        end
        if (axw_awvalid !== 1'b0 || axw_wvalid !== 1'b0 || axw_bready !== 1'b0) begin
          fail("awvalid, wvalid or bready not 0 in reset");
        end
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  // bready is 1 whenever rst_n is high, after its release synchroniser
  int run_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_cycles <= 0;
    end else begin
      run_cycles <= run_cycles + 1;
      if (run_cycles >= 3 && axw_bready !== 1'b1) begin
        fail("bready not 1 with rst_n high");
      end
    end
  end

  // APB side in reset: presetn clears pready, pslverr, prdata and irq; rst_n holds pready low
  bit pclk_reset_seen;
  int pclk_in_reset;
  int pclk_in_core_reset;

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_reset_seen <= 1'b1;
      pclk_in_reset <= pclk_in_reset + 1;
      if (pclk_in_reset >= 1 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0 || irq !== 1'b0)) begin
        fail("pready, pslverr, prdata or irq not 0 with presetn low");
      end
    end else begin
      pclk_in_reset <= 0;
      if (pclk_reset_seen && $isunknown(irq)) begin
        fail("irq unknown");
      end
    end
    if (!rst_n) begin
      pclk_in_core_reset <= pclk_in_core_reset + 1;
      if (pclk_in_core_reset >= 3 && presetn && apb_psel && apb_penable && apb_pready !== 1'b0) begin
        fail("pready with rst_n low");
      end
    end else begin
      pclk_in_core_reset <= 0;
    end
  end

  // Rate measurement over the rows between 10% and 90% of a set, counted at the read ports or, for short sets,
  // from the bags written, which the request table's fill does not distort
  bit     measuring;
  bit     measure_bags;
  int     rows_per_bag;
  int     measure_rows;
  int     measure_base;
  longint low_cycle;
  longint high_cycle;
  int     low_rows;
  int     high_rows;

  always @(posedge clk) begin
    if (measuring) begin
      int rows;
      rows = measure_bags ? u_wr.bags_written * rows_per_bag - measure_base : rows_done() - measure_base;
      if (low_cycle < 0 && rows >= measure_rows / 10) begin
        low_cycle = cycle;
        low_rows = rows;
      end
      if (high_cycle < 0 && rows >= measure_rows * 9 / 10) begin
        high_cycle = cycle;
        high_rows = rows;
      end
    end
  end

  task automatic measure_start(input int rows);
    measure_bags = 1'b0;
    measure_rows = rows;
    measure_base = rows_done();
    low_cycle = -1;
    high_cycle = -1;
    measuring = 1'b1;
  endtask

  task automatic measure_start_bags(input int rows, input int bag_rows);
    measure_bags = 1'b1;
    rows_per_bag = bag_rows;
    measure_rows = rows;
    measure_base = u_wr.bags_written * bag_rows;
    low_cycle = -1;
    high_cycle = -1;
    measuring = 1'b1;
  endtask

  function automatic real measure_result();
    measuring = 1'b0;
    if (low_cycle < 0 || high_cycle < 0 || high_rows <= low_rows) begin
      fail("rate window not reached");
      return 0.0;
    end
    return real'(high_cycle - low_cycle) / real'(high_rows - low_rows);
  endfunction

  // Row reads issued at the four ports between issue_from and 100 - issue_from percent of a set
  bit     counting_issue;
  int     issue_from = 20;
  int     issue_rows;
  int     issued;
  longint issue_low_cycle;
  longint issue_high_cycle;
  int     issue_low;
  int     issue_high;

  always @(posedge clk) begin
    if (counting_issue) begin
      issued += int'(axr0_arvalid === 1'b1 && axr0_arready === 1'b1 && axr0_arid[6] === 1'b0) +
                int'(axr1_arvalid === 1'b1 && axr1_arready === 1'b1 && axr1_arid[6] === 1'b0) +
                int'(axr2_arvalid === 1'b1 && axr2_arready === 1'b1 && axr2_arid[6] === 1'b0) +
                int'(axr3_arvalid === 1'b1 && axr3_arready === 1'b1 && axr3_arid[6] === 1'b0);
      if (issue_low_cycle < 0 && issued >= issue_rows * issue_from / 100) begin
        issue_low_cycle = cycle;
        issue_low = issued;
      end
      if (issue_high_cycle < 0 && issued >= issue_rows * (100 - issue_from) / 100) begin
        issue_high_cycle = cycle;
        issue_high = issued;
      end
    end
  end

  task automatic issue_start(input int rows);
    issue_rows = rows;
    issued = 0;
    issue_low_cycle = -1;
    issue_high_cycle = -1;
    counting_issue = 1'b1;
  endtask

  function automatic real issue_result();
    counting_issue = 1'b0;
    if (issue_low_cycle < 0 || issue_high_cycle < 0 || issue_high <= issue_low) begin
      fail("row issue window not reached");
      return 0.0;
    end
    return real'(issue_high_cycle - issue_low_cycle) / real'(issue_high - issue_low);
  endfunction

  // Row reads issued at each port between 20% and 80% of its own rows
  bit     counting_ports;
  int     port_rows;
  int     port_issued [4];
  longint port_low_cycle [4];
  longint port_high_cycle [4];
  int     port_low [4];
  int     port_high [4];

  always @(posedge clk) begin
    if (counting_ports) begin
      bit taken [4];
      taken[0] = axr0_arvalid === 1'b1 && axr0_arready === 1'b1 && axr0_arid[6] === 1'b0;
      taken[1] = axr1_arvalid === 1'b1 && axr1_arready === 1'b1 && axr1_arid[6] === 1'b0;
      taken[2] = axr2_arvalid === 1'b1 && axr2_arready === 1'b1 && axr2_arid[6] === 1'b0;
      taken[3] = axr3_arvalid === 1'b1 && axr3_arready === 1'b1 && axr3_arid[6] === 1'b0;
      for (int port = 0; port < 4; port++) begin
        if (taken[port]) begin
          port_issued[port]++;
          if (port_low_cycle[port] < 0 && port_issued[port] >= port_rows / 5) begin
            port_low_cycle[port] = cycle;
            port_low[port] = port_issued[port];
          end
          if (port_high_cycle[port] < 0 && port_issued[port] >= port_rows * 4 / 5) begin
            port_high_cycle[port] = cycle;
            port_high[port] = port_issued[port];
          end
        end
      end
    end
  end

  task automatic ports_start(input int rows);
    port_rows = rows;
    for (int port = 0; port < 4; port++) begin
      port_issued[port] = 0;
      port_low_cycle[port] = -1;
      port_high_cycle[port] = -1;
    end
    counting_ports = 1'b1;
  endtask

  function automatic real port_result(input int port);
    if (port_low_cycle[port] < 0 || port_high_cycle[port] < 0 || port_high[port] <= port_low[port]) begin
      fail($sformatf("row issue window of port %0d not reached", port));
      return 0.0;
    end
    return real'(port_high_cycle[port] - port_low_cycle[port]) / real'(port_high[port] - port_low[port]);
  endfunction

  // Clock waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // APB access
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    u_apb.transfer(1'b1, address, data, 4'hF, unused, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB write %h: pslverr %0d aborted %0d", address, error, aborted));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    u_apb.transfer(1'b0, address, 32'h0, 4'h0, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB read %h: pslverr %0d aborted %0d", address, error, aborted));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s = %h, expected %h (mask %h)", name, value, expected, mask));
    end
  endtask

  task automatic read_state(output int state);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    state = int'(status[18:16]);
  endtask

  task automatic wait_state(input int state, input real limit_us, input string why);
    int  seen;
    real start;
    start = $realtime;
    read_state(seen);
    while (seen != state && $realtime - start < limit_us * 1000.0) begin
      wait_pclk(10);
      read_state(seen);
    end
    if (seen != state) begin
      fail($sformatf("%s: power state %0d, expected %0d", why, seen, state));
    end
  endtask

  // Power sequence through APB with the rail model
  task automatic power_up();
    rail_good = 1'b1;
    apb_write(REG_PWR_CMD, 32'd1);
    wait_state(PWR_ON, 20.0, "power up");
    expect_register(REG_STATUS, 32'h0, 32'h0008_0000, "STATUS.iso_en after power up");
  endtask

  task automatic power_down();
    apb_write(REG_PWR_CMD, 32'd2);
    wait_state(PWR_ISOLATE, 50.0, "power down");
    expect_register(REG_STATUS, 32'h0008_0200, 32'h0008_0300, "STATUS iso_en, drained, inflight in ISOLATE");
    rail_good = 1'b0;
    wait_state(PWR_OFF, 5.0, "rail off");
  endtask

  // Descriptors: stage, push, and tell the write port where its bags go
  task automatic push_descriptor(input int index, input logic [39:0] out_offset, output int handle);
    logic [63:0] words [4];
    for (int word = 0; word < 4; word++) begin
      words[word] = desc_word(index, word);
    end
    words[3][39:0] = words[3][39:0] + out_offset;
    for (int word = 0; word < 4; word++) begin
      apb_write(REG_DESC_STAGE + 12'(8 * word), words[word][31:0]);
      apb_write(REG_DESC_STAGE + 12'(8 * word + 4), words[word][63:32]);
    end
    handle = u_wr.register_descriptor(words[3][39:0], desc_bags(index), int'(desc_word(index, 4)));
    handle_desc[handle] = index;
    handle_slot[handle] = push_count % 64;
    handles = handle + 1;
    apb_write(REG_PUSH, 32'h1);
    push_count++;
  endtask

  task automatic push_group(input int group, input logic [39:0] out_offset, output int count, output int rows);
    int handle;
    count = 0;
    rows = 0;
    for (int index = 0; index < desc_count(); index++) begin
      if (desc_group(index) == group) begin
        push_descriptor(index, out_offset, handle);
        count++;
        rows += desc_rows(index);
        done_expected++;
        if (desc_cause(index) != 0) begin
          errors_expected++;
        end
      end
    end
  endtask

  // Completion waits for every write response. While completion_first is set, DONE_COUNT beyond completion_base
  // counts no more descriptors from completion_first on than have every bag written and answered.
  int completion_first;
  int completion_base;

  task automatic check_completion(input int done, input string why);
    int finished;
    if (completion_first < 0) begin
      return;
    end
    finished = 0;
    for (int handle = completion_first; handle < handles; handle++) begin
      if (u_wr.finished(handle) || desc_cause(handle_desc[handle]) != 0) begin
        finished++;
      end
    end
    if (done - completion_base > finished) begin
      fail($sformatf("%s: DONE_COUNT %0d with %0d descriptors written and answered", why, done, finished));
    end
  endtask

  task automatic wait_done(input int target, input real limit_us, input string why);
    logic [31:0] done;
    real         start;
    start = $realtime;
    apb_read(REG_DONE_COUNT, done);
    check_completion(int'(done), why);
    while (int'(done) < target && $realtime - start < limit_us * 1000.0) begin
      wait_pclk(20);
      apb_read(REG_DONE_COUNT, done);
      check_completion(int'(done), why);
    end
    if (int'(done) != target) begin
      fail($sformatf("%s: DONE_COUNT %0d, expected %0d", why, done, target));
    end
  endtask

  task automatic expect_counts(input string why);
    expect_register(REG_DONE_COUNT, 32'(done_expected), 32'hFFFF_FFFF, {why, ": DONE_COUNT"});
    expect_register(REG_ERR_COUNT, 32'(errors_expected), 32'hFFFF_FFFF, {why, ": ERR_COUNT"});
  endtask

  task automatic expect_error_info(input int handle, input int cause, input string why);
    expect_register(REG_ERR_INFO, 32'(handle_slot[handle]) | (32'(cause) << 8), 32'h0000_073F, {why, ": ERR_INFO"});
  endtask

  task automatic check_results(input int first_handle, input string why);
    int bad;
    bad = 0;
    for (int handle = first_handle; handle < handles; handle++) begin
      bad += u_wr.check_descriptor(handle);
    end
    if (bad != 0) begin
      fail($sformatf("%s: %0d bags wrong in number", why, bad));
    end
  endtask

  task automatic wait_write_idle(input real limit_us);
    real start;
    start = $realtime;
    while (!u_wr.idle() && $realtime - start < limit_us * 1000.0) begin
      wait_cycles(16);
    end
    if (!u_wr.idle()) begin
      fail("write port not idle");
    end
  endtask

  // Reads of a clean group: one row read per index, each list beat of every range once
  task automatic check_reads(input int group, input int rows_before, input int list_before, input string why);
    int rows;
    int list_beats;
    rows = 0;
    list_beats = 0;
    for (int index = 0; index < desc_count(); index++) begin
      if (desc_group(index) == group) begin
        if (desc_cause(index) != 0) begin
          return;
        end
        rows += desc_rows(index);
        list_beats += desc_list_beats(index);
      end
    end
    if (rows_done() - rows_before != rows) begin
      fail($sformatf("%s: %0d row reads, %0d indices", why, rows_done() - rows_before, rows));
    end
    if (list_beats_read() - list_before != list_beats) begin
      fail($sformatf("%s: %0d list beats read, the lists span %0d", why, list_beats_read() - list_before, list_beats));
    end
  endtask

  // Gather a group with dispatch on and check every bag
  int group_first;
  int group_rows_before;
  int group_list_before;

  task automatic start_group(input int group, input logic [39:0] out_offset);
    int count;
    int rows;
    group_first = handles;
    group_rows_before = rows_done();
    group_list_before = list_beats_read();
    completion_first = group_first;
    completion_base = done_expected;
    push_group(group, out_offset, count, rows);
    apb_write(REG_CTRL, 32'h1);
  endtask

  task automatic finish_group(input int group, input real limit_us, input string why);
    wait_done(done_expected, limit_us, why);
    completion_first = -1;
    wait_write_idle(5.0);
    check_results(group_first, why);
    check_reads(group, group_rows_before, group_list_before, why);
    expect_counts(why);
  endtask

  task automatic gather_group(input int group, input logic [39:0] out_offset, input real limit_us, input string why);
    start_group(group, out_offset);
    finish_group(group, limit_us, why);
  endtask

  // Both resets from the start, twice: a reset synchroniser that starts at 0 passes no falling edge the first time,
  // so flops on a stopped gated clock see their reset only the second time
  task automatic reset_all();
    for (int pass = 0; pass < 2; pass++) begin
      rst_n = 1'b0;
      presetn = 1'b0;
      clocks_on = 1'b1;
      #(RESET_CYCLES * period_ns);
      rst_n = 1'b1;
      presetn = 1'b1;
      wait_pclk(3);
    end
    push_count = 0;
    done_expected = 0;
    errors_expected = 0;
  endtask

  task automatic default_settings();
    latency = 50;
    jitter = 16;
    interleave = 100;
    arready_percent = 100;
    rvalid_percent = 100;
    hold_check = 1'b0;
    awready_percent = 100;
    wready_percent = 100;
    bvalid_percent = 100;
    b_delay = 4;
    w_stall = 1'b0;
    zero_strobe_ok = 1'b0;
  endtask

  // Runs
  // Group helpers
  task automatic push_each(input int group, input logic [39:0] out_offset, input int gap_cycles, input string why);
    int handle;
    for (int index = 0; index < desc_count(); index++) begin
      if (desc_group(index) == group) begin
        push_descriptor(index, out_offset, handle);
        done_expected++;
        if (desc_cause(index) != 0) begin
          errors_expected++;
        end
        wait_done(done_expected, 40.0, why);
        check_results(handle, why);
        wait_cycles(gap_cycles);
      end
    end
  endtask

  task automatic expect_irq(input logic value, input string why);
    wait_pclk(6);
    if (irq !== value) begin
      fail($sformatf("%s: irq %b, expected %b", why, irq, value));
    end
  endtask

  // Every slice pooling at full rate, bags of 16 rows on average
  task automatic run_workload();
    int  count;
    int  rows;
    int  rows_before;
    int  list_before;
    real rate;

    watchdog_us = 120.0;
    interleave = 0;
    power_up();
    rows_before = rows_done();
    list_before = list_beats_read();
    push_group(0, 40'h0, count, rows);
    measure_start(rows);
    apb_write(REG_CTRL, 32'h1);
    wait_done(done_expected, 80.0, "workload");
    rate = measure_result();
    wait_write_idle(5.0);
    check_results(0, "workload");
    check_reads(0, rows_before, list_before, "workload");
    expect_counts("workload");
    expect_register(REG_STATUS, 32'h0003_0200, 32'h00F7_0300, "STATUS after the workload");
    $display("read ports: %0d row beats, %0d list beats, %0d cycles with rready low, %0d cycles waiting for data",
             u_mem0.row_beats + u_mem1.row_beats + u_mem2.row_beats + u_mem3.row_beats,
             u_mem0.list_beats + u_mem1.list_beats + u_mem2.list_beats + u_mem3.list_beats,
             u_mem0.r_stall_cycles + u_mem1.r_stall_cycles + u_mem2.r_stall_cycles + u_mem3.r_stall_cycles,
             u_mem0.r_idle_cycles + u_mem1.r_idle_cycles + u_mem2.r_idle_cycles + u_mem3.r_idle_cycles);
    $display("FIGURE cycles_per_row %0.2f", rate);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // Bags of 0, 1, 8 and 64 rows, ranges left unsent, large indices; then an empty descriptor
  task automatic run_bags();
    int  handle;
    real start;

    watchdog_us = 80.0;
    power_up();

    // Slow write responses, which completion must wait for
    b_delay = 300;
    gather_group(0, 40'h0, 40.0, "bags");
    b_delay = 4;

    apb_write(REG_IRQ_STATUS, 32'hF);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after clearing");
    start = $realtime;
    for (int index = 0; index < desc_count(); index++) begin
      if (desc_group(index) == 1) begin
        push_descriptor(index, 40'h0, handle);
        done_expected++;
      end
    end
    wait_done(done_expected, 2.0, "empty descriptor");
    $display("empty descriptor done within %0.0f ns", $realtime - start);
    expect_register(REG_IRQ_STATUS, 32'h1, 32'hF, "IRQ_STATUS after the empty descriptor");
    expect_counts("bags");
    wait_write_idle(2.0);
    check_results(0, "bags");
  endtask

  // Work for u_slice0 alone, one descriptor at a time with idle gaps, then several queued
  task automatic run_outer_only();
    watchdog_us = 60.0;
    power_up();
    apb_write(REG_CTRL, 32'h1);
    push_each(0, 40'h0, 3000, "outer only, one at a time");
    gather_group(1, 40'h0, 20.0, "outer only, queued");
  endtask

  // Inner slices finish first and go idle while outer results still pass through them
  task automatic run_inner_first();
    watchdog_us = 60.0;
    power_up();
    apb_write(REG_CTRL, 32'h1);
    push_each(0, 40'h0, 2000, "inner first");
    wait_cycles(3000);
    gather_group(1, 40'h0, 20.0, "inner first, outer after idle");
  endtask

  // Bags of 8 rows at rate, a write stall that fills the spill array, random back-pressure
  task automatic run_backpressure();
    int  count;
    int  rows;
    int  first;
    int  rows_before;
    int  stalled_rows;
    real rate;
    real limit;

    watchdog_us = 120.0;
    power_up();

    first = handles;
    interleave = 0;
    push_group(0, 40'h0, count, rows);
    measure_start_bags(rows, 8);
    apb_write(REG_CTRL, 32'h1);
    wait_done(done_expected, 30.0, "bags of 8 rows");
    interleave = 100;
    rate = measure_result();
    limit = 1.06 * 32.0 / real'(LANES);
    $display("bags of 8 rows: %0.2f cycles per row", rate);
    if (rate > limit) begin
      fail($sformatf("bags of 8 rows at %0.2f cycles per row, above %0.2f", rate, limit));
    end
    wait_write_idle(5.0);
    check_results(first, "bags of 8 rows");

    // W held low until the rows stop: the output stage and the chains are full
    first = handles;
    w_stall = 1'b1;
    rows_before = rows_done();
    push_group(1, 40'h0, count, rows);
    stalled_rows = -1;
    for (int step = 0; step < 40 && stalled_rows != rows_done(); step++) begin
      stalled_rows = rows_done();
      wait_cycles(1000);
    end
    stalled_rows = rows_done() - rows_before;
    $display("rows read while W was held: %0d of %0d", stalled_rows, rows);
    if (stalled_rows < 16 * 8) begin
      fail($sformatf("only %0d rows read while W was held", stalled_rows));
    end
    if (stalled_rows >= rows) begin
      fail("the write stall did not stop the rows");
    end
    w_stall = 1'b0;
    wait_done(done_expected, 30.0, "after the write stall");
    wait_write_idle(5.0);
    check_results(first, "after the write stall");

    // Random back-pressure on every channel
    awready_percent = 40;
    wready_percent = 55;
    bvalid_percent = 30;
    b_delay = 40;
    arready_percent = 60;
    rvalid_percent = 75;
    gather_group(2, 40'h0, 40.0, "random back-pressure");
    default_settings();
  endtask

  // List, row and write errors; nine list errors, a good gather and a power-down
  task automatic run_errors();
    int          count;
    int          rows;
    int          first;
    logic [31:0] info;

    watchdog_us = 120.0;
    power_up();
    apb_write(REG_IRQ_ENABLE, 32'h2);
    apb_write(REG_CTRL, 32'h1);

    for (int group = 0; group < 3; group++) begin
      int cause;
      first = handles;
      push_group(group, 40'h0, count, rows);
      cause = desc_cause(handle_desc[first]);
      wait_done(done_expected, 20.0, "error descriptor");
      wait_write_idle(5.0);
      expect_counts("error descriptor");
      expect_error_info(first, cause, $sformatf("cause %0d", cause));
      expect_register(REG_IRQ_STATUS, 32'h3, 32'hF, "IRQ_STATUS after a failure");
      expect_irq(1'b1, "error interrupt");
      apb_write(REG_IRQ_STATUS, 32'h2);
      expect_register(REG_IRQ_STATUS, 32'h1, 32'hF, "IRQ_STATUS after clearing error");
      expect_irq(1'b0, "error interrupt cleared");
      apb_write(REG_IRQ_STATUS, 32'h1);
      check_results(first, $sformatf("cause %0d", cause));
    end

    // Nine list errors in a row
    first = handles;
    push_group(3, 40'h0, count, rows);
    wait_done(done_expected, 40.0, "nine list errors");
    wait_write_idle(5.0);
    expect_counts("nine list errors");
    apb_read(REG_ERR_INFO, info);
    if (info[10:8] != 3'(CAUSE_LIST) || int'(info[5:0]) < handle_slot[first] ||
        int'(info[5:0]) > handle_slot[handles - 1]) begin
      fail($sformatf("ERR_INFO %h after the nine list errors", info));
    end
    check_results(first, "nine list errors");

    gather_group(4, 40'h0, 20.0, "good gather after list errors");

    // A late offset read error in u_slice1 with index reads still out, its next range already queued
    first = handles;
    jitter = 300;
    push_group(5, 40'h0, count, rows);
    wait_done(done_expected, 40.0, "list errors with list reads out");
    wait_write_idle(5.0);
    expect_counts("list errors with list reads out");
    check_results(first, "list errors with list reads out");
    jitter = 16;
    power_down();
  endtask

  // Reset values, access types, queue overflow, W1C and the irq pin
  task automatic run_registers();
    logic [31:0] value;
    int          handle;
    int          count;
    int          rows;
    logic [11:0] stage;

    watchdog_us = 80.0;

    // Reset values
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    expect_register(REG_STATUS, 32'h0008_0200, 32'h00FF_FFFF, "STATUS");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    expect_register(REG_DONE_COUNT, 32'h0, 32'hFFFF_FFFF, "DONE_COUNT");
    expect_register(REG_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERR_COUNT");
    expect_register(REG_ERR_INFO, 32'h0, 32'hFFFF_FFFF, "ERR_INFO");
    for (int word = 0; word < 8; word++) begin
      expect_register(REG_DESC_STAGE + 12'(4 * word), 32'h0, 32'hFFFF_FFFF, $sformatf("DESC_STAGE%0d", word));
    end
    expect_register(REG_QUEUE_HEAD, 32'h0, 32'hFFFF_FFFF, "QUEUE_HEAD");
    expect_register(REG_PUSH, 32'h0, 32'hFFFF_FFFF, "PUSH reads 0");
    expect_register(REG_PWR_CMD, 32'h0, 32'hFFFF_FFFF, "PWR_CMD reads 0");
    expect_register(REG_STATUS, 32'h0, 32'h7F, "STATUS.queue_count after reading PUSH");
    expect_register(12'h04C, 32'h0, 32'hFFFF_FFFF, "unmapped 0x04C");
    expect_register(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFFC");
    if (irq !== 1'b0) begin
      fail("irq not 0 after reset");
    end

    // Read-write fields; a 1 written anywhere but PWR_CMD leaves the power state alone
    apb_write(REG_IRQ_ENABLE, 32'h1);
    expect_register(REG_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "IRQ_ENABLE");
    apb_write(REG_DESC_STAGE, 32'h1);
    expect_register(REG_STATUS, 32'h0008_0000, 32'h000F_0000, "STATUS after writes of 1 to other registers");
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL with bit 0 clear");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF5);
    expect_register(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE");
    apb_write(REG_IRQ_ENABLE, 32'h0000_000A);
    expect_register(REG_IRQ_ENABLE, 32'hA, 32'hFFFF_FFFF, "IRQ_ENABLE");
    for (int word = 0; word < 8; word++) begin
      stage = REG_DESC_STAGE + 12'(4 * word);
      value = 32'h1 << (4 * word) ^ 32'hA5C3_0F96 ^ (32'(word) * 32'h0101_0101);
      apb_write(stage, value);
      expect_register(stage, value, 32'hFFFF_FFFF, $sformatf("DESC_STAGE%0d", word));
      apb_write(stage, ~value);
      expect_register(stage, ~value, 32'hFFFF_FFFF, $sformatf("DESC_STAGE%0d inverted", word));
    end

    // Read-only registers ignore writes
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_DONE_COUNT, 32'h1234);
    apb_write(REG_ERR_COUNT, 32'h1234);
    apb_write(REG_ERR_INFO, 32'h0777);
    apb_write(REG_QUEUE_HEAD, 32'h3F);
    apb_write(12'h050, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_register(REG_STATUS, 32'h0008_0200, 32'h00FF_FFFF, "STATUS after a write");
    expect_register(REG_DONE_COUNT, 32'h0, 32'hFFFF_FFFF, "DONE_COUNT after a write");
    expect_register(REG_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERR_COUNT after a write");
    expect_register(REG_ERR_INFO, 32'h0, 32'hFFFF_FFFF, "ERR_INFO after a write");
    expect_register(REG_QUEUE_HEAD, 32'h0, 32'hFFFF_FFFF, "QUEUE_HEAD after a write");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a write of 0");

    // PWR_CMD: other values and POWER_DOWN in OFF are ignored
    apb_write(REG_PWR_CMD, 32'h3);
    apb_write(REG_PWR_CMD, 32'h2);
    expect_register(REG_STATUS, 32'h0008_0000, 32'h000F_0000, "STATUS after ignored commands");

    // Fill the queue with empty descriptors while dispatch is off
    apb_write(REG_IRQ_ENABLE, 32'h0);
    push_descriptor(0, 40'h0, handle);
    for (int push = 1; push < 64; push++) begin
      apb_write(REG_PUSH, 32'h0);
      push_count++;
    end
    expect_register(REG_STATUS, 32'd64, 32'h7F, "STATUS.queue_count with a full queue");
    begin
      logic [31:0] unused;
      bit          error;
      bit          aborted;
      u_apb.transfer(1'b1, REG_PUSH, 32'h0, 4'hF, unused, error, aborted);
      if (!error) begin
        fail("PUSH to a full queue without pslverr");
      end
    end
    expect_register(REG_STATUS, 32'd64, 32'h7F, "STATUS.queue_count after the refused push");
    expect_register(REG_IRQ_STATUS, 32'h8, 32'hF, "IRQ_STATUS.push_overflow");
    expect_irq(1'b0, "irq with IRQ_ENABLE 0");
    apb_write(REG_IRQ_ENABLE, 32'h8);
    expect_irq(1'b1, "irq on push_overflow");
    apb_write(REG_IRQ_STATUS, 32'h7);
    expect_register(REG_IRQ_STATUS, 32'h8, 32'hF, "IRQ_STATUS after W1C of other bits");
    apb_write(REG_IRQ_STATUS, 32'h8);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after W1C");
    expect_irq(1'b0, "irq after W1C");

    // Dispatch the 64 empty descriptors
    apb_write(REG_IRQ_ENABLE, 32'h1);
    power_up();
    apb_write(REG_PWR_CMD, 32'h1);
    expect_register(REG_STATUS, 32'h0003_0000, 32'h000F_0000, "STATUS after POWER_UP in ON");
    apb_write(REG_CTRL, 32'h1);
    done_expected = 64;
    wait_done(64, 10.0, "64 empty descriptors");
    expect_register(REG_QUEUE_HEAD, 32'h0, 32'hFFFF_FFFF, "QUEUE_HEAD after 64 descriptors");
    expect_register(REG_STATUS, 32'h0003_0200, 32'h00FF_FFFF, "STATUS after 64 descriptors");
    expect_register(REG_IRQ_STATUS, 32'h1, 32'hF, "IRQ_STATUS.done");
    expect_irq(1'b1, "irq on done");
    apb_write(REG_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "irq after clearing done");

    // Gathers: inflight and slice_busy while they run
    push_group(1, 40'h0, count, rows);
    begin
      bit seen_inflight;
      bit seen_busy;
      seen_inflight = 1'b0;
      seen_busy = 1'b0;
      for (int poll = 0; poll < 400; poll++) begin
        apb_read(REG_STATUS, value);
        seen_inflight |= value[8];
        seen_busy |= value[23:20] != 4'h0;
        if (value[8] && value[9]) begin
          fail("STATUS drained with a descriptor in flight");
        end
        if (!value[8] && value[6:0] == 7'd0 && seen_inflight) begin
          break;
        end
      end
      if (!seen_inflight || !seen_busy) begin
        fail($sformatf("STATUS inflight %0d, slice_busy %0d never seen", seen_inflight, seen_busy));
      end
    end
    wait_done(done_expected, 20.0, "gathers");
    wait_write_idle(5.0);
    check_results(1, "gathers");
    expect_register(REG_QUEUE_HEAD, 32'h4, 32'hFFFF_FFFF, "QUEUE_HEAD after 68 descriptors");
    expect_register(REG_STATUS, 32'h0003_0200, 32'h00FF_FFFF, "STATUS after the gathers");
    expect_counts("registers");
  endtask

  // Power down and up through APB; POWER_DOWN with work queued; rail_good lost in mid-gather
  task automatic run_power();
    int          power_up_cycles;
    int          count;
    int          rows;
    int          first;
    int          done_before;
    int          errors_before;
    int          failed;
    int          queued;
    logic [31:0] value;

    watchdog_us = 150.0;

    // Up from OFF, rail late
    rail_good = 1'b0;
    apb_write(REG_PWR_CMD, 32'h2);
    expect_register(REG_STATUS, 32'h0008_0000, 32'h000F_0000, "OFF ignores POWER_DOWN");
    apb_write(REG_PWR_CMD, 32'h1);
    wait_pclk(100);
    expect_register(REG_STATUS, 32'h0009_0000, 32'h000F_0000, "WAIT_RAIL while rail_good is 0");
    start_group(0, 40'h0);
    time_power_up("rail_good rose", power_up_cycles);
    $display("power up: first AR %0d cycles after rail_good", power_up_cycles);
    wait_state(PWR_ON, 20.0, "rail_good rose");
    expect_register(REG_STATUS, 32'h0003_0000, 32'h000F_0000, "ON, clamps off");
    finish_group(0, 20.0, "first gather");

    // Down and up again
    apb_write(REG_PWR_CMD, 32'h2);
    wait_state(PWR_ISOLATE, 20.0, "idle power down");
    apb_write(REG_PWR_CMD, 32'h2);
    expect_register(REG_STATUS, 32'h000D_0200, 32'h000F_0300, "ISOLATE ignores POWER_DOWN");
    rail_good = 1'b0;
    wait_state(PWR_OFF, 5.0, "rail off");
    apb_write(REG_PWR_CMD, 32'h1);
    wait_pclk(20);
    start_group(1, 40'h0);
    begin
      int cycles;
      time_power_up("power up again", cycles);
      if (cycles != power_up_cycles) begin
        fail($sformatf("first AR %0d cycles after rail_good, %0d at the first power-up", cycles, power_up_cycles));
      end
    end
    wait_state(PWR_ON, 20.0, "power up again");
    finish_group(1, 20.0, "gather after power up");

    // POWER_DOWN with bags in the buffers and chains: the ones in flight finish, the rest wait
    first = handles;
    done_before = done_expected;
    wready_percent = 30;
    apb_write(REG_CTRL, 32'h0);
    push_group(2, 40'h0, count, rows);
    apb_write(REG_CTRL, 32'h1);
    wait_cycles(600);
    apb_write(REG_PWR_CMD, 32'h2);
    expect_register(REG_STATUS, 32'h0004_0000, 32'h000F_0000, "DRAIN");
    wait_state(PWR_ISOLATE, 30.0, "drain with work queued");
    apb_read(REG_STATUS, value);
    queued = int'(value[6:0]);
    if (queued == 0 || queued >= count) begin
      fail($sformatf("%0d of %0d descriptors queued after the drain", queued, count));
    end
    if (!u_wr.idle()) begin
      fail("write port busy in ISOLATE");
    end
    expect_register(REG_DONE_COUNT, 32'(done_before + count - queued), 32'hFFFF_FFFF, "DONE_COUNT after the drain");
    wready_percent = 100;
    rail_good = 1'b0;
    wait_state(PWR_OFF, 5.0, "rail off after the drain");
    rail_good = 1'b1;
    power_up();
    wait_done(done_expected, 30.0, "queued descriptors after power up");
    wait_write_idle(5.0);
    check_results(first, "power down with work queued");
    expect_counts("power down with work queued");

    // rail_good lost mid-gather, with rows outstanding and W back-pressure
    first = handles;
    done_before = done_expected;
    errors_before = errors_expected;
    latency = 400;
    wready_percent = 25;
    apb_write(REG_CTRL, 32'h0);
    push_group(3, 40'h0, count, rows);
    apb_write(REG_CTRL, 32'h1);
    begin
      int target;
      target = rows_done() + 300;
      while (rows_done() < target) begin
        wait_cycles(1);
      end
    end
    #(real'($urandom_range(900)) / 1000.0);
    rail_good = 1'b0;
    zero_strobe_ok = 1'b1;

    // The memory holds the R beats of the old bursts until RESET has run past 32 cycles
    rvalid_percent = 0;
    wait_cycles(RAIL_HOLD_CYCLES);
    hold_check = 1'b1;
    apb_write(REG_CTRL, 32'h0);
    wait_state(PWR_OFF, 5.0, "rail lost");
    expect_register(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS.rail_fault");
    if (bursts_open() == 0) begin
      fail("no read burst outstanding after the rail loss");
    end
    wait_write_idle(10.0);
    apb_read(REG_DONE_COUNT, value);
    failed = int'(value) - done_before;
    expect_register(REG_ERR_COUNT, 32'(errors_before + failed), 32'hFFFF_FFFF, "ERR_COUNT after the rail loss");
    apb_read(REG_ERR_INFO, value);
    if (failed < 1 || failed > 4) begin
      fail($sformatf("%0d descriptors failed on the rail loss", failed));
    end else if (value[10:8] != 3'(CAUSE_RAIL) || int'(value[5:0]) < handle_slot[first] ||
                 int'(value[5:0]) > handle_slot[first + failed - 1]) begin
      fail($sformatf("ERR_INFO %h after the rail loss", value));
    end
    for (int handle = first; handle < first + failed; handle++) begin
      u_wr.set_may(handle, 1'b1);
    end
    errors_expected += failed;
    $display("rail loss: %0d descriptors failed, %0d bursts not whole", failed, u_wr.zero_bursts);

    // Back up with the queued descriptors let through. RESET must outlast the old bursts, whose beats are dropped,
    // and end as soon as the last of them is in: ON then follows the last beat within 4 cycles of the time it follows
    // the 16th reset cycle of a power-up with nothing outstanding.
    zero_strobe_ok = 1'b0;
    latency = 50;
    wready_percent = 100;
    apb_write(REG_IRQ_STATUS, 32'h4);
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_PWR_CMD, 32'h1);
    begin
      longint rise;
      longint release_cycle;
      longint reset_start;
      int     old_bursts;
      int     beats;
      real    start;

      beats = 0;
      for (int port = 0; port < 4; port++) begin
        int open;
        case (port)
          0: open = u_mem0.beats_open();
          1: open = u_mem1.beats_open();
          2: open = u_mem2.beats_open();
          default: open = u_mem3.beats_open();
        endcase
        beats = open > beats ? open : beats;
      end
      old_bursts = bursts_open();
      bursts_ended = 0;
      first_ar_cycle = -1;
      watch_ar = 1'b1;
      raise_rail(rise);
      reset_start = rise + RAIL_HOLD_CYCLES;
      release_cycle = reset_start + 36 - longint'(beats);
      while (release_cycle <= rise) begin
        release_cycle += 32;
      end
      while (cycle < release_cycle) begin
        wait_cycles(1);
      end
      rvalid_percent = 100;
      start = $realtime;
      while (first_ar_cycle < 0 && $realtime - start < 5000.0) begin
        wait_cycles(1);
      end
      watch_ar = 1'b0;
      hold_check = 1'b0;
      if (first_ar_cycle < 0) begin
        fail("no AR within 5 us of the old bursts' release");
      end else begin
        $display("rail loss: last old beat %0d cycles into RESET, first AR %0d cycles after it",
                 last_burst_cycle - reset_start, first_ar_cycle - last_burst_cycle);
        if (bursts_ended != old_bursts) begin
          fail($sformatf("ON with %0d old read bursts outstanding", old_bursts - bursts_ended));
        end
        if (last_burst_cycle - reset_start < 32) begin
          fail($sformatf("old bursts in only %0d cycles into RESET", last_burst_cycle - reset_start));
        end
        if (first_ar_cycle - last_burst_cycle > longint'(power_up_cycles - RAIL_HOLD_CYCLES - 16 + 4)) begin
          fail($sformatf("first AR %0d cycles after the last old beat; a power-up takes %0d from rail_good",
                         first_ar_cycle - last_burst_cycle, power_up_cycles));
        end
      end
    end
    wait_done(done_expected, 40.0, "descriptors after the rail loss");
    wait_write_idle(5.0);
    check_results(first, "rail loss");
    gather_group(4, 40'h0, 20.0, "gather after the rail loss");
  endtask

  // The workload in three descriptors of 256 bags, queued and then dispatched, at the round trip already set
  task automatic gather_wide(input int group, input logic [39:0] out_offset, input string why);
    int  count;
    int  rows;
    int  first;
    int  rows_before;
    int  list_before;
    real rate;
    real goal;

    jitter = 0;
    first = handles;
    rows_before = rows_done();
    list_before = list_beats_read();
    apb_write(REG_CTRL, 32'h0);
    push_group(group, out_offset, count, rows);
    issue_start(rows);
    apb_write(REG_CTRL, 32'h1);
    wait_done(done_expected, 100.0, why);
    rate = issue_result();
    wait_write_idle(5.0);
    check_results(first, why);
    check_reads(group, rows_before, list_before, why);
    goal = 1.02 * 32.0 / real'(LANES);
    $display("%s, round trip %0d cycles: a row issued every %0.3f cycles, goal %0.2f", why, latency, rate, goal);
    if (rate > goal) begin
      fail($sformatf("%s: a row every %0.3f cycles, above %0.2f", why, rate, goal));
    end
  endtask

  // Descriptors of four bags of one size, one bag a slice, queued and then dispatched at a fixed round trip. Each
  // port's row reads are timed on their own, and with check set every port must meet the slice's goal.
  task automatic gather_short(input int group, input int round_trip, input logic [39:0] out_offset, input bit check);
    int    count;
    int    rows;
    int    first;
    int    rows_before;
    int    list_before;
    real   rate;
    real   goal;
    string why;
    string rates;
    string note;

    why = $sformatf("four bags of %0d rows, round trip %0d cycles", desc_rows(first_desc_of(group)) / 4,
                    round_trip);
    latency = round_trip;
    jitter = 0;
    first = handles;
    rows_before = rows_done();
    list_before = list_beats_read();
    apb_write(REG_CTRL, 32'h0);
    push_group(group, out_offset, count, rows);
    ports_start(rows / 4);
    apb_write(REG_CTRL, 32'h1);
    wait_done(done_expected, 100.0, why);
    counting_ports = 1'b0;
    wait_write_idle(5.0);
    check_results(first, why);
    check_reads(group, rows_before, list_before, why);
    goal = 1.02 * 128.0 / real'(LANES);
    rates = "";
    for (int port = 0; port < 4; port++) begin
      rate = port_result(port);
      rates = {rates, $sformatf(" %0.2f", rate)};
      if (check && rate > goal) begin
        fail($sformatf("%s: port %0d issues a row every %0.2f cycles, above %0.2f", why, port, rate, goal));
      end
    end
    note = "";
    if (!check) begin
      note = ", not checked";
    end
    $display("%s, %0d descriptors: a row read every%s cycles at ports 0 to 3, goal %0.2f%s", why, count, rates,
             goal, note);
  endtask

  function automatic int first_desc_of(input int group);
    for (int index = 0; index < desc_count(); index++) begin
      if (desc_group(index) == group) begin
        return index;
      end
    end
    return 0;
  endfunction

  // Round trips of 50, 200 and 400 cycles, and one 160 cycles beyond what 64 entries hide (600 at LANES 16)
  task automatic run_latency();
    int  settings [4];
    int  spread [11];
    int  count;
    int  rows;
    int  first;
    real rate;
    real full;
    real bound;
    real expected;

    watchdog_us = 250.0;
    settings = '{50, 200, 400, 64 * 128 / LANES - 72 + 160};
    spread = '{50, 94, 153, 197, 220, 262, 309, 312, 353, 400, 440};
    interleave = 0;
    power_up();
    full = 32.0 / real'(LANES);
    for (int phase = 0; phase < 4; phase++) begin
      latency = settings[phase];
      jitter = 8;
      first = handles;
      apb_write(REG_CTRL, 32'h0);
      push_group(0, 40'(phase) << 36, count, rows);
      measure_start_bags(rows, 32);
      apb_write(REG_CTRL, 32'h1);
      wait_done(done_expected, 40.0, $sformatf("latency %0d", latency));
      rate = measure_result();
      wait_write_idle(5.0);
      check_results(first, $sformatf("latency %0d", latency));

      // 64 entries per slice: a row holds its entry for the round trip and at most 72 cycles more
      bound = real'(latency + 8) / 256.0;
      expected = real'(latency) + real'(jitter) / 2.0 + 72.0;
      expected = expected / 256.0 > full ? expected / 256.0 : full;
      $display("latency %0d cycles: %0.2f cycles per row, specification %0.2f", latency, rate, expected);
      if (rate < bound) begin
        fail($sformatf("latency %0d: %0.2f cycles per row needs more than 64 rows in flight", latency, rate));
      end
      if (rate > expected * 1.06) begin
        fail($sformatf("latency %0d: %0.2f cycles per row, specification %0.2f", latency, rate, expected));
      end
    end

    // The plan's workload in descriptors of 256 bags at one fixed round trip, so that every slice crosses two range
    // boundaries inside the window. The 64 entries hide this round trip for rows (952 cycles at LANES 8, 440 at
    // LANES 16), and the lists of the next range must be fetched while the current one issues. At LANES 16 the rows
    // fill the read ports, so bags of the same kind follow with indices mostly of three bytes.
    latency = LANES >= 16 ? 400 : 800;
    if ($value$plusargs("round_trip=%d", latency)) begin
      $display("round trip %0d cycles from the command line", latency);
    end
    gather_wide(1, 40'h0, "descriptors of 256 bags");
    if (LANES >= 16) begin
      gather_wide(2, 40'h0, "descriptors of 256 bags, three-byte indices");

      // The workload with every slice given the same bag sizes, each in its own order, at a spread of round trips.
      // A bag leaves the accumulator's read port free for the eight cycles that its drain needs, and no more.
      // The rate is taken between 15% and 85% of the rows.
      watchdog_us += 40.0 * $size(spread);
      issue_from = 15;
      foreach (spread[k]) begin
        latency = spread[k];
        gather_wide(8, 40'(k) << 32, "descriptors of 256 bags, the same sizes on every slice");
      end
      issue_from = 20;
    end

    // Short ranges back to back with four descriptors in flight, every slice at its own rate. At LANES 8
    // +short_range_figures adds ranges of 32 and 16 rows, printed but not checked.
    if (LANES >= 16) begin
      gather_short(6, 200, 40'h0, 1'b1);
      gather_short(7, 400, 40'h0, 1'b1);
    end else begin
      gather_short(3, 400, 40'h0, 1'b1);
      if ($test$plusargs("short_range_figures")) begin
        gather_short(4, 400, 40'h0, 1'b0);
        gather_short(5, 200, 40'h0, 1'b0);
        gather_short(5, 400, 40'h1 << 36, 1'b0);
      end
    end
    expect_counts("latency");
  endtask

  // rst_n alone in mid-gather and at each point of an access; presetn alone at each point of an access
  task automatic run_resets();
    int          count;
    int          rows;
    int          first;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] next;
    bit          error;
    bit          aborted;

    watchdog_us = 150.0;
    power_up();
    apb_write(REG_IRQ_ENABLE, 32'h1);
    apb_write(REG_CTRL, 32'h1);
    gather_group(1, 40'h0, 20.0, "gather before rst_n");
    expect_irq(1'b1, "done interrupt");

    // rst_n alone while rows stream
    first = handles;
    push_group(0, 40'h0, count, rows);
    begin
      int target;
      target = rows_done() + 400;
      while (rows_done() < target) begin
        wait_cycles(1);
      end
    end
    #(real'($urandom_range(900)) / 1000.0);
    rst_n = 1'b0;
    for (int handle = first; handle < handles; handle++) begin
      u_wr.set_may(handle, 1'b1);
    end
    fork
      begin
        #(RESET_CYCLES * period_ns);
      end
      begin
        wait_pclk(5);
        if (irq !== 1'b0) begin
          fail("irq still high 5 pclk cycles into rst_n");
        end
      end
    join
    @(posedge pclk);
    #9.5;
    rst_n = 1'b1;

    // First access after rst_n: its setup phase is in the first pclk cycle
    u_apb.transfer(1'b1, REG_IRQ_ENABLE, 32'hF, 4'hF, value, error, aborted);
    if (error || aborted) begin
      fail("write in the first cycle after rst_n");
    end
    expect_register(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE written in the first cycle after rst_n");
    expect_register(REG_STATUS, 32'h0008_0200, 32'h00FF_FFFF, "STATUS after rst_n");
    expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_n");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after rst_n");
    expect_register(REG_DONE_COUNT, 32'h0, 32'hFFFF_FFFF, "DONE_COUNT after rst_n");
    expect_register(REG_QUEUE_HEAD, 32'h0, 32'hFFFF_FFFF, "QUEUE_HEAD after rst_n");
    push_count = 0;
    done_expected = 0;
    errors_expected = 0;
    apb_write(REG_IRQ_ENABLE, 32'h0);
    power_up();
    gather_group(1, 40'h1 << 36, 20.0, "gather after rst_n");

    // presetn alone, asserted at each point of an access, while a gather runs
    first = handles;
    push_group(2, 40'h0, count, rows);
    previous = 32'h0;
    for (int point = 0; point < 24; point++) begin
      bit write;
      write = point % 3 != 2;
      next = (point % 2 == 0) ? 32'h5 : 32'hA;
      fork
        begin
          u_apb.transfer(write, write ? REG_IRQ_ENABLE : REG_DONE_COUNT, next, 4'hF, value, error, aborted);
        end
        begin
          @(posedge pclk);
          #(0.1 + 2.73 * point);
          presetn = 1'b0;
        end
      join
      #(RESET_CYCLES * period_ns);
      @(posedge pclk);
      #9.5;
      presetn = 1'b1;

      // First access after presetn. The pclk side leaves reset two edges after the release and its acknowledge
      // synchroniser shows 0 two edges later, so the request leaves three edges later than for an access on its own.
      u_apb.transfer(1'b0, REG_IRQ_ENABLE, 32'h0, 4'h0, value, error, aborted);
      if (error || aborted) begin
        fail($sformatf("read in the first cycle after presetn, point %0d", point));
      end else if (u_apb.last_waits < 3 + 3) begin
        fail($sformatf("read in the first cycle after presetn with %0d wait states, point %0d", u_apb.last_waits,
                       point));
      end
      if (write && value !== previous && value !== next) begin
        fail($sformatf("IRQ_ENABLE %h after presetn at point %0d, expected %h or %h", value, point, previous, next));
      end else if (!write && value !== previous) begin
        fail($sformatf("IRQ_ENABLE %h after presetn in a read, expected %h", value, previous));
      end
      previous = value;
    end
    apb_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "irq after the presetn tests");
    wait_done(done_expected, 40.0, "gather across presetn");
    wait_write_idle(5.0);
    check_results(first, "gather across presetn");
    expect_counts("resets");

    // rst_n alone at each point of a PUSH: performed once after the reset, or before it and cleared
    for (int point = 0; point < 16; point++) begin
      realtime asserted;
      realtime released;
      realtime completed;
      fork
        begin
          u_apb.transfer(1'b1, REG_PUSH, 32'h0, 4'hF, value, error, aborted);
          completed = $realtime;
          if (error || aborted) begin
            fail($sformatf("PUSH across rst_n at point %0d: pslverr %0d aborted %0d", point, error, aborted));
          end
        end
        begin
          @(posedge pclk);
          #(0.1 + 4.0 * point);
          rst_n = 1'b0;
          asserted = $realtime;
          #(RESET_CYCLES * period_ns);
          rst_n = 1'b1;
          released = $realtime;
        end
      join
      apb_read(REG_STATUS, value);
      if (completed < asserted && value[6:0] != 7'd0) begin
        fail($sformatf("PUSH done before rst_n at point %0d left %0d queued", point, value[6:0]));
      end else if (completed > released + 60.0 && value[6:0] != 7'd1) begin
        fail($sformatf("PUSH waiting across rst_n at point %0d left %0d queued", point, value[6:0]));
      end else if (value[6:0] > 7'd1) begin
        fail($sformatf("PUSH across rst_n at point %0d performed %0d times", point, value[6:0]));
      end
    end
  endtask

  // One descriptor whose four ranges have one shape, on a memory of fixed latency that never holds a channel back.
  // The slices are one design, each starts from reset and each finds the same data at the same offsets from its own
  // bases, so every port must show the same reads at the same cycles after its first. Inner and outer slices differ
  // only in when their command arrives and in the results that pass through the inner ones, which reach the reads
  // only once a slice's eight accumulator slots fill, and bags of 6 rows or more never let that happen.
  task automatic run_symmetry();
    logic [39:0] table_base;
    logic [39:0] off_base;
    logic [39:0] idx_base;
    logic [39:0] off_start [4];
    logic [39:0] off_end [4];
    logic [39:0] idx_start [4];
    int          bags;
    int          rows;
    string       reads [4][AR_LOG];

    watchdog_us = 60.0;
    latency = 50;
    jitter = 0;
    interleave = 0;
    power_up();
    for (int port = 0; port < 4; port++) begin
      ar_count[port] = 0;
    end
    ar_logging = 1'b1;
    gather_group(0, 40'h0, 40.0, "symmetry");
    ar_logging = 1'b0;

    // Range bases of each slice
    table_base = desc_word(0, 0)[39:0] & ~40'hFF;
    off_base = desc_word(0, 1)[39:0] & ~40'h3;
    idx_base = desc_word(0, 2)[39:0];
    bags = desc_bags(0) / 4;
    rows = desc_rows(0) / 4;
    for (int port = 0; port < 4; port++) begin
      logic [39:0] address;
      address = off_base + 40'(4 * bags * port);
      off_start[port] = address & ~40'h1F;
      off_end[port] = address + 40'(4 * (bags + 1));
      idx_start[port] = (idx_base + 40'(memory_word(address))) & ~40'h1F;
    end

    // Each read as text, its address relative to the base of its list or table
    for (int port = 0; port < 4; port++) begin
      int row_reads;
      row_reads = 0;
      if (ar_count[port] == 0 || ar_count[port] > AR_LOG) begin
        fail($sformatf("symmetry: %0d reads on port %0d, the log holds 1 to %0d", ar_count[port], port, AR_LOG));
        return;
      end
      for (int read = 0; read < ar_count[port]; read++) begin
        logic [39:0] address;
        string       kind;
        address = ar_addr[port][read];
        if (!ar_id[port][read][6]) begin
          kind = "row";
          address -= table_base;
          row_reads++;
        end else if (address >= off_start[port] && address < off_end[port]) begin
          kind = "offset list";
          address -= off_start[port];
        end else begin
          kind = "index list";
          address -= idx_start[port];
        end
        reads[port][read] = $sformatf("%s read, id %h, arlen %0d, base + %0h, cycle +%0d", kind,
                                      ar_id[port][read], ar_len[port][read], address,
                                      ar_cycle[port][read] - ar_cycle[port][0]);
      end
      if (row_reads != rows) begin
        fail($sformatf("symmetry: %0d row reads on port %0d, its range has %0d rows", row_reads, port, rows));
      end
    end

    // Ports 1 to 3 against port 0
    for (int port = 1; port < 4; port++) begin
      if (ar_count[port] != ar_count[0]) begin
        fail($sformatf("symmetry: %0d reads on port %0d, %0d on port 0", ar_count[port], port, ar_count[0]));
      end
      for (int read = 0; read < ar_count[port] && read < ar_count[0]; read++) begin
        if (reads[port][read] != reads[0][read]) begin
          fail($sformatf("symmetry: read %0d on port %0d: %s; on port 0: %s", read, port, reads[port][read],
                         reads[0][read]));
          break;
        end
      end
    end
    $display("symmetry: %0d reads on port 0, the last %0d cycles after the first", ar_count[0],
             ar_cycle[0][ar_count[0] - 1] - ar_cycle[0][0]);
  endtask

  // STATUS snapshots. Every read must be one state of the block, whose fields all come from the same cycle. The
  // descriptors pushed since a read last showed the block drained with an empty queue bound what can be queued or
  // in flight.
  int status_unfinished;
  int status_queued;
  int status_reads;
  bit status_inflight_seen;

  task automatic check_status(input logic [31:0] value, input string why);
    int         queued;
    bit         inflight;
    bit         drained;
    int         state;
    bit         isolated;
    logic [3:0] busy;

    queued = int'(value[6:0]);
    inflight = value[8];
    drained = value[9];
    state = int'(value[18:16]);
    isolated = value[19];
    busy = value[23:20];
    status_reads++;
    status_inflight_seen |= inflight;

    if ((value & 32'hFF00_FC80) != 32'h0) begin
      fail($sformatf("%s: STATUS %h with reserved bits set", why, value));
    end
    if (inflight && drained) begin
      fail($sformatf("%s: STATUS %h, inflight and drained together", why, value));
    end
    if (drained && busy != 4'h0) begin
      fail($sformatf("%s: STATUS %h, drained with slice_busy %b", why, value, busy));
    end
    if (isolated && busy != 4'h0) begin
      fail($sformatf("%s: STATUS %h, slice_busy %b with the clamps closed", why, value, busy));
    end
    if (isolated != (state != PWR_ON && state != PWR_DRAIN)) begin
      fail($sformatf("%s: STATUS %h, iso_en %0d in power state %0d", why, value, isolated, state));
    end
    if (queued > status_unfinished) begin
      fail($sformatf("%s: STATUS %h, %0d queued of %0d pushed", why, value, queued, status_unfinished));
    end else if (inflight && queued == status_unfinished) begin
      fail($sformatf("%s: STATUS %h, inflight with all %0d descriptors pushed still queued", why, value, queued));
    end
    if (queued > status_queued) begin
      fail($sformatf("%s: STATUS %h, queue_count rose from %0d with no push", why, value, status_queued));
    end

    status_queued = queued;
    if (drained && queued == 0) begin
      status_unfinished = 0;
    end
  endtask

  task automatic status_pushed();
    status_unfinished++;
    status_queued++;
  endtask

  // STATUS back to back until the block is ON and drained with nothing queued. Returns the number of the first read
  // that finds fewer than the given number queued, and the read before it.
  logic [31:0] status_before_taken;

  task automatic status_until_idle(input int queued, input string why, output int first_taken);
    logic [31:0] value;
    logic [31:0] previous;
    first_taken = -1;
    previous = 32'h0;
    for (int read = 0; read < 200; read++) begin
      apb_read(REG_STATUS, value);
      check_status(value, $sformatf("%s, read %0d", why, read));
      if (first_taken < 0 && int'(value[6:0]) < queued) begin
        first_taken = read;
        status_before_taken = previous;
      end
      previous = value;
      if (value[9] && value[6:0] == 7'd0 && int'(value[18:16]) == PWR_ON) begin
        return;
      end
    end
    fail($sformatf("%s: not idle after 200 STATUS reads", why));
  endtask

  // POWER_UP with descriptors queued. rail_good rises the given number of clk cycles after the command completes,
  // while STATUS is read from the end of the command on.
  task automatic status_power_up(input int rail_delay, input int queued, input string why, output int first_taken);
    apb_write(REG_PWR_CMD, 32'd1);
    fork
      begin
        wait_cycles(rail_delay);
        rail_good = 1'b1;
      end
      begin
        status_until_idle(queued, why, first_taken);
      end
    join
  endtask

  task automatic status_until_state(input int state, input string why);
    logic [31:0] value;
    for (int read = 0; read < 50; read++) begin
      apb_read(REG_STATUS, value);
      check_status(value, why);
      if (int'(value[18:16]) == state) begin
        return;
      end
    end
    fail($sformatf("%s: power state %0d not reached", why, state));
  endtask

  // The staged descriptor once more, with only its output address staged again
  task automatic push_again(input int index, input logic [39:0] out_offset, output int handle);
    logic [63:0] out_word;
    out_word = desc_word(index, 3);
    out_word[39:0] = out_word[39:0] + out_offset;
    apb_write(REG_DESC_STAGE + 12'd24, out_word[31:0]);
    apb_write(REG_DESC_STAGE + 12'd28, out_word[63:32]);
    handle = u_wr.register_descriptor(out_word[39:0], desc_bags(index), int'(desc_word(index, 4)));
    handle_desc[handle] = index;
    handle_slot[handle] = push_count % 64;
    handles = handle + 1;
    apb_write(REG_PUSH, 32'h1);
    push_count++;
  endtask

  // Dispatches from idle, each with STATUS read back to back. A read lands on the cycle of a dispatch only at one
  // phase of the two clocks, so the power-up is repeated with rail_good one cycle later each time, until the first
  // read to find the descriptor gone moves on by one: that power-up's dispatch fell on the cycle of a read.
  task automatic run_status();
    int count;
    int rows;
    int handle;
    int taken;
    int previous;
    int sweep;
    int crossing;

    watchdog_us = 150.0;
    status_unfinished = 0;
    status_queued = 0;
    status_reads = 0;
    status_inflight_seen = 1'b0;
    jitter = 0;
    interleave = 0;

    // Three descriptors queued in OFF, then POWER_UP with the rail two cycles behind
    rail_good = 1'b0;
    apb_write(REG_CTRL, 32'h1);
    push_group(0, 40'h0, count, rows);
    repeat (count) status_pushed();
    status_power_up(2, count, "power-up with three queued", taken);
    if (!status_inflight_seen) begin
      fail("power-up with three queued: no STATUS read found a descriptor in flight");
    end

    // One descriptor pushed while ON and idle
    status_inflight_seen = 1'b0;
    push_group(1, 40'h0, count, rows);
    status_pushed();
    status_until_idle(1, "push while ON and idle", taken);
    if (!status_inflight_seen) begin
      fail("push while ON and idle: no STATUS read found the descriptor in flight");
    end

    // Power-ups with one descriptor queued and the rail one cycle later each time
    previous = -1;
    crossing = -1;
    for (sweep = 0; sweep < 120 && crossing < 0; sweep++) begin
      apb_write(REG_PWR_CMD, 32'd2);
      status_until_state(PWR_ISOLATE, $sformatf("power-down %0d", sweep));
      rail_good = 1'b0;
      if (sweep == 0) begin
        push_descriptor(desc_count() - 1, 40'h1 << 24, handle);
      end else begin
        push_again(desc_count() - 1, 40'(sweep + 1) << 24, handle);
      end
      status_pushed();
      done_expected++;
      status_power_up(sweep, 1, $sformatf("power-up %0d", sweep), taken);
      if (taken < 0) begin
        fail($sformatf("power-up %0d: no STATUS read found the queue empty", sweep));
        break;
      end
      if (previous >= 0 && taken != previous) begin
        crossing = sweep;
      end
      previous = taken;
    end
    if (crossing < 0) begin
      fail("the dispatch never crossed a STATUS read");
    end else begin
      $display("status: the dispatch met STATUS read %0d at a rail delay of %0d cycles, which gave %h; %0d reads in all",
               previous - 1, crossing, status_before_taken, status_reads);
    end

    wait_write_idle(5.0);
    check_results(0, "status");
    expect_counts("status");
  endtask

  initial begin
    string path;

    failures = 0;
    handles = 0;
    completion_first = -1;
    measuring = 1'b0;
    counting_issue = 1'b0;
    watch_ar = 1'b0;
    ar_logging = 1'b0;
    first_ar_cycle = -1;
    last_burst_cycle = 0;
    bursts_ended = 0;
    reset_cycles = 0;
    pclk_reset_seen = 1'b0;
    pclk_in_reset = 0;
    pclk_in_core_reset = 0;
    run_cycles = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    rail_good = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in_p = 1'b0;
    scan_in_t = '0;
    scan_in_s0 = '0;
    scan_in_s1 = '0;
    scan_in_s2 = '0;
    scan_in_s3 = '0;
    default_settings();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    for (int word = 0; word < CFG_WORDS; word++) begin
      cfg[word] = '0;
    end
    path = {"tb/vectors/top_", test, "_cfg.hex"};
    $readmemh(path, cfg);

    // Resets fall after time 0, so every asynchronous reset sees its edge
    #1.0;
    reset_all();

    case (test)
      "workload": run_workload();
      "bags": run_bags();
      "outer_only": run_outer_only();
      "inner_first": run_inner_first();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "registers": run_registers();
      "power": run_power();
      "latency": run_latency();
      "resets": run_resets();
      "symmetry": run_symmetry();
      "status": run_status();
      default: fail({"unknown test ", test});
    endcase

    wait_cycles(20);
    $display("read ports 0 to 3: longest fall of rready with a beat waiting %0d, %0d, %0d and %0d cycles",
             u_mem0.r_fall_max, u_mem1.r_fall_max, u_mem2.r_fall_max, u_mem3.r_fall_max);
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", total_failures());
    end
    $finish;
  end

endmodule
