// ============================================================================
// lad_clock_divider.sv : CSR clock, core clock divided by two
// ============================================================================

module lad_clock_divider (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic csr_clk,
  output logic csr_phase
);

  logic released;
  logic enable;

  // Reset release marker
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // The toggle keeps running while the core domain is in reset, because the
  // CSR domain and its own reset need csr_clk then. It is set to a known phase
  // in the first cycle after release instead, which can only lengthen one CSR
  // cycle and never shortens one.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !released) begin
      csr_phase <= 1'b0;
    end else begin
      csr_phase <= !csr_phase || test_mode;
    end
  end

  // Gate
  assign enable = csr_phase || test_mode;

  lad_clock_gate u_gate (
    .clk     (core_clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (csr_clk)
  );

endmodule
