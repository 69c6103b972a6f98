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
  // Request entries
  // --------------------------------------------------------------------------

  // Two entries in arrival order. The crossbar takes a request in the cycle
  // after the slot (the turn) and answers two cycles later. An odd port can
  // have its next turn one cycle after the last, so the newer entry may be
  // presented while the older one is still unanswered. The crossbar then
  // refuses the newer one whenever it refuses the older one, which keeps the
  // port's requests in order.
  logic [1:0]  full;
  logic [1:0]  in_flight;
  logic [1:0]  waited;
  logic [11:0] flow_hash   [2];
  logic [15:0] member_hash [2];
  logic [6:0]  group       [2];
  logic [3:0]  tag         [2];
  logic [3:0]  stamp       [2];
  logic        oldest;
  logic [3:0]  stamp_count;

  logic        head;
  logic        tail;
  logic        head_ready;
  logic        tail_ready;
  logic        shown;
  logic        answered;

  assign head       = oldest;
  assign tail       = ~oldest;
  assign head_ready = full[head] & ~in_flight[head];
  assign tail_ready = full[head] & in_flight[head] & full[tail] & ~in_flight[tail];
  assign shown      = head_ready ? head : tail;
  assign answered   = in_flight[head] ? head : tail;

  // Next state
  logic [1:0] full_next;
  logic [1:0] in_flight_next;
  logic [1:0] waited_next;
  logic       oldest_next;
  logic       write_slot;
  logic [1:0] load;

  always_comb begin
    full_next      = full;
    in_flight_next = in_flight;
    waited_next    = waited;
    oldest_next    = oldest;
    load           = 2'b00;

    // answer to the request shown two cycles ago
    if (req_taken) begin
      full_next[head]      = 1'b0;
      in_flight_next[head] = 1'b0;
      waited_next[head]    = 1'b0;
      oldest_next          = ~oldest;
    end else if (req_refused) begin
      in_flight_next[answered] = 1'b0;
      waited_next[answered]    = 1'b1;
    end

    // presentation at the turn
    if (turn & (head_ready | tail_ready)) begin
      in_flight_next[shown] = 1'b1;
    end

    // new request
    write_slot = full_next[oldest_next] ? ~oldest_next : oldest_next;
    if (transfer) begin
      load[write_slot]           = 1'b1;
      full_next[write_slot]      = 1'b1;
      in_flight_next[write_slot] = 1'b0;
      waited_next[write_slot]    = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      full       <= '0;
      in_flight  <= '0;
      waited     <= '0;
      oldest     <= 1'b0;
      lkup_ready <= 1'b0;
    end else begin
      full       <= full_next;
      in_flight  <= in_flight_next;
      waited     <= waited_next;
      oldest     <= oldest_next;
      lkup_ready <= enable & ~(full_next[0] & full_next[1]);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        flow_hash[slot]   <= '0;
        member_hash[slot] <= '0;
        group[slot]       <= '0;
        tag[slot]         <= '0;
        stamp[slot]       <= '0;
      end else if (load[slot]) begin
        flow_hash[slot]   <= lkup_flow_hash;
        member_hash[slot] <= lkup_member_hash;
        group[slot]       <= lkup_group;
        tag[slot]         <= lkup_tag;
        stamp[slot]       <= stamp_count;
      end
    end
  end

  // Request to the crossbar
  assign req_valid       = head_ready | tail_ready;
  assign req_flow_hash   = flow_hash[shown];
  assign req_member_hash = member_hash[shown];
  assign req_group       = group[shown];
  assign req_tag         = tag[shown];
  assign req_stamp       = stamp[shown];
  assign req_waited      = waited[shown];

  // The answer never comes in a turn, and a request is taken only after every
  // older one.
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(turn & (req_taken | req_refused)));
      assert (!(req_taken & ~in_flight[head]));
      assert (!(transfer & full[0] & full[1] & ~req_taken));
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
