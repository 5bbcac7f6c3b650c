// One reassembly bank: write buffer, port arbitration and the port registers of its two macros.
// A read request always takes the port in the next cycle; a buffered write goes in the first cycle without a read.
// The port is registered, and the head of the write buffer drives the write data directly.
module sge_reasm_bank import sge_pkg::*; #(
  parameter int DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [7:0]         push_addr,
  input  logic [DATA_W-1:0]  push_data,
  input  logic               read,
  input  logic [7:0]         read_addr,
  output logic               ram_ce,
  output logic               ram_we,
  output logic [7:0]         ram_addr,
  output logic [DATA_W-1:0]  ram_wdata,
  output logic               done_valid,
  output logic [ENTRY_W-1:0] done_entry,
  output logic [2:0]         fill,
  output logic               busy
);

  logic [7:0]        slot_addr [DEPTH];
  logic [DATA_W-1:0] slot_data [DEPTH];
  logic [2:0]        count;
  logic              pop;
  logic [2:0]        push_slot;
  logic [2:0]        count_next;
  logic              write_next;
  logic [7:0]        head_addr_next;

  // Write buffer occupancy
  assign pop = ram_we;
  assign push_slot = count - {2'b00, pop};
  assign count_next = push_slot + {2'b00, push};
  assign fill = count;
  assign busy = count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  // Shift buffer, head in slot 0
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && push_slot == 3'(slot)) begin
        slot_addr[slot] <= push_addr;
        slot_data[slot] <= push_data;
      end else if (pop && slot < DEPTH - 1) begin
        slot_addr[slot] <= slot_addr[slot + 1];
        slot_data[slot] <= slot_data[slot + 1];
      end
    end
  end

  // Port arbitration: the read wins
  assign write_next = !read && (push || count > {2'b00, pop});

  always_comb begin
    if (push && push_slot == 3'd0) begin
      head_addr_next = push_addr;
    end else if (pop) begin
      head_addr_next = slot_addr[1];
    end else begin
      head_addr_next = slot_addr[0];
    end
  end

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= read || write_next;
      ram_we <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      ram_addr <= read_addr;
    end else begin
      ram_addr <= head_addr_next;
    end
  end

  assign ram_wdata = slot_data[0];

  // Beats 6 and 7 are the last of a row in banks 0 and 1
  assign done_valid = ram_we && ram_addr[1:0] == 2'd3;
  assign done_entry = ram_addr[7:2];

  // Checks
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> push_slot < 3'(DEPTH))
    else $error("sge_reasm_bank: write buffer overflow");

  a_read_wins: assert property (@(posedge clk) disable iff (!rst_n) read |=> ram_ce && !ram_we)
    else $error("sge_reasm_bank: read and write in one cycle");

endmodule
