// Drain engine of the pooling adder. Finished bags, empty bags and range tokens queue in finishing order.
// A finished bag's eight accumulator words are read in read-port cycles that accumulation leaves free, each into the
// result buffer entry of the same number, once that entry is free and no write to the word is left in the pipeline.
// An empty bag marks its entries as zero without reads, and a token waits until every earlier bag has left. With
// BAGS = 2 the result buffer holds two bags, and the entry of a word is {bag, word}, the bag alternating.
module sge_pool_drain import sge_pkg::*; #(
  parameter int PENDING = 7,
  parameter int BAGS = 1,
  localparam int ENTRY_W = 3 + $clog2(BAGS)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Finished jobs
  input  logic                         job_push,
  input  item_kind_e                   job_kind,
  input  logic [SLOT_W-1:0]            job_slot,
  input  logic                         job_err,
  input  logic                         job_list_err,
  input  logic [TRK_W-1:0]             job_trk,
  input  logic [BAG_W-1:0]             job_bag,
  output logic [4:0]                   job_count,

  // Accumulator writes that land after the next cycle
  input  logic [PENDING-1:0]           pending_valid,
  input  logic [PENDING-1:0][5:0]      pending_address,

  // Accumulator read port
  input  logic                         port_busy,
  output logic                         read_valid,
  output logic [5:0]                   read_address,
  output logic [SLOTS-1:0]             slot_release,

  // Result buffer
  input  logic [8*BAGS-1:0]            entry_reserved,
  input  logic                         meta_full,
  input  logic                         meta_empty,
  output logic                         reserve_valid,
  output logic [ENTRY_W-1:0]           reserve_entry,
  output logic                         reserve_zero,
  output logic                         meta_push,
  output logic                         meta_token,
  output logic                         meta_zero,
  output logic                         meta_err,
  output logic                         meta_list_err,
  output logic [TRK_W-1:0]             meta_trk,
  output logic [BAG_W-1:0]             meta_bag,
  output logic                         fill_valid,
  output logic [ENTRY_W-1:0]           fill_entry,

  output logic                         busy
);

  typedef struct packed {
    item_kind_e        kind;
    logic [SLOT_W-1:0] slot;
    logic              err;
    logic              list_err;
    logic [TRK_W-1:0]  trk;
    logic [BAG_W-1:0]  bag;
  } job_t;

  // Job queue
  // Bag and empty jobs hold a slot each and the adder takes a range end only below eight jobs, so 16 never fill.
  job_t job_in;
  job_t head;
  logic head_empty;
  logic queue_full;
  logic job_pop;

  assign job_in.kind = job_kind;
  assign job_in.slot = job_slot;
  assign job_in.err = job_err;
  assign job_in.list_err = job_list_err;
  assign job_in.trk = job_trk;
  assign job_in.bag = job_bag;

  sge_fifo #(
    .WIDTH($bits(job_t)),
    .DEPTH(16)
  ) u_jobs (
    .clk(clk),
    .rst_n(rst_n),
    .push(job_push),
    .push_data(job_in),
    .pop(job_pop),
    .pop_data(head),
    .empty(head_empty),
    .full(queue_full),
    .count(job_count)
  );

  // Proposed read
  // A proposal waits for a free read cycle. Its word stays readable, since a finished slot takes no more writes.
  logic       proposal_valid;
  logic [2:0] proposal_slot;
  logic [2:0] proposal_word;
  logic       issue;
  logic       can_propose;

  assign issue = proposal_valid && !port_busy;
  assign can_propose = !proposal_valid || issue;

  // Next word of the head job
  logic [2:0] word;
  logic       word_pending;
  logic       entry_free;
  logic       meta_room;
  logic       last_word;
  logic       bag_step;
  logic       empty_step;
  logic       token_step;
  logic       step;

  // A word is read only when no write to it is left in the pipeline. At LANES_P = 8 the second half of a bag's last
  // word is written one cycle after the job could first read it.
  always_comb begin
    word_pending = 1'b0;
    for (int k = 0; k < PENDING; k++) begin
      if (pending_valid[k] && (pending_address[k] == {head.slot, word})) begin
        word_pending = 1'b1;
      end
    end
  end

  // Result buffer entry of the head job's next word and of the proposed read
  logic [ENTRY_W-1:0] entry;
  logic [ENTRY_W-1:0] proposal_entry;

  if (BAGS == 1) begin : g_one_bag
    assign entry = word;
    assign proposal_entry = proposal_word;
  end else begin : g_two_bags
    logic fill_bag;
    logic proposal_bag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_bag <= 1'b0;
        proposal_bag <= 1'b0;
      end else begin
        if (step && last_word) begin
          fill_bag <= !fill_bag;
        end
        if (bag_step) begin
          proposal_bag <= fill_bag;
        end
      end
    end

    assign entry = {fill_bag, word};
    assign proposal_entry = {proposal_bag, proposal_word};
  end

  assign entry_free = !entry_reserved[entry];
  assign meta_room = (word != 3'd0) || !meta_full;
  assign last_word = word == 3'd7;

  assign bag_step = !head_empty && (head.kind == ITEM_ROW) && can_propose && entry_free && meta_room && !word_pending;
  assign empty_step = !head_empty && (head.kind == ITEM_EMPTY) && can_propose && entry_free && meta_room;
  assign token_step = !head_empty && (head.kind == ITEM_END) && meta_empty;
  assign step = bag_step || empty_step;
  assign job_pop = (step && last_word) || token_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 3'd0;
      proposal_valid <= 1'b0;
      proposal_slot <= 3'd0;
      proposal_word <= 3'd0;
    end else begin
      if (step) begin
        word <= word + 3'd1;
      end

      if (bag_step) begin
        proposal_valid <= 1'b1;
        proposal_slot <= head.slot;
        proposal_word <= word;
      end else if (issue) begin
        proposal_valid <= 1'b0;
      end
    end
  end

  // Result buffer entry and bag record
  assign reserve_valid = step;
  assign reserve_entry = entry;
  assign reserve_zero = empty_step;

  assign meta_push = (step && (word == 3'd0)) || token_step;
  assign meta_token = token_step;
  assign meta_zero = empty_step;
  assign meta_err = head.err;
  assign meta_list_err = head.list_err;
  assign meta_trk = head.trk;
  assign meta_bag = head.bag;

  // Read and slot release
  // The slot of a bag is freed with its last read, so a new bag can't overwrite a word still to be read.
  assign read_valid = issue;
  assign read_address = {proposal_slot, proposal_word};

  always_comb begin
    slot_release = '0;
    if (issue && (proposal_word == 3'd7)) begin
      slot_release[proposal_slot] = 1'b1;
    end
    if (empty_step && last_word) begin
      slot_release[head.slot] = 1'b1;
    end
  end

  // Read data reaches the buffer two cycles after the read
  logic       fill_first_valid;
  logic [ENTRY_W-1:0] fill_first_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_first_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      fill_first_valid <= issue;
      fill_valid <= fill_first_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_first_entry <= proposal_entry;
    fill_entry <= fill_first_entry;
  end

  assign busy = !head_empty || proposal_valid || fill_first_valid || fill_valid;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(job_push && queue_full));

  assert property (@(posedge clk) disable iff (!rst_n) meta_push |-> !meta_full);

endmodule
