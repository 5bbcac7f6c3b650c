// Pooling adder. Row beats are widened from BF16 to FP32 and added, LANES_P elements a cycle, into the accumulator of
// their bag's slot, one of eight slots spread over eight two-port SRAMs at address {slot, beat}. A bag's first row adds
// to +0.0 without a read, and every row is written back. The drain engine reads finished bags in cycles that leave the
// read port free and sends them through the result buffer; ITEM_EMPTY gives a zero bag and ITEM_END a range token.
module sge_pool_adder import sge_pkg::*; #(
  parameter int LANES_P = sge_pkg::LANES
) (
  input  logic    clk,
  input  logic    rst_n,

  input  logic    in_valid,
  output logic    in_ready,
  input  beat_t   in_beat,

  output logic    res_valid,
  input  logic    res_ready,
  output result_t res,

  output logic    busy
);

  localparam int MACROS = 8;
  localparam int LANE_BITS = 16 * LANES_P;

  // Accumulator read to write-back, in cycles: the read, the read data register and the five adder stages.
  // At full rate a bag reads the same address every 8 cycles (16 at LANES_P = 8), so a write-back within 7 cycles
  // always lands before the next read of its word and no bypass is needed. The check below holds the pipeline to it.
  localparam int READ_TO_WRITE = 7;
  localparam int ADD_STAGES = 5;

  // Range ends are taken only below this many queued jobs, since a run of ranges without bags has no other bound
  localparam int TOKEN_LIMIT = 8;

  // Bags that the result buffer holds. At LANES_P = 16 a bag leaves the read port free for exactly the eight reads of
  // its drain, so a bag waiting for the chain must not hold up the drain of the next: the buffer holds two.
  localparam int RESULT_BAGS = LANES_P == 8 ? 1 : 2;
  localparam int ENTRY_W = 3 + $clog2(RESULT_BAGS);

  // Stages whose write lands after the next cycle: input, two data delays and the first four adder stages
  localparam int PENDING = 7;

  // Item decode
  logic is_row;
  logic is_empty;
  logic is_end;
  logic opens_bag;
  logic closes_bag;
  logic needs_slot;

  assign is_row = in_beat.kind == ITEM_ROW;
  assign is_empty = in_beat.kind == ITEM_EMPTY;
  assign is_end = in_beat.kind == ITEM_END;
  assign opens_bag = is_row && in_beat.first && (in_beat.beat == 3'd0);
  assign closes_bag = is_row && in_beat.last && (in_beat.beat == 3'd7);
  assign needs_slot = opens_bag || is_empty;

  // Free slot, lowest first
  logic [SLOTS-1:0]  slot_used;
  logic [SLOT_W-1:0] free_slot;
  logic              slot_available;

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_used[s]) begin
        free_slot = SLOT_W'(s);
      end
    end
  end

  assign slot_available = !(&slot_used);

  // Input handshake
  // At LANES_P = 8 a row beat takes two cycles, one per half, and the second input cycle is refused.
  logic       accept;
  logic       second_half_due;
  logic       slot_wait;
  logic       end_wait;
  logic [4:0] job_count;

  logic              stage_input_valid;
  logic              stage_input_half;
  logic              stage_input_first;
  logic [SLOT_W-1:0] stage_input_slot;
  logic [2:0]        stage_input_word;
  logic [DATA_W-1:0] stage_input_data;

  assign second_half_due = (LANES_P == 8) && stage_input_valid && !stage_input_half;
  assign slot_wait = needs_slot && !slot_available;
  assign end_wait = is_end && (job_count >= 5'(TOKEN_LIMIT));
  assign in_ready = !second_half_due && !slot_wait && !end_wait;
  assign accept = in_valid && in_ready;

  // Open bag and range state
  logic              open_valid;
  logic [SLOT_W-1:0] open_slot;
  logic              open_err;
  logic              range_err;
  logic [BAG_W-1:0]  range_bags;
  logic              bag_err;

  assign bag_err = (!opens_bag && open_err) || in_beat.err;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_slot <= '0;
      open_err <= 1'b0;
      range_err <= 1'b0;
      range_bags <= '0;
    end else if (accept) begin
      if (opens_bag) begin
        open_valid <= 1'b1;
        open_slot <= free_slot;
      end
      if (closes_bag || is_end) begin
        open_valid <= 1'b0;
      end
      if (is_row) begin
        open_err <= bag_err;
      end

      if (is_end) begin
        range_err <= 1'b0;
        range_bags <= '0;
      end else begin
        if (is_row && in_beat.err) begin
          range_err <= 1'b1;
        end
        if (closes_bag || is_empty) begin
          range_bags <= range_bags + 1'b1;
        end
      end
    end
  end

  // Slot table
  // A range end drops a bag left open by a list error. Its writes still in the pipeline do no harm: a new bag in the
  // same slot writes its first row after them and reads only after that.
  logic [SLOTS-1:0] slot_take;
  logic [SLOTS-1:0] slot_drop;
  logic [SLOTS-1:0] slot_release;

  always_comb begin
    slot_take = '0;
    slot_drop = '0;
    if (accept && needs_slot) begin
      slot_take[free_slot] = 1'b1;
    end
    if (accept && is_end && open_valid) begin
      slot_drop[open_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used <= '0;
    end else begin
      slot_used <= (slot_used | slot_take) & ~slot_drop & ~slot_release;
    end
  end

  // Jobs for the drain engine, in finishing order
  logic              job_push;
  item_kind_e        job_kind;
  logic [SLOT_W-1:0] job_slot;
  logic              job_err;
  logic              job_list_err;
  logic [BAG_W-1:0]  job_bag;

  assign job_push = accept && (closes_bag || is_empty || is_end);
  assign job_kind = in_beat.kind;
  assign job_slot = is_empty ? free_slot : open_slot;
  assign job_err = is_end ? (in_beat.err || range_err) : (is_row && bag_err);
  assign job_list_err = is_end && in_beat.err;
  assign job_bag = is_end ? range_bags : in_beat.bag;

  // Input stage: the accumulator read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_input_valid <= 1'b0;
      stage_input_half <= 1'b0;
    end else if (second_half_due) begin
      stage_input_half <= 1'b1;
    end else begin
      stage_input_valid <= accept && is_row;
      stage_input_half <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && is_row) begin
      stage_input_first <= in_beat.first;
      stage_input_slot <= opens_bag ? free_slot : open_slot;
      stage_input_word <= in_beat.beat;
      stage_input_data <= in_beat.data;
    end
  end

  // Accumulator read port, shared with the drain engine
  logic       accumulate_read;
  logic       drain_read;
  logic [5:0] drain_address;
  logic       read_enable;
  logic [5:0] read_address;

  assign accumulate_read = stage_input_valid && !stage_input_first;
  assign read_enable = accumulate_read || drain_read;
  assign read_address = accumulate_read ? {stage_input_slot, stage_input_word} : drain_address;

  // Row data waits two cycles for the accumulator word
  logic                 stage_delay_valid [2];
  logic                 stage_delay_first [2];
  logic                 stage_delay_half [2];
  logic [SLOT_W-1:0]    stage_delay_slot [2];
  logic [2:0]           stage_delay_word [2];
  logic [LANE_BITS-1:0] stage_delay_data [2];
  logic [LANE_BITS-1:0] input_lanes;

  if (LANES_P == 8) begin : g_input_half
    assign input_lanes = stage_input_half ? stage_input_data[255:128] : stage_input_data[127:0];
  end else begin : g_input_full
    assign input_lanes = stage_input_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_delay_valid[0] <= 1'b0;
      stage_delay_valid[1] <= 1'b0;
    end else begin
      stage_delay_valid[0] <= stage_input_valid;
      stage_delay_valid[1] <= stage_delay_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    stage_delay_first[0] <= stage_input_first;
    stage_delay_half[0] <= stage_input_half;
    stage_delay_slot[0] <= stage_input_slot;
    stage_delay_word[0] <= stage_input_word;
    stage_delay_data[0] <= input_lanes;

    stage_delay_first[1] <= stage_delay_first[0];
    stage_delay_half[1] <= stage_delay_half[0];
    stage_delay_slot[1] <= stage_delay_slot[0];
    stage_delay_word[1] <= stage_delay_word[0];
    stage_delay_data[1] <= stage_delay_data[0];
  end

  // Accumulator SRAMs
  logic [63:0]       read_data [MACROS];
  logic [63:0]       read_data_q [MACROS];
  logic              write_enable;
  logic [5:0]        write_address;
  logic [63:0]       write_data [MACROS];
  logic [63:0]       write_mask;

  sge_sram_2p u_acc_ram0 (
    .clk(clk),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(read_data[0]),
    .wen(write_enable),
    .waddr(write_address),
    .wdata(write_data[0]),
    .wmask(write_mask)
  );

  sge_sram_2p u_acc_ram1 (
    .clk(clk),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(read_data[1]),
    .wen(write_enable),
    .waddr(write_address),
    .wdata(write_data[1]),
    .wmask(write_mask)
  );

  sge_sram_2p u_acc_ram2 (
    .clk(clk),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(read_data[2]),
    .wen(write_enable),
    .waddr(write_address),
    .wdata(write_data[2]),
    .wmask(write_mask)
  );

  sge_sram_2p u_acc_ram3 (
    .clk(clk),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(read_data[3]),
    .wen(write_enable),
    .waddr(write_address),
    .wdata(write_data[3]),
    .wmask(write_mask)
  );

  sge_sram_2p u_acc_ram4 (
    .clk(clk),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(read_data[4]),
    .wen(write_enable),
    .waddr(write_address),
    .wdata(write_data[4]),
    .wmask(write_mask)
  );

  sge_sram_2p u_acc_ram5 (
    .clk(clk),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(read_data[5]),
    .wen(write_enable),
    .waddr(write_address),
    .wdata(write_data[5]),
    .wmask(write_mask)
  );

  sge_sram_2p u_acc_ram6 (
    .clk(clk),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(read_data[6]),
    .wen(write_enable),
    .waddr(write_address),
    .wdata(write_data[6]),
    .wmask(write_mask)
  );

  sge_sram_2p u_acc_ram7 (
    .clk(clk),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(read_data[7]),
    .wen(write_enable),
    .waddr(write_address),
    .wdata(write_data[7]),
    .wmask(write_mask)
  );

  // Read data register
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      read_data_q[m] <= read_data[m];
    end
  end

  // Adder lanes
  logic [31:0] lane_sum [LANES_P];

  for (genvar lane = 0; lane < LANES_P; lane++) begin : g_lane
    logic [31:0] accumulator;
    logic [31:0] addend;

    if (LANES_P == 8) begin : g_half_word
      assign accumulator = stage_delay_half[1] ? read_data_q[lane][63:32] : read_data_q[lane][31:0];
    end else begin : g_full_word
      assign accumulator = read_data_q[lane / 2][32 * (lane % 2) +: 32];
    end

    assign addend = {stage_delay_data[1][16 * lane +: 16], 16'h0000};

    sge_fp32_add u_add (
      .clk(clk),
      .a(stage_delay_first[1] ? 32'd0 : accumulator),
      .b(addend),
      .sum(lane_sum[lane])
    );
  end

  // Adder stage tags
  logic [ADD_STAGES-1:0] stage_add_valid;
  logic                  stage_add_half [ADD_STAGES];
  logic [SLOT_W-1:0]     stage_add_slot [ADD_STAGES];
  logic [2:0]            stage_add_word [ADD_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_add_valid <= '0;
    end else begin
      stage_add_valid <= {stage_add_valid[ADD_STAGES-2:0], stage_delay_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    stage_add_half[0] <= stage_delay_half[1];
    stage_add_slot[0] <= stage_delay_slot[1];
    stage_add_word[0] <= stage_delay_word[1];
    for (int s = 1; s < ADD_STAGES; s++) begin
      stage_add_half[s] <= stage_add_half[s-1];
      stage_add_slot[s] <= stage_add_slot[s-1];
      stage_add_word[s] <= stage_add_word[s-1];
    end
  end

  // Write-back
  assign write_enable = stage_add_valid[ADD_STAGES-1];
  assign write_address = {stage_add_slot[ADD_STAGES-1], stage_add_word[ADD_STAGES-1]};

  // Result buffer entry: beat 2j in bits 255:0 and beat 2j+1 in bits 511:256, element e at 32 (e mod 8)
  logic [511:0] fill_data;

  if (LANES_P == 8) begin : g_write_half
    // Macro m holds lane m, with the even chunk of a beat in bits 31:0 and the odd chunk in bits 63:32
    assign write_mask = stage_add_half[ADD_STAGES-1] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      assign write_data[m] = {lane_sum[m], lane_sum[m]};
      assign fill_data[32 * m +: 32] = read_data_q[m][31:0];
      assign fill_data[256 + 32 * m +: 32] = read_data_q[m][63:32];
    end
  end else begin : g_write_full
    // Macro m holds lanes 2m (bits 31:0) and 2m+1 (bits 63:32)
    assign write_mask = '1;

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      assign write_data[m] = {lane_sum[2 * m + 1], lane_sum[2 * m]};
      assign fill_data[64 * m +: 64] = read_data_q[m];
    end
  end

  // Drain engine and result buffer
  logic [PENDING-1:0]      pending_valid;
  logic [PENDING-1:0][5:0] pending_address;

  assign pending_valid = {stage_add_valid[3:0], stage_delay_valid[1], stage_delay_valid[0], stage_input_valid};
  assign pending_address[0] = {stage_input_slot, stage_input_word};
  assign pending_address[1] = {stage_delay_slot[0], stage_delay_word[0]};
  assign pending_address[2] = {stage_delay_slot[1], stage_delay_word[1]};
  assign pending_address[3] = {stage_add_slot[0], stage_add_word[0]};
  assign pending_address[4] = {stage_add_slot[1], stage_add_word[1]};
  assign pending_address[5] = {stage_add_slot[2], stage_add_word[2]};
  assign pending_address[6] = {stage_add_slot[3], stage_add_word[3]};

  logic                     reserve_valid;
  logic [ENTRY_W-1:0]       reserve_entry;
  logic                     reserve_zero;
  logic [8*RESULT_BAGS-1:0] entry_reserved;
  logic                     meta_push;
  logic                     meta_token;
  logic                     meta_zero;
  logic                     meta_err;
  logic                     meta_list_err;
  logic [TRK_W-1:0]         meta_trk;
  logic [BAG_W-1:0]         meta_bag;
  logic                     meta_full;
  logic                     meta_empty;
  logic                     fill_valid;
  logic [ENTRY_W-1:0]       fill_entry;
  logic                     drain_busy;
  logic                     result_busy;

  sge_pool_drain #(
    .PENDING(PENDING),
    .BAGS(RESULT_BAGS)
  ) u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .job_push(job_push),
    .job_kind(job_kind),
    .job_slot(job_slot),
    .job_err(job_err),
    .job_list_err(job_list_err),
    .job_trk(in_beat.trk),
    .job_bag(job_bag),
    .job_count(job_count),
    .pending_valid(pending_valid),
    .pending_address(pending_address),
    .port_busy(accumulate_read),
    .read_valid(drain_read),
    .read_address(drain_address),
    .slot_release(slot_release),
    .entry_reserved(entry_reserved),
    .meta_full(meta_full),
    .meta_empty(meta_empty),
    .reserve_valid(reserve_valid),
    .reserve_entry(reserve_entry),
    .reserve_zero(reserve_zero),
    .meta_push(meta_push),
    .meta_token(meta_token),
    .meta_zero(meta_zero),
    .meta_err(meta_err),
    .meta_list_err(meta_list_err),
    .meta_trk(meta_trk),
    .meta_bag(meta_bag),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .busy(drain_busy)
  );

  sge_pool_result #(
    .BAGS(RESULT_BAGS)
  ) u_result (
    .clk(clk),
    .rst_n(rst_n),
    .reserve_valid(reserve_valid),
    .reserve_entry(reserve_entry),
    .reserve_zero(reserve_zero),
    .entry_reserved(entry_reserved),
    .meta_push(meta_push),
    .meta_token(meta_token),
    .meta_zero(meta_zero),
    .meta_err(meta_err),
    .meta_list_err(meta_list_err),
    .meta_trk(meta_trk),
    .meta_bag(meta_bag),
    .meta_full(meta_full),
    .meta_empty(meta_empty),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res(res),
    .busy(result_busy)
  );

  assign busy = (slot_used != '0) || stage_input_valid || stage_delay_valid[0] || stage_delay_valid[1]
             || (stage_add_valid != '0) || drain_busy || result_busy;

  // Checks
  // Every accumulator read is written back exactly READ_TO_WRITE cycles later, to the same word.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(accumulate_read, READ_TO_WRITE) |-> write_enable && (write_address == $past(read_address, READ_TO_WRITE)));

  assert property (@(posedge clk) disable iff (!rst_n) !(accumulate_read && drain_read));

  assert property (@(posedge clk) disable iff (!rst_n) (accept && is_row && !opens_bag) |-> open_valid);

endmodule
