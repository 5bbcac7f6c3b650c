// Offset list parser of the index walker: turns offsets[first_bag .. first_bag + bag_count] into bag records.
// Each record holds a bag's byte length and range, and runs up to 16 bags ahead of the decoder, which also tells
// the list reads how far the index bytes are known to be needed. A decreasing offset ends the parse with an
// error record, and the index bytes stay limited to the bags before it.
module sge_walker_offsets
  import sge_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Range
  input  logic              start,
  input  logic              half_start,
  input  logic [ADDR_W-1:0] index_base,
  input  logic [BAG_W-1:0]  bag_count,
  input  logic [1:0]        range_number,
  input  logic              stop,

  // Offset words
  input  logic              word_valid,
  input  logic [63:0]       word_data,
  output logic              word_pop,

  // Bag records
  output logic              bag_valid,
  output logic [31:0]       bag_length,
  output logic              bag_empty,
  output logic              bag_single,
  output logic              bag_error,
  output logic [1:0]        bag_range,
  input  logic              bag_pop,

  // Index list
  output logic              index_init,
  output logic [ADDR_W-1:0] index_addr,
  output logic [27:0]       index_needed,

  output logic              finished,
  output logic              settled
);

  localparam int RECORD_W = 37;
  localparam int QUEUE_DEPTH = 16;

  // Take
  logic        take;
  logic        half_select;
  logic [16:0] offsets_left;
  logic        first_pending;
  logic [31:0] offset_value;

  // Stage 1
  logic        stage1_valid;
  logic        stage1_first;
  logic [31:0] stage1_value;
  logic [31:0] previous_value;
  logic [31:0] first_value;
  logic [32:0] length_difference;
  logic [31:0] distance;

  // Stage 2
  logic        stage2_valid;
  logic        stage2_error;
  logic        halt;
  logic [31:0] stage2_length;
  logic [31:0] stage2_distance;
  logic        record_push;

  // Index start address
  logic        start_stage1;
  logic [20:0] start_low_sum;
  logic [19:0] start_low;
  logic        start_carry;
  logic [11:0] start_value_high;
  logic [5:0]  byte_round;
  logic [31:0] latest_distance;
  logic [27:0] needed_beats;

  // Bag queue
  logic [RECORD_W-1:0] record_in;
  logic [RECORD_W-1:0] record_out;
  logic                queue_empty;
  logic                queue_full;
  logic [4:0]          queue_count;

  assign take = word_valid && offsets_left != 17'd0 && !halt && !stop && queue_count < 5'd14;
  assign offset_value = half_select ? word_data[63:32] : word_data[31:0];
  assign word_pop = take && half_select;

  // Take one offset a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_select <= 1'b0;
      offsets_left <= '0;
      first_pending <= 1'b0;
      stage1_valid <= 1'b0;
    end else if (start) begin
      half_select <= half_start;
      offsets_left <= {1'b0, bag_count} + 17'd1;
      first_pending <= 1'b1;
      stage1_valid <= 1'b0;
    end else begin
      if (take) begin
        half_select <= !half_select;
        offsets_left <= offsets_left - 17'd1;
        first_pending <= 1'b0;
      end
      stage1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage1_value <= offset_value;
      stage1_first <= first_pending;
    end
  end

  // Bag length and distance from offsets[first_bag]
  assign length_difference = {1'b0, stage1_value} - {1'b0, previous_value};
  assign distance = stage1_value - first_value;

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      previous_value <= stage1_value;
      stage2_error <= length_difference[32];
      stage2_length <= length_difference[31:0];
      stage2_distance <= distance;
    end
    if (stage1_valid && stage1_first) begin
      first_value <= stage1_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (start) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid && !stage1_first;
    end
  end

  // Records
  assign record_push = stage2_valid && !halt && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt <= 1'b0;
      latest_distance <= '0;
    end else if (start) begin
      halt <= 1'b0;
      latest_distance <= '0;
    end else if (record_push) begin
      if (stage2_error) begin
        halt <= 1'b1;
      end else begin
        latest_distance <= stage2_distance;
      end
    end
  end

  // Index start address: index_base + offsets[first_bag], in two 20-bit steps
  assign start_low_sum = {1'b0, index_base[19:0]} + {1'b0, stage1_value[19:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_stage1 <= 1'b0;
      index_init <= 1'b0;
    end else begin
      start_stage1 <= stage1_valid && stage1_first && !start;
      index_init <= start_stage1 && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid && stage1_first) begin
      start_low <= start_low_sum[19:0];
      start_carry <= start_low_sum[20];
      start_value_high <= stage1_value[31:20];
      byte_round <= {1'b0, start_low_sum[4:0]} + 6'd31;
    end
    if (start_stage1) begin
      index_addr <= {index_base[ADDR_W-1:20] + {8'd0, start_value_high} + {19'd0, start_carry}, start_low};
    end
  end

  // Index beats known to be needed: ceil((start[4:0] + distance) / 32), none while the distance is 0
  assign needed_beats = 28'(({1'b0, latest_distance} + {27'd0, byte_round}) >> 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_needed <= '0;
    end else if (start) begin
      index_needed <= '0;
    end else if (latest_distance == 32'd0) begin
      index_needed <= '0;
    end else begin
      index_needed <= needed_beats;
    end
  end

  // Bag queue, shared by the ranges in order
  assign record_in = {range_number, stage2_error, stage2_length == 32'd0, stage2_length == 32'd1, stage2_length};

  sge_fifo #(
    .WIDTH(RECORD_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_bag_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(record_push),
    .push_data(record_in),
    .pop(bag_pop),
    .pop_data(record_out),
    .empty(queue_empty),
    .full(queue_full),
    .count(queue_count)
  );

  assign bag_valid = !queue_empty;
  assign bag_range = record_out[36:35];
  assign bag_error = record_out[34];
  assign bag_empty = record_out[33];
  assign bag_single = record_out[32];
  assign bag_length = record_out[31:0];
  assign finished = offsets_left == 17'd0 && !stage1_valid && !stage2_valid && !start;
  assign settled = !stage1_valid && !stage2_valid && !start_stage1 && !index_init;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) record_push |-> !queue_full)
    else $error("sge_walker_offsets: bag queue overflow");

endmodule
