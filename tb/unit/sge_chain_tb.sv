// Slice chain unit testbench

module sge_chain_tb;
  import sge_pkg::*;

  localparam int SOURCE_OWN = 0;
  localparam int SOURCE_OUTER = 1;

  logic    clk = 1'b0;
  logic    rst_n;
  logic    wk_in_valid = 1'b0;
  logic    wk_in_ready;
  work_t   wk_in;
  logic    wk_out_valid;
  logic    wk_out_ready = 1'b0;
  work_t   wk_out;
  logic    wk_own_valid;
  logic    wk_own_ready = 1'b0;
  work_t   wk_own;
  logic    rs_in_valid = 1'b0;
  logic    rs_in_ready;
  result_t rs_in;
  logic    rs_own_valid = 1'b0;
  logic    rs_own_ready;
  result_t rs_own;
  logic    rs_out_valid;
  logic    rs_out_ready = 1'b0;
  result_t rs_out;
  logic    chain_busy;

  always #1 clk = !clk;

  sge_chain dut (
    .clk(clk),
    .rst_n(rst_n),
    .wk_in_valid(wk_in_valid),
    .wk_in_ready(wk_in_ready),
    .wk_in(wk_in),
    .wk_out_valid(wk_out_valid),
    .wk_out_ready(wk_out_ready),
    .wk_out(wk_out),
    .wk_own_valid(wk_own_valid),
    .wk_own_ready(wk_own_ready),
    .wk_own(wk_own),
    .rs_in_valid(rs_in_valid),
    .rs_in_ready(rs_in_ready),
    .rs_in(rs_in),
    .rs_own_valid(rs_own_valid),
    .rs_own_ready(rs_own_ready),
    .rs_own(rs_own),
    .rs_out_valid(rs_out_valid),
    .rs_out_ready(rs_out_ready),
    .rs_out(rs_out),
    .chain_busy(chain_busy)
  );

  // Stimulus and expected streams
  work_t   work_source [$];
  work_t   own_expected [$];
  work_t   out_expected [$];
  result_t result_source [2][$];
  int      beats_queued [2];

  // Settings
  int      in_valid_percent = 70;
  int      ready_percent = 70;

  // State
  longint  cycle = 0;
  int      errors = 0;
  int      held = 0;
  int      next_sequence [2];
  int      unit_source = -1;
  int      unit_bag = 0;
  int      unit_beat = 0;
  int      last_unit_source = -1;
  bit      check_alternation = 1'b0;
  int      units_out [2];
  int      alternations = 0;
  int      beats_out = 0;
  int      works_out = 0;

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Source and beat_number number ride in the top data bits so that every beat can be traced
  function automatic void queue_unit(int source);
    bit token = pick(1, 100) <= 15;
    logic [15:0] bag = 16'($urandom);
    logic [1:0] trk = 2'($urandom);
    logic err = pick(1, 100) <= 10;
    int beats = token ? 1 : 16;
    for (int k = 0; k < beats; k++) begin
      result_t beat;
      beat.token = token;
      beat.err = err;
      beat.trk = trk;
      beat.bag = bag;
      beat.beat = token ? 4'd0 : 4'(k);
      beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat.data[255] = 1'(source);
      beat.data[254:224] = 31'(beats_queued[source]);
      beats_queued[source]++;
      result_source[source].push_back(beat);
    end
  endfunction

  function automatic void queue_work();
    work_t entry;
    entry = {$urandom, $urandom, $urandom, $urandom, $urandom};
    work_source.push_back(entry);
    if (entry.hops == 2'd0) begin
      own_expected.push_back(entry);
    end else begin
      entry.hops = entry.hops - 2'd1;
      out_expected.push_back(entry);
    end
  endfunction

  task automatic check_result();
    automatic int source = int'(rs_out.data[255]);
    automatic int beat_number = int'(rs_out.data[254:224]);
    if (beat_number != next_sequence[source]) begin
      $display("ERROR %0d: source %0d beat %0d out of order, expected %0d", cycle, source, beat_number,
               next_sequence[source]);
      errors++;
    end
    next_sequence[source] = beat_number + 1;
    if (unit_source >= 0) begin
      if (source != unit_source || rs_out.token || rs_out.bag != 16'(unit_bag) || int'(rs_out.beat) != unit_beat + 1) begin
        $display("ERROR %0d: bag %0d of source %0d broken by source %0d bag %0d beat %0d token %0d", cycle,
                 unit_bag, unit_source, source, rs_out.bag, rs_out.beat, rs_out.token);
        errors++;
      end
      unit_beat = int'(rs_out.beat);
      if (rs_out.beat == 4'd15) begin
        unit_source = -1;
      end
    end else begin
      if (!rs_out.token && rs_out.beat != 4'd0) begin
        $display("ERROR %0d: unit starts at beat %0d", cycle, rs_out.beat);
        errors++;
      end
      if (check_alternation && source == last_unit_source) begin
        $display("ERROR %0d: source %0d served twice in a row while both wait", cycle, source);
        errors++;
      end
      if (last_unit_source >= 0 && source != last_unit_source) begin
        alternations++;
      end
      last_unit_source = source;
      units_out[source]++;
      if (!rs_out.token) begin
        unit_source = source;
        unit_bag = int'(rs_out.bag);
        unit_beat = 0;
      end
    end
    beats_out++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin

      // Register occupancy
      if (chain_busy != (held != 0)) begin
        $display("ERROR %0d: chain_busy %0d with %0d transfers held", cycle, chain_busy, held);
        errors++;
      end

      // Inputs taken
      if (wk_in_valid && wk_in_ready) begin
        void'(work_source.pop_front());
        held++;
      end
      if (rs_in_valid && rs_in_ready) begin
        void'(result_source[SOURCE_OUTER].pop_front());
        held++;
      end
      if (rs_own_valid && rs_own_ready) begin
        void'(result_source[SOURCE_OWN].pop_front());
        held++;
      end

      // Outputs
      if (wk_own_valid && wk_own_ready) begin
        if (own_expected.size() == 0 || wk_own != own_expected[0]) begin
          $display("ERROR %0d: own work does not match", cycle);
          errors++;
        end else begin
          void'(own_expected.pop_front());
        end
        held--;
        works_out++;
      end
      if (wk_out_valid && wk_out_ready) begin
        if (out_expected.size() == 0 || wk_out != out_expected[0]) begin
          $display("ERROR %0d: forwarded work does not match", cycle);
          errors++;
        end else begin
          void'(out_expected.pop_front());
        end
        held--;
        works_out++;
      end
      if (rs_out_valid && rs_out_ready) begin
        check_result();
        held--;
      end

      // Drive; a source holds its beat until it is taken, and may pause held a bag
      if (!wk_in_valid || wk_in_ready || work_source.size() == 0) begin
        wk_in_valid <= work_source.size() > 0 && pick(1, 100) <= in_valid_percent;
      end
      if (work_source.size() > 0) begin
        wk_in <= work_source[0];
      end
      if (!rs_in_valid || rs_in_ready) begin
        rs_in_valid <= result_source[SOURCE_OUTER].size() > 0 && pick(1, 100) <= in_valid_percent;
      end
      if (result_source[SOURCE_OUTER].size() > 0) begin
        rs_in <= result_source[SOURCE_OUTER][0];
      end
      if (!rs_own_valid || rs_own_ready) begin
        rs_own_valid <= result_source[SOURCE_OWN].size() > 0 && pick(1, 100) <= in_valid_percent;
      end
      if (result_source[SOURCE_OWN].size() > 0) begin
        rs_own <= result_source[SOURCE_OWN][0];
      end
      wk_own_ready <= pick(1, 100) <= ready_percent;
      wk_out_ready <= pick(1, 100) <= ready_percent;
      rs_out_ready <= pick(1, 100) <= ready_percent;
    end
  end

  task automatic wait_empty(longint limit);
    automatic longint stop_cycle = cycle + limit;
    while ((work_source.size() > 0 || result_source[0].size() > 0 || result_source[1].size() > 0 || held != 0)
           && cycle < stop_cycle) begin
      @(negedge clk);
    end
    if (held != 0 || work_source.size() > 0) begin
      $display("ERROR: timeout with %0d transfers held", held);
      errors++;
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Random traffic and back-pressure
    for (int phase = 0; phase < 6; phase++) begin
      in_valid_percent = pick(20, 100);
      ready_percent = pick(20, 100);
      for (int n = 0; n < 100; n++) begin
        queue_work();
      end
      for (int n = 0; n < 40; n++) begin
        queue_unit(pick(0, 1));
      end
      wait_empty(50000);
    end

    // Both sources always waiting: units must alternate
    in_valid_percent = 100;
    ready_percent = 60;
    for (int n = 0; n < 60; n++) begin
      queue_unit(SOURCE_OWN);
      queue_unit(SOURCE_OUTER);
    end
    // Units that started before both sources were waiting are not checked
    repeat (40) @(negedge clk);
    last_unit_source = -1;
    check_alternation = 1'b1;
    while (result_source[SOURCE_OWN].size() > 16 && result_source[SOURCE_OUTER].size() > 16) begin
      @(negedge clk);
    end
    check_alternation = 1'b0;
    wait_empty(50000);
    repeat (3) @(negedge clk);
    if (chain_busy) begin
      $display("ERROR: chain_busy with the chain empty");
      errors++;
    end

    $display("chain: %0d works, %0d result beats, units own %0d outer %0d, %0d source changes", works_out,
             beats_out, units_out[SOURCE_OWN], units_out[SOURCE_OUTER], alternations);
    if (errors == 0 && own_expected.size() == 0 && out_expected.size() == 0) begin
      $display("PASS sge_chain_tb");
    end else begin
      $display("FAIL sge_chain_tb: %0d errors", errors);
      $fatal(1, "sge_chain_tb failed");
    end
    $finish;
  end

endmodule
