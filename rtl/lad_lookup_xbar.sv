// ============================================================================
// lad_lookup_xbar.sv : slotted grant of two lookup lanes
// ============================================================================

module lad_lookup_xbar (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             enable,

  // port slices
  output logic [7:0]       slot_ahead,
  input  logic [7:0]       req_valid,
  input  logic [7:0][11:0] req_flow_hash,
  input  logic [7:0][15:0] req_member_hash,
  input  logic [7:0][6:0]  req_group,
  input  logic [7:0][3:0]  req_tag,
  input  logic [7:0][3:0]  req_stamp,
  input  logic [7:0]       req_waited,
  output logic [7:0]       req_taken,
  output logic [7:0]       req_refused,
  output logic [7:0]       rsp_valid,
  output logic [1:0][3:0]  rsp_tag,
  output logic [1:0][3:0]  rsp_stamp,
  output logic [1:0][15:0] rsp_decision,

  // lanes, cycle 2
  output logic [1:0]       lane_grant,
  output logic [1:0][2:0]  lane_port,
  output logic [1:0][11:0] lane_flow_hash,
  output logic [1:0][15:0] lane_member_hash,
  output logic [1:0][6:0]  lane_group,
  output logic [1:0][3:0]  lane_tag,
  output logic [1:0][3:0]  lane_stamp,
  output logic [1:0]       lane_waited,

  // decisions from the engines, cycle 6
  input  logic [1:0]       dec_valid,
  input  logic [1:0][2:0]  dec_port,
  input  logic [1:0][3:0]  dec_tag,
  input  logic [1:0][3:0]  dec_stamp,
  input  logic [1:0][15:0] dec_decision,

  // flowlet table
  input  logic [7:0]       bank_blocked,
  input  logic             scrub_valid,
  input  logic [10:0]      scrub_index,
  output logic             scrub_grant,

  // member map
  output logic [1:0]       map_rd_en,
  output logic [6:0]       map_rd_group0,
  output logic [6:0]       map_rd_group1,
  output logic             map_wr_en,
  output logic [6:0]       map_wr_en_group,
  output logic [63:0]      map_wr_en_data,
  input  logic             map_wr_req,
  input  logic [6:0]       map_wr_group,
  input  logic [63:0]      map_wr_data,
  output logic             map_wr_done,

  // events
  output logic [1:0]       ev_conflicts,
  output logic             ev_map_forced
);

  // ==========================================================================
  // Slot schedule
  // ==========================================================================

  // Cycle k of 16 is slot k[1:0] of frame k[3:2]. Lane 0 serves port 2s and
  // lane 1 port 2((s - f) mod 4) + 1.
  logic [3:0] count;
  logic [3:0] count_ahead;
  logic [1:0] odd_now;
  logic [1:0] odd_ahead;
  logic [1:0] turn_even;
  logic [1:0] turn_odd;

  assign count_ahead = count + 4'd2;
  assign odd_now     = count[1:0] - count[3:2];
  assign odd_ahead   = count_ahead[1:0] - count_ahead[3:2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count      <= '0;
      slot_ahead <= '0;
      turn_even  <= '0;
      turn_odd   <= '0;
    end else begin
      count      <= count + 4'd1;
      slot_ahead <= (8'b1 << {count_ahead[1:0], 1'b0}) | (8'b1 << {odd_ahead, 1'b1});
      turn_even  <= count[1:0];
      turn_odd   <= odd_now;
    end
  end

  // ==========================================================================
  // Lane registers, cycle 1
  // ==========================================================================

  logic [1:0]       next_valid;
  logic [1:0][2:0]  next_port;
  logic [1:0][11:0] next_flow_hash;

  assign next_port[0]      = {turn_even, 1'b0};
  assign next_port[1]      = {turn_odd, 1'b1};
  assign next_valid[0]     = req_valid[next_port[0]];
  assign next_valid[1]     = req_valid[next_port[1]];
  assign next_flow_hash[0] = req_flow_hash[next_port[0]];
  assign next_flow_hash[1] = req_flow_hash[next_port[1]];

  logic [1:0]       lane_valid;
  logic [2:0]       given_valid;
  logic [2:0]       given_before;
  logic [2:0]       given_before_two;
  logic [2:0][11:0] given_index;
  logic [2:0][11:0] given_index_before;
  logic [2:0][11:0] given_index_two;

  // Checks against the scrub's grants of the cycle before and the cycle
  // before that are compared here, one cycle early, because the grant in
  // cycle 2 drives the macro pins. Lookups on one word need no check, since
  // each engine takes the word from an earlier lookup's write-back.
  logic [1:0]      match_last;
  logic [1:0]      match_before;
  logic            same_bank;
  logic            same_port;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_valid       <= '0;
      lane_port        <= '0;
      lane_flow_hash   <= '0;
      lane_member_hash <= '0;
      lane_group       <= '0;
      lane_tag         <= '0;
      lane_stamp       <= '0;
      match_last       <= '0;
      match_before     <= '0;
      same_bank        <= 1'b0;
      same_port        <= 1'b0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_valid[lane]       <= next_valid[lane];
        lane_port[lane]        <= next_port[lane];
        lane_flow_hash[lane]   <= next_flow_hash[lane];
        lane_member_hash[lane] <= req_member_hash[next_port[lane]];
        lane_group[lane]       <= req_group[next_port[lane]];
        lane_tag[lane]         <= req_tag[next_port[lane]];
        lane_stamp[lane]       <= req_stamp[next_port[lane]];
        match_last[lane]   <= next_flow_hash[lane][10:0] == given_index[2][10:0];
        match_before[lane] <= next_flow_hash[lane][10:0] == given_index_before[2][10:0];
      end
      same_bank <= next_flow_hash[0][2:0] == next_flow_hash[1][2:0];
      same_port <= next_port[1] == lane_port[1];
    end
  end

  logic [1:0] waited_shown;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      waited_shown <= '0;
    end else begin
      waited_shown[0] <= req_waited[next_port[0]];
      waited_shown[1] <= req_waited[next_port[1]];
    end
  end

  // ==========================================================================
  // Grant, cycle 2
  // ==========================================================================

  logic [1:0] hazard;
  logic [1:0] blocked;
  logic       map_pending;
  logic [4:0] map_wait;
  logic       force_write;
  logic       last_refused1;
  logic       behind1;
  logic [1:0] refused;

  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    assign hazard[lane]  = (match_last[lane] & given_before[2]) | (match_before[lane] & given_before_two[2]);
    assign blocked[lane] = bank_blocked[lane_flow_hash[lane][2:0]];
  end

  // At two turns of an odd port one cycle apart the second shows the newer
  // request of the port slice. It waits whenever the older one was refused,
  // so that it is never granted ahead of it. That wait is not counted.
  assign behind1 = same_port & last_refused1;

  assign map_pending = map_wr_req & ~map_wr_done & enable;
  assign force_write = map_pending & (map_wait == 5'd16);

  // Both lanes on one bank: the request that has waited is given the bank
  // ahead of one that has not, and lane 0 otherwise. An even port's slot
  // partner changes from frame to frame, so a fixed order would refuse an odd
  // port in slot after slot while its bank's even ports never wait for it.
  logic [1:0] eligible;
  logic       first1;

  assign eligible[0]   = lane_valid[0] & ~hazard[0] & ~blocked[0] & ~force_write;
  assign eligible[1]   = lane_valid[1] & ~hazard[1] & ~blocked[1] & ~force_write & ~behind1;
  assign first1        = waited_shown[1] & ~waited_shown[0];
  assign lane_grant[0] = eligible[0] & ~(same_bank & eligible[1] & first1);
  assign lane_grant[1] = eligible[1] & ~(same_bank & eligible[0] & ~first1);
  assign refused       = lane_valid & ~lane_grant;
  assign lane_waited   = waited_shown;

  // Scrub takes a bank that no lane is given. It reads and writes both
  // entries, so it waits on its word.
  logic [2:0] scrub_bank;
  logic       scrub_hazard;
  logic       scrub_bank_given;

  assign scrub_bank       = scrub_index[2:0];
  assign scrub_bank_given = (lane_grant[0] & (lane_flow_hash[0][2:0] == scrub_bank))
                          | (lane_grant[1] & (lane_flow_hash[1][2:0] == scrub_bank));

  always_comb begin
    scrub_hazard = 1'b0;
    for (int reader = 0; reader < 3; reader++) begin
      if (given_before[reader] & (given_index_before[reader][10:0] == scrub_index)) scrub_hazard = 1'b1;
      if (given_before_two[reader] & (given_index_two[reader][10:0] == scrub_index)) scrub_hazard = 1'b1;
    end
  end

  assign scrub_grant = scrub_valid & enable & ~scrub_hazard & ~bank_blocked[scrub_bank] & ~scrub_bank_given;

  // Grant history
  assign given_valid    = {scrub_grant, lane_grant};
  assign given_index[0] = lane_flow_hash[0];
  assign given_index[1] = lane_flow_hash[1];
  assign given_index[2] = {1'b0, scrub_index};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      given_before       <= '0;
      given_before_two   <= '0;
      given_index_before <= '0;
      given_index_two    <= '0;
      last_refused1      <= 1'b0;
    end else begin
      given_before       <= given_valid;
      given_before_two   <= given_before;
      given_index_before <= given_index;
      given_index_two    <= given_index_before;
      last_refused1      <= refused[1];
    end
  end

  // ==========================================================================
  // Member-map write
  // ==========================================================================

  assign map_wr_en       = map_pending & (force_write | ~(lane_grant[0] | lane_grant[1]));
  assign map_wr_en_group = map_wr_group;
  assign map_wr_en_data  = map_wr_data;
  assign map_rd_en       = lane_grant;
  assign map_rd_group0   = lane_group[0];
  assign map_rd_group1   = lane_group[1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      map_wr_done <= 1'b0;
      map_wait    <= '0;
    end else begin
      map_wr_done <= map_wr_en;
      if (map_wr_en | ~map_pending) begin
        map_wait <= '0;
      end else if (map_wait != 5'd16) begin
        map_wait <= map_wait + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Answers and events
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_taken     <= '0;
      req_refused   <= '0;
      ev_conflicts  <= '0;
      ev_map_forced <= 1'b0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        req_taken[port]   <= (lane_grant[port % 2] & (lane_port[port % 2] == 3'(port)));
        req_refused[port] <= (refused[port % 2] & (lane_port[port % 2] == 3'(port)));
      end
      ev_conflicts  <= {1'b0, refused[0]} + {1'b0, refused[1] & ~behind1};
      ev_map_forced <= force_write & (lane_valid[0] | lane_valid[1]);
    end
  end

  // ==========================================================================
  // Decision return, cycle 6
  // ==========================================================================

  // Even ports are served by lane 0 and odd ports by lane 1
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      rsp_valid[port] = dec_valid[port % 2] & (dec_port[port % 2] == 3'(port));
    end
  end

  assign rsp_tag      = dec_tag;
  assign rsp_stamp    = dec_stamp;
  assign rsp_decision = dec_decision;

endmodule
