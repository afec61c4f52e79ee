// =============================================================================
// scan_shift_check.sv
// Pattern source and chain length finder for scan shift
// =============================================================================

module scan_shift_check #(
  parameter int CHAINS  = 4,
  parameter int FIRST   = 0,
  parameter int LONGEST = 4096,
  parameter int TAIL    = 512
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = LONGEST + TAIL;

  logic        sent [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];
  logic [30:0] lfsr [CHAINS];

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Each chain gets its own PRBS31 stream. Inputs change and outputs are sampled
  // at the falling edge, so seen[t] is the output after rising edge t.
  initial begin
    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 31'h1234_5678 ^ 31'((FIRST + c) * 32'h9E37_79B1) | 31'd1;
    done    = 0;
    scan_in = '0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t > 0)
          seen[c][t-1] = scan_out[c];
        lfsr[c]    = {lfsr[c][29:0], lfsr[c][30] ^ lfsr[c][27]};
        scan_in[c] = lfsr[c][0];
        sent[c][t] = lfsr[c][0];
      end
    end
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++)
      seen[c][CYCLES-1] = scan_out[c];
    report();
    done = 1;
  end

  // ---------------------------------------------------------------------------
  // Lengths
  // ---------------------------------------------------------------------------
  // A chain of n flops shows the bit sent before edge t at its output after edge
  // t + n - 1, inverted where the chain holds an odd number of inversions.
  function automatic int chain_length(int c, output bit inverted);
    for (int lag = 0; lag < LONGEST; lag++) begin
      logic flip;
      bit   match;
      if ($isunknown(seen[c][lag]))
        continue;
      flip  = seen[c][lag] ^ sent[c][0];
      match = 1;
      for (int t = lag; t < CYCLES && match; t++)
        match = (seen[c][t] === (sent[c][t-lag] ^ flip));
      if (match) begin
        inverted = flip;
        return lag + 1;
      end
    end
    return 0;
  endfunction

  task automatic report();
    int total;
    int missing;
    total   = 0;
    missing = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      bit inverted;
      length = chain_length(c, inverted);
      if (length == 0) begin
        missing++;
        $display("CHAIN %0d length none: the pattern never reached scan_out", FIRST + c);
      end else begin
        total += length;
        $display("CHAIN %0d length %0d %s", FIRST + c, length, inverted ? "inverted" : "true");
      end
    end
    $display("SCAN chains %0d to %0d found %0d flops %0d", FIRST, FIRST + CHAINS - 1, CHAINS - missing, total);
  endtask

endmodule
