// AXI4 read memory: one slave port with latency, reordering across IDs, interleaved beats and error responses
module sge_tb_axi_mem
  import sge_tb_pkg::*;
#(
  parameter string BENCH = "top",
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           latency,
  input  int           jitter,
  input  int           interleave_percent,
  input  int           arready_percent,
  input  int           rvalid_percent,
  input  bit           hold_check,
  input  logic         arvalid,
  output logic         arready,
  input  logic [6:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [6:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int SLOTS = 160;

  // Longest fall of rready with a beat waiting that the interface allows (interface, List reads)
  localparam int R_FALL_LIMIT = 12;

  // Image and error table
  logic [255:0] image [IMAGE_WORDS];
  logic [63:0]  cfg [CFG_WORDS];
  int           read_errors;

  // Outstanding bursts
  bit           slot_valid [SLOTS];
  logic [6:0]   slot_id [SLOTS];
  logic [39:0]  slot_addr [SLOTS];
  int           slot_len [SLOTS];
  int           slot_beat [SLOTS];
  longint       slot_due [SLOTS];
  longint       slot_seq [SLOTS];
  int           slot_order [SLOTS];
  int           id_issued [128];
  int           id_retired [128];
  int           id_count [128];

  // List bursts first, off unless +list_first is given
  bit           list_first;

  // Trains, off while train_bursts is 0
  int           train_bursts;
  int           finish_gap;
  int           finish_spread;
  bit           slot_train [SLOTS];
  int           ar_quiet;
  int           finish_wait;
  int           finish_due;

  // Statistics, read by the bench
  longint       cycle;
  int           rows_done;
  int           row_beats;
  int           list_beats;
  int           bursts_open;
  int           failures;
  int           error_beats;
  int           list_outstanding;
  int           r_stall_cycles;
  int           r_idle_cycles;
  int           held_ars;
  int           even_run;
  int           even_run_max;
  int           r_fall;
  int           r_fall_max;

  longint       next_seq;
  int           current;
  logic         last_arvalid;
  logic         last_arready;
  logic [62:0]  last_ar;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL %s read port %0d, cycle %0d, %0.1f ns: %s", BENCH, PORT, cycle, $realtime, text);
    end
  endfunction

  function automatic logic [1:0] response_of(input logic [39:0] address);
    for (int entry = 0; entry < read_errors; entry++) begin
      if (cfg[CFG_READ_ERR + entry][39:5] == address[39:5]) begin
        return cfg[CFG_READ_ERR + entry][41:40];
      end
    end
    return 2'b00;
  endfunction

  function automatic logic [255:0] data_of(input logic [39:0] address);
    if (in_image(address)) begin
      return image[image_index(address)];
    end
    return table_beat(address);
  endfunction

  // Vectors
  initial begin
    string test;
    string path;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    for (int word = 0; word < IMAGE_WORDS; word++) begin
      image[word] = '0;
    end
    for (int word = 0; word < CFG_WORDS; word++) begin
      cfg[word] = '0;
    end
    path = {"tb/vectors/", BENCH, "_", test, "_mem.hex"};
    $readmemh(path, image);
    path = {"tb/vectors/", BENCH, "_", test, "_cfg.hex"};
    $readmemh(path, cfg);
    read_errors = int'(cfg[3]);
    failures = 0;
    rows_done = 0;
    row_beats = 0;
    list_beats = 0;
    error_beats = 0;
    held_ars = 0;
    r_stall_cycles = 0;
    r_idle_cycles = 0;
    even_run = 0;
    even_run_max = 0;
    r_fall = 0;
    r_fall_max = 0;
    train_bursts = 0;
    finish_gap = 0;
    finish_spread = 0;
    list_first = $test$plusargs("list_first");
  end

  // R beats still to come on this port
  function automatic int beats_open();
    int beats;
    beats = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot]) begin
        beats += slot_len[slot] + 1 - slot_beat[slot];
      end
    end
    return beats;
  endfunction

  // AR checks: payload held while waiting, fixed fields, 4 KB rule
  task automatic check_ar();
    logic [62:0] ar;
    int          span;

    ar = {arid, araddr, arlen, arsize, arburst, arcache, arprot};
    if ($isunknown(arvalid) || $isunknown(rready)) begin
      fail("arvalid or rready unknown");
    end
    if (last_arvalid && !last_arready) begin
      if (!arvalid) begin
        fail("arvalid dropped before arready");
      end else if (ar !== last_ar) begin
        fail("AR payload changed before arready");
      end
    end
    if (hold_check && rready !== 1'b1) begin
      fail("rready not 1 while the port is held");
    end
    if (!(arvalid && arready)) begin
      return;
    end
    if ($isunknown(ar)) begin
      fail("AR payload unknown");
      return;
    end
    if (arsize != 3'd5 || arburst != 2'd1 || arcache != 4'b0011 || arprot != 3'b000) begin
      fail($sformatf("AR fields arsize %0d arburst %0d arcache %b arprot %b", arsize, arburst, arcache, arprot));
    end
    if (arid[6]) begin
      if (arid != 7'h40) begin
        fail($sformatf("list read with arid %h", arid));
      end
      if (arlen > 8'd7) begin
        fail($sformatf("list read arlen %0d", arlen));
      end
      if (araddr[4:0] != 5'd0) begin
        fail($sformatf("list read address %h not 32-byte aligned", araddr));
      end
    end else begin
      if (arlen != 8'd7) begin
        fail($sformatf("row read arlen %0d", arlen));
      end
      if (araddr[7:0] != 8'd0) begin
        fail($sformatf("row read address %h not 256-byte aligned", araddr));
      end
      if (id_count[arid] != 0) begin
        fail($sformatf("row read arid %h reused while outstanding", arid));
      end
    end
    if (hold_check) begin
      held_ars++;
      if (held_ars > 2) begin
        fail($sformatf("AR %0d after the hold started, address %h", held_ars, araddr));
      end
    end
    span = int'(araddr[11:0]) + (int'(arlen) + 1) * 32;
    if (span > 4096) begin
      fail($sformatf("burst at %h, arlen %0d crosses a 4 KB boundary", araddr, arlen));
    end
  endtask

  // Next R beat: the current burst goes on, else the oldest ready burst; at interleave_percent, any ready burst.
  // With list_first a ready list burst goes ahead of every row burst that has not started.
  function automatic int pick_slot();
    int     chosen;
    int     ready_count;
    longint oldest;
    bit     switch_burst;
    bit     chosen_list;
    bit     is_list;

    chosen = -1;
    chosen_list = 1'b0;
    ready_count = 0;
    oldest = 0;
    switch_burst = $urandom_range(99) < interleave_percent;
    if (!switch_burst && current >= 0) begin
      return current;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot] && slot_due[slot] <= cycle && slot_order[slot] == id_retired[slot_id[slot]]) begin
        ready_count++;
        is_list = list_first && slot_id[slot][6];
        if (switch_burst) begin
          if ($urandom_range(ready_count - 1) == 0) begin
            chosen = slot;
          end
        end else if (chosen < 0 || (is_list && !chosen_list) ||
                     (is_list == chosen_list && slot_seq[slot] < oldest)) begin
          chosen = slot;
          chosen_list = is_list;
          oldest = slot_seq[slot];
        end
      end
    end
    if (chosen < 0) begin
      return current;
    end
    return chosen;
  endfunction

  function automatic bit slot_ready(input int slot);
    return slot_valid[slot] && slot_due[slot] <= cycle && slot_order[slot] == id_retired[slot_id[slot]];
  endfunction

  // Next R beat in trains. Row bursts wait until train_bursts of them are due, and the train then goes beat by beat
  // across its bursts, fewest beats sent first: beat 0 of every burst, then beat 1, and on up to the beat before the
  // last. Last beats leave finish_gap to finish_gap + finish_spread cycles apart, one row at a time. List bursts are
  // never held.
  function automatic int pick_train();
    int chosen;
    int running;
    int fresh;

    chosen = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_ready(slot) && slot_id[slot][6] && (chosen < 0 || slot_seq[slot] < slot_seq[chosen])) begin
        chosen = slot;
      end
    end
    if (chosen >= 0) begin
      return chosen;
    end

    // Last beats
    if (finish_wait >= finish_due) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_ready(slot) && slot_beat[slot] == slot_len[slot] &&
            (chosen < 0 || slot_seq[slot] < slot_seq[chosen])) begin
          chosen = slot;
        end
      end
      if (chosen >= 0) begin
        finish_wait = 0;
        finish_due = finish_gap + $urandom_range(finish_spread);
        return chosen;
      end
    end

    // A new train once the last one has only last beats left. After 64 cycles without an AR the bursts that are due
    // leave as a shorter train, or the end of a run would wait for ever.
    running = 0;
    fresh = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_train[slot] && slot_beat[slot] < slot_len[slot]) begin
        running++;
      end
      if (slot_ready(slot) && !slot_train[slot]) begin
        fresh++;
      end
    end
    if (running == 0 && fresh > 0 && (fresh >= train_bursts || ar_quiet >= 64)) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_ready(slot)) begin
          slot_train[slot] = 1'b1;
        end
      end
    end

    // Fewest beats sent, then oldest
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_train[slot] && slot_beat[slot] < slot_len[slot] &&
          (chosen < 0 || slot_beat[slot] < slot_beat[chosen] ||
           (slot_beat[slot] == slot_beat[chosen] && slot_seq[slot] < slot_seq[chosen]))) begin
        chosen = slot;
      end
    end
    return chosen;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[slot] = 1'b0;
        slot_train[slot] = 1'b0;
      end
      for (int id = 0; id < 128; id++) begin
        id_issued[id] = 0;
        id_retired[id] = 0;
        id_count[id] = 0;
      end
      current = -1;
      bursts_open = 0;
      list_outstanding = 0;
      next_seq = 0;
      last_arvalid = 1'b0;
      last_arready = 1'b0;
      last_ar = '0;
      cycle = 0;
      ar_quiet = 0;
      finish_wait = 0;
      finish_due = 0;
    end else begin
      int slot;
      int free_slots;
      logic [39:0] beat_address;

      cycle++;
      ar_quiet++;
      finish_wait++;
      if (!hold_check) begin
        held_ars = 0;
      end
      check_ar();

      // Accept AR
      if (arvalid && arready && !$isunknown(arid)) begin
        slot = -1;
        for (int index = 0; index < SLOTS; index++) begin
          if (!slot_valid[index] && slot < 0) begin
            slot = index;
          end
        end
        slot_valid[slot] = 1'b1;
        slot_id[slot] = arid;
        slot_addr[slot] = araddr;
        slot_len[slot] = int'(arlen);
        slot_beat[slot] = 0;
        slot_due[slot] = cycle + longint'(latency) + longint'($urandom_range(jitter));
        slot_seq[slot] = next_seq;
        slot_order[slot] = id_issued[arid];
        id_issued[arid]++;
        id_count[arid]++;
        next_seq++;
        ar_quiet = 0;
        if (arid[6]) begin
          list_outstanding++;
          if (list_outstanding > 16) begin
            fail($sformatf("%0d list reads outstanding", list_outstanding));
          end
        end
        bursts_open++;
      end

      // Complete the R beat taken at this edge
      if (rvalid && !rready) begin
        r_stall_cycles++;
        r_fall++;
        r_fall_max = r_fall > r_fall_max ? r_fall : r_fall_max;
        if (r_fall == R_FALL_LIMIT + 1) begin
          fail($sformatf("rready low for more than %0d cycles with a beat waiting", R_FALL_LIMIT));
        end
      end else begin
        r_fall = 0;
      end
      if (!rvalid && bursts_open > 0) begin
        r_idle_cycles++;
      end
      if (rvalid && rready) begin
        if (rid[6]) begin
          list_beats++;
          if (rlast) begin
            list_outstanding--;
          end
        end else begin
          row_beats++;
          even_run = slot_beat[current] % 2 == 0 ? even_run + 1 : 0;
          even_run_max = even_run > even_run_max ? even_run : even_run_max;
        end
        if (rresp != 2'b00) begin
          error_beats++;
        end
        slot_beat[current]++;
        if (rlast) begin
          slot_valid[current] = 1'b0;
          slot_train[current] = 1'b0;
          id_retired[slot_id[current]]++;
          id_count[slot_id[current]]--;
          bursts_open--;
          if (!rid[6]) begin
            rows_done++;
          end
          current = -1;
        end
      end

      // Present the next R beat
      if (!rvalid || rready) begin
        slot = -1;
        if (train_bursts > 0) begin
          slot = pick_train();
        end else if ($urandom_range(99) < rvalid_percent) begin
          slot = pick_slot();
        end
        if (slot >= 0) begin
          current = slot;
          beat_address = slot_addr[slot] + 40'(slot_beat[slot] * 32);
          rvalid <= 1'b1;
          rid <= slot_id[slot];
          rdata <= data_of(beat_address);
          rresp <= response_of(beat_address);
          rlast <= slot_beat[slot] == slot_len[slot];
        end else begin
          logic [511:0] junk;
          junk = idle_junk(cycle);
          rvalid <= 1'b0;
          rid <= junk[6:0];
          rdata <= junk[263:8];
          rresp <= junk[265:264];
          rlast <= junk[266];
        end
      end

      // AR acceptance
      free_slots = SLOTS - bursts_open;
      arready <= free_slots > 2 && $urandom_range(99) < arready_percent;

      last_arvalid = arvalid;
      last_arready = arready;
      last_ar = {arid, araddr, arlen, arsize, arburst, arcache, arprot};
    end
  end

endmodule
