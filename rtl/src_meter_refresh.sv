// =============================================================================
// src_meter_refresh.sv
// Slice time base and meter refresh sweep
// =============================================================================

module src_meter_refresh
  import src_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic                             clk,
  input  logic                             gated_clk,
  input  logic                             rst_n,
  input  logic [15:0]                      time_rate,

  input  logic [N_LANES-1:0]               stamp_valid,
  input  logic [N_LANES-1:0][TIME_W-1:0]   stamp,

  output logic                             candidate_valid,
  output logic [BANK_W-1:0]                candidate_bank,
  output logic [ROW_W-1:0]                 candidate_row,
  output logic                             candidate_urgent,
  input  logic                             grant,

  output logic [TIME_W-1:0]                now,
  output logic                             busy
);

  localparam int POINTER_W = ROW_W + BANK_W;
  localparam int EPOCH_MSB = 31;
  localparam int EPOCH_LSB = 28;

  logic                         sweeping;
  logic                         start;
  logic                         due;
  logic [EPOCH_MSB-EPOCH_LSB:0] epoch;

  assign start = due && !sweeping;

  // ---------------------------------------------------------------------------
  // Time base (ungated clock)
  // ---------------------------------------------------------------------------
  // With several stamps in one cycle the lowest lane ahead of the time base wins;
  // the others differ by a few cycles of traffic at most.
  logic              stamp_found;
  logic [TIME_W-1:0] stamp_ahead;

  always_comb begin
    logic [TIME_W-1:0] lead;
    stamp_found = 1'b0;
    stamp_ahead = stamp[0];
    for (int l = N_LANES - 1; l >= 0; l--) begin
      lead = stamp[l] - now;
      if (stamp_valid[l] && (lead != '0) && !lead[TIME_W-1]) begin
        stamp_found = 1'b1;
        stamp_ahead = stamp[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      now <= '0;
    else if (stamp_found)
      now <= stamp_ahead;
    else
      now <= now + TIME_W'(time_rate);
  end

  // A sweep is due each time now[31:28] moves (2^20 ticks), so every row is swept
  // at least once per 2^21 ticks while a sweep takes less than 2^20 ticks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
      due   <= 1'b0;
    end else begin
      epoch <= now[EPOCH_MSB:EPOCH_LSB];
      if (now[EPOCH_MSB:EPOCH_LSB] != epoch)
        due <= 1'b1;
      else if (start)
        due <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep (gated clock)
  // ---------------------------------------------------------------------------
  // The root gate is open whenever due is set, so the sweep sees every start that
  // the time base side clears. Every row is a candidate. The lane refreshes only
  // the rows that its meter tags mark.
  logic [POINTER_W-1:0] pointer;
  logic                 loaded;
  logic                 consumed;
  logic [TIME_W-1:0]    sweep_start;
  logic [TIME_W-1:0]    elapsed;
  logic                 behind;

  assign candidate_valid = loaded;
  assign consumed        = !loaded || grant;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      pointer  <= '0;
      loaded   <= 1'b0;
    end else if (start) begin
      sweeping <= 1'b1;
      pointer  <= '0;
    end else if (consumed) begin
      loaded <= sweeping;
      if (sweeping) begin
        pointer <= pointer + 1'b1;
        if (pointer == '1)
          sweeping <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (consumed && sweeping && !start) begin
      candidate_bank <= pointer[BANK_W-1:0];
      candidate_row  <= pointer[POINTER_W-1:BANK_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep schedule
  // ---------------------------------------------------------------------------
  // A sweep has 2^19 ticks for its 2048 rows, one row per 2^8 ticks. While the
  // pointer is behind that schedule the candidate is urgent and the lane takes it
  // ahead of updates; otherwise it waits for a cycle without a ready update.
  // The flag is registered, one cycle late, to keep the subtraction out of the
  // lane's grant.
  assign elapsed = now - sweep_start;
  assign behind  = (elapsed > {5'b00000, pointer, 16'hFFFF});

  always_ff @(posedge gated_clk) begin
    if (start)
      sweep_start <= now;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      candidate_urgent <= 1'b0;
    else
      candidate_urgent <= sweeping && behind;
  end

  assign busy = due || sweeping || loaded;

endmodule
