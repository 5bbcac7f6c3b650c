// List buffer control: one list RAM as a circular buffer of 64-bit words, with a two-word read queue
module sge_walker_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // Reader's move to a list start
  input  logic        read_init,
  input  logic [8:0]  read_position,

  // Writes from the list FIFO, each at its own position
  input  logic        write_request,
  input  logic [8:0]  write_position,
  input  logic [63:0] write_data,
  output logic        write_grant,

  // Words to the consumer
  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_pop,

  // Block (position bits 11:8) of the next word to read
  output logic [3:0]  read_block,

  // RAM port
  output logic        ram_ce,
  output logic        ram_we,
  output logic [6:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  // Positions are words of a 4 KB space, mapped onto the 1 KB RAM. Every list starts in a block of its own after
  // the lists before it and its words are written in order, so the words up to the last one written are there.
  // The writer runs at most 1 KB ahead of the reader, so a difference of 1 to 255 words means data is there and a
  // negative one (the reader at a list start that the writer has not reached) means none yet.
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  filled;
  logic        available;
  logic        read_issue;
  logic [1:0]  pending;
  logic        read_stage1;
  logic        read_stage2;
  logic        head_valid;
  logic        next_valid;
  logic [63:0] head_data;
  logic [63:0] next_data;
  logic        push;

  assign filled = write_pointer - read_pointer;
  assign available = filled != 9'd0 && !filled[8];
  assign read_issue = available && pending != 2'd2 && !read_init;
  assign write_grant = write_request && !read_issue;
  assign read_block = read_pointer[8:5];

  assign push = read_stage2;
  assign word_valid = head_valid;
  assign word_data = head_data;

  // Pointers and read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      pending <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      if (write_grant) begin
        write_pointer <= write_position + 9'd1;
      end
      if (read_init) begin
        read_pointer <= read_position;
        pending <= '0;
        read_stage1 <= 1'b0;
        read_stage2 <= 1'b0;
      end else begin
        if (read_issue) begin
          read_pointer <= read_pointer + 9'd1;
        end
        if (read_issue && !word_pop) begin
          pending <= pending + 2'd1;
        end else if (word_pop && !read_issue) begin
          pending <= pending - 2'd1;
        end
        read_stage1 <= read_issue;
        read_stage2 <= read_stage1;
      end
    end
  end

  // RAM inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
    end else begin
      ram_ce <= read_issue || write_grant;
    end
  end

  always_ff @(posedge clk) begin
    ram_we <= write_grant;
    if (read_issue) begin
      ram_addr <= read_pointer[6:0];
    end else begin
      ram_addr <= write_position[6:0];
    end
    if (write_grant) begin
      ram_wdata <= write_data;
    end
  end

  // Word queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (read_init) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (push && !word_pop) begin
      if (head_valid) begin
        next_valid <= 1'b1;
      end else begin
        head_valid <= 1'b1;
      end
    end else if (word_pop && !push) begin
      head_valid <= next_valid;
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !word_pop) begin
      if (head_valid) begin
        next_data <= ram_rdata;
      end else begin
        head_data <= ram_rdata;
      end
    end else if (word_pop && !push) begin
      head_data <= next_data;
    end else if (word_pop && push) begin
      if (next_valid) begin
        head_data <= next_data;
        next_data <= ram_rdata;
      end else begin
        head_data <= ram_rdata;
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) word_pop |-> head_valid)
    else $error("sge_walker_buffer: word popped from an empty queue");

endmodule
