// =============================================================================
// xte_search.sv : delay search over the enabled paths
// =============================================================================

module xte_search
  import xte_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  input  logic                             job_start,
  input  logic [PATHS-1:0]                 job_mask,

  output logic [BANKS-1:0]                 bank_request,
  output logic [7:0]                       bank_address,
  input  logic [BANKS-1:0]                 bank_grant,
  input  logic [BANKS-1:0][BANK_WIDTH-1:0] bank_read_data,

  output logic                             result_write,
  output logic [5:0]                       result_write_address,
  output logic [RESULT_WIDTH-1:0]          result_write_data,
  output logic [5:0]                       paths_searched
);

  localparam int PASSES     = (CANDIDATES + LANES - 1) / LANES;
  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int STAGES     = 6;

  function automatic logic [4:0] lowest_path(input logic [PATHS-1:0] mask);
    lowest_path = '0;
    for (int slot = PATHS - 1; slot >= 0; slot--) begin
      if (mask[slot]) begin
        lowest_path = 5'(slot);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic busy;
  logic gated_clk;

  // The clock also runs in reset, so that a simulation that starts with
  // reset already low still clears the registers behind the gate.
  xte_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (job_start | busy | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Read sequence: paths, passes, tones
  // ---------------------------------------------------------------------------

  logic             reading;
  logic [PATHS-1:0] remaining;
  logic [4:0]       path;
  logic [5:0]       pass;
  logic [5:0]       base;
  logic [4:0]       tone;
  logic             read_issued;
  logic             pass_end;
  logic             path_end;

  assign bank_request = reading ? BANKS'(1) << path[1:0] : '0;
  assign bank_address = {path[4:2], tone};
  assign read_issued  = |(bank_request & bank_grant);
  assign pass_end     = read_issued & (tone == 5'd31);
  assign path_end     = pass_end & (pass == 6'(PASSES - 1));

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      reading   <= 1'b0;
      remaining <= '0;
      path      <= '0;
      pass      <= '0;
      base      <= '0;
      tone      <= '0;
    end else if (job_start) begin
      reading   <= |job_mask;
      remaining <= job_mask & (job_mask - 1'b1);
      path      <= lowest_path(job_mask);
      pass      <= '0;
      base      <= '0;
      tone      <= '0;
    end else if (read_issued) begin
      tone <= tone + 1'b1;
      if (path_end) begin
        reading   <= |remaining;
        remaining <= remaining & (remaining - 1'b1);
        path      <= lowest_path(remaining);
        pass      <= '0;
        base      <= '0;
      end else if (pass_end) begin
        pass <= pass + 1'b1;
        base <= base + 6'(LANES);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read tags, stage n holding the read issued n cycles before
  // ---------------------------------------------------------------------------

  logic [STAGES:1]   stage_valid;
  logic [STAGES-1:1] stage_first;
  logic [STAGES:1]   stage_last;
  logic [5:0]        tag_base;
  logic [1:0]        tag_bank [1:2];

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      tag_base    <= '0;
      tag_bank[1] <= '0;
      tag_bank[2] <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], read_issued};
      stage_first <= {stage_first[STAGES-2:1], tone == 5'd0};
      stage_last  <= {stage_last[STAGES-1:1], tone == 5'd31};
      tag_base    <= base;
      tag_bank[1] <= path[1:0];
      tag_bank[2] <= tag_bank[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator capture
  // ---------------------------------------------------------------------------

  logic signed [ACC_WIDTH-1:0] data_re;
  logic signed [ACC_WIDTH-1:0] data_im;
  logic signed [ACC_WIDTH:0]   data_sum;
  logic [BANK_WIDTH-1:0]       data_word;

  // The bank holds the word for this one cycle only.
  assign data_word = bank_read_data[tag_bank[2]];

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      data_re  <= '0;
      data_im  <= '0;
      data_sum <= '0;
    end else if (stage_valid[2]) begin
      data_re  <= data_word[ACC_WIDTH-1:0];
      data_im  <= data_word[BANK_WIDTH-1:ACC_WIDTH];
      data_sum <= $signed(data_word[ACC_WIDTH-1:0]) + $signed(data_word[BANK_WIDTH-1:ACC_WIDTH]);
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [SCORE_WIDTH-1:0] lane_score [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0] candidate;

    assign candidate = tag_base + 6'(lane);

    xte_search_lane u_lane (
      .clk             (gated_clk),
      .reset_n         (reset_n),
      .index_enable    (stage_valid[1]),
      .index_clear     (stage_first[1]),
      .candidate       (candidate),
      .twiddle_enable  (stage_valid[2]),
      .product_enable  (stage_valid[3]),
      .data_re         (data_re),
      .data_im         (data_im),
      .data_sum        (data_sum),
      .derotate_enable (stage_valid[4]),
      .sum_enable      (stage_valid[5]),
      .sum_clear       (stage_first[5]),
      .score_enable    (stage_valid[6] & stage_last[6]),
      .score           (lane_score[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Best candidate, one lane a cycle after each pass
  // ---------------------------------------------------------------------------

  // Pass details are taken with the last read and hold for at least 32
  // cycles, which covers the lane drain, the compare and the result write.
  logic [5:0]             compare_base;
  logic [4:0]             compare_path;
  logic                   compare_first_pass;
  logic                   compare_last_pass;
  logic                   compare_active;
  logic [LANE_WIDTH-1:0]  compare_lane;
  logic [6:0]             compare_candidate;
  logic [SCORE_WIDTH-1:0] compare_score;
  logic                   compare_take;
  logic [SCORE_WIDTH-1:0] best_score;
  logic [5:0]             best_delay;
  logic                   write_prepare;

  assign compare_candidate = 7'(compare_base) + 7'(compare_lane);

  // Lane select, written as a loop so that an index past the last lane reads zero
  always_comb begin
    compare_score = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (compare_lane == LANE_WIDTH'(lane)) begin
        compare_score = lane_score[lane];
      end
    end
  end

  assign compare_take      = compare_active & ~compare_candidate[6]
                           & ((compare_first_pass & (compare_lane == '0)) | (compare_score > best_score));

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_base       <= '0;
      compare_path       <= '0;
      compare_first_pass <= 1'b0;
      compare_last_pass  <= 1'b0;
    end else if (pass_end) begin
      compare_base       <= base;
      compare_path       <= path;
      compare_first_pass <= pass == '0;
      compare_last_pass  <= path_end;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_active <= 1'b0;
      compare_lane   <= '0;
      write_prepare  <= 1'b0;
    end else begin
      write_prepare <= 1'b0;
      if (stage_valid[STAGES] & stage_last[STAGES]) begin
        compare_active <= 1'b1;
        compare_lane   <= '0;
      end else if (compare_active) begin
        compare_lane <= compare_lane + 1'b1;
        if (compare_lane == LANE_WIDTH'(LANES - 1)) begin
          compare_active <= 1'b0;
          write_prepare  <= compare_last_pass;
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      best_score <= '0;
      best_delay <= '0;
    end else if (compare_take) begin
      best_score <= compare_score;
      best_delay <= compare_candidate[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Result write and count
  // ---------------------------------------------------------------------------

  logic [11:0] negated_delay;

  assign negated_delay = 12'd0 - 12'(best_delay);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      result_write         <= 1'b0;
      result_write_address <= '0;
      result_write_data    <= '0;
      paths_searched       <= '0;
    end else begin
      result_write <= write_prepare;
      if (write_prepare) begin
        result_write_address <= {1'b0, compare_path};
        result_write_data    <= {8'd0, negated_delay, 6'd0, best_score, best_delay};
      end
      if (job_start) begin
        paths_searched <= '0;
      end else if (result_write) begin
        paths_searched <= paths_searched + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Busy until the last result is written
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= job_start | reading | (|stage_valid) | compare_active | write_prepare | result_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Grants only answer requests
  grant_requested : assert property (@(posedge clk) disable iff (!reset_n)
    (bank_grant & ~bank_request) == '0);

  // A compare ends well before the next pass ends
  compare_done : assert property (@(posedge clk) disable iff (!reset_n)
    (stage_valid[STAGES] & stage_last[STAGES]) |-> !compare_active && !write_prepare);

  // Never more results than paths
  count_bound : assert property (@(posedge clk) disable iff (!reset_n)
    paths_searched <= 6'(PATHS));

endmodule
