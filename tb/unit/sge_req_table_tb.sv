// Unit testbench of sge_req_table
module sge_req_table_tb;
  import sge_pkg::*;

  localparam int MAX_ITEMS = 16384;
  localparam int STREAMS = 5;

  // Stream numbers of the random generator
  localparam int RNG_ITEM = 0;
  localparam int RNG_AR = 1;
  localparam int RNG_R = 2;
  localparam int RNG_OUT = 3;
  localparam int RNG_LAT = 4;

  // Responder orders
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_OLDEST = 1;
  localparam int ORDER_PAIRS = 2;
  localparam int ORDER_DRIFT = 3;
  localparam int ORDER_BANK = 4;

  // Output ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HALF = 2;
  localparam int READY_RUNS = 3;
  localparam int READY_LATE = 4;

  logic              clk;
  logic              rst_n;
  logic              item_valid;
  logic              item_ready;
  item_t             item;
  logic              ar_valid;
  logic              ar_ready;
  logic [5:0]        ar_entry;
  logic [ADDR_W-1:0] ar_addr;
  logic              r_valid;
  logic              r_ready;
  logic [5:0]        r_entry;
  logic [DATA_W-1:0] r_data;
  logic [1:0]        r_resp;
  logic              r_last;
  logic              out_valid;
  logic              out_ready;
  beat_t             out_beat;
  logic              busy;

  sge_req_table dut (
    .clk(clk),
    .rst_n(rst_n),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item(item),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_entry(ar_entry),
    .ar_addr(ar_addr),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_entry(r_entry),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_beat(out_beat),
    .busy(busy)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Random generator: one xorshift stream per process, so that each simulator gives the same run for a seed
  logic [63:0] rng_state [STREAMS];

  function automatic int unsigned random32(input int stream);
    logic [63:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return random32(stream) % 100 < percent;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Row data: beat j of the row at address a
  function automatic logic [DATA_W-1:0] row_beat_data(input logic [ADDR_W-1:0] address, input int beat);
    logic [DATA_W-1:0] data;
    for (int word = 0; word < DATA_W / 32; word++) begin
      data[32 * word +: 32] = mix32(address[39:8] ^ mix32({address[7:0], 21'd0, beat[2:0]} + 32'(word)));
    end
    return data;
  endfunction

  // Run settings, changed between phases
  int cycle;
  int gen_target;
  int item_percent;
  int row_percent;
  int ar_percent;
  int order_mode;
  int latency_low;
  int latency_high;
  int gap_percent;
  int error_percent;
  int ready_mode;
  int ready_percent;
  int ready_release;
  int errors;

  // Item log, in allocation order
  item_t item_log [MAX_ITEMS];
  bit    row_error [MAX_ITEMS];
  int    gen_count;
  int    row_count;

  // Item driver
  always @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item <= '0;
    end else if (!item_valid || item_ready) begin
      if (gen_count < gen_target && chance(RNG_ITEM, item_percent)) begin
        item_t next_item;
        int pick;
        pick = random_range(RNG_ITEM, 0, 99);
        if (pick < row_percent) begin
          next_item.kind = ITEM_ROW;
        end else if (pick < row_percent + (100 - row_percent) / 2) begin
          next_item.kind = ITEM_EMPTY;
        end else begin
          next_item.kind = ITEM_END;
        end
        next_item.first = chance(RNG_ITEM, 50);
        next_item.last = chance(RNG_ITEM, 50);
        next_item.err = chance(RNG_ITEM, 5);
        next_item.trk = 2'(random32(RNG_ITEM));
        next_item.bag = 16'(random32(RNG_ITEM));
        next_item.row_addr = {8'(random32(RNG_ITEM)), 24'(random32(RNG_ITEM)), 8'h00};
        if (next_item.kind != ITEM_ROW) begin
          next_item.row_addr = '0;
        end
        item_log[gen_count] = next_item;
        row_error[gen_count] = 1'b0;
        gen_count = gen_count + 1;
        item_valid <= 1'b1;
        item <= next_item;
      end else begin
        item_valid <= 1'b0;
      end
    end
  end

  // Row read responder: bursts in AR order, each with its return time and error beat
  int          row_seq [$];
  int          burst_entry [$];
  int          burst_seq [64];
  int          burst_time [64];
  int          burst_beat [64];
  int          burst_error_beat [64];
  logic [1:0]  burst_error_code [64];
  int          current;
  int          current_beats;
  int          previous;
  int          ar_count;
  int          r_low_cycles;
  bit          r_measure;

  function automatic int pick_burst();
    int eligible [$];
    eligible = {};
    for (int index = 0; index < burst_entry.size(); index++) begin
      if (burst_time[burst_entry[index]] <= cycle) begin
        eligible.push_back(burst_entry[index]);
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    if (order_mode == ORDER_RANDOM) begin
      return eligible[random_range(RNG_R, 0, eligible.size() - 1)];
    end
    if (order_mode == ORDER_BANK) begin
      for (int index = 0; index < eligible.size(); index++) begin
        if (burst_beat[eligible[index]] % 2 == (cycle / 64) % 2) begin
          return eligible[index];
        end
      end
      return eligible[0];
    end
    if (order_mode == ORDER_OLDEST || eligible.size() == 1) begin
      return eligible[0];
    end
    if (eligible[0] == previous) begin
      return eligible[1];
    end
    return eligible[0];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_ready <= 1'b0;
    end else begin
      if (ar_valid && ar_ready) begin
        int seq;
        int entry;
        if (row_seq.size() == 0) begin
          $error("AR with no row item outstanding");
          errors = errors + 1;
        end else begin
          seq = row_seq.pop_front();
          if (ar_entry != 6'(seq) || ar_addr != item_log[seq].row_addr) begin
            $error("AR entry %0d address %h, expected entry %0d address %h", ar_entry, ar_addr, seq % 64,
                   item_log[seq].row_addr);
            errors = errors + 1;
          end
        end
        entry = int'(ar_entry);
        burst_entry.push_back(entry);
        burst_seq[entry] = seq;
        burst_time[entry] = cycle + random_range(RNG_LAT, latency_low, latency_high);
        burst_beat[entry] = 0;
        burst_error_beat[entry] = -1;
        if (chance(RNG_LAT, error_percent)) begin
          burst_error_beat[entry] = random_range(RNG_LAT, 0, 7);
          burst_error_code[entry] = 2'(random_range(RNG_LAT, 1, 3));
          row_error[seq] = 1'b1;
        end
        ar_count = ar_count + 1;
      end
      ar_ready <= chance(RNG_AR, ar_percent);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_entry <= '0;
      r_data <= '0;
      r_resp <= 2'b00;
      r_last <= 1'b0;
      current = -1;
      current_beats = 0;
      previous = -1;
    end else begin
      if (r_measure && !r_ready) begin
        r_low_cycles = r_low_cycles + 1;
      end
      if (r_valid && r_ready) begin
        int entry;
        entry = int'(r_entry);
        burst_beat[entry] = burst_beat[entry] + 1;
        current_beats = current_beats + 1;
        previous = entry;
        if (burst_beat[entry] == 8) begin
          for (int index = 0; index < burst_entry.size(); index++) begin
            if (burst_entry[index] == entry) begin
              burst_entry.delete(index);
              break;
            end
          end
          current = -1;
        end
      end
      if (!r_valid || r_ready) begin
        int entry;
        bit sticky;
        sticky = current >= 0 && (order_mode == ORDER_OLDEST || (order_mode == ORDER_PAIRS && current_beats % 2 == 1));
        if (sticky) begin
          entry = current;
        end else if (chance(RNG_R, gap_percent)) begin
          entry = -1;
        end else begin
          entry = pick_burst();
        end
        if (entry != current) begin
          current_beats = 0;
        end
        current = entry;
        if (entry >= 0) begin
          int seq;
          seq = burst_seq[entry];
          r_valid <= 1'b1;
          r_entry <= 6'(entry);
          r_data <= row_beat_data(item_log[seq].row_addr, burst_beat[entry]);
          r_resp <= burst_beat[entry] == burst_error_beat[entry] ? burst_error_code[entry] : 2'b00;
          r_last <= burst_beat[entry] == 7;
        end else begin
          r_valid <= 1'b0;
          r_entry <= 6'(random32(RNG_R));
          r_data <= {8{random32(RNG_R)}};
          r_resp <= 2'(random32(RNG_R));
          r_last <= 1'(random32(RNG_R));
        end
      end
    end
  end

  // Output back-pressure
  int run_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
      run_left = 0;
    end else begin
      case (ready_mode)
        READY_ALWAYS: begin
          out_ready <= 1'b1;
        end
        READY_RANDOM: begin
          out_ready <= chance(RNG_OUT, ready_percent);
        end
        READY_HALF: begin
          out_ready <= !out_ready;
        end
        READY_RUNS: begin
          if (run_left == 0) begin
            out_ready <= !out_ready;
            run_left = out_ready ? random_range(RNG_OUT, 1, 200) : random_range(RNG_OUT, 1, 60);
          end else begin
            run_left = run_left - 1;
          end
        end
        default: begin
          out_ready <= cycle >= ready_release;
        end
      endcase
    end
  end

  // Checker
  int    check_seq;
  int    check_beat;
  bit    held;
  beat_t held_beat;
  int    measure_first;
  int    measure_last;
  int    row_first_cycle [MAX_ITEMS];
  int    last_progress;
  int    accept_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      held = 1'b0;
    end else begin
      if (held && (!out_valid || out_beat != held_beat)) begin
        $error("out_beat changed while out_ready was low");
        errors = errors + 1;
      end
      held = out_valid && !out_ready;
      held_beat = out_beat;
      if (out_valid && out_ready) begin
        item_t expected_item;
        beat_t expected;
        last_progress = cycle;
        if (check_seq >= accept_count) begin
          $error("beat retired with no item outstanding");
          errors = errors + 1;
        end
        expected_item = item_log[check_seq];
        expected.kind = expected_item.kind;
        expected.first = expected_item.first;
        expected.last = expected_item.last;
        expected.err = expected_item.err || row_error[check_seq];
        expected.trk = expected_item.trk;
        expected.bag = expected_item.bag;
        expected.beat = 3'(check_beat);
        if (expected_item.kind == ITEM_ROW) begin
          expected.data = row_beat_data(expected_item.row_addr, check_beat);
        end else begin
          expected.data = '0;
        end
        if (out_beat !== expected) begin
          $error("item %0d beat %0d: kind %0d beat %0d err %0b bag %h data %h, expected kind %0d err %0b bag %h data %h",
                 check_seq, check_beat, out_beat.kind, out_beat.beat, out_beat.err, out_beat.bag, out_beat.data,
                 expected.kind, expected.err, expected.bag, expected.data);
          errors = errors + 1;
        end
        if (check_beat == 0) begin
          row_first_cycle[check_seq] = cycle;
        end
        if (expected_item.kind == ITEM_ROW && check_beat < 7) begin
          check_beat = check_beat + 1;
        end else begin
          check_beat = 0;
          check_seq = check_seq + 1;
        end
      end
      if (check_seq < accept_count && !busy) begin
        $error("busy low with item %0d outstanding", check_seq);
        errors = errors + 1;
      end

      // Items taken at this edge, and the row items among them for the AR check
      if (item_valid && item_ready) begin
        if (item.kind == ITEM_ROW) begin
          row_seq.push_back(accept_count);
        end
        accept_count = accept_count + 1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Phase control
  task automatic run_phase(input string name, input int items);
    int start_cycle;
    int start_rows;
    start_rows = ar_count;
    start_cycle = cycle;
    last_progress = cycle;
    gen_target = gen_count + items;
    while (check_seq < gen_target || busy) begin
      @(posedge clk);
      if (cycle - last_progress > 20000) begin
        $error("%s: no beat retired for 20000 cycles, item %0d of %0d", name, check_seq, gen_target);
        errors = errors + 1;
        $finish;
      end
    end
    repeat (4) @(posedge clk);
    $display("phase %s: items %0d, rows %0d, cycles %0d, errors %0d", name, items, ar_count - start_rows,
             cycle - start_cycle, errors);
  endtask

  task automatic check_rate(input string name, input int first, input int last);
    int span;
    real rate;
    span = row_first_cycle[last] - row_first_cycle[first];
    rate = real'(span) / real'(last - first);
    $display("phase %s: cycles_per_row %0.3f over items %0d to %0d, r_ready low %0d cycles", name, rate, first, last,
             r_low_cycles);
    if (span != 8 * (last - first)) begin
      $error("%s: %0d cycles for %0d rows, expected %0d", name, span, last - first, 8 * (last - first));
      errors = errors + 1;
    end
  endtask

  task automatic set_random(input int lat_high);
    item_percent = 80;
    row_percent = 80;
    ar_percent = 80;
    order_mode = ORDER_RANDOM;
    latency_low = 1;
    latency_high = lat_high;
    gap_percent = 20;
    error_percent = 3;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
  endtask

  task automatic set_full_rate(input int order);
    item_percent = 100;
    row_percent = 100;
    ar_percent = 100;
    order_mode = order;
    latency_low = 100;
    latency_high = 100;
    gap_percent = 0;
    error_percent = 0;
    ready_mode = READY_ALWAYS;
  endtask

  initial begin
    longint unsigned seed;
    int base;
    int rows;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      rng_state[stream] = 64'h9E37_79B9_7F4A_7C15 * (seed + 64'(stream) + 1);
    end

    cycle = 0;
    errors = 0;
    gen_count = 0;
    gen_target = 0;
    check_seq = 0;
    accept_count = 0;
    check_beat = 0;
    ar_count = 0;
    r_low_cycles = 0;
    r_measure = 1'b0;
    ready_release = 0;
    set_random(400);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Random traffic: latency 1 to 400 cycles, any interleave, gaps, errors, random back-pressure
    run_phase("random", 2500);

    // Adder at 8 lanes: ready every other cycle
    set_random(400);
    ready_mode = READY_HALF;
    run_phase("half_ready", 600);

    // Long stalls on AR and on the output
    set_random(400);
    ready_mode = READY_RUNS;
    ar_percent = 20;
    run_phase("stalls", 600);

    // Any interleave at full rate while the reader runs: write buffers fill and R is held
    set_full_rate(ORDER_RANDOM);
    latency_low = 1;
    latency_high = 100;
    r_low_cycles = 0;
    r_measure = 1'b1;
    run_phase("crowd", 1500);
    r_measure = 1'b0;
    $display("phase crowd: r_ready low %0d cycles", r_low_cycles);

    // Beats of one bank first, with gaps: each write buffer in turn runs full
    set_random(100);
    order_mode = ORDER_BANK;
    gap_percent = 30;
    ready_mode = READY_ALWAYS;
    item_percent = 100;
    row_percent = 100;
    ar_percent = 100;
    run_phase("one_bank", 800);

    // Two entries interleaved beat by beat: writes meet the reader on one bank
    set_random(60);
    order_mode = ORDER_DRIFT;
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    item_percent = 100;
    row_percent = 100;
    run_phase("drift", 600);

    // Full rate, bursts in order
    set_full_rate(ORDER_OLDEST);
    base = gen_count;
    rows = 1200;
    r_low_cycles = 0;
    r_measure = 1'b1;
    run_phase("full_rate", rows);
    r_measure = 1'b0;
    check_rate("full_rate", base + 200, base + rows - 100);
    if (r_low_cycles != 0) begin
      $error("full_rate: r_ready low for %0d cycles", r_low_cycles);
      errors = errors + 1;
    end

    // Full rate, bursts interleaved by pairs of beats among the two oldest
    set_full_rate(ORDER_PAIRS);
    base = gen_count;
    r_low_cycles = 0;
    r_measure = 1'b1;
    run_phase("full_pairs", rows);
    r_measure = 1'b0;
    check_rate("full_pairs", base + 200, base + rows - 100);
    if (r_low_cycles != 0) begin
      $error("full_pairs: r_ready low for %0d cycles", r_low_cycles);
      errors = errors + 1;
    end

    // A full table of complete rows read out back to back
    set_full_rate(ORDER_RANDOM);
    latency_low = 1;
    latency_high = 400;
    ready_mode = READY_LATE;
    ready_release = cycle + 2000;
    base = gen_count;
    run_phase("full_table", 64);
    check_rate("full_table", base, base + 63);

    if (errors == 0) begin
      $display("PASS sge_req_table_tb seed %0d items %0d rows %0d cycles %0d", seed, gen_count, ar_count, cycle);
    end else begin
      $error("FAIL sge_req_table_tb seed %0d errors %0d", seed, errors);
    end
    $finish;
  end

endmodule
