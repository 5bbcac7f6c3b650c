// Four-state isolation bench of sge_top: the slices lose their rail, and the top must stay known
module sge_iso_tb;

  `include "iso_vectors.svh"

  localparam real CLK_NS = 0.909;
  localparam real PCLK_NS = 10.0;
  localparam int RESET_CYCLES = 50;

  // Regulator margin: rail_good falls at least 5 clk cycles before VDD_SW leaves its range
  localparam int RAIL_MARGIN_CYCLES = 5;

  // rail_good to ISOLATE: two synchroniser edges and the next edge
  localparam int ISOLATE_EDGES = 3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_DONE_COUNT = 12'h014;
  localparam logic [11:0] REG_ERR_COUNT = 12'h018;
  localparam logic [11:0] REG_ERR_INFO = 12'h01C;
  localparam logic [11:0] REG_DESC_STAGE = 12'h020;
  localparam logic [11:0] REG_PUSH = 12'h040;
  localparam logic [11:0] REG_PWR_CMD = 12'h044;

  localparam int OFF = 0;
  localparam int WAIT_RAIL = 1;
  localparam int ON = 3;
  localparam int ISOLATE = 5;

  localparam int IRQ_DONE = 0;
  localparam int IRQ_ERROR = 1;
  localparam int IRQ_RAIL_FAULT = 2;

  // Clocks
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  longint cycle = 0;

  always #(CLK_NS / 2.0) clk = ~clk;

  always #(PCLK_NS / 2.0) pclk = ~pclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ports of the design
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         rail_good = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_in_p = 1'b0;
  logic         scan_out_p;
  logic [7:0]   scan_in_t = '0;
  logic [7:0]   scan_out_t;
  logic [15:0]  scan_in_s [4] = '{default: '0};
  logic [15:0]  scan_out_s [4];

  logic         arvalid [4];
  logic         arready [4];
  logic [6:0]   arid [4];
  logic [39:0]  araddr [4];
  logic [7:0]   arlen [4];
  logic [2:0]   arsize [4];
  logic [1:0]   arburst [4];
  logic [3:0]   arcache [4];
  logic [2:0]   arprot [4];
  logic         rvalid [4];
  logic         rready [4];
  logic [6:0]   rid [4];
  logic [255:0] rdata [4];
  logic [1:0]   rresp [4];
  logic         rlast [4];

  logic         axw_awvalid;
  logic         axw_awready = 1'b0;
  logic [1:0]   axw_awid;
  logic [39:0]  axw_awaddr;
  logic [7:0]   axw_awlen;
  logic [2:0]   axw_awsize;
  logic [1:0]   axw_awburst;
  logic [3:0]   axw_awcache;
  logic [2:0]   axw_awprot;
  logic         axw_wvalid;
  logic         axw_wready = 1'b0;
  logic [255:0] axw_wdata;
  logic [31:0]  axw_wstrb;
  logic         axw_wlast;
  logic         axw_bvalid = 1'b0;
  logic         axw_bready;
  logic [1:0]   axw_bid = '0;
  logic [1:0]   axw_bresp = '0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  sge_top dut (
    .axr0_arvalid(arvalid[0]), .axr0_arready(arready[0]), .axr0_arid(arid[0]), .axr0_araddr(araddr[0]),
    .axr0_arlen(arlen[0]), .axr0_arsize(arsize[0]), .axr0_arburst(arburst[0]), .axr0_arcache(arcache[0]),
    .axr0_arprot(arprot[0]), .axr0_rvalid(rvalid[0]), .axr0_rready(rready[0]), .axr0_rid(rid[0]),
    .axr0_rdata(rdata[0]), .axr0_rresp(rresp[0]), .axr0_rlast(rlast[0]),
    .scan_in_s0(scan_in_s[0]), .scan_out_s0(scan_out_s[0]),
    .axr1_arvalid(arvalid[1]), .axr1_arready(arready[1]), .axr1_arid(arid[1]), .axr1_araddr(araddr[1]),
    .axr1_arlen(arlen[1]), .axr1_arsize(arsize[1]), .axr1_arburst(arburst[1]), .axr1_arcache(arcache[1]),
    .axr1_arprot(arprot[1]), .axr1_rvalid(rvalid[1]), .axr1_rready(rready[1]), .axr1_rid(rid[1]),
    .axr1_rdata(rdata[1]), .axr1_rresp(rresp[1]), .axr1_rlast(rlast[1]),
    .scan_in_s1(scan_in_s[1]), .scan_out_s1(scan_out_s[1]),
    .clk(clk), .rst_n(rst_n),
    .axw_awvalid(axw_awvalid), .axw_awready(axw_awready), .axw_awid(axw_awid), .axw_awaddr(axw_awaddr),
    .axw_awlen(axw_awlen), .axw_awsize(axw_awsize), .axw_awburst(axw_awburst), .axw_awcache(axw_awcache),
    .axw_awprot(axw_awprot), .axw_wvalid(axw_wvalid), .axw_wready(axw_wready), .axw_wdata(axw_wdata),
    .axw_wstrb(axw_wstrb), .axw_wlast(axw_wlast), .axw_bvalid(axw_bvalid), .axw_bready(axw_bready),
    .axw_bid(axw_bid), .axw_bresp(axw_bresp),
    .scan_in_t(scan_in_t), .scan_out_t(scan_out_t),
    .axr2_arvalid(arvalid[2]), .axr2_arready(arready[2]), .axr2_arid(arid[2]), .axr2_araddr(araddr[2]),
    .axr2_arlen(arlen[2]), .axr2_arsize(arsize[2]), .axr2_arburst(arburst[2]), .axr2_arcache(arcache[2]),
    .axr2_arprot(arprot[2]), .axr2_rvalid(rvalid[2]), .axr2_rready(rready[2]), .axr2_rid(rid[2]),
    .axr2_rdata(rdata[2]), .axr2_rresp(rresp[2]), .axr2_rlast(rlast[2]),
    .scan_in_s2(scan_in_s[2]), .scan_out_s2(scan_out_s[2]),
    .axr3_arvalid(arvalid[3]), .axr3_arready(arready[3]), .axr3_arid(arid[3]), .axr3_araddr(araddr[3]),
    .axr3_arlen(arlen[3]), .axr3_arsize(arsize[3]), .axr3_arburst(arburst[3]), .axr3_arcache(arcache[3]),
    .axr3_arprot(arprot[3]), .axr3_rvalid(rvalid[3]), .axr3_rready(rready[3]), .axr3_rid(rid[3]),
    .axr3_rdata(rdata[3]), .axr3_rresp(rresp[3]), .axr3_rlast(rlast[3]),
    .scan_in_s3(scan_in_s[3]), .scan_out_s3(scan_out_s[3]),
    .pclk(pclk), .presetn(presetn), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .irq(irq),
    .rail_good(rail_good), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in_p(scan_in_p),
    .scan_out_p(scan_out_p)
  );

  // Failures and reports

  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 40) begin
      $display("ISO FAIL cycle %0d, %0t: %s", cycle, $realtime, text);
    end
  endfunction

  function automatic int note(input bit problem, input string name, input bit show);
    if (problem && show) begin
      $display("    %s", name);
    end
    return int'(problem);
  endfunction

  `include "iso_design.svh"

  // Read memories, one per port

  int  read_latency = 40;
  bit  isolated;

  always_comb begin
    isolated = isolation_on();
  end

  for (genvar port = 0; port < 4; port++) begin : g_read
    sge_iso_read_port #(
      .PORT(port),
      .IMAGE_BASE(IMAGE_BASE),
      .IMAGE_BEATS(IMAGE_BEATS),
      .IMAGE_FILE(IMAGE_FILE)
    ) u_memory (
      .clk(clk),
      .rst_n(rst_n),
      .latency(read_latency),
      .isolated(isolated),
      .arvalid(arvalid[port]),
      .arready(arready[port]),
      .arid(arid[port]),
      .araddr(araddr[port]),
      .arlen(arlen[port]),
      .arsize(arsize[port]),
      .arburst(arburst[port]),
      .rvalid(rvalid[port]),
      .rready(rready[port]),
      .rid(rid[port]),
      .rdata(rdata[port]),
      .rresp(rresp[port]),
      .rlast(rlast[port])
    );
  end

  function automatic int reads_outstanding();
    return g_read[0].u_memory.outstanding + g_read[1].u_memory.outstanding + g_read[2].u_memory.outstanding
      + g_read[3].u_memory.outstanding;
  endfunction

  function automatic int beats_dropped();
    return g_read[0].u_memory.beats_dropped + g_read[1].u_memory.beats_dropped
      + g_read[2].u_memory.beats_dropped + g_read[3].u_memory.beats_dropped;
  endfunction

  function automatic int read_failures();
    return g_read[0].u_memory.failures + g_read[1].u_memory.failures + g_read[2].u_memory.failures
      + g_read[3].u_memory.failures;
  endfunction

  // Write memory: every beat with all strobes must carry the model's sums for its address

  typedef struct {
    logic [1:0]  id;
    logic [39:0] address;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } beat_t;

  logic [295:0] expected_lines [EXPECTED_BEATS];
  logic [255:0] expected [logic [39:0]];
  int           written [logic [39:0]];
  burst_t       aw_queue [$];
  beat_t        w_queue [$];
  logic [1:0]   b_queue [$];
  int           w_index = 0;
  int           bursts_started = 0;
  int           data_beats = 0;
  int           filler_beats = 0;
  logic [49:0]  held_aw;
  logic [288:0] held_w;
  bit           aw_waiting = 1'b0;
  bit           w_waiting = 1'b0;

  initial begin
    $readmemh(EXPECTED_FILE, expected_lines);
    foreach (expected_lines[line]) begin
      expected[expected_lines[line][295:256]] = expected_lines[line][255:0];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // Requests hold until taken
      if (aw_waiting && !(axw_awvalid && held_aw == {axw_awid, axw_awaddr, axw_awlen})) begin
        fail("AW changed or dropped before awready");
      end
      if (w_waiting && !(axw_wvalid && held_w == {axw_wdata, axw_wstrb, axw_wlast})) begin
        fail("W changed or dropped before wready");
      end
      aw_waiting = axw_awvalid && !axw_awready;
      w_waiting = axw_wvalid && !axw_wready;
      held_aw = {axw_awid, axw_awaddr, axw_awlen};
      held_w = {axw_wdata, axw_wstrb, axw_wlast};

      if (axw_awvalid && axw_awready) begin
        if (axw_awlen != 8'd15 || axw_awsize != 3'd5 || axw_awburst != 2'd1 || axw_awaddr[8:0] != 9'd0) begin
          fail($sformatf("AW at %h of length %0d, size %0d, burst %0d", axw_awaddr, axw_awlen, axw_awsize,
                         axw_awburst));
        end
        aw_queue.push_back('{id: axw_awid, address: axw_awaddr});
        bursts_started++;
      end

      if (axw_wvalid && axw_wready) begin
        w_queue.push_back('{data: axw_wdata, strobe: axw_wstrb, last: axw_wlast});
      end

      // W beats meet their AW, which may come later
      while (aw_queue.size() != 0 && w_queue.size() != 0) begin
        burst_t       burst;
        beat_t        beat;
        logic [39:0]  address;

        burst = aw_queue[0];
        beat = w_queue.pop_front();
        address = burst.address + 40'(32 * w_index);
        if (beat.last != (w_index == 15)) begin
          fail($sformatf("wlast %0d on beat %0d of the burst at %h", beat.last, w_index, burst.address));
        end
        if (beat.strobe == '1) begin
          data_beats++;
          if (!expected.exists(address)) begin
            fail($sformatf("W beat at %h, which no bag writes", address));
          end else if (beat.data !== expected[address]) begin
            fail($sformatf("W beat at %h: %h, expected %h", address, beat.data, expected[address]));
          end else begin
            written[address] = written.exists(address) ? written[address] + 1 : 1;
          end
        end else if (beat.strobe == '0) begin
          filler_beats++;
        end else begin
          fail($sformatf("W beat at %h with strobes %h", address, beat.strobe));
        end
        if (w_index == 15) begin
          b_queue.push_back(burst.id);
          void'(aw_queue.pop_front());
          w_index = 0;
        end else begin
          w_index++;
        end
      end

      // B, one at a time
      if (axw_bvalid && axw_bready) begin
        void'(b_queue.pop_front());
      end
      if (!axw_bvalid || axw_bready) begin
        axw_bvalid <= b_queue.size() != 0 && $urandom_range(0, 99) < 70;
        axw_bid <= b_queue.size() != 0 ? b_queue[0] : 2'd0;
      end
      axw_awready <= $urandom_range(0, 99) < 70;
      axw_wready <= $urandom_range(0, 99) < 80;
    end
  end

  // Every bag of a completed descriptor written once
  function automatic void check_descriptor(input int number, input string why);
    logic [39:0] out_base;
    int          missing;

    out_base = DESCRIPTOR_WORDS[4 * number + 3][39:0] & ~40'h1FF;
    missing = 0;
    for (int bag = 0; bag < DESCRIPTOR_BAGS[number]; bag++) begin
      for (int beat = 0; beat < 16; beat++) begin
        logic [39:0] address;
        address = out_base + 40'(512 * bag + 32 * beat);
        if (!written.exists(address) || written[address] != 1) begin
          missing++;
        end
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d result beats not written exactly once", why, missing));
    end
  endfunction

  // APB requester

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;

    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= 4'hF;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no pready at %h", address));
    end
    if (apb_pslverr !== 1'b0 && address != REG_PUSH) begin
      fail($sformatf("pslverr at %h", address));
    end
    read_data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  task automatic push_descriptor(input int number);
    for (int word = 0; word < 4; word++) begin
      reg_write(REG_DESC_STAGE + 12'(8 * word), DESCRIPTOR_WORDS[4 * number + word][31:0]);
      reg_write(REG_DESC_STAGE + 12'(8 * word + 4), DESCRIPTOR_WORDS[4 * number + word][63:32]);
    end
    reg_write(REG_PUSH, 32'h1);
  endtask

  task automatic wait_state(input int state, input int limit, input string why);
    logic [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[18:16] == 3'(state)) begin
        return;
      end
    end
    fail($sformatf("%s: power state %0d, expected %0d", why, status[18:16], state));
  endtask

  task automatic wait_count(input logic [11:0] address, input int count, input int limit, input string why);
    logic [31:0] value;
    for (int poll = 0; poll < limit; poll++) begin
      reg_read(address, value);
      if (value >= 32'(count)) begin
        return;
      end
    end
    fail($sformatf("%s: count %0d, expected %0d", why, value, count));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string why);
    logic [31:0] seen;
    reg_read(address, seen);
    if ((seen & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", why, address, seen, value, mask));
    end
  endtask

  // VDD_SW
  // The slices are unknown from VDD_SW off until their reset ends.

  bit slices_unknown = 1'b1;

  task automatic rail_up();
    slices_powered();
    repeat (20) @(posedge clk);
    rail_good = 1'b1;
  endtask

  // rail_good falls between clock edges; VDD_SW follows after the regulator's margin.
  task automatic rail_down();
    @(posedge clk);
    #(CLK_NS / 3.0);
    rail_good = 1'b0;
    repeat (RAIL_MARGIN_CYCLES) @(posedge clk);
    slices_unknown = 1'b1;
    slices_unpowered();
  endtask

  task automatic power_up(input string why);
    reg_write(REG_PWR_CMD, 32'd1);
    wait_state(WAIT_RAIL, 20, why);
    repeat (100) @(posedge clk);
    rail_up();
    wait_state(ON, 40, why);
    if (isolation_on()) begin
      fail($sformatf("%s: clamps closed in ON", why));
    end
  endtask

  // Checks in every cycle
  // Control registers and control outputs must be known in every cycle. While the slices are unknown, from
  // rail off until the slice reset ends, every top register, array word, SRAM word and output must be known.
  // With the slices on, data registers without reset can take unknown data from the slices' own unreset data
  // flops while valid is low. Those are listed at the end.

  bit checking = 1'b0;
  bit was_isolated = 1'b0;
  bit unknown [TOP_ITEMS];
  bit data_unknown_seen [TOP_ITEMS];
  int cycles_checked = 0;
  int isolated_cycles = 0;
  int unknown_cycles_checked = 0;
  int unknown_reports = 0;
  int data_unknown_most = 0;
  int unknown_at_close_most = 0;

  always @(negedge clk) begin
    if (checking) begin
      int bad;
      int data_unknown;
      int closing_unknown;

      cycles_checked++;
      top_unknown(unknown);

      if (isolation_on() && !was_isolated) begin
        closing_unknown = 0;
        foreach (unknown[item]) begin
          if (unknown[item]) begin
            closing_unknown++;
            $display("ISO note: %s unknown when the clamps closed", top_item_names[item]);
          end
        end
        if (closing_unknown > unknown_at_close_most) begin
          unknown_at_close_most = closing_unknown;
        end
      end
      was_isolated = isolation_on();

      bad = 0;
      data_unknown = 0;
      foreach (unknown[item]) begin
        if (unknown[item]) begin
          if (top_item_control[item] || slices_unknown) begin
            bad++;
            if (unknown_reports < 20) begin
              unknown_reports++;
              $display("ISO FAIL cycle %0d, %0t: %s unknown%s", cycle, $realtime, top_item_names[item],
                       slices_unknown ? " with the slices unknown" : "");
            end
          end else begin
            data_unknown++;
            data_unknown_seen[item] = 1'b1;
          end
        end
      end
      if (bad != 0) begin
        failures++;
      end
      if (data_unknown > data_unknown_most) begin
        data_unknown_most = data_unknown;
      end

      if (slices_unknown) begin
        unknown_cycles_checked++;
      end

      if (isolation_on()) begin
        isolated_cycles++;
        if (clamps_open(1'b0) != 0) begin
          fail("clamps open while isolated");
          void'(clamps_open(1'b1));
        end
      end

      // No R beat reaches a slice that is isolated or in reset
      if (isolation_on() || dut.u_slice0.rst_n !== 1'b1) begin
        if (dut.u_slice0.axr_rvalid !== 1'b0 || dut.u_slice1.axr_rvalid !== 1'b0
            || dut.u_slice2.axr_rvalid !== 1'b0 || dut.u_slice3.axr_rvalid !== 1'b0) begin
          fail("R beat offered to a slice on hold");
        end
      end
    end
  end

  // Late beats of the last power cycle are all back before a slice leaves reset
  always @(posedge dut.u_slice0.rst_n) begin
    if (checking && reads_outstanding() != 0) begin
      fail($sformatf("slice reset released with %0d read bursts outstanding", reads_outstanding()));
    end
    slices_unknown = 1'b0;
  end

  // Test

  int dropped_before;
  int bursts_before;
  int isolate_edges;
  int rail_fault_pclks;

  initial begin
    // The rail is off from the start; the top starts from zero.
    // The zeroed slice reset falls at time 0, so the slices lose their state only after it has acted.
    top_state_zero();
    #(CLK_NS / 4.0);
    slices_unpowered();
    checking = 1'b1;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge clk);

    expect_register(REG_ID, 32'h5347_4531, 32'hFFFF_FFFF, "ID");
    expect_register(REG_STATUS, 32'h0008_0000, 32'h000F_0000, "OFF and isolated after reset");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    repeat (200) @(posedge clk);

    // First power-up and gather A
    $display("ISO step: power-up, gather A");
    power_up("first power-up");
    reg_write(REG_CTRL, 32'h1);
    push_descriptor(0);
    wait_count(REG_DONE_COUNT, 1, 400, "gather A");
    expect_register(REG_ERR_COUNT, 32'd0, 32'hFFFF_FFFF, "gather A");
    check_descriptor(0, "gather A");

    // Power-down by the sequence, rail off, descriptor B queued while off
    $display("ISO step: power-down, rail off, B queued");
    reg_write(REG_PWR_CMD, 32'd2);
    wait_state(ISOLATE, 100, "power-down");
    rail_down();
    wait_state(OFF, 20, "rail off after power-down");
    push_descriptor(1);
    repeat (300) @(posedge clk);

    // Second power-up; the rail is lost in the middle of gather B
    $display("ISO step: power-up, rail lost in gather B");
    read_latency = 80;
    reg_write(REG_IRQ_STATUS, 32'hF);
    bursts_before = bursts_started;
    power_up("second power-up");
    while (bursts_started < bursts_before + 4 || reads_outstanding() < 8) begin
      @(posedge clk);
    end
    dropped_before = beats_dropped();

    fork
      rail_down();
      begin
        @(negedge rail_good);
        isolate_edges = 0;
        while (!isolation_on() && isolate_edges < 10) begin
          @(posedge clk);
          #0.001;
          isolate_edges++;
        end
        if (isolate_edges > ISOLATE_EDGES) begin
          fail($sformatf("isolated %0d clk edges after rail_good fell, expected at most %0d", isolate_edges,
                         ISOLATE_EDGES));
        end
        rail_fault_pclks = 0;
        while (irq !== 1'b1 && rail_fault_pclks < 20) begin
          @(posedge pclk);
          rail_fault_pclks++;
        end
        if (irq !== 1'b1) begin
          fail("no irq after the rail fault");
        end
      end
    join

    wait_count(REG_DONE_COUNT, 2, 400, "gather B failed by the rail");
    expect_register(REG_ERR_COUNT, 32'd1, 32'hFFFF_FFFF, "gather B failed by the rail");
    expect_register(REG_ERR_INFO, 32'h0000_0401, 32'h0000_073F, "gather B: cause 4, slot 1");
    expect_register(REG_IRQ_STATUS, 32'h4, 32'h4, "rail_fault");
    wait_state(OFF, 40, "rail lost");
    if (beats_dropped() == dropped_before) begin
      fail("no R beat was presented while the slices were isolated");
    end
    reg_write(REG_IRQ_STATUS, 32'hF);
    repeat (20) @(posedge pclk);
    if (irq !== 1'b0) begin
      fail("irq stays high after IRQ_STATUS is cleared");
    end
    push_descriptor(2);
    repeat (300) @(posedge clk);

    // Third power-up and gather C
    $display("ISO step: power-up, gather C");
    read_latency = 40;
    power_up("third power-up");
    wait_count(REG_DONE_COUNT, 3, 400, "gather C");
    expect_register(REG_ERR_COUNT, 32'd1, 32'hFFFF_FFFF, "gather C");
    check_descriptor(2, "gather C");
    repeat (100) @(posedge clk);
    checking = 1'b0;

    failures += read_failures();
    if (CLAMPS_MISSING != 0) begin
      fail($sformatf("%0d clamps that the UPF names are missing", CLAMPS_MISSING));
    end
    $display("ISO figures: %0d cycles checked, %0d isolated, %0d with the slices unknown", cycles_checked,
             isolated_cycles, unknown_cycles_checked);
    $display("ISO figures: at most %0d top data items unknown with the slices on, %0d when the clamps closed",
             data_unknown_most, unknown_at_close_most);
    $display("ISO figures: %0d top registers, %0d array words, %0d SRAMs and %0d outputs checked each cycle,",
             TOP_REGISTERS, TOP_ARRAY_WORDS, TOP_SRAMS, TOP_OUTPUTS);
    $display("ISO figures: %0d of the %0d items control registers or control outputs", TOP_CONTROL_ITEMS,
             TOP_ITEMS);
    $display("ISO figures: %0d slice registers, %0d array words and %0d SRAMs a slice unknown while off",
             SLICE_REGISTERS, SLICE_ARRAY_WORDS, SLICE_SRAMS);
    $display("ISO figures: %0d clamps checked each isolated cycle, %0d that the UPF names missing", CLAMPS,
             CLAMPS_MISSING);
    $display("ISO figures: isolated %0d clk edges after rail_good fell, irq %0d pclk cycles later",
             isolate_edges, rail_fault_pclks);
    $display("ISO figures: %0d R beats dropped while isolated, %0d W beats with data, %0d filler beats",
             beats_dropped(), data_beats, filler_beats);
    foreach (data_unknown_seen[item]) begin
      if (data_unknown_seen[item]) begin
        $display("ISO note: %s unknown at times with the slices on", top_item_names[item]);
      end
    end
    if (failures == 0) begin
      $display("ISOLATION TEST PASS");
    end else begin
      $display("ISOLATION TEST FAIL: %0d failures", failures);
      $error("isolation test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("ISOLATION TEST FAIL: no end within 200 us");
    $error("isolation test timed out");
    $finish;
  end

endmodule
