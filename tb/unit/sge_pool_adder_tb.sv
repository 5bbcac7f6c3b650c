// Unit testbench of sge_pool_adder, checked beat by beat against an exact FP32 reference
module sge_pool_adder_tb import sge_pkg::*; #(
  parameter int LANES_P = 16
);

  // Value mixes of a bag
  localparam int MODE_NORMAL = 0;
  localparam int MODE_TIE = 1;
  localparam int MODE_TINY = 2;
  localparam int MODE_HUGE = 3;
  localparam int MODE_CANCEL = 4;
  localparam int MODE_SPECIAL = 5;
  localparam int MODES = 6;

  // Result ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  localparam longint TIMEOUT_CYCLES = 400000;

  logic    clk = 1'b0;
  logic    rst_n = 1'b0;
  logic    in_valid = 1'b0;
  logic    in_ready;
  beat_t   in_beat = '0;
  logic    res_valid;
  logic    res_ready = 1'b0;
  result_t res;
  logic    busy;

  always #1 clk = !clk;

  sge_pool_adder #(
    .LANES_P(LANES_P)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_beat(in_beat),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res(res),
    .busy(busy)
  );

  // Reference FP32 addition: exact sum in units of 2^-149, then one rounding
  int ties_seen = 0;
  int flushes_seen = 0;
  int overflows_seen = 0;
  int nans_seen = 0;
  int cancels_seen = 0;
  int negative_zeros_seen = 0;

  function automatic logic [31:0] fadd_ref(input logic [31:0] a, input logic [31:0] b);
    logic         a_sign;
    logic         b_sign;
    int           a_exponent;
    int           b_exponent;
    logic [279:0] a_magnitude;
    logic [279:0] b_magnitude;
    logic [279:0] magnitude;
    logic [279:0] remainder;
    logic [279:0] half;
    logic         sign;
    int           top;
    int           shift;
    int           exponent;
    logic [24:0]  mantissa;

    a_sign = a[31];
    b_sign = b[31];
    a_exponent = int'(a[30:23]);
    b_exponent = int'(b[30:23]);

    if (((a_exponent == 255) && (a[22:0] != 0)) || ((b_exponent == 255) && (b[22:0] != 0))) begin
      nans_seen++;
      return 32'h7FC0_0000;
    end
    if ((a_exponent == 255) && (b_exponent == 255)) begin
      if (a_sign != b_sign) begin
        nans_seen++;
        return 32'h7FC0_0000;
      end
      return a;
    end
    if (a_exponent == 255) begin
      return a;
    end
    if (b_exponent == 255) begin
      return b;
    end

    // Subnormal inputs read as zero
    a_magnitude = (a_exponent == 0) ? '0 : (280'({1'b1, a[22:0]}) << (a_exponent - 1));
    b_magnitude = (b_exponent == 0) ? '0 : (280'({1'b1, b[22:0]}) << (b_exponent - 1));

    if (a_sign == b_sign) begin
      magnitude = a_magnitude + b_magnitude;
      sign = a_sign;
    end else if (a_magnitude >= b_magnitude) begin
      magnitude = a_magnitude - b_magnitude;
      sign = a_sign;
    end else begin
      magnitude = b_magnitude - a_magnitude;
      sign = b_sign;
    end

    if (magnitude == 0) begin
      if (a_sign != b_sign) begin
        cancels_seen++;
      end
      if (a_sign && b_sign) begin
        negative_zeros_seen++;
      end
      return {a_sign && b_sign, 31'd0};
    end

    top = ((a_exponent > b_exponent) ? a_exponent : b_exponent) + 23;
    while (!magnitude[top]) begin
      top--;
    end

    // Below 2^-126: flushed to zero of the sign
    if (top < 23) begin
      flushes_seen++;
      if (sign) begin
        negative_zeros_seen++;
      end
      return {sign, 31'd0};
    end

    exponent = top - 22;
    shift = top - 23;
    mantissa = 25'(magnitude >> shift);
    if (shift > 0) begin
      remainder = magnitude & ((280'd1 << shift) - 280'd1);
      half = 280'd1 << (shift - 1);
      if (remainder == half) begin
        ties_seen++;
      end
      if ((remainder > half) || ((remainder == half) && mantissa[0])) begin
        mantissa = mantissa + 25'd1;
      end
    end
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end

    if (exponent >= 255) begin
      overflows_seen++;
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, 8'(exponent), mantissa[22:0]};
  endfunction

  // BF16 values
  function automatic logic [15:0] special_value();
    logic [15:0] specials [14];

    specials = '{16'h7FC0, 16'h7F81, 16'hFFC1, 16'h7F80, 16'hFF80, 16'h0000, 16'h8000,
                 16'h0001, 16'h807F, 16'h0080, 16'h8080, 16'h7F7F, 16'hFF7F, 16'h0040};
    return specials[$urandom_range(0, 13)];
  endfunction

  function automatic logic [15:0] normal_value(input int spread);
    logic [7:0] exponent;

    exponent = 8'(127 - spread + $urandom_range(0, 2 * spread));
    return {1'($urandom), exponent, 7'($urandom)};
  endfunction

  function automatic logic [15:0] tie_value();
    // Steps of 2^-25, 2^-24, 1.5 x 2^-24 and 2^-23 against a sum near 1.0
    logic [15:0] steps [4];

    steps = '{16'h3300, 16'h3380, 16'h33C0, 16'h3400};
    return steps[$urandom_range(0, 3)] | {1'($urandom), 15'd0};
  endfunction

  function automatic logic [15:0] pick_value(input int mode, input int row, input logic [15:0] previous);
    int choice;

    choice = $urandom_range(0, 999);
    case (mode)
      MODE_TIE: begin
        if (row == 0) begin
          return {1'b0, 8'd127, 7'($urandom)};
        end
        if (choice < 850) begin
          return tie_value();
        end
        return {1'($urandom), 8'd127, 7'($urandom)};
      end
      MODE_TINY: begin
        if (choice < 700) begin
          return {1'($urandom), 8'($urandom_range(1, 3)), 7'($urandom)};
        end
        if (choice < 800) begin
          return {1'($urandom), 15'd0};
        end
        return {1'($urandom), 8'd0, 7'($urandom_range(1, 127))};
      end
      MODE_HUGE: begin
        if (choice < 960) begin
          return {1'($urandom), 8'($urandom_range(250, 254)), 7'($urandom)};
        end
        if (choice < 990) begin
          return {1'($urandom), 8'hFF, 7'd0};
        end
        return {1'($urandom), 8'hFF, 7'($urandom_range(1, 127))};
      end
      MODE_CANCEL: begin
        if ((row % 2 == 1) && (choice < 700)) begin
          return previous ^ 16'h8000;
        end
        return normal_value(6);
      end
      MODE_SPECIAL: begin
        if (choice < 300) begin
          return special_value();
        end
        return normal_value(12);
      end
      default: begin
        if (choice < 5) begin
          return special_value();
        end
        return normal_value(12);
      end
    endcase
  endfunction

  // Stimulus and expected results
  beat_t   stimulus [$];
  int      stimulus_due [$];
  result_t expected [$];
  int      next_bag = 0;

  task automatic push_beat(input beat_t beat, input int due);
    stimulus.push_back(beat);
    stimulus_due.push_back(due);
  endtask

  // One bag of rows; an unfinished bag has no last row and gives no result. Returns 1 if a row had an error.
  task automatic add_bag(input int rows, input int mode, input logic [TRK_W-1:0] trk, input bit finish,
                         input int err_percent, output bit bag_err);
    logic [31:0]  sums [128];
    logic [15:0]  values [128];
    logic [BAG_W-1:0] bag;
    beat_t        beat;
    result_t      result;
    int           err_beat;

    bag = BAG_W'(next_bag);
    next_bag++;
    bag_err = 1'b0;
    for (int e = 0; e < 128; e++) begin
      sums[e] = 32'd0;
      values[e] = 16'd0;
    end

    for (int r = 0; r < rows; r++) begin
      for (int e = 0; e < 128; e++) begin
        values[e] = pick_value(mode, r, values[e]);
        sums[e] = fadd_ref(sums[e], {values[e], 16'h0000});
      end

      err_beat = ($urandom_range(0, 99) < err_percent) ? $urandom_range(0, 7) : -1;
      for (int j = 0; j < 8; j++) begin
        beat = '0;
        beat.kind = ITEM_ROW;
        beat.first = r == 0;
        beat.last = finish && (r == rows - 1);
        beat.err = j == err_beat;
        beat.trk = trk;
        beat.bag = bag;
        beat.beat = 3'(j);
        for (int l = 0; l < 16; l++) begin
          beat.data[16 * l +: 16] = values[16 * j + l];
        end
        bag_err = bag_err || beat.err;
        push_beat(beat, (beat.last && (j == 7)) ? 16 : 0);
      end
    end

    if (finish) begin
      for (int k = 0; k < 16; k++) begin
        result = '0;
        result.err = bag_err;
        result.trk = trk;
        result.bag = bag;
        result.beat = 4'(k);
        for (int e = 0; e < 8; e++) begin
          result.data[32 * e +: 32] = sums[8 * k + e];
        end
        expected.push_back(result);
      end
    end
  endtask

  // One range: its bags (0 rows = empty bag), an optional open bag cut by a list error, and its end
  task automatic add_range(input logic [TRK_W-1:0] trk, input int bag_rows [$], input int mode, input int err_percent,
                           input int open_rows, input bit end_err);
    beat_t   beat;
    result_t result;
    bit      range_err;
    bit      bag_err;
    int      bag_mode;

    range_err = end_err;
    foreach (bag_rows[i]) begin
      bag_mode = (mode < 0) ? $urandom_range(0, MODES - 1) : mode;
      if (bag_rows[i] == 0) begin
        beat = '0;
        beat.kind = ITEM_EMPTY;
        beat.first = 1'b1;
        beat.last = 1'b1;
        beat.trk = trk;
        beat.bag = BAG_W'(next_bag);
        push_beat(beat, 16);
        for (int k = 0; k < 16; k++) begin
          result = '0;
          result.trk = trk;
          result.bag = BAG_W'(next_bag);
          result.beat = 4'(k);
          expected.push_back(result);
        end
        next_bag++;
      end else begin
        add_bag(bag_rows[i], bag_mode, trk, 1'b1, err_percent, bag_err);
        range_err = range_err || bag_err;
      end
    end

    if (open_rows > 0) begin
      add_bag(open_rows, MODE_NORMAL, trk, 1'b0, err_percent, bag_err);
      range_err = range_err || bag_err;
    end

    beat = '0;
    beat.kind = ITEM_END;
    beat.err = end_err;
    beat.trk = trk;
    push_beat(beat, 1);

    result = '0;
    result.token = 1'b1;
    result.err = range_err;
    result.trk = trk;
    result.bag = BAG_W'(bag_rows.size());
    result.data = DATA_W'(end_err);
    expected.push_back(result);
  endtask

  // Cycle count and test knobs
  longint cycle = 0;
  int     gap_percent = 0;
  int     ready_mode = READY_ALWAYS;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $fatal(1, "timeout at cycle %0d: %0d beats to send, %0d results due", cycle, stimulus.size(), expected.size());
    end
  end

  // Input driver
  int     due_results = 0;
  int     row_beats_taken = 0;
  longint first_row_cycle = -1;
  longint last_row_cycle = -1;
  int     slot_waits = 0;
  int     end_waits = 0;
  int     input_waits = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((due_results > 0) && !busy) begin
        errors++;
        $display("ERROR cycle %0d: busy low with %0d result beats due", cycle, due_results);
      end

      if (in_valid && in_ready) begin
        due_results = due_results + stimulus_due[0];
        if (in_beat.kind == ITEM_ROW) begin
          row_beats_taken++;
          if (first_row_cycle < 0) begin
            first_row_cycle = cycle;
          end
          last_row_cycle = cycle;
        end
        void'(stimulus.pop_front());
        void'(stimulus_due.pop_front());
      end

      if (in_valid && !in_ready) begin
        input_waits++;
        if ((in_beat.kind == ITEM_EMPTY)
            || ((in_beat.kind == ITEM_ROW) && in_beat.first && (in_beat.beat == 3'd0))) begin
          slot_waits++;
        end
        if (in_beat.kind == ITEM_END) begin
          end_waits++;
        end
      end

      // A refused beat stays on the port
      if (!(in_valid && !in_ready)) begin
        if ((stimulus.size() > 0) && ($urandom_range(0, 99) >= gap_percent)) begin
          in_valid <= 1'b1;
          in_beat <= stimulus[0];
        end else begin
          in_valid <= 1'b0;
          in_beat <= '0;
        end
      end
    end
  end

  // Result ready
  // Stall pattern: low for 100 to 300 cycles, then high for 20 to 120
  int ready_left = 0;
  logic ready_high = 1'b1;

  always @(posedge clk) begin
    case (ready_mode)
      READY_RANDOM: begin
        res_ready <= $urandom_range(0, 99) < 60;
      end
      READY_STALLS: begin
        if (ready_left == 0) begin
          ready_high = !ready_high;
          ready_left = ready_high ? $urandom_range(20, 120) : $urandom_range(100, 300);
        end else begin
          ready_left--;
        end
        res_ready <= ready_high;
      end
      default: begin
        res_ready <= 1'b1;
      end
    endcase
  end

  // Result monitor
  result_t previous_res;
  logic    previous_valid = 1'b0;
  logic    previous_ready = 1'b0;
  int      results_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      // A refused beat holds, and a started bag sends its next beat at once
      if (previous_valid && !previous_ready && (!res_valid || (res !== previous_res))) begin
        errors++;
        $display("ERROR cycle %0d: result beat changed before it was taken", cycle);
      end
      if (previous_valid && previous_ready && !previous_res.token && (previous_res.beat != 4'd15) && !res_valid) begin
        errors++;
        $display("ERROR cycle %0d: gap inside bag %0d after beat %0d", cycle, previous_res.bag, previous_res.beat);
      end

      if (res_valid && res_ready) begin
        results_seen++;
        due_results = due_results - 1;
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: unexpected result token %0b bag %0d beat %0d", cycle, res.token, res.bag,
                   res.beat);
        end else begin
          if (res !== expected[0]) begin
            errors++;
            if (errors < 20) begin
              $display("ERROR cycle %0d: result token %0b err %0b trk %0d bag %0d beat %0d", cycle, res.token,
                       res.err, res.trk, res.bag, res.beat);
              $display("  expected token %0b err %0b trk %0d bag %0d beat %0d", expected[0].token, expected[0].err,
                       expected[0].trk, expected[0].bag, expected[0].beat);
              for (int e = 0; e < 8; e++) begin
                if (res.data[32 * e +: 32] !== expected[0].data[32 * e +: 32]) begin
                  $display("  element %0d: %h, expected %h", 8 * res.beat + e, res.data[32 * e +: 32],
                           expected[0].data[32 * e +: 32]);
                end
              end
            end
          end
          void'(expected.pop_front());
        end
      end

      previous_res <= res;
      previous_valid <= res_valid;
      previous_ready <= res_ready;
    end
  end

  // Run everything queued, then wait for the adder to empty
  task automatic run_queued(input string name);
    int rows;
    int waits;

    rows = 0;
    foreach (stimulus[i]) begin
      if ((stimulus[i].kind == ITEM_ROW) && (stimulus[i].beat == 3'd0)) begin
        rows++;
      end
    end

    row_beats_taken = 0;
    first_row_cycle = -1;
    last_row_cycle = -1;
    input_waits = 0;

    while ((stimulus.size() != 0) || (expected.size() != 0)) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    if (busy) begin
      errors++;
      $display("ERROR %s: busy still high after the last result", name);
    end
    $display("%s: %0d rows, %0d cycles from the first row beat to the last, %0d input waits, %0d results so far",
             name, rows, last_row_cycle - first_row_cycle, input_waits, results_seen);
  endtask

  // Full-rate bags: row beats must follow each other every 16 / LANES_P cycles
  task automatic run_full_rate(input string name, input int bags, input int rows, input int mode);
    int bag_rows [$];
    int beats;
    int span;
    int hundredths;

    bag_rows = {};
    for (int i = 0; i < bags; i++) begin
      bag_rows.push_back(rows);
    end
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    add_range(2'd0, bag_rows, mode, 0, 0, 1'b0);
    run_queued(name);

    beats = 8 * bags * rows;
    span = int'(last_row_cycle - first_row_cycle);
    hundredths = span * 800 / (beats - 1);
    $display("FIGURE %s_cycles_per_row %0d.%02d", name, hundredths / 100, hundredths % 100);
    if (span != (beats - 1) * (16 / LANES_P)) begin
      errors++;
      $display("ERROR %s: %0d cycles between the first and last of %0d row beats", name, span, beats);
    end
  endtask

  // Random ranges
  task automatic run_mixed(input string name, input int ranges, input int mode, input int err_percent,
                           input int gap, input int ready);
    int bag_rows [$];
    int sizes [8];
    int open_rows;
    bit end_err;

    sizes = '{0, 1, 2, 3, 5, 8, 16, 1};
    gap_percent = gap;
    ready_mode = ready;
    for (int i = 0; i < ranges; i++) begin
      bag_rows = {};
      for (int b = $urandom_range(0, 5); b > 0; b--) begin
        bag_rows.push_back(sizes[$urandom_range(0, 7)]);
      end
      end_err = $urandom_range(0, 99) < 20;
      open_rows = (end_err && ($urandom_range(0, 1) == 1)) ? $urandom_range(1, 3) : 0;
      add_range(2'($urandom), bag_rows, mode, err_percent, open_rows, end_err);
    end
    run_queued(name);
  endtask

  initial begin
    int bag_rows [$];

    $display("sge_pool_adder_tb: LANES_P %0d", LANES_P);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Throughput at full rate
    run_full_rate("rows16", 24, 16, MODE_NORMAL);
    run_full_rate("rows8", 16, 8, MODE_NORMAL);
    run_full_rate("rows64", 3, 64, MODE_NORMAL);

    // One-row bags: the chain limits the rate and the slots push back
    bag_rows = {};
    for (int i = 0; i < 40; i++) begin
      bag_rows.push_back(1);
    end
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    add_range(2'd1, bag_rows, MODE_SPECIAL, 0, 0, 1'b0);
    run_queued("rows1");

    // Special values, each mix in its own bags
    for (int mode = 0; mode < MODES; mode++) begin
      bag_rows = '{16, 5, 24};
      add_range(2'(mode), bag_rows, mode, 0, 0, 1'b0);
    end
    run_queued("values");

    // Random ranges with empty bags, row errors and list errors, under back-pressure
    run_mixed("mixed", 25, -1, 10, 20, READY_RANDOM);
    run_mixed("stalls", 25, -1, 10, 0, READY_STALLS);

    // Range ends alone pile up behind a stalled chain
    ready_mode = READY_STALLS;
    gap_percent = 0;
    for (int i = 0; i < 12; i++) begin
      bag_rows = {};
      add_range(2'(i), bag_rows, MODE_NORMAL, 0, (i % 3 == 0) ? 2 : 0, 1'b1);
    end
    bag_rows = '{0, 1, 0};
    add_range(2'd3, bag_rows, MODE_NORMAL, 0, 0, 1'b0);
    run_queued("ends");

    $display("coverage: ties %0d, flushes %0d, overflows %0d, NaNs %0d, cancellations %0d, negative zeros %0d",
             ties_seen, flushes_seen, overflows_seen, nans_seen, cancels_seen, negative_zeros_seen);
    $display("coverage: %0d waits for a slot, %0d range ends held back", slot_waits, end_waits);
    if ((ties_seen == 0) || (flushes_seen == 0) || (overflows_seen == 0) || (nans_seen == 0) || (cancels_seen == 0)
        || (negative_zeros_seen == 0) || (slot_waits == 0) || (end_waits == 0)) begin
      errors++;
      $display("ERROR: a listed case was never reached");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d result beats checked in %0d cycles", results_seen, cycle);
    $finish;
  end

endmodule
