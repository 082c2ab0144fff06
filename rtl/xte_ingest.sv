// =============================================================================
// xte_ingest.sv : error-sample ingest and accumulator updates
// =============================================================================

module xte_ingest
  import xte_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  input  logic                             west_valid,
  output logic                             west_ready,
  input  logic [47:0]                      west_data,

  input  logic [PATHS-1:0][4:0]            path_victim,
  input  logic [PATHS-1:0]                 path_enable,
  output logic [4:0]                       pilot_index,
  input  logic [PATHS-1:0][1:0]            pilot_chips,

  input  logic                             ingest_hold,
  input  logic                             window_arm,
  input  logic [6:0]                       window_periods,
  input  logic                             window_abandon,
  output logic                             ingest_idle,
  output logic                             window_armed,
  output logic                             window_open,
  output logic                             window_closed,
  output logic                             event_dropped,

  output logic [BANKS-1:0]                 bank_request,
  output logic [BANKS-1:0]                 bank_write,
  output logic [BANKS-1:0][7:0]            bank_address,
  output logic [BANKS-1:0][BANK_WIDTH-1:0] bank_write_data,
  input  logic [BANKS-1:0][BANK_WIDTH-1:0] bank_read_data
);

  localparam int SLOTS = PATHS / BANKS;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic odd_cycle;
  logic active;
  logic gated_clk;

  // Banks read in even cycles and write in odd ones
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  xte_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // West register
  // ---------------------------------------------------------------------------

  logic        ready;
  logic        transfer;
  logic        sample_full;
  logic [47:0] sample;
  logic        sample_take;

  assign west_ready = ready & ~ingest_hold;
  assign transfer   = west_valid & west_ready;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample      <= '0;
      sample_full <= 1'b0;
    end else begin
      if (transfer) begin
        sample <= west_data;
      end
      if (transfer) begin
        sample_full <= 1'b1;
      end else if (sample_take) begin
        sample_full <= 1'b0;
      end
    end
  end

  // Sample fields
  logic [7:0]  sample_count;
  logic [10:0] sample_tone;
  logic [4:0]  sample_line;
  logic [11:0] sample_error_im;
  logic [11:0] sample_error_re;

  assign sample_count    = sample[47:40];
  assign sample_tone     = sample[39:29];
  assign sample_line     = sample[28:24];
  assign sample_error_im = sample[23:12];
  assign sample_error_re = sample[11:0];

  // ---------------------------------------------------------------------------
  // Victim match and pilot sign
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][SLOTS-1:0] match;
  logic [BANKS-1:0][SLOTS-1:0] negative;

  assign pilot_index = sample_count[4:0];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      match[p % BANKS][p / BANKS] = path_enable[p]
                                  & (path_victim[p] == sample_line)
                                  & (pilot_chips[p][0] ^ pilot_chips[p][1]);
      negative[p % BANKS][p / BANKS] = pilot_chips[p][1];
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulation window
  // ---------------------------------------------------------------------------

  logic [6:0]  periods;
  logic [12:0] room;
  logic [12:0] room_next;
  logic [7:0]  previous_count;
  logic [7:0]  count_step;
  logic        opening;
  logic        counting;
  logic        in_window;
  logic        closing;
  logic        accumulate;

  // The window keeps its room (bound minus r) rather than r, so that a
  // sample is in the window when its count step is below the room.
  assign count_step = sample_count - previous_count;
  assign opening    = window_armed & ~window_open & (sample_count[4:0] == 5'd0);
  assign counting   = window_open | opening;
  assign room_next  = window_open ? room - 13'(count_step) : {1'b0, periods, 5'd0};
  assign in_window  = window_open ? (13'(count_step) < room) : opening & (periods != 7'd0);
  assign closing    = counting & ~in_window;
  assign accumulate = in_window & (sample_tone[5:0] == 6'd0) & (|match);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      periods        <= 7'd1;
      window_armed   <= 1'b0;
      window_open    <= 1'b0;
      room           <= '0;
      previous_count <= '0;
      window_closed  <= 1'b0;
      event_dropped  <= 1'b0;
    end else begin
      window_closed <= sample_take & closing;
      event_dropped <= sample_take & ~in_window;

      if (sample_take) begin
        previous_count <= sample_count;
      end
      if (sample_take && counting) begin
        room <= room_next;
      end

      if (window_abandon) begin
        window_armed <= 1'b0;
        window_open  <= 1'b0;
      end else if (window_arm) begin
        periods      <= window_periods;
        window_armed <= 1'b1;
        window_open  <= 1'b0;
      end else if (sample_take && closing) begin
        window_armed <= 1'b0;
        window_open  <= 1'b0;
      end else if (sample_take && opening) begin
        window_open <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Split into bank reads
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][SLOTS-1:0] remaining;
  logic [BANKS-1:0][SLOTS-1:0] remaining_negative;
  logic [BANKS-1:0][SLOTS-1:0] remaining_kept;
  logic [BANKS-1:0][SLOTS-1:0] remaining_next;
  logic [BANKS-1:0][SLOTS-1:0] first;
  logic [BANKS-1:0][2:0]       first_slot;
  logic [BANKS-1:0]            read_issue;
  logic [BANKS-1:0][7:0]       read_address;
  logic [BANKS-1:0]            read_negative;
  logic [4:0]                  split_tone;
  logic [11:0]                 split_error_re;
  logic [11:0]                 split_error_im;
  logic [BANKS-1:0]            bank_last;
  logic [BANKS-1:0]            bank_last_kept;
  logic                        split_valid;
  logic                        kept_valid;
  logic                        finishing;
  logic                        kept_finishing;
  logic                        busy;
  logic                        load;
  logic                        tone_taken;

  // Bank on its last read of the sample
  function automatic logic single(input logic [SLOTS-1:0] mask);
    return (mask & (mask - 1'b1)) == '0;
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first[b]      = remaining[b] & (~remaining[b] + 1'b1);
      first_slot[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (first[b][s]) begin
          first_slot[b] = 3'(s);
        end
      end
      read_issue[b]    = ~odd_cycle & (|remaining[b]);
      read_address[b]  = {first_slot[b], split_tone};
      read_negative[b] = |(first[b] & remaining_negative[b]);
    end
  end

  // Reads left after this cycle, before a new sample is loaded
  assign remaining_kept = odd_cycle ? remaining : remaining & ~first;
  assign remaining_next = load ? match : remaining_kept;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_last[b]      = single(remaining[b]);
      bank_last_kept[b] = single(remaining_kept[b]);
    end
  end

  assign split_valid    = |remaining;
  assign kept_valid     = |remaining_kept;
  assign finishing      = ~odd_cycle & (&bank_last);
  assign kept_finishing = odd_cycle & (&bank_last_kept);

  // The west register moves on once every bank has issued its last read
  assign busy        = split_valid & ~finishing;
  assign sample_take = sample_full & ~busy;
  assign load        = sample_take & accumulate;

  // west_ready is predicted without the window and victim decode, which
  // would not fit in the cycle. A sample on a decimated tone while the window
  // is armed is taken as used, so west_ready may stay low one cycle longer
  // than needed.
  assign tone_taken = sample_take & window_armed & (sample_tone[5:0] == 6'd0);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      remaining          <= '0;
      remaining_negative <= '0;
      split_tone         <= '0;
      split_error_re     <= '0;
      split_error_im     <= '0;
      ready              <= 1'b0;
    end else begin
      remaining <= remaining_next;
      if (load) begin
        remaining_negative <= negative;
        split_tone         <= sample_tone[10:6];
        split_error_re     <= sample_error_re;
        split_error_im     <= sample_error_im;
      end
      ready <= ~tone_taken & (~kept_valid | kept_finishing);
    end
  end

  // ---------------------------------------------------------------------------
  // Reads in flight
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]       flight_valid;
  logic [BANKS-1:0][7:0]  flight_address;
  logic [BANKS-1:0]       flight_negative;
  logic [BANKS-1:0]       flight_forward;
  logic [11:0]            flight_error_re;
  logic [11:0]            flight_error_im;

  // A read of the word whose write is still pending takes the pending write
  // data, because the macro sees that write one cycle after the read.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      flight_valid    <= '0;
      flight_address  <= '0;
      flight_negative <= '0;
      flight_forward  <= '0;
      flight_error_re <= '0;
      flight_error_im <= '0;
    end else if (!odd_cycle) begin
      for (int b = 0; b < BANKS; b++) begin
        flight_valid[b]    <= read_issue[b];
        flight_address[b]  <= read_address[b];
        flight_negative[b] <= read_negative[b];
        flight_forward[b]  <= flight_valid[b] & (flight_address[b] == read_address[b]);
      end
      flight_error_re <= split_error_re;
      flight_error_im <= split_error_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Add and write back
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                 write_valid;
  logic [BANKS-1:0][7:0]            write_address;
  logic [BANKS-1:0][BANK_WIDTH-1:0] write_data;
  logic [BANKS-1:0][BANK_WIDTH-1:0] total;

  // Chip -1 subtracts, as the inverted error plus a carry in
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BANK_WIDTH-1:0] base;
      logic [ACC_WIDTH-1:0]  addend_re;
      logic [ACC_WIDTH-1:0]  addend_im;
      logic [ACC_WIDTH-1:0]  carry;
      base      = flight_forward[b] ? write_data[b] : bank_read_data[b];
      addend_re = ACC_WIDTH'(signed'(flight_error_re)) ^ {ACC_WIDTH{flight_negative[b]}};
      addend_im = ACC_WIDTH'(signed'(flight_error_im)) ^ {ACC_WIDTH{flight_negative[b]}};
      carry     = ACC_WIDTH'(flight_negative[b]);
      total[b]  = {base[2*ACC_WIDTH-1:ACC_WIDTH] + addend_im + carry,
                   base[ACC_WIDTH-1:0] + addend_re + carry};
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid   <= '0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_valid[b] <= ~odd_cycle & flight_valid[b];
        if (!odd_cycle && flight_valid[b]) begin
          write_address[b] <= flight_address[b];
          write_data[b]    <= total[b];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank requests
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_request[b]    = odd_cycle ? write_valid[b] : read_issue[b];
      bank_write[b]      = odd_cycle;
      bank_address[b]    = odd_cycle ? write_address[b] : read_address[b];
      bank_write_data[b] = write_data[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Status and clock enable
  // ---------------------------------------------------------------------------

  assign ingest_idle = ~sample_full & ~split_valid & ~(|flight_valid) & ~(|write_valid);

  // Clocks also run in reset, so that every register is cleared even when
  // the reset has no falling edge (simulation from a random start).
  assign active = ~reset_n
                | transfer
                | ~ingest_idle
                | ~ready
                | window_arm
                | window_abandon
                | window_closed
                | event_dropped;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Writes fall in odd cycles only
  write_parity : assert property (@(posedge clk) disable iff (!reset_n)
    (|write_valid) |-> odd_cycle);

  // A held sample is never overwritten
  west_kept : assert property (@(posedge clk) disable iff (!reset_n)
    transfer |-> !sample_full || sample_take);

endmodule
