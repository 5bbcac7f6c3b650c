// Index decoder of the index walker: reads the index bytes one a cycle, decodes LEB128 varints bag by bag
// and emits the items. The row address (table_base + index * 256) is added in two 16-bit steps behind the
// decoder, and an output register slice holds the items for the request table. The whole pipeline stalls
// on the register slice's skid entry, which is a flop.
module sge_walker_decoder
  import sge_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Range
  input  logic              start,
  input  logic [TRK_W-1:0]  trk,
  input  logic [ADDR_W-1:8] table_base,
  input  logic [BAG_W-1:0]  first_bag,
  input  logic [BAG_W-1:0]  bag_count,
  input  logic              index_init,
  input  logic [2:0]        index_byte,
  input  logic              list_error,
  input  logic              finish_ok,

  // Bag records
  input  logic              bag_valid,
  input  logic [31:0]       bag_length,
  input  logic              bag_empty,
  input  logic              bag_single,
  input  logic              bag_error,
  input  logic              bag_own,
  output logic              bag_pop,

  // Index words
  input  logic              word_valid,
  input  logic [63:0]       word_data,
  output logic              word_pop,

  // Items
  output logic              item_valid,
  input  logic              item_ready,
  output item_t             item,

  output logic              data_error,
  output logic              done,
  output logic              waiting,
  output logic              drained,
  output logic              busy
);

  typedef enum logic [2:0] {
    DECODE_IDLE,
    DECODE_WAIT,
    DECODE_BAG,
    DECODE_BYTE,
    DECODE_FINISH
  } decode_state_e;

  decode_state_e state;

  logic        advance;
  logic [2:0]  byte_pointer;
  logic [7:0]  index_byte_value;
  logic        more_bytes;
  logic [31:0] remaining;
  logic        remaining_one;
  logic        remaining_two;
  logic [4:0]  group;
  logic [31:0] accumulator;
  logic [31:0] placed;
  logic        first_row;
  logic [BAG_W-1:0] bag_number;
  logic [BAG_W-1:0] bags_left;
  logic        consume;
  logic        take_bag;
  logic        discard_pop;

  // Emission
  logic        emit;
  item_kind_e  emit_kind;
  logic        emit_first;
  logic        emit_last;
  logic        emit_error;
  logic [31:0] emit_index;

  // Address stages
  logic        stage1_valid;
  item_kind_e  stage1_kind;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_error;
  logic [BAG_W-1:0] stage1_bag;
  logic [31:0] stage1_index;
  logic [16:0] low_sum;
  logic        stage2_valid;
  item_kind_e  stage2_kind;
  logic        stage2_first;
  logic        stage2_last;
  logic        stage2_error;
  logic [BAG_W-1:0] stage2_bag;
  logic [15:0] stage2_low;
  logic        stage2_carry;
  logic [15:0] stage2_index_high;
  item_t       slice_item;
  logic        slice_ready;

  assign advance = slice_ready;

  // Byte and varint group
  assign index_byte_value = word_data[8*byte_pointer +: 8];
  assign more_bytes = index_byte_value[7];

  always_comb begin
    placed = accumulator;
    for (int g = 0; g < 5; g++) begin
      if (group[g]) begin
        placed = placed | (32'(index_byte_value[6:0]) << (7 * g));
      end
    end
  end

  assign consume = state == DECODE_BYTE && advance && word_valid && !list_error;
  assign word_pop = consume && byte_pointer == 3'd7;
  assign take_bag = state == DECODE_BAG && advance && !list_error && bags_left != '0 && bag_valid;
  assign discard_pop = state == DECODE_FINISH && bag_own;
  assign bag_pop = take_bag || discard_pop;
  assign waiting = state == DECODE_WAIT;

  // Emission
  always_comb begin
    emit = 1'b0;
    emit_kind = ITEM_ROW;
    emit_first = 1'b0;
    emit_last = 1'b0;
    emit_error = 1'b0;
    emit_index = placed;
    data_error = 1'b0;
    done = 1'b0;
    case (state)
      DECODE_BAG: begin
        if (take_bag) begin
          if (bag_error) begin
            data_error = 1'b1;
          end else if (bag_empty) begin
            emit = 1'b1;
            emit_kind = ITEM_EMPTY;
            emit_first = 1'b1;
            emit_last = 1'b1;
            emit_index = '0;
          end
        end
      end
      DECODE_BYTE: begin
        if (consume) begin
          if (!more_bytes) begin
            emit = 1'b1;
            emit_first = first_row;
            emit_last = remaining_one;
          end else if (remaining_one || group[4]) begin
            data_error = 1'b1;
          end
        end
      end
      DECODE_FINISH: begin
        if (finish_ok && advance && !bag_own) begin
          emit = 1'b1;
          emit_kind = ITEM_END;
          emit_error = list_error;
          emit_index = '0;
          done = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Sequence
  // A list error (an error response, a decreasing offset, a varint of more than 5 bytes or one cut by the
  // bag's end) stops the items at once. The range's records left in the bag queue are taken and dropped, and
  // ITEM_END goes out with err = 1 once the walker has no list beat outstanding (finish_ok).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DECODE_IDLE;
    end else begin
      case (state)
        DECODE_IDLE: begin
          if (start) begin
            state <= DECODE_WAIT;
          end
        end
        DECODE_WAIT: begin
          if (list_error) begin
            state <= DECODE_FINISH;
          end else if (index_init) begin
            state <= DECODE_BAG;
          end
        end
        DECODE_BAG: begin
          if (list_error || data_error) begin
            state <= DECODE_FINISH;
          end else if (advance && bags_left == '0) begin
            state <= DECODE_FINISH;
          end else if (take_bag && !bag_empty) begin
            state <= DECODE_BYTE;
          end
        end
        DECODE_BYTE: begin
          if (list_error || data_error) begin
            state <= DECODE_FINISH;
          end else if (consume && !more_bytes && remaining_one) begin
            state <= DECODE_BAG;
          end
        end
        DECODE_FINISH: begin
          if (done) begin
            state <= DECODE_IDLE;
          end
        end
        default: begin
          state <= DECODE_IDLE;
        end
      endcase
    end
  end

  // Bag and byte position
  always_ff @(posedge clk) begin
    if (start) begin
      bag_number <= first_bag;
      bags_left <= bag_count;
    end else if ((take_bag && bag_empty) || (consume && !more_bytes && remaining_one)) begin
      bag_number <= bag_number + 1'b1;
      bags_left <= bags_left - 1'b1;
    end
    if (index_init) begin
      byte_pointer <= index_byte;
    end else if (consume) begin
      byte_pointer <= byte_pointer + 3'd1;
    end
  end

  // Varint state
  always_ff @(posedge clk) begin
    if (take_bag) begin
      remaining <= bag_length;
      remaining_one <= bag_single;
      remaining_two <= bag_length == 32'd2;
      first_row <= 1'b1;
      group <= 5'b00001;
      accumulator <= '0;
    end else if (consume) begin
      remaining <= remaining - 32'd1;
      remaining_one <= remaining_two;
      remaining_two <= remaining == 32'd3;
      if (more_bytes) begin
        group <= {group[3:0], 1'b0};
        accumulator <= placed;
      end else begin
        first_row <= 1'b0;
        group <= 5'b00001;
        accumulator <= '0;
      end
    end
  end

  // Address stage 1: low half of the row address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= emit;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_kind <= emit_kind;
      stage1_first <= emit_first;
      stage1_last <= emit_last;
      stage1_error <= emit_error;
      stage1_bag <= bag_number;
      stage1_index <= emit_index;
    end
  end

  assign low_sum = {1'b0, table_base[23:8]} + {1'b0, stage1_index[15:0]};

  // Address stage 2: high half
  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_kind <= stage1_kind;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_error <= stage1_error;
      stage2_bag <= stage1_bag;
      stage2_low <= low_sum[15:0];
      stage2_carry <= low_sum[16];
      stage2_index_high <= stage1_index[31:16];
    end
  end

  always_comb begin
    slice_item.kind = stage2_kind;
    slice_item.first = stage2_first;
    slice_item.last = stage2_last;
    slice_item.err = stage2_error;
    slice_item.trk = trk;
    slice_item.bag = stage2_bag;
    slice_item.row_addr = {table_base[39:24] + stage2_index_high + {15'd0, stage2_carry}, stage2_low, 8'h00};
  end

  sge_reg_slice #(
    .WIDTH(ITEM_W)
  ) u_item_slice (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(stage2_valid),
    .in_ready(slice_ready),
    .in_data(slice_item),
    .out_valid(item_valid),
    .out_ready(item_ready),
    .out_data(item)
  );

  assign drained = !stage1_valid && !stage2_valid;
  assign busy = state != DECODE_IDLE || !drained || item_valid || !slice_ready;

endmodule
