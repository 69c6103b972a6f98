// ============================================================================
// lad_descrambler.sv : 1 + x^39 + x^58 descrambler over a round
// ============================================================================

module lad_descrambler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,

  input  logic         round_fire,
  input  logic [255:0] scrambled,
  output logic [255:0] payload,
  output logic         primed
);

  logic [57:0]  history;
  logic [313:0] stream;

  assign stream = {scrambled, history};

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      payload[i] = stream[i + 58] ^ stream[i + 19] ^ stream[i];
    end
  end

  always_ff @(posedge clk) begin
    if (round_fire) begin
      history <= scrambled[255:198];
    end
  end

  // The first round after alignment only fills the history.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      primed <= 1'b0;
    end else if (round_fire) begin
      primed <= 1'b1;
    end
  end

endmodule
