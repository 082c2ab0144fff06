// =============================================================================
// xte.sv : joining-line crosstalk estimator, top level
// =============================================================================

module xte
  import xte_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        west_valid,
  output logic        west_ready,
  input  logic [47:0] west_data,

  output logic        east_valid,
  input  logic        east_ready,
  output logic [63:0] east_data,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq_done
);

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic axi_reset_n;
  logic axi_running_core;
  logic core_running_late;
  logic core_running_axi;
  logic axi_running_late;

  xte_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  xte_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // Each domain sees the other's reset through a plain synchronizer, and
  // clears its own crossing registers only after a longer chain, by which
  // time the other domain has stopped sampling them.
  xte_sync #(.STAGES(2)) u_axi_seen (
    .clk      (core_clk),
    .data_in  (axi_rst_n),
    .data_out (axi_running_core)
  );

  xte_sync #(.STAGES(6)) u_core_late (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_running_late)
  );

  xte_sync #(.STAGES(2)) u_core_seen (
    .clk      (axi_clk),
    .data_in  (core_rst_n),
    .data_out (core_running_axi)
  );

  xte_sync #(.STAGES(3)) u_axi_late (
    .clk      (axi_clk),
    .data_in  (axi_rst_n),
    .data_out (axi_running_late)
  );

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        acknowledge_error;
  logic        irq_level;

  xte_axi_slave u_axi (
    .clk               (axi_clk),
    .reset_n           (axi_reset_n),
    .core_reset_seen   (~core_running_axi),
    .crossing_clear    (~axi_running_late),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .irq_level         (irq_level),
    .irq_done          (irq_done)
  );

  logic [3:0]            out_shift;
  logic [6:0]            acc_periods;
  logic [PATHS-1:0][4:0] path_victim;
  logic [PATHS-1:0]      path_enable;
  logic [4:0]            pilot_index;
  logic [PATHS-1:0][1:0] pilot_chips;
  logic                  command_clear;
  logic                  command_start_acc;
  logic                  command_start_est;
  logic [2:0]            state;
  logic                  pending;
  logic                  event_done;
  logic                  event_acc_done;
  logic                  event_refused;
  logic                  event_dropped;
  logic                  register_result_request;
  logic [5:0]            register_result_address;
  logic                  register_result_grant;
  logic [RESULT_WIDTH-1:0] result_read_data;

  xte_regfile #(.LANES(LANES)) u_regs (
    .clk                     (core_clk),
    .reset_n                 (core_reset_n),
    .scan_en                 (scan_en),
    .axi_reset_seen          (~axi_running_core),
    .crossing_clear          (~core_running_late),
    .request                 (request),
    .request_write           (request_write),
    .request_address         (request_address),
    .request_data            (request_data),
    .request_strobe          (request_strobe),
    .acknowledge             (acknowledge),
    .acknowledge_data        (acknowledge_data),
    .acknowledge_error       (acknowledge_error),
    .irq_level               (irq_level),
    .out_shift               (out_shift),
    .acc_periods             (acc_periods),
    .path_victim             (path_victim),
    .path_enable             (path_enable),
    .pilot_index             (pilot_index),
    .pilot_chips             (pilot_chips),
    .command_clear           (command_clear),
    .command_start_acc       (command_start_acc),
    .command_start_est       (command_start_est),
    .state                   (state),
    .pending                 (pending),
    .event_done              (event_done),
    .event_acc_done          (event_acc_done),
    .event_refused           (event_refused),
    .event_dropped           (event_dropped),
    .result_request          (register_result_request),
    .result_address          (register_result_address),
    .result_grant            (register_result_grant),
    .result_read_data        (result_read_data)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic              ingest_hold;
  logic              window_arm;
  logic [6:0]        window_periods;
  logic              window_abandon;
  logic              ingest_idle;
  logic              window_armed;
  logic              window_open;
  logic              window_closed;
  logic              clear_write;
  logic [7:0]        clear_address;
  logic              job_start;
  logic [PATHS-1:0]  job_mask;
  logic [3:0]        job_shift;
  logic              job_end;

  xte_sequencer u_sequencer (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .command_clear     (command_clear),
    .command_start_acc (command_start_acc),
    .command_start_est (command_start_est),
    .acc_periods       (acc_periods),
    .path_enable       (path_enable),
    .out_shift         (out_shift),
    .state             (state),
    .pending           (pending),
    .event_done        (event_done),
    .event_acc_done    (event_acc_done),
    .event_refused     (event_refused),
    .ingest_hold       (ingest_hold),
    .window_arm        (window_arm),
    .window_periods    (window_periods),
    .window_abandon    (window_abandon),
    .ingest_idle       (ingest_idle),
    .window_armed      (window_armed),
    .window_open       (window_open),
    .window_closed     (window_closed),
    .clear_write       (clear_write),
    .clear_address     (clear_address),
    .job_start         (job_start),
    .job_mask          (job_mask),
    .job_shift         (job_shift),
    .job_end           (job_end)
  );

  // ---------------------------------------------------------------------------
  // Ingest and accumulator banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                 bank_ingest_request;
  logic [BANKS-1:0]                 bank_ingest_write;
  logic [BANKS-1:0][7:0]            bank_ingest_address;
  logic [BANKS-1:0][BANK_WIDTH-1:0] bank_ingest_write_data;
  logic [BANKS-1:0][BANK_WIDTH-1:0] bank_read_data;
  logic [BANKS-1:0]                 bank_interp_request;
  logic [7:0]                       interp_address;
  logic [BANKS-1:0]                 bank_search_request;
  logic [7:0]                       search_address;
  logic [BANKS-1:0]                 bank_search_grant;

  xte_ingest u_ingest (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .west_valid        (west_valid),
    .west_ready        (west_ready),
    .west_data         (west_data),
    .path_victim       (path_victim),
    .path_enable       (path_enable),
    .pilot_index       (pilot_index),
    .pilot_chips       (pilot_chips),
    .ingest_hold       (ingest_hold),
    .window_arm        (window_arm),
    .window_periods    (window_periods),
    .window_abandon    (window_abandon),
    .ingest_idle       (ingest_idle),
    .window_armed      (window_armed),
    .window_open       (window_open),
    .window_closed     (window_closed),
    .event_dropped     (event_dropped),
    .bank_request      (bank_ingest_request),
    .bank_write        (bank_ingest_write),
    .bank_address      (bank_ingest_address),
    .bank_write_data   (bank_ingest_write_data),
    .bank_read_data    (bank_read_data)
  );

  xte_bank_port u_bank0 (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .clear_write       (clear_write),
    .clear_address     (clear_address),
    .ingest_request    (bank_ingest_request[0]),
    .ingest_write      (bank_ingest_write[0]),
    .ingest_address    (bank_ingest_address[0]),
    .ingest_write_data (bank_ingest_write_data[0]),
    .interp_request    (bank_interp_request[0]),
    .interp_address    (interp_address),
    .search_request    (bank_search_request[0]),
    .search_address    (search_address),
    .search_grant      (bank_search_grant[0]),
    .read_data         (bank_read_data[0])
  );

  xte_bank_port u_bank1 (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .clear_write       (clear_write),
    .clear_address     (clear_address),
    .ingest_request    (bank_ingest_request[1]),
    .ingest_write      (bank_ingest_write[1]),
    .ingest_address    (bank_ingest_address[1]),
    .ingest_write_data (bank_ingest_write_data[1]),
    .interp_request    (bank_interp_request[1]),
    .interp_address    (interp_address),
    .search_request    (bank_search_request[1]),
    .search_address    (search_address),
    .search_grant      (bank_search_grant[1]),
    .read_data         (bank_read_data[1])
  );

  xte_bank_port u_bank2 (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .clear_write       (clear_write),
    .clear_address     (clear_address),
    .ingest_request    (bank_ingest_request[2]),
    .ingest_write      (bank_ingest_write[2]),
    .ingest_address    (bank_ingest_address[2]),
    .ingest_write_data (bank_ingest_write_data[2]),
    .interp_request    (bank_interp_request[2]),
    .interp_address    (interp_address),
    .search_request    (bank_search_request[2]),
    .search_address    (search_address),
    .search_grant      (bank_search_grant[2]),
    .read_data         (bank_read_data[2])
  );

  xte_bank_port u_bank3 (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .clear_write       (clear_write),
    .clear_address     (clear_address),
    .ingest_request    (bank_ingest_request[3]),
    .ingest_write      (bank_ingest_write[3]),
    .ingest_address    (bank_ingest_address[3]),
    .ingest_write_data (bank_ingest_write_data[3]),
    .interp_request    (bank_interp_request[3]),
    .interp_address    (interp_address),
    .search_request    (bank_search_request[3]),
    .search_address    (search_address),
    .search_grant      (bank_search_grant[3]),
    .read_data         (bank_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // Search and results
  // ---------------------------------------------------------------------------

  logic                    result_write;
  logic [5:0]              result_write_address;
  logic [RESULT_WIDTH-1:0] result_write_data;
  logic [5:0]              paths_searched;
  logic                    interp_result_request;
  logic [5:0]              interp_result_address;
  logic                    interp_result_grant;

  xte_search #(.LANES(LANES)) u_search (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .job_start            (job_start),
    .job_mask             (job_mask),
    .bank_request         (bank_search_request),
    .bank_address         (search_address),
    .bank_grant           (bank_search_grant),
    .bank_read_data       (bank_read_data),
    .result_write         (result_write),
    .result_write_address (result_write_address),
    .result_write_data    (result_write_data),
    .paths_searched       (paths_searched)
  );

  xte_result_port u_result (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .write             (result_write),
    .write_address     (result_write_address),
    .write_data        (result_write_data),
    .interp_request    (interp_result_request),
    .interp_address    (interp_result_address),
    .interp_grant      (interp_result_grant),
    .register_request  (register_result_request),
    .register_address  (register_result_address),
    .register_grant    (register_result_grant),
    .read_data         (result_read_data)
  );

  // ---------------------------------------------------------------------------
  // Interpolator and rotator
  // ---------------------------------------------------------------------------

  logic                          buffer_full;
  logic                          value_valid;
  logic signed [VALUE_WIDTH-1:0] value_re;
  logic signed [VALUE_WIDTH-1:0] value_im;
  logic [PHASE_WIDTH-1:0]        phase;
  logic                          coefficient_valid;
  logic [2*COEFFICIENT_WIDTH-1:0] coefficient;

  xte_interp u_interp (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .job_mask         (job_mask),
    .paths_searched   (paths_searched),
    .result_request   (interp_result_request),
    .result_address   (interp_result_address),
    .result_grant     (interp_result_grant),
    .result_read_data (result_read_data),
    .bank_request     (bank_interp_request),
    .bank_address     (interp_address),
    .bank_read_data   (bank_read_data),
    .buffer_full      (buffer_full),
    .value_valid      (value_valid),
    .value_re         (value_re),
    .value_im         (value_im),
    .phase            (phase)
  );

  xte_rotator u_rotator (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .out_shift         (job_shift),
    .value_valid       (value_valid),
    .value_re          (value_re),
    .value_im          (value_im),
    .phase             (phase),
    .coefficient_valid (coefficient_valid),
    .coefficient       (coefficient)
  );

  // ---------------------------------------------------------------------------
  // Output stage and coefficient buffers
  // ---------------------------------------------------------------------------

  logic        buffer0_enable;
  logic        buffer0_write;
  logic [7:0]  buffer0_address;
  logic [63:0] buffer0_write_data;
  logic [63:0] buffer0_read_data;
  logic        buffer1_enable;
  logic        buffer1_write;
  logic [7:0]  buffer1_address;
  logic [63:0] buffer1_write_data;
  logic [63:0] buffer1_read_data;

  xte_outstage u_out (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .job_start          (job_start),
    .job_mask           (job_mask),
    .coefficient_valid  (coefficient_valid),
    .coefficient        (coefficient),
    .buffer_full        (buffer_full),
    .buffer0_enable     (buffer0_enable),
    .buffer0_write      (buffer0_write),
    .buffer0_address    (buffer0_address),
    .buffer0_write_data (buffer0_write_data),
    .buffer0_read_data  (buffer0_read_data),
    .buffer1_enable     (buffer1_enable),
    .buffer1_write      (buffer1_write),
    .buffer1_address    (buffer1_address),
    .buffer1_write_data (buffer1_write_data),
    .buffer1_read_data  (buffer1_read_data),
    .east_valid         (east_valid),
    .east_ready         (east_ready),
    .east_data          (east_data),
    .job_end            (job_end)
  );

  xte_sram_256x64 u_coeff0 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (buffer0_enable),
    .write      (buffer0_write),
    .address    (buffer0_address),
    .write_data (buffer0_write_data),
    .read_data  (buffer0_read_data)
  );

  xte_sram_256x64 u_coeff1 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (buffer1_enable),
    .write      (buffer1_write),
    .address    (buffer1_address),
    .write_data (buffer1_write_data),
    .read_data  (buffer1_read_data)
  );

endmodule
