// APB register map in the clk domain. An access arrives from the bridge as a one-cycle bus_valid, takes effect in
// that cycle and is answered in the next. A PUSH while the queue is full is dropped and answered with an error.
module sge_regs (
  input  logic         clk,
  input  logic         rst_n,

  // Register access from sge_apb_bridge: one-cycle bus_valid, answer one cycle later with bus_resp_valid
  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_resp_valid,
  output logic [31:0]  bus_rdata,
  output logic         bus_error,

  // Control
  output logic         dispatch_en,

  // Descriptor push to sge_desc_queue: one-cycle push_valid, never while queue_full, word 0 in bits 63:0
  output logic         push_valid,
  output logic [255:0] push_desc,

  // Power commands to sge_pwr_ctrl, one-cycle pulses
  output logic         pwr_up,
  output logic         pwr_down,

  // Interrupt level to sge_apb_bridge: |(IRQ_STATUS & IRQ_ENABLE), registered
  output logic         irq_pending,

  // Status
  input  logic [6:0]   queue_count,
  input  logic         queue_full,
  input  logic [5:0]   queue_head,
  input  logic         inflight,
  input  logic         drained,
  input  logic [2:0]   pwr_state,
  input  logic         iso_en,
  input  logic [3:0]   slice_busy,

  // Events, one-cycle pulses (a failed descriptor gives fail_pulse, with or without done_pulse)
  input  logic         done_pulse,
  input  logic         fail_pulse,
  input  logic [5:0]   fail_slot,
  input  logic [2:0]   fail_cause,
  input  logic         rail_fault_pulse
);

  localparam logic [31:0] ID_VALUE = 32'h5347_4531;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_DONE_COUNT = 10'h005;
  localparam logic [9:0] ADDR_ERR_COUNT = 10'h006;
  localparam logic [9:0] ADDR_ERR_INFO = 10'h007;
  localparam logic [9:0] ADDR_PUSH = 10'h010;
  localparam logic [9:0] ADDR_PWR_CMD = 10'h011;
  localparam logic [9:0] ADDR_QUEUE_HEAD = 10'h012;

  logic [9:0]       word;
  logic             write;
  logic             stage_hit;
  logic             push_rejected;
  logic             completed;
  logic [3:0]       irq_set;
  logic [3:0]       irq_clear;
  logic [3:0]       irq_status;
  logic [3:0]       irq_enable;
  logic [31:0]      done_count;
  logic [31:0]      err_count;
  logic [5:0]       err_slot;
  logic [2:0]       err_cause;
  logic [7:0][31:0] stage;
  logic [31:0]      read_value;
  logic             status_inflight;
  logic [3:0]       status_slice_busy;

  assign word = bus_addr[11:2];
  assign write = bus_valid && bus_write;
  assign stage_hit = word[9:3] == 7'h01;
  assign push_rejected = write && word == ADDR_PUSH && queue_full;

  // Control and staging
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_en <= 1'b0;
      irq_enable <= '0;
      stage <= '0;
    end else if (write) begin
      if (word == ADDR_CTRL) begin
        dispatch_en <= bus_wdata[0];
      end

      if (word == ADDR_IRQ_ENABLE) begin
        irq_enable <= bus_wdata[3:0];
      end

      if (stage_hit) begin
        stage[word[2:0]] <= bus_wdata;
      end
    end
  end

  assign push_desc = stage;

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      pwr_up <= 1'b0;
      pwr_down <= 1'b0;
    end else begin
      push_valid <= write && word == ADDR_PUSH && !queue_full;
      pwr_up <= write && word == ADDR_PWR_CMD && bus_wdata == 32'd1;
      pwr_down <= write && word == ADDR_PWR_CMD && bus_wdata == 32'd2;
    end
  end

  // Interrupt status
  // A failed descriptor also counts as completed, whether or not done_pulse comes with fail_pulse.
  // An event in the cycle of a write-one-to-clear keeps its bit set.
  assign completed = done_pulse || fail_pulse;
  assign irq_set = {push_rejected, rail_fault_pulse, fail_pulse, completed};
  assign irq_clear = (write && word == ADDR_IRQ_STATUS) ? bus_wdata[3:0] : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_pending <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // Completion counters and failure record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
      err_count <= '0;
      err_slot <= '0;
      err_cause <= '0;
    end else begin
      if (completed) begin
        done_count <= done_count + 32'd1;
      end

      if (fail_pulse) begin
        err_count <= err_count + 32'd1;
        err_slot <= fail_slot;
        err_cause <= fail_cause;
      end
    end
  end

  // STATUS snapshot
  // drained and queue_count are registers, so inflight and slice_busy are taken a cycle late as well, and STATUS
  // shows one cycle's state. slice_busy still reads 0 from the first cycle the clamps close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_inflight <= 1'b0;
      status_slice_busy <= '0;
    end else begin
      status_inflight <= inflight;
      status_slice_busy <= slice_busy;
    end
  end

  // Read data
  always_comb begin
    read_value = '0;

    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value[0] = dispatch_en;
      ADDR_STATUS: read_value = {8'h00, status_slice_busy & ~{4{iso_en}}, iso_en, pwr_state, 6'h00, drained, status_inflight, 1'b0,
                                  queue_count};
      ADDR_IRQ_STATUS: read_value[3:0] = irq_status;
      ADDR_IRQ_ENABLE: read_value[3:0] = irq_enable;
      ADDR_DONE_COUNT: read_value = done_count;
      ADDR_ERR_COUNT: read_value = err_count;
      ADDR_ERR_INFO: read_value = {21'h000000, err_cause, 2'b00, err_slot};
      ADDR_QUEUE_HEAD: read_value[5:0] = queue_head;
      default: begin
        if (stage_hit) begin
          read_value = stage[word[2:0]];
        end
      end
    endcase
  end

  // Answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_resp_valid <= 1'b0;
      bus_error <= 1'b0;
    end else begin
      bus_resp_valid <= bus_valid;
      bus_error <= push_rejected;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      bus_rdata <= bus_write ? 32'h0000_0000 : read_value;
    end
  end

endmodule
