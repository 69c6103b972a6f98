// ============================================================================
// lad_sync.sv : two-stage synchronizer for single bits or Gray codes
// ============================================================================

module lad_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset, so that the first stage sees nothing but the foreign signal.
  // Every source is itself reset, and every reset is longer than two cycles.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
