// Outstanding-request table of a slice. Every item takes the next of 64 entries in order, and a row item queues its
// read with the entry number as ID. Returned beats are counted per entry and written to the reassembly buffer at
// {entry, beat[2:1]} in bank beat[0]. The head entry retires once its row is in the buffer, as eight beats read one
// per cycle, while the status of the entry after it is looked up for the next cycle.
module sge_req_table import sge_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              item_valid,
  output logic              item_ready,
  input  item_t             item,
  output logic              ar_valid,
  input  logic              ar_ready,
  output logic [5:0]        ar_entry,
  output logic [ADDR_W-1:0] ar_addr,
  input  logic              r_valid,
  output logic              r_ready,
  input  logic [5:0]        r_entry,
  input  logic [DATA_W-1:0] r_data,
  input  logic [1:0]        r_resp,
  input  logic              r_last,
  output logic              out_valid,
  input  logic              out_ready,
  output beat_t             out_beat,
  output logic              busy
);

  localparam int AR_DEPTH = 4;
  localparam int TAG_DEPTH = 4;
  localparam int WBUF_DEPTH = 4;

  typedef struct packed {
    item_kind_e       kind;
    logic             first;
    logic             last;
    logic             err;
    logic [TRK_W-1:0] trk;
    logic [BAG_W-1:0] bag;
  } meta_t;

  typedef struct packed {
    meta_t      meta;
    logic [2:0] beat;
  } tag_t;

  localparam int TAG_W = $bits(tag_t);
  localparam int META_W = $bits(meta_t);

  // Entry state
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] row_done0;
  logic [ENTRIES-1:0] row_done1;
  logic [ENTRIES-1:0] resp_err;
  logic [ENTRIES-1:0] retire_ok;
  logic [2:0]         beat_count [ENTRIES];
  meta_t              meta [ENTRIES];

  // Allocation
  logic               started;
  logic [ENTRY_W-1:0] alloc_ptr;
  logic [ENTRY_W:0]   alloc_count;
  logic [ENTRY_W:0]   alloc_count_up;
  logic [ENTRY_W:0]   alloc_count_down;
  logic               alloc;
  meta_t              item_meta;
  logic               ar_queue_full;
  logic               ar_queue_empty;

  // Return path
  logic               r0_valid;
  logic [ENTRY_W-1:0] r0_entry;
  logic [ENTRIES-1:0] r0_select;
  logic [DATA_W-1:0]  r0_data;
  logic               r0_err;
  logic [2:0]         r0_beat;
  logic               r1_valid;
  logic               r1_bank;
  logic [7:0]         r1_addr;
  logic [DATA_W-1:0]  r1_data;
  logic               r_accept;
  logic [2:0]         fill0;
  logic [2:0]         fill1;
  logic [3:0]         need0;
  logic [3:0]         need1;
  logic               fits0;
  logic               fits1;
  logic               done0_valid;
  logic [ENTRY_W-1:0] done0_entry;
  logic               done1_valid;
  logic [ENTRY_W-1:0] done1_entry;
  logic               wbuf_busy;

  // Retire
  logic [ENTRY_W-1:0] head;
  logic [ENTRIES-1:0] head_select;
  logic [ENTRIES-1:0] next_select;
  logic               pick_ok0;
  logic               pick_ok1;
  logic [META_W-1:0]  pick_meta0;
  logic [META_W-1:0]  pick_meta1;
  logic               pick_err0;
  logic               pick_err1;
  logic [2:0]         read_beat;
  logic               retired;
  logic               look_ok0;
  logic               look_ok1;
  meta_t              look_meta0;
  meta_t              look_meta1;
  logic               look_err0;
  logic               look_err1;
  logic               head_ok;
  meta_t              head_meta;
  logic               head_resp_err;
  logic               head_row;
  logic               issue;
  logic               read;
  logic               retire;
  tag_t               tag_in;
  tag_t               tag_head;
  logic               tag_empty;
  logic               tag_full;
  logic [2:0]         tag_count;
  logic               tag_pushed;
  logic [1:0]         row_tags;
  logic               tag_head_row;
  logic               tag_head_ready;
  logic               tag_pop;
  logic               tag_space;
  logic               row_space;
  logic               out_bank;
  logic [DATA_W-1:0]  rd_data;

  // Allocation. No item is taken while the table is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  assign item_ready = started && alloc_count != (ENTRY_W + 1)'(ENTRIES) && !ar_queue_full;
  assign alloc = item_valid && item_ready;
  assign alloc_count_up = alloc_count + 1'b1;
  assign alloc_count_down = alloc_count - 1'b1;

  assign item_meta.kind = item.kind;
  assign item_meta.first = item.first;
  assign item_meta.last = item.last;
  assign item_meta.err = item.err;
  assign item_meta.trk = item.trk;
  assign item_meta.bag = item.bag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      alloc_count <= '0;
    end else begin
      if (alloc) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (alloc && !retire) begin
        alloc_count <= alloc_count_up;
      end else if (retire && !alloc) begin
        alloc_count <= alloc_count_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      meta[alloc_ptr] <= item_meta;
    end
  end

  // Row read queue
  sge_fifo #(
    .WIDTH(ENTRY_W + ADDR_W),
    .DEPTH(AR_DEPTH)
  ) u_ar_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(alloc && item.kind == ITEM_ROW),
    .push_data({alloc_ptr, item.row_addr}),
    .pop(ar_valid && ar_ready),
    .pop_data({ar_entry, ar_addr}),
    .empty(ar_queue_empty),
    .full(ar_queue_full),
    .count()
  );

  assign ar_valid = !ar_queue_empty;

  // Entry flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (alloc && alloc_ptr == ENTRY_W'(entry)) begin
          allocated[entry] <= 1'b1;
        end else if (retire && head_select[entry]) begin
          allocated[entry] <= 1'b0;
        end
      end
    end
  end

  // Per-entry beat counts, response errors and row completion
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc && alloc_ptr == ENTRY_W'(entry)) begin
        beat_count[entry] <= 3'd0;
        resp_err[entry] <= 1'b0;
        row_done0[entry] <= 1'b0;
        row_done1[entry] <= 1'b0;
      end else begin
        if (r0_select[entry]) begin
          beat_count[entry] <= beat_count[entry] + 1'b1;
          resp_err[entry] <= resp_err[entry] || r0_err;
        end
        if (done0_valid && done0_entry == ENTRY_W'(entry)) begin
          row_done0[entry] <= 1'b1;
        end
        if (done1_valid && done1_entry == ENTRY_W'(entry)) begin
          row_done1[entry] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      retire_ok[entry] = allocated[entry] && (meta[entry].kind != ITEM_ROW || (row_done0[entry] && row_done1[entry]));
    end
  end

  // Return stage 0: input registers
  assign r_accept = r_valid && r_ready;

  // The entry of an accepted beat, one-hot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r0_select <= '0;
    end else begin
      r0_valid <= r_accept;
      if (r_accept) begin
        r0_select <= ENTRIES'(1) << r_entry;
      end else begin
        r0_select <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    r0_entry <= r_entry;
    r0_data <= r_data;
    r0_err <= r_resp != 2'b00;
  end

  // Return stage 1: beat number and buffer address
  always_comb begin
    r0_beat = 3'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      r0_beat = r0_beat | (beat_count[entry] & {3{r0_select[entry]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_bank <= r0_beat[0];
    r1_addr <= {r0_entry, r0_beat[2:1]};
    r1_data <= r0_data;
  end

  // R flow control. A beat accepted in the next cycle lands in its write buffer four edges later, and the bank of a
  // beat is known only after stage 0, so every beat in flight counts against both banks. The reader takes a bank at
  // most every other cycle, so a buffer that holds a beat writes one of them before then, which gives one place more
  // than the buffer holds. The beat accepted now enters last, to keep r_valid off the adders.
  assign need0 = {1'b0, fill0} + {3'b000, r1_valid && !r1_bank} + {3'b000, r0_valid};
  assign need1 = {1'b0, fill1} + {3'b000, r1_valid && r1_bank} + {3'b000, r0_valid};
  assign fits0 = r_accept ? need0 <= 4'(WBUF_DEPTH) : need0 <= 4'(WBUF_DEPTH + 1);
  assign fits1 = r_accept ? need1 <= 4'(WBUF_DEPTH) : need1 <= 4'(WBUF_DEPTH + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_ready <= 1'b0;
    end else begin
      r_ready <= fits0 && fits1;
    end
  end

  // Reassembly buffer
  sge_reasm_buf #(
    .WBUF_DEPTH(WBUF_DEPTH)
  ) u_reasm (
    .clk(clk),
    .rst_n(rst_n),
    .wr_valid(r1_valid),
    .wr_bank(r1_bank),
    .wr_addr(r1_addr),
    .wr_data(r1_data),
    .rd_valid(read),
    .rd_bank(read_beat[0]),
    .rd_addr({head, read_beat[2:1]}),
    .rd_data_bank(out_bank),
    .rd_data(rd_data),
    .done0_valid(done0_valid),
    .done0_entry(done0_entry),
    .done1_valid(done1_valid),
    .done1_entry(done1_entry),
    .fill0(fill0),
    .fill1(fill1),
    .busy(wbuf_busy)
  );

  // Head status. Entries head and head + 1 are looked up every cycle through a one-hot pointer; after a retire the
  // second one is the head.
  assign next_select = {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};

  always_comb begin
    pick_ok0 = 1'b0;
    pick_ok1 = 1'b0;
    pick_meta0 = '0;
    pick_meta1 = '0;
    pick_err0 = 1'b0;
    pick_err1 = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick_ok0 = pick_ok0 | (retire_ok[entry] & head_select[entry]);
      pick_ok1 = pick_ok1 | (retire_ok[entry] & next_select[entry]);
      pick_meta0 = pick_meta0 | (meta[entry] & {META_W{head_select[entry]}});
      pick_meta1 = pick_meta1 | (meta[entry] & {META_W{next_select[entry]}});
      pick_err0 = pick_err0 | (resp_err[entry] & head_select[entry]);
      pick_err1 = pick_err1 | (resp_err[entry] & next_select[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired <= 1'b0;
      look_ok0 <= 1'b0;
      look_ok1 <= 1'b0;
    end else begin
      retired <= retire;
      look_ok0 <= pick_ok0;
      look_ok1 <= pick_ok1;
    end
  end

  always_ff @(posedge clk) begin
    look_meta0 <= pick_meta0;
    look_meta1 <= pick_meta1;
    look_err0 <= pick_err0;
    look_err1 <= pick_err1;
  end

  assign head_ok = retired ? look_ok1 : look_ok0;
  assign head_meta = retired ? look_meta1 : look_meta0;
  assign head_resp_err = retired ? look_err1 : look_err0;

  // Retire decision. A row beat is read only when the older beat of the same bank has left the tag queue by the
  // coming edge, because the read overwrites that bank's macro outputs.
  assign head_row = head_meta.kind == ITEM_ROW;
  assign tag_space = !tag_full;
  assign row_space = row_tags < 2'd2 || (tag_pop && tag_head_row);
  assign issue = head_ok && tag_space && (!head_row || row_space);
  assign read = issue && head_row;
  assign retire = issue && (!head_row || read_beat == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      head_select <= ENTRIES'(1);
      read_beat <= 3'd0;
    end else begin
      if (retire) begin
        head <= head + 1'b1;
        head_select <= next_select;
      end
      if (read) begin
        read_beat <= read_beat + 1'b1;
      end
    end
  end

  // Tag queue: one tag per retired beat, in order
  always_comb begin
    tag_in.meta = head_meta;
    tag_in.meta.err = head_meta.err || head_resp_err;
    tag_in.beat = head_row ? read_beat : 3'd0;
  end

  sge_fifo #(
    .WIDTH(TAG_W),
    .DEPTH(TAG_DEPTH)
  ) u_tag_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(issue),
    .push_data(tag_in),
    .pop(tag_pop),
    .pop_data(tag_head),
    .empty(tag_empty),
    .full(tag_full),
    .count(tag_count)
  );

  // A row tag pushed at the last edge has its read in this cycle; its data is on the macro outputs one cycle later.
  assign tag_head_row = tag_head.meta.kind == ITEM_ROW;
  assign tag_head_ready = !tag_head_row || !(tag_count == 3'd1 && tag_pushed);
  assign tag_pop = !tag_empty && tag_head_ready && (!out_valid || out_ready);

  // Row beats leave in bank order 0, 1, 0, 1, so the bank of the next one is kept in a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pushed <= 1'b0;
      row_tags <= 2'd0;
      out_bank <= 1'b0;
    end else begin
      tag_pushed <= issue;
      if (tag_pop && tag_head_row) begin
        out_bank <= !out_bank;
      end
      if (read && !(tag_pop && tag_head_row)) begin
        row_tags <= row_tags + 1'b1;
      end else if (!read && tag_pop && tag_head_row) begin
        row_tags <= row_tags - 1'b1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (tag_pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_pop) begin
      out_beat.kind <= tag_head.meta.kind;
      out_beat.first <= tag_head.meta.first;
      out_beat.last <= tag_head.meta.last;
      out_beat.err <= tag_head.meta.err;
      out_beat.trk <= tag_head.meta.trk;
      out_beat.bag <= tag_head.meta.bag;
      out_beat.beat <= tag_head.beat;
      out_beat.data <= tag_head_row ? rd_data : '0;
    end
  end

  assign busy = alloc_count != '0 || wbuf_busy || !tag_empty || out_valid;

  // Checks
  a_beat_for_row: assert property (@(posedge clk) disable iff (!rst_n)
      r0_valid |-> allocated[r0_entry] && meta[r0_entry].kind == ITEM_ROW)
    else $error("sge_req_table: R beat for entry %0d, which waits for no row", r0_entry);

  a_last_beat: assert property (@(posedge clk) disable iff (!rst_n) r0_valid |-> $past(r_last) == (r0_beat == 3'd7))
    else $error("sge_req_table: rlast on beat %0d of entry %0d", r0_beat, r0_entry);

  a_read_complete: assert property (@(posedge clk) disable iff (!rst_n) read |-> row_done0[head] && row_done1[head])
    else $error("sge_req_table: read of entry %0d before its row is complete", head);

  a_out_bank: assert property (@(posedge clk) disable iff (!rst_n) tag_pop && tag_head_row |-> tag_head.beat[0] == out_bank)
    else $error("sge_req_table: row beat %0d leaves from bank %0d", tag_head.beat, out_bank);

  a_reader_no_wait: assert property (@(posedge clk) disable iff (!rst_n)
      head_ok && head_row && tag_space && row_space |-> read)
    else $error("sge_req_table: reader waits on a complete row");

endmodule
