// ============================================================================
// oyapock_pass_through_check.sv : pass-through bus driver and checker
// ============================================================================

module oyapock_pass_through_check (
  input  logic         pbuf_clk,
  output logic [527:0] pt_in,
  input  logic [527:0] pt_out
);

  // The packet buffer drives the control bits low while it is in reset
  bit     buffer_reset = 1'b1;
  bit     first_after  = 1'b0;
  longint edges        = 0;
  longint checked      = 0;
  longint first_words  = 0;
  int     errors       = 0;

  logic [527:0] sent[$];

  function automatic logic [527:0] random_word();
    logic [527:0] word;
    for (int part = 0; part < 17; part++) word[32*part +: 32] = $urandom();
    return word;
  endfunction

  initial pt_in = '0;

  task automatic pulse_reset(input int cycles);
    buffer_reset = 1'b1;
    repeat (cycles) @(posedge pbuf_clk);
    @(negedge pbuf_clk);
    buffer_reset = 1'b0;
    first_after  = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Drive and compare
  // --------------------------------------------------------------------------

  // The word offered now is taken at the next rising edge and must stand on
  // pt_out after the second edge from then.
  always @(negedge pbuf_clk) begin
    logic [527:0] word;
    logic [527:0] expected;

    if (sent.size() >= 2) begin
      expected = sent.pop_front();
      checked++;
      if (pt_out !== expected) begin
        errors++;
        if (errors <= 4) $error("pass-through: word %0d differs, control 0x%04h expected 0x%04h",
                                checked, pt_out[527:512], expected[527:512]);
      end
    end

    word = random_word();
    if (buffer_reset) word[527:512] = '0;
    if (first_after) begin
      word[527:512] = 16'hA5C3;
      first_words++;
      first_after = 1'b0;
    end
    pt_in = word;
    sent.push_back(word);
    edges++;
  end

endmodule
