// ============================================================================
// lad_block_lock.sv : sync-header lock and bit slip of one lane
// ============================================================================

module lad_block_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        advance,

  input  logic [65:0] word,
  input  logic        word_valid,

  output logic [65:0] block,
  output logic        block_valid,
  output logic        block_locked,
  output logic        locked
);

  localparam int LOCK_HEADERS   = 64;
  localparam int WINDOW_HEADERS = 1024;
  localparam int LOSS_HEADERS   = 65;

  logic [65:0]  previous;
  logic [131:0] window;
  logic [6:0]   offset;
  logic [1:0]   header;
  logic         header_valid;
  logic [10:0]  header_count;
  logic [6:0]   invalid_count;
  logic         take;
  logic         slip;
  logic [6:0]   next_offset;

  assign window       = {word, previous};
  assign header       = window[{1'b0, offset} +: 2];
  assign header_valid = header[1] ^ header[0];
  assign take         = advance & word_valid;
  assign next_offset  = (offset == 7'd65) ? 7'd0 : offset + 1'b1;

  // Aligned block
  always_ff @(posedge clk) begin
    if (take) begin
      block <= 66'(window >> offset);
    end
  end

  // The first header after reset is read from this word, so it is cleared to
  // make that first decision a slip rather than an unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= '0;
    end else if (take) begin
      previous <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      block_valid  <= 1'b0;
      block_locked <= 1'b0;
    end else if (advance) begin
      block_valid  <= word_valid;
      block_locked <= locked;
    end
  end

  // Lock state, after IEEE 802.3 Clause 82
  always_comb begin
    slip = 1'b0;
    if (take) begin
      if (!locked) begin
        slip = ~header_valid;
      end else begin
        slip = ~header_valid & (invalid_count == 7'(LOSS_HEADERS - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (slip) begin
      offset <= next_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      locked        <= 1'b0;
      header_count  <= '0;
      invalid_count <= '0;
    end else if (take) begin
      if (slip) begin
        locked        <= 1'b0;
        header_count  <= '0;
        invalid_count <= '0;
      end else if (!locked) begin
        if (header_count == 11'(LOCK_HEADERS - 1)) begin
          locked       <= 1'b1;
          header_count <= '0;
        end else begin
          header_count <= header_count + 1'b1;
        end
      end else if (header_count == 11'(WINDOW_HEADERS - 1)) begin
        header_count  <= '0;
        invalid_count <= '0;
      end else begin
        header_count  <= header_count + 1'b1;
        invalid_count <= invalid_count + {6'd0, !header_valid};
      end
    end
  end

endmodule
