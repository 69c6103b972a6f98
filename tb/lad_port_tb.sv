// ============================================================================
// lad_port_tb.sv : self-checking testbench of the port partition
// ============================================================================

module lad_port_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int AM_INTERVAL    = 64;
  localparam int DEFAULT_GROUP  = 7'h2A;
  localparam int WATCHDOG_LIMIT = 600000;
  localparam int SHOWN_ERRORS   = 20;

  localparam int SET_PARSE    = 0;
  localparam int SET_WORKLOAD = 1;
  localparam int SET_MIXED    = 2;
  localparam int SET_SHORT    = 3;
  localparam int SHORT_FRAMES = 32;

  // Register word offsets
  localparam logic [5:0] REG_CTRL           = 6'h00;
  localparam logic [5:0] REG_AM_INTERVAL    = 6'h01;
  localparam logic [5:0] REG_STATUS         = 6'h02;
  localparam logic [5:0] REG_LANE_MAP       = 6'h03;
  localparam logic [5:0] REG_FRAMES         = 6'h04;
  localparam logic [5:0] REG_ERROR_FRAMES   = 6'h05;
  localparam logic [5:0] REG_SPILLS         = 6'h06;
  localparam logic [5:0] REG_SPILL_DROPS    = 6'h07;
  localparam logic [5:0] REG_REALIGNS       = 6'h08;
  localparam logic [5:0] REG_HOLD_OVERFLOWS = 6'h09;
  localparam logic [5:0] REG_CREDIT_ERRORS  = 6'h0A;

  // Decision fields
  localparam int BIT_SPILL = 10;
  localparam int BIT_DROP  = 11;
  localparam int BIT_NONE  = 13;

  int unsigned cycle = 0;

  string test_name       = "workload";
  int    seed            = 1;
  int    port_number     = 0;
  int    eb_depth        = 8;
  int    marker_interval = AM_INTERVAL;
  real   core_period_ns  = 0.853333;
  real   core_rise_ns    = 0.0;

  // ==========================================================================
  // Clocks, resets and the partition
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  logic [3:0]       lane_clk;
  logic [3:0]       lane_rst_n;
  logic [3:0][65:0] lane_block;
  logic [3:0]       lane_valid;

  logic [127:0] eg_data;
  logic         eg_valid;
  logic         eg_ready = 1'b1;
  logic         eg_sop;
  logic         eg_eop;
  logic [3:0]   eg_empty;
  logic         eg_error;
  logic [15:0]  eg_decision;

  logic         sp_valid;
  logic [23:0]  sp_desc;
  logic         sp_credit = 1'b0;
  logic         sp_restart;

  logic         lkup_slot  = 1'b0;
  logic         lkup_ready = 1'b0;
  logic         lkup_valid;
  logic [11:0]  lkup_flow_hash;
  logic [15:0]  lkup_member_hash;
  logic [6:0]   lkup_group;
  logic [3:0]   lkup_tag;

  logic         dec_valid    = 1'b0;
  logic [3:0]   dec_tag      = '0;
  logic [15:0]  dec_decision = '0;

  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [7:0]   scan_out;

  // Core clock on an exact femtosecond schedule
  initial begin : core_clock
    longint period_fs;
    longint edge_fs;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_fs = longint'(core_period_ns * 1.0e6);
    edge_fs   = 0;
    forever begin
      edge_fs += period_fs / 2;
      #(real'(edge_fs - longint'($realtime / 1ns * 1.0e6)) / 1.0e6 * 1ns);
      core_clk     = 1'b1;
      core_rise_ns = $realtime / 1ns;
      edge_fs += period_fs - period_fs / 2;
      #(real'(edge_fs - longint'($realtime / 1ns * 1.0e6)) / 1.0e6 * 1ns);
      core_clk = 1'b0;
    end
  end

  lad_lane_source u_source (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .lane_block (lane_block),
    .lane_valid (lane_valid)
  );

  lad_port dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane0_clk        (lane_clk[0]),
    .lane0_rst_n      (lane_rst_n[0]),
    .lane0_block      (lane_block[0]),
    .lane0_valid      (lane_valid[0]),
    .lane1_clk        (lane_clk[1]),
    .lane1_rst_n      (lane_rst_n[1]),
    .lane1_block      (lane_block[1]),
    .lane1_valid      (lane_valid[1]),
    .lane2_clk        (lane_clk[2]),
    .lane2_rst_n      (lane_rst_n[2]),
    .lane2_block      (lane_block[2]),
    .lane2_valid      (lane_valid[2]),
    .lane3_clk        (lane_clk[3]),
    .lane3_rst_n      (lane_rst_n[3]),
    .lane3_block      (lane_block[3]),
    .lane3_valid      (lane_valid[3]),
    .eg_data          (eg_data),
    .eg_valid         (eg_valid),
    .eg_ready         (eg_ready),
    .eg_sop           (eg_sop),
    .eg_eop           (eg_eop),
    .eg_empty         (eg_empty),
    .eg_error         (eg_error),
    .eg_decision      (eg_decision),
    .sp_valid         (sp_valid),
    .sp_desc          (sp_desc),
    .sp_credit        (sp_credit),
    .sp_restart       (sp_restart),
    .lkup_slot        (lkup_slot),
    .lkup_ready       (lkup_ready),
    .lkup_valid       (lkup_valid),
    .lkup_flow_hash   (lkup_flow_hash),
    .lkup_member_hash (lkup_member_hash),
    .lkup_group       (lkup_group),
    .lkup_tag         (lkup_tag),
    .dec_valid        (dec_valid),
    .dec_tag          (dec_tag),
    .dec_decision     (dec_decision),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("RESULT errors %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Frame sets
  // ==========================================================================

  logic [7:0]  parse_bytes   [8192];
  logic [7:0]  workload_bytes[32768];
  logic [7:0]  mixed_bytes   [32768];
  logic [95:0] parse_index   [512];
  logic [95:0] workload_index[512];
  logic [95:0] mixed_index   [512];
  logic [7:0]  short_bytes   [8 * SHORT_FRAMES];
  logic [95:0] short_index   [SHORT_FRAMES];
  int          set_size[4];

  initial begin
    $readmemh("tests/cases/port_parse.bytes.hex", parse_bytes);
    $readmemh("tests/cases/port_parse.index.hex", parse_index);
    $readmemh("tests/cases/port_workload.bytes.hex", workload_bytes);
    $readmemh("tests/cases/port_workload.index.hex", workload_index);
    $readmemh("tests/cases/port_mixed.bytes.hex", mixed_bytes);
    $readmemh("tests/cases/port_mixed.index.hex", mixed_index);
    set_size[SET_PARSE]    = int'(parse_index[0]);
    set_size[SET_WORKLOAD] = int'(workload_index[0]);
    set_size[SET_MIXED]    = int'(mixed_index[0]);
    set_size[SET_SHORT]    = SHORT_FRAMES;
  end

  function automatic logic [95:0] index_word(input int set, input int frame);
    case (set)
      SET_PARSE:    return parse_index[frame + 1];
      SET_WORKLOAD: return workload_index[frame + 1];
      SET_SHORT:    return short_index[frame];
      default:      return mixed_index[frame + 1];
    endcase
  endfunction

  function automatic int frame_length(input int set, input int frame);
    logic [95:0] word = index_word(set, frame);
    return int'(word[71:56]);
  endfunction

  function automatic logic [7:0] frame_byte(input int set, input int frame, input int position);
    logic [95:0] word = index_word(set, frame);
    int          address = int'(word[95:72]) + position;
    case (set)
      SET_PARSE:    return parse_bytes[address];
      SET_WORKLOAD: return workload_bytes[address];
      SET_SHORT:    return short_bytes[address];
      default:      return mixed_bytes[address];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Short frames of one to seven bytes, made by the bench
  // --------------------------------------------------------------------------

  function automatic logic [31:0] crc32_of(input logic [7:0] key[40]);
    logic [31:0] value = '1;
    foreach (key[index]) begin
      value ^= {key[index], 24'h0};
      repeat (8) value = value[31] ? ({value[30:0], 1'b0} ^ 32'h04C1_1DB7) : {value[30:0], 1'b0};
    end
    return value;
  endfunction

  function automatic logic [15:0] crc16_of(input logic [7:0] key[40]);
    logic [15:0] value = '1;
    foreach (key[index]) begin
      value ^= {key[index], 8'h0};
      repeat (8) value = value[15] ? ({value[14:0], 1'b0} ^ 16'h1021) : {value[14:0], 1'b0};
    end
    return value;
  endfunction

  // Bytes 12 and 13 of a frame this short read as 0, so its EtherType is
  // 0 and its key holds the two MAC fields alone.
  task automatic make_short_set();
    logic [7:0] key[40];
    int         length;
    for (int frame = 0; frame < SHORT_FRAMES; frame++) begin
      length = 1 + frame % 7;
      foreach (key[index]) key[index] = 8'h00;
      for (int position = 0; position < 8; position++) begin
        short_bytes[8 * frame + position] = (position < length) ? 8'($urandom()) : 8'h00;
      end
      for (int position = 0; position < length; position++) key[2 + position] = short_bytes[8 * frame + position];
      short_index[frame] = {24'(8 * frame), 16'(length), crc32_of(key), crc16_of(key), 8'h00};
    end
  endtask

  // ==========================================================================
  // Frames sent, and loss windows
  // ==========================================================================

  // A window is opened around every planned disturbance. Frames and requests
  // that are in flight while it is open may be lost or cut; all others must
  // pass untouched.
  typedef struct {
    int set;
    int frame;
    bit damaged;
    bit exposed;
    bit stamped;
  } sent_t;

  sent_t sent[$];
  bit    window_open   = 1'b0;
  int    window_errors = 0;
  int    window_skips  = 0;
  int    next_frame    = 0;

  // Flow fields of every frame sent, {flow, member, group}
  bit    flows_sent[logic [34:0]];
  bit    check_flows   = 1'b0;

  // Until this cycle a frame that matches no frame sent is counted, not
  // failed. It covers a lane that slipped a block, up to the marker round
  // that shows it and the frames then still in the store.
  int    damage_until  = -1;
  int    damage_passed = 0;

  bit    traffic_on      = 1'b0;
  int    traffic_set     = SET_WORKLOAD;
  int    traffic_next    = 0;
  bit    damage_next     = 1'b0;
  bit    damage_by_start = 1'b0;

  // Frames that repeat in a set are told apart by their sequence number in
  // the last four bytes. The parser never reads them: they lie beyond byte
  // 63, or beyond the key of the workload set's IPv4 frames.
  task automatic queue_frame(input int set, input int frame, input bit damaged);
    logic [7:0] bytes[$];
    sent_t      entry;
    entry.set     = set;
    entry.frame   = frame;
    entry.damaged = damaged;
    entry.exposed = window_open;
    entry.stamped = (set == SET_WORKLOAD) || (frame_length(set, frame) >= 68);
    sent.push_back(entry);
    flows_sent[flow_fields(set, frame)] = 1'b1;
    for (int position = 0; position < frame_length(set, frame); position++) begin
      bytes.push_back(expected_byte(sent.size() - 1, position));
    end
    u_source.send_frame(bytes);
  endtask

  function automatic logic [34:0] flow_fields(input int set, input int frame);
    logic [95:0] word = index_word(set, frame);
    logic [6:0]  group = word[7] ? word[6:0] : 7'(DEFAULT_GROUP);
    return {word[35:24], word[23:8], group};
  endfunction

  function automatic logic [7:0] expected_byte(input int entry, input int position);
    int          length   = frame_length(sent[entry].set, sent[entry].frame);
    logic [31:0] number   = 32'(entry);
    if (sent[entry].stamped && position >= length - 4) return number[8*(length-1-position) +: 8];
    return frame_byte(sent[entry].set, sent[entry].frame, position);
  endfunction

  // ==========================================================================
  // Stand-in for the top: slots, requests and decisions
  // ==========================================================================

  typedef struct {
    int          tag;
    logic [15:0] decision;
    logic [11:0] flow;
    logic [15:0] member;
    logic [6:0]  group;
    int          transfer_cycle;
    int          due_cycle;
    bit          exposed;
    bit          egress_seen;
    bit          drop_seen;
    bit          descriptor_seen;
    int          egress_cycle;
    int          lowest_credit;
  } request_t;

  request_t requests[$];
  int       next_request   = 0;
  int       next_spill     = 0;
  int       next_due       = 0;
  int       last_due_cycle = 0;
  int       last_tag       = -1;
  int       decision_count = 0;
  bit       stale_pending  = 1'b0;
  int       stale_tag      = 0;

  // Decision mix, in parts per thousand
  int spill_rate     = 0;
  int none_rate      = 30;
  int conflict_rate  = 100;
  int not_ready_rate = 100;

  function automatic bit slot_of_port(input int unsigned at);
    int slot  = int'(at % 4);
    int frame = int'((at / 4) % 4);
    if (port_number % 2 == 0) return slot == port_number / 2;
    return ((slot - frame + 4) % 4) == (port_number - 1) / 2;
  endfunction

  function automatic logic [15:0] make_decision(input bit waited);
    logic [15:0] value;
    value = 16'($urandom());
    value[BIT_DROP] = 1'b0;
    value[15]       = waited;
    value[BIT_SPILL] = ($urandom_range(999) < spill_rate);
    value[BIT_NONE]  = ($urandom_range(999) < none_rate);
    if (value[BIT_NONE]) value[10:0] = '0;
    // Port and member carry a count, so that decisions in flight differ
    value[7:0] = value[BIT_NONE] ? 8'h00 : 8'(decision_count);
    if (!value[BIT_NONE] && value[7:0] == 8'h00) value[0] = 1'b1;
    decision_count++;
    return value;
  endfunction

  // ==========================================================================
  // Credit model of the packet buffer
  // ==========================================================================

  int credits          = 0;
  int credit_history[4] = '{default: 0};
  int credit_errors    = 0;
  int credit_and_spill = 0;
  int credit_policy    = 0;
  int credit_rate      = 0;

  // ==========================================================================
  // Bench counts, as the port's counters should show them
  // ==========================================================================

  int count_frames         = 0;
  int count_error_frames   = 0;
  int count_spills         = 0;
  int count_spill_drops    = 0;
  int count_realigns       = 0;
  int count_hold_overflows = 0;
  int received_frames      = 0;

  // Egress frame being received
  logic [7:0]  rx_bytes[$];
  logic [15:0] rx_decision;
  int          rx_request;
  bit          rx_open         = 1'b0;
  int          rx_first_cycle  = 0;

  // Egress figures
  int latency_lowest  = 1000;
  int latency_highest = 0;
  bit check_latency   = 1'b0;

  // Values sampled in the previous cycle
  bit          held_valid    = 1'b0;
  logic [151:0] held_beat    = '0;
  bit          held_request  = 1'b0;
  logic [38:0] held_fields   = '0;
  int          reset_cycles  = 0;
  int          since_release = 1000;
  logic [2:0]  reg_history   = '0;
  logic [31:0] reg_read_data = '0;
  bit          reg_read_done = 1'b0;
  int          restart_high  = 0;
  int          restart_after = -1;

  // ==========================================================================
  // Per-cycle monitor and drivers
  // ==========================================================================

  always @(posedge core_clk) begin
    logic [151:0] beat;
    bit           transfer;
    int           due;
    request_t     request;

    cycle <= cycle + 1;

    // Reset state as the top sees it
    if (!core_rst_n) begin
      reset_cycles++;
      since_release = 0;
    end else begin
      since_release++;
    end

    // ------------------------------------------------------------------------
    // Outputs while the core is in reset
    // ------------------------------------------------------------------------

    if (!core_rst_n && reset_cycles > 1) begin
      if (eg_valid)    fail("eg_valid during core reset");
      if (sp_valid)    fail("sp_valid during core reset");
      if (!sp_restart) fail("sp_restart low during core reset");
    end
    if (!core_rst_n) begin
      rx_open    = 1'b0;
      held_valid = 1'b0;
      held_request = 1'b0;
      rx_bytes.delete();
    end

    // sp_restart after the release
    if (core_rst_n && since_release < 40) begin
      if (sp_restart) restart_high = since_release;
      else if (restart_after < 0 && since_release > 1) begin
        restart_after = restart_high;
        if (restart_high < 5 || restart_high > 12) begin
          fail($sformatf("sp_restart fell %0d cycles after the reset ended, expected 4 after the core leaves reset", restart_high));
        end
      end
    end
    if (!core_rst_n) restart_after = -1;

    // ------------------------------------------------------------------------
    // Lookup requests
    // ------------------------------------------------------------------------

    if (core_rst_n) begin
      if (held_request && lkup_valid !== 1'b1) fail("lkup_valid fell before its transfer");
      if (held_request && lkup_valid && {lkup_flow_hash, lkup_member_hash, lkup_group, lkup_tag} != held_fields) begin
        fail("lookup request changed before its transfer");
      end
      transfer     = lkup_slot && lkup_ready && lkup_valid;
      held_request = lkup_valid && !transfer;
      held_fields  = {lkup_flow_hash, lkup_member_hash, lkup_group, lkup_tag};

      if (transfer) begin
        request.tag             = int'(lkup_tag);
        request.flow            = lkup_flow_hash;
        request.member          = lkup_member_hash;
        request.group           = lkup_group;
        request.transfer_cycle  = int'(cycle);
        request.exposed         = window_open;
        request.egress_seen     = 1'b0;
        request.drop_seen       = 1'b0;
        request.descriptor_seen = 1'b0;
        request.egress_cycle    = 0;
        request.lowest_credit   = 99;

        // Tags count up. Inside a window a realignment restarts them and
        // frames cut before their lookup may leave gaps.
        if (last_tag < 0) begin
          if (lkup_tag != 4'd0) fail($sformatf("first tag after reset is %0d", lkup_tag));
        end else if (int'(lkup_tag) != (last_tag + 1) % 16 && !window_open) begin
          fail($sformatf("tag %0d follows tag %0d", lkup_tag, last_tag));
        end
        last_tag = int'(lkup_tag);

        if (check_flows && !window_open && !flows_sent.exists({lkup_flow_hash, lkup_member_hash, lkup_group})) begin
          fail($sformatf("lookup of flow %h member %h group %h, which no frame sent carries",
                         lkup_flow_hash, lkup_member_hash, lkup_group));
        end

        // Decision 7 cycles after the transfer, 4 more for each conflict
        due = request.transfer_cycle + 7;
        while ($urandom_range(999) < conflict_rate && due < request.transfer_cycle + 20) due += 4;
        while (due <= last_due_cycle) due += 4;
        last_due_cycle   = due;
        request.due_cycle = due;
        request.decision  = make_decision(due > request.transfer_cycle + 7);
        requests.push_back(request);
      end
    end else begin
      held_request = 1'b0;
    end

    // Drive the decision due in the cycle that starts now
    dec_valid <= 1'b0;
    if (next_due < requests.size() && requests[next_due].due_cycle == int'(cycle) + 1 && core_rst_n) begin
      dec_valid    <= 1'b1;
      dec_tag      <= 4'(requests[next_due].tag);
      dec_decision <= requests[next_due].decision;
      requests[next_due].lowest_credit = credit_lowest();
      next_due++;
    end else if (stale_pending) begin
      dec_valid     <= 1'b1;
      dec_tag       <= 4'(stale_tag);
      dec_decision  <= 16'h1234;
      stale_pending  = 1'b0;
    end
    if (!core_rst_n) next_due = requests.size();

    // Slot of this port, and the top's readiness
    lkup_slot  <= slot_of_port(cycle + 1) && core_rst_n;
    lkup_ready <= slot_of_port(cycle + 1) && core_rst_n && ($urandom_range(999) >= not_ready_rate);

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    beat = {eg_data, eg_sop, eg_eop, eg_empty, eg_error, eg_decision, eg_valid};
    if (core_rst_n && held_valid && beat != held_beat) fail("egress beat changed before it was taken");
    if (core_rst_n && eg_valid) begin
      if (!eg_eop && (eg_empty != 4'd0 || eg_error)) fail("empty or error set on a beat that is not last");
      if (!eg_sop && eg_decision != 16'h0000) fail("decision set on a beat that is not first");
      if (eg_ready) egress_beat();
    end
    held_valid = core_rst_n && eg_valid && !eg_ready;
    held_beat  = beat;

    // ------------------------------------------------------------------------
    // Spill descriptors and credits
    // ------------------------------------------------------------------------

    if (!core_rst_n || sp_restart) begin
      if (core_rst_n && sp_valid) fail("descriptor during sp_restart");
      credits = 0;
    end else begin
      if (sp_valid) descriptor();
      case ({sp_valid, sp_credit})
        2'b10: begin
          if (credits == 0) fail("descriptor sent without credit");
          credits--;
        end
        2'b01: begin
          if (credits == 31) credit_errors++;
          else credits++;
        end
        2'b11: credit_and_spill++;
        default: ;
      endcase
    end
    credit_history = '{credits, credit_history[0], credit_history[1], credit_history[2]};
    spill_sweep();
    credit_drive();

    // ------------------------------------------------------------------------
    // Register bus: ack exactly two cycles after the access
    // ------------------------------------------------------------------------

    if (core_rst_n) begin
      if (reg_ack !== reg_history[1]) fail($sformatf("reg_ack %b where %b was due", reg_ack, reg_history[1]));
      if (!reg_ack && reg_rdata != 32'h0) fail("reg_rdata not 0 without reg_ack");
      if (reg_ack) begin
        reg_read_data = reg_rdata;
        reg_read_done = 1'b1;
      end
      reg_history = {reg_history[1:0], reg_valid};
    end else begin
      reg_history = '0;
    end

    // Watchdog
    if (cycle > WATCHDOG_LIMIT) begin
      fail("watchdog: the run did not end");
      finish_run();
    end
  end

  function automatic int credit_lowest();
    int lowest = credits;
    foreach (credit_history[index]) if (credit_history[index] < lowest) lowest = credit_history[index];
    return lowest;
  endfunction

  // Credit return of the packet buffer
  function automatic void credit_drive();
    case (credit_policy)
      1: sp_credit <= ($urandom_range(999) < credit_rate);
      2: sp_credit <= 1'b1;
      default: sp_credit <= 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Egress scoreboard
  // ==========================================================================

  function automatic void egress_beat();
    int valid_bytes;

    if (eg_sop) begin
      if (rx_open) fail("sop inside a frame");
      rx_open        = 1'b1;
      rx_first_cycle = int'(cycle);
      rx_decision    = eg_decision;
      rx_bytes.delete();
      link_decision();
    end else if (!rx_open) begin
      fail("beat outside a frame");
      return;
    end

    valid_bytes = eg_eop ? 16 - int'(eg_empty) : 16;
    for (int index = 0; index < valid_bytes; index++) rx_bytes.push_back(eg_data[8*index +: 8]);

    if (eg_eop) begin
      rx_open = 1'b0;
      count_frames++;
      if (eg_error) count_error_frames++;
      match_frame(eg_error);
    end
  endfunction

  // The decision on a first beat names the request that it answered
  function automatic void link_decision();
    logic [15:0] wanted = rx_decision & ~(16'h1 << BIT_DROP);
    int          found  = -1;
    for (int index = next_request; index < requests.size() && index < next_request + 256; index++) begin
      if (index < next_due && requests[index].decision == wanted) begin
        found = index;
        break;
      end
    end
    rx_request = found;
    if (found < 0) begin
      fail($sformatf("egress decision %h answers no request", rx_decision));
      return;
    end
    for (int index = next_request; index < found; index++) begin
      if (!requests[index].exposed) fail($sformatf("decision of tag %0d never reached egress", requests[index].tag));
    end
    next_request = found + 1;

    requests[found].egress_seen  = 1'b1;
    requests[found].egress_cycle = int'(cycle);
    requests[found].drop_seen    = rx_decision[BIT_DROP];
    if (rx_decision[BIT_DROP]) begin
      count_spill_drops++;
      if (!requests[found].decision[BIT_SPILL]) fail("drop flag on a frame that is not spilled");
      else if (requests[found].descriptor_seen) fail("drop flag on a frame that sent its descriptor");
      else if (requests[found].lowest_credit > 0) fail($sformatf("drop flag with %0d credits held", requests[found].lowest_credit));
    end

    // Latency from the transfer to the first beat on egress
    if (!window_open) begin
      int latency = rx_first_cycle - requests[found].transfer_cycle;
      int waited  = requests[found].due_cycle - requests[found].transfer_cycle - 7;
      if (latency - waited < latency_lowest) latency_lowest = latency - waited;
      if (latency - waited > latency_highest) latency_highest = latency - waited;
      if (check_latency && latency != 8 + waited) begin
        fail($sformatf("first beat %0d cycles after the transfer, expected %0d", latency, 8 + waited));
      end
    end
  endfunction

  function automatic bit bytes_match(input int entry, input int count);
    if (count > rx_bytes.size()) return 1'b0;
    if (count > frame_length(sent[entry].set, sent[entry].frame)) return 1'b0;
    for (int position = 0; position < count; position++) begin
      if (rx_bytes[position] != expected_byte(entry, position)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A good frame must equal the next frame sent. A cut frame keeps every
  // beat before its last, so it is matched on those.
  function automatic void match_frame(input bit cut);
    int          found = -1;
    int          checked;
    logic [95:0] word;
    int          group;

    checked = cut ? ((rx_bytes.size() - 1) / 16) * 16 : rx_bytes.size();
    for (int entry = next_frame; entry < sent.size(); entry++) begin
      if (bytes_match(entry, checked)
          && (cut || rx_bytes.size() == frame_length(sent[entry].set, sent[entry].frame))) begin
        found = entry;
        break;
      end
    end
    if (found < 0 && int'(cycle) < damage_until) begin
      damage_passed++;
      return;
    end
    if (found < 0) begin
      fail($sformatf("egress frame of %0d bytes%s matches no frame sent", rx_bytes.size(), cut ? " with error" : ""));
      return;
    end

    for (int entry = next_frame; entry < found; entry++) begin
      window_skips++;
      if (!sent[entry].exposed) fail($sformatf("frame %0d was lost", entry));
    end
    next_frame = found + 1;
    received_frames++;

    if (cut) begin
      window_errors++;
      if (!sent[found].exposed && !sent[found].damaged) fail($sformatf("frame %0d ended with error", found));
      return;
    end
    if (sent[found].damaged) fail($sformatf("damaged frame %0d ended without error", found));

    // Request fields against the model
    if (rx_request >= 0) begin
      word  = index_word(sent[found].set, sent[found].frame);
      group = word[7] ? int'(word[6:0]) : DEFAULT_GROUP;
      if (requests[rx_request].flow != word[35:24] || requests[rx_request].member != word[23:8]
          || int'(requests[rx_request].group) != group) begin
        fail($sformatf("frame %0d request %h %h %h, model %h %h %h", found,
                       requests[rx_request].flow, requests[rx_request].member, requests[rx_request].group,
                       word[35:24], word[23:8], group));
      end
    end
  endfunction

  // ==========================================================================
  // Spill scoreboard
  // ==========================================================================

  function automatic void descriptor();
    int found = -1;
    count_spills++;
    for (int index = next_spill; index < next_due; index++) begin
      if (requests[index].decision[BIT_SPILL]
          && sp_desc == {4'(requests[index].tag), requests[index].flow, 3'b000, requests[index].decision[4:0]}) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("descriptor %h answers no spilled decision", sp_desc));
      return;
    end
    for (int index = next_spill; index < found; index++) begin
      if (requests[index].decision[BIT_SPILL] && !requests[index].exposed && !requests[index].drop_seen) begin
        fail($sformatf("spilled frame of tag %0d sent no descriptor", requests[index].tag));
      end
    end
    next_spill = found + 1;
    if (requests[found].drop_seen) fail("descriptor for a dropped frame");
    requests[found].descriptor_seen = 1'b1;
  endfunction

  // A spilled frame that left without drop must have sent its descriptor.
  // A frame may find the count at 0 any time from its decision to its first
  // beat, so the lowest count over that time is kept.
  function automatic void spill_sweep();
    for (int index = next_spill; index < next_due && index < next_spill + 256; index++) begin
      if (requests[index].decision[BIT_SPILL] && !requests[index].egress_seen && credits < requests[index].lowest_credit) begin
        requests[index].lowest_credit = credits;
      end
      if (requests[index].decision[BIT_SPILL] && requests[index].egress_seen && !requests[index].drop_seen
          && !requests[index].descriptor_seen && int'(cycle) > requests[index].egress_cycle + 32) begin
        fail($sformatf("spilled frame of tag %0d left without descriptor or drop", requests[index].tag));
        requests[index].descriptor_seen = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // A damaged frame waits for an empty queue, so that it is the next to start.
  // A frame cut by a start block is cut after a whole number of beats and is
  // followed by a short frame, whose start and terminate blocks then meet in
  // one decoder cycle when the cut falls on an even PCS lane.
  always @(posedge core_clk) begin
    if (traffic_on && u_source.frames_waiting() < 3) begin
      if (damage_next && u_source.frames_waiting() == 0) begin
        if (damage_by_start) begin
          u_source.corrupt_next_frame(2, 2 + 2 * $urandom_range(2));
          queue_frame(traffic_set, traffic_next, 1'b1);
          queue_frame(SET_SHORT, $urandom_range(SHORT_FRAMES - 1), 1'b0);
        end else begin
          u_source.corrupt_next_frame($urandom_range(1), 2 + $urandom_range(3));
          queue_frame(traffic_set, traffic_next, 1'b1);
        end
        traffic_next = (traffic_next + 1) % set_size[traffic_set];
        damage_next  = 1'b0;
      end else if (!damage_next) begin
        queue_frame(traffic_set, traffic_next, 1'b0);
        traffic_next = (traffic_next + 1) % set_size[traffic_set];
      end
    end
  end

  // ==========================================================================
  // Register bus
  // ==========================================================================

  // One access, presented in the current cycle. Bench signals change at
  // falling edges, so that no rising edge sees them change.
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge core_clk);
    reg_valid     = 1'b1;
    reg_write     = write;
    reg_addr      = address;
    reg_wdata     = data;
    reg_read_done = 1'b0;
    @(negedge core_clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
    repeat (2) @(posedge core_clk);
    #1ps;
    if (!reg_read_done) fail($sformatf("no reg_ack for offset %h", address));
    read_data = reg_read_data;
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [5:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // Counters against the bench's counts, then cleared by a write
  task automatic check_counters(input string when);
    logic [31:0] value;
    int          expected[11];
    string       names[11];
    expected[REG_FRAMES]         = count_frames;
    expected[REG_ERROR_FRAMES]   = count_error_frames;
    expected[REG_SPILLS]         = count_spills;
    expected[REG_SPILL_DROPS]    = count_spill_drops;
    expected[REG_REALIGNS]       = count_realigns;
    expected[REG_HOLD_OVERFLOWS] = count_hold_overflows;
    expected[REG_CREDIT_ERRORS]  = credit_errors;
    names[REG_FRAMES]            = "FRAMES";
    names[REG_ERROR_FRAMES]      = "ERROR_FRAMES";
    names[REG_SPILLS]            = "SPILLS";
    names[REG_SPILL_DROPS]       = "SPILL_DROPS";
    names[REG_REALIGNS]          = "REALIGNS";
    names[REG_HOLD_OVERFLOWS]    = "HOLD_OVERFLOWS";
    names[REG_CREDIT_ERRORS]     = "CREDIT_ERRORS";
    for (int address = REG_FRAMES; address <= REG_CREDIT_ERRORS; address++) begin
      reg_read_word(6'(address), value);
      $display("RESULT %s %s %0d", when, names[address], value);
      if (value != 32'(expected[address])) begin
        fail($sformatf("%s %s reads %0d, expected %0d", when, names[address], value, expected[address]));
      end
      reg_write_word(6'(address), 32'h5A5A_0001);
      reg_read_word(6'(address), value);
      if (value != 32'h0) fail($sformatf("%s not cleared by a write", names[address]));
    end
    clear_counts();
  endtask

  function automatic void clear_counts();
    count_frames         = 0;
    count_error_frames   = 0;
    count_spills         = 0;
    count_spill_drops    = 0;
    count_realigns       = 0;
    count_hold_overflows = 0;
    credit_errors        = 0;
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Poll STATUS until the port is aligned
  task automatic wait_aligned(input int limit, input string when);
    logic [31:0] status;
    int          waited = 0;
    forever begin
      reg_read_word(REG_STATUS, status);
      if (status[8]) break;
      wait_cycles(40);
      waited += 44;
      if (waited > limit) begin
        fail($sformatf("port not aligned %0d cycles %s (STATUS %h)", waited, when, status));
        finish_run();
      end
    end
    if (status[7:0] != 8'hFF) fail($sformatf("aligned with STATUS %h", status));
  endtask

  // Poll STATUS until the planned loss of alignment is seen
  task automatic wait_unaligned(input int limit, input string when);
    logic [31:0] status;
    int          waited = 0;
    forever begin
      reg_read_word(REG_STATUS, status);
      if (!status[8]) break;
      wait_cycles(10);
      waited += 14;
      if (waited > limit) begin
        fail($sformatf("port still aligned %0d cycles %s", waited, when));
        break;
      end
    end
  endtask

  task automatic open_window();
    window_open = 1'b1;
    for (int entry = next_frame; entry < sent.size(); entry++) sent[entry].exposed = 1'b1;
    for (int index = next_request; index < requests.size(); index++) requests[index].exposed = 1'b1;
  endtask

  // Close the window once the port is aligned and traffic has flowed again,
  // then ask for frames sent after it to come out
  task automatic close_window(input string when);
    int received;
    wait_unaligned(4000, when);
    wait_aligned(20000, when);
    wait_cycles(800);
    window_open = 1'b0;
    if (traffic_on) begin
      received = received_frames;
      wait_cycles(400);
      if (received_frames == received) fail($sformatf("no frame left the port in 400 cycles %s", when));
    end
  endtask

  // Let every frame sent leave, then check that none is missing
  task automatic drain(input string when);
    int waited = 0;
    traffic_on = 1'b0;
    while ((u_source.frames_waiting() > 0 || u_source.frames_started != u_source.frames_ended) && waited < 20000) begin
      wait_cycles(10);
      waited += 10;
    end
    wait_cycles(400);
    if (next_frame != sent.size()) begin
      for (int entry = next_frame; entry < sent.size(); entry++) begin
        if (!sent[entry].exposed) fail($sformatf("%s: frame %0d never left", when, entry));
      end
      next_frame = sent.size();
    end
  endtask

  // Core reset of a given length, lanes running
  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n   = 1'b0;
    reset_cycles = 0;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    last_tag   = -1;
  endtask

  // Settings after a core reset, from the first cycle in which the port is
  // out of reset: two edges after the release, as the top's own synchronizer
  task automatic configure(input bit check_reset_values);
    logic [31:0] value;
    repeat (2) @(posedge core_clk);
    reg_read_word(REG_AM_INTERVAL, value);
    if (check_reset_values && value != 32'd16384) fail($sformatf("AM_INTERVAL after reset %h", value));
    reg_write_word(REG_AM_INTERVAL, marker_interval);
    reg_read_word(REG_CTRL, value);
    if (check_reset_values && value != 32'h0) fail($sformatf("CTRL after reset %h", value));
    reg_write_word(REG_CTRL, DEFAULT_GROUP);
  endtask

  task automatic start_port();
    core_rst_n = 1'b0;
    wait_cycles(40);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    configure(1'b1);
    watch_first_lock(20000);
  endtask

  // Alignment after a core reset, with LANE_MAP read before each STATUS. A
  // lane takes its number only from a marker seen with block lock, so its
  // field keeps the reset value until STATUS has shown that lock.
  task automatic watch_first_lock(input int limit);
    logic [31:0] lane_map;
    logic [31:0] status;
    logic [3:0]  lock_seen = '0;
    int          waited    = 0;
    forever begin
      reg_read_word(REG_LANE_MAP, lane_map);
      reg_read_word(REG_STATUS, status);
      lock_seen |= status[3:0];
      for (int lane = 0; lane < 4; lane++) begin
        if (!lock_seen[lane] && lane_map[2*lane +: 2] != 2'd0) begin
          fail($sformatf("LANE_MAP %h numbers lane %0d before its block lock (STATUS %h)", lane_map, lane, status));
        end
      end
      if (status[8]) break;
      waited += 8;
      if (waited > limit) begin
        fail($sformatf("port not aligned %0d cycles after start (STATUS %h)", waited, status));
        finish_run();
      end
    end
    if (status[7:0] != 8'hFF) fail($sformatf("aligned with STATUS %h", status));
  endtask

  // Quiet port: credit count, alignment and lane map
  task automatic check_status(input string when);
    logic [31:0] status;
    reg_read_word(REG_STATUS, status);
    if (status[8:0] != 9'h1FF || status[9] || int'(status[14:10]) != credits || status[31:15] != 0) begin
      fail($sformatf("%s: STATUS %h, expected aligned with %0d credits", when, status, credits));
    end
    reg_read_word(REG_LANE_MAP, status);
    if (status != {24'h0, u_source.lane_map_word()}) begin
      fail($sformatf("%s: LANE_MAP %h, lanes carry %h", when, status, u_source.lane_map_word()));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Back-to-back 64-byte frames at line rate
  task automatic test_workload();
    int start_cycle;
    int start_frames;
    for (int lane = 0; lane < 4; lane++) u_source.set_ppm(lane, 100.0);
    not_ready_rate = 0;
    conflict_rate  = 0;
    start_port();
    traffic_set = SET_WORKLOAD;
    traffic_on  = 1'b1;
    wait_cycles(1000);
    start_cycle  = int'(cycle);
    start_frames = received_frames;
    wait_cycles(20000);
    $display("RESULT workload frames %0d cycles %0d frames_per_kcycle %0d", received_frames - start_frames,
             int'(cycle) - start_cycle, (received_frames - start_frames) * 1000 / (int'(cycle) - start_cycle));
    $display("FIGURE cycles %0d", int'(cycle) - start_cycle);
    // The lanes offer 1,000 / 7.875 = 127 frames per 1,000 cycles less the markers
    if ((received_frames - start_frames) * 1000 / (int'(cycle) - start_cycle) < 122) fail("egress below line rate");
    drain("workload");
    check_status("workload");
    check_counters("workload");
  endtask

  // Parse cases and mixed lengths with conflicts and back-pressure
  task automatic test_parse();
    conflict_rate  = 300;
    not_ready_rate = 200;
    none_rate      = 60;
    start_port();

    // Sparse frames: exact latency
    check_latency = 1'b1;
    u_source.set_gap(400);
    for (int frame = 0; frame < set_size[SET_PARSE]; frame++) begin
      queue_frame(SET_PARSE, frame, 1'b0);
    end
    drain("parse sparse");
    check_latency = 1'b0;

    // Back to back with back-pressure
    u_source.set_gap(12);
    fork
      begin
        repeat (4000) begin
          @(negedge core_clk);
          eg_ready = ($urandom_range(9) != 0);
        end
        eg_ready = 1'b1;
      end
    join_none
    for (int frame = 0; frame < set_size[SET_PARSE]; frame++) queue_frame(SET_PARSE, frame, 1'b0);
    traffic_set = SET_MIXED;
    traffic_on  = 1'b1;
    wait_cycles(4000);

    // Frames damaged by a control block or a bad sync header
    repeat (4) begin
      damage_next = 1'b1;
      wait_cycles(500);
    end

    // Frames cut by the start of a short frame
    make_short_set();
    damage_by_start = 1'b1;
    repeat (12) begin
      damage_next = 1'b1;
      wait_cycles(300);
    end
    damage_by_start = 1'b0;
    drain("parse");
    $display("RESULT latency lowest %0d highest %0d", latency_lowest, latency_highest);
    check_status("parse");
    check_counters("parse");
  endtask

  // Lanes at +100 and -100 ppm with EB_DEPTH - 4 blocks of skew between the
  // earliest and the latest lane. The core reads the latest lane as soon as
  // a word shows, so every lane is made the latest in one of four phases,
  // with a core reset between phases. Bit offsets and lane clock phases are
  // drawn again for every phase. The first phase puts the earliest lane's
  // block boundary at the end of its words and the latest lane's at the
  // start, which gives the widest skew that the words can show.
  task automatic test_ppm();
    int order[$]   = '{0, 1, 2, 3};
    int limit      = (eb_depth - 4) * 66;
    int pattern[$] = '{0, limit, 1 + $urandom_range(limit - 2), 1 + $urandom_range(limit - 2)};
    int delay[4];
    int offset[4];
    int clock_phase[4];
    int start_cycle;
    int start_frames;
    int start_skips;
    int start_errors;
    int start_blocks[4];
    int checked_cycles = 0;
    int checked_frames = 0;
    int lost_frames    = 0;
    int error_frames   = 0;
    int blocks[4]      = '{default: 0};
    order.shuffle();
    pattern.shuffle();
    u_source.set_ppm(0, 100.0);
    u_source.set_ppm(1, -100.0);
    u_source.set_ppm(2, 100.0);
    u_source.set_ppm(3, -100.0);
    u_source.set_lane_map(order[0], order[1], order[2], order[3]);
    conflict_rate  = 50;
    not_ready_rate = 50;
    traffic_set    = SET_WORKLOAD;

    for (int phase = 0; phase < 4; phase++) begin
      foreach (delay[lane]) begin
        delay[lane]       = pattern[(lane + phase) % 4];
        offset[lane]      = $urandom_range(65);
        clock_phase[lane] = $urandom_range(999);
        if (phase == 0 && delay[lane] == 0) offset[lane] = 65;
        if (phase == 0 && delay[lane] == limit) offset[lane] = 0;
      end

      // New skew, set while the core is in reset
      if (phase > 0) begin
        open_window();
        @(negedge core_clk);
        core_rst_n   = 1'b0;
        reset_cycles = 0;
      end
      foreach (delay[lane]) begin
        u_source.set_delay_bits(lane, delay[lane]);
        u_source.set_bit_offset(lane, offset[lane]);
        u_source.set_phase(lane, real'(clock_phase[lane]) / 1000.0);
      end
      if (phase == 0) begin
        start_port();
        traffic_on = 1'b1;
      end else begin
        wait_cycles(32);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        last_tag   = -1;
        clear_counts();
        configure(1'b1);
        close_window($sformatf("after the skew change of phase %0d", phase));
      end

      // Measured stretch
      wait_cycles(500);
      start_cycle  = int'(cycle);
      start_frames = received_frames;
      start_skips  = window_skips;
      start_errors = window_errors;
      for (int lane = 0; lane < 4; lane++) start_blocks[lane] = u_source.blocks_sent[lane];
      wait_cycles(21000);
      checked_cycles += int'(cycle) - start_cycle;
      checked_frames += received_frames - start_frames;
      lost_frames    += window_skips - start_skips;
      error_frames   += window_errors - start_errors;
      for (int lane = 0; lane < 4; lane++) blocks[lane] += u_source.blocks_sent[lane] - start_blocks[lane];
      $display("RESULT ppm phase %0d delay_bits %0d %0d %0d %0d bit_offsets %0d %0d %0d %0d clock_phase_permille %0d %0d %0d %0d",
               phase, delay[0], delay[1], delay[2], delay[3], offset[0], offset[1], offset[2], offset[3],
               clock_phase[0], clock_phase[1], clock_phase[2], clock_phase[3]);
    end

    drain("ppm");
    check_status("ppm");
    $display("RESULT ppm eb_depth %0d skew_bits %0d lane_ppm %0d %0d %0d %0d lane_map %h", eb_depth, limit,
             100, -100, 100, -100, u_source.lane_map_word());
    $display("RESULT ppm window_cycles %0d blocks_per_lane %0d %0d %0d %0d", checked_cycles,
             blocks[0], blocks[1], blocks[2], blocks[3]);
    $display("RESULT ppm frames_checked %0d frames_lost %0d frames_with_error %0d", checked_frames,
             lost_frames, error_frames);
    check_counters("ppm");
  endtask

  // --------------------------------------------------------------------------
  // Lane skew at the tolerance
  // --------------------------------------------------------------------------

  // One skew case from a core reset: idle lanes until the port is aligned,
  // then frames of 64 to 1,518 bytes at line rate. Delays are arrival times
  // in bits and phases fractions of the lane clock period.
  task automatic skew_case(input string name, input int map[4], input int delay[4], input int offset[4],
                           input real phase[4], input longint period_fs[4], input longint far_end_fs);
    int    frames = received_frames;
    string when   = {"skew ", name};

    // Settings while the core is in reset
    @(negedge core_clk);
    core_rst_n   = 1'b0;
    reset_cycles = 0;
    u_source.set_lane_map(map[0], map[1], map[2], map[3]);
    u_source.set_far_end_period(far_end_fs);
    for (int lane = 0; lane < 4; lane++) begin
      u_source.set_lane_period(lane, period_fs[lane]);
      u_source.set_phase(lane, phase[lane]);
      u_source.set_bit_offset(lane, offset[lane]);
      u_source.set_delay_bits(lane, delay[lane]);
    end
    wait_cycles(40);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    last_tag   = -1;
    clear_counts();
    configure(1'b1);
    watch_first_lock(20000);
    check_status(when);

    traffic_set = SET_MIXED;
    traffic_on  = 1'b1;
    wait_cycles(4000);
    drain(when);
    check_status(when);
    $display("RESULT %s lane_map %h delay_bits %0d %0d %0d %0d bit_offsets %0d %0d %0d %0d", when,
             u_source.lane_map_word(), delay[0], delay[1], delay[2], delay[3],
             offset[0], offset[1], offset[2], offset[3]);
    $display("RESULT %s clock_phase %0.3f %0.3f %0.3f %0.3f lane_period_fs %0d %0d %0d %0d far_end_fs %0d frames %0d",
             when, phase[0], phase[1], phase[2], phase[3], period_fs[0], period_fs[1], period_fs[2], period_fs[3],
             far_end_fs, received_frames - frames);
    check_counters(when);
  endtask

  // Skew of EB_DEPTH - 4 blocks. The first two cases share one lane clock of
  // 2560.071 ps against a far end at 2560.234 ps, with PCS lane 2 on lane 3
  // at offset 53 and no delay, PCS lane 3 on lane 1 at offset 19 and at the
  // limit (4.000 blocks at the default depth), and PCS lanes 0 and 1 on
  // lanes 0 and 2 at offsets 49 and 25, 1.27 and 1.36 blocks late. No frame
  // may be lost, cut or damaged, no lookup made for a flow never sent and no
  // realignment counted. The last three cases gather as skew_idle does, the
  // latest lane sampling 256 fs before its next word is complete in the last.
  task automatic test_skew();
    int     limit = (eb_depth - 4) * 66;
    int     order[$] = '{0, 1, 2, 3};
    int     map[4];
    int     delay[4];
    int     offset[4];
    real    phase[4];
    longint period[4];
    longint slowest;

    marker_interval = 128;
    u_source.set_am_interval(marker_interval);
    check_flows    = 1'b1;
    conflict_rate  = 50;
    not_ready_rate = 50;

    map    = '{0, 3, 1, 2};
    delay  = '{84, limit, 90, 0};
    offset = '{49, 19, 25, 53};
    phase  = '{default: 0.0};
    period = '{default: 64'd2560071};
    skew_case("shared_clock", map, delay, offset, phase, period, 64'd2560234);

    foreach (phase[lane]) phase[lane] = real'($urandom_range(999)) / 1000.0;
    skew_case("shared_clock_phases", map, delay, offset, phase, period, 64'd2560234);

    // Drawn cases with one lane at no delay and one at the limit. In the
    // first the earliest block boundary ends its words and the latest one
    // starts them.
    for (int step = 0; step < 4; step++) begin
      order.shuffle();
      foreach (map[lane]) map[lane] = order[lane];
      order.shuffle();
      slowest = 0;
      foreach (delay[lane]) begin
        delay[lane]  = (order[lane] == 0) ? 0 : (order[lane] == 1) ? limit : $urandom_range(limit);
        offset[lane] = $urandom_range(65);
        if (step == 0 && order[lane] == 0) offset[lane] = 65;
        if (step == 0 && order[lane] == 1) offset[lane] = 0;
        phase[lane]  = real'($urandom_range(999)) / 1000.0;
        period[lane] = longint'(2560000.0 * 1.0e6 / (1.0e6 + real'($urandom_range(200)) - 100.0));
        if (period[lane] > slowest) slowest = period[lane];
      end
      skew_case($sformatf("drawn_%0d", step), map, delay, offset, phase, period,
                slowest + longint'($urandom_range(200)));
    end

    // The latest lane's marker block formed a lane cycle late, twice by a
    // cycle with valid low between its two words and once by the latest
    // sampling phase
    for (int step = 0; step < 3; step++) begin
      order.shuffle();
      foreach (map[lane]) map[lane] = order[lane];
      order.shuffle();
      if (step < 2) begin
        tolerance_case($sformatf("skew marker_idle_%0d", step), order[0], order[1], map, SAMPLE_DELAY_FS, 1'b1);
      end else begin
        tolerance_case("skew late_phase", order[0], order[1], map, SLOW_PERIOD_FS - SAMPLE_DELAY_FS, 1'b0);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Realignment on a slipped lane and on one damaged marker
  // --------------------------------------------------------------------------

  // From the last block of the marker round at the lane inputs to STATUS:
  // the lane register, the pointer crossing, the lane path, the deskew and
  // the register read, with room to spare, and well short of an interval
  localparam int REALIGN_LATENCY_BLOCKS = 12;

  // Frames fully stored before the realignment still leave afterwards
  localparam int STORE_DRAIN_CYCLES = 100;

  function automatic longint now_fs();
    return longint'($realtime / 1ns * 1.0e6);
  endfunction

  // The port must lose alignment at the first marker round that shows the
  // fault, given as the time at which the last of its blocks has arrived
  task automatic await_realign(input longint round_fs, input string when);
    logic [31:0] status;
    longint      deadline_fs = round_fs + REALIGN_LATENCY_BLOCKS * u_source.transmit_period_fs;
    longint      asked_fs;
    forever begin
      asked_fs = now_fs();
      reg_read_word(REG_STATUS, status);
      if (!status[8]) begin
        $display("RESULT realign %s marker_round_to_unaligned_ns %0d limit_ns %0d", when,
                 (now_fs() - round_fs) / 1000000, (deadline_fs - round_fs) / 1000000);
        break;
      end
      if (asked_fs > deadline_fs) begin
        fail($sformatf("port still aligned %0d ns after the marker round %s", (asked_fs - round_fs) / 1000000, when));
        break;
      end
      wait_cycles(2);
    end
    damage_until = int'(cycle) + STORE_DRAIN_CYCLES;
  endtask

  // Kind -1 drops a word of a lane, 0 to 6 damages that byte of the next
  // marker of a PCS lane
  task automatic realign_case(input int kind, input int lane, input string when);
    int     passed = damage_passed;
    int     round;
    int     dropped;
    longint round_fs = 0;
    wait_cycles(500 + $urandom_range(300));
    open_window();
    if (kind < 0) begin
      damage_until = int'(cycle) + 10 * marker_interval;
      dropped      = u_source.words_dropped[lane];
      u_source.lose_word(lane);
      wait (u_source.words_dropped[lane] != dropped);

      // The slipped lane now brings the block of the next round in the
      // time of the dropped one
      round = u_source.next_marker_round();
      while (round - marker_interval >= u_source.dropped_round[lane]) round -= marker_interval;
      for (int other = 0; other < 4; other++) begin
        longint due = u_source.block_due_fs(other, (other == lane) ? round + 1 : round);
        if (due > round_fs) round_fs = due;
      end
    end else begin
      round = u_source.next_marker_round();
      u_source.damage_marker_byte(lane, kind);
      for (int other = 0; other < 4; other++) begin
        if (u_source.block_due_fs(other, round) > round_fs) round_fs = u_source.block_due_fs(other, round);
      end
    end
    count_realigns++;
    await_realign(round_fs, when);
    close_window(when);
    drain(when);
    $display("RESULT realign %s damaged_frames_passed %0d", when, damage_passed - passed);
    check_status(when);
    check_counters(when);
    traffic_on = 1'b1;
  endtask

  // A fault in the round that ends gathering, with kinds as realign_case.
  // A damaged marker on the aligned port starts the search, and once STATUS
  // shows marker lock on all four lanes, the next marker round ends
  // gathering. The port must not align on that round but drop every lane's
  // lock within the realignment latency, then align on a later round. Only
  // the loss that started the search counts in REALIGNS, and no frame may be
  // damaged, because the port is never aligned on the faulty round.
  task automatic gather_case(input int kind, input int lane, input string when);
    logic [31:0] status;
    int          round;
    int          dropped;
    int          waited   = 0;
    longint      round_fs = 0;
    longint      deadline_fs;
    longint      asked_fs;

    wait_cycles(500 + $urandom_range(300));
    open_window();

    // Search started by a damaged marker
    u_source.damage_marker_byte($urandom_range(3), $urandom_range(2));
    count_realigns++;
    wait_unaligned(4000, when);

    // Marker lock on all four lanes
    forever begin
      reg_read_word(REG_STATUS, status);
      if (status[8]) begin
        fail($sformatf("port aligned before marker lock was seen on every lane %s", when));
        break;
      end
      if (status[7:4] == 4'hF) break;
      waited += 4;
      if (waited > 20000) begin
        fail($sformatf("no marker lock on every lane %0d cycles %s (STATUS %h)", waited, when, status));
        finish_run();
      end
    end

    // Fault in the next marker round
    round = u_source.next_marker_round();
    if (kind < 0) begin
      dropped = u_source.words_dropped[lane];
      u_source.lose_word(lane);
      wait (u_source.words_dropped[lane] != dropped);
      if (u_source.dropped_round[lane] <= round - marker_interval || u_source.dropped_round[lane] >= round) begin
        fail($sformatf("word of round %0d dropped, outside the gathering interval before round %0d %s",
                       u_source.dropped_round[lane], round, when));
      end
    end else begin
      u_source.damage_marker_byte(lane, kind);
    end
    for (int other = 0; other < 4; other++) begin
      longint due = u_source.block_due_fs(other, (kind < 0 && other == lane) ? round + 1 : round);
      if (due > round_fs) round_fs = due;
    end

    // No alignment on that round
    deadline_fs = round_fs + REALIGN_LATENCY_BLOCKS * u_source.transmit_period_fs;
    forever begin
      asked_fs = now_fs();
      reg_read_word(REG_STATUS, status);
      if (status[8]) begin
        fail($sformatf("port aligned on the faulty gathering round %s (STATUS %h)", when, status));
        break;
      end
      if (status[7:4] != 4'hF) begin
        if (status[7:0] != 8'h00) begin
          fail($sformatf("lanes kept some locks after the faulty gathering round %s (STATUS %h)", when, status));
        end
        $display("RESULT gather %s marker_round_to_lock_dropped_ns %0d limit_ns %0d", when,
                 (now_fs() - round_fs) / 1000000, (deadline_fs - round_fs) / 1000000);
        break;
      end
      if (asked_fs > deadline_fs) begin
        fail($sformatf("lanes kept marker lock %0d ns after the faulty gathering round %s",
                       (asked_fs - round_fs) / 1000000, when));
        break;
      end
      wait_cycles(2);
    end

    close_window(when);
    drain(when);
    check_status(when);
    check_counters(when);
    traffic_on = 1'b1;
  endtask

  // A lane that loses one word and runs a block ahead, then one marker of one
  // PCS lane with one of M0 to M2 or of their complements wrong. Each must
  // end the alignment at the first marker round that shows it, and count
  // exactly one realignment. The same two faults then meet the round that
  // ends gathering.
  task automatic test_realign();
    int order[$] = '{0, 1, 2, 3};
    int latest;
    int marker_byte;
    int marker_lane;
    marker_interval = 32;
    u_source.set_am_interval(marker_interval);
    check_flows    = 1'b1;
    conflict_rate  = 0;
    not_ready_rate = 0;
    order.shuffle();
    u_source.set_lane_map(order[0], order[1], order[2], order[3]);
    for (int lane = 0; lane < 4; lane++) begin
      u_source.set_ppm(lane, real'($urandom_range(200)) - 100.0);
      u_source.set_phase(lane, real'($urandom_range(999)) / 1000.0);
      u_source.set_bit_offset(lane, $urandom_range(65));
      u_source.set_delay_bits(lane, $urandom_range(2 * 66));
    end
    start_port();
    traffic_set = SET_MIXED;
    traffic_on  = 1'b1;

    // The latest lane slips, so the skew stays within the tolerance
    for (int step = 0; step < 2; step++) begin
      latest = 0;
      for (int lane = 1; lane < 4; lane++) begin
        if (u_source.lane_delay_bits[lane] > u_source.lane_delay_bits[latest]) latest = lane;
      end
      realign_case(-1, latest, $sformatf("lane_%0d_lost_a_word", latest));
    end

    for (int kind = 0; kind < 4; kind++) begin
      int byte_index = (kind < 3) ? kind : 4 + $urandom_range(2);
      int pcs_lane   = $urandom_range(3);
      realign_case(byte_index, pcs_lane, $sformatf("marker_byte_%0d_of_pcs_lane_%0d", byte_index, pcs_lane));
    end

    // Faults in the round that ends gathering
    latest = 0;
    for (int lane = 1; lane < 4; lane++) begin
      if (u_source.lane_delay_bits[lane] > u_source.lane_delay_bits[latest]) latest = lane;
    end
    gather_case(-1, latest, $sformatf("lane_%0d_lost_a_word_while_gathering", latest));
    marker_byte = 4 * $urandom_range(1) + $urandom_range(2);
    marker_lane = $urandom_range(3);
    gather_case(marker_byte, marker_lane,
                $sformatf("marker_byte_%0d_of_pcs_lane_%0d_while_gathering", marker_byte, marker_lane));
    $display("RESULT realign delay_bits %0d %0d %0d %0d bit_offsets %0d %0d %0d %0d lane_map %h",
             u_source.lane_delay_bits[0], u_source.lane_delay_bits[1], u_source.lane_delay_bits[2],
             u_source.lane_delay_bits[3], u_source.lane_bit_offset[0], u_source.lane_bit_offset[1],
             u_source.lane_bit_offset[2], u_source.lane_bit_offset[3], u_source.lane_map_word());
  endtask

  // Each lane reset alone, then every reset together at stepped phases
  task automatic test_lane_reset();
    for (int lane = 0; lane < 4; lane++) u_source.set_ppm(lane, 100.0 - 50.0 * lane);
    conflict_rate = 100;
    start_port();
    traffic_set = SET_MIXED;
    traffic_on  = 1'b1;
    wait_cycles(600);
    for (int lane = 0; lane < 4; lane++) begin
      open_window();
      wait_cycles($urandom_range(40));
      u_source.pulse_lane_reset(lane, 8);
      count_realigns++;
      close_window($sformatf("after reset of lane %0d", lane));
    end
    drain("lane resets");
    check_status("lane resets");
    check_counters("lane resets");
    all_resets();
  endtask

  // Every reset together, asserted at a different phase of the lane clocks
  // each time, with an access in the first cycle after the core reset
  task automatic all_resets();
    real since_rise;
    traffic_on = 1'b1;
    for (int step = 0; step < 6; step++) begin
      wait_cycles(300);
      open_window();
      @(posedge lane_clk[step % 4]);
      #(0.4ns * step + 0.05ns);
      // A reset in the time step of a core edge races with that edge, so it
      // is moved clear of the edge
      since_rise = $realtime / 1ns - core_rise_ns;
      if (since_rise < 0.005 || since_rise > core_period_ns - 0.005) #0.1ns;
      core_rst_n   = 1'b0;
      reset_cycles = 0;
      for (int lane = 0; lane < 4; lane++) u_source.set_lane_reset(lane, 1'b1);
      repeat (8) @(posedge lane_clk[0]);
      repeat (32) @(posedge core_clk);
      for (int lane = 0; lane < 4; lane++) u_source.set_lane_reset(lane, 1'b0);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      last_tag   = -1;
      clear_counts();
      credits = 0;
      configure(1'b1);
      close_window($sformatf("after reset step %0d", step));
    end
    drain("all resets");
    check_status("all resets");
    check_counters("all resets");
  endtask

  // Core reset alone in traffic, at its minimum length
  task automatic test_core_reset();
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) u_source.set_ppm(lane, 100.0);
    credit_policy = 1;
    credit_rate   = 100;
    spill_rate    = 300;
    start_port();
    traffic_set = SET_MIXED;
    traffic_on  = 1'b1;
    for (int step = 0; step < 3; step++) begin
      wait_cycles(700 + $urandom_range(50));
      open_window();
      core_reset(32);
      clear_counts();
      configure(1'b1);
      close_window($sformatf("after core reset %0d", step));
    end
    drain("core reset");
    credit_policy = 0;
    wait_cycles(100);
    check_status("core reset");
    check_counters("core reset");
    all_resets();
  endtask

  // Loss of block lock and marker lock in a frame, stopped lanes, and a
  // decision for no waiting frame
  task automatic test_lock_loss();
    int offset[4];
    for (int lane = 0; lane < 4; lane++) u_source.set_ppm(lane, 100.0);
    u_source.set_lane_map(3, 1, 0, 2);

    // Offsets of 1 to 61 bits, so that a slip past the old offset must
    // wrap from 65 to 0 to find the block boundary again
    foreach (offset[lane]) begin
      offset[lane] = 1 + $urandom_range(60);
      u_source.set_bit_offset(lane, offset[lane]);
    end
    $display("RESULT lock_loss bit_offsets %0d %0d %0d %0d", offset[0], offset[1], offset[2], offset[3]);
    start_port();
    traffic_set = SET_MIXED;
    traffic_on  = 1'b1;
    wait_cycles(800);

    // Pauses of every lane at once lose nothing, and let each buffer drain
    // to empty as the lane side sees it
    repeat (8) begin
      u_source.pause_lanes(6 + $urandom_range(6));
      wait_cycles(300);
    end

    open_window();
    u_source.inject_bad_headers(2, 80);
    count_realigns++;
    close_window("after block lock loss");

    open_window();
    for (int lane = 0; lane < 4; lane++) u_source.inject_bad_headers(lane, 80);
    count_realigns++;
    close_window("after block lock loss on every lane");

    open_window();
    u_source.inject_bad_markers(1, 4);
    count_realigns++;
    close_window("after marker lock loss");

    // Well-formed markers of another lane number, one lane at a time
    for (int lane = 0; lane < 4; lane++) begin
      open_window();
      u_source.inject_foreign_markers(u_source.pcs_on_lane[lane], 4);
      count_realigns++;
      close_window($sformatf("after foreign markers on lane %0d", lane));
    end

    // One lane a block later than the others, so its markers leave the round.
    // The lanes are idle meanwhile, because the rounds read before the next
    // marker mix blocks of two rounds and no frame could be matched.
    traffic_on = 1'b0;
    while (u_source.frames_waiting() > 0 || u_source.frames_started != u_source.frames_ended) wait_cycles(10);
    wait_cycles(200);
    open_window();
    u_source.insert_word(2);
    count_realigns++;
    close_window("after one lane fell a block behind");
    traffic_on = 1'b1;

    open_window();
    u_source.stop_lane(3, 1'b0);
    wait_cycles(200);
    u_source.resume_lane(3);
    count_realigns++;
    close_window("after a lane held valid low");

    open_window();
    u_source.stop_lane(0, 1'b1);
    wait_cycles(200);
    u_source.resume_lane(0);
    count_realigns++;
    close_window("after a lane clock stopped");

    drain("lock loss");
    stale_decision();
    check_status("lock loss");
    check_counters("lock loss");
  endtask

  // A decision whose tag is that of no waiting frame is discarded
  task automatic stale_decision();
    wait_cycles(100);
    stale_tag     = (last_tag + 5) % 16;
    stale_pending = 1'b1;
    wait_cycles(2);
    traffic_on = 1'b1;
    wait_cycles(300);
    drain("stale decision");
  endtask

  // Spill credits: none, in the same cycle as descriptors, above 31, and
  // around a core reset
  task automatic test_spill();
    spill_rate = 700;
    for (int lane = 0; lane < 4; lane++) u_source.set_ppm(lane, 100.0);
    start_port();

    // No credit: every spilled frame is dropped
    traffic_set = SET_WORKLOAD;
    traffic_on  = 1'b1;
    wait_cycles(1500);

    // Scarce credits, often in the same cycle as a descriptor
    credit_policy = 1;
    credit_rate   = 60;
    wait_cycles(4000);
    credit_rate   = 500;
    wait_cycles(3000);
    credit_policy = 0;
    drain("spill");
    $display("RESULT spill credits_with_descriptor %0d", credit_and_spill);
    if (credit_and_spill == 0) fail("no credit came in the cycle of a descriptor");
    wait_cycles(50);
    check_status("spill traffic");

    // Credits up to 31 and beyond
    spill_rate = 0;
    credit_policy = 2;
    wait_cycles(40);
    credit_policy = 0;
    wait_cycles(20);
    if (credits != 31 || credit_errors == 0) fail($sformatf("credit model %0d with %0d lost", credits, credit_errors));
    check_status("credits at 31");
    check_counters("spill");

    // Credits during sp_restart are ignored; two come just after it
    credit_policy = 2;
    open_window();
    core_reset(32);
    clear_counts();
    fork
      configure(1'b1);
      begin
        @(posedge core_clk iff !sp_restart);
        @(negedge core_clk);
        credit_policy = 0;
      end
    join
    wait_cycles(10);
    if (credits != 2) fail($sformatf("credit model holds %0d after the restart, expected 2", credits));
    close_window("after the spill restart");
    check_status("after the spill restart");
    spill_rate = 500;
    traffic_on = 1'b1;
    wait_cycles(1000);
    drain("spill after restart");
    check_status("spill after restart");
    check_counters("spill after restart");
  endtask

  // eg_ready held low until the hold pipeline overflows, then recovery
  task automatic test_egress_stall();
    for (int lane = 0; lane < 4; lane++) u_source.set_ppm(lane, 100.0);
    start_port();
    traffic_set = SET_MIXED;
    traffic_on  = 1'b1;
    wait_cycles(1000);
    repeat (2) begin
      open_window();
      window_errors = 0;
      window_skips  = 0;
      @(negedge core_clk);
      eg_ready = 1'b0;
      wait_cycles(600);
      @(negedge core_clk);
      eg_ready = 1'b1;
      wait_cycles(1500);
      window_open = 1'b0;
      $display("RESULT egress_stall cut %0d lost %0d", window_errors, window_skips);
      if (window_errors + window_skips == 0) fail("eg_ready low for 600 cycles lost nothing");
      count_hold_overflows += window_errors + window_skips;
    end
    drain("egress stall");
    check_status("egress stall");
    check_counters("egress stall");
  endtask

  // Every register: reset values, read-only, write masks, clear on write
  task automatic test_regs();
    logic [31:0] value;
    core_rst_n = 1'b0;
    wait_cycles(40);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);

    // Reset values, the first access in the first cycle after the reset
    expect_register(REG_CTRL, 32'h0, "CTRL");
    expect_register(REG_AM_INTERVAL, 32'd16384, "AM_INTERVAL");
    reg_read_word(REG_STATUS, value);
    if (value[8:0] != 9'h0 || value[14:10] != 5'd0 || value[31:15] != 0) fail($sformatf("STATUS after reset %h", value));
    expect_register(REG_LANE_MAP, 32'h0, "LANE_MAP");
    for (int address = REG_FRAMES; address <= REG_CREDIT_ERRORS; address++) begin
      expect_register(6'(address), 32'h0, $sformatf("counter %0d", address));
    end

    // Write masks
    reg_write_word(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h7F, "CTRL");
    reg_write_word(REG_AM_INTERVAL, 32'hFFFF_FFFF);
    expect_register(REG_AM_INTERVAL, 32'hFFFF, "AM_INTERVAL");
    reg_write_word(REG_AM_INTERVAL, AM_INTERVAL);
    expect_register(REG_AM_INTERVAL, AM_INTERVAL, "AM_INTERVAL");
    reg_write_word(REG_CTRL, DEFAULT_GROUP);
    expect_register(REG_CTRL, DEFAULT_GROUP, "CTRL");

    // Read-only and unused words
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_LANE_MAP, 32'hFFFF_FFFF);
    expect_register(REG_LANE_MAP, 32'h0, "LANE_MAP after a write");
    for (int address = 11; address < 64; address += 7) begin
      reg_write_word(6'(address), 32'hFFFF_FFFF);
      expect_register(6'(address), 32'h0, $sformatf("unused offset %h", 4 * address));
    end
    expect_register(REG_CTRL, DEFAULT_GROUP, "CTRL after other writes");

    // Counters with traffic, spills, a drop, lost credits and a realignment
    wait_aligned(20000, "in the register test");
    spill_rate    = 400;
    credit_policy = 1;
    credit_rate   = 30;
    traffic_set   = SET_PARSE;
    traffic_on    = 1'b1;
    wait_cycles(2000);
    credit_policy = 0;
    drain("regs");
    credit_policy = 2;
    wait_cycles(40);
    credit_policy = 0;
    wait_cycles(10);
    check_status("regs");
    open_window();
    u_source.pulse_lane_reset(1, 8);
    count_realigns++;
    close_window("after a lane reset in the register test");
    traffic_on = 1'b1;
    wait_cycles(500);
    drain("regs after realign");
    check_counters("regs");
    expect_register(REG_CTRL, DEFAULT_GROUP, "CTRL at the end");
  endtask

  // --------------------------------------------------------------------------
  // Valid-low cycle in the latest lane's marker at the tolerance
  // --------------------------------------------------------------------------

  // The far end and every lane clock run at -100 ppm. One period of the
  // latest lane's clock at +100 ppm makes its edge after the marker word find
  // no word.
  localparam longint SLOW_PERIOD_FS  = 64'd2560256;
  localparam longint FAST_PERIOD_FS  = 64'd2559744;
  localparam longint SAMPLE_DELAY_FS = 64'd256;
  localparam int     ALIGNED_READS   = 300;

  // Last rising edge of a lane clock, exact
  function automatic longint lane_rise_fs(input int lane);
    case (lane)
      0:       return u_source.g_lane[0].rise_fs;
      1:       return u_source.g_lane[1].rise_fs;
      2:       return u_source.g_lane[2].rise_fs;
      default: return u_source.g_lane[3].rise_fs;
    endcase
  endfunction

  // Time at which word k of a lane is complete, in units of 1/66 fs
  function automatic longint word_done_66(input int lane, input longint word);
    return u_source.schedule_base[lane]
         + (66 * word + u_source.lane_delay_bits[lane] + 66 - u_source.lane_bit_offset[lane])
           * u_source.transmit_period_fs;
  endfunction

  // Largest marker round whose first word a lane has sent
  function automatic int last_marker_round(input int lane);
    int round = u_source.next_marker_round();
    while (round >= u_source.words_taken[lane]) round -= marker_interval;
    return round;
  endfunction

  // One gather from a core reset at EB_DEPTH - 4 blocks of skew. The earliest
  // lane's blocks start at bit 65 of its words and the latest lane's at bit 0.
  // The earliest lane samples every word 256 fs after it is complete, and the
  // latest lane after latest_fs. The other two lanes lie between them at
  // drawn delays, offsets and phases. With valid_low, the latest lane's edge
  // after its marker word in the gathering round finds no word. The port must
  // align on that round and stay aligned with no realignment, and frames sent
  // afterwards must pass.
  task automatic tolerance_case(input string when, input int earliest, input int latest, input int map[4],
                                input longint latest_fs, input bit valid_low);
    int          limit  = (eb_depth - 4) * 66;
    int          frames = received_frames;
    int          delay [4];
    int          offset[4];
    longint      late  [4];
    longint      wanted[4];
    longint      edge_fs;
    longint      shift;
    longint      deadline_fs;
    int          extra  = 0;
    int          round  = 0;
    int          waited = 0;
    logic [3:0]  locked = '0;
    logic [31:0] status;

    // Lanes, set while the core is in reset
    @(negedge core_clk);
    core_rst_n   = 1'b0;
    reset_cycles = 0;
    u_source.set_lane_map(map[0], map[1], map[2], map[3]);
    u_source.set_far_end_period(SLOW_PERIOD_FS);
    for (int lane = 0; lane < 4; lane++) begin
      delay[lane]  = (lane == earliest) ? 0 : (lane == latest) ? limit : 1 + $urandom_range(limit - 2);
      offset[lane] = (lane == earliest) ? 65 : (lane == latest) ? 0 : $urandom_range(65);
      wanted[lane] = (lane == latest) ? latest_fs : SAMPLE_DELAY_FS;
      u_source.set_lane_period(lane, SLOW_PERIOD_FS);
      u_source.set_bit_offset(lane, offset[lane]);
      u_source.set_delay_bits(lane, delay[lane]);
    end
    wait_cycles(12);

    // Sampling phases
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == earliest || lane == latest) begin
        edge_fs = (word_done_66(lane, u_source.words_taken[lane]) + 66 * wanted[lane] + 65) / 66;
        shift   = ((edge_fs - lane_rise_fs(lane)) % SLOW_PERIOD_FS + SLOW_PERIOD_FS) % SLOW_PERIOD_FS;
      end else begin
        shift   = longint'($urandom_range(int'(SLOW_PERIOD_FS) - 1));
      end
      u_source.lane_phase_fs[lane] += shift;
    end
    wait_cycles(12);

    // Edges that move later can leave a complete word waiting a cycle, which
    // would add to that lane's skew. Whole words of delay on every lane take
    // the longest such wait out and keep the skew.
    for (int lane = 0; lane < 4; lane++) begin
      @(negedge lane_clk[lane]);
      late[lane] = 66 * (lane_rise_fs(lane) + SLOW_PERIOD_FS) - word_done_66(lane, u_source.words_taken[lane]);
      while (late[lane] >= 66 * (extra + 1) * SLOW_PERIOD_FS) extra++;
    end
    foreach (delay[lane]) u_source.set_delay_bits(lane, delay[lane] + 66 * extra);
    wait_cycles(12);

    // Time from completion to sampling of the word taken at each lane's last
    // edge, read at the falling edge after the lane model has taken it
    foreach (late[lane]) begin
      @(negedge lane_clk[lane]);
      late[lane] = 66 * lane_rise_fs(lane) - word_done_66(lane, u_source.words_taken[lane] - 1);
      if ((lane == earliest || lane == latest)
          ? (late[lane] < 66 * wanted[lane] || late[lane] >= 66 * (wanted[lane] + 1))
          : (late[lane] < 0 || late[lane] > 66 * SLOW_PERIOD_FS)) begin
        fail($sformatf("lane %0d samples its words %0d fs after they are complete %s", lane, late[lane] / 66, when));
      end
    end

    @(negedge core_clk);
    core_rst_n = 1'b1;
    last_tag   = -1;
    clear_counts();
    configure(1'b1);

    // Marker lock on every lane
    forever begin
      reg_read_word(REG_STATUS, status);
      if (status[8]) begin
        fail($sformatf("port aligned before marker lock was seen on every lane %s", when));
        break;
      end
      if (status[7:4] == 4'hF) break;
      locked  = status[7:4];
      waited += 4;
      if (waited > 20000) begin
        fail($sformatf("no marker lock on every lane %0d cycles %s (STATUS %h)", waited, when, status));
        finish_run();
      end
    end

    // Every lane is less than half an interval behind the earliest, so the
    // port gathers one interval after the round on which the last lane took
    // marker lock.
    for (int lane = 0; lane < 4; lane++) begin
      if (!locked[lane] && last_marker_round(lane) > round) round = last_marker_round(lane);
    end
    round += marker_interval;
    if (u_source.words_taken[latest] >= round) begin
      fail($sformatf("lane %0d sent the marker of round %0d before the gather %s", latest, round, when));
    end

    // One short period right after the edge that takes the marker word. The
    // lane model sets each half period at the edge before it, so the period
    // is changed at the falling edges on either side of that rising edge.
    do @(negedge lane_clk[latest]); while (u_source.words_taken[latest] < round);
    if (valid_low) u_source.set_lane_period(latest, FAST_PERIOD_FS);
    @(negedge lane_clk[latest]);
    u_source.set_lane_period(latest, SLOW_PERIOD_FS);
    @(negedge lane_clk[latest]);
    if (valid_low && (u_source.words_taken[latest] != round + 1 || lane_valid[latest])) begin
      fail($sformatf("lane %0d sent a word in the cycle after its marker of round %0d %s", latest, round, when));
    end

    // Alignment on that round, within the realignment latency of the word
    // that completes the latest lane's marker
    deadline_fs = word_done_66(latest, round + 1) / 66 + SLOW_PERIOD_FS
                + REALIGN_LATENCY_BLOCKS * u_source.transmit_period_fs;
    reg_read_word(REG_STATUS, status);
    if (status[8]) fail($sformatf("port aligned before the marker round %0d %s", round, when));
    while (!status[8] && now_fs() < deadline_fs) reg_read_word(REG_STATUS, status);
    if (!status[8]) fail($sformatf("port not aligned on the marker round %0d %s (STATUS %h)", round, when, status));

    // Aligned from then on
    for (int read = 0; read < ALIGNED_READS && status[8:0] == 9'h1FF; read++) begin
      reg_read_word(REG_STATUS, status);
      if (status[8:0] != 9'h1FF) begin
        fail($sformatf("port lost the alignment %0d cycles after aligning %s (STATUS %h)", 4 * read, when, status));
      end
    end
    if (!status[8]) wait_aligned(20000, when);
    check_status(when);

    traffic_set = SET_MIXED;
    traffic_on  = 1'b1;
    wait_cycles(3000);
    drain(when);
    check_status(when);
    $display("RESULT %s lane_map %h delay_bits %0d %0d %0d %0d bit_offsets %0d %0d %0d %0d", when,
             u_source.lane_map_word(), delay[0], delay[1], delay[2], delay[3],
             offset[0], offset[1], offset[2], offset[3]);
    $display("RESULT %s clock_phase %0.3f %0.3f %0.3f %0.3f lane_period_fs %0d %0d %0d %0d far_end_fs %0d frames %0d",
             when, real'(late[0]) / real'(66 * SLOW_PERIOD_FS), real'(late[1]) / real'(66 * SLOW_PERIOD_FS),
             real'(late[2]) / real'(66 * SLOW_PERIOD_FS), real'(late[3]) / real'(66 * SLOW_PERIOD_FS),
             SLOW_PERIOD_FS, SLOW_PERIOD_FS, SLOW_PERIOD_FS, SLOW_PERIOD_FS, SLOW_PERIOD_FS, received_frames - frames);
    $display("RESULT %s valid_low %0d lane %0d marker_round %0d sample_delay_fs %0d %0d %0d %0d", when, valid_low,
             latest, round, late[0] / 66, late[1] / 66, late[2] / 66, late[3] / 66);
    check_counters(when);
  endtask

  // Gathers at the tolerance with a valid-low cycle in the latest lane's
  // marker, each lane the latest twice. +valid_low=0 leaves the cycle out.
  task automatic test_skew_idle();
    int order[$]  = '{0, 1, 2, 3};
    int map[4];
    int valid_low = 1;
    void'($value$plusargs("valid_low=%d", valid_low));
    marker_interval = 32;
    u_source.set_am_interval(marker_interval);
    check_flows    = 1'b1;
    conflict_rate  = 50;
    not_ready_rate = 50;
    for (int gather = 0; gather < 8; gather++) begin
      order.shuffle();
      foreach (map[lane]) map[lane] = order[lane];
      tolerance_case($sformatf("skew_idle gather_%0d", gather), (gather + 1 + $urandom_range(2)) % 4, gather % 4, map,
                     SAMPLE_DELAY_FS, valid_low != 0);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("port=%d", port_number));
    void'($value$plusargs("eb_depth=%d", eb_depth));
    void'($urandom(seed));
    u_source.set_am_interval(AM_INTERVAL);
    $display("RESULT run test %s seed %0d port %0d period_ns %f", test_name, seed, port_number, core_period_ns);

    case (test_name)
      "workload":     test_workload();
      "parse":        test_parse();
      "ppm":          test_ppm();
      "skew":         test_skew();
      "skew_idle":    test_skew_idle();
      "realign":      test_realign();
      "lane_reset":   test_lane_reset();
      "core_reset":   test_core_reset();
      "lock_loss":    test_lock_loss();
      "spill":        test_spill();
      "egress_stall": test_egress_stall();
      "regs":         test_regs();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("RESULT frames_received %0d frames_sent %0d cycles %0d", received_frames, sent.size(), cycle);
    finish_run();
  end

endmodule
