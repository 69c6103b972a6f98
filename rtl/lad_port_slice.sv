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
  // Slot
  // --------------------------------------------------------------------------

  logic transfer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lkup_slot <= 1'b0;
    end else begin
      lkup_slot <= slot_ahead;
    end
  end

  assign transfer = lkup_slot & lkup_ready & lkup_valid;

  // --------------------------------------------------------------------------
  // Request entries
  // --------------------------------------------------------------------------

  // The crossbar copies a request in the cycle after the slot (the turn) and
  // answers two cycles later. An odd port can have its next turn one cycle
  // after the last, so the newer entry is shown there while the older one is
  // still unanswered. The crossbar refuses the newer one whenever it refused
  // the older one, which keeps the port's requests in order.
  logic [1:0]  full;
  logic [1:0]  in_flight;
  logic [1:0]  waited;
  logic        oldest;
  logic        shown;
  logic [11:0] flow_hash   [2];
  logic [15:0] member_hash [2];
  logic [6:0]  group       [2];
  logic [3:0]  tag         [2];
  logic [3:0]  stamp       [2];
  logic [3:0]  stamp_count;

  // Next state
  logic [1:0] full_next;
  logic [1:0] in_flight_next;
  logic [1:0] waited_next;
  logic       oldest_next;
  logic       answered;
  logic       newest;
  logic [1:0] load;
  logic       show_head;
  logic       show_newer;
  logic       show_next;
  logic       shown_next;

  always_comb begin
    full_next      = full;
    in_flight_next = in_flight;
    waited_next    = waited;
    oldest_next    = oldest;
    load           = 2'b00;

    // answer to the request shown two cycles ago
    answered = in_flight[oldest] ? oldest : ~oldest;
    if (req_taken) begin
      full_next[answered]      = 1'b0;
      in_flight_next[answered] = 1'b0;
      waited_next[answered]    = 1'b0;
      oldest_next              = ~oldest;
    end else if (req_refused) begin
      in_flight_next[answered] = 1'b0;
      waited_next[answered]    = 1'b1;
    end

    // An entry that stays behind a request shown again misses this turn, so
    // it is marked as waited. Its decision then comes later than 8 cycles
    // after its slot and is left out of the latency sample.
    if (req_valid) begin
      in_flight_next[shown] = 1'b1;
      if (full[~shown] & ~in_flight[~shown]) begin
        waited_next[~shown] = 1'b1;
      end
    end

    // new request
    newest = full_next[oldest_next] ? ~oldest_next : oldest_next;
    if (transfer) begin
      load[newest]           = 1'b1;
      full_next[newest]      = 1'b1;
      in_flight_next[newest] = 1'b0;
      waited_next[newest]    = 1'b0;
    end

    // request for the next turn
    show_head  = full_next[oldest_next] & ~in_flight_next[oldest_next];
    show_newer = in_flight_next[oldest_next] & full_next[~oldest_next] & ~in_flight_next[~oldest_next];
    show_next  = lkup_slot & (show_head | show_newer);
    shown_next = show_head ? oldest_next : ~oldest_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      full       <= '0;
      in_flight  <= '0;
      waited     <= '0;
      oldest     <= 1'b0;
      req_valid  <= 1'b0;
      shown      <= 1'b0;
      lkup_ready <= 1'b0;
    end else begin
      full       <= full_next;
      in_flight  <= in_flight_next;
      waited     <= waited_next;
      oldest     <= oldest_next;
      req_valid  <= show_next;
      shown      <= shown_next;
      lkup_ready <= enable & ~(full_next[0] & full_next[1]);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        flow_hash[entry]   <= '0;
        member_hash[entry] <= '0;
        group[entry]       <= '0;
        tag[entry]         <= '0;
        stamp[entry]       <= '0;
      end else if (load[entry]) begin
        flow_hash[entry]   <= lkup_flow_hash;
        member_hash[entry] <= lkup_member_hash;
        group[entry]       <= lkup_group;
        tag[entry]         <= lkup_tag;
        stamp[entry]       <= stamp_count;
      end
    end
  end

  // Request to the crossbar
  assign req_flow_hash   = flow_hash[shown];
  assign req_member_hash = member_hash[shown];
  assign req_group       = group[shown];
  assign req_tag         = tag[shown];
  assign req_stamp       = stamp[shown];
  assign req_waited      = waited[shown];

  // Answers come only for a shown request and never in a turn. Only the
  // oldest request is taken, and no request arrives at a full slice.
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!((req_taken | req_refused) & ~(in_flight[0] | in_flight[1])));
      assert (!((req_taken | req_refused) & req_valid));
      assert (!(req_taken & ~in_flight[oldest]));
      assert (!(transfer & full[0] & full[1]));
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
