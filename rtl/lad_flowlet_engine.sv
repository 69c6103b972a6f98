// ============================================================================
// lad_flowlet_engine.sv : flowlet decision and write-back of one lane
// ============================================================================

module lad_flowlet_engine (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [15:0]      gap,
  input  logic [15:0]      gap_long,
  input  logic [15:0]      now,

  // request given in cycle 2
  input  logic             req_grant,
  input  logic [2:0]       req_port,
  input  logic [11:0]      req_flow_hash,
  input  logic [15:0]      req_member_hash,
  input  logic [6:0]       req_group,
  input  logic [3:0]       req_tag,
  input  logic [3:0]       req_stamp,
  input  logic             req_waited,

  // table word and member-map word in cycle 3
  input  logic [57:0]      table_word,
  input  logic [63:0]      map_word,

  // stages 4 and 5 and write-backs of both lanes, for forwarding
  input  logic [1:0]       lanes_mid_valid,
  input  logic [1:0][11:0] lanes_mid_index,
  input  logic [1:0]       lanes_late_valid,
  input  logic [1:0][10:0] lanes_late_index,
  input  logic [1:0][28:0] lanes_late_written,
  input  logic [1:0]       lanes_late_written_ok,
  input  logic [1:0][28:0] lanes_late_other,
  input  logic [1:0][63:0] lanes_wb_data,
  input  logic [1:0][57:0] lanes_wb_previous,

  // stages 4 and 5 for forwarding and the bypass, write-back and decision in
  // cycle 6
  output logic             mid_valid,
  output logic [11:0]      mid_index,
  output logic             late_valid,
  output logic [10:0]      late_index,
  output logic [28:0]      late_written,
  output logic             late_written_ok,
  output logic [28:0]      late_other,
  output logic             wb_valid,
  output logic [10:0]      wb_index,
  output logic [63:0]      wb_data,
  output logic [57:0]      wb_previous,
  output logic             dec_valid,
  output logic [2:0]       dec_port,
  output logic [3:0]       dec_tag,
  output logic [3:0]       dec_stamp,
  output logic [15:0]      dec_decision,
  output logic             ev_repick,
  output logic             ev_parity_error
);

  // ==========================================================================
  // Cycle 2: rank of the pick for every live count
  // ==========================================================================

  // k = (h x n) >> 16 for n = 3, 5, 6 and 7. For n = 2, 4 and 8 it is the top
  // bits of h, and for n = 1 it is 0.
  logic [1:0] rank3;
  logic [2:0] rank5;
  logic [2:0] rank6;
  logic [2:0] rank7;

  assign rank3 = 2'(({2'd0, req_member_hash} + {1'b0, req_member_hash, 1'b0}) >> 16);
  assign rank5 = 3'(({3'd0, req_member_hash} + {1'b0, req_member_hash, 2'd0}) >> 16);
  assign rank6 = 3'(({2'd0, req_member_hash, 1'b0} + {1'b0, req_member_hash, 2'd0}) >> 16);
  assign rank7 = 3'(({req_member_hash, 3'd0} - {3'd0, req_member_hash}) >> 16);

  // ==========================================================================
  // Stage 3: entry select
  // ==========================================================================

  logic        s3_valid;
  logic [2:0]  s3_port;
  logic [11:0] s3_flow_hash;
  logic [6:0]  s3_group;
  logic [3:0]  s3_tag;
  logic [3:0]  s3_stamp;
  logic        s3_waited;
  logic [2:0]  s3_top;
  logic [1:0]  s3_rank3;
  logic [2:0]  s3_rank5;
  logic [2:0]  s3_rank6;
  logic [2:0]  s3_rank7;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s3_valid     <= 1'b0;
      s3_port      <= '0;
      s3_flow_hash <= '0;
      s3_group     <= '0;
      s3_tag       <= '0;
      s3_stamp     <= '0;
      s3_waited    <= 1'b0;
      s3_top       <= '0;
      s3_rank3     <= '0;
      s3_rank5     <= '0;
      s3_rank6     <= '0;
      s3_rank7     <= '0;
    end else begin
      s3_valid     <= req_grant;
      s3_port      <= req_port;
      s3_flow_hash <= req_flow_hash;
      s3_group     <= req_group;
      s3_tag       <= req_tag;
      s3_stamp     <= req_stamp;
      s3_waited    <= req_waited;
      s3_top       <= req_member_hash[15:13];
      s3_rank3     <= rank3;
      s3_rank5     <= rank5;
      s3_rank6     <= rank6;
      s3_rank7     <= rank7;
    end
  end

  // Grants on the same word one cycle earlier are in stage 4 now, and two
  // cycles earlier in stage 5. The word is taken from the nearer one.
  logic [1:0] near_word;
  logic [1:0] near_entry;
  logic [1:0] far_word;
  logic [1:0] far_low;
  logic [1:0] far_high;

  for (genvar lane = 0; lane < 2; lane++) begin : g_match
    assign near_word[lane]  = s3_valid & lanes_mid_valid[lane] & (lanes_mid_index[lane][10:0] == s3_flow_hash[10:0]);
    assign near_entry[lane] = near_word[lane] & (lanes_mid_index[lane][11] == s3_flow_hash[11]);
    assign far_word[lane]   = s3_valid & lanes_late_valid[lane] & (lanes_late_index[lane] == s3_flow_hash[10:0])
                            & ~|near_word;
    assign far_low[lane]    = far_word[lane] & ~s3_flow_hash[11];
    assign far_high[lane]   = far_word[lane] & s3_flow_hash[11];
  end

  // Live members of the group, counted as the map word leaves the macro. The
  // read path has room for it, and the pick of stage 4 does not.
  logic [3:0] map_live_count;

  always_comb begin
    map_live_count = 4'd0;
    for (int member = 0; member < 8; member++) begin
      map_live_count = map_live_count + 4'(map_word[8*member+7]);
    end
  end

  // ==========================================================================
  // Stage 4: parity, age, liveness and pick
  // ==========================================================================

  logic        s4_valid;
  logic [2:0]  s4_port;
  logic [11:0] s4_flow_hash;
  logic [6:0]  s4_group;
  logic [3:0]  s4_tag;
  logic [3:0]  s4_stamp;
  logic        s4_waited;
  logic [2:0]  s4_top;
  logic [1:0]  s4_rank3;
  logic [2:0]  s4_rank5;
  logic [2:0]  s4_rank6;
  logic [2:0]  s4_rank7;
  logic [28:0] s4_entry;
  logic [28:0] s4_other;
  logic [63:0] s4_map;
  logic [3:0]  s4_live_count;
  logic [1:0]  s4_near;
  logic [1:0]  s4_near_entry;
  logic [1:0]  s4_near_other;
  logic [1:0]  s4_far;
  logic [1:0]  s4_far_low;
  logic [1:0]  s4_far_high;
  logic        s4_read;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s4_valid     <= 1'b0;
      s4_port      <= '0;
      s4_flow_hash <= '0;
      s4_group     <= '0;
      s4_tag       <= '0;
      s4_stamp     <= '0;
      s4_waited    <= 1'b0;
      s4_top       <= '0;
      s4_rank3     <= '0;
      s4_rank5     <= '0;
      s4_rank6     <= '0;
      s4_rank7     <= '0;
      s4_entry     <= '0;
      s4_other     <= '0;
      s4_map       <= '0;
      s4_live_count <= '0;
      s4_near      <= '0;
      s4_near_entry <= '0;
      s4_near_other <= '0;
      s4_far       <= '0;
      s4_far_low   <= '0;
      s4_far_high  <= '0;
      s4_read      <= 1'b1;
    end else begin
      s4_valid     <= s3_valid;
      s4_port      <= s3_port;
      s4_flow_hash <= s3_flow_hash;
      s4_group     <= s3_group;
      s4_tag       <= s3_tag;
      s4_stamp     <= s3_stamp;
      s4_waited    <= s3_waited;
      s4_top       <= s3_top;
      s4_rank3     <= s3_rank3;
      s4_rank5     <= s3_rank5;
      s4_rank6     <= s3_rank6;
      s4_rank7     <= s3_rank7;
      // The macro output is unknown after a cycle without a read
      s4_entry     <= s3_valid ? (s3_flow_hash[11] ? table_word[57:29] : table_word[28:0]) : 29'd0;
      s4_other     <= s3_valid ? (s3_flow_hash[11] ? table_word[28:0] : table_word[57:29]) : 29'd0;
      s4_map       <= s3_valid ? map_word : 64'd0;
      s4_live_count <= s3_valid ? map_live_count : 4'd0;
      s4_near      <= near_word;
      s4_near_entry <= near_entry;
      s4_near_other <= near_word & ~near_entry;
      s4_far       <= far_word;
      s4_far_low   <= far_low;
      s4_far_high  <= far_high;
      s4_read      <= ~|{near_word, far_word};
    end
  end

  // Entry of this lookup. A grant on the word one cycle earlier is forming
  // its write-back in stage 5 now, one two cycles earlier holds it in its
  // write-back register, and both are newer than the read. Each source's
  // parity is found beside the select. An entry written one cycle earlier
  // brings its own flag, because its parity bit forms late in stage 5.
  logic [28:0] entry;
  logic        parity_ok;

  always_comb begin
    entry     = {29{s4_read}} & s4_entry;
    parity_ok = s4_read & ~(^s4_entry);
    for (int lane = 0; lane < 2; lane++) begin
      entry = entry | ({29{s4_near_entry[lane]}} & lanes_late_written[lane])
                    | ({29{s4_near_other[lane]}} & lanes_late_other[lane])
                    | ({29{s4_far_low[lane]}}    & lanes_wb_data[lane][28:0])
                    | ({29{s4_far_high[lane]}}   & lanes_wb_data[lane][60:32]);
      parity_ok = parity_ok | (s4_near_entry[lane] & lanes_late_written_ok[lane])
                            | (s4_near_other[lane] & ~(^lanes_late_other[lane]))
                            | (s4_far_low[lane]    & ~(^lanes_wb_data[lane][28:0]))
                            | (s4_far_high[lane]   & ~(^lanes_wb_data[lane][60:32]));
    end
  end

  logic        entry_valid;
  logic [15:0] age;
  logic        expired_short;
  logic        expired_long;
  logic        expired;
  logic        same_group;
  logic [7:0]  live;
  logic        member_live;
  logic [3:0]  live_count;
  logic [2:0]  rank;
  logic [2:0]  picked;
  logic        keep;
  logic        none;
  logic        member_down;
  logic        foreign;
  logic [2:0]  chosen;
  logic [6:0]  entry_byte;
  logic [6:0]  picked_byte;
  logic [6:0]  chosen_byte;

  assign entry_valid = entry[26] & parity_ok;
  assign age         = now - entry[18:3];

  // Both gaps are compared at once and the spill bit selects the result, so
  // that the compare does not wait for the limit select.
  assign expired_short = age > gap;
  assign expired_long  = age > gap_long;
  assign expired       = entry[27] ? expired_long : expired_short;
  assign same_group  = entry[25:19] == s4_group;

  always_comb begin
    for (int member = 0; member < 8; member++) begin
      live[member] = s4_map[8*member+7];
    end
  end

  assign member_live = live[entry[2:0]];
  assign live_count  = s4_live_count;

  always_comb begin
    case (live_count)
      4'd2:    rank = {2'd0, s4_top[2]};
      4'd3:    rank = {1'b0, s4_rank3};
      4'd4:    rank = {1'b0, s4_top[2:1]};
      4'd5:    rank = s4_rank5;
      4'd6:    rank = s4_rank6;
      4'd7:    rank = s4_rank7;
      4'd8:    rank = s4_top;
      default: rank = 3'd0;
    endcase
  end

  // k-th live member, counting from bit 0
  always_comb begin
    logic [2:0] seen;
    picked = 3'd0;
    seen   = 3'd0;
    for (int member = 0; member < 8; member++) begin
      if (live[member]) begin
        if (seen == rank) picked = 3'(member);
        seen = seen + 3'd1;
      end
    end
  end

  assign keep        = entry_valid & same_group & ~expired & member_live;
  assign none        = ~keep & (live_count == 4'd0);
  assign member_down = entry_valid & same_group & ~expired & ~member_live;
  assign foreign     = entry_valid & ~same_group & ~expired;
  assign chosen      = keep ? entry[2:0] : picked;

  // Map bytes of the entry's member and of the picked member are selected
  // before the keep decision is known, which then drives only the last
  // select of the stage.
  assign entry_byte  = s4_map[8*entry[2:0] +: 7];
  assign picked_byte = s4_map[8*picked +: 7];
  assign chosen_byte = keep ? entry_byte : picked_byte;

  // Other entry, taken in stage 5 from the same source as the entry
  logic [1:0] near_low;
  logic [1:0] near_high;

  assign near_low  = s4_near & {2{s4_flow_hash[11]}};
  assign near_high = s4_near & {2{~s4_flow_hash[11]}};

  // ==========================================================================
  // Stage 5: rate check, decision and write-back word
  // ==========================================================================

  logic        s5_valid;
  logic [2:0]  s5_port;
  logic [11:0] s5_flow_hash;
  logic [6:0]  s5_group;
  logic [3:0]  s5_tag;
  logic [3:0]  s5_stamp;
  logic        s5_waited;
  logic [28:0] s5_entry;
  logic [28:0] s5_other;
  logic        s5_keep;
  logic        s5_none;
  logic        s5_member_down;
  logic        s5_foreign;
  logic        s5_parity_error;
  logic [2:0]  s5_member;
  logic [6:0]  s5_member_byte;
  logic [15:0] s5_now;
  logic [1:0]  s5_near_low;
  logic [1:0]  s5_near_high;
  logic [1:0]  s5_far_low;
  logic [1:0]  s5_far_high;
  logic        s5_read_other;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s5_valid        <= 1'b0;
      s5_port         <= '0;
      s5_flow_hash    <= '0;
      s5_group        <= '0;
      s5_tag          <= '0;
      s5_stamp        <= '0;
      s5_waited       <= 1'b0;
      s5_entry        <= '0;
      s5_other        <= '0;
      s5_keep         <= 1'b0;
      s5_none         <= 1'b0;
      s5_member_down  <= 1'b0;
      s5_foreign      <= 1'b0;
      s5_parity_error <= 1'b0;
      s5_member       <= '0;
      s5_member_byte  <= '0;
      s5_now          <= '0;
      s5_near_low     <= '0;
      s5_near_high    <= '0;
      s5_far_low      <= '0;
      s5_far_high     <= '0;
      s5_read_other   <= 1'b1;
    end else begin
      s5_valid        <= s4_valid;
      s5_port         <= s4_port;
      s5_flow_hash    <= s4_flow_hash;
      s5_group        <= s4_group;
      s5_tag          <= s4_tag;
      s5_stamp        <= s4_stamp;
      s5_waited       <= s4_waited;
      s5_entry        <= entry;
      s5_other        <= s4_other;
      s5_keep         <= keep;
      s5_none         <= none;
      s5_member_down  <= member_down;
      s5_foreign      <= foreign;
      s5_parity_error <= s4_valid & ~parity_ok;
      s5_member       <= chosen;
      s5_member_byte  <= chosen_byte;
      s5_now          <= now;
      s5_near_low     <= near_low;
      s5_near_high    <= near_high;
      s5_far_low      <= s4_far_high;
      s5_far_high     <= s4_far_low;
      s5_read_other   <= s4_read;
    end
  end

  assign mid_valid  = s4_valid;
  assign mid_index  = s4_flow_hash;
  assign late_valid = s5_valid;
  assign late_index = s5_flow_hash[10:0];

  logic        pick;
  logic        spill;
  logic [27:0] new_body;
  logic [28:0] new_entry;
  logic [28:0] written;
  logic [15:0] decision;

  assign pick = ~s5_keep & ~s5_none;

  lad_rate_check u_rate_check (
    .pick       (pick),
    .keep_spill (s5_member_down),
    .old_spill  (s5_entry[27]),
    .rate       (s5_member_byte[6:5]),
    .spill      (spill)
  );

  assign new_body  = {spill, 1'b1, s5_group, s5_now, s5_member};
  assign new_entry = {^new_body, new_body};

  // A busy entry of another group and a decision without a live member leave
  // the entry as it was, but the word is still written back.
  assign written = (s5_none | s5_foreign) ? s5_entry : new_entry;

  // Other entry of the word
  logic [28:0] other;

  always_comb begin
    other = {29{s5_read_other}} & s5_other;
    for (int lane = 0; lane < 2; lane++) begin
      other = other | ({29{s5_near_low[lane]}}  & lanes_wb_data[lane][28:0])
                    | ({29{s5_near_high[lane]}} & lanes_wb_data[lane][60:32])
                    | ({29{s5_far_low[lane]}}   & lanes_wb_previous[lane][28:0])
                    | ({29{s5_far_high[lane]}}  & lanes_wb_previous[lane][57:29]);
    end
  end

  assign late_written    = written;
  assign late_written_ok = ~(s5_none | s5_foreign) | ~s5_parity_error;
  assign late_other      = other;

  assign decision = s5_none ? {s5_waited, s5_parity_error, 1'b1, 13'd0}
                            : {s5_waited, s5_parity_error, 1'b0, pick, 1'b0, spill, s5_member_byte[6:5], s5_member, s5_member_byte[4:0]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wb_valid        <= 1'b0;
      wb_index        <= '0;
      wb_data         <= '0;
      wb_previous     <= '0;
      dec_valid       <= 1'b0;
      dec_port        <= '0;
      dec_tag         <= '0;
      dec_stamp       <= '0;
      dec_decision    <= '0;
      ev_repick       <= 1'b0;
      ev_parity_error <= 1'b0;
    end else begin
      wb_valid        <= s5_valid;
      wb_index        <= s5_flow_hash[10:0];
      wb_data         <= s5_flow_hash[11] ? {3'd0, written, 3'd0, other} : {3'd0, other, 3'd0, written};
      wb_previous     <= {wb_data[60:32], wb_data[28:0]};
      dec_valid       <= s5_valid;
      dec_port        <= s5_port;
      dec_tag         <= s5_tag;
      dec_stamp       <= s5_stamp;
      dec_decision    <= s5_valid ? decision : 16'd0;
      ev_repick       <= s5_valid & pick;
      ev_parity_error <= s5_parity_error;
    end
  end

endmodule
