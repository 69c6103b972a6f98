// ============================================================================
// lad_port_reset_tb.sv : four-state reset testbench of lad_port
// ============================================================================

`timescale 1ns/1ps

module lad_port_reset_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD = 0.853333;
  localparam real LANE_PERIOD = 2.5597;

  // Minimum lengths of the Oyapock-LAD interface and register map, section 6.1
  localparam int CORE_RESET_CYCLES = 32;
  localparam int LANE_RESET_CYCLES = 8;

  localparam int X_CYCLES      = 6;
  localparam int SETTLE_CYCLES = 600;
  localparam int ALONE_CYCLES  = 120;
  localparam int REPORT_LIMIT  = 20;

  integer seed = 1;
  integer random_state;

  // --------------------------------------------------------------------------
  // Partition ports
  // --------------------------------------------------------------------------

  reg          core_clk = 1'b0;
  reg          core_rst_n;
  reg  [3:0]   lane_clk;
  reg  [3:0]   lane_rst_n;
  reg  [65:0]  lane_block [4];
  reg  [3:0]   lane_valid;

  wire [127:0] eg_data;
  wire         eg_valid;
  reg          eg_ready;
  wire         eg_sop;
  wire         eg_eop;
  wire [3:0]   eg_empty;
  wire         eg_error;
  wire [15:0]  eg_decision;
  wire         sp_valid;
  wire [23:0]  sp_desc;
  reg          sp_credit;
  wire         sp_restart;

  reg          lkup_slot;
  reg          lkup_ready;
  wire         lkup_valid;
  wire [11:0]  lkup_flow_hash;
  wire [15:0]  lkup_member_hash;
  wire [6:0]   lkup_group;
  wire [3:0]   lkup_tag;
  reg          dec_valid;
  reg  [3:0]   dec_tag;
  reg  [15:0]  dec_decision;

  reg          reg_valid;
  reg          reg_write;
  reg  [5:0]   reg_addr;
  reg  [31:0]  reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  reg          scan_en;
  reg          test_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  lad_port dut (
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
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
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
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Lane clocks start at random phases and drift by up to 100 ppm
  reg seeded = 1'b0;

  genvar lane;
  for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_clock
    real    half;
    integer offset_ppm;
    initial begin
      lane_clk[lane] = 1'b0;
      wait (seeded);
      offset_ppm = $urandom % 201;
      half = LANE_PERIOD / 2.0 * (1.0 + (offset_ppm - 100) * 1.0e-6);
      #(($urandom % 2560) * 0.001);
      forever #(half) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Inputs: unknown at first, then random
  // --------------------------------------------------------------------------

  // The top's lookup slice and register bus are in reset with the partition's
  // core domain, so they hold their outputs at 0 until a transfer is made.
  reg driving = 1'b0;

  for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_input
    always @(negedge lane_clk[lane]) begin
      if (driving) begin
        lane_block[lane] <= {$urandom, $urandom, 2'($urandom)};
        lane_valid[lane] <= $urandom % 8 != 0;
      end
    end
  end

  always @(negedge core_clk) begin
    if (driving) begin
      eg_ready     <= 1'($urandom);
      sp_credit    <= 1'($urandom);
      scan_in      <= 8'($urandom);
      dec_tag      <= 4'($urandom);
      dec_decision <= 16'($urandom);
      reg_wdata    <= $urandom;
    end
  end

  task automatic all_unknown();
    integer index;
    core_rst_n   = 1'bx;
    lane_rst_n   = 'x;
    for (index = 0; index < 4; index = index + 1) lane_block[index] = 'x;
    lane_valid   = 'x;
    eg_ready     = 1'bx;
    sp_credit    = 1'bx;
    lkup_slot    = 1'bx;
    lkup_ready   = 1'bx;
    dec_valid    = 1'bx;
    dec_tag      = 'x;
    dec_decision = 'x;
    reg_valid    = 1'bx;
    reg_write    = 1'bx;
    reg_addr     = 'x;
    reg_wdata    = 'x;
    scan_en      = 1'bx;
    test_mode    = 1'bx;
    scan_in      = 'x;
  endtask

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  localparam int CLASSES = 7;

  reg     checking = 1'b0;
  integer unknowns = 0;
  integer checked_cycles = 0;
  integer class_unknowns [CLASSES];
  real    class_first_ns [CLASSES];

  initial begin : clear_classes
    integer index;
    for (index = 0; index < CLASSES; index = index + 1) class_unknowns[index] = 0;
  end

  function automatic [8*40-1:0] class_name(input integer index);
    case (index)
      0:       class_name = "eg_valid";
      1:       class_name = "eg_sop/eop/empty/error/decision";
      2:       class_name = "sp_valid";
      3:       class_name = "sp_desc";
      4:       class_name = "sp_restart";
      5:       class_name = "lkup_valid and request";
      default: class_name = "reg_ack and reg_rdata";
    endcase
  endfunction

  task automatic note_unknown(input integer index, input [127:0] value);
    if (class_unknowns[index] == 0) class_first_ns[index] = $realtime;
    class_unknowns[index] = class_unknowns[index] + 1;
    unknowns = unknowns + 1;
    if (unknowns <= REPORT_LIMIT) begin
      $display("reset: %0s is %0h at %0.3f ns", class_name(index), value, $realtime);
    end
  endtask

  // Handshake outputs count in every cycle, their qualifiers while valid.
  // reg_rdata is 0 without reg_ack, so it counts in every cycle too.
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (^eg_valid === 1'bx) note_unknown(0, eg_valid);
      if (eg_valid === 1'b1 && ^{eg_sop, eg_eop, eg_empty, eg_error, eg_decision} === 1'bx) begin
        note_unknown(1, {eg_sop, eg_eop, eg_empty, eg_error, eg_decision});
      end
      if (^sp_valid === 1'bx) note_unknown(2, sp_valid);
      if (sp_valid === 1'b1 && ^sp_desc === 1'bx) note_unknown(3, sp_desc);
      if (^sp_restart === 1'bx) note_unknown(4, sp_restart);
      if (^lkup_valid === 1'bx) note_unknown(5, lkup_valid);
      if (lkup_valid === 1'b1 && ^{lkup_flow_hash, lkup_member_hash, lkup_group, lkup_tag} === 1'bx) begin
        note_unknown(5, {lkup_flow_hash, lkup_member_hash, lkup_group, lkup_tag});
      end
      if (^{reg_ack, reg_rdata} === 1'bx) note_unknown(6, {reg_ack, reg_rdata});
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic core_cycles(input integer count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
  endtask

  // Each lane's reset is released after eight of its own clock's cycles
  reg [3:0] lane_reset_request = '0;

  for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_reset
    always @(posedge lane_reset_request[lane]) begin
      lane_rst_n[lane] = 1'b0;
      repeat (LANE_RESET_CYCLES) @(negedge lane_clk[lane]);
      lane_rst_n[lane] = 1'b1;
      lane_reset_request[lane] = 1'b0;
    end
  end

  task automatic pulse_lane_resets(input [3:0] lanes);
    lane_reset_request = lanes;
    #0.001;
    wait (lane_reset_request == 4'h0);
  endtask

  // One register read, as the top's register bus makes it
  task automatic register_read(input [5:0] address);
    @(negedge core_clk);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    @(negedge core_clk);
    reg_valid = 1'b0;
    core_cycles(4);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin : main
    integer index;
    real    released_ns;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    void'($urandom(random_state));
    all_unknown();
    seeded = 1'b1;

    // Every input unknown with the clocks running
    core_cycles(X_CYCLES);

    // Both resets together, each at its minimum length
    driving    = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    lkup_slot  = 1'b0;
    lkup_ready = 1'b0;
    dec_valid  = 1'b0;
    reg_valid  = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    fork
      pulse_core_reset();
      pulse_lane_resets('1);
    join
    checking    = 1'b1;
    released_ns = $realtime;
    $display("reset: all resets released at %0.3f ns", released_ns);
    core_cycles(SETTLE_CYCLES);
    register_read(6'h02);
    register_read(6'h03);

    // Each reset alone, with the lanes still random
    pulse_lane_resets(4'h4);
    core_cycles(ALONE_CYCLES);
    pulse_core_reset();
    core_cycles(SETTLE_CYCLES);
    register_read(6'h02);

    for (index = 0; index < CLASSES; index = index + 1) begin
      if (class_unknowns[index] != 0) begin
        $display("RESULT reset_four_state_unknown %0s %0d samples from %0.3f ns", class_name(index),
                 class_unknowns[index], class_first_ns[index] - released_ns);
      end
    end
    $display("RESULT reset_four_state_cycles %0d", checked_cycles);
    if (unknowns == 0 && checked_cycles > 0) begin
      $display("RESET FOUR-STATE PASS: no unknown control output in %0d core cycles after reset release (seed %0d)",
               checked_cycles, seed);
    end else begin
      $display("RESET FOUR-STATE FAIL: %0d unknown control-output samples in %0d core cycles after reset release (seed %0d)",
               unknowns, checked_cycles, seed);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("RESET FOUR-STATE FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
