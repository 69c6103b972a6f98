// ============================================================================
// ICGx1_ASAP7_75t_R.sv : simulation model of the kit's clock gate
// ============================================================================

// The kit's own model uses a UDP latch, which Verilator cannot read.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
