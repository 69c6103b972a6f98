// ============================================================================
// lad_port_slice.sv : lookup request and decision registers of one port
// ============================================================================

module lad_port_slice (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        enable,

  // partition side
  output logic        lkup_slot,
  output logic        lkup_ready,
  input  logic        lkup_valid,
  input  logic [11:0] lkup_flow_hash,
  input  logic [15:0] lkup_member_hash,
  input  logic [6:0]  lkup_group,
  input  logic [3:0]  lkup_tag,
  output logic        dec_valid,
  output logic [3:0]  dec_tag,
  output logic [15:0] dec_decision,

  // crossbar side
  input  logic        slot_ahead,
  output logic        req_valid,
  output logic [11:0] req_flow_hash,
  output logic [15:0] req_member_hash,
  output logic [6:0]  req_group,
  output logic [3:0]  req_tag,
  output logic [3:0]  req_stamp,
  output logic        req_waited,
  input  logic        req_taken,
  input  logic        req_refused,
  input  logic        rsp_valid,
  input  logic [3:0]  rsp_tag,
  input  logic [3:0]  rsp_stamp,
  input  logic [15:0] rsp_decision,

  // latency sample
  output logic        lat_valid,
  output logic [7:0]  lat_cycles
);

  // --------------------------------------------------------------------------
  // Slot and turn
  // --------------------------------------------------------------------------

  logic turn;
  logic transfer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lkup_slot <= 1'b0;
      turn      <= 1'b0;
    end else begin
      lkup_slot <= slot_ahead;
      turn      <= lkup_slot;
    end
  end

  assign transfer = lkup_slot & lkup_ready & lkup_valid;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  // The crossbar copies the request in the cycle after the slot (the turn)
  // and answers two cycles later. The request is shown at every turn until it
  // is taken. When an odd port has turns one cycle apart, the second showing
  // comes before the first answer, and the crossbar drops it if the first one
  // was taken. lkup_ready stays 0 while a request is held, so the port has
  // at most one request in the top.
  logic       full;
  logic [3:0] stamp_count;
  logic       full_next;

  always_comb begin
    full_next = full;
    if (req_taken) full_next = 1'b0;
    if (transfer)  full_next = 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      full       <= 1'b0;
      req_waited <= 1'b0;
      lkup_ready <= 1'b0;
    end else begin
      full       <= full_next;
      lkup_ready <= enable & ~full_next;
      if (transfer) begin
        req_waited <= 1'b0;
      end else if (req_refused) begin
        req_waited <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_flow_hash   <= '0;
      req_member_hash <= '0;
      req_group       <= '0;
      req_tag         <= '0;
      req_stamp       <= '0;
    end else if (transfer) begin
      req_flow_hash   <= lkup_flow_hash;
      req_member_hash <= lkup_member_hash;
      req_group       <= lkup_group;
      req_tag         <= lkup_tag;
      req_stamp       <= stamp_count;
    end
  end

  assign req_valid = full & turn;

  // Answers come only while a request is held
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!((req_taken | req_refused) & ~full));
      assert (!(transfer & full));
    end
  end

  // --------------------------------------------------------------------------
  // Decision register
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dec_valid    <= 1'b0;
      dec_tag      <= '0;
      dec_decision <= '0;
    end else begin
      dec_valid    <= rsp_valid;
      dec_tag      <= rsp_valid ? rsp_tag : 4'd0;
      dec_decision <= rsp_valid ? rsp_decision : 16'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Latency sample
  // --------------------------------------------------------------------------

  // The sample counts from the transfer to the cycle after the decision
  // stands on dec_*, which is when the partition shows it on eg_decision.
  // It is taken in the cycle before dec_* holds the decision, so 2 is added.
  logic [3:0] elapsed;

  assign elapsed = stamp_count - rsp_stamp;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stamp_count <= '0;
      lat_valid   <= 1'b0;
      lat_cycles  <= '0;
    end else begin
      stamp_count <= stamp_count + 4'd1;
      lat_valid   <= rsp_valid & ~rsp_decision[15];
      lat_cycles  <= (rsp_valid & ~rsp_decision[15]) ? {3'd0, {1'b0, elapsed} + 5'd2} : 8'd0;
    end
  end

endmodule
