// ============================================================================
// lad_timer.sv : flowlet time base in ticks
// ============================================================================

module lad_timer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] tick_cycles,
  output logic [15:0] now
);

  logic [15:0] cycles;
  logic        tick;

  // A shortened tick_cycles ends the current tick at once rather than letting
  // the cycle count run round its full range.
  assign tick = cycles >= tick_cycles;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycles <= '0;
      now    <= '0;
    end else if (tick) begin
      cycles <= '0;
      now    <= now + 16'd1;
    end else begin
      cycles <= cycles + 16'd1;
    end
  end

endmodule
