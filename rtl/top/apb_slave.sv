// ============================================================================
// apb_slave.sv : APB4 slave and request handshake into core_clk
// ============================================================================

module apb_slave (
  input  logic        apb_clk,
  input  logic        apb_srst_n,
  input  logic        core_clk,
  input  logic        core_srst_n,
  input  logic        scan_en,

  // APB4
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // core side
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strobe,
  input  logic        response,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_irq
);

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  // The APB handshake is reset as one unit, in the same way as the elastic
  // buffers. A side that leaves reset keeps its release flag low until it has
  // seen the other side go inactive, so neither side can miss a reset of the
  // other that is shorter than its own clock period. The core side becomes
  // active only after it has seen the APB side active, and so only after the
  // APB side has cleared its request toggle.

  logic apb_release;
  logic apb_active;
  logic core_release;
  logic core_active;
  logic core_release_seen;
  logic core_active_seen;
  logic apb_active_seen;

  ohp_sync #(.RESET_VALUE(1'b0)) u_core_release_sync (
    .clk      (apb_clk),
    .srst_n   (apb_srst_n),
    .async_in (core_release),
    .sync_out (core_release_seen)
  );

  ohp_sync #(.RESET_VALUE(1'b1)) u_core_active_sync (
    .clk      (apb_clk),
    .srst_n   (apb_srst_n),
    .async_in (core_active),
    .sync_out (core_active_seen)
  );

  ohp_sync #(.RESET_VALUE(1'b1)) u_apb_active_sync (
    .clk      (core_clk),
    .srst_n   (core_srst_n),
    .async_in (apb_active),
    .sync_out (apb_active_seen)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_srst_n) begin
      apb_release <= 1'b0;
      apb_active  <= 1'b0;
    end else begin
      if (!core_active_seen) begin
        apb_release <= 1'b1;
      end
      apb_active <= apb_release & core_release_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      core_release <= 1'b0;
      core_active  <= 1'b0;
    end else begin
      if (!apb_active_seen) begin
        core_release <= 1'b1;
      end
      core_active <= core_release & apb_active_seen;
    end
  end

  // ==========================================================================
  // APB side
  // ==========================================================================

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DRAIN,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic [1:0]  status_settle;
  logic        status_valid;
  logic        access_toggle;
  logic        request_staged;
  logic        request_toggle;
  logic        ack_seen;
  logic        setup_phase;
  logic        capture;
  logic        capture_clk;

  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic [3:0]  held_strobe;

  logic        acknowledge_toggle;
  logic        result_error;
  logic [31:0] result_rdata;

  // core_release_seen is unknown until its synchronizer has refilled after an
  // APB reset alone, so an access waits instead of ending with PSLVERR
  always_ff @(posedge apb_clk) begin
    if (!apb_srst_n) begin
      status_settle <= '0;
    end else begin
      status_settle <= {status_settle[0], 1'b1};
    end
  end

  assign status_valid = status_settle[1];

  ohp_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (apb_clk),
    .srst_n   (apb_active),
    .async_in (acknowledge_toggle),
    .sync_out (ack_seen)
  );

  // An access whose setup cycle fell inside the reset is taken in its access
  // phase, because the master holds every signal until pready
  assign setup_phase = (apb_state == APB_IDLE) && psel;
  assign capture     = setup_phase && apb_active;

  ohp_clock_gate u_capture_gate (
    .clk         (apb_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Held stable from the setup phase to the response, so the core side
  // samples them only after the request toggle has crossed
  always_ff @(posedge capture_clk) begin
    held_write   <= pwrite;
    held_address <= paddr;
    held_wdata   <= pwdata;
    held_strobe  <= pstrb;
  end

  // An access while the core is in reset, or in flight when a core reset
  // starts, ends with PSLVERR. The APB side sees its own reset two edges after
  // the port, so an access that the master leaves before its response is
  // dropped at once, and its response can never end the next access.
  always_ff @(posedge apb_clk) begin
    if (!apb_srst_n) begin
      apb_state      <= APB_IDLE;
      access_toggle  <= 1'b0;
      pready         <= 1'b0;
      pslverr        <= 1'b0;
      prdata         <= '0;
    end else begin
      if (!apb_active) begin
        access_toggle <= 1'b0;
      end
      case (apb_state)
        APB_IDLE: begin
          if (setup_phase && status_valid && !core_release_seen) begin
            apb_state <= APB_DONE;
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            prdata    <= '0;
          end else if (capture) begin
            apb_state     <= APB_WAIT;
            access_toggle <= !access_toggle;
          end
        end
        APB_WAIT: begin
          if (!apb_active) begin
            apb_state <= APB_DONE;
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            prdata    <= '0;
          end else if (!(psel && penable)) begin
            apb_state <= APB_DRAIN;
          end else if (ack_seen == access_toggle) begin
            apb_state <= APB_DONE;
            pready    <= 1'b1;
            pslverr   <= result_error;
            prdata    <= result_rdata;
          end
        end
        APB_DRAIN: begin
          if (!apb_active || ack_seen == access_toggle) begin
            apb_state <= APB_IDLE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
          pready    <= 1'b0;
          pslverr   <= 1'b0;
        end
      endcase
    end
  end

  // The logic sees apb_rst_n two edges after the port, so a request leaves
  // two edges after its capture. An access taken after apb_rst_n falls is
  // then cleared with the request before the core side can see it.
  always_ff @(posedge apb_clk) begin
    if (!apb_srst_n || !apb_active) begin
      request_staged <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      request_staged <= access_toggle;
      request_toggle <= request_staged;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_sync;
  logic request_delayed;
  logic request_late;
  logic request_taken;
  logic pending;
  logic discard;

  ohp_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (core_clk),
    .srst_n   (core_active),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // The toggle path is one stage longer than the active path (synchronizer
  // and core_active), so an APB reset that clears the toggle is always seen
  // first, even when its synchronizer resolves one edge late
  always_ff @(posedge core_clk) begin
    if (!core_active) begin
      request_delayed <= 1'b0;
      request_late    <= 1'b0;
    end else begin
      request_delayed <= request_sync;
      request_late    <= request_delayed;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_active) begin
      request_taken <= 1'b0;
      request       <= 1'b0;
    end else begin
      request <= 1'b0;
      if (request_late != request_taken && !pending) begin
        request_taken <= request_late;
        request       <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_late != request_taken && !pending) begin
      request_write   <= held_write;
      request_address <= held_address;
      request_wdata   <= held_wdata;
      request_strobe  <= held_strobe;
    end
  end

  // A response to a request made before an APB reset is dropped
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      pending <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (request) begin
        pending <= 1'b1;
      end else if (response) begin
        pending <= 1'b0;
      end
      if (!core_active && pending && !response) begin
        discard <= 1'b1;
      end else if (response) begin
        discard <= 1'b0;
      end
    end
  end

  // The error flag resets to 1, so a toggle cleared by a core reset reads as
  // a failed access on the APB side
  always_ff @(posedge core_clk) begin
    if (!core_active) begin
      acknowledge_toggle <= 1'b0;
      result_error       <= 1'b1;
      result_rdata       <= '0;
    end else if (response && !discard) begin
      acknowledge_toggle <= !acknowledge_toggle;
      result_error       <= response_error;
      result_rdata       <= response_rdata;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  ohp_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk      (apb_clk),
    .srst_n   (apb_srst_n),
    .async_in (core_irq),
    .sync_out (irq)
  );

endmodule
