// ============================================================================
// lad_lane_source.sv : four 64b/66b SerDes lanes of one port
// ============================================================================

module lad_lane_source (
  output logic [3:0]       lane_clk,
  output logic [3:0]       lane_rst_n,
  output logic [3:0][65:0] lane_block,
  output logic [3:0]       lane_valid
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam longint NOMINAL_PERIOD_FS = 64'd2560000;
  localparam int     START_RESET_CYCLES = 16;

  localparam logic [1:0] HEADER_DATA    = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;

  localparam logic [7:0] TYPE_IDLE  = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;

  // --------------------------------------------------------------------------
  // Settings, per physical lane unless named for the PCS lane
  // --------------------------------------------------------------------------

  // Every variable starts from its declaration, so that a bench may call the
  // tasks below at time zero.
  real    lane_ppm       [4] = '{default: 0.0};
  longint lane_period_fs [4] = '{default: NOMINAL_PERIOD_FS};
  longint lane_phase_fs  [4] = '{default: 0};
  int     lane_bit_offset[4] = '{default: 0};
  int     lane_delay_bits[4] = '{default: 0};
  int     pcs_on_lane    [4] = '{0, 1, 2, 3};
  int     lane_of_pcs    [4] = '{0, 1, 2, 3};
  bit     lane_stopped   [4] = '{default: 1'b0};
  bit     lane_clock_off [4] = '{default: 1'b0};
  int     bad_headers    [4] = '{default: 0};
  int     bad_markers    [4] = '{default: 0};
  int     foreign_markers[4] = '{default: 0};
  int     damaged_byte   [4] = '{default: -1};
  bit     reset_owned    [4] = '{default: 1'b0};
  int     corrupt_kind       = -1;
  int     corrupt_block      = 0;
  int     am_interval        = 16384;
  int     target_gap         = 12;
  longint far_end_period_fs  = 0;
  longint transmit_period_fs = NOMINAL_PERIOD_FS;

  // --------------------------------------------------------------------------
  // Transmitter state
  // --------------------------------------------------------------------------

  logic [7:0]  frame_data  [$];
  int          frame_length[$];
  int          open_length = 0;

  logic [65:0] lane_queue    [4][$];
  logic [65:0] last_block    [4] = '{default: {64'h0, HEADER_CONTROL}};

  // Arrival schedule of each physical lane, in units of 1/66 fs. Word k is
  // complete at schedule_base + (66 k + delay + 66 - offset) x transmit
  // period, and words_taken counts k.
  longint      schedule_base [4] = '{default: 0};
  longint      words_taken   [4] = '{default: 0};
  int          words_to_drop [4] = '{default: 0};

  logic [57:0] scrambler        = '1;
  int          rounds_made      = 0;
  int          rounds_to_marker = 0;
  bit          in_frame         = 1'b0;
  int          frame_remaining  = 0;
  int          gap_have         = 1000;
  int          gap_need         = 12;
  int          deficit          = 0;
  int          frame_block      = 0;
  int          damage_kind      = -1;
  int          damage_block     = 0;

  // Counts for the bench
  int frames_started   = 0;
  int frames_ended     = 0;
  int markers_sent     = 0;
  int blocks_sent  [4] = '{default: 0};
  int words_dropped[4] = '{default: 0};
  int dropped_round[4] = '{default: -1};

  // Lane outputs
  logic reset_level[4] = '{default: 1'b0};


  // --------------------------------------------------------------------------
  // Settings tasks
  // --------------------------------------------------------------------------

  // Offset of a physical lane's clock from 390.625 MHz in ppm. Unless
  // set_far_end_period says otherwise, the far end sends at the rate of the
  // slowest lane clock, so a faster lane shows a cycle with valid low now
  // and then.
  task automatic set_ppm(input int lane, input real ppm);
    set_lane_period(lane, longint'(real'(NOMINAL_PERIOD_FS) * 1.0e6 / (1.0e6 + ppm)));
  endtask

  // Lane clock and far-end block period in femtoseconds
  task automatic set_lane_period(input int lane, input longint period_fs);
    lane_period_fs[lane] = period_fs;
    lane_ppm[lane]       = (real'(NOMINAL_PERIOD_FS) / real'(period_fs) - 1.0) * 1.0e6;
    update_transmit_period();
  endtask

  task automatic set_far_end_period(input longint period_fs);
    far_end_period_fs = period_fs;
    update_transmit_period();
  endtask

  // A far end faster than a lane clock would overrun that lane, so the
  // slowest lane clock bounds the transmit period from below. The schedule
  // is rebased, so that no word already due moves.
  function automatic void update_transmit_period();
    longint period = far_end_period_fs;
    foreach (lane_period_fs[lane]) if (lane_period_fs[lane] > period) period = lane_period_fs[lane];
    foreach (schedule_base[lane]) begin
      schedule_base[lane] += schedule_bits(lane) * (transmit_period_fs - period);
    end
    transmit_period_fs = period;
  endfunction

  // Phase of a physical lane's clock, as a fraction of its period. The
  // edges move once, at the next rising edge, and never backwards.
  task automatic set_phase(input int lane, input real fraction);
    lane_phase_fs[lane] = longint'(fraction * real'(lane_period_fs[lane]));
  endtask

  // Bit position of the block boundary in a physical lane's words, 0 to 65.
  // A change in traffic breaks that lane's block lock.
  task automatic set_bit_offset(input int lane, input int bits);
    lane_bit_offset[lane] = bits % 66;
  endtask

  // Arrival delay of a physical lane in bits, where 66 bits are one block
  // of the far end, so lane skew is measured as IEEE 802.3 does, at the
  // block boundary and apart from the bit offset of the words. A delay that
  // falls by whole words drops them, so the lane runs ahead with the same
  // offset; a delay that rises holds valid low until the words are due.
  task automatic set_delay_bits(input int lane, input int bits);
    while (lane_delay_bits[lane] - bits >= 66) begin
      words_to_drop[lane]++;
      lane_delay_bits[lane] -= 66;
    end
    lane_delay_bits[lane] = bits;
  endtask

  // Delay of a physical lane in whole blocks
  task automatic set_skew(input int lane, input int blocks);
    set_delay_bits(lane, 66 * blocks);
  endtask

  // The lane's SerDes loses one 66-bit word. Block lock holds, and the lane
  // runs one block ahead of the others from then on.
  task automatic lose_word(input int lane);
    set_delay_bits(lane, lane_delay_bits[lane] - 66);
  endtask

  // The lane gains one word of random payload with a valid sync header, so
  // it runs one block behind the others from then on.
  task automatic insert_word(input int lane);
    lane_queue[lane].push_front({$urandom(), $urandom(), HEADER_DATA});
  endtask

  // PCS lane carried on each physical lane, in the format of the LANE_MAP
  // register. The four values must be a permutation of 0 to 3.
  task automatic set_lane_map(input int pcs0, input int pcs1, input int pcs2, input int pcs3);
    pcs_on_lane[0] = pcs0;
    pcs_on_lane[1] = pcs1;
    pcs_on_lane[2] = pcs2;
    pcs_on_lane[3] = pcs3;
    for (int lane = 0; lane < 4; lane++) lane_of_pcs[pcs_on_lane[lane]] = lane;
  endtask

  function automatic logic [7:0] lane_map_word();
    return {pcs_on_lane[3][1:0], pcs_on_lane[2][1:0], pcs_on_lane[1][1:0], pcs_on_lane[0][1:0]};
  endfunction

  // Marker period on every PCS lane in blocks, the marker included. The next
  // marker round keeps the old spacing.
  task automatic set_am_interval(input int blocks);
    am_interval = blocks;
  endtask

  // Average inter-frame gap in bytes, kept by deficit idle count.
  task automatic set_gap(input int bytes);
    target_gap = bytes;
  endtask

  // --------------------------------------------------------------------------
  // Frame queue
  // --------------------------------------------------------------------------

  // Queue one frame, destination address to FCS.
  task automatic send_frame(input logic [7:0] bytes[$]);
    foreach (bytes[index]) frame_data.push_back(bytes[index]);
    frame_length.push_back(bytes.size());
  endtask

  // Queue a frame byte by byte; end_frame closes it.
  task automatic push_byte(input logic [7:0] value);
    frame_data.push_back(value);
    open_length++;
  endtask

  task automatic end_frame();
    frame_length.push_back(open_length);
    open_length = 0;
  endtask

  // Frames queued and not yet started on the lanes.
  function automatic int frames_waiting();
    return frame_length.size();
  endfunction

  // --------------------------------------------------------------------------
  // Faults and lane control
  // --------------------------------------------------------------------------

  // Give the next count words of a physical lane an invalid sync header.
  task automatic inject_bad_headers(input int lane, input int count);
    bad_headers[lane] += count;
  endtask

  // Corrupt the next count markers of a PCS lane, so that they match no
  // lane's marker.
  task automatic inject_bad_markers(input int pcs_lane, input int count);
    bad_markers[pcs_lane] += count;
  endtask

  // Damage the next frame to start: its data block number at_block (0 is the
  // first after the start block) becomes an idle control block (kind 0),
  // gets an invalid sync header (kind 1), or becomes the start block of the
  // next queued frame with no gap (kind 2). The receiver ends the frame there
  // with an error and ignores the rest of it. Kind 2 with no frame queued
  // behaves as kind 0.
  task automatic corrupt_next_frame(input int kind, input int at_block);
    corrupt_kind  = kind;
    corrupt_block = at_block;
  endtask

  // Change one payload byte of the next marker of a PCS lane: 0 to 2 are
  // M0 to M2, 4 to 6 their complements. Every other byte of the marker
  // stays right.
  task automatic damage_marker_byte(input int pcs_lane, input int byte_index);
    damaged_byte[pcs_lane] = byte_index;
  endtask

  // Give the next count markers of a PCS lane the marker of the next PCS
  // lane number, well formed but wrong.
  task automatic inject_foreign_markers(input int pcs_lane, input int count);
    foreign_markers[pcs_lane] += count;
  endtask

  // The far end pauses for a number of block periods. Every lane holds
  // valid low meanwhile, no block is lost and the skew is kept.
  task automatic pause_lanes(input int cycles);
    foreach (schedule_base[lane]) schedule_base[lane] += 66 * longint'(cycles) * transmit_period_fs;
  endtask

  // Stop a physical lane, with valid held low or with its clock stopped. The
  // far end keeps sending, so the blocks of the stopped time are lost.
  task automatic stop_lane(input int lane, input bit stop_clock);
    lane_stopped[lane]   = 1'b1;
    lane_clock_off[lane] = stop_clock;
  endtask

  task automatic resume_lane(input int lane);
    lane_stopped[lane]   = 1'b0;
    lane_clock_off[lane] = 1'b0;
  endtask

  // Assert or release a lane reset at once. Every lane reset starts asserted
  // and is released after 16 cycles of its lane clock unless one of these two
  // tasks has been called for that lane.
  task automatic set_lane_reset(input int lane, input bit asserted);
    reset_owned[lane] = 1'b1;
    reset_level[lane] = !asserted;
  endtask

  // Hold a lane reset for a number of its own clock cycles.
  task automatic pulse_lane_reset(input int lane, input int cycles);
    reset_owned[lane] = 1'b1;
    reset_level[lane] = 1'b0;
    repeat (cycles) @(posedge lane_clk[lane]);
    @(negedge lane_clk[lane]);
    reset_level[lane] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Encoder
  // --------------------------------------------------------------------------

  function automatic logic [65:0] control_block(input logic [63:0] payload);
    return {payload, HEADER_CONTROL};
  endfunction

  function automatic logic [65:0] start_block();
    frame_remaining = frame_length.pop_front();
    in_frame        = 1'b1;
    frame_block     = 0;
    damage_kind     = corrupt_kind;
    damage_block    = corrupt_block;
    corrupt_kind    = -1;
    frames_started++;
    return control_block({8'hD5, {6{8'h55}}, TYPE_START});
  endfunction

  function automatic logic [65:0] next_block();
    logic [63:0] payload;
    int          kept;

    payload = '0;

    // Between frames
    if (!in_frame) begin
      if (frame_length.size() > 0 && gap_have >= gap_need) begin
        deficit += gap_have - target_gap;
        if (deficit < -3) deficit = -3;
        if (deficit > 4) deficit = 4;
        return start_block();
      end
      gap_have += 8;
      return control_block({56'h0, TYPE_IDLE});
    end

    // Frame cut by the start of the next one
    if (damage_kind == 2 && frame_block == damage_block) begin
      repeat (frame_remaining) void'(frame_data.pop_front());
      in_frame = 1'b0;
      frames_ended++;
      gap_have = 0;
      gap_need = 0;
      if (frame_length.size() > 0) return start_block();
      return control_block({56'h0, TYPE_IDLE});
    end

    // Data block
    if (frame_remaining >= 8) begin
      for (int index = 0; index < 8; index++) payload[8*index +: 8] = frame_data.pop_front();
      frame_remaining -= 8;
      frame_block++;
      if (damage_kind == 0 && frame_block == damage_block + 1) return control_block({56'h0, TYPE_IDLE});
      if (damage_kind == 1 && frame_block == damage_block + 1) return {payload, 2'b00};
      return {payload, HEADER_DATA};
    end

    // Terminate block with the last 0 to 7 bytes
    kept = frame_remaining;
    for (int index = 0; index < kept; index++) payload[8*(index+1) +: 8] = frame_data.pop_front();
    case (kept)
      0: payload[7:0] = 8'h87;
      1: payload[7:0] = 8'h99;
      2: payload[7:0] = 8'hAA;
      3: payload[7:0] = 8'hB4;
      4: payload[7:0] = 8'hCC;
      5: payload[7:0] = 8'hD2;
      6: payload[7:0] = 8'hE1;
      default: payload[7:0] = 8'hFF;
    endcase
    in_frame = 1'b0;
    frames_ended++;

    // Gap of the next frame: the one value that fits the block boundary
    // within -3 to +4 bytes of the target less the deficit.
    gap_have = 8 - kept;
    gap_need = gap_have;
    while (gap_need < target_gap - deficit - 3) gap_need += 8;
    return control_block(payload);
  endfunction

  function automatic logic [63:0] scramble(input logic [63:0] data);
    logic [63:0] result;
    for (int index = 0; index < 64; index++) begin
      result[index] = data[index] ^ scrambler[38] ^ scrambler[57];
      scrambler     = {scrambler[56:0], result[index]};
    end
    return result;
  endfunction

  function automatic logic [65:0] marker_block(input int pcs_lane);
    logic [23:0] marker;
    logic [7:0]  bip;
    logic [63:0] payload;
    int          number = pcs_lane;
    if (foreign_markers[pcs_lane] > 0) begin
      foreign_markers[pcs_lane]--;
      number = (pcs_lane + 1) % 4;
    end
    case (number)
      0: marker = 24'h477690;
      1: marker = 24'hE6C4F0;
      2: marker = 24'h9B65C5;
      default: marker = 24'h3D79A2;
    endcase
    bip = 8'($urandom());
    if (bad_markers[pcs_lane] > 0) begin
      bad_markers[pcs_lane]--;
      marker[7:0] = ~marker[7:0];
    end
    payload = {~bip, ~marker, bip, marker};
    if (damaged_byte[pcs_lane] >= 0) begin
      payload[8*damaged_byte[pcs_lane] +: 8] ^= 8'(1 + $urandom_range(254));
      damaged_byte[pcs_lane] = -1;
    end
    return control_block(payload);
  endfunction

  // One block for each PCS lane, to the physical lane that carries it
  function automatic void make_round();
    logic [65:0] block;
    if (rounds_to_marker <= 0) begin
      for (int pcs_lane = 0; pcs_lane < 4; pcs_lane++) begin
        lane_queue[lane_of_pcs[pcs_lane]].push_back(marker_block(pcs_lane));
      end
      markers_sent++;
      rounds_to_marker = am_interval - 1;
    end else begin
      for (int pcs_lane = 0; pcs_lane < 4; pcs_lane++) begin
        block = next_block();
        lane_queue[lane_of_pcs[pcs_lane]].push_back({scramble(block[65:2]), block[1:0]});
      end
      rounds_to_marker--;
    end
    rounds_made++;
  endfunction

  // Round numbers count from 0 at time zero. A lane's word k carries the
  // start of round k's block, as long as no word has been inserted.
  function automatic int next_marker_round();
    return rounds_made + ((rounds_to_marker > 0) ? rounds_to_marker : 0);
  endfunction

  // Time at which a lane's block of a round has fully arrived
  function automatic longint block_due_fs(input int lane, input int round);
    longint word = longint'(round) + ((lane_bit_offset[lane] > 0) ? 1 : 0);
    longint bits = 66 * word + lane_delay_bits[lane] + 66 - lane_bit_offset[lane];
    return (schedule_base[lane] + bits * transmit_period_fs) / 66;
  endfunction

  // Next word of a physical lane, with its bit offset and injected faults
  function automatic logic [65:0] next_word(input int lane);
    logic [65:0]  block;
    logic [131:0] pair;
    while (lane_queue[lane].size() == 0) make_round();
    block = lane_queue[lane].pop_front();
    if (bad_headers[lane] > 0) begin
      block[1:0] = bad_headers[lane][0] ? 2'b11 : 2'b00;
      bad_headers[lane]--;
    end
    pair = {block, last_block[lane]} >> (66 - lane_bit_offset[lane]);
    last_block[lane] = block;
    words_taken[lane]++;
    blocks_sent[lane]++;
    return pair[65:0];
  endfunction

  // Position of a lane's next word in its arrival schedule, in bits
  function automatic longint schedule_bits(input int lane);
    return 66 * words_taken[lane] + lane_delay_bits[lane] + 66 - lane_bit_offset[lane];
  endfunction

  function automatic bit word_due(input int lane, input longint at_fs);
    return schedule_base[lane] + schedule_bits(lane) * transmit_period_fs <= 66 * at_fs;
  endfunction

  // --------------------------------------------------------------------------
  // Lane clocks and words
  // --------------------------------------------------------------------------

  // Edges are placed on an exact femtosecond schedule and rounded to the
  // simulator's step one at a time, so the mean period keeps its ppm offset
  // however coarse the time precision is.
  function automatic longint now_fs();
    return longint'($realtime / 1ns * 1.0e6);
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        tick           = 1'b0;
    logic        clock_on       = 1'b1;
    int          cycle          = 0;
    longint      edge_fs        = 0;
    longint      rise_fs        = 0;
    longint      phase_fs       = 0;
    logic [65:0] block_out      = '0;
    logic        valid_out      = 1'b0;

    assign lane_clk[lane]   = tick & clock_on;
    assign lane_rst_n[lane] = reset_level[lane];
    assign lane_block[lane] = block_out;
    assign lane_valid[lane] = valid_out;

    initial begin : clock_process
      forever begin
        edge_fs  += lane_period_fs[lane] / 2;
        edge_fs  += (lane_phase_fs[lane] - phase_fs + lane_period_fs[lane]) % lane_period_fs[lane];
        phase_fs  = lane_phase_fs[lane];
        #(real'(edge_fs - now_fs()) / 1.0e6 * 1ns);
        rise_fs = edge_fs;
        tick    = 1'b1;
        edge_fs += lane_period_fs[lane] - lane_period_fs[lane] / 2;
        #(real'(edge_fs - now_fs()) / 1.0e6 * 1ns);
        tick = 1'b0;
      end
    end

    // A stopped clock is held low from a falling edge, so no pulse is cut
    always @(negedge tick) begin
      clock_on <= !lane_clock_off[lane];
      cycle    <= cycle + 1;

      // Starting reset
      if (cycle == START_RESET_CYCLES && !reset_owned[lane]) reset_level[lane] <= 1'b1;
    end

    // A word is sent at the first rising edge at which it has fully arrived.
    // The edge is taken from the exact schedule, not from the rounded time,
    // so that a word due within a time step of an edge keeps its cycle.
    always @(posedge tick) begin
      while (words_to_drop[lane] > 0) begin
        dropped_round[lane] = int'(words_taken[lane]);
        void'(next_word(lane));
        words_to_drop[lane]--;
        words_dropped[lane]++;
      end
      if (word_due(lane, rise_fs)) begin
        block_out <= next_word(lane);
        valid_out <= !lane_stopped[lane];
      end else begin
        valid_out <= 1'b0;
      end
    end
  end

endmodule
