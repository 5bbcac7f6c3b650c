// Descriptor queue: 64 descriptors of four 64-bit words in u_desc_ram, address {slot, word}.
// A push is buffered and written one word per cycle over four cycles; writes have the macro port first.
// The head descriptor is read ahead into an output register, so dispatch sees all four words at once.
// Macro inputs come straight from flops, so a request reaches the macro one cycle after it is decided.
module sge_desc_queue (
  input  logic         clk,
  input  logic         rst_n,

  // Push from the registers
  input  logic         push_valid,
  input  logic [255:0] push_desc,

  // Status
  output logic         queue_full,
  output logic [6:0]   queue_count,
  output logic [5:0]   queue_head,

  // Head descriptor to dispatch
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [255:0] desc_data,
  output logic [5:0]   desc_slot
);

  logic [5:0]   head_slot;
  logic [5:0]   tail_slot;
  logic         push_take;
  logic         pop;
  logic         head_written;

  logic         write_busy;
  logic [1:0]   write_word;
  logic [5:0]   write_slot;
  logic [255:0] push_buffer;

  logic         fetching;
  logic         read_active;
  logic [1:0]   read_word;
  logic         read_issue;
  logic         read_start;
  logic         read_port;
  logic         read_return;
  logic [1:0]   return_word;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_wdata;
  logic [63:0]  ram_rdata;

  assign queue_full = queue_count[6];
  assign queue_head = head_slot;
  assign desc_slot = head_slot;
  assign push_take = push_valid && !queue_full && !write_busy;
  assign pop = desc_valid && desc_ready;

  // The descriptor being written is always the newest, so the head is complete unless it is that one.
  assign head_written = (queue_count[6:1] != 6'd0) || (queue_count[0] && !write_busy);
  assign read_start = !fetching && !desc_valid && head_written;
  assign read_issue = read_active && !write_busy;

  // Count and slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 7'd0;
      head_slot <= 6'd0;
      tail_slot <= 6'd0;
    end else begin
      if (push_take && !pop) begin
        queue_count <= queue_count + 7'd1;
      end else if (pop && !push_take) begin
        queue_count <= queue_count - 7'd1;
      end

      if (push_take) begin
        tail_slot <= tail_slot + 6'd1;
      end

      if (pop) begin
        head_slot <= head_slot + 6'd1;
      end
    end
  end

  // Push writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_word <= 2'd0;
      write_slot <= 6'd0;
    end else if (push_take) begin
      write_busy <= 1'b1;
      write_word <= 2'd0;
      write_slot <= tail_slot;
    end else if (write_busy) begin
      write_word <= write_word + 2'd1;
      if (write_word == 2'd3) begin
        write_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_take) begin
      push_buffer <= push_desc;
    end else if (write_busy) begin
      push_buffer <= {push_buffer[63:0], push_buffer[255:64]};
    end
  end

  // Head reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      read_active <= 1'b0;
      read_word <= 2'd0;
      read_port <= 1'b0;
      read_return <= 1'b0;
      return_word <= 2'd0;
      desc_valid <= 1'b0;
    end else begin
      if (read_start) begin
        fetching <= 1'b1;
        read_active <= 1'b1;
        read_word <= 2'd0;
      end else if (read_issue) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          read_active <= 1'b0;
        end
      end

      read_port <= read_issue;
      read_return <= read_port;

      if (read_return) begin
        return_word <= return_word + 2'd1;
        if (return_word == 2'd3) begin
          fetching <= 1'b0;
          desc_valid <= 1'b1;
        end
      end

      if (pop) begin
        desc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_return) begin
      desc_data <= {ram_rdata, desc_data[255:64]};
    end
  end

  // Macro port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= write_busy || read_issue;
      ram_we <= write_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (write_busy) begin
      ram_addr <= {write_slot, write_word};
    end else begin
      ram_addr <= {head_slot, read_word};
    end
    ram_wdata <= push_buffer[63:0];
  end

  sge_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_desc_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // A push needs the writer idle: pushes arrive through the APB handshake, tens of cycles apart.
  assert property (@(posedge clk) disable iff (!rst_n) !(push_valid && write_busy))
    else $error("sge_desc_queue: push while the previous push is being written");

endmodule
