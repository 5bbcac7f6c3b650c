// Output stage: merges the west and east result chains per bag and writes each bag as one 16-beat AXI4 burst.
// A merged beat goes to a two-beat FIFO in front of W while nothing older waits, and otherwise into the spill array
// u_stage_ram0..1 (256 beats), which drains first while the chains are held.
// A track completes when every range's token is in and every burst it opened has its B response.
// After isolation every burst already opened is finished with wstrb 0 beats, and the tracks in flight fail
// with cause 4.
module sge_out_stage
  import sge_pkg::*;
#(
  parameter int AW_DEPTH = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           iso_en,

  // Result chains, after the clamps
  input  logic                           rs_west_valid,
  output logic                           rs_west_ready,
  input  logic [RESULT_W-1:0]            rs_west_data,
  input  logic                           rs_east_valid,
  output logic                           rs_east_ready,
  input  logic [RESULT_W-1:0]            rs_east_data,

  // Track table, held by dispatch
  input  logic [TRACKS-1:0]              trk_busy,
  input  logic [TRACKS-1:0]              trk_alloc,
  input  logic [TRACKS-1:0][5:0]         trk_slot,
  input  logic [TRACKS-1:0][ADDR_W-10:0] trk_out_base,
  input  logic [TRACKS-1:0][2:0]         trk_ranges,
  output logic [TRACKS-1:0]              trk_done,
  input  logic                           empty_done,
  output logic                           empty_ack,

  // Write port; aw_addr holds address bits 39:9
  output logic                           aw_valid,
  input  logic                           aw_ready,
  output logic [TRK_W-1:0]               aw_id,
  output logic [ADDR_W-10:0]             aw_addr,
  output logic                           w_valid,
  input  logic                           w_ready,
  output logic [DATA_W-1:0]              w_data,
  output logic                           w_strobe,
  output logic                           w_last,
  input  logic                           b_valid,
  input  logic [TRK_W-1:0]               b_id,
  input  logic [1:0]                     b_resp,

  // Completion
  output logic                           done_pulse,
  output logic                           fail_pulse,
  output logic [5:0]                     fail_slot,
  output logic [2:0]                     fail_cause,
  output logic                           out_empty
);

  localparam int BASE_W = ADDR_W - 9;
  localparam int AW_COUNT_W = $clog2(AW_DEPTH) + 1;
  localparam int SPILL_BEATS = 256;

  // Input registers
  logic                  west_valid;
  logic                  west_take;
  logic [RESULT_W-1:0]   west_word;
  logic                  east_valid;
  logic                  east_take;
  logic [RESULT_W-1:0]   east_word;
  result_t               west_head;
  result_t               east_head;

  // Merge
  logic                  locked;
  logic                  current_east;
  logic                  prefer_east;
  logic [3:0]            beat_count;
  logic                  select_east;
  result_t               head;
  logic                  head_valid;
  logic                  merge_enable;
  logic                  bag_start;
  logic                  take_token;
  logic                  take_beat;
  logic                  aw_room;
  logic                  merge_in_ready;

  // Events from the merge
  logic                  aw_event;
  logic [TRK_W-1:0]      aw_event_trk;
  logic [BAG_W-1:0]      aw_event_bag;
  logic                  token_event;
  logic [TRK_W-1:0]      token_trk;
  logic                  token_err;
  logic                  token_list_err;

  // AW address and queue
  logic                  aw_staged;
  logic [TRK_W+BASE_W-1:0] aw_push_data;
  logic [TRK_W+BASE_W-1:0] aw_pop_data;
  logic                  aw_pop;
  logic                  aw_empty;
  logic                  aw_full;
  logic [AW_COUNT_W-1:0] aw_count;

  // Spill array and output FIFO
  logic                  merge_valid;
  logic                  merge_take;
  logic [DATA_W-1:0]     merge_data;
  logic [8:0]            spill_count;
  logic [7:0]            spill_write_ptr;
  logic [7:0]            spill_read_ptr;
  logic                  spill_empty;
  logic                  spill_full;
  logic                  spill_read;
  logic                  spill_write;
  logic                  read_pending;
  logic                  read_room;
  logic                  direct;
  logic [1:0]            fifo_count;
  logic                  fifo_write_ptr;
  logic                  fifo_read_ptr;
  logic [DATA_W-1:0]     fifo_data [2];
  logic                  fifo_push;
  logic                  fifo_pop;
  logic                  ram_ce;
  logic                  ram_we;
  logic [7:0]            ram_addr;
  logic [DATA_W-1:0]     ram_rdata;

  // W bookkeeping
  logic                  fill;
  logic [9:0]            w_owed;
  logic [3:0]            w_beat;
  logic                  w_handshake;

  // Tracks
  logic [TRACKS-1:0][15:0] outstanding;
  logic [TRACKS-1:0][2:0]  tokens;
  logic [TRACKS-1:0]     burst_opened;
  logic [TRACKS-1:0]     burst_closed;
  logic [TRACKS-1:0]     row_error;
  logic [TRACKS-1:0]     list_error;
  logic [TRACKS-1:0]     write_error;
  logic [TRACKS-1:0]     rail_lost;
  logic [TRACKS-1:0]     closing;
  logic [TRACKS-1:0]     complete;
  logic [TRACKS-1:0]     ready_to_close;
  logic [TRACKS-1:0]     pick;
  logic [5:0]            pick_slot;
  logic                  pick_failed;
  logic [2:0]            pick_cause;

  // Input registers
  sge_reg_slice #(
    .WIDTH(RESULT_W)
  ) u_west_in (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(rs_west_valid),
    .in_ready(rs_west_ready),
    .in_data(rs_west_data),
    .out_valid(west_valid),
    .out_ready(west_take),
    .out_data(west_word)
  );

  sge_reg_slice #(
    .WIDTH(RESULT_W)
  ) u_east_in (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(rs_east_valid),
    .in_ready(rs_east_ready),
    .in_data(rs_east_data),
    .out_valid(east_valid),
    .out_ready(east_take),
    .out_data(east_word)
  );

  assign west_head = result_t'(west_word);
  assign east_head = result_t'(east_word);

  // Merge, round robin per bag
  always_comb begin
    if (locked) begin
      select_east = current_east;
    end else if (west_valid && east_valid) begin
      select_east = prefer_east;
    end else begin
      select_east = east_valid;
    end
  end

  assign head = select_east ? east_head : west_head;
  assign head_valid = select_east ? east_valid : west_valid;
  assign merge_enable = !iso_en && !fill;
  assign aw_room = ({1'b0, aw_count} + (AW_COUNT_W + 1)'(aw_event) + (AW_COUNT_W + 1)'(aw_staged))
    < (AW_COUNT_W + 1)'(AW_DEPTH);
  assign bag_start = !locked && !head.token;
  assign take_token = merge_enable && head_valid && !locked && head.token;
  assign take_beat = merge_enable && head_valid && (locked || (!head.token && aw_room)) && merge_in_ready;
  assign west_take = iso_en || ((take_token || take_beat) && !select_east);
  assign east_take = iso_en || ((take_token || take_beat) && select_east);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      current_east <= 1'b0;
      prefer_east <= 1'b0;
      beat_count <= 4'd0;
    end else if (iso_en) begin
      locked <= 1'b0;
      beat_count <= 4'd0;
    end else begin
      if (take_token) begin
        prefer_east <= !select_east;
      end

      if (take_beat) begin
        beat_count <= beat_count + 4'd1;
        if (bag_start) begin
          locked <= 1'b1;
          current_east <= select_east;
          prefer_east <= !select_east;
        end else if (beat_count == 4'd15) begin
          locked <= 1'b0;
        end
      end
    end
  end

  sge_reg_slice #(
    .WIDTH(DATA_W)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(take_beat),
    .in_ready(merge_in_ready),
    .in_data(head.data),
    .out_valid(merge_valid),
    .out_ready(merge_take),
    .out_data(merge_data)
  );

  // Merge events, one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_event <= 1'b0;
      token_event <= 1'b0;
    end else begin
      aw_event <= take_beat && bag_start;
      token_event <= take_token;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat && bag_start) begin
      aw_event_trk <= head.trk;
      aw_event_bag <= head.bag;
    end

    if (take_token) begin
      token_trk <= head.trk;
      token_err <= head.err;
      token_list_err <= head.data[0];
    end
  end

  // AW address, registered before the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_staged <= 1'b0;
    end else begin
      aw_staged <= aw_event;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_event) begin
      aw_push_data <= {aw_event_trk, trk_out_base[aw_event_trk] + BASE_W'(aw_event_bag)};
    end
  end

  assign aw_pop = aw_valid && aw_ready;
  assign aw_valid = !aw_empty;
  assign aw_id = aw_pop_data[TRK_W+BASE_W-1:BASE_W];
  assign aw_addr = aw_pop_data[BASE_W-1:0];

  sge_fifo #(
    .WIDTH(TRK_W + BASE_W),
    .DEPTH(AW_DEPTH)
  ) u_aw_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(aw_staged),
    .push_data(aw_push_data),
    .pop(aw_pop),
    .pop_data(aw_pop_data),
    .empty(aw_empty),
    .full(aw_full),
    .count(aw_count)
  );

  // Spill array control: a read has the port first, a write waits, and the chains wait with it.
  assign spill_empty = spill_count == 9'd0;
  assign spill_full = spill_count[8];
  assign fifo_pop = !fill && fifo_count != 2'd0 && w_ready;

  always_comb begin
    case (fifo_count)
      2'd0: read_room = 1'b1;
      2'd1: read_room = !read_pending || fifo_pop;
      default: read_room = fifo_pop && !read_pending;
    endcase
  end

  // A beat may not enter the array while the array is empty and its last beat is still being read,
  // because the FIFO will have room for it in the next cycle; spilling it would halve the drain rate.
  assign direct = !fill && merge_valid && spill_empty && !read_pending && (fifo_count != 2'd2 || fifo_pop);
  assign spill_read = !fill && !spill_empty && read_room;
  assign spill_write = !fill && merge_valid && !direct && !spill_read && !spill_full
    && !(spill_empty && read_pending);
  assign merge_take = fill || direct || spill_write;
  assign fifo_push = direct || (read_pending && !fill);

  assign ram_ce = spill_read || spill_write;
  assign ram_we = spill_write;
  assign ram_addr = spill_write ? spill_write_ptr : spill_read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_count <= 9'd0;
      spill_write_ptr <= 8'd0;
      spill_read_ptr <= 8'd0;
      read_pending <= 1'b0;
      fifo_count <= 2'd0;
      fifo_write_ptr <= 1'b0;
      fifo_read_ptr <= 1'b0;
    end else if (fill) begin
      spill_count <= 9'd0;
      spill_write_ptr <= 8'd0;
      spill_read_ptr <= 8'd0;
      read_pending <= 1'b0;
      fifo_count <= 2'd0;
      fifo_write_ptr <= 1'b0;
      fifo_read_ptr <= 1'b0;
    end else begin
      if (spill_write) begin
        spill_count <= spill_count + 9'd1;
        spill_write_ptr <= spill_write_ptr + 8'd1;
      end

      if (spill_read) begin
        spill_count <= spill_count - 9'd1;
        spill_read_ptr <= spill_read_ptr + 8'd1;
      end

      read_pending <= spill_read;

      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 2'd1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 2'd1;
      end

      if (fifo_push) begin
        fifo_write_ptr <= !fifo_write_ptr;
      end

      if (fifo_pop) begin
        fifo_read_ptr <= !fifo_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write_ptr] <= read_pending ? ram_rdata : merge_data;
    end
  end

  sge_sram_sp #(
    .WORDS(SPILL_BEATS),
    .BITS(128)
  ) u_stage_ram0 (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(merge_data[127:0]),
    .rdata(ram_rdata[127:0])
  );

  sge_sram_sp #(
    .WORDS(SPILL_BEATS),
    .BITS(128)
  ) u_stage_ram1 (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(merge_data[255:128]),
    .rdata(ram_rdata[255:128])
  );

  // W: FIFO head, or wstrb 0 beats that finish the queued bursts after isolation
  assign w_valid = fill ? (w_owed != 10'd0) : (fifo_count != 2'd0);
  assign w_data = fifo_data[fifo_read_ptr];
  assign w_strobe = !fill;
  assign w_last = w_beat == 4'd15;
  assign w_handshake = w_valid && w_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 1'b0;
      w_owed <= 10'd0;
      w_beat <= 4'd0;
    end else begin
      fill <= iso_en || (fill && w_owed != 10'd0);

      if (aw_event && !w_handshake) begin
        w_owed <= w_owed + 10'd16;
      end else if (aw_event && w_handshake) begin
        w_owed <= w_owed + 10'd15;
      end else if (w_handshake) begin
        w_owed <= w_owed - 10'd1;
      end

      if (w_handshake) begin
        w_beat <= w_beat + 4'd1;
      end
    end
  end

  // Tracks
  always_comb begin
    for (int k = 0; k < TRACKS; k++) begin
      burst_opened[k] = aw_event && aw_event_trk == TRK_W'(k);
      burst_closed[k] = b_valid && b_id == TRK_W'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      tokens <= '0;
      row_error <= '0;
      list_error <= '0;
      write_error <= '0;
      rail_lost <= '0;
      closing <= '0;
      complete <= '0;
    end else begin
      for (int k = 0; k < TRACKS; k++) begin
        if (burst_opened[k] != burst_closed[k]) begin
          outstanding[k] <= outstanding[k] + {{15{burst_closed[k]}}, 1'b1};
        end

        if (trk_alloc[k]) begin
          tokens[k] <= 3'd0;
          row_error[k] <= 1'b0;
          list_error[k] <= 1'b0;
          write_error[k] <= 1'b0;
          rail_lost[k] <= 1'b0;
        end else begin
          if (token_event && token_trk == TRK_W'(k)) begin
            tokens[k] <= tokens[k] + 3'd1;
            if (token_err && token_list_err) begin
              list_error[k] <= 1'b1;
            end else if (token_err) begin
              row_error[k] <= 1'b1;
            end
          end

          if (b_valid && b_id == TRK_W'(k) && b_resp != 2'b00) begin
            write_error[k] <= 1'b1;
          end

          if (iso_en && trk_busy[k] && !closing[k]) begin
            rail_lost[k] <= 1'b1;
          end
        end

        if (pick[k]) begin
          closing[k] <= 1'b1;
        end else if (!trk_busy[k]) begin
          closing[k] <= 1'b0;
        end

        // The counters of a new track clear in its first cycle, so that cycle can't complete it.
        complete[k] <= trk_busy[k] && !trk_alloc[k] && !closing[k]
          && (rail_lost[k] || tokens[k] == trk_ranges[k]) && outstanding[k] == 16'd0;
      end
    end
  end

  // Completion, one per cycle; a descriptor without bags takes a cycle in which no track completes
  assign ready_to_close = complete & ~closing;
  assign pick = ready_to_close & (~ready_to_close + 1'b1);
  assign empty_ack = empty_done && ready_to_close == '0;

  always_comb begin
    pick_slot = 6'd0;
    pick_failed = 1'b0;
    pick_cause = 3'd0;
    for (int k = 0; k < TRACKS; k++) begin
      if (pick[k]) begin
        pick_slot = trk_slot[k];
        pick_failed = rail_lost[k] || write_error[k] || list_error[k] || row_error[k];
        if (rail_lost[k]) begin
          pick_cause = 3'd4;
        end else if (write_error[k]) begin
          pick_cause = 3'd3;
        end else if (list_error[k]) begin
          pick_cause = 3'd1;
        end else begin
          pick_cause = 3'd2;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_done <= '0;
      done_pulse <= 1'b0;
      fail_pulse <= 1'b0;
      fail_slot <= 6'd0;
      fail_cause <= 3'd0;
    end else begin
      trk_done <= pick;
      done_pulse <= pick != '0 || empty_ack;
      fail_pulse <= pick_failed;
      if (pick_failed) begin
        fail_slot <= pick_slot;
        fail_cause <= pick_cause;
      end
    end
  end

  // Empty: no beat held, no burst open or queued, every B received
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_empty <= 1'b1;
    end else begin
      out_empty <= !west_valid && !east_valid && !locked && !merge_valid && spill_empty && fifo_count == 2'd0
        && !read_pending && !aw_event && !aw_staged && !token_event && aw_empty && w_owed == 10'd0 && outstanding == '0
        && (!fill || iso_en);
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) take_beat |-> head.beat == beat_count)
    else $error("sge_out_stage: beat %0d of a bag arrives as beat %0d", beat_count, head.beat);
  assert property (@(posedge clk) disable iff (!rst_n) take_token |-> head.beat == 4'd0 && head.data[DATA_W-1:1] == '0)
    else $error("sge_out_stage: token beat with beat or data set");
  assert property (@(posedge clk) disable iff (!rst_n) !(aw_staged && aw_full))
    else $error("sge_out_stage: AW queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(w_handshake && w_owed == 10'd0))
    else $error("sge_out_stage: W beat without a queued burst");
  assert property (@(posedge clk) disable iff (!rst_n) b_valid |-> outstanding[b_id] != 16'd0)
    else $error("sge_out_stage: B for track %0d without an open burst", b_id);

endmodule
