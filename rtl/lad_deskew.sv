// ============================================================================
// lad_deskew.sv : lane deskew on markers and reorder by lane number
// ============================================================================

module lad_deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,

  input  logic [3:0][65:0] head,
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_marker,
  input  logic [3:0]       head_own_marker,
  input  logic [3:0]       ahead,
  input  logic [3:0]       marker_locked,
  input  logic [3:0][1:0]  lane_id,

  input  logic             round_ready,
  output logic [3:0]       advance,
  output logic             round_fire,
  output logic [255:0]     round_payload,
  output logic [7:0]       round_header,

  output logic             aligned,
  output logic             searching,
  output logic             mismatch
);

  typedef enum logic [1:0] {
    SEARCH,
    GATHER,
    ALIGNED
  } state_t;

  state_t          state;
  logic [3:0][1:0] source;
  logic [3:0]      lane_seen;
  logic            distinct;
  logic [3:0]      held;
  logic            all_held;
  logic            any_ahead;
  logic            all_valid;
  logic            marker_round;
  logic            some_markers;
  logic            pop;

  // Lane numbers
  always_comb begin
    lane_seen = '0;
    for (int l = 0; l < 4; l++) begin
      lane_seen[lane_id[l]] = 1'b1;
    end
  end

  assign distinct = &lane_seen;

  // Gathering on markers. A lane held at its marker lets it go when another
  // lane has already passed a marker in the first half of the interval,
  // because that lane will stop at the next round of markers.
  assign held      = head_valid & head_marker;
  assign all_held  = &held;
  assign any_ahead = |(ahead & ~held);

  // Lockstep rounds. Rounds at the marker place are removed, and every round
  // is also checked on its blocks, because a slipped lane or one damaged
  // marker leaves own markers on some lanes only. Gathering ends only on four
  // own markers.
  assign all_valid    = &head_valid;
  assign marker_round = &head_marker;
  assign some_markers = (|head_own_marker) & ~(&head_own_marker);
  assign pop          = (state == ALIGNED) & all_valid & round_ready;
  assign mismatch     = ((state == ALIGNED) & all_valid & some_markers)
                      | ((state == GATHER) & all_held & ~(&head_own_marker));
  assign round_fire   = pop & ~marker_round & ~mismatch;

  always_comb begin
    case (state)
      GATHER:  advance = all_held ? 4'b1111 : ~held | {4{any_ahead}};
      ALIGNED: advance = ~head_valid | {4{pop}};
      default: advance = 4'b1111;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= SEARCH;
    end else begin
      case (state)
        SEARCH: begin
          if ((&marker_locked) && distinct) begin
            state <= GATHER;
          end
        end
        GATHER: begin
          if (all_held && !mismatch) begin
            state <= ALIGNED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Source of each PCS lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= '0;
    end else if (state == SEARCH) begin
      for (int l = 0; l < 4; l++) begin
        source[lane_id[l]] <= 2'(l);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      round_payload[64*k +: 64] = head[source[k]][65:2];
      round_header[2*k +: 2]    = head[source[k]][1:0];
    end
  end

  assign aligned   = (state == ALIGNED);
  assign searching = (state == SEARCH);

endmodule
