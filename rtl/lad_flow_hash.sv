// ============================================================================
// lad_flow_hash.sv : CRC flow hashes and the lookup request queue
// ============================================================================

module lad_flow_hash (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         key_valid,
  input  logic [319:0] key,
  input  logic [6:0]   group,
  input  logic [3:0]   tag,

  output logic         request_push,
  output logic [2:0]   request_index,
  output logic [11:0]  request_flow,

  input  logic         lkup_slot,
  input  logic         lkup_ready,
  output logic         lkup_valid,
  output logic [11:0]  lkup_flow_hash,
  output logic [15:0]  lkup_member_hash,
  output logic [6:0]   lkup_group,
  output logic [3:0]   lkup_tag,
  output logic         lookup_sent
);

  // --------------------------------------------------------------------------
  // CRC matrices
  // --------------------------------------------------------------------------

  // The key is fed byte 0 first, each byte most significant bit first, so
  // stream bit t is key bit 8*(t/8) + 7 - t%8.
  localparam int KEY_BITS   = 320;
  localparam int PART_BITS  = 80;
  localparam int PARTS      = KEY_BITS / PART_BITS;
  localparam int FLOW_BITS  = 12;
  localparam int MEMBER_BITS = 16;

  typedef logic [15:0][KEY_BITS-1:0] masks_t;

  function automatic masks_t crc_masks(input logic [31:0] polynomial, input int width);
    logic [31:0][KEY_BITS-1:0] state;
    logic [KEY_BITS-1:0]       feedback;
    masks_t                    low;
    for (int j = 0; j < 32; j++) begin
      state[j] = '0;
    end
    for (int t = 0; t < KEY_BITS; t++) begin
      feedback = state[width-1];
      feedback[8*(t/8) + 7 - t%8] = ~feedback[8*(t/8) + 7 - t%8];
      for (int j = 31; j > 0; j--) begin
        state[j] = state[j-1] ^ (polynomial[j] ? feedback : '0);
      end
      state[0] = polynomial[0] ? feedback : '0;
    end
    for (int j = 0; j < 16; j++) begin
      low[j] = state[j];
    end
    return low;
  endfunction

  function automatic logic [31:0] crc_of_zeros(input logic [31:0] polynomial, input int width, input logic [31:0] initial_value);
    logic [31:0] crc;
    logic        feedback;
    crc = initial_value;
    for (int t = 0; t < KEY_BITS; t++) begin
      feedback = crc[width-1];
      crc      = (crc << 1) ^ (feedback ? polynomial : 32'd0);
    end
    return crc;
  endfunction

  localparam masks_t      FLOW_MASKS   = crc_masks(32'h04C1_1DB7, 32);
  localparam masks_t      MEMBER_MASKS = crc_masks(32'h0000_1021, 16);
  localparam logic [31:0] FLOW_BASE    = crc_of_zeros(32'h04C1_1DB7, 32, 32'hFFFF_FFFF);
  localparam logic [31:0] MEMBER_BASE  = crc_of_zeros(32'h0000_1021, 16, 32'h0000_FFFF);

  // --------------------------------------------------------------------------
  // Stage 1: partial sums over four parts of the key
  // --------------------------------------------------------------------------

  logic [FLOW_BITS-1:0][PARTS-1:0]   flow_partial;
  logic [MEMBER_BITS-1:0][PARTS-1:0] member_partial;
  logic                              partial_valid;
  logic [6:0]                        partial_group;
  logic [3:0]                        partial_tag;

  always_ff @(posedge clk) begin
    if (key_valid) begin
      for (int j = 0; j < FLOW_BITS; j++) begin
        for (int q = 0; q < PARTS; q++) begin
          flow_partial[j][q] <= ^(key[PART_BITS*q +: PART_BITS] & FLOW_MASKS[j][PART_BITS*q +: PART_BITS]);
        end
      end
      for (int j = 0; j < MEMBER_BITS; j++) begin
        for (int q = 0; q < PARTS; q++) begin
          member_partial[j][q] <= ^(key[PART_BITS*q +: PART_BITS] & MEMBER_MASKS[j][PART_BITS*q +: PART_BITS]);
        end
      end
      partial_group <= group;
      partial_tag   <= tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= key_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: hashes
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [11:0] flow;
    logic [15:0] member;
    logic [6:0]  group;
    logic [3:0]  tag;
  } request_t;

  request_t fresh;

  always_comb begin
    for (int j = 0; j < FLOW_BITS; j++) begin
      fresh.flow[j] = FLOW_BASE[j] ^ (^flow_partial[j]);
    end
    for (int j = 0; j < MEMBER_BITS; j++) begin
      fresh.member[j] = MEMBER_BASE[j] ^ (^member_partial[j]);
    end
    fresh.group = partial_group;
    fresh.tag   = partial_tag;
  end

  assign request_push  = partial_valid;
  assign request_index = partial_tag[2:0];
  assign request_flow  = fresh.flow;

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  // Entry 0 drives the lookup pins. The hold pipeline admits no frame while
  // four requests wait, so the queue never overflows.
  localparam int QUEUE_DEPTH = 4;

  request_t [QUEUE_DEPTH-1:0] entry;
  logic     [QUEUE_DEPTH-1:0] entry_valid;
  logic     [QUEUE_DEPTH:0]   valid_above;
  logic     [QUEUE_DEPTH-1:0] fill;

  assign lookup_sent = entry_valid[0] & lkup_slot & lkup_ready;
  assign valid_above = {1'b0, entry_valid};

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (lookup_sent) begin
        fill[i] = partial_valid & entry_valid[i] & ~valid_above[i+1];
      end else if (i == 0) begin
        fill[i] = partial_valid & ~entry_valid[0];
      end else begin
        fill[i] = partial_valid & entry_valid[i-1] & ~entry_valid[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_valid[i] <= fill[i] | (lookup_sent ? valid_above[i+1] : entry_valid[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (fill[i]) begin
        entry[i] <= fresh;
      end else if (lookup_sent && i < QUEUE_DEPTH - 1) begin
        entry[i] <= entry[(i < QUEUE_DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign lkup_valid       = entry_valid[0];
  assign lkup_flow_hash   = entry[0].flow;
  assign lkup_member_hash = entry[0].member;
  assign lkup_group       = entry[0].group;
  assign lkup_tag         = entry[0].tag;

endmodule
