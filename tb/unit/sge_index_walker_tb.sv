// Index walker unit testbench

module sge_index_walker_tb;
  import sge_pkg::*;

  // Error kinds of a generated range
  localparam int FAULT_NONE = 0;
  localparam int FAULT_DECREASE = 1;
  localparam int FAULT_LONG = 2;
  localparam int FAULT_CUT = 3;

  typedef struct packed {
    logic [39:0] addr;
    logic [3:0]  beats;
    logic [3:0]  sent;
    int          range_number;
    longint      ready_cycle;
  } burst_t;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              work_valid = 1'b0;
  logic              work_ready;
  work_t             work;
  logic              ar_valid;
  logic              ar_ready = 1'b0;
  logic [ADDR_W-1:0] ar_addr;
  logic [7:0]        ar_len;
  logic              r_valid = 1'b0;
  logic              r_ready;
  logic [DATA_W-1:0] r_data = '0;
  logic [1:0]        r_resp = '0;
  logic              r_last = 1'b0;
  logic              item_valid;
  logic              item_ready = 1'b0;
  item_t             item;
  logic              busy;

  always #1 clk = !clk;

  sge_index_walker dut (
    .clk(clk),
    .rst_n(rst_n),
    .work_valid(work_valid),
    .work_ready(work_ready),
    .work(work),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_addr(ar_addr),
    .ar_len(ar_len),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item(item),
    .busy(busy)
  );

  // List memory, one byte an address; addresses never written read as random bytes
  logic [7:0]  memory [logic [39:0]];

  // Generated ranges
  work_t       work_queue [$];
  item_t       expected [$];
  logic [7:0]  stream [$];
  longint      offsets [$];
  int          range_count = 0;
  bit          range_data_error [$];
  bit          range_resp_error [$];
  int          range_error_beat [$];
  int          range_beats [$];
  longint      range_offset_low [$];
  longint      range_offset_high [$];
  longint      range_index_low [$];
  longint      range_index_high [$];

  // Responder and consumer settings
  int          latency_min = 2;
  int          latency_max = 40;
  int          ar_ready_percent = 70;
  int          r_gap_percent = 20;
  int          item_ready_percent = 70;
  int          error_percent = 10;

  // State
  longint      cycle = 0;
  int          errors = 0;
  int          taken = 0;
  int          out_range = 0;
  int          outstanding = 0;
  int          max_outstanding = 0;
  burst_t      bursts [$];
  int          list_reads = 0;
  int          list_beats = 0;
  int          rows_seen = 0;
  int          ends_with_error = 0;
  longint      first_row_cycle = -1;
  longint      last_row_cycle = -1;
  int          range_rows = 0;
  int          r_held = 0;

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [31:0] pick_index();
    int size = pick(1, 100);
    if (size <= 15) begin
      return 32'($urandom % 128);
    end else if (size <= 45) begin
      return 32'($urandom % 16384);
    end else if (size <= 85) begin
      return 32'($urandom % 2097152);
    end else if (size <= 95) begin
      return 32'($urandom % 268435456);
    end
    return $urandom;
  endfunction

  // LEB128, with padding groups of zero now and then (still at most 5 bytes)
  function automatic void encode(logic [31:0] value, int pad);
    logic [31:0] rest = value;
    int length = 0;
    do begin
      logic [7:0] next = {1'b0, rest[6:0]};
      rest = rest >> 7;
      length++;
      if (rest != 0 || pad > 0) begin
        next[7] = 1'b1;
      end
      stream.push_back(next);
    end while (rest != 0);
    while (pad > 0 && length < 5) begin
      pad--;
      length++;
      stream.push_back((pad > 0 && length < 5) ? 8'h80 : 8'h00);
    end
    if (stream[stream.size() - 1][7]) begin
      stream[stream.size() - 1][7] = 1'b0;
    end
  endfunction

  function automatic int pick_rows();
    int shape = pick(1, 100);
    if (shape <= 20) begin
      return 0;
    end else if (shape <= 35) begin
      return 1;
    end else if (shape <= 97) begin
      return pick(2, 20);
    end
    return 64;
  endfunction

  function automatic void add_item(item_kind_e kind, logic first, logic last, logic err, logic [1:0] trk,
                                   logic [15:0] bag, logic [39:0] row_addr);
    item_t entry;
    entry.kind = kind;
    entry.first = first;
    entry.last = last;
    entry.err = err;
    entry.trk = trk;
    entry.bag = bag;
    entry.row_addr = row_addr;
    expected.push_back(entry);
  endfunction

  function automatic logic [7:0] read_byte(logic [39:0] addr);
    if (memory.exists(addr)) begin
      return memory[addr];
    end
    return 8'($urandom);
  endfunction

  // Reference decode of a range from the memory, by the list format's rules
  function automatic bit decode_range(work_t range_work);
    logic [39:0] table_address = {range_work.table_base[39:8], 8'h00};
    for (int b = 0; b < int'(range_work.bag_count); b++) begin
      longint low = offsets[b];
      longint high = offsets[b + 1];
      logic [15:0] bag = range_work.first_bag + 16'(b);
      longint position = low;
      bit first = 1'b1;
      if (high < low) begin
        add_item(ITEM_END, 1'b0, 1'b0, 1'b1, range_work.trk, bag, 40'd0);
        return 1'b1;
      end
      if (high == low) begin
        add_item(ITEM_EMPTY, 1'b1, 1'b1, 1'b0, range_work.trk, bag, 40'd0);
        continue;
      end
      while (position < high) begin
        logic [31:0] value = 0;
        int count = 0;
        bit fault = 1'b0;
        forever begin
          logic [7:0] next = memory[range_work.idx_base + 40'(position)];
          position++;
          value = value | (32'(next[6:0]) << (7 * count));
          count++;
          if (!next[7]) begin
            break;
          end
          if (count == 5 || position == high) begin
            fault = 1'b1;
            break;
          end
        end
        if (fault) begin
          add_item(ITEM_END, 1'b0, 1'b0, 1'b1, range_work.trk, bag, 40'd0);
          return 1'b1;
        end
        add_item(ITEM_ROW, first, position == high, 1'b0, range_work.trk, bag,
                 table_address + {value, 8'h00});
        first = 1'b0;
      end
    end
    add_item(ITEM_END, 1'b0, 1'b0, 1'b0, range_work.trk, range_work.first_bag + range_work.bag_count, 40'd0);
    return 1'b0;
  endfunction

  // One range: offsets and index bytes at random places, an optional list fault, and its expected items
  function automatic void build_range(int bags, int fault, int rows_fixed, int index_bytes);
    work_t range_work;
    int fault_bag = pick(0, bags - 1);
    longint first_offset;
    longint index_end;
    logic [39:0] offset_base;
    int beats;
    bit data_error;

    stream.delete();
    offsets.delete();
    first_offset = pick(0, 3) == 0 ? longint'($urandom % 32'h8000_0000) + 1 : longint'(pick(1, 5000));
    offsets.push_back(first_offset);
    for (int b = 0; b < bags; b++) begin
      int rows = rows_fixed >= 0 ? rows_fixed : pick_rows();
      for (int r = 0; r < rows; r++) begin
        if (fault == FAULT_LONG && b == fault_bag && r == rows / 2) begin
          for (int k = 0; k < 5; k++) begin
            stream.push_back(8'h80 | 8'($urandom % 128));
          end
          stream.push_back(8'h01);
        end
        if (index_bytes == 3) begin
          encode(32'd16384 + ($urandom % 32'd2080000), 0);
        end else if (index_bytes == 5) begin
          encode(32'h1000_0000 + ($urandom % 32'hf000_0000), 0);
        end else begin
          encode(pick_index(), pick(0, 9) == 0 ? pick(1, 2) : 0);
        end
      end
      if (fault == FAULT_LONG && b == fault_bag && rows == 0) begin
        for (int k = 0; k < 6; k++) begin
          stream.push_back(k < 5 ? 8'h80 : 8'h00);
        end
      end
      if (fault == FAULT_CUT && b == fault_bag) begin
        stream.push_back(8'h80 | 8'($urandom % 128));
      end
      offsets.push_back(first_offset + longint'(stream.size()));
    end
    if (fault == FAULT_DECREASE) begin
      offsets[fault_bag + 1] = offsets[fault_bag] - 1 - longint'($urandom % 32'(offsets[fault_bag]));
    end

    // Index bytes that may be read: up to the last offset before a decrease
    index_end = offsets[0];
    for (int j = 1; j <= bags; j++) begin
      if (offsets[j] < offsets[j - 1]) begin
        break;
      end
      index_end = offsets[j];
    end

    range_work.hops = 2'd0;
    range_work.trk = 2'($urandom);
    range_work.table_base = {$urandom, 8'($urandom)};
    offset_base = {1'b0, 7'($urandom), $urandom};
    range_work.off_addr = offset_base;
    range_work.idx_base = {2'b10, 6'($urandom), $urandom};
    range_work.first_bag = 16'(pick(0, 65535 - bags));
    range_work.bag_count = 16'(bags);

    for (int j = 0; j <= bags; j++) begin
      logic [31:0] word = 32'(offsets[j]);
      for (int k = 0; k < 4; k++) begin
        memory[{offset_base[39:2], 2'b00} + 40'(4 * j + k)] = word[8 * k +: 8];
      end
    end
    for (int i = 0; i < stream.size(); i++) begin
      memory[range_work.idx_base + 40'(first_offset) + 40'(i)] = stream[i];
    end

    data_error = decode_range(range_work);
    beats = (int'(offset_base[4:2]) + bags) / 8 + 1 + (int'(index_end - first_offset) + 63) / 32;
    work_queue.push_back(range_work);
    range_data_error.push_back(data_error);
    range_resp_error.push_back(1'b0);
    range_error_beat.push_back(pick(1, 100) <= error_percent ? pick(0, beats - 1) : -1);
    range_beats.push_back(0);
    range_offset_low.push_back(longint'({offset_base[39:2], 2'b00}));
    range_offset_high.push_back(longint'({offset_base[39:2], 2'b00}) + 4 * (bags + 1));
    range_index_low.push_back(longint'(range_work.idx_base) + first_offset);
    range_index_high.push_back(longint'(range_work.idx_base) + index_end);
    range_count++;
  endfunction

  function automatic bit overlaps(longint beat_low, longint low, longint high);
    return low < high && beat_low < high && beat_low + 32 > low;
  endfunction

  // Per-cycle bench: work, list reads, list beats and items
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin

      // Work
      if (work_valid && work_ready) begin
        void'(work_queue.pop_front());
        taken++;
      end

      // List reads
      if (ar_valid && ar_ready) begin
        automatic burst_t burst;
        automatic longint low = longint'(ar_addr);
        automatic int ar_range = -1;
        if (ar_addr[4:0] != 5'd0 || ar_len > 8'd7 || ar_addr[39:12] != 28'(ar_addr + 40'(32 * int'(ar_len)) >> 12)) begin
          $display("ERROR %0d: list read 0x%010h len %0d not aligned, too long or across 4 KB", cycle, ar_addr, ar_len);
          errors++;
        end
        // The read belongs to the oldest range held whose lists hold every one of its beats
        for (int n = out_range; n < taken && ar_range < 0; n++) begin
          automatic bit covered = 1'b1;
          for (int k = 0; k <= int'(ar_len); k++) begin
            automatic longint beat_low = low + 32 * k;
            if (!overlaps(beat_low, range_offset_low[n], range_offset_high[n])
                && !overlaps(beat_low, range_index_low[n], range_index_high[n])) begin
              covered = 1'b0;
            end
          end
          if (covered) begin
            ar_range = n;
          end
        end
        if (ar_range < 0) begin
          $display("ERROR %0d: list read 0x%010h len %0d outside the lists of ranges %0d to %0d", cycle, ar_addr,
                   ar_len, out_range, taken - 1);
          errors++;
          ar_range = taken - 1;
        end
        burst.addr = ar_addr;
        burst.beats = 4'(ar_len) + 4'd1;
        burst.sent = 4'd0;
        burst.range_number = ar_range;
        burst.ready_cycle = cycle + longint'(pick(latency_min, latency_max));
        if (bursts.size() > 0 && bursts[bursts.size() - 1].ready_cycle > burst.ready_cycle) begin
          burst.ready_cycle = bursts[bursts.size() - 1].ready_cycle;
        end
        bursts.push_back(burst);
        outstanding += int'(ar_len) + 1;
        list_reads++;
        if (outstanding > max_outstanding) begin
          max_outstanding = outstanding;
        end
        if (bursts.size() > 16) begin
          $display("ERROR %0d: %0d list reads outstanding", cycle, bursts.size());
          errors++;
        end
      end
      ar_ready <= pick(1, 100) <= ar_ready_percent;

      // List beats, each held until taken
      if (r_valid && !r_ready) begin
        r_held++;
      end else if (bursts.size() > 0 && bursts[0].ready_cycle <= cycle && pick(1, 100) > r_gap_percent) begin
        automatic burst_t head = bursts[0];
        automatic logic [39:0] beat_addr = head.addr + 40'(32 * int'(head.sent));
        automatic int number = head.range_number;
        for (int k = 0; k < 32; k++) begin
          r_data[8 * k +: 8] <= read_byte(beat_addr + 40'(k));
        end
        r_valid <= 1'b1;
        r_last <= head.sent + 4'd1 == head.beats;
        if (range_beats[number] == range_error_beat[number]) begin
          r_resp <= 2'(pick(1, 3));
          range_resp_error[number] = 1'b1;
        end else begin
          r_resp <= 2'b00;
        end
        range_beats[number] = range_beats[number] + 1;
        head.sent = head.sent + 4'd1;
        outstanding--;
        list_beats++;
        if (head.sent == head.beats) begin
          void'(bursts.pop_front());
        end else begin
          bursts[0] = head;
        end
      end else begin
        r_valid <= 1'b0;
        r_resp <= 2'bxx;
        r_last <= 1'bx;
      end

      // Items
      if (item_valid && item_ready) begin
        check_item();
      end
      item_ready <= pick(1, 100) <= item_ready_percent;

      // Next work
      work_valid <= work_queue.size() > 0;
      if (work_queue.size() > 0) begin
        work <= work_queue[0];
      end
    end
  end

  task automatic check_item();
    item_t want;
    if (expected.size() == 0) begin
      $display("ERROR %0d: item with none expected: kind %0d bag %0d", cycle, item.kind, item.bag);
      errors++;
      return;
    end
    if (item.kind == ITEM_END) begin
      bit want_error = range_data_error[out_range] || range_resp_error[out_range];
      if (range_resp_error[out_range]) begin
        while (expected.size() > 0 && expected[0].kind != ITEM_END) begin
          void'(expected.pop_front());
        end
      end
      want = expected.pop_front();
      if (want.kind != ITEM_END || item.err != want_error || item.trk != want.trk
          || (!range_resp_error[out_range] && item.bag != want.bag)) begin
        $display("ERROR %0d: range %0d END err %0d bag %0d, expected kind %0d err %0d bag %0d", cycle, out_range,
                 item.err, item.bag, want.kind, want_error, want.bag);
        errors++;
      end
      foreach (bursts[k]) begin
        if (bursts[k].range_number == out_range) begin
          $display("ERROR %0d: range %0d ended with a list read outstanding", cycle, out_range);
          errors++;
        end
      end
      if (item.err) begin
        ends_with_error++;
      end
      out_range++;
      return;
    end
    want = expected.pop_front();
    if (item.kind != want.kind || item.first != want.first || item.last != want.last || item.err != 1'b0
        || item.trk != want.trk || item.bag != want.bag
        || (item.kind == ITEM_ROW && item.row_addr != want.row_addr)) begin
      $display("ERROR %0d: range %0d item kind %0d first %0d last %0d bag %0d addr 0x%010h, expected kind %0d first %0d last %0d bag %0d addr 0x%010h",
               cycle, out_range, item.kind, item.first, item.last, item.bag, item.row_addr,
               want.kind, want.first, want.last, want.bag, want.row_addr);
      errors++;
    end
    if (item.kind == ITEM_ROW) begin
      rows_seen++;
      range_rows++;
      if (first_row_cycle < 0) begin
        first_row_cycle = cycle;
      end
      last_row_cycle = cycle;
    end
  endtask

  task automatic wait_ranges(int count, longint limit);
    longint stop_cycle = cycle + limit;
    while (out_range < count && cycle < stop_cycle) begin
      @(negedge clk);
    end
    if (out_range < count) begin
      $display("ERROR: timeout at cycle %0d with %0d of %0d ranges ended, busy %0d", cycle, out_range, count, busy);
      errors++;
    end
  endtask

  initial begin
    int ranges;
    int seed;
    int kind;
    real cycles_per_row;
    ranges = 150;
    seed = 1;
    if ($value$plusargs("ranges=%d", ranges)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));

    // Random ranges: bag shapes, faults, latencies and back-pressure
    for (int n = 0; n < ranges; n++) begin
      automatic int fault = FAULT_NONE;
      automatic int bags = pick(1, 100) <= 80 ? pick(1, 24) : pick(25, 300);
      kind = pick(1, 100);
      if (kind <= 10) begin
        fault = FAULT_DECREASE;
      end else if (kind <= 20) begin
        fault = FAULT_LONG;
      end else if (kind <= 30) begin
        fault = FAULT_CUT;
      end
      build_range(bags, fault, pick(1, 100) <= 5 ? 0 : -1, 0);
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < ranges; n++) begin
      if (n % 30 == 0) begin
        kind = pick(0, 2);
        latency_min = kind == 0 ? 2 : (kind == 1 ? 20 : 300);
        latency_max = kind == 0 ? 20 : (kind == 1 ? 100 : 400);
        item_ready_percent = pick(30, 100);
        ar_ready_percent = pick(30, 100);
        r_gap_percent = pick(0, 50);
      end
      wait_ranges(n + 1, 100000);
    end
    if (busy) begin
      $display("ERROR: busy after every range ended");
      errors++;
    end

    // Full list buffers: long bags of 5-byte indices and a long offset list behind a slow consumer
    @(negedge clk);
    latency_min = 2;
    latency_max = 40;
    ar_ready_percent = 100;
    r_gap_percent = 0;
    item_ready_percent = 15;
    for (int n = 0; n < 3; n++) begin
      build_range(24, FAULT_NONE, 48, 5);
    end
    build_range(700, FAULT_NONE, 1, 0);
    wait_ranges(ranges + 4, 200000);

    // Sustained rate: bags of 16 rows, 3-byte indices, 400-cycle list latency, no back-pressure
    @(negedge clk);
    latency_min = 400;
    latency_max = 400;
    ar_ready_percent = 100;
    r_gap_percent = 0;
    item_ready_percent = 100;
    error_percent = 0;
    build_range(96, FAULT_NONE, 16, 3);
    rows_seen = 0;
    range_rows = 0;
    first_row_cycle = -1;
    wait_ranges(ranges + 5, 100000);
    cycles_per_row = real'(last_row_cycle - first_row_cycle) / real'(range_rows - 1);
    $display("FIGURE walker_cycles_per_row %0.2f (%0d rows, 400-cycle list latency)", cycles_per_row, range_rows);
    if (cycles_per_row > 8.0) begin
      $display("ERROR: %0.2f cycles per row, above 8", cycles_per_row);
      errors++;
    end

    $display("walker: %0d ranges, %0d with err, %0d list reads, %0d list beats, at most %0d beats outstanding, %0d beats held",
             out_range, ends_with_error, list_reads, list_beats, max_outstanding, r_held);
    if (errors == 0 && expected.size() == 0) begin
      $display("PASS sge_index_walker_tb");
    end else begin
      $display("FAIL sge_index_walker_tb: %0d errors, %0d items not seen", errors, expected.size());
      $fatal(1, "sge_index_walker_tb failed");
    end
    $finish;
  end

endmodule
