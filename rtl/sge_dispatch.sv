// Dispatch: takes a descriptor from the queue, gives it a free track and splits its bags into four consecutive
// ranges, one per slice, sent as work commands into the west chain (u_slice1, then u_slice0) and the east chain
// (u_slice2, then u_slice3). Ranges are formed one per cycle in the order slice 0, 2, 1, 3, so both chains start early.
// A slice's wake request rises when its range is formed, at least one cycle before the command is presented.
// After the handshake it stays up until the slice's own registered chain_busy can have taken over: one cycle for an
// inner slice, three for an outer one, whose command first passes the inner slice's two chain registers.
module sge_dispatch
  import sge_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           dispatch_en,
  input  logic                           dispatch_stop,
  input  logic                           iso_en,

  // Descriptor queue
  input  logic                           desc_valid,
  output logic                           desc_ready,
  // Reserved descriptor bits and the ignored low address bits are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]                   desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]                     desc_slot,

  // Work chains
  output logic                           wk_west_valid,
  input  logic                           wk_west_ready,
  output logic [WORK_W-1:0]              wk_west_data,
  output logic                           wk_east_valid,
  input  logic                           wk_east_ready,
  output logic [WORK_W-1:0]              wk_east_data,
  output logic [3:0]                     dispatch_wake,

  // Track table
  output logic [TRACKS-1:0]              trk_busy,
  output logic [TRACKS-1:0]              trk_alloc,
  output logic [TRACKS-1:0][5:0]         trk_slot,
  output logic [TRACKS-1:0][ADDR_W-10:0] trk_out_base,
  output logic [TRACKS-1:0][2:0]         trk_ranges,
  input  logic [TRACKS-1:0]              trk_done,
  output logic                           empty_done,
  input  logic                           empty_ack,
  output logic                           inflight
);

  // Descriptor fields
  logic [ADDR_W-9:0]     desc_table_base;
  logic [ADDR_W-3:0]     desc_off_base;
  logic [ADDR_W-1:0]     desc_idx_base;
  logic [ADDR_W-10:0]    desc_out_base;
  logic [BAG_W-1:0]      desc_bags;

  // Accept
  logic                  can_take;
  logic                  take_empty;
  logic                  take_work;
  logic [TRACKS-1:0]     free_track;
  logic [TRACKS-1:0]     new_track;
  logic [TRK_W-1:0]      new_trk;
  logic                  bags_over_three;
  logic [2:0]            new_ranges;
  logic [3:0]            new_pending;

  // Held descriptor
  logic                  sending;
  logic [3:0]            pending;
  logic [TRK_W-1:0]      trk;
  logic [ADDR_W-9:0]     table_base;
  logic [ADDR_W-3:0]     off_base;
  logic [ADDR_W-1:0]     idx_base;
  logic [1:0]            remainder;
  logic [BAG_W-1:0]      small_count;
  logic [BAG_W-1:0]      large_count;
  logic [BAG_W-1:0]      first1;
  logic [BAG_W-1:0]      first2;
  logic [BAG_W-1:0]      first3;
  logic [BAG_W-1:0]      desc_base;
  logic [1:0]            desc_remainder;

  // Range forming
  logic                  next_found;
  logic [1:0]            next_slice;
  logic [BAG_W-1:0]      next_first;
  logic [BAG_W-1:0]      next_count;
  logic                  range_valid;
  logic [1:0]            range_slice;
  logic [BAG_W-1:0]      range_first;
  logic [BAG_W-1:0]      range_count;
  logic                  range_west;
  logic                  west_free;
  logic                  east_free;
  logic                  range_move;
  logic                  range_load;
  work_t                 work;

  // Chain outputs
  logic                  west_outer;
  logic                  east_outer;
  logic                  west_handshake;
  logic                  east_handshake;
  logic                  west_valid_next;
  logic                  east_valid_next;
  logic                  west_outer_next;
  logic                  east_outer_next;
  logic                  range_valid_next;
  logic [1:0]            range_slice_next;
  logic [3:0]            pending_next;
  logic [3:0]            wake_next;
  logic [1:0]            west_outer_linger;
  logic [1:0]            east_outer_linger;
  logic [1:0]            west_outer_linger_next;
  logic [1:0]            east_outer_linger_next;

  assign desc_table_base = desc_data[39:8];
  assign desc_off_base = desc_data[64+39:64+2];
  assign desc_bags = desc_data[127:112];
  assign desc_idx_base = desc_data[128+39:128];
  assign desc_out_base = desc_data[192+39:192+9];

  // Accept a descriptor
  assign free_track = ~trk_busy;
  assign new_track = free_track & (~free_track + 1'b1);
  assign can_take = !sending && dispatch_en && !dispatch_stop && !iso_en && desc_valid;
  assign take_empty = can_take && desc_bags == '0 && !empty_done;
  assign take_work = can_take && desc_bags != '0 && free_track != '0;
  assign desc_ready = take_empty || take_work;
  assign bags_over_three = desc_bags[BAG_W-1:2] != '0;

  always_comb begin
    new_trk = '0;
    for (int k = TRACKS - 1; k >= 0; k--) begin
      if (new_track[k]) begin
        new_trk = TRK_W'(k);
      end
    end
  end

  always_comb begin
    if (bags_over_three) begin
      new_ranges = 3'd4;
      new_pending = 4'b1111;
    end else begin
      new_ranges = {1'b0, desc_bags[1:0]};
      new_pending = (4'b0001 << desc_bags[1:0]) - 4'b0001;
    end
  end

  // Next range, slice order 0, 2, 1, 3
  always_comb begin
    next_found = 1'b1;
    if (pending[0]) begin
      next_slice = 2'd0;
    end else if (pending[2]) begin
      next_slice = 2'd2;
    end else if (pending[1]) begin
      next_slice = 2'd1;
    end else begin
      next_slice = 2'd3;
      next_found = pending[3];
    end
  end

  // Slice s takes base + (s < remainder) bags, from bag s * base + min(s, remainder).
  // The sums are formed when the descriptor is taken, so forming a range only selects.
  assign desc_base = {2'b00, desc_bags[BAG_W-1:2]};
  assign desc_remainder = desc_bags[1:0];

  always_comb begin
    case (next_slice)
      2'd0: next_first = '0;
      2'd1: next_first = first1;
      2'd2: next_first = first2;
      default: next_first = first3;
    endcase
    next_count = (next_slice < remainder) ? large_count : small_count;
  end

  // Work command of the formed range
  assign range_west = !range_slice[1];
  assign west_free = !wk_west_valid || wk_west_ready;
  assign east_free = !wk_east_valid || wk_east_ready;
  assign range_move = range_valid && (range_west ? west_free : east_free);
  assign range_load = sending && next_found && (!range_valid || range_move);

  always_comb begin
    work.hops = (range_slice == 2'd0 || range_slice == 2'd3) ? 2'd1 : 2'd0;
    work.trk = trk;
    work.table_base = {table_base, 8'd0};
    work.off_addr = {off_base + (ADDR_W - 2)'(range_first), 2'd0};
    work.idx_base = idx_base;
    work.first_bag = range_first;
    work.bag_count = range_count;
  end

  // Next control state
  assign west_handshake = wk_west_valid && wk_west_ready;
  assign east_handshake = wk_east_valid && wk_east_ready;

  always_comb begin
    pending_next = pending;
    range_valid_next = range_valid;
    range_slice_next = range_slice;
    west_valid_next = wk_west_valid && !wk_west_ready;
    east_valid_next = wk_east_valid && !wk_east_ready;
    west_outer_next = west_outer;
    east_outer_next = east_outer;

    if (range_move) begin
      range_valid_next = 1'b0;
      if (range_west) begin
        west_valid_next = 1'b1;
        west_outer_next = range_slice == 2'd0;
      end else begin
        east_valid_next = 1'b1;
        east_outer_next = range_slice == 2'd3;
      end
    end

    if (range_load) begin
      range_valid_next = 1'b1;
      range_slice_next = next_slice;
      pending_next[next_slice] = 1'b0;
    end

    if (take_work) begin
      pending_next = new_pending;
    end

    if (west_handshake && west_outer) begin
      west_outer_linger_next = 2'd3;
    end else if (west_outer_linger != 2'd0) begin
      west_outer_linger_next = west_outer_linger - 2'd1;
    end else begin
      west_outer_linger_next = 2'd0;
    end

    if (east_handshake && east_outer) begin
      east_outer_linger_next = 2'd3;
    end else if (east_outer_linger != 2'd0) begin
      east_outer_linger_next = east_outer_linger - 2'd1;
    end else begin
      east_outer_linger_next = 2'd0;
    end

    if (iso_en) begin
      pending_next = '0;
      range_valid_next = 1'b0;
      west_valid_next = 1'b0;
      east_valid_next = 1'b0;
      west_outer_linger_next = 2'd0;
      east_outer_linger_next = 2'd0;
    end
  end

  // The inner slice of a chain wakes with the outer one, because the command passes through it.
  always_comb begin
    wake_next[0] = (west_valid_next && west_outer_next) || (range_valid_next && range_slice_next == 2'd0)
      || west_outer_linger_next != 2'd0;
    wake_next[1] = west_valid_next || (range_valid_next && !range_slice_next[1]) || (west_handshake && !iso_en)
      || west_outer_linger_next != 2'd0;
    wake_next[2] = east_valid_next || (range_valid_next && range_slice_next[1]) || (east_handshake && !iso_en)
      || east_outer_linger_next != 2'd0;
    wake_next[3] = (east_valid_next && east_outer_next) || (range_valid_next && range_slice_next == 2'd3)
      || east_outer_linger_next != 2'd0;
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      pending <= '0;
      range_valid <= 1'b0;
      range_slice <= 2'd0;
      wk_west_valid <= 1'b0;
      wk_east_valid <= 1'b0;
      west_outer <= 1'b0;
      east_outer <= 1'b0;
      west_outer_linger <= 2'd0;
      east_outer_linger <= 2'd0;
      dispatch_wake <= '0;
      empty_done <= 1'b0;
    end else begin
      sending <= take_work || (sending && !iso_en && (pending_next != '0 || range_valid_next));
      pending <= pending_next;
      range_valid <= range_valid_next;
      range_slice <= range_slice_next;
      wk_west_valid <= west_valid_next;
      wk_east_valid <= east_valid_next;
      west_outer <= west_outer_next;
      east_outer <= east_outer_next;
      west_outer_linger <= west_outer_linger_next;
      east_outer_linger <= east_outer_linger_next;
      dispatch_wake <= wake_next;
      empty_done <= take_empty || (empty_done && !empty_ack);
    end
  end

  // Held descriptor and formed range
  always_ff @(posedge clk) begin
    if (take_work) begin
      trk <= new_trk;
      table_base <= desc_table_base;
      off_base <= desc_off_base;
      idx_base <= desc_idx_base;
      remainder <= desc_remainder;
      small_count <= desc_base;
      large_count <= desc_base + BAG_W'(1);
      first1 <= desc_base + BAG_W'(desc_remainder != 2'd0);
      first2 <= {desc_base[BAG_W-2:0], 1'b0} + BAG_W'(desc_remainder[1] ? 2'd2 : desc_remainder);
      first3 <= desc_base + {desc_base[BAG_W-2:0], 1'b0} + BAG_W'(desc_remainder);
    end

    if (range_load) begin
      range_first <= next_first;
      range_count <= next_count;
    end

    if (range_move && range_west) begin
      wk_west_data <= work;
    end

    if (range_move && !range_west) begin
      wk_east_data <= work;
    end
  end

  // A descriptor counts from the cycle it is taken, so a drain check in that cycle can't miss it.
  assign inflight = desc_ready || sending || empty_done || trk_busy != '0;

  // Track table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_busy <= '0;
      trk_alloc <= '0;
      trk_ranges <= '0;
    end else begin
      trk_alloc <= take_work ? new_track : '0;
      for (int k = 0; k < TRACKS; k++) begin
        if (take_work && new_track[k]) begin
          trk_busy[k] <= 1'b1;
          trk_ranges[k] <= new_ranges;
        end else if (trk_done[k]) begin
          trk_busy[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TRACKS; k++) begin
      if (take_work && new_track[k]) begin
        trk_slot[k] <= desc_slot;
        trk_out_base[k] <= desc_out_base;
      end
    end
  end

endmodule
