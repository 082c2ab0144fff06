// =============================================================================
// xte_axi_slave.sv : AXI4-Lite slave and register request side
// =============================================================================

module xte_axi_slave (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_seen,
  input  logic        crossing_clear,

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

  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error,
  input  logic        irq_level,
  output logic        irq_done
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Access selection
  // ---------------------------------------------------------------------------

  logic write_ready;
  logic read_ready;
  logic waiting;
  logic last_write;
  logic idle;
  logic write_pending;
  logic choose_write;
  logic choose_read;
  logic write_accept;
  logic read_accept;

  // A new access waits until the previous handshake has closed on both sides
  assign idle = ~write_ready
              & ~read_ready
              & ~waiting
              & ~s_axi_bvalid
              & ~s_axi_rvalid
              & ~request
              & ~acknowledge
              & ~core_reset_seen
              & ~crossing_clear;

  assign write_pending = s_axi_awvalid & s_axi_wvalid;
  assign choose_write  = write_pending & (~s_axi_arvalid | ~last_write);
  assign choose_read   = s_axi_arvalid & ~choose_write;

  // Ready is registered and raised for one cycle once valid is seen
  assign s_axi_awready = write_ready & ~core_reset_seen;
  assign s_axi_wready  = write_ready & ~core_reset_seen;
  assign s_axi_arready = read_ready & ~core_reset_seen;

  assign write_accept = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_accept  = s_axi_arready & s_axi_arvalid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      last_write  <= 1'b0;
    end else begin
      write_ready <= idle & choose_write;
      read_ready  <= idle & choose_read;
      if (write_accept) begin
        last_write <= 1'b1;
      end else if (read_accept) begin
        last_write <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request to the core
  // ---------------------------------------------------------------------------

  // These registers are sampled on core_clk and have no asynchronous reset,
  // so that an axi reset cannot change them while the core still looks. They
  // are cleared once the core has stopped sampling them.
  always_ff @(posedge clk) begin
    if (crossing_clear | core_reset_seen) begin
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      request_strobe  <= '0;
    end else if (write_accept) begin
      request         <= 1'b1;
      request_write   <= 1'b1;
      request_address <= s_axi_awaddr[11:2];
      request_data    <= s_axi_wdata;
      request_strobe  <= s_axi_wstrb;
    end else if (read_accept) begin
      request         <= 1'b1;
      request_write   <= 1'b0;
      request_address <= s_axi_araddr[11:2];
      request_data    <= '0;
      request_strobe  <= '0;
    end else if (acknowledge) begin
      request         <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      waiting      <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESPONSE_OKAY;
      s_axi_rdata  <= '0;
    end else begin
      if (write_accept | read_accept) begin
        waiting <= 1'b1;
      end else if (waiting & core_reset_seen) begin
        // The core is in reset: the access is answered without it
        waiting <= 1'b0;
        if (request_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp  <= RESPONSE_SLVERR;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp  <= RESPONSE_SLVERR;
          s_axi_rdata  <= '0;
        end
      end else if (waiting & acknowledge) begin
        waiting <= 1'b0;
        if (request_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp  <= acknowledge_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp  <= acknowledge_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
          s_axi_rdata  <= acknowledge_data;
        end
      end

      if (s_axi_bvalid & s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid & s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      irq_done <= 1'b0;
    end else begin
      irq_done <= irq_level & ~core_reset_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // One access at a time: no response is raised while another is held
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(s_axi_bvalid && s_axi_rvalid));
      assert (!(waiting && (s_axi_bvalid || s_axi_rvalid)));
      assert (!(write_ready && read_ready));
    end
  end

endmodule
