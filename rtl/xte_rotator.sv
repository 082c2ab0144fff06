// =============================================================================
// xte_rotator.sv : phase rotation, rounding and saturation
// =============================================================================

module xte_rotator
  import xte_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  input  logic [3:0]                       out_shift,
  input  logic                             value_valid,
  input  logic signed [VALUE_WIDTH-1:0]    value_re,
  input  logic signed [VALUE_WIDTH-1:0]    value_im,
  input  logic [PHASE_WIDTH-1:0]           phase,

  output logic                             coefficient_valid,
  output logic [2*COEFFICIENT_WIDTH-1:0]   coefficient
);

  localparam int HALF_WIDTH    = VALUE_WIDTH / 2;
  localparam int PARTIAL_WIDTH = HALF_WIDTH + SINE_WIDTH + 2;
  localparam int PRODUCT_WIDTH = 48;
  localparam int ROUND_SHIFT   = 19;
  localparam int SHIFTED_WIDTH = PRODUCT_WIDTH - ROUND_SHIFT;

  // ---------------------------------------------------------------------------
  // Valid pipeline and clock gate
  // ---------------------------------------------------------------------------

  logic [ROTATOR_LATENCY:1] valid;
  logic                     gated_clk;

  // The clock also runs in reset, so that a simulation that starts with
  // reset already low still clears the registers behind the gate.
  xte_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (value_valid | (|valid) | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[ROTATOR_LATENCY-1:1], value_valid};
    end
  end

  assign coefficient_valid = valid[ROTATOR_LATENCY];

  // ---------------------------------------------------------------------------
  // Stage 1: quarter-wave lookups at n and 256 - n
  // ---------------------------------------------------------------------------

  logic [SINE_WIDTH-2:0] sine_far [256];

  for (genvar entry = 0; entry < 256; entry++) begin : g_far
    assign sine_far[entry] = xte_tables_pkg::SINE_QUARTER[256 - entry];
  end

  logic [7:0]                    offset;
  logic [1:0]                    quadrant_1;
  logic [SINE_WIDTH-2:0]         near_1;
  logic [SINE_WIDTH-2:0]         far_1;
  logic signed [VALUE_WIDTH-1:0] re_1;
  logic signed [VALUE_WIDTH-1:0] im_1;

  assign offset = phase[PHASE_WIDTH-3 -: 8];

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      quadrant_1 <= '0;
      near_1     <= '0;
      far_1      <= '0;
      re_1       <= '0;
      im_1       <= '0;
    end else if (value_valid) begin
      quadrant_1 <= phase[PHASE_WIDTH-1 -: 2];
      near_1     <= xte_tables_pkg::SINE_QUARTER[{1'b0, offset}];
      far_1      <= sine_far[offset];
      re_1       <= value_re;
      im_1       <= value_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: S(n) and C(n) by quadrant, and the sums for three multipliers
  // ---------------------------------------------------------------------------

  // R = V (C + jS) takes three products: (V.re + V.im) C, V.re (S - C) and
  // V.im (C + S). R.re is the first less the third, R.im the first plus
  // the second.
  logic signed [SINE_WIDTH-1:0]  near_signed;
  logic signed [SINE_WIDTH-1:0]  far_signed;
  logic signed [SINE_WIDTH-1:0]  sine_next;
  logic signed [SINE_WIDTH-1:0]  cosine_next;
  logic signed [SINE_WIDTH-1:0]  cosine_2;
  logic signed [SINE_WIDTH:0]    sine_minus_cosine_2;
  logic signed [SINE_WIDTH:0]    cosine_plus_sine_2;
  logic signed [VALUE_WIDTH-1:0] re_2;
  logic signed [VALUE_WIDTH-1:0] im_2;
  logic signed [VALUE_WIDTH:0]   sum_2;

  assign near_signed = $signed({1'b0, near_1});
  assign far_signed  = $signed({1'b0, far_1});

  always_comb begin
    case (quadrant_1)
      2'd0: begin
        sine_next   = near_signed;
        cosine_next = far_signed;
      end
      2'd1: begin
        sine_next   = far_signed;
        cosine_next = -near_signed;
      end
      2'd2: begin
        sine_next   = -near_signed;
        cosine_next = -far_signed;
      end
      default: begin
        sine_next   = -far_signed;
        cosine_next = near_signed;
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      cosine_2            <= '0;
      sine_minus_cosine_2 <= '0;
      cosine_plus_sine_2  <= '0;
      re_2                <= '0;
      im_2                <= '0;
      sum_2               <= '0;
    end else if (valid[1]) begin
      cosine_2            <= cosine_next;
      sine_minus_cosine_2 <= (SINE_WIDTH+1)'(sine_next) - (SINE_WIDTH+1)'(cosine_next);
      cosine_plus_sine_2  <= (SINE_WIDTH+1)'(cosine_next) + (SINE_WIDTH+1)'(sine_next);
      re_2                <= re_1;
      im_2                <= im_1;
      sum_2               <= (VALUE_WIDTH+1)'(re_1) + (VALUE_WIDTH+1)'(im_1);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: partial products of the signed upper and unsigned lower halves
  // ---------------------------------------------------------------------------

  logic signed [HALF_WIDTH:0]      sum_high;
  logic signed [HALF_WIDTH:0]      sum_low;
  logic signed [HALF_WIDTH-1:0]    re_high;
  logic signed [HALF_WIDTH:0]      re_low;
  logic signed [HALF_WIDTH-1:0]    im_high;
  logic signed [HALF_WIDTH:0]      im_low;
  logic signed [PARTIAL_WIDTH-1:0] first_high_3;
  logic signed [PARTIAL_WIDTH-1:0] first_low_3;
  logic signed [PARTIAL_WIDTH-1:0] second_high_3;
  logic signed [PARTIAL_WIDTH-1:0] second_low_3;
  logic signed [PARTIAL_WIDTH-1:0] third_high_3;
  logic signed [PARTIAL_WIDTH-1:0] third_low_3;

  assign sum_high = sum_2[VALUE_WIDTH:HALF_WIDTH];
  assign sum_low  = $signed({1'b0, sum_2[HALF_WIDTH-1:0]});
  assign re_high  = re_2[VALUE_WIDTH-1:HALF_WIDTH];
  assign re_low   = $signed({1'b0, re_2[HALF_WIDTH-1:0]});
  assign im_high  = im_2[VALUE_WIDTH-1:HALF_WIDTH];
  assign im_low   = $signed({1'b0, im_2[HALF_WIDTH-1:0]});

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      first_high_3  <= '0;
      first_low_3   <= '0;
      second_high_3 <= '0;
      second_low_3  <= '0;
      third_high_3  <= '0;
      third_low_3   <= '0;
    end else if (valid[2]) begin
      first_high_3  <= sum_high * cosine_2;
      first_low_3   <= sum_low * cosine_2;
      second_high_3 <= re_high * sine_minus_cosine_2;
      second_low_3  <= re_low * sine_minus_cosine_2;
      third_high_3  <= im_high * cosine_plus_sine_2;
      third_low_3   <= im_low * cosine_plus_sine_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: full-width R plus the rounding offset
  // ---------------------------------------------------------------------------

  // The offset is half an output step less one. Stage 5 adds the one back
  // where the shifted value is not negative, which rounds ties away from
  // zero without knowing the sign of R here.
  logic [PRODUCT_WIDTH-1:0]        round_offset;
  logic signed [PRODUCT_WIDTH-1:0] real_4;
  logic signed [PRODUCT_WIDTH-1:0] imag_4;

  always_comb begin
    for (int bit_index = 0; bit_index < PRODUCT_WIDTH; bit_index++) begin
      round_offset[bit_index] = bit_index < ROUND_SHIFT - 1 + int'(out_shift);
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      real_4 <= '0;
      imag_4 <= '0;
    end else if (valid[3]) begin
      real_4 <= (PRODUCT_WIDTH'(first_high_3) <<< HALF_WIDTH) - (PRODUCT_WIDTH'(third_high_3) <<< HALF_WIDTH)
              + PRODUCT_WIDTH'(first_low_3) - PRODUCT_WIDTH'(third_low_3) + $signed(round_offset);
      imag_4 <= (PRODUCT_WIDTH'(first_high_3) <<< HALF_WIDTH) + (PRODUCT_WIDTH'(second_high_3) <<< HALF_WIDTH)
              + PRODUCT_WIDTH'(first_low_3) + PRODUCT_WIDTH'(second_low_3) + $signed(round_offset);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: shift, round and saturate
  // ---------------------------------------------------------------------------

  function automatic logic [COEFFICIENT_WIDTH-1:0] round_saturate(input logic signed [PRODUCT_WIDTH-1:0] value,
                                                                  input logic [3:0]                     shift);
    logic signed [SHIFTED_WIDTH-1:0] shifted;
    logic                            low_ones;
    logic                            round_up;
    logic signed [SHIFTED_WIDTH:0]   rounded;

    shifted  = $signed(value[PRODUCT_WIDTH-1:ROUND_SHIFT]) >>> shift;
    low_ones = &value[ROUND_SHIFT-1:0];
    for (int bit_index = ROUND_SHIFT; bit_index < ROUND_SHIFT + 15; bit_index++) begin
      low_ones = low_ones & (value[bit_index] | (bit_index >= ROUND_SHIFT + int'(shift)));
    end
    round_up = low_ones & ~value[PRODUCT_WIDTH-1];
    rounded  = (SHIFTED_WIDTH+1)'(shifted) + (SHIFTED_WIDTH+1)'(round_up);

    if (rounded > (SHIFTED_WIDTH+1)'(32767)) begin
      round_saturate = 16'h7FFF;
    end else if (rounded < -(SHIFTED_WIDTH+1)'(32768)) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[COEFFICIENT_WIDTH-1:0];
    end
  endfunction

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      coefficient <= '0;
    end else if (valid[4]) begin
      coefficient <= {round_saturate(imag_4, out_shift), round_saturate(real_4, out_shift)};
    end
  end

endmodule
