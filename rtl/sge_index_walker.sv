// Index walker: holds up to four ranges, one a track, and takes each through three stages in order. The offset
// stage reads a range's offset list as soon as the range arrives, the parser turns the offsets into bag records and
// sets how far the index bytes are read, and the decoder turns the index bytes into one item per row, one per empty
// bag and one at the range's end. So the lists of the next ranges are in the buffers before the decoder reaches
// them. List beats pass through the list FIFO into u_list_ram0 (offsets) and u_list_ram1 (index bytes), where each
// list starts in the 256-byte block after the one before it.
module sge_index_walker
  import sge_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Work
  input  logic              work_valid,
  output logic              work_ready,
  input  work_t             work,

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

  // Items
  output logic              item_valid,
  input  logic              item_ready,
  output item_t             item,

  output logic              busy
);

  localparam int RANGES = 4;

  // Ranges held
  logic [RANGES-1:0] range_valid;
  logic [RANGES-1:0] range_listed;
  logic [RANGES-1:0] range_parsed;
  logic [RANGES-1:0] range_error;
  logic [RANGES-1:0] index_known;
  logic [TRK_W-1:0]  range_trk [RANGES];
  logic [ADDR_W-1:8] range_table_base [RANGES];
  logic [ADDR_W-1:2] range_off_addr [RANGES];
  logic [ADDR_W-1:0] range_idx_base [RANGES];
  logic [BAG_W-1:0]  range_first_bag [RANGES];
  logic [BAG_W-1:0]  range_bag_count [RANGES];
  logic [8:0]        offset_position [RANGES];
  logic [8:0]        index_position [RANGES];
  logic [2:0]        index_byte [RANGES];

  // Stage pointers, oldest range first: decode, parse, offset, take
  logic [1:0]  take_range;
  logic [1:0]  offset_range;
  logic [1:0]  parse_range;
  logic [1:0]  decode_range;
  logic        take_work;
  logic        offset_busy;
  logic        offset_start;
  logic        offset_release;
  logic        parse_busy;
  logic        parse_start;
  logic        parse_release;
  logic [3:0]  finished_history;
  logic        decode_busy;
  logic        decode_go;
  logic        decode_start;
  logic        finish_ok;
  logic        halt;

  // Range of the decoder
  logic [TRK_W-1:0]  decode_trk;
  logic [ADDR_W-1:8] decode_table_base;
  logic [BAG_W-1:0]  decode_first_bag;
  logic [BAG_W-1:0]  decode_bag_count;

  // Fetch
  logic        resp_error;
  logic [1:0]  resp_range;
  logic        quiet;
  logic [3:0]  offset_block;
  logic        offset_done;
  logic        offset_idle;
  logic [3:0]  index_block;
  logic        index_complete;
  logic        index_idle;
  logic        offset_write_request;
  logic        index_write_request;
  logic [63:0] write_data;
  logic [8:0]  write_position;
  logic        offset_write_grant;
  logic        index_write_grant;

  // Buffers
  logic        offset_word_valid;
  logic [63:0] offset_word;
  logic        offset_word_pop;
  logic [3:0]  offset_read_block;
  logic        index_word_valid;
  logic [63:0] index_word;
  logic        index_word_pop;
  logic [3:0]  index_read_block;
  logic        index_read_init;
  logic        ram0_ce;
  logic        ram0_we;
  logic [6:0]  ram0_addr;
  logic [63:0] ram0_wdata;
  logic [63:0] ram0_rdata;
  logic        ram1_ce;
  logic        ram1_we;
  logic [6:0]  ram1_addr;
  logic [63:0] ram1_wdata;
  logic [63:0] ram1_rdata;

  // Offsets
  logic              bag_valid;
  logic [31:0]       bag_length;
  logic              bag_empty;
  logic              bag_single;
  logic              bag_error;
  logic [1:0]        bag_range;
  logic              bag_pop;
  logic              bag_own;
  logic              index_init;
  logic [ADDR_W-1:0] index_addr;
  logic [27:0]       index_needed;
  logic              offsets_finished;
  logic              offsets_settled;

  // Decoder
  logic        data_error;
  logic        done;
  logic        waiting;
  logic        drained;
  logic        decoder_busy;

  // Stages
  // A range enters the offset stage once it is taken, the parser once its offset reads have started, and the
  // decoder once the previous range's items have passed the address stages, which read the decoder's range
  // registers. The parser lets go of a range once every index read of it has been issued, or once it fails.
  // A failed range ends only when no stage holds it and no list beat is outstanding, since its slot and its
  // beats' tags are used again.
  assign work_ready = !range_valid[take_range];
  assign take_work = work_valid && work_ready;
  assign offset_start = !offset_busy && range_valid[offset_range] && !range_listed[offset_range];
  assign offset_release = offset_busy && offset_done && offset_idle;
  assign parse_start = !parse_busy && range_listed[parse_range] && !range_parsed[parse_range];
  assign parse_release = parse_busy && !parse_start && index_idle && offsets_settled &&
                         (range_error[parse_range] || (finished_history == 4'hf && index_complete));
  assign decode_go = !decode_busy && range_valid[decode_range] && drained;
  assign halt = decode_busy && range_error[decode_range];
  assign finish_ok = !(offset_busy && offset_range == decode_range) && !(parse_busy && parse_range == decode_range) &&
                     (!range_error[decode_range] || quiet);
  assign bag_own = bag_valid && bag_range == decode_range;
  assign index_read_init = decode_busy && waiting && index_known[decode_range] && !range_error[decode_range];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_range <= '0;
      offset_range <= '0;
      parse_range <= '0;
      decode_range <= '0;
      offset_busy <= 1'b0;
      parse_busy <= 1'b0;
      decode_busy <= 1'b0;
      decode_start <= 1'b0;
      finished_history <= '0;
    end else begin
      if (take_work) begin
        take_range <= take_range + 2'd1;
      end
      if (offset_start) begin
        offset_busy <= 1'b1;
      end else if (offset_release) begin
        offset_busy <= 1'b0;
        offset_range <= offset_range + 2'd1;
      end
      if (parse_start) begin
        parse_busy <= 1'b1;
      end else if (parse_release) begin
        parse_busy <= 1'b0;
        parse_range <= parse_range + 2'd1;
      end
      finished_history <= {finished_history[2:0], offsets_finished && parse_busy && !parse_start};
      if (decode_go) begin
        decode_busy <= 1'b1;
      end else if (done) begin
        decode_busy <= 1'b0;
        decode_range <= decode_range + 2'd1;
      end
      decode_start <= decode_go;
    end
  end

  // Range flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= '0;
      range_listed <= '0;
      range_parsed <= '0;
      range_error <= '0;
      index_known <= '0;
    end else begin
      for (int r = 0; r < RANGES; r++) begin
        if (take_work && take_range == 2'(r)) begin
          range_valid[r] <= 1'b1;
          range_listed[r] <= 1'b0;
          range_parsed[r] <= 1'b0;
          range_error[r] <= 1'b0;
          index_known[r] <= 1'b0;
        end else begin
          if (done && decode_range == 2'(r)) begin
            range_valid[r] <= 1'b0;
          end
          if (offset_start && offset_range == 2'(r)) begin
            range_listed[r] <= 1'b1;
          end
          if (parse_start && parse_range == 2'(r)) begin
            range_parsed[r] <= 1'b1;
          end
          if ((resp_error && resp_range == 2'(r)) || (data_error && decode_range == 2'(r))) begin
            range_error[r] <= 1'b1;
          end
          if (index_init && parse_range == 2'(r)) begin
            index_known[r] <= 1'b1;
          end
        end
      end
    end
  end

  // Range fields and list positions
  always_ff @(posedge clk) begin
    for (int r = 0; r < RANGES; r++) begin
      if (take_work && take_range == 2'(r)) begin
        range_trk[r] <= work.trk;
        range_table_base[r] <= work.table_base[ADDR_W-1:8];
        range_off_addr[r] <= work.off_addr[ADDR_W-1:2];
        range_idx_base[r] <= work.idx_base;
        range_first_bag[r] <= work.first_bag;
        range_bag_count[r] <= work.bag_count;
      end
      if (offset_start && offset_range == 2'(r)) begin
        offset_position[r] <= {offset_block, range_off_addr[r][7:3]};
      end
      if (index_init && parse_range == 2'(r)) begin
        index_position[r] <= {index_block, index_addr[7:3]};
        index_byte[r] <= index_addr[2:0];
      end
    end
    if (decode_go) begin
      decode_trk <= range_trk[decode_range];
      decode_table_base <= range_table_base[decode_range];
      decode_first_bag <= range_first_bag[decode_range];
      decode_bag_count <= range_bag_count[decode_range];
    end
  end

  // List reads and beats
  sge_walker_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .offset_start(offset_start),
    .offset_range(offset_range),
    .offset_addr(range_off_addr[offset_range]),
    .bag_count(range_bag_count[offset_range]),
    .offset_stop(range_error[offset_range]),
    .offset_clear(offset_release),
    .offset_block(offset_block),
    .offset_done(offset_done),
    .offset_idle(offset_idle),
    .index_reset(parse_release),
    .index_init(index_init),
    .index_range(parse_range),
    .index_addr(index_addr[ADDR_W-1:5]),
    .index_needed(index_needed),
    .index_stop(range_error[parse_range]),
    .index_block(index_block),
    .index_complete(index_complete),
    .index_idle(index_idle),
    .halt(halt),
    .range_error(range_error),
    .offset_read_block(offset_read_block),
    .index_read_block(index_read_block),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_addr(ar_addr),
    .ar_len(ar_len),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last),
    .resp_error(resp_error),
    .resp_range(resp_range),
    .offset_write_request(offset_write_request),
    .index_write_request(index_write_request),
    .write_data(write_data),
    .write_position(write_position),
    .offset_write_grant(offset_write_grant),
    .index_write_grant(index_write_grant),
    .quiet(quiet)
  );

  // Offset list buffer
  sge_walker_buffer u_offset_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .read_init(parse_start),
    .read_position(offset_position[parse_range]),
    .write_request(offset_write_request),
    .write_position(write_position),
    .write_data(write_data),
    .write_grant(offset_write_grant),
    .word_valid(offset_word_valid),
    .word_data(offset_word),
    .word_pop(offset_word_pop),
    .read_block(offset_read_block),
    .ram_ce(ram0_ce),
    .ram_we(ram0_we),
    .ram_addr(ram0_addr),
    .ram_wdata(ram0_wdata),
    .ram_rdata(ram0_rdata)
  );

  sge_sram_sp #(
    .WORDS(128),
    .BITS(64)
  ) u_list_ram0 (
    .clk(clk),
    .ce(ram0_ce),
    .we(ram0_we),
    .addr(ram0_addr),
    .wdata(ram0_wdata),
    .rdata(ram0_rdata)
  );

  // Index byte buffer
  sge_walker_buffer u_index_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .read_init(index_read_init),
    .read_position(index_position[decode_range]),
    .write_request(index_write_request),
    .write_position(write_position),
    .write_data(write_data),
    .write_grant(index_write_grant),
    .word_valid(index_word_valid),
    .word_data(index_word),
    .word_pop(index_word_pop),
    .read_block(index_read_block),
    .ram_ce(ram1_ce),
    .ram_we(ram1_we),
    .ram_addr(ram1_addr),
    .ram_wdata(ram1_wdata),
    .ram_rdata(ram1_rdata)
  );

  sge_sram_sp #(
    .WORDS(128),
    .BITS(64)
  ) u_list_ram1 (
    .clk(clk),
    .ce(ram1_ce),
    .we(ram1_we),
    .addr(ram1_addr),
    .wdata(ram1_wdata),
    .rdata(ram1_rdata)
  );

  // Offset parser
  sge_walker_offsets u_offsets (
    .clk(clk),
    .rst_n(rst_n),
    .start(parse_start),
    .half_start(range_off_addr[parse_range][2]),
    .index_base(range_idx_base[parse_range]),
    .bag_count(range_bag_count[parse_range]),
    .range_number(parse_range),
    .stop(!parse_busy || range_error[parse_range]),
    .word_valid(offset_word_valid),
    .word_data(offset_word),
    .word_pop(offset_word_pop),
    .bag_valid(bag_valid),
    .bag_length(bag_length),
    .bag_empty(bag_empty),
    .bag_single(bag_single),
    .bag_error(bag_error),
    .bag_range(bag_range),
    .bag_pop(bag_pop),
    .index_init(index_init),
    .index_addr(index_addr),
    .index_needed(index_needed),
    .finished(offsets_finished),
    .settled(offsets_settled)
  );

  // Varint decoder and items
  sge_walker_decoder u_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .start(decode_start),
    .trk(decode_trk),
    .table_base(decode_table_base),
    .first_bag(decode_first_bag),
    .bag_count(decode_bag_count),
    .index_init(index_read_init),
    .index_byte(index_byte[decode_range]),
    .list_error(range_error[decode_range]),
    .finish_ok(finish_ok),
    .bag_valid(bag_valid),
    .bag_length(bag_length),
    .bag_empty(bag_empty),
    .bag_single(bag_single),
    .bag_error(bag_error),
    .bag_own(bag_own),
    .bag_pop(bag_pop),
    .word_valid(index_word_valid),
    .word_data(index_word),
    .word_pop(index_word_pop),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item(item),
    .data_error(data_error),
    .done(done),
    .waiting(waiting),
    .drained(drained),
    .busy(decoder_busy)
  );

  assign busy = |range_valid || decoder_busy || !quiet;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) work_valid && work_ready |-> work.hops == 2'd0)
    else $error("sge_index_walker: work with hops != 0");

  assert property (@(posedge clk) disable iff (!rst_n) bag_pop |-> bag_own)
    else $error("sge_index_walker: decoder took a bag record of another range");

  assert property (@(posedge clk) disable iff (!rst_n) done |-> decode_busy && finish_ok)
    else $error("sge_index_walker: range ended with a stage or a list beat still on it");

endmodule
