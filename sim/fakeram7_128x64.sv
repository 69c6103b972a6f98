// ============================================================================
// fakeram7_128x64.sv : simulation model of the 128 x 64 SRAM macro
// ============================================================================

// A write replaces the word, and the read port shows the old contents in the
// same cycle. As in the kit's models, the output is unknown after a cycle with
// ce low, so no design may use it then.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
