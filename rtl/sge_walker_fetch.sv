// List read engine of the index walker. It plans the reads of two lists, the offsets of the offset stage's range
// and the index bytes of the parser's range, tags every burst with its range and its position in the list buffer,
// and drains the beats into the list RAMs. A read goes only into a 256-byte block of the buffer that the reader has
// left, so the fetch runs 768 to 1,024 bytes ahead of the reader. Beyond the
// list FIFO's free space, reads are spaced at the drain's rate, so list beats seldom hold the R channel back.
module sge_walker_fetch
  import sge_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Offset list of the offset stage's range
  input  logic              offset_start,
  input  logic [1:0]        offset_range,
  input  logic [ADDR_W-1:2] offset_addr,
  input  logic [BAG_W-1:0]  bag_count,
  input  logic              offset_stop,
  input  logic              offset_clear,
  output logic [3:0]        offset_block,
  output logic              offset_done,
  output logic              offset_idle,

  // Index list of the parser's range
  input  logic              index_reset,
  input  logic              index_init,
  input  logic [1:0]        index_range,
  input  logic [ADDR_W-1:5] index_addr,
  input  logic [27:0]       index_needed,
  input  logic              index_stop,
  output logic [3:0]        index_block,
  output logic              index_complete,
  output logic              index_idle,

  input  logic              halt,
  input  logic [3:0]        range_error,

  // Reader positions in the buffers (position bits 11:8)
  input  logic [3:0]        offset_read_block,
  input  logic [3:0]        index_read_block,

  // List reads
  output logic              ar_valid,
  input  logic              ar_ready,
  output logic [ADDR_W-1:0] ar_addr,
  output logic [7:0]        ar_len,

  // List beats
  input  logic              r_valid,
  output logic              r_ready,
  input  logic [DATA_W-1:0] r_data,
  input  logic [1:0]        r_resp,
  input  logic              r_last,
  output logic              resp_error,
  output logic [1:0]        resp_range,

  // Buffer writes
  output logic              offset_write_request,
  output logic              index_write_request,
  output logic [63:0]       write_data,
  output logic [8:0]        write_position,
  input  logic              offset_write_grant,
  input  logic              index_write_grant,

  output logic              quiet
);

  localparam int LIST_DEPTH = 8;
  localparam int TAG_DEPTH = 16;
  localparam int TAG_W = 13;
  localparam int LIST_W = DATA_W + 10;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_PLAN,
    FETCH_UPDATE,
    FETCH_SETTLE,
    FETCH_WAIT
  } fetch_state_e;

  fetch_state_e state;

  // Offset list: address bits 39:5 of the next beat, beats left, buffer block minus address block, and the buffer
  // position (in beats) after its last read
  logic [34:0] offset_fetch;
  logic [13:0] offset_left;
  logic [3:0]  offset_delta;
  logic [6:0]  offset_end;
  logic [1:0]  offset_owner;
  logic [13:0] offset_beats;
  logic [6:0]  offset_position;

  // Index list
  logic [34:0] index_fetch;
  logic [27:0] index_requested;
  logic        index_active;
  logic [28:0] index_remaining;
  logic [28:0] index_difference;
  logic [3:0]  index_left;
  logic [3:0]  index_delta;
  logic [6:0]  index_end;
  logic [1:0]  index_owner;
  logic [6:0]  index_position;

  // Read planning
  logic [3:0]  offset_natural;
  logic [3:0]  index_natural;
  logic [3:0]  offset_left_clip;
  logic [3:0]  offset_len;
  logic [3:0]  index_len;
  logic [3:0]  room;
  logic        paced;
  logic [3:0]  offset_lead;
  logic [3:0]  index_lead;
  logic        offset_ok;
  logic        index_ok;
  logic        pick_index;
  logic        last_index;
  logic        changing;
  logic        ar_index;
  logic [1:0]  ar_range;
  logic [6:0]  ar_position;
  logic [3:0]  ar_beats;
  logic        ar_done;
  logic        issued;

  // Beats issued and not yet drained, and cycles until the drain has caught up with the last read
  logic [7:0]  reserved;
  logic [5:0]  pace;

  // Burst tags
  logic [TAG_W-1:0] tag_in;
  logic [TAG_W-1:0] burst_head;
  logic        burst_pop;
  logic        burst_empty;
  logic        burst_full;
  logic [4:0]  burst_count;
  logic [2:0]  beat_count;
  logic        burst_end;
  logic        accepted;

  // List FIFO
  logic [LIST_W-1:0] beat_in;
  logic [LIST_W-1:0] list_head;
  logic        list_pop;
  logic        list_empty;
  logic        list_full;
  logic [3:0]  list_count;
  logic [1:0]  head_range;
  logic        head_index;
  logic [6:0]  head_position;
  logic        head_drop;
  logic        head_grant;
  logic [1:0]  word_select;

  assign ar_done = ar_valid && ar_ready;
  assign offset_beats = 14'(({14'd0, offset_addr[4:2]} + {1'b0, bag_count}) >> 3) + 14'd1;

  // Buffer positions
  assign offset_position = {offset_fetch[6:3] + offset_delta, offset_fetch[2:0]};
  assign index_position = {index_fetch[6:3] + index_delta, index_fetch[2:0]};
  assign offset_block = offset_end[6:3] + {3'd0, offset_end[2:0] != 3'd0};
  assign index_block = index_end[6:3] + {3'd0, index_end[2:0] != 3'd0};

  // Plan
  assign offset_natural = 4'd8 - {1'b0, offset_fetch[2:0]};
  assign index_natural = 4'd8 - {1'b0, index_fetch[2:0]};
  assign offset_left_clip = offset_left > 14'd8 ? 4'd8 : offset_left[3:0];
  assign offset_len = offset_left_clip < offset_natural ? offset_left_clip : offset_natural;
  assign index_len = index_left < index_natural ? index_left : index_natural;
  assign room = reserved < 8'd8 ? 4'd8 - reserved[3:0] : 4'd0;
  assign paced = pace == 6'd0 && !burst_full;
  assign offset_lead = offset_position[6:3] - offset_read_block;
  assign index_lead = index_position[6:3] - index_read_block;
  assign offset_ok = !offset_stop && offset_len != 4'd0 && offset_lead < 4'd4 && (offset_len <= room || paced);
  assign index_ok = index_active && !index_stop && index_len != 4'd0 && index_lead < 4'd4 &&
                    (index_len <= room || paced);
  assign pick_index = index_ok && (!offset_ok || !last_index);
  assign changing = offset_start || offset_clear || index_init || index_reset;

  // Sequence
  // A read's positions, credit and tag are updated in the cycle after its handshake, from the flop issued,
  // which keeps ar_ready off the wide enables. The plan then waits two cycles for index_left, and none is made
  // in a cycle where a list starts, whose positions load at its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FETCH_IDLE;
      ar_valid <= 1'b0;
      issued <= 1'b0;
      last_index <= 1'b0;
    end else begin
      issued <= ar_done;
      case (state)
        FETCH_IDLE: begin
          state <= FETCH_WAIT;
        end
        FETCH_PLAN: begin
          if (ar_valid) begin
            if (ar_ready) begin
              ar_valid <= 1'b0;
              state <= FETCH_UPDATE;
            end
          end else if (!halt && !changing && (offset_ok || index_ok)) begin
            ar_valid <= 1'b1;
            last_index <= pick_index;
          end
        end
        FETCH_UPDATE: begin
          state <= FETCH_SETTLE;
        end
        FETCH_SETTLE: begin
          state <= FETCH_WAIT;
        end
        FETCH_WAIT: begin
          state <= FETCH_PLAN;
        end
        default: begin
          state <= FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == FETCH_PLAN && !ar_valid) begin
      ar_index <= pick_index;
      if (pick_index) begin
        ar_addr <= {index_fetch, 5'd0};
        ar_beats <= index_len;
        ar_len <= {4'd0, index_len - 4'd1};
        ar_range <= index_owner;
        ar_position <= index_position;
      end else begin
        ar_addr <= {offset_fetch, 5'd0};
        ar_beats <= offset_len;
        ar_len <= {4'd0, offset_len - 4'd1};
        ar_range <= offset_owner;
        ar_position <= offset_position;
      end
    end
  end

  assign offset_idle = !((ar_valid || issued) && !ar_index);
  assign index_idle = !((ar_valid || issued) && ar_index);

  // Offset list position
  // The position has a reset, unlike the index list's, because no flag like index_active holds the offset plan
  // off, and a gate-level run from unknown flops would otherwise see an unknown ar_valid after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_left <= '0;
      offset_end <= '0;
      offset_fetch <= '0;
      offset_delta <= '0;
      offset_owner <= '0;
    end else if (offset_start) begin
      offset_left <= offset_beats;
      offset_end <= {offset_block, offset_addr[7:5]};
      offset_fetch <= offset_addr[ADDR_W-1:5];
      offset_delta <= offset_block - offset_addr[11:8];
      offset_owner <= offset_range;
    end else if (offset_clear) begin
      offset_left <= '0;
    end else if (issued && !ar_index) begin
      offset_left <= offset_left - {10'd0, ar_beats};
      offset_end <= ar_position + {3'd0, ar_beats};
      offset_fetch <= offset_fetch + {31'd0, ar_beats};
    end
  end

  assign offset_done = offset_left == 14'd0 || offset_stop;

  // Index list position: beats still to request, in two stages
  assign index_difference = {1'b0, index_needed} - {1'b0, index_requested};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_active <= 1'b0;
      index_requested <= '0;
      index_left <= '0;
      index_remaining <= '0;
      index_end <= '0;
    end else begin
      if (index_reset) begin
        index_active <= 1'b0;
        index_requested <= '0;
      end else if (index_init) begin
        index_active <= 1'b1;
        index_requested <= '0;
        index_end <= {index_block, index_addr[7:5]};
      end else if (issued && ar_index) begin
        index_requested <= index_requested + {24'd0, ar_beats};
        index_end <= ar_position + {3'd0, ar_beats};
      end
      index_remaining <= index_difference;
      if (index_remaining[28]) begin
        index_left <= 4'd0;
      end else if (index_remaining[27:3] != 25'd0) begin
        index_left <= 4'd8;
      end else begin
        index_left <= {1'b0, index_remaining[2:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (index_init) begin
      index_fetch <= index_addr;
      index_delta <= index_block - index_addr[11:8];
      index_owner <= index_range;
    end else if (issued && ar_index) begin
      index_fetch <= index_fetch + {31'd0, ar_beats};
    end
  end

  // Every index read of the range issued, once the parser has settled index_needed
  assign index_complete = index_active && index_difference == 29'd0 && index_remaining == 29'd0 &&
                          index_left == 4'd0;

  // Credit and pace
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      pace <= '0;
    end else begin
      if (issued) begin
        reserved <= reserved + {4'd0, ar_beats} - {7'd0, list_pop};
      end else if (list_pop) begin
        reserved <= reserved - 8'd1;
      end
      if (issued) begin
        pace <= {ar_beats, 2'b00};
      end else if (pace != 6'd0) begin
        pace <= pace - 6'd1;
      end
    end
  end

  assign quiet = reserved == 8'd0 && !ar_valid && !issued;

  // Burst tags: list beats return in request order, since every list read has the same ID
  assign tag_in = {ar_range, ar_index, ar_len[2:0], ar_position};

  sge_fifo #(
    .WIDTH(TAG_W),
    .DEPTH(TAG_DEPTH)
  ) u_burst_tags (
    .clk(clk),
    .rst_n(rst_n),
    .push(issued),
    .push_data(tag_in),
    .pop(burst_pop),
    .pop_data(burst_head),
    .empty(burst_empty),
    .full(burst_full),
    .count(burst_count)
  );

  // Beats: held off at R only while the list FIFO is full
  assign r_ready = !list_full;
  assign accepted = r_valid && r_ready;
  assign burst_end = beat_count == burst_head[9:7];
  assign burst_pop = accepted && burst_end;
  assign resp_error = accepted && r_resp != 2'b00;
  assign resp_range = burst_head[12:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (accepted) begin
      if (burst_end) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // List FIFO
  assign beat_in = {burst_head[12:10], burst_head[6:0] + {4'd0, beat_count}, r_data};

  sge_fifo #(
    .WIDTH(LIST_W),
    .DEPTH(LIST_DEPTH)
  ) u_list_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(accepted),
    .push_data(beat_in),
    .pop(list_pop),
    .pop_data(list_head),
    .empty(list_empty),
    .full(list_full),
    .count(list_count)
  );

  // Drain: four RAM words per beat; beats of a range that has failed are dropped
  assign head_range = list_head[LIST_W-1 -: 2];
  assign head_index = list_head[LIST_W-3];
  assign head_position = list_head[DATA_W +: 7];
  assign head_drop = range_error[head_range];
  assign write_data = list_head[64*word_select +: 64];
  assign write_position = {head_position, word_select};
  assign offset_write_request = !list_empty && !head_drop && !head_index;
  assign index_write_request = !list_empty && !head_drop && head_index;
  assign head_grant = head_index ? index_write_grant : offset_write_grant;
  assign list_pop = !list_empty && (head_drop || (head_grant && word_select == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_select <= '0;
    end else if (!list_empty && head_drop) begin
      word_select <= '0;
    end else if (head_grant) begin
      word_select <= word_select + 2'd1;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) accepted |-> !burst_empty)
    else $error("sge_walker_fetch: list beat with no list read outstanding");

  assert property (@(posedge clk) disable iff (!rst_n) accepted |-> r_last == burst_end)
    else $error("sge_walker_fetch: rlast does not match the burst length");

  assert property (@(posedge clk) disable iff (!rst_n) {4'd0, list_count} <= reserved)
    else $error("sge_walker_fetch: list FIFO holds beats that were not reserved");

  assert property (@(posedge clk) disable iff (!rst_n) {3'd0, burst_count} <= reserved)
    else $error("sge_walker_fetch: list read outstanding with no beat reserved");

  assert property (@(posedge clk) disable iff (!rst_n) issued |-> !burst_full)
    else $error("sge_walker_fetch: burst tag queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) offset_start || offset_clear |-> offset_idle)
    else $error("sge_walker_fetch: offset list started with an offset read in flight");

  assert property (@(posedge clk) disable iff (!rst_n) index_reset || index_init |-> index_idle)
    else $error("sge_walker_fetch: index list started with an index read in flight");

endmodule
