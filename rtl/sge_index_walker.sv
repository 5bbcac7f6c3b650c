// Index walker: fetches each bag range's offset list and index bytes over the slice's read port and emits one
// item per row, one per empty bag and one at the range's end. List beats pass through the list FIFO into
// u_list_ram0 (offsets) and u_list_ram1 (index bytes), each used as two 512-byte halves in ping-pong. The offset
// parser runs ahead of the varint decoder and sets how far the index bytes are read. Once a range's lists are
// all in, the list stage takes the next range while the decoder still issues the current one's items, so the
// next range's list reads overlap them and its items follow at once.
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

  // List beats, always accepted
  input  logic              r_valid,
  input  logic [DATA_W-1:0] r_data,
  input  logic [1:0]        r_resp,
  input  logic              r_last,

  // Items
  output logic              item_valid,
  input  logic              item_ready,
  output item_t             item,

  output logic              busy
);

  // Range of the list stage
  logic [TRK_W-1:0]  range_trk;
  logic [ADDR_W-1:8] range_table_base;
  logic [ADDR_W-1:2] range_off_addr;
  logic [ADDR_W-1:0] range_idx_base;
  logic [BAG_W-1:0]  range_first_bag;
  logic [BAG_W-1:0]  range_bag_count;
  logic        take_work;
  logic        list_valid;
  logic        start;
  logic        list_error;
  logic        list_clean;
  logic [3:0]  finished_history;
  logic        halt;

  // Range of the decoder
  logic [TRK_W-1:0]  decode_trk;
  logic [ADDR_W-1:8] decode_table_base;
  logic [BAG_W-1:0]  decode_first_bag;
  logic [BAG_W-1:0]  decode_bag_count;
  logic        pending;
  logic        decode_valid;
  logic        decode_go;
  logic        decode_start;
  logic        decode_started;
  logic        decode_error;
  logic        same;
  logic        index_direct;
  logic        index_held;
  logic        index_read_init;

  // Fetch
  logic        resp_error;
  logic        quiet;
  logic        fetch_complete;
  logic [3:0]  index_offset;
  logic        offset_write_request;
  logic        index_write_request;
  logic [63:0] write_data;
  logic        offset_write_grant;
  logic        index_write_grant;

  // Buffers
  logic        offset_word_valid;
  logic [63:0] offset_word;
  logic        offset_word_pop;
  logic [1:0]  offset_read_half;
  logic        index_word_valid;
  logic [63:0] index_word;
  logic        index_word_pop;
  logic [1:0]  index_read_half;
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
  logic              bag_pop;
  logic              index_init;
  logic [ADDR_W-1:0] index_addr;
  logic [27:0]       index_needed;
  logic              offset_halt;
  logic              offsets_empty;
  logic              offsets_finished;

  // Decoder
  logic        data_error;
  logic        done;
  logic        drained;
  logic        decoder_busy;

  // Ranges
  // At most two ranges are held: one in the list stage, one in the decoder, which may be the same. A range
  // enters the decoder once the previous one's items have passed the address stages, which read the decoder's
  // range registers. The list stage lets go of a range once its lists are complete without error, or else when
  // the decoder finishes it.
  assign same = list_valid && decode_valid && !pending;
  assign work_ready = !list_valid && !pending && (decode_valid || (drained && offsets_empty));
  assign take_work = work_valid && work_ready;
  assign decode_go = pending && !decode_valid && drained;
  assign list_clean = list_valid && !start && finished_history == 4'hf && fetch_complete && !offset_halt &&
                      !list_error && !resp_error && !(data_error && same);
  assign halt = list_error || !list_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      start <= 1'b0;
      list_error <= 1'b0;
      finished_history <= '0;
      pending <= 1'b0;
      decode_valid <= 1'b0;
      decode_start <= 1'b0;
      decode_started <= 1'b0;
      decode_error <= 1'b0;
    end else begin
      start <= take_work;
      if (take_work) begin
        list_valid <= 1'b1;
      end else if (list_clean || (done && same)) begin
        list_valid <= 1'b0;
      end
      if (start) begin
        list_error <= 1'b0;
      end else if (resp_error || (data_error && same)) begin
        list_error <= 1'b1;
      end
      finished_history <= {finished_history[2:0], offsets_finished && list_valid && !start};

      if (take_work) begin
        pending <= 1'b1;
      end else if (decode_go) begin
        pending <= 1'b0;
      end
      if (decode_go) begin
        decode_valid <= 1'b1;
      end else if (done) begin
        decode_valid <= 1'b0;
      end
      decode_start <= decode_go;
      decode_started <= decode_start;
      if (decode_go) begin
        decode_error <= list_valid && !start && (list_error || resp_error);
      end else if (data_error || (resp_error && same)) begin
        decode_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_work) begin
      range_trk <= work.trk;
      range_table_base <= work.table_base[ADDR_W-1:8];
      range_off_addr <= work.off_addr[ADDR_W-1:2];
      range_idx_base <= work.idx_base;
      range_first_bag <= work.first_bag;
      range_bag_count <= work.bag_count;
    end
    if (decode_go) begin
      decode_trk <= range_trk;
      decode_table_base <= range_table_base;
      decode_first_bag <= range_first_bag;
      decode_bag_count <= range_bag_count;
    end
  end

  // Index list start
  // The index buffer's writer moves to a range's list when the parser finds its start. Its reader and the decoder
  // follow at once if the decoder is already on that range, else one cycle after the decoder takes it.
  assign index_direct = index_init && same && !decode_start;
  assign index_read_init = index_direct || (decode_started && index_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_held <= 1'b0;
    end else if (index_init && !index_direct) begin
      index_held <= 1'b1;
    end else if (index_read_init) begin
      index_held <= 1'b0;
    end
  end

  // List reads and beats
  sge_walker_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .offset_addr(range_off_addr),
    .bag_count(range_bag_count),
    .halt(halt),
    .offset_halt(offset_halt),
    .index_init(index_init),
    .index_addr(index_addr[ADDR_W-1:5]),
    .index_needed(index_needed),
    .offset_read_half(offset_read_half),
    .index_read_half(index_read_half),
    .index_offset(index_offset),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_addr(ar_addr),
    .ar_len(ar_len),
    .r_valid(r_valid),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last),
    .resp_error(resp_error),
    .offset_write_request(offset_write_request),
    .index_write_request(index_write_request),
    .write_data(write_data),
    .offset_write_grant(offset_write_grant),
    .index_write_grant(index_write_grant),
    .quiet(quiet),
    .complete(fetch_complete)
  );

  // Offset list buffer
  sge_walker_buffer u_offset_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .write_init(start),
    .read_init(start),
    .init_addr(range_off_addr[11:3]),
    .write_offset(),
    .write_request(offset_write_request),
    .write_data(write_data),
    .write_grant(offset_write_grant),
    .word_valid(offset_word_valid),
    .word_data(offset_word),
    .word_pop(offset_word_pop),
    .read_half(offset_read_half),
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
  sge_walker_buffer #(
    .APPEND(1'b1)
  ) u_index_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .write_init(index_init),
    .read_init(index_read_init),
    .init_addr(index_addr[11:3]),
    .write_offset(index_offset),
    .write_request(index_write_request),
    .write_data(write_data),
    .write_grant(index_write_grant),
    .word_valid(index_word_valid),
    .word_data(index_word),
    .word_pop(index_word_pop),
    .read_half(index_read_half),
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
    .start(start),
    .half_start(range_off_addr[2]),
    .index_base(range_idx_base),
    .bag_count(range_bag_count),
    .stop(list_error),
    .flush(list_error && !pending),
    .word_valid(offset_word_valid),
    .word_data(offset_word),
    .word_pop(offset_word_pop),
    .bag_valid(bag_valid),
    .bag_length(bag_length),
    .bag_empty(bag_empty),
    .bag_single(bag_single),
    .bag_error(bag_error),
    .bag_pop(bag_pop),
    .index_init(index_init),
    .index_addr(index_addr),
    .index_needed(index_needed),
    .halt(offset_halt),
    .empty(offsets_empty),
    .finished(offsets_finished)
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
    .index_byte(index_addr[2:0]),
    .list_error(decode_error),
    .quiet(!same || quiet),
    .lists_done(!same),
    .bag_valid(bag_valid),
    .bag_length(bag_length),
    .bag_empty(bag_empty),
    .bag_single(bag_single),
    .bag_error(bag_error),
    .bag_pop(bag_pop),
    .word_valid(index_word_valid),
    .word_data(index_word),
    .word_pop(index_word_pop),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item(item),
    .data_error(data_error),
    .done(done),
    .drained(drained),
    .busy(decoder_busy)
  );

  assign busy = list_valid || pending || decode_valid || decoder_busy || !quiet;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) work_valid && work_ready |-> work.hops == 2'd0)
    else $error("sge_index_walker: work with hops != 0");

  assert property (@(posedge clk) disable iff (!rst_n) index_read_init |-> decode_valid)
    else $error("sge_index_walker: index reader moved with no range in the decoder");

  assert property (@(posedge clk) disable iff (!rst_n) index_init |-> !index_held)
    else $error("sge_index_walker: index list found with the last one not yet taken");

endmodule
