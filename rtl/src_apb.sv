// =============================================================================
// src_apb.sv
// APB3 slave, core crossing and descriptor broadcast
// =============================================================================

module src_apb
  import src_pkg::*;
(
  // APB side
  input  logic                  pclk,
  input  logic                  apb_rst_n,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [WORD_W-1:0]     apb_pwdata,
  output logic [WORD_W-1:0]     apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // Core side
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  core_ready,
  output logic                  dsc_wake,
  output logic                  dsc_valid,
  output logic                  dsc_write,
  output logic [DSC_ADDR_W-1:0] dsc_addr,
  output logic [WORD_W-1:0]     dsc_wdata,
  input  logic [WORD_W-1:0]     dsc_rdata,

  input  logic                  scan_en
);

  localparam logic [11:0] ADDR_TIME_RATE = 12'h100;
  localparam logic [11:0] ADDR_STATUS    = 12'h104;

  // Crossing registers. The address, data and read data have no reset because
  // the request and acknowledge qualify them.
  logic                  request;
  logic                  request_sync;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  logic [DSC_ADDR_W-1:0] cross_addr;
  logic                  cross_write;
  logic [WORD_W-1:0]     cross_wdata;
  logic [WORD_W-1:0]     cross_rdata;
  logic                  cross_error;

  // ---------------------------------------------------------------------------
  // APB-side synchronisers
  // ---------------------------------------------------------------------------
  logic core_ready_sync;

  src_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  src_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic access;
  logic is_descriptor;
  logic is_time_rate;
  logic is_status;

  assign access        = apb_psel & apb_penable & ~apb_pready;
  assign is_descriptor = (apb_paddr[11:8] == 4'h0) & (apb_paddr[1:0] == 2'b00);
  assign is_time_rate  = (apb_paddr == ADDR_TIME_RATE);
  assign is_status     = (apb_paddr == ADDR_STATUS);

  // ---------------------------------------------------------------------------
  // APB transfer control
  // ---------------------------------------------------------------------------
  // After an APB reset the acknowledge synchroniser reads 0 until it has refilled,
  // and a core-side access started before the reset may still be finishing. The
  // settle count covers the refill, and no request starts while the acknowledge is up.
  typedef enum logic [1:0] {
    APB_SETTLE,
    APB_IDLE,
    APB_WAIT
  } apb_state_t;

  apb_state_t apb_state;
  logic [1:0] settle_count;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state    <= APB_SETTLE;
      settle_count <= '0;
      request      <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (apb_state)
        APB_SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (&settle_count)
            apb_state <= APB_IDLE;
        end

        APB_IDLE: begin
          if (access) begin
            if (is_descriptor | is_time_rate) begin
              if (!acknowledge_sync) begin
                request   <= 1'b1;
                apb_state <= APB_WAIT;
              end
            end else begin
              apb_pready  <= 1'b1;
              apb_pslverr <= ~is_status | apb_pwrite;
            end
          end
        end

        APB_WAIT: begin
          if (acknowledge_sync) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= cross_error;
            apb_state   <= APB_IDLE;
          end
        end

        default: apb_state <= APB_SETTLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // PRDATA is zero outside the PREADY cycle. The gate opens for an access, for
  // WAIT and for the edge after PREADY that clears the data again.
  logic prdata_clk;

  src_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (!apb_rst_n || access || apb_pready || (apb_state == APB_WAIT)),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (!apb_rst_n)
      apb_prdata <= '0;
    else if (apb_state == APB_IDLE && access && is_status && !apb_pwrite)
      apb_prdata <= WORD_W'(core_ready_sync);
    else if (apb_state == APB_WAIT && acknowledge_sync && !cross_write && !cross_error)
      apb_prdata <= cross_rdata;
    else
      apb_prdata <= '0;
  end

  // ---------------------------------------------------------------------------
  // Crossing request
  // ---------------------------------------------------------------------------
  logic cross_load;
  logic cross_clk;

  assign cross_load = (apb_state == APB_IDLE) && access && !acknowledge_sync;

  src_clock_gate u_cross_gate (
    .clk         (pclk),
    .enable      (cross_load),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_addr  <= is_time_rate ? DSC_TIME_RATE : DSC_ADDR_W'(apb_paddr[7:2]);
    cross_write <= apb_pwrite;
    cross_wdata <= apb_pwdata;
  end

  // ---------------------------------------------------------------------------
  // Core-side request synchroniser
  // ---------------------------------------------------------------------------
  // Not reset by the core reset: a request must stay visible through a core reset,
  // which answers it with an error instead of dropping the acknowledge early.
  src_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // Step 0 is the wake cycle and step 1 the dsc_valid cycle. The read data of
  // u_slice0 is valid in step 3 and captured at its end, when every slice also
  // holds a write.
  localparam int LAST_STEP = 3;

  logic       core_ok;
  logic       start;
  logic       reject;
  logic       busy;
  logic       abandoned;
  logic [2:0] step;
  logic       finish;

  assign core_ok  = core_ready & core_rst_n;
  assign start    = request_sync & ~acknowledge & ~busy & core_ok;
  assign reject   = request_sync & ~acknowledge & ~busy & ~core_ok;
  assign finish   = busy & (step == 3'(LAST_STEP));
  assign dsc_wake = start;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy      <= 1'b0;
      abandoned <= 1'b0;
      step      <= '0;
      dsc_valid <= 1'b0;
    end else begin
      dsc_valid <= busy & (step == 3'd0);
      if (start) begin
        busy      <= 1'b1;
        abandoned <= 1'b0;
        step      <= '0;
      end else if (busy) begin
        step <= step + 1'b1;
        if (!request_sync)
          abandoned <= 1'b1;
        if (finish)
          busy <= 1'b0;
      end
    end
  end

  logic dsc_clk;

  src_clock_gate u_dsc_gate (
    .clk         (clk),
    .enable      (busy && (step == 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (dsc_clk)
  );

  always_ff @(posedge dsc_clk) begin
    dsc_write <= cross_write;
    dsc_addr  <= cross_addr;
    dsc_wdata <= cross_wdata;
  end

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------
  // The acknowledge falls only with the request, never with a core reset. A request
  // that meets a core reset or the clear is answered at once with the error flag.
  // An access whose request fell meanwhile (APB reset) is finished without one.
  always_ff @(posedge clk) begin
    if (!request_sync)
      acknowledge <= 1'b0;
    else if (reject || (finish && !abandoned))
      acknowledge <= 1'b1;
  end

  logic answer_clk;

  src_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (reject || finish),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (reject) begin
      cross_error <= 1'b1;
      cross_rdata <= '0;
    end else begin
      cross_error <= ~core_ok;
      cross_rdata <= (dsc_write | ~core_ok) ? '0 : dsc_rdata;
    end
  end

endmodule
