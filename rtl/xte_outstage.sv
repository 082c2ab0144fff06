// =============================================================================
// xte_outstage.sv : coefficient buffer queue and east port
// =============================================================================

module xte_outstage
  import xte_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  input  logic                           job_start,
  input  logic [PATHS-1:0]               job_mask,

  input  logic                           coefficient_valid,
  input  logic [2*COEFFICIENT_WIDTH-1:0] coefficient,
  output logic                           buffer_full,

  output logic                           buffer0_enable,
  output logic                           buffer0_write,
  output logic [7:0]                     buffer0_address,
  output logic [63:0]                    buffer0_write_data,
  input  logic [63:0]                    buffer0_read_data,
  output logic                           buffer1_enable,
  output logic                           buffer1_write,
  output logic [7:0]                     buffer1_address,
  output logic [63:0]                    buffer1_write_data,
  input  logic [63:0]                    buffer1_read_data,

  output logic                           east_valid,
  input  logic                           east_ready,
  output logic [63:0]                    east_data,
  output logic                           job_end
);

  localparam int WORD_WIDTH  = 4 * COEFFICIENT_WIDTH;
  localparam int QUEUE_WORDS = 512;

  // Three words cover a read's round trip at one word every other cycle
  localparam int PREFETCH_DEPTH = 3;

  // Room kept for the coefficients still in the interpolator and rotator
  localparam int FULL_LEVEL = 2 * QUEUE_WORDS - 64;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic odd_cycle;
  logic running;
  logic gated_clk;

  // Buffers are written in even cycles and read in odd ones
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  // Clocks also run in reset, so that every register is cleared even when
  // the reset has no falling edge (simulation from a random start).
  xte_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (~reset_n | running | job_start | coefficient_valid | job_end),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Pairing
  // ---------------------------------------------------------------------------

  logic                           pair_half;
  logic [2*COEFFICIENT_WIDTH-1:0] pair_first;
  logic                           pair_valid;
  logic [WORD_WIDTH-1:0]          pair_word;
  logic                           write_now;

  assign write_now = ~odd_cycle & pair_valid;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_half  <= 1'b0;
      pair_first <= '0;
      pair_valid <= 1'b0;
      pair_word  <= '0;
    end else begin
      if (coefficient_valid) begin
        pair_half <= ~pair_half;
      end
      if (coefficient_valid && !pair_half) begin
        pair_first <= coefficient;
      end
      if (coefficient_valid && pair_half) begin
        pair_word <= {coefficient, pair_first};
      end
      if (coefficient_valid && pair_half) begin
        pair_valid <= 1'b1;
      end else if (write_now) begin
        pair_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue of 512 words over the two buffers
  // ---------------------------------------------------------------------------

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [10:0] occupancy;
  logic [10:0] occupancy_next;
  logic [1:0]  prefetch_count;
  logic [1:0]  in_flight;
  logic        read_now;

  assign read_now = odd_cycle
                  & (write_pointer != read_pointer)
                  & ({1'b0, prefetch_count} + {1'b0, in_flight} < 3'(PREFETCH_DEPTH));

  // Occupancy in coefficients, including a pair still being formed
  assign occupancy_next = occupancy
                        + 11'(coefficient_valid)
                        - (read_now ? 11'd2 : 11'd0);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      buffer_full   <= 1'b0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy   <= occupancy_next;
      buffer_full <= occupancy_next > 11'(FULL_LEVEL);
    end
  end

  assign buffer0_enable     = (write_now & ~write_pointer[8]) | (read_now & ~read_pointer[8]);
  assign buffer0_write      = ~odd_cycle;
  assign buffer0_address    = odd_cycle ? read_pointer[7:0] : write_pointer[7:0];
  assign buffer0_write_data = pair_word;

  assign buffer1_enable     = (write_now & write_pointer[8]) | (read_now & read_pointer[8]);
  assign buffer1_write      = ~odd_cycle;
  assign buffer1_address    = odd_cycle ? read_pointer[7:0] : write_pointer[7:0];
  assign buffer1_write_data = pair_word;

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  logic [1:0]            read_issued;
  logic                  capture_valid;
  logic                  capture_select;
  logic                  capture0_clk;
  logic                  capture1_clk;
  logic [WORD_WIDTH-1:0] capture0;
  logic [WORD_WIDTH-1:0] capture1;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued    <= '0;
      capture_valid  <= 1'b0;
      capture_select <= 1'b0;
    end else begin
      read_issued    <= {read_now & read_pointer[8], read_now & ~read_pointer[8]};
      capture_valid  <= |read_issued;
      capture_select <= read_issued[1];
    end
  end

  assign in_flight = 2'(|read_issued) + 2'(capture_valid);

  // Macro outputs go straight into the capture registers
  xte_clock_gate u_capture0_gate (
    .clk       (clk),
    .enable    (~reset_n | read_issued[0]),
    .scan_en   (scan_en),
    .gated_clk (capture0_clk)
  );

  xte_clock_gate u_capture1_gate (
    .clk       (clk),
    .enable    (~reset_n | read_issued[1]),
    .scan_en   (scan_en),
    .gated_clk (capture1_clk)
  );

  always_ff @(posedge capture0_clk or negedge reset_n) begin
    if (!reset_n) begin
      capture0 <= '0;
    end else begin
      capture0 <= buffer0_read_data;
    end
  end

  always_ff @(posedge capture1_clk or negedge reset_n) begin
    if (!reset_n) begin
      capture1 <= '0;
    end else begin
      capture1 <= buffer1_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch queue and split
  // ---------------------------------------------------------------------------

  logic [PREFETCH_DEPTH-1:0][WORD_WIDTH-1:0] prefetch;
  logic [1:0]                                prefetch_write_index;
  logic [1:0]                                prefetch_read_index;
  logic [WORD_WIDTH-1:0]                     head;
  logic                                      split_half;
  logic                                      split_push;
  logic                                      word_pop;
  logic [1:0]                                skid_count;

  function automatic logic [1:0] prefetch_step(input logic [1:0] index);
    return (index == 2'(PREFETCH_DEPTH - 1)) ? 2'd0 : index + 1'b1;
  endfunction

  always_comb begin
    head = prefetch[0];
    for (int i = 1; i < PREFETCH_DEPTH; i++) begin
      if (prefetch_read_index == 2'(i)) begin
        head = prefetch[i];
      end
    end
  end

  assign split_push = (prefetch_count != 2'd0) & (skid_count != 2'd2);
  assign word_pop   = split_push & split_half;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      prefetch             <= '0;
      prefetch_write_index <= '0;
      prefetch_read_index  <= '0;
      prefetch_count       <= '0;
      split_half           <= 1'b0;
    end else begin
      for (int i = 0; i < PREFETCH_DEPTH; i++) begin
        if (capture_valid && prefetch_write_index == 2'(i)) begin
          prefetch[i] <= capture_select ? capture1 : capture0;
        end
      end
      if (capture_valid) begin
        prefetch_write_index <= prefetch_step(prefetch_write_index);
      end
      if (word_pop) begin
        prefetch_read_index <= prefetch_step(prefetch_read_index);
      end
      prefetch_count <= prefetch_count + 2'(capture_valid) - 2'(word_pop);
      if (split_push) begin
        split_half <= ~split_half;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Numbering
  // ---------------------------------------------------------------------------

  logic [10:0]      tone;
  logic [4:0]       path;
  logic [PATHS-1:0] later_paths;
  logic             tone_last;
  logic             job_final;

  function automatic logic [4:0] lowest(input logic [PATHS-1:0] mask);
    logic [4:0] index;
    index = '0;
    for (int p = PATHS - 1; p >= 0; p--) begin
      if (mask[p]) begin
        index = 5'(p);
      end
    end
    return index;
  endfunction

  assign tone_last = &tone;
  assign job_final = tone_last & ~(|later_paths);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      tone        <= '0;
      path        <= '0;
      later_paths <= '0;
    end else if (job_start) begin
      tone        <= '0;
      path        <= lowest(job_mask);
      later_paths <= job_mask & ~(PATHS'(1) << lowest(job_mask));
    end else if (split_push) begin
      tone <= tone + 1'b1;
      if (tone_last) begin
        path        <= lowest(later_paths);
        later_paths <= later_paths & ~(PATHS'(1) << lowest(later_paths));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer and east register
  // ---------------------------------------------------------------------------

  localparam int ENTRY_WIDTH = 2 + 5 + 11 + 2 * COEFFICIENT_WIDTH;

  logic [1:0][ENTRY_WIDTH-1:0]    skid;
  logic                           skid_write_index;
  logic                           skid_read_index;
  logic                           east_load;
  logic                           east_accept;
  logic                           east_final;
  logic                           east_last;
  logic [4:0]                     east_path;
  logic [10:0]                    east_tone;
  logic [2*COEFFICIENT_WIDTH-1:0] east_coefficient;

  // east_ready arrives late, so it only steers these few registers
  assign east_load   = (skid_count != 2'd0) & (~east_valid | east_ready);
  assign east_accept = east_valid & east_ready;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      skid             <= '0;
      skid_write_index <= 1'b0;
      skid_read_index  <= 1'b0;
      skid_count       <= '0;
    end else begin
      if (split_push) begin
        skid[skid_write_index] <= {job_final, tone_last, path, tone,
                                   split_half ? head[WORD_WIDTH-1:WORD_WIDTH/2] : head[WORD_WIDTH/2-1:0]};
        skid_write_index       <= ~skid_write_index;
      end
      if (east_load) begin
        skid_read_index <= ~skid_read_index;
      end
      skid_count <= skid_count + 2'(split_push) - 2'(east_load);
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      east_valid       <= 1'b0;
      east_final       <= 1'b0;
      east_last        <= 1'b0;
      east_path        <= '0;
      east_tone        <= '0;
      east_coefficient <= '0;
    end else begin
      east_valid <= east_load | (east_valid & ~east_ready);
      if (east_load) begin
        {east_final, east_last, east_path, east_tone, east_coefficient} <= skid[skid_read_index];
      end
    end
  end

  assign east_data = {15'd0, east_last, east_path, east_tone, east_coefficient};

  // ---------------------------------------------------------------------------
  // Job end
  // ---------------------------------------------------------------------------

  // A job with no path enabled is ended by the sequencer, not here

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      job_end <= 1'b0;
    end else begin
      running <= (job_start & (|job_mask)) | (running & ~(east_accept & east_final));
      job_end <= east_accept & east_final;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A finished pair is written before the next one completes
  pair_kept : assert property (@(posedge clk) disable iff (!reset_n)
    (coefficient_valid && pair_half) |-> !pair_valid || write_now);

  // The interpolator stops in time after buffer_full
  no_overflow : assert property (@(posedge clk) disable iff (!reset_n)
    occupancy <= 11'(2 * QUEUE_WORDS));

  prefetch_room : assert property (@(posedge clk) disable iff (!reset_n)
    capture_valid |-> (prefetch_count != 2'(PREFETCH_DEPTH)) || word_pop);

endmodule
