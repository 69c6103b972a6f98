// ============================================================================
// lad_pass_through.sv : two pipeline stages of the packet-buffer bus
// ============================================================================

module lad_pass_through (
  input  logic         pbuf_clk,
  input  logic [527:0] pt_in,
  output logic [527:0] pt_out
);

  logic [527:0] stage1;

  // No reset, so that a word sent in the first cycle after the packet buffer
  // leaves its own reset is kept. The buffer holds the control bits at 0 while
  // it is in reset, which clears both stages.
  always_ff @(posedge pbuf_clk) begin
    stage1 <= pt_in;
    pt_out <= stage1;
  end

endmodule
