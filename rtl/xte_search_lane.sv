// =============================================================================
// xte_search_lane.sv : candidate de-rotation, sum and score
// =============================================================================

module xte_search_lane
  import xte_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        index_enable,
  input  logic                        index_clear,
  input  logic [5:0]                  candidate,
  input  logic                        twiddle_enable,
  input  logic                        product_enable,
  input  logic signed [ACC_WIDTH-1:0] data_re,
  input  logic signed [ACC_WIDTH-1:0] data_im,
  input  logic signed [ACC_WIDTH:0]   data_sum,
  input  logic                        derotate_enable,
  input  logic                        sum_enable,
  input  logic                        sum_clear,
  input  logic                        score_enable,

  output logic [SCORE_WIDTH-1:0]      score
);

  localparam int PRODUCT_WIDTH = ACC_WIDTH + TWIDDLE_WIDTH + 1;
  localparam int SUM_WIDTH     = DEROTATED_WIDTH + 5;

  // ---------------------------------------------------------------------------
  // Twiddle index, d k modulo 64
  // ---------------------------------------------------------------------------

  // Reads of a pass arrive in tone order, so the index steps by the
  // candidate delay instead of being multiplied out.
  logic [5:0] index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      index <= '0;
    end else if (index_enable) begin
      index <= index_clear ? 6'd0 : index + candidate;
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle lookup
  // ---------------------------------------------------------------------------

  logic [1:0]                      quadrant;
  logic [3:0]                      offset;
  logic [TWIDDLE_WIDTH-2:0]        near;
  logic [TWIDDLE_WIDTH-2:0]        far;
  logic signed [TWIDDLE_WIDTH-1:0] near_signed;
  logic signed [TWIDDLE_WIDTH-1:0] far_signed;
  logic signed [TWIDDLE_WIDTH-1:0] sine_next;
  logic signed [TWIDDLE_WIDTH-1:0] cosine_next;
  logic signed [TWIDDLE_WIDTH-1:0] cosine;
  logic signed [TWIDDLE_WIDTH:0]   sine_minus_cosine;
  logic signed [TWIDDLE_WIDTH:0]   cosine_plus_sine;

  assign quadrant    = index[5:4];
  assign offset      = index[3:0];
  assign near        = xte_tables_pkg::TWIDDLE_QUARTER[{1'b0, offset}];
  assign far         = xte_tables_pkg::TWIDDLE_QUARTER[5'd16 - {1'b0, offset}];
  assign near_signed = $signed({1'b0, near});
  assign far_signed  = $signed({1'b0, far});

  always_comb begin
    case (quadrant)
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

  // The complex product takes three multipliers: (re + im) Wc, re (Ws - Wc)
  // and im (Wc + Ws), with the twiddle sums formed here.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cosine            <= '0;
      sine_minus_cosine <= '0;
      cosine_plus_sine  <= '0;
    end else if (twiddle_enable) begin
      cosine            <= cosine_next;
      sine_minus_cosine <= (TWIDDLE_WIDTH+1)'(sine_next) - (TWIDDLE_WIDTH+1)'(cosine_next);
      cosine_plus_sine  <= (TWIDDLE_WIDTH+1)'(cosine_next) + (TWIDDLE_WIDTH+1)'(sine_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  logic signed [PRODUCT_WIDTH-1:0] sum_cosine;
  logic signed [PRODUCT_WIDTH-1:0] re_difference;
  logic signed [PRODUCT_WIDTH-1:0] im_sum;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_cosine    <= '0;
      re_difference <= '0;
      im_sum        <= '0;
    end else if (product_enable) begin
      sum_cosine    <= data_sum * cosine;
      re_difference <= data_re * sine_minus_cosine;
      im_sum        <= data_im * cosine_plus_sine;
    end
  end

  // ---------------------------------------------------------------------------
  // De-rotated value, floor division by 1024
  // ---------------------------------------------------------------------------

  logic signed [PRODUCT_WIDTH-1:0]   real_part;
  logic signed [PRODUCT_WIDTH-1:0]   imag_part;
  logic signed [DEROTATED_WIDTH-1:0] derotated_re;
  logic signed [DEROTATED_WIDTH-1:0] derotated_im;

  assign real_part = sum_cosine - im_sum;
  assign imag_part = sum_cosine + re_difference;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      derotated_re <= '0;
      derotated_im <= '0;
    end else if (derotate_enable) begin
      derotated_re <= DEROTATED_WIDTH'(real_part >>> 10);
      derotated_im <= DEROTATED_WIDTH'(imag_part >>> 10);
    end
  end

  // ---------------------------------------------------------------------------
  // Sum over the tones
  // ---------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (sum_enable) begin
      sum_re <= sum_clear ? SUM_WIDTH'(derotated_re) : sum_re + SUM_WIDTH'(derotated_re);
      sum_im <= sum_clear ? SUM_WIDTH'(derotated_im) : sum_im + SUM_WIDTH'(derotated_im);
    end
  end

  // ---------------------------------------------------------------------------
  // L1 score
  // ---------------------------------------------------------------------------

  // |x| is taken as the inverted bits plus one, and both increments go
  // into the one adder as a two-bit correction.
  logic                 negative_re;
  logic                 negative_im;
  logic [SUM_WIDTH-1:0] inverted_re;
  logic [SUM_WIDTH-1:0] inverted_im;
  logic [1:0]           correction;

  assign negative_re = sum_re[SUM_WIDTH-1];
  assign negative_im = sum_im[SUM_WIDTH-1];
  assign inverted_re = sum_re ^ {SUM_WIDTH{negative_re}};
  assign inverted_im = sum_im ^ {SUM_WIDTH{negative_im}};
  assign correction  = {negative_re & negative_im, negative_re ^ negative_im};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      score <= '0;
    end else if (score_enable) begin
      score <= SCORE_WIDTH'(inverted_re) + SCORE_WIDTH'(inverted_im) + SCORE_WIDTH'(correction);
    end
  end

endmodule
