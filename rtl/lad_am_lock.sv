// ============================================================================
// lad_am_lock.sv : alignment-marker lock and lane number of one lane
// ============================================================================

module lad_am_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        advance,
  input  logic [15:0] interval,

  input  logic [65:0] block,
  input  logic        block_valid,
  input  logic        block_locked,

  output logic [65:0] head,
  output logic        head_valid,
  output logic        head_marker,
  output logic        head_own_marker,
  output logic        ahead,
  output logic        locked,
  output logic [1:0]  lane_id
);

  // --------------------------------------------------------------------------
  // Marker match
  // --------------------------------------------------------------------------

  localparam logic [23:0] MARKER [4] = '{
    24'h47_76_90,
    24'hE6_C4_F0,
    24'h9B_65_C5,
    24'h3D_79_A2
  };

  logic [23:0] marker_bytes;
  logic [23:0] complement_bytes;
  logic [3:0]  match;
  logic        is_marker;
  logic [1:0]  match_lane;

  assign marker_bytes     = block[25:2];
  assign complement_bytes = block[57:34];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      match[l] = (block[1:0] == 2'b01)
               & (marker_bytes == MARKER[l])
               & (complement_bytes == ~MARKER[l]);
    end
  end

  assign is_marker  = |match;
  assign match_lane = {match[3] | match[2], match[3] | match[1]};

  // --------------------------------------------------------------------------
  // Lock state
  // --------------------------------------------------------------------------

  logic        take;
  logic        candidate;
  logic [15:0] distance;
  logic [1:0]  bad_count;
  logic        expected;
  logic        same_lane;
  logic        marker_now;

  assign take       = advance & block_valid;
  assign expected   = (distance == interval - 16'd1);
  assign same_lane  = is_marker & (match_lane == lane_id);
  assign marker_now = expected & (locked | (candidate & same_lane));

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      locked    <= 1'b0;
      candidate <= 1'b0;
      bad_count <= '0;
      distance  <= '0;
      ahead     <= 1'b0;
    end else if (take) begin
      if (!block_locked) begin
        locked    <= 1'b0;
        candidate <= 1'b0;
        bad_count <= '0;
      end else if (locked) begin
        if (expected) begin
          distance  <= '0;
          bad_count <= same_lane ? 2'd0 : bad_count + 1'b1;
          locked    <= same_lane | (bad_count != 2'd3);
        end else begin
          distance <= distance + 1'b1;
        end
      end else if (candidate && expected) begin
        distance  <= '0;
        locked    <= same_lane;
        candidate <= is_marker;
      end else if (!candidate && is_marker) begin
        distance  <= '0;
        candidate <= 1'b1;
      end else begin
        distance <= distance + 1'b1;
      end
      ahead <= (locked | candidate) & ~marker_now
             & ((distance + 16'd1) < {1'b0, interval[15:1]});
    end
  end

  // A candidate at the expected place that carries another lane number
  // starts a new candidate, so the lane number follows that marker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_id <= '0;
    end else if (take && block_locked && !locked && is_marker && (!candidate || expected)) begin
      lane_id <= match_lane;
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (advance) begin
      head <= block;
    end
  end

  // Once locked, head_marker follows the position alone, while
  // head_own_marker follows the block, so deskew can compare the two.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      head_valid      <= 1'b0;
      head_marker     <= 1'b0;
      head_own_marker <= 1'b0;
    end else if (advance) begin
      head_valid      <= block_valid & block_locked;
      head_marker     <= block_valid & block_locked & marker_now;
      head_own_marker <= block_valid & block_locked & same_lane;
    end
  end

endmodule
