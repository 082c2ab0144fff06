// =============================================================================
// xte_regfile.sv : register map and response side of the handshake
// =============================================================================

module xte_regfile
  import xte_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    axi_reset_seen,
  input  logic                    crossing_clear,

  input  logic                    request,
  input  logic                    request_write,
  input  logic [11:2]             request_address,
  input  logic [31:0]             request_data,
  input  logic [3:0]              request_strobe,
  output logic                    acknowledge,
  output logic [31:0]             acknowledge_data,
  output logic                    acknowledge_error,
  output logic                    irq_level,

  output logic [3:0]              out_shift,
  output logic [6:0]              acc_periods,
  output logic [PATHS-1:0][4:0]   path_victim,
  output logic [PATHS-1:0]        path_enable,
  input  logic [4:0]              pilot_index,
  output logic [PATHS-1:0][1:0]   pilot_chips,

  output logic                    command_clear,
  output logic                    command_start_acc,
  output logic                    command_start_est,
  input  logic [2:0]              state,
  input  logic                    pending,
  input  logic                    event_done,
  input  logic                    event_acc_done,
  input  logic                    event_refused,
  input  logic                    event_dropped,

  output logic                    result_request,
  output logic [5:0]              result_address,
  input  logic                    result_grant,
  input  logic [RESULT_WIDTH-1:0] result_read_data
);

  localparam logic [6:0]  ACC_PERIODS_RESET = 7'd1;
  localparam logic [31:0] PARAM_VALUE       = {29'd0, 3'(LANES)};

  // ---------------------------------------------------------------------------
  // Access capture
  // ---------------------------------------------------------------------------

  logic        handshake_stop;
  logic        access_take;
  logic        access_active;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        access_complete;

  // The other domain's reset, or the late view of our own, aborts the access
  assign handshake_stop = axi_reset_seen | crossing_clear;

  assign access_take = request & ~acknowledge & ~access_active & ~handshake_stop;

  // The request fields are copied once, so that decode and write work on
  // core_clk registers and the crossing paths carry no logic.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_active  <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
      access_strobe  <= '0;
    end else begin
      if (access_take) begin
        access_active  <= 1'b1;
        access_write   <= request_write;
        access_address <= request_address;
        access_data    <= request_data;
        access_strobe  <= request_strobe;
      end else if (handshake_stop | access_complete) begin
        access_active  <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic hit_id;
  logic hit_ctrl;
  logic hit_cmd;
  logic hit_status;
  logic hit_dropped;
  logic hit_param;
  logic hit_path;
  logic hit_pilot;
  logic hit_result;
  logic hit_mapped;
  logic hit_read_only;
  logic access_error;
  logic access_result_read;
  logic access_perform;
  logic register_write;

  assign hit_id      = access_address == ADDRESS_ID[11:2];
  assign hit_ctrl    = access_address == ADDRESS_CTRL[11:2];
  assign hit_cmd     = access_address == ADDRESS_CMD[11:2];
  assign hit_status  = access_address == ADDRESS_STATUS[11:2];
  assign hit_dropped = access_address == ADDRESS_DROPPED[11:2];
  assign hit_param   = access_address == ADDRESS_PARAM[11:2];

  // PATH holds 32 words, PILOT and RESULT 64 words each
  assign hit_path    = access_address[11:7] == ADDRESS_PATH[11:7];
  assign hit_pilot   = access_address[11:8] == ADDRESS_PILOT[11:8];
  assign hit_result  = access_address[11:8] == ADDRESS_RESULT[11:8];

  assign hit_mapped    = hit_id | hit_ctrl | hit_cmd | hit_status | hit_dropped
                       | hit_param | hit_path | hit_pilot | hit_result;
  assign hit_read_only = hit_id | hit_param | hit_result;

  assign access_error       = ~hit_mapped | (access_write & hit_read_only);
  assign access_result_read = ~access_write & hit_result;

  // Every access but a RESULT read completes in the cycle after its capture
  assign access_perform = access_active & ~handshake_stop & ~access_result_read;
  assign register_write = access_perform & access_write & ~access_error;

  // ---------------------------------------------------------------------------
  // Write strobes
  // ---------------------------------------------------------------------------

  logic                     ctrl_write;
  logic                     cmd_write;
  logic                     status_write;
  logic                     dropped_write;
  logic [PATHS-1:0]         path_write;
  logic [2*PATHS-1:0]       pilot_write;

  assign ctrl_write    = register_write & hit_ctrl;
  assign cmd_write     = register_write & hit_cmd;
  assign status_write  = register_write & hit_status;
  assign dropped_write = register_write & hit_dropped;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_write[p] = register_write & hit_path & (access_address[6:2] == 5'(p));
    end
    for (int w = 0; w < 2 * PATHS; w++) begin
      pilot_write[w] = register_write & hit_pilot & (access_address[7:2] == 6'(w));
    end
  end

  // Byte lanes merged with the old word
  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_word,
    input logic [31:0] new_word,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_word[8*b +: 8] : old_word[8*b +: 8];
    end
    return merged;
  endfunction

  // ---------------------------------------------------------------------------
  // CTRL
  // ---------------------------------------------------------------------------

  logic        ctrl_clock;
  logic        irq_enable;
  logic [31:0] ctrl_word;

  assign ctrl_word = {15'd0, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};

  // Every word gate also opens while reset is low, so that the gated flops
  // see clock edges during reset. Two-state and gate-level simulation from a
  // random start otherwise keep a gated flop unreset when reset_n has no edge.
  xte_clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (ctrl_write | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_shift   <= '0;
      acc_periods <= ACC_PERIODS_RESET;
      irq_enable  <= 1'b0;
    end else begin
      if (access_strobe[0]) begin
        out_shift <= access_data[3:0];
      end
      if (access_strobe[1]) begin
        acc_periods <= access_data[14:8];
      end
      if (access_strobe[2]) begin
        irq_enable <= access_data[16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Path table
  // ---------------------------------------------------------------------------

  logic [PATHS-1:0][31:0] path_word;

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic       path_clock;
    logic [4:0] victim;
    logic       enable;

    xte_clock_gate u_gate (
      .clk       (clk),
      .enable    (path_write[p] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (path_clock)
    );

    always_ff @(posedge path_clock or negedge reset_n) begin
      if (!reset_n) begin
        victim <= '0;
        enable <= 1'b0;
      end else begin
        if (access_strobe[0]) begin
          victim <= access_data[4:0];
        end
        if (access_strobe[1]) begin
          enable <= access_data[8];
        end
      end
    end

    assign path_victim[p] = victim;
    assign path_enable[p] = enable;
    assign path_word[p]   = {23'd0, enable, 3'd0, victim};
  end

  // ---------------------------------------------------------------------------
  // Pilot table
  // ---------------------------------------------------------------------------

  // Word 2p holds chips 0 to 15 of path p, word 2p+1 chips 16 to 31
  logic [2*PATHS-1:0][31:0] pilot_word;

  for (genvar w = 0; w < 2 * PATHS; w++) begin : g_pilot
    logic        pilot_clock;
    logic [31:0] chips;

    xte_clock_gate u_gate (
      .clk       (clk),
      .enable    (pilot_write[w] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (pilot_clock)
    );

    always_ff @(posedge pilot_clock or negedge reset_n) begin
      if (!reset_n) begin
        chips <= '0;
      end else begin
        chips <= merge_bytes(chips, access_data, access_strobe);
      end
    end

    assign pilot_word[w] = chips;
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_chip
    logic [63:0] sequence_bits;

    assign sequence_bits  = {pilot_word[2*p+1], pilot_word[2*p]};
    assign pilot_chips[p] = sequence_bits[2*pilot_index +: 2];
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  logic [2:0] command_bits;
  logic       command_single;
  logic       command_refused;

  assign command_bits    = access_data[2:0] & {3{access_strobe[0]}};
  assign command_single  = (command_bits == 3'b001)
                         | (command_bits == 3'b010)
                         | (command_bits == 3'b100);
  assign command_refused = cmd_write & (command_bits != 3'b000) & ~command_single;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_clear     <= 1'b0;
      command_start_acc <= 1'b0;
      command_start_est <= 1'b0;
    end else begin
      command_clear     <= cmd_write & (command_bits == 3'b001);
      command_start_acc <= cmd_write & (command_bits == 3'b010);
      command_start_est <= cmd_write & (command_bits == 3'b100);
    end
  end

  // ---------------------------------------------------------------------------
  // STATUS and DROPPED
  // ---------------------------------------------------------------------------

  logic        status_done;
  logic        status_acc_done;
  logic        status_refused;
  logic [2:0]  status_clear;
  logic [31:0] status_word;
  logic [15:0] dropped_count;

  // Write one to clear. An event in the same cycle wins.
  assign status_clear = {3{status_write & access_strobe[1]}} & access_data[10:8];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_done     <= 1'b0;
      status_acc_done <= 1'b0;
      status_refused  <= 1'b0;
    end else begin
      status_done     <= (status_done & ~status_clear[0]) | event_done;
      status_acc_done <= (status_acc_done & ~status_clear[1]) | event_acc_done;
      status_refused  <= (status_refused & ~status_clear[2]) | event_refused | command_refused;
    end
  end

  assign status_word = {21'd0, status_refused, status_acc_done, status_done, 4'd0, pending, state};

  // Any write clears the count, and a sample counted in the same cycle stays
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dropped_count <= '0;
    end else if (dropped_write) begin
      dropped_count <= {15'd0, event_dropped};
    end else if (event_dropped & (dropped_count != 16'hFFFF)) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (hit_id) begin
      read_word = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_word = ctrl_word;
    end
    if (hit_status) begin
      read_word = status_word;
    end
    if (hit_dropped) begin
      read_word = {16'd0, dropped_count};
    end
    if (hit_param) begin
      read_word = PARAM_VALUE;
    end
    if (hit_path) begin
      read_word = path_word[access_address[6:2]];
    end
    if (hit_pilot) begin
      read_word = pilot_word[access_address[7:2]];
    end
    if (access_write) begin
      read_word = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // RESULT reads
  // ---------------------------------------------------------------------------

  // The result port grants in the cycle of the request and returns the word
  // two cycles after the grant.
  logic       result_issued;
  logic [1:0] result_delay;
  logic       result_complete;

  assign result_request  = access_active & access_result_read & ~result_issued & ~handshake_stop;
  assign result_address  = {1'b0, access_address[7:3]};
  assign result_complete = result_delay[1] & ~handshake_stop;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_issued <= 1'b0;
      result_delay  <= '0;
    end else if (handshake_stop | result_complete) begin
      result_issued <= 1'b0;
      result_delay  <= '0;
    end else begin
      if (result_request & result_grant) begin
        result_issued <= 1'b1;
      end
      result_delay <= {result_delay[0], result_request & result_grant};
    end
  end

  assign access_complete = access_perform | result_complete;

  // ---------------------------------------------------------------------------
  // Acknowledge and interrupt level
  // ---------------------------------------------------------------------------

  logic [31:0] complete_data;

  assign complete_data = result_complete
                       ? (access_address[2] ? result_read_data[63:32] : result_read_data[31:0])
                       : read_word;

  // Sampled on axi_clk, so no asynchronous reset: they are cleared once the
  // AXI side has stopped sampling them.
  always_ff @(posedge clk) begin
    if (handshake_stop) begin
      acknowledge       <= 1'b0;
      acknowledge_data  <= '0;
      acknowledge_error <= 1'b0;
    end else if (access_complete) begin
      acknowledge       <= 1'b1;
      acknowledge_data  <= access_error ? 32'd0 : complete_data;
      acknowledge_error <= access_error;
    end else if (!request) begin
      acknowledge       <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_stop) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= status_done & irq_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      // An access completes once, and only while its request is held
      assert (!(access_complete && acknowledge));
      assert (!(access_complete && !request));
      // At most one command pulse a cycle
      assert (32'(command_clear) + 32'(command_start_acc) + 32'(command_start_est) <= 1);
    end
  end

endmodule
