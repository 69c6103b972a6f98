// ============================================================================
// lad_engine_tb.sv : lookup path at saturation, eight ports
// ============================================================================

module lad_engine_tb;

  localparam int WINDOW    = 2000;
  localparam int FRAMES    = 1500;
  localparam int PAIR_RUN  = 64;
  localparam int ENTRY_RUN = 16;
  localparam int ROUNDS    = 7;
  localparam int WORDS     = 16;
  localparam int GROUP     = 3;
  localparam int TICK      = 64;
  localparam int GAP       = 16;

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  initial forever #(0.426667 * 1ns) core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Lookup path as wired in oyapock_lad
  // --------------------------------------------------------------------------

  logic             init_done;
  logic             table_init_done;
  logic             map_init_done;
  logic [15:0]      timer_now;

  logic [7:0]       lkup_slot;
  logic [7:0]       lkup_ready;
  logic [7:0]       lkup_valid;
  logic [7:0][11:0] lkup_flow_hash;
  logic [7:0][15:0] lkup_member_hash;
  logic [7:0][6:0]  lkup_group;
  logic [7:0][3:0]  lkup_tag;
  logic [7:0]       dec_valid;
  logic [7:0][3:0]  dec_tag;
  logic [7:0][15:0] dec_decision;

  logic [7:0]       slot_ahead;
  logic [7:0]       req_valid;
  logic [7:0][11:0] req_flow_hash;
  logic [7:0][15:0] req_member_hash;
  logic [7:0][6:0]  req_group;
  logic [7:0][3:0]  req_tag;
  logic [7:0][3:0]  req_stamp;
  logic [7:0]       req_waited;
  logic [7:0]       req_taken;
  logic [7:0]       req_refused;
  logic [7:0]       rsp_valid;
  logic [1:0][3:0]  rsp_tag;
  logic [1:0][3:0]  rsp_stamp;
  logic [1:0][15:0] rsp_decision;
  logic [7:0]       slice_lat_valid;
  logic [7:0][7:0]  slice_lat_cycles;

  logic [1:0]       lane_grant;
  logic [1:0][2:0]  lane_port;
  logic [1:0][11:0] lane_flow_hash;
  logic [1:0][15:0] lane_member_hash;
  logic [1:0][6:0]  lane_group;
  logic [1:0][3:0]  lane_tag;
  logic [1:0][3:0]  lane_stamp;
  logic [1:0]       lane_waited;
  logic [1:0]       engine_dec_valid;
  logic [1:0][2:0]  engine_dec_port;
  logic [1:0][3:0]  engine_dec_tag;
  logic [1:0][3:0]  engine_dec_stamp;
  logic [1:0][15:0] engine_dec_decision;
  logic [7:0]       bank_blocked;
  logic             scrub_valid;
  logic [10:0]      scrub_index;
  logic             scrub_grant;
  logic [1:0]       map_rd_en;
  logic [6:0]       map_rd_group0;
  logic [6:0]       map_rd_group1;
  logic [63:0]      map_rd_data0;
  logic [63:0]      map_rd_data1;
  logic             map_wr_en;
  logic [6:0]       map_wr_en_group;
  logic [63:0]      map_wr_en_data;
  logic             map_wr_req   = 1'b0;
  logic [6:0]       map_wr_group = '0;
  logic [63:0]      map_wr_data  = '0;
  logic             map_wr_done;
  logic [1:0]       ev_conflicts;
  logic             ev_map_forced;
  logic [1:0][57:0] read_word;
  logic [1:0]       mid_valid;
  logic [1:0][11:0] mid_index;
  logic [1:0]       late_valid;
  logic [1:0][10:0] late_index;
  logic [1:0][28:0] late_written;
  logic [1:0]       late_written_ok;
  logic [1:0][28:0] late_other;
  logic [1:0]       wb_valid;
  logic [1:0][10:0] wb_index;
  logic [1:0][63:0] wb_data;
  logic [1:0][57:0] wb_previous;
  logic [1:0]       engine_repick;
  logic [1:0]       engine_parity_error;

  lad_timer u_timer (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tick_cycles (16'd63),
    .now         (timer_now)
  );

  for (genvar port = 0; port < 8; port++) begin : g_slice
    lad_port_slice u_slice (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .enable           (init_done),
      .lkup_slot        (lkup_slot[port]),
      .lkup_ready       (lkup_ready[port]),
      .lkup_valid       (lkup_valid[port]),
      .lkup_flow_hash   (lkup_flow_hash[port]),
      .lkup_member_hash (lkup_member_hash[port]),
      .lkup_group       (lkup_group[port]),
      .lkup_tag         (lkup_tag[port]),
      .dec_valid        (dec_valid[port]),
      .dec_tag          (dec_tag[port]),
      .dec_decision     (dec_decision[port]),
      .slot_ahead       (slot_ahead[port]),
      .req_valid        (req_valid[port]),
      .req_flow_hash    (req_flow_hash[port]),
      .req_member_hash  (req_member_hash[port]),
      .req_group        (req_group[port]),
      .req_tag          (req_tag[port]),
      .req_stamp        (req_stamp[port]),
      .req_waited       (req_waited[port]),
      .req_taken        (req_taken[port]),
      .req_refused      (req_refused[port]),
      .rsp_valid        (rsp_valid[port]),
      .rsp_tag          (rsp_tag[port % 2]),
      .rsp_stamp        (rsp_stamp[port % 2]),
      .rsp_decision     (rsp_decision[port % 2]),
      .lat_valid        (slice_lat_valid[port]),
      .lat_cycles       (slice_lat_cycles[port])
    );
  end

  lad_lookup_xbar u_xbar (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .enable           (init_done),
    .slot_ahead       (slot_ahead),
    .req_valid        (req_valid),
    .req_flow_hash    (req_flow_hash),
    .req_member_hash  (req_member_hash),
    .req_group        (req_group),
    .req_tag          (req_tag),
    .req_stamp        (req_stamp),
    .req_waited       (req_waited),
    .req_taken        (req_taken),
    .req_refused      (req_refused),
    .rsp_valid        (rsp_valid),
    .rsp_tag          (rsp_tag),
    .rsp_stamp        (rsp_stamp),
    .rsp_decision     (rsp_decision),
    .lane_grant       (lane_grant),
    .lane_port        (lane_port),
    .lane_flow_hash   (lane_flow_hash),
    .lane_member_hash (lane_member_hash),
    .lane_group       (lane_group),
    .lane_tag         (lane_tag),
    .lane_stamp       (lane_stamp),
    .lane_waited      (lane_waited),
    .dec_valid        (engine_dec_valid),
    .dec_port         (engine_dec_port),
    .dec_tag          (engine_dec_tag),
    .dec_stamp        (engine_dec_stamp),
    .dec_decision     (engine_dec_decision),
    .bank_blocked     (bank_blocked),
    .scrub_valid      (scrub_valid),
    .scrub_index      (scrub_index),
    .scrub_grant      (scrub_grant),
    .map_rd_en        (map_rd_en),
    .map_rd_group0    (map_rd_group0),
    .map_rd_group1    (map_rd_group1),
    .map_wr_en        (map_wr_en),
    .map_wr_en_group  (map_wr_en_group),
    .map_wr_en_data   (map_wr_en_data),
    .map_wr_req       (map_wr_req),
    .map_wr_group     (map_wr_group),
    .map_wr_data      (map_wr_data),
    .map_wr_done      (map_wr_done),
    .ev_conflicts     (ev_conflicts),
    .ev_map_forced    (ev_map_forced)
  );

  lad_flowlet_table u_table (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .init_done      (table_init_done),
    .gap            (16'd16),
    .gap_long       (16'd256),
    .now            (timer_now),
    .lane_grant     (lane_grant),
    .lane_flow_hash (lane_flow_hash),
    .scrub_valid    (scrub_valid),
    .scrub_index    (scrub_index),
    .scrub_grant    (scrub_grant),
    .bank_blocked   (bank_blocked),
    .read_word      (read_word),
    .late_valid     (late_valid),
    .late_index     (late_index),
    .wb_valid       (wb_valid),
    .wb_index       (wb_index),
    .wb_data        (wb_data)
  );

  lad_member_map u_map (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .init_done  (map_init_done),
    .rd_en      (map_rd_en),
    .rd_group0  (map_rd_group0),
    .rd_group1  (map_rd_group1),
    .rd_data0   (map_rd_data0),
    .rd_data1   (map_rd_data1),
    .wr_en      (map_wr_en),
    .wr_group   (map_wr_en_group),
    .wr_data    (map_wr_en_data)
  );

  assign init_done = table_init_done & map_init_done;

  for (genvar lane = 0; lane < 2; lane++) begin : g_engine
    lad_flowlet_engine u_engine (
      .core_clk              (core_clk),
      .core_rst_n            (core_rst_n),
      .gap                   (16'd16),
      .gap_long              (16'd256),
      .now                   (timer_now),
      .req_grant             (lane_grant[lane]),
      .req_port              (lane_port[lane]),
      .req_flow_hash         (lane_flow_hash[lane]),
      .req_member_hash       (lane_member_hash[lane]),
      .req_group             (lane_group[lane]),
      .req_tag               (lane_tag[lane]),
      .req_stamp             (lane_stamp[lane]),
      .req_waited            (lane_waited[lane]),
      .table_word            (read_word[lane]),
      .map_word              (lane == 0 ? map_rd_data0 : map_rd_data1),
      .lanes_mid_valid       (mid_valid),
      .lanes_mid_index       (mid_index),
      .lanes_late_valid      (late_valid),
      .lanes_late_index      (late_index),
      .lanes_late_written    (late_written),
      .lanes_late_written_ok (late_written_ok),
      .lanes_late_other      (late_other),
      .lanes_wb_data         (wb_data),
      .lanes_wb_previous     (wb_previous),
      .mid_valid             (mid_valid[lane]),
      .mid_index             (mid_index[lane]),
      .late_valid            (late_valid[lane]),
      .late_index            (late_index[lane]),
      .late_written          (late_written[lane]),
      .late_written_ok       (late_written_ok[lane]),
      .late_other            (late_other[lane]),
      .wb_valid              (wb_valid[lane]),
      .wb_index              (wb_index[lane]),
      .wb_data               (wb_data[lane]),
      .wb_previous           (wb_previous[lane]),
      .dec_valid             (engine_dec_valid[lane]),
      .dec_port              (engine_dec_port[lane]),
      .dec_tag               (engine_dec_tag[lane]),
      .dec_stamp             (engine_dec_stamp[lane]),
      .dec_decision          (engine_dec_decision[lane]),
      .ev_repick             (engine_repick[lane]),
      .ev_parity_error       (engine_parity_error[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Partitions offering a request in every slot
  // --------------------------------------------------------------------------

  // In the first run port p offers a request in every slot, uses bank p
  // only and steps through WORDS words, so the two lanes never meet on a bank
  // and no word repeats within 16 requests. In the second run ports 0 and 2,
  // 4 and 6, 1 and 3, and 5 and 7 share words of banks 0, 4, 1 and 5, the
  // first port of each pair on entry 0 and the second on entry 1. Each port
  // then has a request every 7.875 cycles, as at line rate, and moves to the
  // next word after PAIR_RUN requests. The rounds after that put the two
  // ports of a pair on one entry, each pair on its own bank, and go through
  // all 28 pairs of ports in seven rounds of four pairs. Both ports of a pair
  // move to the next word after ENTRY_RUN requests, where one of them picks
  // and the other keeps its pick.
  logic [63:0] group_word;
  int          sent      [8] = '{default: 0};
  int          decided   [8] = '{default: 0};
  int          first     [8] = '{default: 0};
  int          arrived   [8] = '{default: 0};
  int          credit    [8] = '{default: 0};
  bit          offering      = 1'b0;
  bit          pairs         = 1'b0;
  bit          entries       = 1'b0;
  int          partner   [8];
  int          entry_bank[8];
  bit          entry_bit [8];
  int          entry_word[8];

  localparam int PAIR_BANK [8] = '{0, 1, 0, 1, 4, 5, 4, 5};
  localparam bit PAIR_ENTRY[8] = '{0, 0, 1, 1, 0, 0, 1, 1};

  function automatic logic [11:0] request_index(input int port, input int number);
    if (entries) return {entry_bit[port], 8'((number - first[port]) / ENTRY_RUN + entry_word[port]), 3'(entry_bank[port])};
    if (pairs) return {PAIR_ENTRY[port], 8'((number - first[port]) / PAIR_RUN + 128), 3'(PAIR_BANK[port])};
    return 12'(port) | 12'(((number - first[port]) % WORDS + 64) << 3);
  endfunction

  function automatic logic [15:0] request_hash(input int port, input int number);
    if (entries) return 16'(number * 40503 + port * 16'h0F0F);
    return 16'((number % WORDS) * 16'h1111 + port * 16'h0F0F);
  endfunction

  for (genvar port = 0; port < 8; port++) begin : g_offer
    always @(posedge core_clk) begin
      if (core_rst_n && lkup_valid[port] && lkup_slot[port] && lkup_ready[port]) sent[port] <= sent[port] + 1;
      if (offering && (pairs || entries)) begin
        credit[port]  <= credit[port] + 8 >= 63 ? credit[port] + 8 - 63 : credit[port] + 8;
        arrived[port] <= credit[port] + 8 >= 63 ? arrived[port] + 1 : arrived[port];
      end
      if (!core_rst_n || !offering) begin
        lkup_valid[port] <= 1'b0;
      end else begin
        lkup_valid[port]       <= !(pairs || entries) || ((lkup_valid[port] && lkup_slot[port] && lkup_ready[port]) ? sent[port] + 1 : sent[port]) < arrived[port];
        lkup_flow_hash[port]   <= request_index(port, (lkup_valid[port] && lkup_slot[port] && lkup_ready[port]) ? sent[port] + 1 : sent[port]);
        lkup_member_hash[port] <= request_hash(port, (lkup_valid[port] && lkup_slot[port] && lkup_ready[port]) ? sent[port] + 1 : sent[port]);
        lkup_group[port]       <= 7'(GROUP);
        lkup_tag[port]         <= 4'((lkup_valid[port] && lkup_slot[port] && lkup_ready[port]) ? sent[port] + 1 : sent[port]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int     passed = 0;
  int     failed = 0;
  longint cycle  = 0;
  bit     measuring = 1'b0;
  int     window_decisions = 0;
  int     window_conflicts = 0;
  int     latency_max = 0;
  int     wrong_decisions = 0;
  int     wrong_order = 0;
  int     seen_member[8][WORDS];
  int     merges_near = 0;
  int     merges_far  = 0;
  int     backlog_max = 0;

  // Sequential reference, every granted lookup applied in grant order
  bit          model_valid  [4096] = '{default: 1'b0};
  logic [2:0]  model_member [4096] = '{default: 3'd0};
  logic [6:0]  model_group  [4096] = '{default: 7'd0};
  longint      model_touched[4096] = '{default: 0};
  longint      last_grant   [4096] = '{default: -100};
  int          last_port    [4096] = '{default: -1};
  logic [20:0] expected     [8][$];
  int          reference_checked = 0;
  int          reference_wrong   = 0;
  int          reference_unclear = 0;
  int          apart_one   = 0;
  int          apart_two   = 0;
  int          apart_three = 0;
  int          apart_one_total = 0;
  int          apart_two_total = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  function automatic int pick(input logic [7:0] live, input logic [15:0] member_hash);
    int ones;
    int rank;
    ones = 0;
    for (int member = 0; member < 8; member++) ones += int'(live[member]);
    if (ones == 0) return -1;
    rank = int'((32'(member_hash) * 32'(ones)) >> 16);
    for (int member = 0; member < 8; member++) begin
      if (live[member]) begin
        if (rank == 0) return member;
        rank--;
      end
    end
    return -1;
  endfunction

  // Grants in cycle 2, lane 0 before lane 1. The entry is kept while it is
  // valid, of the request's group, not expired and its member live, and is
  // picked anew otherwise. An age between 15 and 18 ticks can go either way
  // with the timer phase, so such a lookup is counted as unclear.
  task automatic apply_grants();
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_grant[lane] === 1'b1) begin
        int          index;
        longint      age;
        bit          expired;
        bit          unclear;
        bit          keep;
        bit          foreign;
        int          member;
        logic [7:0]  live;
        logic [15:0] decision;
        index   = int'(lane_flow_hash[lane]);
        age     = cycle - model_touched[index];
        for (int k = 0; k < 8; k++) live[k] = group_word[8*k+7];
        unclear = model_valid[index] && age >= (GAP - 1) * TICK && age <= (GAP + 2) * TICK;
        expired = age > (GAP + 2) * TICK;
        keep    = model_valid[index] && model_group[index] == lane_group[lane] && !expired
                  && live[model_member[index]];
        foreign = model_valid[index] && model_group[index] != lane_group[lane] && !expired;
        member  = keep ? int'(model_member[index]) : pick(live, lane_member_hash[lane]);
        decision = {lane_waited[lane], 2'b00, !keep, 2'b00, group_word[8*member+5 +: 2], 3'(member),
                    group_word[8*member +: 5]};
        expected[lane_port[lane]].push_back({unclear, lane_tag[lane], decision});
        if (keep) begin
          model_touched[index] = cycle;
        end else if (!foreign) begin
          model_valid[index]   = 1'b1;
          model_member[index]  = 3'(member);
          model_group[index]   = lane_group[lane];
          model_touched[index] = cycle;
        end

        // Distance to the partner's last grant on the entry
        if (entries && measuring && last_port[index] >= 0 && last_port[index] != int'(lane_port[lane])) begin
          apart_one   += int'(cycle - last_grant[index] == 1);
          apart_two   += int'(cycle - last_grant[index] == 2);
          apart_three += int'(cycle - last_grant[index] == 3);
        end
        last_grant[index] = cycle;
        last_port[index]  = int'(lane_port[lane]);
      end
    end
  endtask

  task automatic compare_decisions();
    for (int port = 0; port < 8; port++) begin
      if (dec_valid[port]) begin
        logic [20:0] want;
        if (expected[port].size() == 0) begin
          reference_wrong++;
          $display("port %0d decision 0x%04h without a grant", port, dec_decision[port]);
        end else begin
          want = expected[port].pop_front();
          if (want[20]) begin
            reference_unclear++;
          end else begin
            reference_checked++;
            if (want[19:16] != dec_tag[port] || want[15:0] != dec_decision[port]) begin
              reference_wrong++;
              if (reference_wrong <= 4) begin
                $display("port %0d tag %0d decision 0x%04h, reference tag %0d decision 0x%04h", port, dec_tag[port],
                         dec_decision[port], want[19:16], want[15:0]);
              end
            end
          end
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    cycle++;
    apply_grants();
    compare_decisions();
    if (measuring) begin
      window_conflicts += int'(ev_conflicts[0]) + int'(ev_conflicts[1]);
      merges_near += int'((g_engine[0].u_engine.s5_near_low | g_engine[0].u_engine.s5_near_high) != 2'b00)
                   + int'((g_engine[1].u_engine.s5_near_low | g_engine[1].u_engine.s5_near_high) != 2'b00);
      merges_far  += int'((g_engine[0].u_engine.s5_far_low | g_engine[0].u_engine.s5_far_high) != 2'b00)
                   + int'((g_engine[1].u_engine.s5_far_low | g_engine[1].u_engine.s5_far_high) != 2'b00);
    end
    for (int port = 0; port < 8; port++) begin
      if (measuring && (pairs || entries) && arrived[port] - decided[port] > backlog_max) backlog_max = arrived[port] - decided[port];
      if (slice_lat_valid[port] && int'(slice_lat_cycles[port]) > latency_max) latency_max = int'(slice_lat_cycles[port]);
      if (dec_valid[port] && !entries) begin
        int number;
        int word;
        int member;
        int expected;
        bit wrong;
        bit fresh;
        number = decided[port];
        word   = pairs ? (number - first[port]) / PAIR_RUN % WORDS : (number - first[port]) % WORDS;
        fresh  = pairs ? (number - first[port]) % PAIR_RUN == 0 : number - first[port] < WORDS;
        member = int'(dec_decision[port][7:5]);
        if (dec_tag[port] != 4'(number)) wrong_order++;
        expected = fresh ? pick(8'hFF, request_hash(port, number)) : seen_member[port][word];
        wrong    = member != expected || dec_decision[port][12] != fresh
                   || dec_decision[port][4:0] != 5'(member + 8) || dec_decision[port][9:8] != 2'd3
                   || dec_decision[port][15:13] != 3'b000 || dec_decision[port][11:10] != 2'b00;
        if (fresh) seen_member[port][word] = member;
        if (wrong) begin
          wrong_decisions++;
          if (wrong_decisions <= 4) begin
            $display("port %0d request %0d decision 0x%04h, expected member %0d with repick %0d", port,
                     number, dec_decision[port], expected, fresh);
          end
        end
        decided[port]++;
        if (measuring) window_decisions++;
      end else if (dec_valid[port]) begin
        if (dec_tag[port] != 4'(decided[port])) wrong_order++;
        decided[port]++;
        if (measuring) window_decisions++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin : main
    int waited;
    for (int member = 0; member < 8; member++) group_word[8*member +: 8] = {1'b1, 2'd3, 5'(member + 8)};
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;

    waited = 0;
    while (!init_done && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    check("initialization", init_done === 1'b1, $sformatf("init_done after %0d cycles", waited));

    // Member map word of the group
    map_wr_group = 7'(GROUP);
    map_wr_data  = group_word;
    map_wr_req   = 1'b1;
    waited = 0;
    while (map_wr_done !== 1'b1 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    map_wr_req = 1'b0;
    check("map write", waited < 200, $sformatf("map_wr_done after %0d cycles", waited));

    // Saturation, every port on its own bank, then two ports on each word,
    // then two ports on each entry
    for (int run = 0; run < 2 + ROUNDS; run++) begin
      string name;
      string served;
      bit    all_served;
      int    round;
      name  = run == 0 ? "" : "pairs: ";
      round = run - 2;
      for (int port = 0; port < 8; port++) begin
        first[port]   = sent[port];
        arrived[port] = sent[port];
        credit[port]  = 7 * port;
      end

      // Round-robin pairing of the eight ports
      if (run >= 2) begin
        name = "entries";
        for (int pair = 0; pair < 4; pair++) begin
          int one;
          int other;
          one   = pair == 0 ? 7 : (round + pair) % 7;
          other = pair == 0 ? round : (round - pair + 7) % 7;
          partner[one]    = other;
          partner[other]  = one;
          entry_bank[one] = (2 * pair + round) % 8;
          entry_bit[one]  = (pair + round) % 2;
          entry_word[one] = (16 + 100 * round) % 256;
          entry_bank[other] = entry_bank[one];
          entry_bit[other]  = entry_bit[one];
          entry_word[other] = entry_word[one];
        end
        for (int port = 0; port < 8; port++) begin
          if (port < partner[port]) name = $sformatf("%s %0d+%0d", name, port, partner[port]);
        end
        name = {name, ": "};
      end

      pairs             = run == 1;
      entries           = run >= 2;
      window_decisions  = 0;
      window_conflicts  = 0;
      latency_max       = 0;
      wrong_decisions   = 0;
      wrong_order       = 0;
      backlog_max       = 0;
      reference_checked = 0;
      reference_wrong   = 0;
      reference_unclear = 0;
      apart_one         = 0;
      apart_two         = 0;
      apart_three       = 0;
      offering          = 1'b1;
      repeat (200) @(negedge core_clk);
      measuring = 1'b1;
      repeat (run == 0 ? WINDOW : FRAMES * 63 / 8) @(negedge core_clk);
      measuring = 1'b0;
      offering  = 1'b0;
      repeat (100) @(negedge core_clk);

      if (run >= 2) begin
        served     = "";
        all_served = 1'b1;
        for (int port = 0; port < 8; port++) begin
          served = $sformatf("%s %0d/%0d", served, decided[port] - first[port], arrived[port] - first[port]);
          if (decided[port] != sent[port] || arrived[port] - sent[port] > 1 || sent[port] - first[port] < FRAMES) begin
            all_served = 1'b0;
          end
        end
        apart_one_total += apart_one;
        apart_two_total += apart_two;
        check({name, "line rate"}, window_decisions >= 8 * FRAMES - 16,
              $sformatf("%0d decisions in %0d cycles, %0d conflicts", window_decisions, FRAMES * 63 / 8,
                        window_conflicts));
        check({name, "backlog"}, backlog_max <= 3, $sformatf("at most %0d requests of a port undecided", backlog_max));
        check({name, "ports served"}, all_served, $sformatf("decided of arrived on ports 0 to 7:%s", served));
        check({name, "latency"}, latency_max > 0 && latency_max <= 8, $sformatf("longest latency %0d cycles", latency_max));
        check({name, "sequential reference"}, reference_wrong == 0 && reference_unclear == 0 && reference_checked > FRAMES,
              $sformatf("%0d compared, %0d wrong, %0d unclear; partner's grant on the entry 1, 2 and 3 cycles before in %0d, %0d and %0d",
                        reference_checked, reference_wrong, reference_unclear, apart_one, apart_two, apart_three));
        check({name, "order"}, wrong_order == 0, $sformatf("%0d decisions out of tag order", wrong_order));
        continue;
      end

      if (run == 0) begin
        check("two lookups a cycle", window_decisions >= 2 * WINDOW - 16,
              $sformatf("%0d decisions in %0d cycles", window_decisions, WINDOW));
      end else begin
        check("pairs: line rate", window_decisions >= 8 * FRAMES - 16,
              $sformatf("%0d decisions in %0d cycles", window_decisions, FRAMES * 63 / 8));
        check("pairs: other entry taken from a write-back", merges_near > 0 && merges_far > 0,
              $sformatf("%0d from one cycle before, %0d from two", merges_near, merges_far));
        check("pairs: backlog", backlog_max <= 3, $sformatf("at most %0d requests of a port undecided", backlog_max));
      end
      check({name, "no conflict"}, window_conflicts == 0, $sformatf("%0d conflicts", window_conflicts));
      check({name, "latency"}, latency_max > 0 && latency_max <= 8, $sformatf("longest latency %0d cycles", latency_max));
      check({name, "decisions"}, wrong_decisions == 0 && decided[0] - first[0] > WORDS,
            $sformatf("%0d wrong of %0d on port 0 and the others", wrong_decisions, decided[0] - first[0]));
      check({name, "order"}, wrong_order == 0, $sformatf("%0d decisions out of tag order", wrong_order));
      check({name, "sequential reference"}, reference_wrong == 0 && reference_unclear == 0 && reference_checked > WORDS,
            $sformatf("%0d compared, %0d wrong, %0d unclear", reference_checked, reference_wrong, reference_unclear));
      for (int port = 0; port < 8; port++) begin
        check($sformatf("%sport %0d served", name, port),
              decided[port] == sent[port] && sent[port] - first[port] >= (run == 0 ? WINDOW / 4 - 4 : FRAMES),
              $sformatf("%0d sent, %0d decided", sent[port] - first[port], decided[port] - first[port]));
      end
    end
    check("entries: grants on one entry one and two cycles apart", apart_one_total > 0 && apart_two_total > 0,
          $sformatf("%0d one cycle after the partner's, %0d two cycles after", apart_one_total, apart_two_total));
    $display("ENGINE DONE");
    $finish;
  end

  initial begin
    #(200000 * 1ns);
    $display("FAIL watchdog: no end after 200 us");
    $finish;
  end

endmodule
