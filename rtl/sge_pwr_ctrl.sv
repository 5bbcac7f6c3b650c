// Slice power sequencer. It walks OFF, WAIT_RAIL, RESET, ON, DRAIN and ISOLATE on the POWER_UP and POWER_DOWN
// commands and the synchronised rail_good, and drives isolation, the slice reset and the root clock-gate enables.
// Every output is a register. Isolation follows the next state at once. The slice reset and the clock enables follow
// the present state, so they stop one cycle after the clamps close.
module sge_pwr_ctrl (
  // Ungated core clock and synchronised reset
  input  logic       clk,
  input  logic       rst_n,

  // Regulator status, asynchronous
  input  logic       rail_good,

  // Commands from sge_regs, one-cycle pulses
  input  logic       pwr_up,
  input  logic       pwr_down,

  // Activity
  input  logic       drained,
  input  logic [3:0] axr_idle,
  input  logic [3:0] slice_busy,
  input  logic [3:0] slice_chain_busy,
  input  logic [3:0] dispatch_wake,

  // Isolation: iso_en and iso_n are two registers, always complementary
  output logic       iso_en,
  output logic       iso_n,

  // Slice reset, register
  output logic       slice_rst_n,

  // Root clock-gate enables, registers: u_cg_slice0..3 and u_cg_axr
  output logic [3:0] slice_clock_en,
  output logic       axr_clock_en,

  // Read ports and dispatch
  output logic       axr_hold,
  output logic       dispatch_stop,

  // Status and events
  output logic [2:0] pwr_state,
  output logic       rail_fault_pulse
);

  typedef enum logic [2:0] {
    OFF       = 3'd0,
    WAIT_RAIL = 3'd1,
    RESET     = 3'd2,
    ON        = 3'd3,
    DRAIN     = 3'd4,
    ISOLATE   = 3'd5
  } state_e;

  state_e     state;
  state_e     state_next;
  logic       rail_ok;
  logic       rail_lost;
  logic [4:0] step;
  logic       reset_done;
  logic       ramp_done;
  logic       powered;
  logic       powered_next;
  logic       slice_rst_n_next;
  logic       needs_clock;
  logic [3:0] slice_run;
  logic [3:0] slice_clock_next;

  // Rail status
  sge_sync #(
    .RESET_VALUE(1'b0)
  ) u_rail_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rail_good),
    .q(rail_ok)
  );

  // RESET holds the slice reset for 16 cycles and until every read port is idle, then waits 4 cycles more
  assign reset_done = (step >= 5'd15) && (&axr_idle);
  assign ramp_done = slice_rst_n && (step == 5'd3);

  assign rail_lost = !rail_ok && (state == RESET || state == ON || state == DRAIN);

  // Next state
  always_comb begin
    state_next = state;

    case (state)
      OFF: begin
        if (pwr_up) begin
          state_next = WAIT_RAIL;
        end
      end

      WAIT_RAIL: begin
        if (rail_ok) begin
          state_next = RESET;
        end
      end

      RESET: begin
        if (rail_lost) begin
          state_next = ISOLATE;
        end else if (ramp_done) begin
          state_next = ON;
        end
      end

      ON: begin
        if (rail_lost) begin
          state_next = ISOLATE;
        end else if (pwr_down) begin
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (rail_lost || drained) begin
          state_next = ISOLATE;
        end
      end

      ISOLATE: begin
        if (pwr_up) begin
          state_next = WAIT_RAIL;
        end else if (!rail_ok) begin
          state_next = OFF;
        end
      end

      default: begin
        state_next = OFF;
      end
    endcase
  end

  // Sequence state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      step <= '0;
    end else begin
      state <= state_next;

      if (state_next != state || (state == RESET && !slice_rst_n && reset_done)) begin
        step <= '0;
      end else if (step != 5'd31) begin
        step <= step + 5'd1;
      end
    end
  end

  assign pwr_state = state;

  // Isolation and reset
  // The slice reset is only low while isolated, so axr_hold is a copy of iso_en placed for the read ports.
  assign powered_next = (state_next == ON) || (state_next == DRAIN);
  assign powered = (state == ON) || (state == DRAIN);
  assign slice_rst_n_next = powered || (state == RESET && (slice_rst_n || reset_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iso_en <= 1'b1;
      iso_n <= 1'b0;
      slice_rst_n <= 1'b0;
      axr_hold <= 1'b1;
      dispatch_stop <= 1'b1;
      rail_fault_pulse <= 1'b0;
    end else begin
      iso_en <= !powered_next;
      iso_n <= powered_next;
      slice_rst_n <= slice_rst_n_next;
      axr_hold <= !powered_next;
      dispatch_stop <= state_next != ON;
      rail_fault_pulse <= rail_lost;
    end
  end

  // Clock enables
  // An inner slice carries its outer neighbour's work and results, so it runs whenever that neighbour runs.
  // An outer slice also runs while its inner neighbour's chain holds data, which may be work on its way out.
  assign needs_clock = (state == RESET) || powered;

  for (genvar s = 0; s < 4; s++) begin : g_run
    assign slice_run[s] = needs_clock && (slice_busy[s] || slice_chain_busy[s] || dispatch_wake[s] || state == RESET);
  end

  assign slice_clock_next[0] = slice_run[0] || (needs_clock && slice_chain_busy[1]);
  assign slice_clock_next[1] = slice_run[1] || slice_run[0];
  assign slice_clock_next[2] = slice_run[2] || slice_run[3];
  assign slice_clock_next[3] = slice_run[3] || (needs_clock && slice_chain_busy[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_clock_en <= '0;
      // The read ports' clock runs in reset, so that their flops see a clock edge with reset low.
      axr_clock_en <= 1'b1;
    end else begin
      slice_clock_en <= slice_clock_next;
      axr_clock_en <= (|slice_clock_next) || !(&axr_idle);
    end
  end

endmodule
