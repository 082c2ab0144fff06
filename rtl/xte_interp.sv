// =============================================================================
// xte_interp.sv : de-rotation and linear interpolation to every tone
// =============================================================================

module xte_interp
  import xte_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  input  logic                             job_start,
  input  logic [PATHS-1:0]                 job_mask,
  input  logic [5:0]                       paths_searched,

  output logic                             result_request,
  output logic [5:0]                       result_address,
  input  logic                             result_grant,
  input  logic [RESULT_WIDTH-1:0]          result_read_data,

  output logic [BANKS-1:0]                 bank_request,
  output logic [7:0]                       bank_address,
  input  logic [BANKS-1:0][BANK_WIDTH-1:0] bank_read_data,

  input  logic                             buffer_full,
  output logic                             value_valid,
  output logic signed [VALUE_WIDTH-1:0]    value_re,
  output logic signed [VALUE_WIDTH-1:0]    value_im,
  output logic [PHASE_WIDTH-1:0]           phase
);

  localparam int STEP_WIDTH = DEROTATED_WIDTH + 1;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_SELECT,
    FETCH_RESULT,
    FETCH_STREAM
  } fetch_state_t;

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
  // Fetch sequence: result word, A(0), A(1), then one read a gap
  // ---------------------------------------------------------------------------

  fetch_state_t     fetch_state;
  logic [PATHS-1:0] remaining;
  logic [5:0]       paths_started;
  logic [4:0]       path;
  logic [5:0]       read_tone;
  logic [1:0]       result_wait;
  logic             in_flight;
  logic             slot_valid;
  logic             last_pair;
  logic [BANKS-1:0] path_bank;
  logic [2:1]       stage_valid;
  logic             derotating;

  assign path_bank      = BANKS'(1) << path[1:0];
  assign in_flight      = (|stage_valid) | derotating;
  assign result_address = {1'b0, path};
  assign bank_address   = {path[4:2], read_tone[4:0]};
  assign last_pair      = (fetch_state == FETCH_STREAM) & ~(|bank_request) & read_tone[5]
                        & ~slot_valid & ~in_flight;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_state    <= FETCH_IDLE;
      remaining      <= '0;
      paths_started  <= '0;
      path           <= '0;
      read_tone      <= '0;
      result_request <= 1'b0;
      bank_request   <= '0;
    end else if (job_start) begin
      fetch_state    <= FETCH_SELECT;
      remaining      <= job_mask;
      paths_started  <= '0;
      read_tone      <= '0;
      result_request <= 1'b0;
      bank_request   <= '0;
    end else begin
      case (fetch_state)
        FETCH_SELECT: begin
          if (remaining == '0) begin
            fetch_state <= FETCH_IDLE;
          end else if ((paths_searched > paths_started) & ~slot_valid) begin
            fetch_state    <= FETCH_RESULT;
            remaining      <= remaining & (remaining - 1'b1);
            paths_started  <= paths_started + 1'b1;
            path           <= lowest_path(remaining);
            result_request <= 1'b1;
          end
        end

        FETCH_RESULT: begin
          if (result_grant) begin
            fetch_state    <= FETCH_STREAM;
            result_request <= 1'b0;
            read_tone      <= '0;
            bank_request   <= path_bank;
          end
        end

        FETCH_STREAM: begin
          if (|bank_request) begin
            read_tone    <= read_tone + 1'b1;
            bank_request <= '0;
          end else if (~read_tone[5] & ~slot_valid & ~in_flight) begin
            bank_request <= path_bank;
          end else if (last_pair) begin
            fetch_state <= FETCH_SELECT;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Result word capture
  // ---------------------------------------------------------------------------

  logic [5:0]             delay;
  logic [PHASE_WIDTH-1:0] path_phase_step;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      result_wait     <= '0;
      delay           <= '0;
      path_phase_step <= '0;
    end else begin
      result_wait <= {result_wait[0], result_request & result_grant};
      if (result_wait[1]) begin
        delay           <= result_read_data[RESULT_DELAY_LSB +: 6];
        path_phase_step <= result_read_data[RESULT_PHASE_LSB +: PHASE_WIDTH];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read tags, twiddle index and accumulator capture
  // ---------------------------------------------------------------------------

  logic [2:1]                      stage_zero;
  logic [2:1]                      stage_one;
  logic [1:0]                      tag_bank [1:2];
  logic [5:0]                      index;
  logic [BANK_WIDTH-1:0]           data_word;
  logic signed [ACC_WIDTH-1:0]     data_re;
  logic signed [ACC_WIDTH-1:0]     data_im;
  logic signed [TWIDDLE_WIDTH-1:0] cosine;
  logic signed [TWIDDLE_WIDTH-1:0] sine;
  logic signed [TWIDDLE_WIDTH-1:0] sine_next;
  logic signed [TWIDDLE_WIDTH-1:0] cosine_next;
  logic                            value_zero;
  logic                            value_one;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_zero  <= '0;
      stage_one   <= '0;
      tag_bank[1] <= '0;
      tag_bank[2] <= '0;
    end else begin
      stage_valid <= {stage_valid[1], |bank_request};
      stage_zero  <= {stage_zero[1], read_tone == 6'd0};
      stage_one   <= {stage_one[1], read_tone == 6'd1};
      tag_bank[1] <= path[1:0];
      tag_bank[2] <= tag_bank[1];
    end
  end

  // Reads come in tone order, so the index steps by the delay
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      index <= '0;
    end else if (stage_valid[1]) begin
      index <= stage_zero[1] ? 6'd0 : index + delay;
    end
  end

  logic [TWIDDLE_WIDTH-2:0]        near;
  logic [TWIDDLE_WIDTH-2:0]        far;
  logic signed [TWIDDLE_WIDTH-1:0] near_signed;
  logic signed [TWIDDLE_WIDTH-1:0] far_signed;

  assign near        = xte_tables_pkg::TWIDDLE_QUARTER[{1'b0, index[3:0]}];
  assign far         = xte_tables_pkg::TWIDDLE_QUARTER[5'd16 - {1'b0, index[3:0]}];
  assign near_signed = $signed({1'b0, near});
  assign far_signed  = $signed({1'b0, far});

  always_comb begin
    case (index[5:4])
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

  // The bank holds the word for this one cycle only.
  assign data_word = bank_read_data[tag_bank[2]];

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      data_re    <= '0;
      data_im    <= '0;
      cosine     <= '0;
      sine       <= '0;
      value_zero <= 1'b0;
      value_one  <= 1'b0;
    end else if (stage_valid[2]) begin
      data_re    <= data_word[ACC_WIDTH-1:0];
      data_im    <= data_word[BANK_WIDTH-1:ACC_WIDTH];
      cosine     <= cosine_next;
      sine       <= sine_next;
      value_zero <= stage_zero[2];
      value_one  <= stage_one[2];
    end
  end

  // ---------------------------------------------------------------------------
  // De-rotation on one multiplier, four products a value
  // ---------------------------------------------------------------------------

  // One value is needed every 64 tones, so the four products of
  // B(k) = A(k) W(d k) / 1024 share one multiplier: re Wc, im Ws, re Ws,
  // im Wc at counts 0 to 3, each multiplied one cycle and summed two cycles
  // after its operands are loaded.
  localparam int PRODUCT_WIDTH = ACC_WIDTH + TWIDDLE_WIDTH;

  logic [2:0]                        derotate_count;
  logic signed [ACC_WIDTH-1:0]       operand_value;
  logic signed [TWIDDLE_WIDTH-1:0]   operand_twiddle;
  logic signed [PRODUCT_WIDTH-1:0]   product;
  logic signed [PRODUCT_WIDTH:0]     real_sum;
  logic signed [PRODUCT_WIDTH:0]     imag_sum;
  logic signed [DEROTATED_WIDTH-1:0] derotated_re;
  logic signed [DEROTATED_WIDTH-1:0] derotated_im;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      derotating     <= 1'b0;
      derotate_count <= '0;
    end else if (stage_valid[2]) begin
      derotating     <= 1'b1;
      derotate_count <= '0;
    end else if (derotating) begin
      derotate_count <= derotate_count + 1'b1;
      if (derotate_count == 3'd6) begin
        derotating <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_value   <= '0;
      operand_twiddle <= '0;
    end else if (derotating & ~derotate_count[2]) begin
      operand_value   <= derotate_count[0] ? data_im : data_re;
      operand_twiddle <= (derotate_count[0] ^ derotate_count[1]) ? sine : cosine;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      product <= '0;
    end else if (derotating & (derotate_count != 3'd0) & (derotate_count <= 3'd4)) begin
      product <= operand_value * operand_twiddle;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      real_sum <= '0;
      imag_sum <= '0;
    end else if (derotating) begin
      case (derotate_count)
        3'd2: real_sum <= (PRODUCT_WIDTH+1)'(product);
        3'd3: real_sum <= real_sum - (PRODUCT_WIDTH+1)'(product);
        3'd4: imag_sum <= (PRODUCT_WIDTH+1)'(product);
        3'd5: imag_sum <= imag_sum + (PRODUCT_WIDTH+1)'(product);
        default: begin
        end
      endcase
    end
  end

  assign derotated_re = DEROTATED_WIDTH'(real_sum >>> 10);
  assign derotated_im = DEROTATED_WIDTH'(imag_sum >>> 10);

  // ---------------------------------------------------------------------------
  // Next gap: base B(k) and step B(k+1) - B(k)
  // ---------------------------------------------------------------------------

  logic                              issue_load;
  logic                              issue_add;
  logic                              slot_first;
  logic signed [DEROTATED_WIDTH-1:0] slot_base_re;
  logic signed [DEROTATED_WIDTH-1:0] slot_base_im;
  logic signed [STEP_WIDTH-1:0]      slot_step_re;
  logic signed [STEP_WIDTH-1:0]      slot_step_im;
  logic signed [DEROTATED_WIDTH-1:0] held_re;
  logic signed [DEROTATED_WIDTH-1:0] held_im;
  logic                              new_value;
  logic                              new_pair;

  assign new_value = derotating & (derotate_count == 3'd6);
  assign new_pair  = new_value & ~value_zero;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      held_re      <= '0;
      held_im      <= '0;
      slot_valid   <= 1'b0;
      slot_first   <= 1'b0;
      slot_base_re <= '0;
      slot_base_im <= '0;
      slot_step_re <= '0;
      slot_step_im <= '0;
    end else if (job_start) begin
      slot_valid <= 1'b0;
    end else begin
      if (new_value) begin
        held_re <= derotated_re;
        held_im <= derotated_im;
      end
      if (new_pair) begin
        slot_valid   <= 1'b1;
        slot_first   <= value_one;
        slot_base_re <= held_re;
        slot_base_im <= held_im;
        slot_step_re <= STEP_WIDTH'(derotated_re) - STEP_WIDTH'(held_re);
        slot_step_im <= STEP_WIDTH'(derotated_im) - STEP_WIDTH'(held_im);
      end else if (last_pair) begin
        slot_valid   <= 1'b1;
        slot_first   <= 1'b0;
        slot_base_re <= held_re;
        slot_base_im <= held_im;
        slot_step_re <= '0;
        slot_step_im <= '0;
      end else if (issue_load) begin
        slot_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tone accumulators
  // ---------------------------------------------------------------------------

  // The adders of V and psi are the tightest loops of the block: their
  // selects are decoded from registers and the registered buffer_full only.
  logic                         gap_active;
  logic [5:0]                   position;
  logic signed [STEP_WIDTH-1:0] step_re;
  logic signed [STEP_WIDTH-1:0] step_im;
  logic [PHASE_WIDTH-1:0]       phase_step;

  assign issue_load = ~buffer_full & ~gap_active & slot_valid;
  assign issue_add  = ~buffer_full & gap_active;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      value_re <= '0;
      value_im <= '0;
      step_re  <= '0;
      step_im  <= '0;
    end else if (issue_load) begin
      value_re <= {slot_base_re, 6'd0};
      value_im <= {slot_base_im, 6'd0};
      step_re  <= slot_step_re;
      step_im  <= slot_step_im;
    end else if (issue_add) begin
      value_re <= value_re + VALUE_WIDTH'(step_re);
      value_im <= value_im + VALUE_WIDTH'(step_im);
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      phase      <= '0;
      phase_step <= '0;
    end else if (issue_load & slot_first) begin
      phase      <= '0;
      phase_step <= path_phase_step;
    end else if (issue_load | issue_add) begin
      phase <= phase + phase_step;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      gap_active  <= 1'b0;
      position    <= '0;
      value_valid <= 1'b0;
    end else begin
      value_valid <= issue_load | issue_add;
      if (job_start) begin
        gap_active <= 1'b0;
      end else if (issue_load) begin
        gap_active <= 1'b1;
        position   <= '0;
      end else if (issue_add) begin
        position <= position + 1'b1;
        if (position == 6'd62) begin
          gap_active <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Busy until the last tone is out
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= job_start | (fetch_state != FETCH_IDLE) | slot_valid | gap_active;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A gap is filled only once the one before was taken
  slot_free : assert property (@(posedge clk) disable iff (!reset_n)
    (new_pair | last_pair) |-> !slot_valid);

  // The delay of a path is known before its A(1) steps the twiddle index
  delay_ready : assert property (@(posedge clk) disable iff (!reset_n)
    (stage_valid[1] & stage_one[1]) |-> result_wait == '0);

  // Reads wait for the de-rotation of the one before
  one_in_flight : assert property (@(posedge clk) disable iff (!reset_n)
    stage_valid[2] |-> !derotating);

  // The tone stream never outruns the search
  search_ahead : assert property (@(posedge clk) disable iff (!reset_n)
    paths_started <= paths_searched);

endmodule
