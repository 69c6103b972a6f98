// ============================================================================
// lad_rate_check.sv : spill bit of a flowlet entry at its pick
// ============================================================================

module lad_rate_check (
  input  logic       pick,
  input  logic       keep_spill,
  input  logic       old_spill,
  input  logic [1:0] rate,
  output logic       spill
);

  logic slow;

  // Rate classes 0 and 1 (25 and 50 Gb/s) are below 100 Gb/s.
  assign slow = rate < 2'd2;

  // A pick after a member failure keeps a set spill bit, so that the flow
  // cannot overtake its own frames still waiting in the store path.
  assign spill = pick ? (slow | (keep_spill & old_spill)) : old_spill;

endmodule
