// ============================================================================
// lad_port.sv : port partition, four lanes to one frame stream
// ============================================================================

module lad_port #(
  parameter int EB_DEPTH = 8
) (
  // Lanes
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [65:0]  lane0_block,
  input  logic         lane0_valid,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [65:0]  lane1_block,
  input  logic         lane1_valid,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [65:0]  lane2_block,
  input  logic         lane2_valid,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [65:0]  lane3_block,
  input  logic         lane3_valid,

  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Egress
  output logic [127:0] eg_data,
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [3:0]   eg_empty,
  output logic         eg_error,
  output logic [15:0]  eg_decision,

  // Spill
  output logic         sp_valid,
  output logic [23:0]  sp_desc,
  input  logic         sp_credit,
  output logic         sp_restart,

  // Lookup
  input  logic         lkup_slot,
  input  logic         lkup_ready,
  output logic         lkup_valid,
  output logic [11:0]  lkup_flow_hash,
  output logic [15:0]  lkup_member_hash,
  output logic [6:0]   lkup_group,
  output logic [3:0]   lkup_tag,

  // Decision
  input  logic         dec_valid,
  input  logic [3:0]   dec_tag,
  input  logic [15:0]  dec_decision,

  // Register bus
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic       core_reset_n;
  logic [3:0] lane_clk;
  logic [3:0] lane_reset_in_n;
  logic [3:0] lane_reset_n;
  logic [3:0] lane_valid;
  logic [3:0][65:0] lane_block;

  assign lane_clk        = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_reset_in_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_valid      = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_block      = {lane3_block, lane2_block, lane1_block, lane0_block};

  lad_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane_reset
    lad_reset_sync u_lane_reset_sync (
      .clk       (lane_clk[l]),
      .rst_n_in  (lane_reset_in_n[l]),
      .test_mode (test_mode),
      .rst_n_out (lane_reset_n[l])
    );
  end

  // The read pointers stay put for the first 12 cycles of a core reset, so
  // that every lane sees the core inactive before they move.
  logic [11:0] core_reset_age;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_reset_age <= {core_reset_age[10:0], 1'b1};
    end else begin
      core_reset_age <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [3:0]       advance;
  logic [3:0]       block_advance;
  logic [3:0]       word_advance;
  logic [3:0][65:0] word;
  logic [3:0]       word_valid;
  logic [3:0]       lane_up;
  logic [3:0]       overflow;
  logic [3:0][65:0] block;
  logic [3:0]       block_valid;
  logic [3:0]       block_formed_locked;
  logic [3:0]       block_locked;
  logic [3:0][65:0] head;
  logic [3:0]       head_valid;
  logic [3:0]       head_marker;
  logic [3:0]       head_own_marker;
  logic [3:0]       ahead;
  logic [3:0]       marker_locked;
  logic [3:0][1:0]  lane_id;
  logic             realign;
  logic [15:0]      am_interval;
  logic [15:0]      search_interval;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic lane_restart;

    assign lane_restart = realign | ~lane_up[l];

    // The head moves on advance. The block and word registers also move
    // whenever the register after them is empty, so a lane held at its head
    // keeps its next two words there and not in its buffer (partition
    // chapter, section 3.2).
    assign block_advance[l] = advance[l] | ~block_valid[l];
    assign word_advance[l]  = block_advance[l] | ~word_valid[l];

    lad_elastic_buffer #(
      .EB_DEPTH (EB_DEPTH)
    ) u_elastic_buffer (
      .lane_clk        (lane_clk[l]),
      .lane_rst_n      (lane_reset_n[l]),
      .lane_block      (lane_block[l]),
      .lane_valid      (lane_valid[l]),
      .core_clk        (core_clk),
      .core_rst_n      (core_reset_n),
      .core_reset_aged (core_reset_age[11]),
      .scan_en         (scan_en),
      .advance         (word_advance[l]),
      .word            (word[l]),
      .word_valid      (word_valid[l]),
      .lane_up         (lane_up[l]),
      .overflow        (overflow[l])
    );

    lad_block_lock u_block_lock (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .restart      (lane_restart),
      .advance      (block_advance[l]),
      .word         (word[l]),
      .word_valid   (word_valid[l]),
      .block        (block[l]),
      .block_valid  (block_valid[l]),
      .block_locked (block_formed_locked[l]),
      .locked       (block_locked[l])
    );

    lad_am_lock u_am_lock (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .restart         (lane_restart),
      .advance         (advance[l]),
      .interval        (search_interval),
      .block           (block[l]),
      .block_valid     (block_valid[l]),
      .block_locked    (block_formed_locked[l]),
      .head            (head[l]),
      .head_valid      (head_valid[l]),
      .head_marker     (head_marker[l]),
      .head_own_marker (head_own_marker[l]),
      .ahead           (ahead[l]),
      .locked          (marker_locked[l]),
      .lane_id         (lane_id[l])
    );
  end

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------

  logic         round_ready;
  logic         round_fire;
  logic [255:0] round_payload;
  logic [7:0]   round_header;
  logic         aligned;
  logic         searching;
  logic         mismatch;
  logic         lost;
  logic         realign_counted;

  lad_deskew u_deskew (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .restart         (realign),
    .head            (head),
    .head_valid      (head_valid),
    .head_marker     (head_marker),
    .head_own_marker (head_own_marker),
    .ahead           (ahead),
    .marker_locked   (marker_locked),
    .lane_id         (lane_id),
    .round_ready     (round_ready),
    .advance         (advance),
    .round_fire      (round_fire),
    .round_payload   (round_payload),
    .round_header    (round_header),
    .aligned         (aligned),
    .searching       (searching),
    .mismatch        (mismatch)
  );

  // Loss of alignment. While searching, each lane relocks on its own.
  assign lost = (|overflow) | ~(&lane_up) | mismatch
              | (~searching & ~((&block_locked) & (&marker_locked)));

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      realign         <= 1'b0;
      realign_counted <= 1'b0;
    end else begin
      realign         <= lost;
      realign_counted <= lost & aligned & ~realign;
    end
  end

  // A new marker interval takes effect at the next search.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      search_interval <= '0;
    end else if (searching) begin
      search_interval <= am_interval;
    end
  end

  // --------------------------------------------------------------------------
  // Descrambler and decoder
  // --------------------------------------------------------------------------

  logic [255:0] payload;
  logic         primed;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [3:0]   beat_empty;
  logic         beat_error;
  logic         close_valid;
  logic         close_error;

  lad_descrambler u_descrambler (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .restart    (realign),
    .round_fire (round_fire),
    .scrambled  (round_payload),
    .payload    (payload),
    .primed     (primed)
  );

  lad_decoder u_decoder (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .restart     (realign),
    .round_fire  (round_fire),
    .payload     (payload),
    .header      (round_header),
    .skip        (~primed),
    .round_ready (round_ready),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_sop    (beat_sop),
    .beat_eop    (beat_eop),
    .beat_empty  (beat_empty),
    .beat_error  (beat_error),
    .close_valid (close_valid),
    .close_error (close_error)
  );

  // --------------------------------------------------------------------------
  // Hold pipeline, parser and hashes
  // --------------------------------------------------------------------------

  logic         parse_valid;
  logic [127:0] parse_data;
  logic         parse_sop;
  logic         parse_eop;
  logic [3:0]   parse_tag;
  logic         key_valid;
  logic [319:0] key;
  logic [6:0]   key_group;
  logic [3:0]   key_tag;
  logic         request_push;
  logic [2:0]   request_index;
  logic [11:0]  request_flow;
  logic         lookup_sent;
  logic         credit_available;
  logic         spill_fire;
  logic [23:0]  spill_desc;
  logic         spill_drop;
  logic         hold_overflow;
  logic [6:0]   default_group;

  lad_hold_pipeline u_hold_pipeline (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_empty       (beat_empty),
    .beat_error       (beat_error),
    .close_valid      (close_valid),
    .close_error      (close_error),
    .parse_valid      (parse_valid),
    .parse_data       (parse_data),
    .parse_sop        (parse_sop),
    .parse_eop        (parse_eop),
    .parse_tag        (parse_tag),
    .request_push     (request_push),
    .request_index    (request_index),
    .request_flow     (request_flow),
    .lookup_sent      (lookup_sent),
    .dec_valid        (dec_valid),
    .dec_tag          (dec_tag),
    .dec_decision     (dec_decision),
    .credit_available (credit_available),
    .spill_fire       (spill_fire),
    .spill_desc       (spill_desc),
    .spill_drop       (spill_drop),
    .eg_data          (eg_data),
    .eg_valid         (eg_valid),
    .eg_ready         (eg_ready),
    .eg_sop           (eg_sop),
    .eg_eop           (eg_eop),
    .eg_empty         (eg_empty),
    .eg_error         (eg_error),
    .eg_decision      (eg_decision),
    .hold_overflow    (hold_overflow)
  );

  lad_header_parser u_header_parser (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .default_group (default_group),
    .beat_valid    (parse_valid),
    .beat_data     (parse_data),
    .beat_sop      (parse_sop),
    .beat_eop      (parse_eop),
    .beat_tag      (parse_tag),
    .key_valid     (key_valid),
    .key           (key),
    .group         (key_group),
    .tag           (key_tag)
  );

  lad_flow_hash u_flow_hash (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .key_valid        (key_valid),
    .key              (key),
    .group            (key_group),
    .tag              (key_tag),
    .request_push     (request_push),
    .request_index    (request_index),
    .request_flow     (request_flow),
    .lkup_slot        (lkup_slot),
    .lkup_ready       (lkup_ready),
    .lkup_valid       (lkup_valid),
    .lkup_flow_hash   (lkup_flow_hash),
    .lkup_member_hash (lkup_member_hash),
    .lkup_group       (lkup_group),
    .lkup_tag         (lkup_tag),
    .lookup_sent      (lookup_sent)
  );

  // --------------------------------------------------------------------------
  // Spill and registers
  // --------------------------------------------------------------------------

  logic [4:0] credit_count;
  logic       credit_error;

  lad_spill_request u_spill_request (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .spill_fire       (spill_fire),
    .spill_desc       (spill_desc),
    .credit_available (credit_available),
    .sp_valid         (sp_valid),
    .sp_desc          (sp_desc),
    .sp_credit        (sp_credit),
    .sp_restart       (sp_restart),
    .credit_count     (credit_count),
    .credit_error     (credit_error)
  );

  lad_port_regs u_port_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .default_group (default_group),
    .am_interval   (am_interval),
    .block_locked  (block_locked),
    .marker_locked (marker_locked),
    .aligned       (aligned),
    .sp_restart    (sp_restart),
    .credit_count  (credit_count),
    .lane_map      (lane_id),
    .frame_done    (eg_valid & eg_ready & eg_eop),
    .error_frame   (eg_valid & eg_ready & eg_eop & eg_error),
    .spill_sent    (sp_valid),
    .spill_drop    (spill_drop),
    .realign       (realign_counted),
    .hold_overflow (hold_overflow),
    .credit_error  (credit_error)
  );

endmodule
