// ============================================================================
// lad_elastic_buffer.sv : lane-to-core block buffer with Gray pointers
// ============================================================================

module lad_elastic_buffer #(
  parameter int EB_DEPTH = 8
) (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [65:0] lane_block,
  input  logic        lane_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_aged,
  input  logic        scan_en,

  input  logic        advance,
  output logic [65:0] word,
  output logic        word_valid,
  output logic        lane_up,
  output logic        overflow
);

  // --------------------------------------------------------------------------
  // Pointer coding
  // --------------------------------------------------------------------------

  localparam int SLOT_WIDTH    = $clog2(EB_DEPTH);
  localparam int POINTER_WIDTH = $clog2(2 * EB_DEPTH);
  localparam int GRAY_OFFSET   = (2 ** POINTER_WIDTH) / 2 - EB_DEPTH;

  typedef struct packed {
    logic                  wrap;
    logic [SLOT_WIDTH-1:0] slot;
  } position_t;

  function automatic logic [POINTER_WIDTH-1:0] gray_of(input position_t position);
    logic [POINTER_WIDTH-1:0] index;
    index = POINTER_WIDTH'(position.slot) + POINTER_WIDTH'(GRAY_OFFSET);
    if (position.wrap) begin
      index = index + POINTER_WIDTH'(EB_DEPTH);
    end
    return index ^ (index >> 1);
  endfunction

  function automatic position_t position_of(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] index;
    position_t                position;
    index[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      index[i] = index[i+1] ^ gray[i];
    end
    index = index - POINTER_WIDTH'(GRAY_OFFSET);
    position.wrap = (index >= POINTER_WIDTH'(EB_DEPTH));
    if (position.wrap) begin
      index = index - POINTER_WIDTH'(EB_DEPTH);
    end
    position.slot = index[SLOT_WIDTH-1:0];
    return position;
  endfunction

  function automatic logic [POINTER_WIDTH:0] index_of(input position_t position);
    return position.wrap ? (POINTER_WIDTH + 1)'(position.slot) + (POINTER_WIDTH + 1)'(EB_DEPTH)
                         : (POINTER_WIDTH + 1)'(position.slot);
  endfunction

  function automatic position_t next_position(input position_t position);
    position_t next;
    if (position.slot == SLOT_WIDTH'(EB_DEPTH - 1)) begin
      next.slot = '0;
      next.wrap = ~position.wrap;
    end else begin
      next.slot = position.slot + 1'b1;
      next.wrap = position.wrap;
    end
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Lane side
  // --------------------------------------------------------------------------

  logic [65:0]              block_in;
  logic                     valid_in;
  logic                     lane_active;
  logic [1:0]               lane_reset_delay;
  position_t                write_position;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic                     write_enable;
  logic [EB_DEPTH-1:0]      slot_clk;
  logic [65:0]              slot_data [EB_DEPTH];

  logic [POINTER_WIDTH-1:0] write_gray_core;
  logic                     lane_active_core;
  position_t                write_position_core;
  position_t                read_position;
  logic                     core_active;
  logic [2:0]               warmup;
  logic                     tracking;
  logic                     available;
  logic [POINTER_WIDTH:0]   occupancy;

  always_ff @(posedge lane_clk) begin
    block_in <= lane_block;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= lane_valid;
    end
  end

  // The pointer is cleared two cycles into the reset, after the core has
  // had time to see lane_active fall, so it never reads the jump.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      lane_active      <= 1'b0;
      lane_reset_delay <= {lane_reset_delay[0], 1'b0};
    end else begin
      lane_active      <= 1'b1;
      lane_reset_delay <= 2'b11;
    end
  end

  // No full check on this side. The core flags an overflow before an
  // overwritten slot can be read.
  assign write_enable = valid_in & lane_active;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      if (!lane_reset_delay[1]) begin
        write_position <= '0;
        write_gray     <= gray_of('0);
      end
    end else if (write_enable) begin
      write_position <= next_position(write_position);
      write_gray     <= gray_of(next_position(write_position));
    end
  end

  // Storage slots
  for (genvar s = 0; s < EB_DEPTH; s++) begin : g_slot
    lad_clock_gate u_slot_gate (
      .clk     (lane_clk),
      .en      (write_enable & (write_position.slot == SLOT_WIDTH'(s))),
      .test_en (scan_en),
      .gclk    (slot_clk[s])
    );

    logic [65:0] held;

    always_ff @(posedge slot_clk[s]) begin
      held <= block_in;
    end

    assign slot_data[s] = held;
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  lad_sync #(.WIDTH(POINTER_WIDTH)) u_wr_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  lad_sync #(.WIDTH(1)) u_lane_active_sync (
    .clk (core_clk),
    .d   (lane_active),
    .q   (lane_active_core)
  );

  always_ff @(posedge core_clk) begin
    write_position_core <= position_of(write_gray_core);
  end

  // Activation after reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_active <= 1'b0;
      warmup      <= '0;
    end else if (!core_active) begin
      warmup      <= warmup + 1'b1;
      core_active <= (warmup == 3'd7);
    end
  end

  assign tracking  = ~core_active | ~lane_active_core;
  assign available = (write_position_core != read_position);

  // Occupancy as the core sees it, modulo 2 x EB_DEPTH
  always_comb begin
    occupancy = index_of(write_position_core) - index_of(read_position);
    if (index_of(write_position_core) < index_of(read_position)) begin
      occupancy = occupancy + (POINTER_WIDTH + 1)'(2 * EB_DEPTH);
    end
  end

  // Overflow is flagged at EB_DEPTH - 1 words. The overflow register lags the
  // write pointer by up to 3.9 ns, and an unread word can be overwritten only
  // two lane cycles (5.1 ns) after the write position showed that many.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      overflow   <= 1'b0;
      if (core_reset_aged) begin
        read_position <= write_position_core;
      end
    end else if (tracking) begin
      word_valid    <= 1'b0;
      overflow      <= 1'b0;
      read_position <= write_position_core;
    end else begin
      overflow <= (occupancy >= (POINTER_WIDTH + 1)'(EB_DEPTH - 1));
      if (advance) begin
        word_valid <= available;
        if (available) begin
          read_position <= next_position(read_position);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && available) begin
      word <= slot_data[read_position.slot];
    end
  end

  assign lane_up = ~tracking;

endmodule
