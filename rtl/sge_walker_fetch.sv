// List read engine of the index walker: plans list reads, tags list beats and drains them into the list RAMs.
// A read is issued only when the list FIFO's free space covers it and every beat already outstanding, and
// only into a buffer half that the reader has left, so list beats are always accepted. Bursts stay inside
// one 256-byte block, which keeps them within 4 KB and within one buffer half.
module sge_walker_fetch
  import sge_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Range control
  input  logic              start,
  input  logic [ADDR_W-1:2] offset_addr,
  input  logic [BAG_W-1:0]  bag_count,
  input  logic              halt,
  input  logic              offset_halt,

  // Index list
  input  logic              index_init,
  input  logic [ADDR_W-1:5] index_addr,
  input  logic [27:0]       index_needed,

  // Reader positions in the buffers (buffer position bits 10:9), and the index buffer's offset from the list
  // address in 256-byte blocks
  input  logic [1:0]        offset_read_half,
  input  logic [1:0]        index_read_half,
  input  logic [3:0]        index_offset,

  // List reads
  output logic              ar_valid,
  input  logic              ar_ready,
  output logic [ADDR_W-1:0] ar_addr,
  output logic [7:0]        ar_len,

  // List beats
  input  logic              r_valid,
  input  logic [DATA_W-1:0] r_data,
  input  logic [1:0]        r_resp,
  input  logic              r_last,
  output logic              resp_error,

  // Buffer writes
  output logic              offset_write_request,
  output logic              index_write_request,
  output logic [63:0]       write_data,
  input  logic              offset_write_grant,
  input  logic              index_write_grant,

  output logic              quiet,
  output logic              complete
);

  localparam int LIST_DEPTH = 8;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_PLAN,
    FETCH_UPDATE,
    FETCH_SETTLE,
    FETCH_WAIT
  } fetch_state_e;

  fetch_state_e state;

  // Fetch positions: address bits 39:5 of the next beat
  logic [34:0] offset_fetch;
  logic [13:0] offset_left;
  logic [34:0] index_fetch;
  logic [27:0] index_requested;
  logic        index_active;
  logic [28:0] index_remaining;
  logic [28:0] index_difference;
  logic [3:0]  index_left;

  // Read planning
  logic [3:0]  offset_natural;
  logic [3:0]  index_natural;
  logic [3:0]  offset_left_clip;
  logic [3:0]  offset_len;
  logic [3:0]  index_len;
  logic [3:0]  room;
  logic        offset_half_ok;
  logic        index_half_ok;
  logic [3:0]  index_block;
  logic        offset_ok;
  logic        index_ok;
  logic        pick_index;
  logic        last_index;
  logic        ar_index;
  logic [3:0]  ar_beats;
  logic        ar_done;
  logic        issued;
  logic [13:0] offset_beats;

  // Beats reserved: outstanding on the port plus held in the list FIFO
  logic [3:0]  reserved;

  // Burst tags
  logic        burst_pop;
  logic [3:0]  burst_head;
  logic        burst_empty;
  logic        burst_full;
  logic [3:0]  burst_count;
  logic [2:0]  beat_count;
  logic        burst_end;

  // List FIFO
  logic               list_pop;
  logic [DATA_W:0]    list_head;
  logic               list_empty;
  logic               list_full;
  logic [3:0]         list_count;
  logic               head_index;
  logic [1:0]         word_select;
  logic               head_grant;

  assign ar_done = ar_valid && ar_ready;
  assign offset_beats = 14'(({14'd0, offset_addr[4:2]} + {1'b0, bag_count}) >> 3) + 14'd1;

  // Plan
  assign offset_natural = 4'd8 - {1'b0, offset_fetch[2:0]};
  assign index_natural = 4'd8 - {1'b0, index_fetch[2:0]};
  assign offset_left_clip = offset_left > 14'd8 ? 4'd8 : offset_left[3:0];
  assign offset_len = offset_left_clip < offset_natural ? offset_left_clip : offset_natural;
  assign index_len = index_left < index_natural ? index_left : index_natural;
  assign room = 4'd8 - reserved;
  assign offset_half_ok = offset_fetch[5:4] - offset_read_half != 2'd2;
  assign index_block = index_fetch[6:3] + index_offset;
  assign index_half_ok = index_block[2:1] - index_read_half != 2'd2;
  assign offset_ok = !offset_halt && offset_len != 4'd0 && offset_half_ok && offset_len <= room;
  assign index_ok = index_active && index_len != 4'd0 && index_half_ok && index_len <= room;
  assign pick_index = index_ok && (!offset_ok || !last_index);

  // Sequence
  // A read's positions, credit and tag are updated in the cycle after its handshake, from the flop issued,
  // which keeps ar_ready off the wide enables. The plan then waits two cycles for index_left.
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
          if (start) begin
            state <= FETCH_WAIT;
          end
        end
        FETCH_PLAN: begin
          if (ar_valid) begin
            if (ar_ready) begin
              ar_valid <= 1'b0;
              state <= FETCH_UPDATE;
            end
          end else if (start) begin
            state <= FETCH_WAIT;
          end else if (!halt && (offset_ok || index_ok)) begin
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
      end else begin
        ar_addr <= {offset_fetch, 5'd0};
        ar_beats <= offset_len;
        ar_len <= {4'd0, offset_len - 4'd1};
      end
    end
  end

  // Offset list position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_left <= '0;
    end else if (start) begin
      offset_left <= offset_beats;
    end else if (issued && !ar_index) begin
      offset_left <= offset_left - {10'd0, ar_beats};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      offset_fetch <= offset_addr[ADDR_W-1:5];
    end else if (issued && !ar_index) begin
      offset_fetch <= offset_fetch + {31'd0, ar_beats};
    end
  end

  // Index list position: beats still to request, in two stages
  assign index_difference = {1'b0, index_needed} - {1'b0, index_requested};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_active <= 1'b0;
      index_requested <= '0;
      index_left <= '0;
      index_remaining <= '0;
    end else begin
      if (start) begin
        index_active <= 1'b0;
        index_requested <= '0;
      end else if (index_init) begin
        index_active <= 1'b1;
        index_requested <= '0;
      end else if (issued && ar_index) begin
        index_requested <= index_requested + {24'd0, ar_beats};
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
    end else if (issued && ar_index) begin
      index_fetch <= index_fetch + {31'd0, ar_beats};
    end
  end

  // Credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (issued) begin
      reserved <= reserved + ar_beats - {3'd0, list_pop};
    end else if (list_pop) begin
      reserved <= reserved - 4'd1;
    end
  end

  assign quiet = reserved == 4'd0 && !ar_valid && !issued;

  // Every list read of the range issued and its beats written, once the parser has settled index_needed
  assign complete = quiet && offset_left == 14'd0 && index_active && index_difference == 29'd0 &&
                    index_remaining == 29'd0 && index_left == 4'd0;

  // Burst tags: list beats return in request order, since every list read has the same ID
  sge_fifo #(
    .WIDTH(4),
    .DEPTH(LIST_DEPTH)
  ) u_burst_tags (
    .clk(clk),
    .rst_n(rst_n),
    .push(issued),
    .push_data({ar_index, ar_len[2:0]}),
    .pop(burst_pop),
    .pop_data(burst_head),
    .empty(burst_empty),
    .full(burst_full),
    .count(burst_count)
  );

  assign burst_end = beat_count == burst_head[2:0];
  assign burst_pop = r_valid && burst_end;
  assign resp_error = r_valid && r_resp != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (r_valid) begin
      if (burst_end) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // List FIFO
  sge_fifo #(
    .WIDTH(DATA_W + 1),
    .DEPTH(LIST_DEPTH)
  ) u_list_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(r_valid),
    .push_data({burst_head[3], r_data}),
    .pop(list_pop),
    .pop_data(list_head),
    .empty(list_empty),
    .full(list_full),
    .count(list_count)
  );

  // Drain: four RAM words per beat; after an error the beats are dropped
  assign head_index = list_head[DATA_W];
  assign write_data = list_head[64*word_select +: 64];
  assign offset_write_request = !list_empty && !halt && !head_index;
  assign index_write_request = !list_empty && !halt && head_index;
  assign head_grant = head_index ? index_write_grant : offset_write_grant;
  assign list_pop = halt ? !list_empty : head_grant && word_select == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_select <= '0;
    end else if (halt) begin
      word_select <= '0;
    end else if (head_grant) begin
      word_select <= word_select + 2'd1;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) r_valid |-> !burst_empty)
    else $error("sge_walker_fetch: list beat with no list read outstanding");

  assert property (@(posedge clk) disable iff (!rst_n) r_valid |-> !list_full)
    else $error("sge_walker_fetch: list beat with the list FIFO full");

  assert property (@(posedge clk) disable iff (!rst_n) r_valid |-> r_last == burst_end)
    else $error("sge_walker_fetch: rlast does not match the burst length");

  assert property (@(posedge clk) disable iff (!rst_n) reserved <= 4'(LIST_DEPTH))
    else $error("sge_walker_fetch: more list beats reserved than the FIFO holds");

  assert property (@(posedge clk) disable iff (!rst_n) list_count <= reserved)
    else $error("sge_walker_fetch: list FIFO holds beats that were not reserved");

  assert property (@(posedge clk) disable iff (!rst_n) burst_count <= reserved)
    else $error("sge_walker_fetch: list read outstanding with no beat reserved");

  assert property (@(posedge clk) disable iff (!rst_n) issued |-> !burst_full)
    else $error("sge_walker_fetch: burst tag queue overflow");

endmodule
