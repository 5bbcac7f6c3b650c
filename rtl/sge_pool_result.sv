// Result buffer of the pooling adder: BAGS bags of eight entries of 512 bits, entry j of a bag holding its result
// beats 2j and 2j+1. The drain engine reserves entries in order, a bag's eight in turn, and an entry is freed when its
// second beat leaves, so the next bag fills behind the one being sent. A bag is offered only when all eight of its
// entries are full, then sends beats 0 to 15. Bag records (and range tokens) wait in a queue of 2 x BAGS in sending
// order. With BAGS = 2 the drain can fill a whole bag while the one before waits for the chain.
module sge_pool_result import sge_pkg::*; #(
  parameter int BAGS = 1,
  localparam int ENTRY_W = 3 + $clog2(BAGS)
) (
  input  logic               clk,
  input  logic               rst_n,

  // Reservations from the drain engine
  input  logic               reserve_valid,
  input  logic [ENTRY_W-1:0] reserve_entry,
  input  logic               reserve_zero,
  output logic [8*BAGS-1:0]  entry_reserved,

  // Bag records
  input  logic             meta_push,
  input  logic             meta_token,
  input  logic             meta_zero,
  input  logic             meta_err,
  input  logic             meta_list_err,
  input  logic [TRK_W-1:0] meta_trk,
  input  logic [BAG_W-1:0] meta_bag,
  output logic             meta_full,
  output logic             meta_empty,

  // Accumulator words read by the drain engine
  input  logic               fill_valid,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic [511:0]       fill_data,

  output logic             res_valid,
  input  logic             res_ready,
  output result_t          res,

  output logic             busy
);

  typedef struct packed {
    logic             token;
    logic             zero;
    logic             err;
    logic             list_err;
    logic [TRK_W-1:0] trk;
    logic [BAG_W-1:0] bag;
  } meta_t;

  // Bag records in sending order
  meta_t meta_in;
  meta_t head;
  logic  meta_pop;

  assign meta_in.token = meta_token;
  assign meta_in.zero = meta_zero;
  assign meta_in.err = meta_err;
  assign meta_in.list_err = meta_list_err;
  assign meta_in.trk = meta_trk;
  assign meta_in.bag = meta_bag;

  sge_fifo #(
    .WIDTH($bits(meta_t)),
    .DEPTH(2 * BAGS)
  ) u_meta (
    .clk(clk),
    .rst_n(rst_n),
    .push(meta_push),
    .push_data(meta_in),
    .pop(meta_pop),
    .pop_data(head),
    .empty(meta_empty),
    .full(meta_full),
    .count()
  );

  // Entry state
  logic [511:0]       entry [8*BAGS];
  logic [8*BAGS-1:0]  entry_full;
  logic [3:0]         send_beat;
  logic               send;
  logic               release_entry;
  logic [ENTRY_W-1:0] send_entry;
  logic               bag_full;

  assign send = res_valid && res_ready;
  assign release_entry = send && !head.token && send_beat[0];

  // The bag being sent, and whether all its entries are full
  if (BAGS == 1) begin : g_one_bag
    assign send_entry = send_beat[3:1];
    assign bag_full = &entry_full;
  end else begin : g_two_bags
    logic send_bag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        send_bag <= 1'b0;
      end else if (send && !head.token && (send_beat == 4'd15)) begin
        send_bag <= !send_bag;
      end
    end

    assign send_entry = {send_bag, send_beat[3:1]};
    assign bag_full = &entry_full[8 * send_bag +: 8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_reserved <= '0;
      entry_full <= '0;
    end else begin
      if (reserve_valid) begin
        entry_reserved[reserve_entry] <= 1'b1;
      end
      if (reserve_valid && reserve_zero) begin
        entry_full[reserve_entry] <= 1'b1;
      end
      if (fill_valid) begin
        entry_full[fill_entry] <= 1'b1;
      end
      if (release_entry) begin
        entry_reserved[send_entry] <= 1'b0;
        entry_full[send_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      entry[fill_entry] <= fill_data;
    end
  end

  // Sending
  // Beats already started need no check: all sixteen were in the buffer at beat 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_beat <= 4'd0;
    end else if (send && !head.token) begin
      send_beat <= send_beat + 4'd1;
    end
  end

  assign meta_pop = send && (head.token || (send_beat == 4'd15));
  assign res_valid = !meta_empty && (head.token || (send_beat != 4'd0) || bag_full);

  assign res.token = head.token;
  assign res.err = head.err;
  assign res.trk = head.trk;
  assign res.bag = head.bag;
  assign res.beat = send_beat;
  // A token's data bit 0 tells a list error from a row error.
  assign res.data = head.token ? DATA_W'(head.list_err) : head.zero ? '0 : entry[send_entry][256 * send_beat[0] +: 256];

  assign busy = !meta_empty || (entry_reserved != '0);

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) reserve_valid |-> !entry_reserved[reserve_entry]);

  assert property (@(posedge clk) disable iff (!rst_n)
    fill_valid |-> entry_reserved[fill_entry] && !entry_full[fill_entry]);

  assert property (@(posedge clk) disable iff (!rst_n) (res_valid && head.token) |-> (send_beat == 4'd0));

endmodule
