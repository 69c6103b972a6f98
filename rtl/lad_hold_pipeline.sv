// ============================================================================
// lad_hold_pipeline.sv : frame hold, decision merge and egress register
// ============================================================================

module lad_hold_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [3:0]   beat_empty,
  input  logic         beat_error,
  input  logic         close_valid,
  input  logic         close_error,

  output logic         parse_valid,
  output logic [127:0] parse_data,
  output logic         parse_sop,
  output logic         parse_eop,
  output logic [3:0]   parse_tag,

  input  logic         request_push,
  input  logic [2:0]   request_index,
  input  logic [11:0]  request_flow,
  input  logic         lookup_sent,

  input  logic         dec_valid,
  input  logic [3:0]   dec_tag,
  input  logic [15:0]  dec_decision,

  input  logic         credit_available,
  output logic         spill_fire,
  output logic [23:0]  spill_desc,
  output logic         spill_drop,

  output logic [127:0] eg_data,
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [3:0]   eg_empty,
  output logic         eg_error,
  output logic [15:0]  eg_decision,

  output logic         hold_overflow
);

  localparam int HOLD_BEATS     = 32;
  localparam int MAX_FRAMES     = 8;
  localparam int MAX_REQUESTS   = 4;
  localparam int SPILL_BIT      = 10;
  localparam int DROP_BIT       = 11;

  typedef struct packed {
    logic         error;
    logic [3:0]   empty;
    logic         eop;
    logic         sop;
    logic [127:0] data;
  } beat_t;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    DISCARD
  } frame_state_t;

  // --------------------------------------------------------------------------
  // Frame accounting
  // --------------------------------------------------------------------------

  logic [3:0] next_tag;
  logic [3:0] egress_tag;
  logic [3:0] expect_tag;
  logic [2:0] requests_waiting;
  logic [3:0] decisions_due;
  logic [3:0] frames_held;
  logic       admit_frame;
  logic       frame_released;
  logic       decision_accept;

  assign frames_held = next_tag - egress_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag         <= '0;
      egress_tag       <= '0;
      expect_tag       <= '0;
      requests_waiting <= '0;
      decisions_due    <= '0;
    end else begin
      next_tag         <= next_tag + 4'(admit_frame);
      egress_tag       <= egress_tag + 4'(frame_released);
      expect_tag       <= expect_tag + 4'(decision_accept);
      requests_waiting <= requests_waiting + 3'(admit_frame) - 3'(lookup_sent);
      decisions_due    <= decisions_due + 4'(lookup_sent) - 4'(decision_accept);
    end
  end

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------

  // The newest beat of a frame waits here until the next one arrives, so a
  // frame can still be ended on it by a close, a cut or a realignment.
  frame_state_t frame_state;
  beat_t        staging;
  logic         staging_valid;
  logic [3:0]   staging_tag;
  logic [5:0]   fifo_count;
  logic         room;
  logic         staging_move;
  logic         staging_load;
  logic         staging_cut;
  logic         frame_dropped;

  assign room = (fifo_count != 6'(HOLD_BEATS));

  always_comb begin
    staging_move  = 1'b0;
    staging_load  = 1'b0;
    staging_cut   = 1'b0;
    frame_dropped = 1'b0;
    admit_frame   = 1'b0;
    if (beat_valid) begin
      if (beat_sop) begin
        admit_frame = (~staging_valid | room)
                    & (frames_held < 4'(MAX_FRAMES))
                    & (requests_waiting < 3'(MAX_REQUESTS));
        staging_move  = admit_frame & staging_valid;
        staging_load  = admit_frame;
        frame_dropped = ~admit_frame;
      end else if (frame_state == OPEN) begin
        staging_move = room;
        staging_load = room;
        staging_cut  = ~room;
      end
    end else if (staging_valid && staging.eop && room) begin
      staging_move = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state   <= IDLE;
      staging_valid <= 1'b0;
    end else begin
      if (close_valid) begin
        frame_state <= IDLE;
      end else if (beat_valid) begin
        if (beat_eop) begin
          frame_state <= IDLE;
        end else if (beat_sop) begin
          frame_state <= admit_frame ? OPEN : DISCARD;
        end else if (staging_cut) begin
          frame_state <= DISCARD;
        end
      end
      if (staging_load) begin
        staging_valid <= 1'b1;
      end else if (staging_move) begin
        staging_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staging_load) begin
      staging.data  <= beat_data;
      staging.sop   <= beat_sop;
      staging.eop   <= beat_eop;
      staging.empty <= beat_empty;
      staging.error <= beat_error;
    end else if (close_valid && frame_state == OPEN) begin
      staging.eop   <= 1'b1;
      staging.error <= close_error;
    end else if (staging_cut) begin
      staging.eop   <= 1'b1;
      staging.error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (admit_frame) begin
      staging_tag <= next_tag;
    end
  end

  assign hold_overflow = frame_dropped | staging_cut;

  assign parse_valid = staging_move;
  assign parse_data  = staging.data;
  assign parse_sop   = staging.sop;
  assign parse_eop   = staging.eop;
  assign parse_tag   = staging_tag;

  // --------------------------------------------------------------------------
  // Beat store
  // --------------------------------------------------------------------------

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  beat_t      slot_beat [HOLD_BEATS];
  logic       head_present;
  beat_t      head;
  logic       head_take;

  for (genvar s = 0; s < HOLD_BEATS; s++) begin : g_slot
    logic  slot_clk;
    beat_t held;

    lad_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (staging_move & (write_pointer == 5'(s))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= staging;
    end

    assign slot_beat[s] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(staging_move);
      read_pointer  <= read_pointer + 5'(head_take);
      fifo_count    <= fifo_count + 6'(staging_move) - 6'(head_take);
    end
  end

  assign head_present = (fifo_count != 6'd0);
  assign head         = slot_beat[read_pointer];

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------

  logic [15:0]           decision_store [MAX_FRAMES];
  logic [MAX_FRAMES-1:0] decision_held;
  logic [11:0]           flow_store [MAX_FRAMES];
  logic [2:0]            egress_index;
  logic                  bypass;
  logic                  decision_ready;
  logic [15:0]           decision;
  logic                  spill;
  logic [15:0]           merged;

  assign egress_index    = egress_tag[2:0];
  assign decision_accept = dec_valid & (decisions_due != 4'd0) & (dec_tag == expect_tag);
  assign bypass          = decision_accept & (dec_tag == egress_tag);
  assign decision_ready  = decision_held[egress_index] | bypass;
  assign decision        = decision_held[egress_index] ? decision_store[egress_index] : dec_decision;

  always_ff @(posedge clk) begin
    if (decision_accept) begin
      decision_store[dec_tag[2:0]] <= dec_decision;
    end
  end

  always_ff @(posedge clk) begin
    if (request_push) begin
      flow_store[request_index] <= request_flow;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_held <= '0;
    end else begin
      for (int f = 0; f < MAX_FRAMES; f++) begin
        if (frame_released && egress_index == 3'(f)) begin
          decision_held[f] <= 1'b0;
        end else if (decision_accept && dec_tag[2:0] == 3'(f)) begin
          decision_held[f] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head to egress
  // --------------------------------------------------------------------------

  logic  skid_valid;
  beat_t skid;
  logic [15:0] skid_decision;
  beat_t offer;
  logic [15:0] offer_decision;

  assign head_take      = head_present & (~head.sop | decision_ready) & ~skid_valid;
  assign frame_released = head_take & head.sop;

  assign spill  = decision[SPILL_BIT];
  assign merged = {decision[15:DROP_BIT+1], spill & ~credit_available, decision[DROP_BIT-1:0]};

  assign offer          = head;
  assign offer_decision = head.sop ? merged : 16'd0;

  assign spill_fire = frame_released & spill & credit_available;
  assign spill_drop = frame_released & spill & ~credit_available;
  assign spill_desc = {egress_tag, flow_store[egress_index], 3'b000, decision[4:0]};

  // Skid buffer: the head is taken only while the skid register is empty,
  // so eg_ready reaches the output registers and nothing further back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!eg_valid || eg_ready) begin
      eg_valid   <= skid_valid | head_take;
      skid_valid <= 1'b0;
    end else if (head_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!eg_valid || eg_ready) begin
      eg_data <= skid_valid ? skid.data : offer.data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_sop      <= 1'b0;
      eg_eop      <= 1'b0;
      eg_empty    <= '0;
      eg_error    <= 1'b0;
      eg_decision <= '0;
    end else if (!eg_valid || eg_ready) begin
      if (skid_valid) begin
        eg_sop      <= skid.sop;
        eg_eop      <= skid.eop;
        eg_empty    <= skid.empty;
        eg_error    <= skid.error;
        eg_decision <= skid_decision;
      end else if (head_take) begin
        eg_sop      <= offer.sop;
        eg_eop      <= offer.eop;
        eg_empty    <= offer.empty;
        eg_error    <= offer.error;
        eg_decision <= offer_decision;
      end else begin
        eg_sop      <= 1'b0;
        eg_eop      <= 1'b0;
        eg_empty    <= '0;
        eg_error    <= 1'b0;
        eg_decision <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      skid          <= offer;
      skid_decision <= offer_decision;
    end
  end

endmodule
