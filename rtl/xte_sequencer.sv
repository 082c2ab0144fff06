// =============================================================================
// xte_sequencer.sv : command rules, state, clear engine and jobs
// =============================================================================

module xte_sequencer
  import xte_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             command_clear,
  input  logic             command_start_acc,
  input  logic             command_start_est,
  input  logic [6:0]       acc_periods,
  input  logic [PATHS-1:0] path_enable,
  input  logic [3:0]       out_shift,
  output logic [2:0]       state,
  output logic             pending,
  output logic             event_done,
  output logic             event_acc_done,
  output logic             event_refused,

  output logic             ingest_hold,
  output logic             window_arm,
  output logic [6:0]       window_periods,
  output logic             window_abandon,
  input  logic             ingest_idle,
  input  logic             window_armed,
  input  logic             window_open,
  input  logic             window_closed,

  output logic             clear_write,
  output logic [7:0]       clear_address,

  output logic             job_start,
  output logic [PATHS-1:0] job_mask,
  output logic [3:0]       job_shift,
  input  logic             job_end
);

  // ingest_idle is trusted only once ingest_hold has been high for this many
  // cycles, so that a sample taken as the hold rises is counted as in flight.
  localparam int HOLD_SETTLE = 2;

  // ---------------------------------------------------------------------------
  // Command table
  // ---------------------------------------------------------------------------

  logic pending_clear;
  logic pending_acc;
  logic pending_est;
  logic held;
  logic state_idle;
  logic state_clearing;
  logic state_window;
  logic state_estimating;
  logic take_clear;
  logic take_acc;
  logic take_est;
  logic refuse;

  assign pending = pending_clear | pending_acc | pending_est;

  // A start_acc taken during a clear waits for its end before draining
  assign held = pending_acc & state_clearing;

  assign state_idle       = state == STATE_IDLE;
  assign state_clearing   = state == STATE_CLEARING;
  assign state_window     = (state == STATE_ARMED) | (state == STATE_ACCUMULATING);
  assign state_estimating = state == STATE_ESTIMATING;

  assign take_clear = command_clear & ~pending & (state_idle | state_window);
  assign take_acc   = command_start_acc & ~pending & (state_idle | state_clearing) & (acc_periods != 7'd0);
  assign take_est   = command_start_est & ~pending & state_idle;
  assign refuse     = (command_clear | command_start_acc | command_start_est)
                    & ~(take_clear | take_acc | take_est);

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  logic       drained;
  logic [1:0] hold_cycles;

  // After an abandon the window must also have closed before the clear runs
  assign drained = ingest_hold
                 & (hold_cycles == 2'(HOLD_SETTLE))
                 & ingest_idle
                 & ~window_armed
                 & ~window_open;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_cycles <= '0;
    end else if (!ingest_hold || drained) begin
      hold_cycles <= '0;
    end else if (hold_cycles != 2'(HOLD_SETTLE)) begin
      hold_cycles <= hold_cycles + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // State and pulses
  // ---------------------------------------------------------------------------

  logic [2:0] state_next;
  logic       pending_clear_next;
  logic       pending_acc_next;
  logic       pending_est_next;
  logic       clear_write_next;
  logic [7:0] clear_address_next;
  logic       clear_last;
  logic       window_arm_next;
  logic       job_start_next;
  logic       event_done_next;
  logic       event_acc_done_next;
  logic       periods_load;
  logic       job_empty;

  assign clear_last = clear_write & (clear_address == 8'hFF);
  assign job_empty  = job_mask == '0;

  always_comb begin
    state_next          = state;
    pending_clear_next  = pending_clear;
    pending_acc_next    = pending_acc;
    pending_est_next    = pending_est;
    clear_write_next    = clear_write;
    clear_address_next  = clear_address;
    window_arm_next     = 1'b0;
    job_start_next      = 1'b0;
    event_done_next     = 1'b0;
    event_acc_done_next = 1'b0;
    periods_load        = 1'b0;

    // Commands taken
    if (take_clear) begin
      pending_clear_next = 1'b1;
    end
    if (take_acc) begin
      pending_acc_next = 1'b1;
      periods_load     = 1'b1;
    end
    if (take_est) begin
      pending_est_next = 1'b1;
    end

    // Accumulation window, as reported by the ingest
    if (state_window & window_closed) begin
      state_next          = STATE_IDLE;
      event_acc_done_next = 1'b1;
    end else if ((state == STATE_ARMED) & window_open) begin
      state_next = STATE_ACCUMULATING;
    end

    // Clear engine, one word of every bank a cycle
    if (clear_write) begin
      clear_address_next = clear_address + 8'd1;
      if (clear_last) begin
        clear_write_next = 1'b0;
        state_next       = STATE_IDLE;
      end
    end

    // Job end from the output stage
    if (state_estimating & job_end) begin
      state_next      = STATE_IDLE;
      event_done_next = 1'b1;
    end

    // A pending command takes effect once the ingest has drained
    if (drained) begin
      if (pending_clear) begin
        pending_clear_next = 1'b0;
        state_next         = STATE_CLEARING;
        clear_write_next   = 1'b1;
        clear_address_next = 8'd0;
      end
      if (pending_acc) begin
        pending_acc_next = 1'b0;
        state_next       = STATE_ARMED;
        window_arm_next  = 1'b1;
      end
      if (pending_est) begin
        pending_est_next = 1'b0;
        job_start_next   = 1'b1;
        if (job_empty) begin
          event_done_next = 1'b1;
        end else begin
          state_next = STATE_ESTIMATING;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state          <= STATE_IDLE;
      pending_clear  <= 1'b0;
      pending_acc    <= 1'b0;
      pending_est    <= 1'b0;
      ingest_hold    <= 1'b0;
      clear_write    <= 1'b0;
      clear_address  <= '0;
      window_arm     <= 1'b0;
      window_abandon <= 1'b0;
      job_start      <= 1'b0;
      event_done     <= 1'b0;
      event_acc_done <= 1'b0;
      event_refused  <= 1'b0;
    end else begin
      state          <= state_next;
      pending_clear  <= pending_clear_next;
      pending_acc    <= pending_acc_next;
      pending_est    <= pending_est_next;
      ingest_hold    <= (pending_clear_next | pending_acc_next | pending_est_next)
                      & ~(pending_acc_next & (state_next == STATE_CLEARING));
      clear_write    <= clear_write_next;
      clear_address  <= clear_address_next;
      window_arm     <= window_arm_next;
      window_abandon <= take_clear & state_window;
      job_start      <= job_start_next;
      event_done     <= event_done_next;
      event_acc_done <= event_acc_done_next;
      event_refused  <= refuse;
    end
  end

  // ---------------------------------------------------------------------------
  // Settings copied when a command is taken
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_periods <= '0;
    end else if (periods_load) begin
      window_periods <= acc_periods;
    end
  end

  logic job_clock;

  // Open during reset as well, so that simulation resets these flops
  xte_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (take_est | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (job_clock)
  );

  always_ff @(posedge job_clock or negedge reset_n) begin
    if (!reset_n) begin
      job_mask  <= '0;
      job_shift <= '0;
    end else begin
      job_mask  <= path_enable;
      job_shift <= out_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      // The register file sends at most one command a cycle
      assert (32'(command_clear) + 32'(command_start_acc) + 32'(command_start_est) <= 1);
      // At most one command waits, and the clear engine runs only in clearing
      assert (32'(pending_clear) + 32'(pending_acc) + 32'(pending_est) <= 1);
      assert (clear_write == state_clearing);
      assert (state <= STATE_ESTIMATING);
      // A drain never ends while a start_acc is held
      assert (!(held && ingest_hold));
    end
  end

endmodule
