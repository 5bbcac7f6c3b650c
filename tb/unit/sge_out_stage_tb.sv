// Unit testbench of sge_out_stage behind sge_axi_wr
module sge_out_stage_tb;
  import sge_pkg::*;

  localparam int MAX_DESC = 160;
  localparam int MAX_BAGS = 32;
  localparam logic [39:0] REGION = 40'h20_0000_0000;
  localparam int TIMEOUT = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // DUT ports
  logic                           iso_en;
  logic                           rs_west_valid;
  logic                           rs_west_ready;
  logic [RESULT_W-1:0]            rs_west_data;
  logic                           rs_east_valid;
  logic                           rs_east_ready;
  logic [RESULT_W-1:0]            rs_east_data;
  logic [TRACKS-1:0]              trk_busy;
  logic [TRACKS-1:0]              trk_alloc;
  logic [TRACKS-1:0][5:0]         trk_slot;
  logic [TRACKS-1:0][ADDR_W-10:0] trk_out_base;
  logic [TRACKS-1:0][2:0]         trk_ranges;
  logic [TRACKS-1:0]              trk_done;
  logic                           empty_done;
  logic                           empty_ack;
  logic                           done_pulse;
  logic                           fail_pulse;
  logic [5:0]                     fail_slot;
  logic [2:0]                     fail_cause;
  logic                           out_empty;

  logic                           aw_valid;
  logic                           aw_ready;
  logic [TRK_W-1:0]               aw_id;
  logic [ADDR_W-10:0]             aw_addr;
  logic                           w_valid;
  logic                           w_ready;
  logic [DATA_W-1:0]              w_data;
  logic                           w_strobe;
  logic                           w_last;
  logic                           b_valid;
  logic [TRK_W-1:0]               b_id;
  logic [1:0]                     b_resp;

  logic                           axw_awvalid;
  logic                           axw_awready;
  logic [1:0]                     axw_awid;
  logic [39:0]                    axw_awaddr;
  logic [7:0]                     axw_awlen;
  logic [2:0]                     axw_awsize;
  logic [1:0]                     axw_awburst;
  logic [3:0]                     axw_awcache;
  logic [2:0]                     axw_awprot;
  logic                           axw_wvalid;
  logic                           axw_wready;
  logic [255:0]                   axw_wdata;
  logic [31:0]                    axw_wstrb;
  logic                           axw_wlast;
  logic                           axw_bvalid;
  logic                           axw_bready;
  logic [1:0]                     axw_bid;
  logic [1:0]                     axw_bresp;

  sge_out_stage dut (
    .clk(clk),
    .rst_n(rst_n),
    .iso_en(iso_en),
    .rs_west_valid(rs_west_valid && !iso_en),
    .rs_west_ready(rs_west_ready),
    .rs_west_data(rs_west_data),
    .rs_east_valid(rs_east_valid && !iso_en),
    .rs_east_ready(rs_east_ready),
    .rs_east_data(rs_east_data),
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

  sge_axi_wr u_axi_wr (
    .clk(clk),
    .rst_n(rst_n),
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

  // Descriptor records
  int  desc_trk [MAX_DESC];
  int  desc_b_error_bag [MAX_DESC];
  bit  desc_token_error [MAX_DESC];
  bit  desc_aborted [MAX_DESC];
  bit  desc_done [MAX_DESC];
  bit  bag_expected [MAX_DESC][MAX_BAGS];
  int  bag_written [MAX_DESC][MAX_BAGS];
  int  desc_bursts [MAX_DESC];
  int  desc_responses [MAX_DESC];
  int  track_desc [TRACKS];
  int  next_desc;
  int  descs_open;
  int  empties_wanted;
  int  empties_done;
  int  errors;

  // Streams
  result_t west_queue [$];
  result_t east_queue [$];

  // Slave
  int      wready_percent;
  int      awready_percent;
  int      bdelay_max;
  bit      rail_window;
  logic [39:0] aw_queue [$];
  int      aw_id_queue [$];
  logic [255:0] burst_data [16];
  bit      burst_strobe [16];
  int      burst_beat;
  int      burst_queue_count;
  logic [255:0] wburst_data [$];
  bit      wburst_strobe [$];
  int      b_time [$];
  int      b_id_queue [$];
  int      b_resp_queue [$];
  int      b_desc_queue [$];
  int      cycle;
  int      w_beats;
  int      fill_beats;
  int      bursts_done;

  function automatic logic [255:0] beat_value(int d, int bag, int beat);
    logic [31:0] x;
    logic [255:0] v;
    x = 32'(d) * 32'h0100_0193 ^ 32'(bag) * 32'h9E37_79B9 ^ 32'(beat) * 32'h85EB_CA6B;
    for (int i = 0; i < 8; i++) begin
      v[32*i +: 32] = x ^ (32'(i) * 32'h2545_F491);
    end
    return v;
  endfunction

  function automatic logic [39:0] bag_address(int d, int bag);
    return REGION + 40'(d) * 40'(MAX_BAGS * 512) + 40'(bag) * 40'd512;
  endfunction

  // Split a descriptor as dispatch does and append its ranges to the chains
  task automatic queue_descriptor(int d, int trk, int bags, int list_error_percent, int row_error_percent);
    int base;
    int rem;
    int count [4];
    int first [4];
    int emitted [4];
    bit range_err [4];
    int sent [4];
    bit token_sent [4];
    int lo;
    int hi;
    int pick;
    result_t beat;

    base = bags >> 2;
    rem = bags & 3;
    for (int s = 0; s < 4; s++) begin
      count[s] = base + ((s < rem) ? 1 : 0);
      first[s] = s * base + ((s < rem) ? s : rem);
      emitted[s] = count[s];
      range_err[s] = 1'b0;
      sent[s] = 0;
      token_sent[s] = 1'b0;
      if (count[s] != 0 && $urandom_range(99) < list_error_percent) begin
        emitted[s] = $urandom_range(count[s] - 1);
        range_err[s] = 1'b1;
      end else if (count[s] != 0 && $urandom_range(99) < row_error_percent) begin
        range_err[s] = 1'b1;
      end
      if (range_err[s]) begin
        desc_token_error[d] = 1'b1;
      end
      for (int b = 0; b < emitted[s]; b++) begin
        bag_expected[d][first[s] + b] = 1'b1;
      end
    end

    // West chain carries slices 0 and 1, east slices 2 and 3, each merged per bag
    for (int chain = 0; chain < 2; chain++) begin
      lo = 2 * chain;
      hi = 2 * chain + 1;
      while ((count[lo] != 0 && !token_sent[lo]) || (count[hi] != 0 && !token_sent[hi])) begin
        if (count[lo] == 0 || token_sent[lo]) begin
          pick = hi;
        end else if (count[hi] == 0 || token_sent[hi]) begin
          pick = lo;
        end else begin
          pick = ($urandom_range(1) == 0) ? lo : hi;
        end
        if (sent[pick] < emitted[pick]) begin
          for (int k = 0; k < 16; k++) begin
            beat.token = 1'b0;
            beat.err = 1'b0;
            beat.trk = TRK_W'(trk);
            beat.bag = BAG_W'(first[pick] + sent[pick]);
            beat.beat = 4'(k);
            beat.data = beat_value(d, first[pick] + sent[pick], k);
            if (chain == 0) begin
              west_queue.push_back(beat);
            end else begin
              east_queue.push_back(beat);
            end
          end
          sent[pick]++;
        end else begin
          beat.token = 1'b1;
          beat.err = range_err[pick];
          beat.trk = TRK_W'(trk);
          beat.bag = BAG_W'(emitted[pick]);
          beat.beat = 4'd0;
          beat.data = '0;
          if (chain == 0) begin
            west_queue.push_back(beat);
          end else begin
            east_queue.push_back(beat);
          end
          token_sent[pick] = 1'b1;
        end
      end
    end
  endtask

  // Track table, modelled on dispatch: one allocation per cycle, freed the cycle after trk_done
  int  alloc_wanted;
  int  alloc_bags_min;
  int  alloc_bags_max;
  int  list_error_percent;
  int  row_error_percent;
  int  b_error_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      trk_busy <= '0;
      trk_alloc <= '0;
      trk_ranges <= '0;
      empty_done <= 1'b0;
    end else begin
      trk_alloc <= '0;
      for (int k = 0; k < TRACKS; k++) begin
        if (trk_done[k]) begin
          trk_busy[k] <= 1'b0;
        end
      end

      if (empty_done && empty_ack) begin
        empty_done <= 1'b0;
      end else if (!empty_done && empties_wanted != 0 && $urandom_range(19) == 0) begin
        empty_done <= 1'b1;
        empties_wanted--;
      end

      if (alloc_wanted != 0 && !iso_en) begin
        for (int k = 0; k < TRACKS; k++) begin
          if (!trk_busy[k] && alloc_wanted != 0 && next_desc < MAX_DESC) begin
            int d;
            int bags;
            d = next_desc;
            next_desc++;
            alloc_wanted--;
            bags = $urandom_range(alloc_bags_max, alloc_bags_min);
            desc_trk[d] = k;
            track_desc[k] = d;
            desc_b_error_bag[d] = -1;
            queue_descriptor(d, k, bags, list_error_percent, row_error_percent);
            if ($urandom_range(99) < b_error_percent) begin
              for (int b = 0; b < bags; b++) begin
                if (bag_expected[d][b] && desc_b_error_bag[d] < 0) begin
                  desc_b_error_bag[d] = b;
                end
              end
            end
            trk_busy[k] <= 1'b1;
            trk_alloc[k] <= 1'b1;
            trk_slot[k] <= 6'(d % 64);
            trk_out_base[k] <= 31'(bag_address(d, 0) >> 9);
            trk_ranges[k] <= 3'((bags >= 4) ? 4 : bags);
            descs_open++;
            break;
          end
        end
      end
    end
  end

  // Chain drivers, with random gaps; the clamps hold valid low while isolated
  int gap_percent;
  always @(posedge clk) begin
    if (!rst_n) begin
      rs_west_valid <= 1'b0;
      rs_east_valid <= 1'b0;
    end else if (iso_en) begin
      rs_west_valid <= 1'b0;
      rs_east_valid <= 1'b0;
      west_queue.delete();
      east_queue.delete();
    end else begin
      if (!rs_west_valid || rs_west_ready) begin
        if (west_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
          rs_west_valid <= 1'b1;
          rs_west_data <= west_queue.pop_front();
        end else begin
          rs_west_valid <= 1'b0;
        end
      end
      if (!rs_east_valid || rs_east_ready) begin
        if (east_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
          rs_east_valid <= 1'b1;
          rs_east_data <= east_queue.pop_front();
        end else begin
          rs_east_valid <= 1'b0;
        end
      end
    end
  end

  // AXI4 write slave
  task automatic check_burst(logic [39:0] addr, int id);
    logic [39:0] offset;
    int d;
    int bag;
    int ones;
    bit zero_seen;
    offset = addr - REGION;
    d = int'(offset / (MAX_BAGS * 512));
    bag = int'((offset / 512) % MAX_BAGS);
    ones = 0;
    zero_seen = 1'b0;
    if (addr < REGION || d >= next_desc || addr[8:0] != 9'd0) begin
      $error("burst at %h outside every descriptor", addr);
      errors++;
      return;
    end
    if (id != desc_trk[d]) begin
      $error("burst at %h has awid %0d, track %0d", addr, id, desc_trk[d]);
      errors++;
    end
    for (int k = 0; k < 16; k++) begin
      if (burst_strobe[k]) begin
        ones++;
        if (zero_seen) begin
          $error("burst at %h: written beat %0d after a wstrb 0 beat", addr, k);
          errors++;
        end
        if (burst_data[k] !== beat_value(d, bag, k)) begin
          $error("burst at %h beat %0d: data %h, expected %h", addr, k, burst_data[k], beat_value(d, bag, k));
          errors++;
        end
      end else begin
        zero_seen = 1'b1;
      end
    end
    if (ones != 16 && !rail_window) begin
      $error("burst at %h has %0d written beats outside a rail loss", addr, ones);
      errors++;
    end
    if (!bag_expected[d][bag]) begin
      $error("burst for descriptor %0d bag %0d, which no range emitted", d, bag);
      errors++;
    end
    if (ones == 16) begin
      bag_written[d][bag]++;
    end
    desc_bursts[d]++;
    b_time.push_back(cycle + $urandom_range(bdelay_max));
    b_id_queue.push_back(id);
    b_resp_queue.push_back((desc_b_error_bag[d] == bag) ? 2 : 0);
    b_desc_queue.push_back(d);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      axw_awready <= 1'b0;
      axw_wready <= 1'b0;
      axw_bvalid <= 1'b0;
      burst_beat = 0;
    end else begin
      cycle++;

      if (axw_awvalid && axw_awready) begin
        if (axw_awlen != 8'd15 || axw_awsize != 3'd5 || axw_awburst != 2'b01 || axw_awcache != 4'b0011
          || axw_awprot != 3'b000) begin
          $error("AW fields wrong: len %0d size %0d burst %0d", axw_awlen, axw_awsize, axw_awburst);
          errors++;
        end
        aw_queue.push_back(axw_awaddr);
        aw_id_queue.push_back(int'(axw_awid));
      end

      if (axw_wvalid && axw_wready) begin
        w_beats++;
        if (axw_wstrb != '0 && axw_wstrb != '1) begin
          $error("partial wstrb %h", axw_wstrb);
          errors++;
        end
        if (axw_wstrb == '0) begin
          fill_beats++;
          if (!rail_window) begin
            $error("wstrb 0 beat outside a rail loss");
            errors++;
          end
        end
        if (axw_wlast != (burst_beat == 15)) begin
          $error("wlast %0d on beat %0d of a burst", axw_wlast, burst_beat);
          errors++;
        end
        wburst_data.push_back(axw_wdata);
        wburst_strobe.push_back(axw_wstrb == '1);
        burst_beat = (burst_beat + 1) % 16;
        if (burst_beat == 0) begin
          burst_queue_count++;
        end
      end

      // Bursts pair with AW in order, whichever arrived first
      while (burst_queue_count != 0 && aw_queue.size() != 0) begin
        for (int k = 0; k < 16; k++) begin
          burst_data[k] = wburst_data.pop_front();
          burst_strobe[k] = wburst_strobe.pop_front();
        end
        burst_queue_count--;
        bursts_done++;
        check_burst(aw_queue.pop_front(), aw_id_queue.pop_front());
      end

      if (axw_bvalid && axw_bready) begin
        void'(b_time.pop_front());
        void'(b_id_queue.pop_front());
        void'(b_resp_queue.pop_front());
        desc_responses[b_desc_queue.pop_front()]++;
      end
      if (!axw_bvalid || axw_bready) begin
        if (b_time.size() != 0 && b_time[0] <= cycle) begin
          axw_bvalid <= 1'b1;
          axw_bid <= 2'(b_id_queue[0]);
          axw_bresp <= 2'(b_resp_queue[0]);
        end else begin
          axw_bvalid <= 1'b0;
        end
      end

      axw_awready <= $urandom_range(99) < awready_percent;
      axw_wready <= $urandom_range(99) < wready_percent;
    end
  end

  // Completion checks
  always @(posedge clk) begin
    if (rst_n && done_pulse) begin
      if (trk_done == '0) begin
        empties_done++;
        if (fail_pulse) begin
          $error("descriptor without bags failed");
          errors++;
        end
      end else begin
        for (int k = 0; k < TRACKS; k++) begin
          if (trk_done[k]) begin
            int d;
            int cause;
            d = track_desc[k];
            cause = 0;
            // A track picked for completion in the cycle the clamps close completes normally.
            if (desc_aborted[d] && !(fail_pulse && fail_cause == 3'd4)) begin
              desc_aborted[d] = 1'b0;
            end
            if (desc_aborted[d]) begin
              cause = 4;
            end else if (desc_b_error_bag[d] >= 0) begin
              cause = 3;
            end else if (desc_token_error[d]) begin
              cause = 2;
            end
            if (fail_pulse != (cause != 0)
              || (cause != 0 && (fail_cause != 3'(cause) || fail_slot != 6'(d % 64)))) begin
              $error("descriptor %0d: fail %0d cause %0d slot %0d, expected cause %0d slot %0d", d, fail_pulse,
                fail_cause, fail_slot, cause, d % 64);
              errors++;
            end
            if (desc_responses[d] != desc_bursts[d]) begin
              $error("descriptor %0d completed with %0d of %0d B responses", d, desc_responses[d], desc_bursts[d]);
              errors++;
            end
            if (!desc_aborted[d]) begin
              for (int b = 0; b < MAX_BAGS; b++) begin
                if (bag_expected[d][b] && bag_written[d][b] != 1) begin
                  $error("descriptor %0d bag %0d written %0d times at completion", d, b, bag_written[d][b]);
                  errors++;
                end
              end
            end
            desc_done[d] = 1'b1;
            descs_open--;
          end
        end
      end
    end
  end

  // Phases
  int   accepted_beats;
  int   drain_beats;

  always @(posedge clk) begin
    if (rst_n && rs_west_valid && rs_west_ready && !iso_en) begin
      accepted_beats++;
    end
    if (rst_n && rs_east_valid && rs_east_ready && !iso_en) begin
      accepted_beats++;
    end
  end

  task automatic wait_idle(string phase);
    int start;
    start = cycle;
    while (alloc_wanted != 0 || descs_open != 0 || empties_wanted != 0 || empty_done
      || west_queue.size() != 0 || east_queue.size() != 0 || !out_empty) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT) begin
        $fatal(1, "%s: no progress, %0d descriptors open", phase, descs_open);
      end
    end
    repeat (4) @(posedge clk);
  endtask

  initial begin
    iso_en = 1'b0;
    next_desc = 0;
    descs_open = 0;
    empties_wanted = 0;
    empties_done = 0;
    errors = 0;
    cycle = 0;
    w_beats = 0;
    fill_beats = 0;
    bursts_done = 0;
    burst_queue_count = 0;
    accepted_beats = 0;
    alloc_wanted = 0;
    rail_window = 1'b0;
    for (int d = 0; d < MAX_DESC; d++) begin
      desc_token_error[d] = 1'b0;
      desc_aborted[d] = 1'b0;
      desc_done[d] = 1'b0;
      desc_trk[d] = -1;
      desc_bursts[d] = 0;
      desc_responses[d] = 0;
      for (int b = 0; b < MAX_BAGS; b++) begin
        bag_expected[d][b] = 1'b0;
        bag_written[d][b] = 0;
      end
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (!out_empty) begin
      $error("output stage not empty after reset");
      errors++;
    end

    // Random traffic: gaps, slow W, delayed B, list, row and write errors, empty descriptors
    wready_percent = 75;
    awready_percent = 60;
    bdelay_max = 40;
    gap_percent = 30;
    alloc_bags_min = 1;
    alloc_bags_max = 24;
    list_error_percent = 8;
    row_error_percent = 5;
    b_error_percent = 10;
    empties_wanted = 4;
    alloc_wanted = 40;
    wait_idle("random");
    $display("random: %0d descriptors, %0d bursts, %0d empty descriptors", next_desc, bursts_done, empties_done);

    // Long W back-pressure: the spill array fills and the chains stop
    list_error_percent = 0;
    row_error_percent = 0;
    b_error_percent = 0;
    gap_percent = 0;
    alloc_bags_min = 24;
    alloc_bags_max = 32;
    wready_percent = 0;
    awready_percent = 100;
    accepted_beats = 0;
    alloc_wanted = 8;
    repeat (1500) @(posedge clk);
    $display("back-pressure: %0d beats taken from the chains with W stopped", accepted_beats);
    if (accepted_beats < 256 + 8) begin
      $error("spill array did not fill: %0d beats taken", accepted_beats);
      errors++;
    end
    if (rs_west_ready || rs_east_ready) begin
      $error("chains not held with the spill array full");
      errors++;
    end
    wready_percent = 100;
    drain_beats = w_beats;
    repeat (256) @(posedge clk);
    drain_beats = w_beats - drain_beats;
    $display("back-pressure: %0d W beats in the 256 cycles after release", drain_beats);
    if (drain_beats < 250) begin
      $error("spilled beats drain at %0d beats per 256 cycles", drain_beats);
      errors++;
    end

    // Stop-and-go W while the array drains and refills
    wready_percent = 55;
    repeat (600) @(posedge clk);
    wready_percent = 0;
    repeat (300) @(posedge clk);
    wready_percent = 45;
    alloc_wanted = 4;
    wait_idle("back-pressure");

    // Rail loss with a burst open
    wready_percent = 40;
    bdelay_max = 60;
    gap_percent = 10;
    alloc_bags_min = 12;
    alloc_bags_max = 20;
    alloc_wanted = 4;
    begin
      int start_bursts;
      start_bursts = bursts_done;
      while (!(bursts_done > start_bursts && burst_beat >= 5 && burst_beat <= 11)) begin
        @(posedge clk);
      end
    end
    alloc_wanted = 0;
    rail_window = 1'b1;
    iso_en = 1'b1;
    for (int k = 0; k < TRACKS; k++) begin
      if (trk_busy[k]) begin
        desc_aborted[track_desc[k]] = 1'b1;
      end
    end
    $display("rail loss at burst beat %0d with %0d descriptors open", burst_beat, descs_open);
    repeat (40) @(posedge clk);
    iso_en = 1'b0;
    wait_idle("rail loss");
    if (fill_beats == 0) begin
      $error("no wstrb 0 beat after the rail loss");
      errors++;
    end
    $display("rail loss: %0d wstrb 0 beats", fill_beats);
    rail_window = 1'b0;

    // Traffic after the rail loss is written in full
    list_error_percent = 5;
    row_error_percent = 5;
    b_error_percent = 10;
    wready_percent = 85;
    bdelay_max = 20;
    alloc_bags_min = 1;
    alloc_bags_max = 16;
    alloc_wanted = 20;
    empties_wanted = 2;
    wait_idle("after rail loss");

    for (int d = 0; d < next_desc; d++) begin
      if (!desc_done[d]) begin
        $error("descriptor %0d never completed", d);
        errors++;
      end
    end
    if (aw_queue.size() != 0 || burst_queue_count != 0 || burst_beat != 0) begin
      $error("AW and W out of step at the end: %0d AW, %0d bursts, beat %0d", aw_queue.size(), burst_queue_count,
        burst_beat);
      errors++;
    end

    $display("%0d descriptors, %0d bursts, %0d W beats, %0d cycles", next_desc, bursts_done, w_beats, cycle);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

endmodule
