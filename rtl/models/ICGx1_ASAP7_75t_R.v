// =============================================================================
// ICGx1_ASAP7_75t_R.v
// Simulation model of the kit's integrated clock gate
// =============================================================================

// Used only by the project's own simulations; sign-off supplies the kit's model.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open;

  always @(*) begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
