// ============================================================================
// oyapock_reset_tb.sv : four-state reset testbench of oyapock_lad
// ============================================================================

`timescale 1ns/1ps

`define LANE_PINS(P, L) \
  .p``P``_lane``L``_clk   (lane_clk[4*P+L]), \
  .p``P``_lane``L``_rst_n (lane_rst_n[4*P+L]), \
  .p``P``_lane``L``_block (lane_block[4*P+L]), \
  .p``P``_lane``L``_valid (lane_valid[4*P+L]),

`define PORT_PINS(P) \
  `LANE_PINS(P, 0) \
  `LANE_PINS(P, 1) \
  `LANE_PINS(P, 2) \
  `LANE_PINS(P, 3) \
  .p``P``_eg_data     (eg_data[P]), \
  .p``P``_eg_valid    (eg_valid[P]), \
  .p``P``_eg_ready    (eg_ready[P]), \
  .p``P``_eg_sop      (eg_sop[P]), \
  .p``P``_eg_eop      (eg_eop[P]), \
  .p``P``_eg_empty    (eg_empty[P]), \
  .p``P``_eg_error    (eg_error[P]), \
  .p``P``_eg_decision (eg_decision[P]), \
  .p``P``_sp_valid    (sp_valid[P]), \
  .p``P``_sp_desc     (sp_desc[P]), \
  .p``P``_sp_credit   (sp_credit[P]), \
  .p``P``_sp_restart  (sp_restart[P]),

module oyapock_reset_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD = 0.853333;
  localparam real PBUF_PERIOD = 1.0;
  localparam real LANE_PERIOD = 2.5597;

  // Minimum lengths of the Oyapock-LAD interface and register map, section 6.1
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CSR_RESET_CYCLES  = 16;
  localparam int LANE_RESET_CYCLES = 8;

  localparam int X_CYCLES      = 6;
  localparam int SETTLE_CYCLES = 600;
  localparam int ALONE_CYCLES  = 120;
  localparam int REPORT_LIMIT  = 20;

  localparam logic [31:0] BLOCK_ID = 32'h4C41_4401;

  integer seed = 1;
  integer random_state;

  // --------------------------------------------------------------------------
  // Block ports
  // --------------------------------------------------------------------------

  reg  core_clk = 1'b0;
  reg  pbuf_clk = 1'b0;
  reg  core_rst_n;
  reg  csr_rst_n;
  wire csr_phase;
  reg  scan_en;
  reg  test_mode;
  reg  [70:0] scan_in;
  wire [70:0] scan_out;

  reg  [31:0]       lane_clk;
  reg  [31:0]       lane_rst_n;
  reg  [65:0]       lane_block [32];
  reg  [31:0]       lane_valid;

  wire [127:0] eg_data     [8];
  wire [7:0]   eg_valid;
  reg  [7:0]   eg_ready;
  wire [7:0]   eg_sop;
  wire [7:0]   eg_eop;
  wire [3:0]   eg_empty    [8];
  wire [7:0]   eg_error;
  wire [15:0]  eg_decision [8];
  wire [7:0]   sp_valid;
  wire [23:0]  sp_desc     [8];
  reg  [7:0]   sp_credit;
  wire [7:0]   sp_restart;

  reg  [15:0] axi_awaddr;
  reg  [2:0]  axi_awprot;
  reg         axi_awvalid;
  wire        axi_awready;
  reg  [31:0] axi_wdata;
  reg  [3:0]  axi_wstrb;
  reg         axi_wvalid;
  wire        axi_wready;
  wire [1:0]  axi_bresp;
  wire        axi_bvalid;
  reg         axi_bready;
  reg  [15:0] axi_araddr;
  reg  [2:0]  axi_arprot;
  reg         axi_arvalid;
  wire        axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        axi_rvalid;
  reg         axi_rready;

  reg  [527:0] pt_in;
  wire [527:0] pt_out;

  oyapock_lad dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .csr_rst_n   (csr_rst_n),
    .pbuf_clk    (pbuf_clk),
    .csr_phase   (csr_phase),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    `PORT_PINS(0)
    `PORT_PINS(1)
    `PORT_PINS(2)
    `PORT_PINS(3)
    `PORT_PINS(4)
    `PORT_PINS(5)
    `PORT_PINS(6)
    `PORT_PINS(7)
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .pt_in       (pt_in),
    .pt_out      (pt_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(PBUF_PERIOD / 2.0) pbuf_clk = ~pbuf_clk;

  // Lane clocks start at random phases and drift by up to 100 ppm
  reg seeded = 1'b0;

  genvar lane;
  for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane_clock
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

  reg driving = 1'b0;
  reg pt_control_quiet = 1'b0;

  for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane_input
    always @(negedge lane_clk[lane]) begin
      if (driving) begin
        lane_block[lane] <= {$urandom, $urandom, 2'($urandom)};
        lane_valid[lane] <= $urandom % 8 != 0;
      end
    end
  end

  always @(negedge core_clk) begin
    if (driving) begin
      eg_ready   <= 8'($urandom);
      sp_credit  <= 8'($urandom);
      scan_in    <= {7'($urandom), $urandom, $urandom};
      axi_awprot <= 3'($urandom);
      axi_arprot <= 3'($urandom);
    end
  end

  // The bus's control bits stay at 0, as the packet buffer holds them in reset
  always @(negedge pbuf_clk) begin
    if (driving) begin
      pt_in <= {16'h0, {16{$urandom}}};
    end
  end

  task automatic all_unknown();
    integer index;
    core_rst_n  = 1'bx;
    csr_rst_n   = 1'bx;
    lane_rst_n  = 'x;
    scan_en     = 1'bx;
    test_mode   = 1'bx;
    scan_in     = 'x;
    for (index = 0; index < 32; index = index + 1) lane_block[index] = 'x;
    lane_valid  = 'x;
    eg_ready    = 'x;
    sp_credit   = 'x;
    axi_awaddr  = 'x;
    axi_awprot  = 'x;
    axi_awvalid = 1'bx;
    axi_wdata   = 'x;
    axi_wstrb   = 'x;
    axi_wvalid  = 1'bx;
    axi_bready  = 1'bx;
    axi_araddr  = 'x;
    axi_arprot  = 'x;
    axi_arvalid = 1'bx;
    axi_rready  = 1'bx;
    pt_in       = 'x;
  endtask

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  localparam int CLASSES = 10;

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
      0:       class_name = "csr_phase";
      1:       class_name = "axi_*ready";
      2:       class_name = "axi_bvalid/rvalid";
      3:       class_name = "axi_bresp/rresp/rdata";
      4:       class_name = "pt_out[527:512]";
      5:       class_name = "pP_eg_valid";
      6:       class_name = "pP_eg_sop/eop/empty/error/decision";
      7:       class_name = "pP_sp_valid";
      8:       class_name = "pP_sp_desc";
      default: class_name = "pP_sp_restart";
    endcase
  endfunction

  task automatic note_unknown(input integer index, input integer port, input [127:0] value);
    if (class_unknowns[index] == 0) class_first_ns[index] = $realtime;
    class_unknowns[index] = class_unknowns[index] + 1;
    unknowns = unknowns + 1;
    if (unknowns <= REPORT_LIMIT) begin
      $display("reset: %0s of port %0d is %0h at %0.3f ns", class_name(index), port, value, $realtime);
    end
  endtask

  // csr_phase keeps toggling through a core reset, so it is defined only from
  // the third rising core edge after core_rst_n rises (Oyapock-LAD interface
  // and register map, section 6.2).
  integer core_edges_up = 0;

  always @(posedge core_clk) begin
    core_edges_up = core_rst_n === 1'b1 ? core_edges_up + 1 : 0;
  end

  // Handshake outputs count in every cycle, their qualifiers while valid
  always @(negedge core_clk) begin
    integer port;
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (core_edges_up >= 3 && ^csr_phase === 1'bx) note_unknown(0, 0, csr_phase);
      if (^{axi_awready, axi_wready, axi_arready} === 1'bx) note_unknown(1, 0, {axi_awready, axi_wready, axi_arready});
      if (^{axi_bvalid, axi_rvalid} === 1'bx) note_unknown(2, 0, {axi_bvalid, axi_rvalid});
      if (axi_bvalid === 1'b1 && ^axi_bresp === 1'bx) note_unknown(3, 0, axi_bresp);
      if (axi_rvalid === 1'b1 && ^{axi_rresp, axi_rdata} === 1'bx) note_unknown(3, 0, {axi_rresp, axi_rdata});
      if (pt_control_quiet && ^pt_out[527:512] === 1'bx) note_unknown(4, 0, pt_out[527:512]);
      for (port = 0; port < 8; port = port + 1) begin
        if (^eg_valid[port] === 1'bx) note_unknown(5, port, eg_valid[port]);
        if (eg_valid[port] === 1'b1 && ^{eg_sop[port], eg_eop[port], eg_empty[port], eg_error[port],
                                         eg_decision[port]} === 1'bx) begin
          note_unknown(6, port, {eg_sop[port], eg_eop[port], eg_empty[port], eg_error[port], eg_decision[port]});
        end
        if (^sp_valid[port] === 1'bx) note_unknown(7, port, sp_valid[port]);
        if (sp_valid[port] === 1'b1 && ^sp_desc[port] === 1'bx) note_unknown(8, port, sp_desc[port]);
        if (^sp_restart[port] === 1'bx) note_unknown(9, port, sp_restart[port]);
      end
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

  task automatic pulse_csr_reset();
    csr_rst_n = 1'b0;
    core_cycles(CSR_RESET_CYCLES);
    csr_rst_n = 1'b1;
  endtask

  // Each lane's reset is released after eight of its own clock's cycles
  reg [31:0] lane_reset_request = '0;

  for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane_reset
    always @(posedge lane_reset_request[lane]) begin
      lane_rst_n[lane] = 1'b0;
      repeat (LANE_RESET_CYCLES) @(negedge lane_clk[lane]);
      lane_rst_n[lane] = 1'b1;
      lane_reset_request[lane] = 1'b0;
    end
  end

  task automatic pulse_lane_resets(input [31:0] lanes);
    lane_reset_request = lanes;
    #0.001;
    wait (lane_reset_request == 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite accesses, moved on the core edge before each CSR edge
  // --------------------------------------------------------------------------

  integer axi_errors = 0;

  task automatic csr_step();
    @(negedge core_clk);
    while (csr_phase !== 1'b1) @(negedge core_clk);
  endtask

  task automatic axi_read(input [15:0] address, output [31:0] data);
    integer waited;
    csr_step();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    waited = 0;
    #0.001;
    while (axi_arready !== 1'b1 && waited < 200) begin
      csr_step();
      #0.001;
      waited = waited + 1;
    end
    csr_step();
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    #0.001;
    while (axi_rvalid !== 1'b1 && waited < 400) begin
      csr_step();
      #0.001;
      waited = waited + 1;
    end
    data = axi_rdata;
    csr_step();
    axi_rready = 1'b0;
    if (waited >= 400) begin
      axi_errors = axi_errors + 1;
      $display("reset: read of 0x%04h never answered", address);
    end
  endtask

  task automatic axi_write(input [15:0] address, input [31:0] data);
    integer waited;
    csr_step();
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    waited = 0;
    #0.001;
    while (axi_awready !== 1'b1 && waited < 200) begin
      csr_step();
      #0.001;
      waited = waited + 1;
    end
    csr_step();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    #0.001;
    while (axi_bvalid !== 1'b1 && waited < 400) begin
      csr_step();
      #0.001;
      waited = waited + 1;
    end
    csr_step();
    axi_bready = 1'b0;
    if (waited >= 400) begin
      axi_errors = axi_errors + 1;
      $display("reset: write to 0x%04h never answered", address);
    end
  endtask

  task automatic axi_idle();
    axi_awaddr  = 16'($urandom);
    axi_awvalid = 1'b0;
    axi_wdata   = $urandom;
    axi_wstrb   = 4'($urandom);
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_araddr  = 16'($urandom);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
  endtask

  task automatic accesses();
    reg [31:0] data;
    axi_read(16'h0000, data);
    if (data !== BLOCK_ID) begin
      axi_errors = axi_errors + 1;
      $display("reset: ID reads 0x%08h", data);
    end
    axi_write(16'h000C, 32'd20);
    axi_read(16'h000C, data);
    if (data !== 32'd20) begin
      axi_errors = axi_errors + 1;
      $display("reset: GAP reads 0x%08h after a write of 20", data);
    end
    axi_read(16'h1308, data);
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

    // Every reset together, each at its minimum length
    driving     = 1'b1;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    axi_idle();
    core_rst_n  = 1'b0;
    csr_rst_n   = 1'b0;
    lane_rst_n  = '0;
    fork
      pulse_core_reset();
      pulse_csr_reset();
      pulse_lane_resets('1);
      begin
        repeat (3) @(posedge pbuf_clk);
        pt_control_quiet = 1'b1;
      end
    join
    checking    = 1'b1;
    released_ns = $realtime;
    $display("reset: all resets released at %0.3f ns", released_ns);
    core_cycles(SETTLE_CYCLES);
    accesses();

    // Each reset alone, with traffic inputs still random
    pulse_csr_reset();
    core_cycles(ALONE_CYCLES);
    pulse_lane_resets(32'h1 << (4 * 5 + 2));
    core_cycles(ALONE_CYCLES);
    pulse_core_reset();
    core_cycles(SETTLE_CYCLES);
    accesses();

    for (index = 0; index < CLASSES; index = index + 1) begin
      if (class_unknowns[index] != 0) begin
        $display("RESULT reset_four_state_unknown %0s %0d samples from %0.3f ns", class_name(index),
                 class_unknowns[index], class_first_ns[index] - released_ns);
      end
    end
    $display("RESULT reset_four_state_cycles %0d", checked_cycles);
    $display("RESULT reset_four_state_access_errors %0d", axi_errors);
    if (unknowns == 0 && axi_errors == 0 && checked_cycles > 0) begin
      $display("RESET FOUR-STATE PASS: no unknown control output in %0d core cycles after reset release (seed %0d)",
               checked_cycles, seed);
    end else begin
      $display("RESET FOUR-STATE FAIL: %0d unknown control-output samples in %0d core cycles after reset release, %0d access errors (seed %0d)",
               unknowns, checked_cycles, axi_errors, seed);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("RESET FOUR-STATE FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
