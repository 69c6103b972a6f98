// ============================================================================
// lad_pointer_tb.sv : Gray pointer sequence of the elastic buffer
// ============================================================================

module lad_pointer_tb;

  localparam int FIRST_DEPTH = 8;
  localparam int LAST_DEPTH  = 12;
  localparam int WORDS       = 400;

  logic lane_clk   = 1'b0;
  logic core_clk   = 1'b0;
  logic lane_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_aged  = 1'b0;

  int passed = 0;
  int failed = 0;

  always #1.28ns lane_clk = ~lane_clk;
  always #0.426667ns core_clk = ~core_clk;

  task automatic verdict(input bit good, input string what);
    if (good) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // --------------------------------------------------------------------------
  // One buffer of each depth
  // --------------------------------------------------------------------------

  for (genvar depth = FIRST_DEPTH; depth <= LAST_DEPTH; depth++) begin : g_depth
    localparam int WIDTH = $clog2(2 * depth);

    logic [65:0] lane_block = '0;
    logic        lane_valid = 1'b0;
    logic [65:0] word;
    logic        word_valid;
    logic        lane_up;
    logic        overflow;

    lad_elastic_buffer #(.EB_DEPTH(depth)) dut (
      .lane_clk        (lane_clk),
      .lane_rst_n      (lane_rst_n),
      .lane_block      (lane_block),
      .lane_valid      (lane_valid),
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .core_reset_aged (core_aged),
      .scan_en         (1'b0),
      .advance         (1'b1),
      .word            (word),
      .word_valid      (word_valid),
      .lane_up         (lane_up),
      .overflow        (overflow)
    );

    // Pointer steps
    logic [WIDTH-1:0] write_codes[$];
    logic [WIDTH-1:0] read_codes[$];
    int               bad_write_steps = 0;
    int               bad_read_steps  = 0;
    logic [WIDTH-1:0] last_write;
    logic [WIDTH-1:0] last_read;
    bit               started = 1'b0;

    always @(posedge lane_clk) begin
      if (started && dut.write_gray != last_write) begin
        if ($countones(dut.write_gray ^ last_write) != 1) bad_write_steps++;
        write_codes.push_back(dut.write_gray);
      end
      last_write = dut.write_gray;
    end

    // The read position stays in the core domain and steps by one position.
    always @(posedge core_clk) begin
      int position;
      position = dut.read_position.wrap * depth + dut.read_position.slot;
      if (started && position != last_read) begin
        if (position != (last_read + 1) % (2 * depth)) bad_read_steps++;
        read_codes.push_back(WIDTH'(position));
      end
      last_read = WIDTH'(position);
    end

    // Lane words: a count, with valid low now and then
    int sent = 0;
    bit offer;
    always @(posedge lane_clk) begin
      offer = ($urandom_range(9) != 0);
      if (started && sent < WORDS && offer) begin
        sent++;
        lane_valid <= 1'b1;
        lane_block <= 66'(sent);
      end else begin
        lane_valid <= 1'b0;
      end
    end

    // Core words
    int received = 0;
    int bad_words = 0;
    always @(posedge core_clk) begin
      if (started && word_valid) begin
        if (word != 66'(received + 1)) bad_words++;
        received++;
      end
    end

    task automatic check();
      int distinct[logic [WIDTH-1:0]];
      bit wrap_seen;
      foreach (write_codes[index]) distinct[write_codes[index]] = 1;
      wrap_seen = write_codes.size() > 2 * depth;
      verdict(bad_write_steps == 0 && wrap_seen, $sformatf("depth %0d write pointer one bit a step over %0d steps", depth, write_codes.size()));
      verdict(bad_read_steps == 0 && read_codes.size() > 2 * depth, $sformatf("depth %0d read position one step at a time over %0d steps", depth, read_codes.size()));
      verdict(distinct.num() == 2 * depth, $sformatf("depth %0d has %0d distinct codes of %0d", depth, distinct.num(), 2 * depth));
      for (int index = 2 * depth; index < write_codes.size(); index++) begin
        if (write_codes[index] != write_codes[index - 2 * depth]) begin
          verdict(1'b0, $sformatf("depth %0d sequence not cyclic at step %0d", depth, index));
          return;
        end
      end
      verdict(1'b1, $sformatf("depth %0d sequence repeats every %0d steps", depth, 2 * depth));
      verdict(received == WORDS && bad_words == 0 && !overflow, $sformatf("depth %0d passed %0d of %0d words, %0d wrong", depth, received, WORDS, bad_words));
    endtask
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    repeat (12) @(posedge lane_clk);
    core_aged = 1'b1;
    @(negedge lane_clk);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge lane_clk);
    g_depth[8].started  = 1'b1;
    g_depth[9].started  = 1'b1;
    g_depth[10].started = 1'b1;
    g_depth[11].started = 1'b1;
    g_depth[12].started = 1'b1;
    repeat (WORDS * 12 / 10 + 50) @(posedge lane_clk);
    g_depth[8].check();
    g_depth[9].check();
    g_depth[10].check();
    g_depth[11].check();
    g_depth[12].check();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
