// ============================================================================
// lad_spill_request.sv : spill descriptors and the credit count
// ============================================================================

module lad_spill_request (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spill_fire,
  input  logic [23:0] spill_desc,
  output logic        credit_available,

  output logic        sp_valid,
  output logic [23:0] sp_desc,
  input  logic        sp_credit,
  output logic        sp_restart,

  output logic [4:0]  credit_count,
  output logic        credit_error
);

  localparam logic [4:0] CREDIT_MAX = 5'd31;

  logic [1:0] restart_age;
  logic       credit_in;

  // Restart window: in reset and four cycles after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_age <= '0;
      sp_restart  <= 1'b1;
    end else begin
      restart_age <= restart_age + 2'(restart_age != 2'd3);
      sp_restart  <= (restart_age != 2'd3);
    end
  end

  assign credit_in    = sp_credit & ~sp_restart;
  assign credit_error = credit_in & ~sp_valid & (credit_count == CREDIT_MAX);

  // A descriptor spends its credit in the cycle in which sp_valid is 1, so
  // the next one needs a count above that.
  assign credit_available = ~sp_restart & (credit_count > 5'(sp_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else if (sp_restart) begin
      credit_count <= '0;
    end else if (credit_in && !sp_valid && credit_count != CREDIT_MAX) begin
      credit_count <= credit_count + 1'b1;
    end else if (!credit_in && sp_valid) begin
      credit_count <= credit_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_valid <= 1'b0;
      sp_desc  <= '0;
    end else begin
      sp_valid <= spill_fire;
      if (spill_fire) begin
        sp_desc <= spill_desc;
      end
    end
  end

endmodule
