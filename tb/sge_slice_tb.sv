// Self-checking bench of one sge_slice partition
module sge_slice_tb;

  import sge_pkg::*;
  import sge_tb_pkg::*;

  localparam int RST_N_CYCLES = 16;
  localparam int MAX_RANGES = 64;
  localparam int INJECT_BAGS = 24;

  // Clock, started once rst_n is low, so that no edge meets an unreset design
  real    period_ns;
  logic   clk;
  longint cycle;
  bit     clocks_on;

  initial begin
    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk = 1'b0;
    cycle = 0;
    clocks_on = 1'b0;
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ports of the design
  logic                rst_n;
  logic                scan_en;
  logic                scan_mode;
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;
  logic                axr_arvalid;
  logic                axr_arready;
  logic [6:0]          axr_arid;
  logic [39:0]         axr_araddr;
  logic [7:0]          axr_arlen;
  logic [2:0]          axr_arsize;
  logic [1:0]          axr_arburst;
  logic [3:0]          axr_arcache;
  logic [2:0]          axr_arprot;
  logic                axr_rvalid;
  logic                axr_rready;
  logic [6:0]          axr_rid;
  logic [255:0]        axr_rdata;
  logic [1:0]          axr_rresp;
  logic                axr_rlast;
  logic                wk_in_valid;
  logic                wk_in_ready;
  logic [WORK_W-1:0]   wk_in_data;
  logic                wk_out_valid;
  logic                wk_out_ready;
  logic [WORK_W-1:0]   wk_out_data;
  logic                rs_in_valid;
  logic                rs_in_ready;
  logic [RESULT_W-1:0] rs_in_data;
  logic                rs_out_valid;
  logic                rs_out_ready;
  logic [RESULT_W-1:0] rs_out_data;
  logic                busy;
  logic                chain_busy;

  // Memory settings
  int latency;
  int jitter;
  int interleave;
  int arready_percent;
  int rvalid_percent;
  bit hold_check;

  // Chain-side patterns
  int rs_out_percent;
  int wk_out_percent;
  bit rs_out_stall;
  bit wk_out_stall;

  // Inputs reach the design 0.1 ns after the clock edge
  // Synthesis turns register enables into clock gates. In a zero-delay simulation of the netlist a register
  // behind a gate takes its edge after the bench's nonblocking updates of that edge, and took the next
  // cycle's inputs; the RTL has no such gate. The delay puts every input change clear of the edge.
  logic scan_en_late;
  logic scan_mode_late;
  logic [15:0] scan_in_late;
  logic axr_arready_late;
  logic axr_rvalid_late;
  logic [ID_W-1:0] axr_rid_late;
  logic [DATA_W-1:0] axr_rdata_late;
  logic [1:0] axr_rresp_late;
  logic axr_rlast_late;
  logic wk_in_valid_late;
  logic [WORK_W-1:0] wk_in_data_late;
  logic wk_out_ready_late;
  logic rs_in_valid_late;
  logic [RESULT_W-1:0] rs_in_data_late;
  logic rs_out_ready_late;

  assign #0.1 scan_en_late = scan_en;
  assign #0.1 scan_mode_late = scan_mode;
  assign #0.1 scan_in_late = scan_in;
  assign #0.1 axr_arready_late = axr_arready;
  assign #0.1 axr_rvalid_late = axr_rvalid;
  assign #0.1 axr_rid_late = axr_rid;
  assign #0.1 axr_rdata_late = axr_rdata;
  assign #0.1 axr_rresp_late = axr_rresp;
  assign #0.1 axr_rlast_late = axr_rlast;
  assign #0.1 wk_in_valid_late = wk_in_valid;
  assign #0.1 wk_in_data_late = wk_in_data;
  assign #0.1 wk_out_ready_late = wk_out_ready;
  assign #0.1 rs_in_valid_late = rs_in_valid;
  assign #0.1 rs_in_data_late = rs_in_data;
  assign #0.1 rs_out_ready_late = rs_out_ready;

  sge_slice dut (
    .scan_en(scan_en_late),
    .scan_mode(scan_mode_late),
    .scan_in(scan_in_late),
    .axr_arready(axr_arready_late),
    .axr_rvalid(axr_rvalid_late),
    .axr_rid(axr_rid_late),
    .axr_rdata(axr_rdata_late),
    .axr_rresp(axr_rresp_late),
    .axr_rlast(axr_rlast_late),
    .wk_in_valid(wk_in_valid_late),
    .wk_in_data(wk_in_data_late),
    .wk_out_ready(wk_out_ready_late),
    .rs_in_valid(rs_in_valid_late),
    .rs_in_data(rs_in_data_late),
    .rs_out_ready(rs_out_ready_late),
    .*
  );

  sge_tb_axi_mem #(.BENCH("slice"), .PORT(0)) u_mem (
    .clk(clk), .rst_n(rst_n), .latency(latency), .jitter(jitter), .interleave_percent(interleave),
    .arready_percent(arready_percent), .rvalid_percent(rvalid_percent), .hold_check(hold_check),
    .arvalid(axr_arvalid), .arready(axr_arready), .arid(axr_arid), .araddr(axr_araddr), .arlen(axr_arlen),
    .arsize(axr_arsize), .arburst(axr_arburst), .arcache(axr_arcache), .arprot(axr_arprot),
    .rvalid(axr_rvalid), .rready(axr_rready), .rid(axr_rid), .rdata(axr_rdata), .rresp(axr_rresp),
    .rlast(axr_rlast)
  );

  // Vectors
  string        test;
  logic [63:0]  cfg [CFG_WORDS];
  logic [255:0] expect_beats [EXP_BAGS * 16];
  logic [31:0]  bag_flags [EXP_BAGS];
  int           failures;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL %s, cycle %0d, %0.1f ns: %s", test, cycle, $realtime, text);
    end
  endfunction

  function automatic logic [63:0] range_word(input int index, input int word);
    return cfg[CFG_DESC + 8 * index + word];
  endfunction

  function automatic work_t range_work(input int index);
    work_t work;
    logic [63:0] fields;
    fields = range_word(index, 3);
    work.hops = fields[33:32];
    work.trk = fields[35:34];
    work.table_base = range_word(index, 0)[39:0];
    work.off_addr = range_word(index, 1)[39:0];
    work.idx_base = range_word(index, 2)[39:0];
    work.first_bag = fields[15:0];
    work.bag_count = fields[31:16];
    return work;
  endfunction

  // Watchdog
  real watchdog_us;

  initial begin
    watchdog_us = 60.0;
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

  // Ranges sent and their progress
  int  range_of_trk [4];
  int  range_bags [MAX_RANGES];
  bit  range_seen [MAX_RANGES][int];
  int  tokens;
  int  own_ranges;

  // Work in: one range at a time, at most one open range per trk
  task automatic send_range(input int index);
    work_t work;
    work = range_work(index);
    if (work.hops == 2'd0) begin
      while (range_of_trk[work.trk] >= 0) begin
        @(posedge clk);
      end
      range_of_trk[work.trk] = index;
      range_bags[index] = 0;
      own_ranges++;
    end
    @(posedge clk);
    wk_in_valid <= 1'b1;
    wk_in_data <= work;
    @(posedge clk);
    while (wk_in_ready !== 1'b1) begin
      @(posedge clk);
    end
    wk_in_valid <= 1'b0;
    wk_in_data <= WORK_W'(idle_junk(cycle));
  endtask

  // Forwarded work: in order, hops one less
  int forward_expected [$];
  int forwarded;

  always @(posedge clk) begin
    if (rst_n && wk_out_valid === 1'b1 && wk_out_ready) begin
      work_t seen;
      work_t expected;
      seen = wk_out_data;
      if (forward_expected.size() == 0) begin
        fail("work forwarded that was not sent for an outer slice");
      end else begin
        expected = range_work(forward_expected.pop_front());
        expected.hops = expected.hops - 2'd1;
        if (seen !== expected) begin
          fail($sformatf("forwarded work %h, expected %h", seen, expected));
        end
      end
      forwarded++;
    end
  end

  // Results from the outer side: bags of 16 beats and tokens, trk 2 and 3
  result_t inject_queue [$];
  result_t inject_expected [$];
  int      injected;

  function automatic logic [255:0] inject_data(input int bag, input int beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = mix32(32'(bag * 256 + beat * 8 + word) ^ 32'h5A5A_0000);
    end
    return data;
  endfunction

  task automatic build_injection();
    result_t beat;
    for (int bag = 0; bag < INJECT_BAGS; bag++) begin
      for (int index = 0; index < 16; index++) begin
        beat.token = 1'b0;
        beat.err = bag % 5 == 0;
        beat.trk = 2'(2 + bag % 2);
        beat.bag = 16'(16'h8000 + bag);
        beat.beat = 4'(index);
        beat.data = inject_data(bag, index);
        inject_queue.push_back(beat);
      end
      if (bag % 4 == 3) begin
        beat.token = 1'b1;
        beat.err = bag % 8 == 7;
        beat.trk = 2'(2 + bag % 2);
        beat.bag = 16'd4;
        beat.beat = 4'd0;
        beat.data = '0;
        inject_queue.push_back(beat);
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      rs_in_valid <= 1'b0;
    end else begin
      if (rs_in_valid && rs_in_ready === 1'b1) begin
        inject_expected.push_back(rs_in_data);
        injected++;
      end
      if (!rs_in_valid || rs_in_ready === 1'b1) begin
        if (inject_queue.size() > 0 && $urandom_range(99) < 70) begin
          rs_in_valid <= 1'b1;
          rs_in_data <= inject_queue.pop_front();
        end else begin
          rs_in_valid <= 1'b0;
          rs_in_data <= RESULT_W'(idle_junk(cycle));
        end
      end
    end
  end

  // Results out: contiguous bags, data against the model, tokens
  bit      in_bag;
  result_t bag_head;
  int      bags_out;

  task automatic check_own_beat(input result_t beat);
    int          index;
    int          position;
    int          entry;
    logic [31:0] flags;
    logic [255:0] expected;
    work_t       work;

    index = range_of_trk[beat.trk];
    if (index < 0) begin
      fail($sformatf("result for trk %0d with no open range", beat.trk));
      return;
    end
    work = range_work(index);
    if (beat.token) begin
      logic [63:0] status;
      status = range_word(index, 5);
      if (beat.err !== status[8]) begin
        fail($sformatf("range %0d token err %0d, expected %0d", index, beat.err, status[8]));
      end
      if (int'(beat.bag) != range_bags[index]) begin
        fail($sformatf("range %0d token counts %0d bags, %0d seen", index, beat.bag, range_bags[index]));
      end
      for (int bag = 0; bag < range_bags[index]; bag++) begin
        if (!range_seen[index].exists(int'(work.first_bag) + bag)) begin
          fail($sformatf("range %0d: bag %0d missing from the emitted prefix", index, int'(work.first_bag) + bag));
        end
      end
      for (int bag = 0; bag < int'(work.bag_count); bag++) begin
        if (bag_flags[int'(range_word(index, 4)) + bag][FLAG_MUST] &&
            !range_seen[index].exists(int'(work.first_bag) + bag)) begin
          fail($sformatf("range %0d: bag %0d never emitted", index, int'(work.first_bag) + bag));
        end
      end
      range_of_trk[beat.trk] = -1;
      tokens++;
      return;
    end
    position = int'(beat.bag) - int'(work.first_bag);
    if (position < 0 || position >= int'(work.bag_count)) begin
      fail($sformatf("bag %0d outside range %0d", beat.bag, index));
      return;
    end
    flags = bag_flags[int'(range_word(index, 4)) + position];
    if (!flags[FLAG_MUST] && !flags[FLAG_MAY]) begin
      fail($sformatf("range %0d bag %0d emitted but must not be", index, beat.bag));
      return;
    end
    if (beat.err !== flags[FLAG_ERR]) begin
      fail($sformatf("range %0d bag %0d err %0d, expected %0d", index, beat.bag, beat.err, flags[FLAG_ERR]));
    end
    entry = int'(flags[31:8]);
    expected = expect_beats[entry * 16 + int'(beat.beat)];
    if (beat.data !== expected) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (beat.data[32 * lane +: 32] !== expected[32 * lane +: 32]) begin
          fail($sformatf("range %0d bag %0d element %0d: %h, model %h", index, beat.bag, int'(beat.beat) * 8 + lane,
                         beat.data[32 * lane +: 32], expected[32 * lane +: 32]));
          break;
        end
      end
    end
    if (beat.beat == 4'd15) begin
      if (range_seen[index].exists(int'(beat.bag))) begin
        fail($sformatf("range %0d bag %0d emitted twice", index, beat.bag));
      end
      range_seen[index][int'(beat.bag)] = 1'b1;
      range_bags[index]++;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      rs_out_ready <= 1'b0;
      wk_out_ready <= 1'b0;
      in_bag = 1'b0;
    end else begin
      if ($isunknown(rs_out_valid) || $isunknown(wk_out_valid) || $isunknown(wk_in_ready) ||
          $isunknown(rs_in_ready)) begin
        fail("chain handshake unknown");
      end
      if (rs_out_valid === 1'b1 && rs_out_ready) begin
        result_t beat;
        beat = rs_out_data;

        // Contiguous 16-beat bags
        if (!beat.token) begin
          if (in_bag && (beat.bag !== bag_head.bag || beat.trk !== bag_head.trk || beat.beat !== bag_head.beat + 4'd1)) begin
            fail($sformatf("beat %0d of trk %0d bag %0d inside bag %0d", beat.beat, beat.trk, beat.bag, bag_head.bag));
          end else if (!in_bag && beat.beat != 4'd0) begin
            fail($sformatf("bag %0d starts at beat %0d", beat.bag, beat.beat));
          end
          in_bag = beat.beat != 4'd15;
          bag_head = beat;
          if (beat.beat == 4'd15) begin
            bags_out++;
          end
        end else if (in_bag) begin
          fail("token inside a bag");
        end

        // Outer results pass unchanged and in order; own results against the model
        if (beat.trk >= 2'd2 && test == "chain") begin
          if (inject_expected.size() == 0) begin
            fail("result from the outer side that was not sent");
          end else if (beat !== inject_expected.pop_front()) begin
            fail($sformatf("outer result trk %0d bag %0d beat %0d changed or out of order", beat.trk, beat.bag,
                           beat.beat));
          end
        end else begin
          check_own_beat(beat);
        end
      end
      rs_out_ready <= !rs_out_stall && $urandom_range(99) < rs_out_percent;
      wk_out_ready <= ($urandom_range(99) < wk_out_percent) && !wk_out_stall;
    end
  end

  // Rate of the slice between 10% and 90% of its rows
  bit     measuring;
  int     measure_rows;
  longint low_cycle;
  longint high_cycle;
  int     low_rows;
  int     high_rows;

  always @(posedge clk) begin
    if (measuring) begin
      if (low_cycle < 0 && u_mem.rows_done >= measure_rows / 10) begin
        low_cycle = cycle;
        low_rows = u_mem.rows_done;
      end
      if (high_cycle < 0 && u_mem.rows_done >= measure_rows * 9 / 10) begin
        high_cycle = cycle;
        high_rows = u_mem.rows_done;
      end
    end
  end

  // Row reads issued at the port between 20% and 80% of a set
  bit     counting_issue;
  int     issue_rows;
  int     issued;
  longint issue_low_cycle;
  longint issue_high_cycle;
  int     issue_low;
  int     issue_high;

  always @(posedge clk) begin
    if (counting_issue && axr_arvalid === 1'b1 && axr_arready === 1'b1 && axr_arid[6] === 1'b0) begin
      issued++;
      if (issue_low_cycle < 0 && issued >= issue_rows / 5) begin
        issue_low_cycle = cycle;
        issue_low = issued;
      end
      if (issue_high_cycle < 0 && issued >= issue_rows * 4 / 5) begin
        issue_high_cycle = cycle;
        issue_high = issued;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(input real limit_us, input string why);
    real start;
    start = $realtime;
    while ((tokens < own_ranges || busy !== 1'b0 || chain_busy !== 1'b0) && $realtime - start < limit_us * 1000.0) begin
      wait_cycles(8);
    end
    if (tokens < own_ranges) begin
      fail($sformatf("%s: %0d of %0d tokens", why, tokens, own_ranges));
    end
    if (busy !== 1'b0 || chain_busy !== 1'b0) begin
      fail($sformatf("%s: busy %b chain_busy %b at the end", why, busy, chain_busy));
    end
  endtask

  // Reads of a clean run: one row read per index, each list beat of every range once
  task automatic check_reads(input string why);
    int rows;
    int list_beats;
    rows = 0;
    list_beats = 0;
    for (int index = 0; index < int'(cfg[1]); index++) begin
      if (range_word(index, 3)[33:32] == 2'd0) begin
        rows += int'(range_word(index, 6));
        list_beats += int'(range_word(index, 5)[63:32]);
      end
    end
    if (u_mem.rows_done != rows) begin
      fail($sformatf("%s: %0d row reads, %0d indices", why, u_mem.rows_done, rows));
    end
    if (u_mem.list_beats != list_beats) begin
      fail($sformatf("%s: %0d list beats read, the lists span %0d", why, u_mem.list_beats, list_beats));
    end
  endtask

  task automatic send_group(input int group);
    for (int index = 0; index < int'(cfg[1]); index++) begin
      if (int'(range_word(index, 7)) == group) begin
        if (range_word(index, 3)[33:32] != 2'd0) begin
          forward_expected.push_back(index);
        end
        send_range(index);
      end
    end
  endtask

  function automatic int first_range_of(input int group);
    for (int index = 0; index < int'(cfg[1]); index++) begin
      if (int'(range_word(index, 7)) == group) begin
        return index;
      end
    end
    return 0;
  endfunction

  function automatic int group_rows(input int group);
    int rows;
    rows = 0;
    for (int index = 0; index < int'(cfg[1]); index++) begin
      if (int'(range_word(index, 7)) == group && range_word(index, 3)[33:32] == 2'd0) begin
        rows += int'(range_word(index, 6));
      end
    end
    return rows;
  endfunction

  // Runs
  task automatic run_workload();
    real rate;
    watchdog_us = 30.0;
    interleave = 0;
    measure_rows = int'(cfg[2]);
    low_cycle = -1;
    high_cycle = -1;
    measuring = 1'b1;
    send_group(0);
    wait_quiet(25.0, "workload");
    check_reads("workload");
    measuring = 1'b0;
    if (low_cycle < 0 || high_cycle < 0 || high_rows <= low_rows) begin
      fail("rate window not reached");
    end else begin
      rate = real'(high_cycle - low_cycle) / real'(high_rows - low_rows);
      $display("FIGURE cycles_per_row %0.2f", rate);
      $display("FIGURE lanes %0d", LANES);
      $display("read port: %0d row beats, %0d list beats, %0d cycles with rready low, %0d cycles waiting for data",
               u_mem.row_beats, u_mem.list_beats, u_mem.r_stall_cycles, u_mem.r_idle_cycles);
    end
  endtask

  task automatic run_latency();
    real rate;
    real expected;
    watchdog_us = 70.0;
    latency = 64 * 128 / LANES - 72 + 160;
    jitter = 8;
    interleave = 0;
    measure_rows = group_rows(0);
    low_cycle = -1;
    high_cycle = -1;
    measuring = 1'b1;
    send_group(0);
    wait_quiet(35.0, "latency");
    measuring = 1'b0;
    if (low_cycle < 0 || high_cycle < 0 || high_rows <= low_rows) begin
      fail("rate window not reached");
      return;
    end

    // 64 entries, each held for the round trip and at most 72 cycles more
    rate = real'(high_cycle - low_cycle) / real'(high_rows - low_rows);
    expected = (real'(latency) + real'(jitter) / 2.0 + 72.0) / 64.0;
    expected = expected > 128.0 / real'(LANES) ? expected : 128.0 / real'(LANES);
    $display("latency %0d cycles: %0.2f cycles per row, specification %0.2f", latency, rate, expected);
    if (rate < real'(latency + 8) / 64.0) begin
      fail($sformatf("%0.2f cycles per row needs more than 64 rows in flight", rate));
    end
    if (rate > expected * 1.06) begin
      fail($sformatf("%0.2f cycles per row, specification %0.2f", rate, expected));
    end

    sparse_phase();
    check_reads("latency");
  endtask

  // Mostly empty bags while rows come slowly and out of order, then rows that cancel down to their last places
  task automatic sparse_phase();
    latency = 400;
    jitter = 400;
    rvalid_percent = 50;
    send_group(1);
    wait_quiet(30.0, "sparse");
  endtask

  task automatic run_stalls();
    watchdog_us = 60.0;
    interleave = 30;
    jitter = 200;
    arready_percent = 40;
    rvalid_percent = 50;
    rs_out_percent = 30;
    fork
      begin
        send_group(0);
      end
      begin
        wait_cycles(2000);
        rs_out_stall = 1'b1;
        wait_cycles(1500);
        rs_out_stall = 1'b0;
      end
    join
    wait_quiet(50.0, "stalls");

    // Result output held from the start of a range of equal bags: eight bags fill the accumulator slots behind the
    // one in the result buffer, and the 64 table entries fill behind them
    interleave = 100;
    jitter = 16;
    arready_percent = 100;
    rvalid_percent = 100;
    rs_out_percent = 100;
    rs_out_stall = 1'b1;
    fork
      begin
        send_group(1);
      end
      begin
        int rows_before;
        int rows;
        int bag_rows;
        rows_before = u_mem.rows_done;
        bag_rows = group_rows(1) / int'(range_work(first_range_of(1)).bag_count);
        rows = -1;
        while (rows != u_mem.rows_done - rows_before) begin
          rows = u_mem.rows_done - rows_before;
          wait_cycles(500);
        end
        $display("stalls: %0d rows read while the result output was held, bags of %0d rows", rows, bag_rows);
        if (rows < 9 * bag_rows + ENTRIES) begin
          fail($sformatf("%0d rows read while the result output was held, expected at least %0d", rows,
                         9 * bag_rows + ENTRIES));
        end
        rs_out_stall = 1'b0;
      end
    join
    wait_quiet(20.0, "stalls, output held");
    check_reads("stalls");
  endtask

  task automatic run_errors();
    watchdog_us = 40.0;
    latency = 120;
    jitter = 40;
    arready_percent = 70;
    rvalid_percent = 80;
    rs_out_percent = 75;
    send_group(0);
    wait_quiet(35.0, "errors");
    if (u_mem.error_beats == 0) begin
      fail("no error response was taken");
    end
  endtask

  // Row bursts in trains of 32, half the table. While a train's even beats arrive, bank 0 takes a beat in nearly
  // every cycle, and the rows of the train before complete one at a time. The reader takes a row in 16 cycles, and
  // with 18 to 21 cycles between last beats it waits before each row and then reads its first beats back to back.
  task automatic run_trains();
    watchdog_us = 40.0;
    u_mem.train_bursts = 32;
    u_mem.finish_gap = 18;
    u_mem.finish_spread = 3;
    send_group(0);
    wait_quiet(35.0, "trains");
    check_reads("trains");
    $display("trains: %0d row beats, %0d cycles with rready low, longest run of even beats %0d", u_mem.row_beats,
             u_mem.r_stall_cycles, u_mem.even_run_max);
    if (u_mem.even_run_max < u_mem.train_bursts) begin
      fail($sformatf("longest run of even row beats %0d, shorter than a train", u_mem.even_run_max));
    end
  endtask

  // Ranges of one bag of 256 rows at a fixed round trip of 400 cycles, with no jitter or interleaving. The walker
  // crosses a range boundary every 256 rows, and must have the next range's lists before the 64 rows in the table
  // are pooled. The second set's indices are mostly of three bytes, so a range's index bytes span three 256-byte
  // blocks and the walker reads the last of them late in the range.
  task automatic ranges_rate(input int group, input string why);
    real   rate;
    real   goal;
    string order;
    issue_rows = group_rows(group);
    issued = 0;
    issue_low_cycle = -1;
    issue_high_cycle = -1;
    counting_issue = 1'b1;
    send_group(group);
    wait_quiet(70.0, why);
    counting_issue = 1'b0;
    if (issue_low_cycle < 0 || issue_high_cycle < 0 || issue_high <= issue_low) begin
      fail({why, ": row issue window not reached"});
      return;
    end
    rate = real'(issue_high_cycle - issue_low_cycle) / real'(issue_high - issue_low);
    goal = 1.02 * 128.0 / real'(LANES);
    order = "";
    if (u_mem.list_first) begin
      order = ", list bursts first";
    end
    $display("%s, round trip %0d cycles%s: a row read every %0.2f cycles, goal %0.2f", why, latency, order, rate,
             goal);
    if (rate > goal) begin
      fail($sformatf("%s: a row read every %0.2f cycles, above %0.2f", why, rate, goal));
    end
  endtask

  task automatic run_ranges();
    watchdog_us = 160.0;
    latency = 400;
    if ($value$plusargs("round_trip=%d", latency)) begin
      $display("round trip %0d cycles from the command line", latency);
    end
    jitter = 0;
    interleave = 0;
    ranges_rate(0, "ranges");
    ranges_rate(1, "ranges of three-byte indices");
    check_reads("ranges");
  endtask

  task automatic run_chain();
    watchdog_us = 40.0;
    rs_out_percent = 70;
    wk_out_percent = 50;
    build_injection();
    fork
      begin
        send_group(0);
      end
      begin
        wait_cycles(1500);
        rs_out_stall = 1'b1;
        wait_cycles(400);
        rs_out_stall = 1'b0;
      end
    join
    wait_quiet(30.0, "chain");
    check_reads("chain");
    while (inject_queue.size() > 0 || inject_expected.size() > 0) begin
      wait_cycles(8);
    end

    // Forwarded work held at wk_out until the chain's input skid is full
    wk_out_stall = 1'b1;
    fork
      begin
        send_group(1);
      end
      begin
        wait_cycles(400);
        wk_out_stall = 1'b0;
      end
    join
    wait_quiet(5.0, "chain, forwarded work held");
    if (forward_expected.size() != 0) begin
      fail($sformatf("%0d works not forwarded", forward_expected.size()));
    end
    $display("chain: %0d works forwarded, %0d outer beats merged, %0d bags out", forwarded, injected, bags_out);
  endtask

  initial begin
    string path;

    failures = 0;
    tokens = 0;
    own_ranges = 0;
    forwarded = 0;
    injected = 0;
    bags_out = 0;
    measuring = 1'b0;
    counting_issue = 1'b0;
    for (int trk = 0; trk < 4; trk++) begin
      range_of_trk[trk] = -1;
    end
    latency = 50;
    jitter = 16;
    interleave = 100;
    arready_percent = 100;
    rvalid_percent = 100;
    hold_check = 1'b0;
    rs_out_percent = 100;
    wk_out_percent = 100;
    rs_out_stall = 1'b0;
    wk_out_stall = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    wk_in_valid = 1'b0;
    wk_in_data = '0;
    rs_in_valid = 1'b0;
    rs_in_data = '0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    for (int word = 0; word < CFG_WORDS; word++) begin
      cfg[word] = '0;
    end
    for (int word = 0; word < EXP_BAGS * 16; word++) begin
      expect_beats[word] = '0;
    end
    for (int bag = 0; bag < EXP_BAGS; bag++) begin
      bag_flags[bag] = '0;
    end
    path = {"tb/vectors/slice_", test, "_cfg.hex"};
    $readmemh(path, cfg);
    path = {"tb/vectors/slice_", test, "_exp.hex"};
    $readmemh(path, expect_beats);
    path = {"tb/vectors/slice_", test, "_flags.hex"};
    $readmemh(path, bag_flags);

    rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    clocks_on = 1'b1;
    wait_cycles(RST_N_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);

    case (test)
      "workload": run_workload();
      "errors": run_errors();
      "chain": run_chain();
      "latency": run_latency();
      "stalls": run_stalls();
      "trains": run_trains();
      "ranges": run_ranges();
      default: fail({"unknown test ", test});
    endcase

    wait_cycles(20);
    $display("read port: longest fall of rready with a beat waiting %0d cycles", u_mem.r_fall_max);
    if (failures + u_mem.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures + u_mem.failures);
    end
    $finish;
  end

endmodule
