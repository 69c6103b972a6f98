// ============================================================================
// oyapock_lad_tb.sv : self-checking block testbench of oyapock_lad
// ============================================================================

`define ON_SOURCE(PORT, CALL) \
  case (PORT) \
    0: g_port[0].u_source.CALL; \
    1: g_port[1].u_source.CALL; \
    2: g_port[2].u_source.CALL; \
    3: g_port[3].u_source.CALL; \
    4: g_port[4].u_source.CALL; \
    5: g_port[5].u_source.CALL; \
    6: g_port[6].u_source.CALL; \
    default: g_port[7].u_source.CALL; \
  endcase

module oyapock_lad_tb;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_STATUS        = 16'h0004;
  localparam logic [15:0] REG_TIMER_TICK    = 16'h0008;
  localparam logic [15:0] REG_GAP           = 16'h000C;
  localparam logic [15:0] REG_GAP_LONG      = 16'h0010;
  localparam logic [15:0] REG_TIMER         = 16'h0014;
  localparam logic [15:0] REG_LOOKUPS       = 16'h0018;
  localparam logic [15:0] REG_CONFLICTS     = 16'h001C;
  localparam logic [15:0] REG_REPICKS       = 16'h0020;
  localparam logic [15:0] REG_MAX_LATENCY   = 16'h0024;
  localparam logic [15:0] REG_PARITY_ERRORS = 16'h0028;
  localparam logic [15:0] REG_MAP_FORCED    = 16'h002C;
  localparam logic [15:0] REG_MAP_GROUP     = 16'h0040;
  localparam logic [15:0] REG_MAP_DATA_LO   = 16'h0044;
  localparam logic [15:0] REG_MAP_DATA_HI   = 16'h0048;

  localparam logic [7:0] PORT_CTRL           = 8'h00;
  localparam logic [7:0] PORT_AM_INTERVAL    = 8'h04;
  localparam logic [7:0] PORT_STATUS         = 8'h08;
  localparam logic [7:0] PORT_LANE_MAP       = 8'h0C;
  localparam logic [7:0] PORT_FRAMES         = 8'h10;
  localparam logic [7:0] PORT_ERROR_FRAMES   = 8'h14;
  localparam logic [7:0] PORT_SPILLS         = 8'h18;
  localparam logic [7:0] PORT_SPILL_DROPS    = 8'h1C;
  localparam logic [7:0] PORT_REALIGNS       = 8'h20;
  localparam logic [7:0] PORT_HOLD_OVERFLOWS = 8'h24;
  localparam logic [7:0] PORT_CREDIT_ERRORS  = 8'h28;

  localparam logic [31:0] BLOCK_ID = 32'h4C41_4401;

  // --------------------------------------------------------------------------
  // Bench settings
  // --------------------------------------------------------------------------

  // Flow sets of tests/cases/lookup_flows.hex
  localparam int FLOW_WORKLOAD    = 0;
  localparam int FLOW_PHASE       = 256;
  localparam int FLOW_SAME_BANK   = 264;
  localparam int FLOW_WORD_PAIRS  = 272;
  localparam int FLOW_GROUP_PAIRS = 288;
  localparam int FLOW_SPILL       = 292;
  localparam int FLOW_MEMBER      = 300;
  localparam int FLOW_ENTRY_PAIRS = 364;

  localparam int DEFAULT_GROUP_BASE = 16;
  localparam int SPILL_GROUP        = 7;
  localparam int WORD_GROUP         = 1;
  localparam int LINE_RATE_FRAMES   = 1500;

  // Short timer and marker settings so that scenarios fit in a short run
  localparam int AM_INTERVAL   = 192;
  localparam int TIMER_TICK    = 15;
  localparam int GAP_TICKS     = 32;
  localparam int GAP_LONG_TICKS = 96;
  localparam int TICK_CYCLES   = TIMER_TICK + 1;

  int am_interval = AM_INTERVAL;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int CSR_RESET_CYCLES  = 16;
  localparam int LANE_RESET_CYCLES = 8;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real  period_ns      = 0.853333;
  real  pbuf_period_ns = 1.0;
  logic core_clk       = 1'b0;
  logic pbuf_clk       = 1'b0;
  logic core_rst_n     = 1'b0;
  logic csr_rst_n      = 1'b0;
  logic csr_phase;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) core_clk = ~core_clk;
  end

  initial forever #(pbuf_period_ns / 2.0 * 1ns) pbuf_clk = ~pbuf_clk;

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Block ports
  // --------------------------------------------------------------------------

  logic [7:0][3:0]        lane_clk;
  logic [7:0][3:0]        lane_rst_n;
  logic [7:0][3:0][65:0]  lane_block;
  logic [7:0][3:0]        lane_valid;

  logic [7:0][127:0]      eg_data;
  logic [7:0]             eg_valid;
  logic [7:0]             eg_ready;
  logic [7:0]             eg_sop;
  logic [7:0]             eg_eop;
  logic [7:0][3:0]        eg_empty;
  logic [7:0]             eg_error;
  logic [7:0][15:0]       eg_decision;
  logic [7:0]             sp_valid;
  logic [7:0][23:0]       sp_desc;
  logic [7:0]             sp_credit;
  logic [7:0]             sp_restart;

  logic [15:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [15:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;

  logic [527:0] pt_in;
  logic [527:0] pt_out;
  logic [70:0]  scan_out;

  // --------------------------------------------------------------------------
  // Block under test
  // --------------------------------------------------------------------------

  oyapock_lad dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .csr_rst_n      (csr_rst_n),
    .pbuf_clk       (pbuf_clk),
    .csr_phase      (csr_phase),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),

    // Port 0
    .p0_lane0_clk    (lane_clk[0][0]),
    .p0_lane0_rst_n  (lane_rst_n[0][0]),
    .p0_lane0_block  (lane_block[0][0]),
    .p0_lane0_valid  (lane_valid[0][0]),
    .p0_lane1_clk    (lane_clk[0][1]),
    .p0_lane1_rst_n  (lane_rst_n[0][1]),
    .p0_lane1_block  (lane_block[0][1]),
    .p0_lane1_valid  (lane_valid[0][1]),
    .p0_lane2_clk    (lane_clk[0][2]),
    .p0_lane2_rst_n  (lane_rst_n[0][2]),
    .p0_lane2_block  (lane_block[0][2]),
    .p0_lane2_valid  (lane_valid[0][2]),
    .p0_lane3_clk    (lane_clk[0][3]),
    .p0_lane3_rst_n  (lane_rst_n[0][3]),
    .p0_lane3_block  (lane_block[0][3]),
    .p0_lane3_valid  (lane_valid[0][3]),
    .p0_eg_data      (eg_data[0]),
    .p0_eg_valid     (eg_valid[0]),
    .p0_eg_ready     (eg_ready[0]),
    .p0_eg_sop       (eg_sop[0]),
    .p0_eg_eop       (eg_eop[0]),
    .p0_eg_empty     (eg_empty[0]),
    .p0_eg_error     (eg_error[0]),
    .p0_eg_decision  (eg_decision[0]),
    .p0_sp_valid     (sp_valid[0]),
    .p0_sp_desc      (sp_desc[0]),
    .p0_sp_credit    (sp_credit[0]),
    .p0_sp_restart   (sp_restart[0]),

    // Port 1
    .p1_lane0_clk    (lane_clk[1][0]),
    .p1_lane0_rst_n  (lane_rst_n[1][0]),
    .p1_lane0_block  (lane_block[1][0]),
    .p1_lane0_valid  (lane_valid[1][0]),
    .p1_lane1_clk    (lane_clk[1][1]),
    .p1_lane1_rst_n  (lane_rst_n[1][1]),
    .p1_lane1_block  (lane_block[1][1]),
    .p1_lane1_valid  (lane_valid[1][1]),
    .p1_lane2_clk    (lane_clk[1][2]),
    .p1_lane2_rst_n  (lane_rst_n[1][2]),
    .p1_lane2_block  (lane_block[1][2]),
    .p1_lane2_valid  (lane_valid[1][2]),
    .p1_lane3_clk    (lane_clk[1][3]),
    .p1_lane3_rst_n  (lane_rst_n[1][3]),
    .p1_lane3_block  (lane_block[1][3]),
    .p1_lane3_valid  (lane_valid[1][3]),
    .p1_eg_data      (eg_data[1]),
    .p1_eg_valid     (eg_valid[1]),
    .p1_eg_ready     (eg_ready[1]),
    .p1_eg_sop       (eg_sop[1]),
    .p1_eg_eop       (eg_eop[1]),
    .p1_eg_empty     (eg_empty[1]),
    .p1_eg_error     (eg_error[1]),
    .p1_eg_decision  (eg_decision[1]),
    .p1_sp_valid     (sp_valid[1]),
    .p1_sp_desc      (sp_desc[1]),
    .p1_sp_credit    (sp_credit[1]),
    .p1_sp_restart   (sp_restart[1]),

    // Port 2
    .p2_lane0_clk    (lane_clk[2][0]),
    .p2_lane0_rst_n  (lane_rst_n[2][0]),
    .p2_lane0_block  (lane_block[2][0]),
    .p2_lane0_valid  (lane_valid[2][0]),
    .p2_lane1_clk    (lane_clk[2][1]),
    .p2_lane1_rst_n  (lane_rst_n[2][1]),
    .p2_lane1_block  (lane_block[2][1]),
    .p2_lane1_valid  (lane_valid[2][1]),
    .p2_lane2_clk    (lane_clk[2][2]),
    .p2_lane2_rst_n  (lane_rst_n[2][2]),
    .p2_lane2_block  (lane_block[2][2]),
    .p2_lane2_valid  (lane_valid[2][2]),
    .p2_lane3_clk    (lane_clk[2][3]),
    .p2_lane3_rst_n  (lane_rst_n[2][3]),
    .p2_lane3_block  (lane_block[2][3]),
    .p2_lane3_valid  (lane_valid[2][3]),
    .p2_eg_data      (eg_data[2]),
    .p2_eg_valid     (eg_valid[2]),
    .p2_eg_ready     (eg_ready[2]),
    .p2_eg_sop       (eg_sop[2]),
    .p2_eg_eop       (eg_eop[2]),
    .p2_eg_empty     (eg_empty[2]),
    .p2_eg_error     (eg_error[2]),
    .p2_eg_decision  (eg_decision[2]),
    .p2_sp_valid     (sp_valid[2]),
    .p2_sp_desc      (sp_desc[2]),
    .p2_sp_credit    (sp_credit[2]),
    .p2_sp_restart   (sp_restart[2]),

    // Port 3
    .p3_lane0_clk    (lane_clk[3][0]),
    .p3_lane0_rst_n  (lane_rst_n[3][0]),
    .p3_lane0_block  (lane_block[3][0]),
    .p3_lane0_valid  (lane_valid[3][0]),
    .p3_lane1_clk    (lane_clk[3][1]),
    .p3_lane1_rst_n  (lane_rst_n[3][1]),
    .p3_lane1_block  (lane_block[3][1]),
    .p3_lane1_valid  (lane_valid[3][1]),
    .p3_lane2_clk    (lane_clk[3][2]),
    .p3_lane2_rst_n  (lane_rst_n[3][2]),
    .p3_lane2_block  (lane_block[3][2]),
    .p3_lane2_valid  (lane_valid[3][2]),
    .p3_lane3_clk    (lane_clk[3][3]),
    .p3_lane3_rst_n  (lane_rst_n[3][3]),
    .p3_lane3_block  (lane_block[3][3]),
    .p3_lane3_valid  (lane_valid[3][3]),
    .p3_eg_data      (eg_data[3]),
    .p3_eg_valid     (eg_valid[3]),
    .p3_eg_ready     (eg_ready[3]),
    .p3_eg_sop       (eg_sop[3]),
    .p3_eg_eop       (eg_eop[3]),
    .p3_eg_empty     (eg_empty[3]),
    .p3_eg_error     (eg_error[3]),
    .p3_eg_decision  (eg_decision[3]),
    .p3_sp_valid     (sp_valid[3]),
    .p3_sp_desc      (sp_desc[3]),
    .p3_sp_credit    (sp_credit[3]),
    .p3_sp_restart   (sp_restart[3]),

    // Port 4
    .p4_lane0_clk    (lane_clk[4][0]),
    .p4_lane0_rst_n  (lane_rst_n[4][0]),
    .p4_lane0_block  (lane_block[4][0]),
    .p4_lane0_valid  (lane_valid[4][0]),
    .p4_lane1_clk    (lane_clk[4][1]),
    .p4_lane1_rst_n  (lane_rst_n[4][1]),
    .p4_lane1_block  (lane_block[4][1]),
    .p4_lane1_valid  (lane_valid[4][1]),
    .p4_lane2_clk    (lane_clk[4][2]),
    .p4_lane2_rst_n  (lane_rst_n[4][2]),
    .p4_lane2_block  (lane_block[4][2]),
    .p4_lane2_valid  (lane_valid[4][2]),
    .p4_lane3_clk    (lane_clk[4][3]),
    .p4_lane3_rst_n  (lane_rst_n[4][3]),
    .p4_lane3_block  (lane_block[4][3]),
    .p4_lane3_valid  (lane_valid[4][3]),
    .p4_eg_data      (eg_data[4]),
    .p4_eg_valid     (eg_valid[4]),
    .p4_eg_ready     (eg_ready[4]),
    .p4_eg_sop       (eg_sop[4]),
    .p4_eg_eop       (eg_eop[4]),
    .p4_eg_empty     (eg_empty[4]),
    .p4_eg_error     (eg_error[4]),
    .p4_eg_decision  (eg_decision[4]),
    .p4_sp_valid     (sp_valid[4]),
    .p4_sp_desc      (sp_desc[4]),
    .p4_sp_credit    (sp_credit[4]),
    .p4_sp_restart   (sp_restart[4]),

    // Port 5
    .p5_lane0_clk    (lane_clk[5][0]),
    .p5_lane0_rst_n  (lane_rst_n[5][0]),
    .p5_lane0_block  (lane_block[5][0]),
    .p5_lane0_valid  (lane_valid[5][0]),
    .p5_lane1_clk    (lane_clk[5][1]),
    .p5_lane1_rst_n  (lane_rst_n[5][1]),
    .p5_lane1_block  (lane_block[5][1]),
    .p5_lane1_valid  (lane_valid[5][1]),
    .p5_lane2_clk    (lane_clk[5][2]),
    .p5_lane2_rst_n  (lane_rst_n[5][2]),
    .p5_lane2_block  (lane_block[5][2]),
    .p5_lane2_valid  (lane_valid[5][2]),
    .p5_lane3_clk    (lane_clk[5][3]),
    .p5_lane3_rst_n  (lane_rst_n[5][3]),
    .p5_lane3_block  (lane_block[5][3]),
    .p5_lane3_valid  (lane_valid[5][3]),
    .p5_eg_data      (eg_data[5]),
    .p5_eg_valid     (eg_valid[5]),
    .p5_eg_ready     (eg_ready[5]),
    .p5_eg_sop       (eg_sop[5]),
    .p5_eg_eop       (eg_eop[5]),
    .p5_eg_empty     (eg_empty[5]),
    .p5_eg_error     (eg_error[5]),
    .p5_eg_decision  (eg_decision[5]),
    .p5_sp_valid     (sp_valid[5]),
    .p5_sp_desc      (sp_desc[5]),
    .p5_sp_credit    (sp_credit[5]),
    .p5_sp_restart   (sp_restart[5]),

    // Port 6
    .p6_lane0_clk    (lane_clk[6][0]),
    .p6_lane0_rst_n  (lane_rst_n[6][0]),
    .p6_lane0_block  (lane_block[6][0]),
    .p6_lane0_valid  (lane_valid[6][0]),
    .p6_lane1_clk    (lane_clk[6][1]),
    .p6_lane1_rst_n  (lane_rst_n[6][1]),
    .p6_lane1_block  (lane_block[6][1]),
    .p6_lane1_valid  (lane_valid[6][1]),
    .p6_lane2_clk    (lane_clk[6][2]),
    .p6_lane2_rst_n  (lane_rst_n[6][2]),
    .p6_lane2_block  (lane_block[6][2]),
    .p6_lane2_valid  (lane_valid[6][2]),
    .p6_lane3_clk    (lane_clk[6][3]),
    .p6_lane3_rst_n  (lane_rst_n[6][3]),
    .p6_lane3_block  (lane_block[6][3]),
    .p6_lane3_valid  (lane_valid[6][3]),
    .p6_eg_data      (eg_data[6]),
    .p6_eg_valid     (eg_valid[6]),
    .p6_eg_ready     (eg_ready[6]),
    .p6_eg_sop       (eg_sop[6]),
    .p6_eg_eop       (eg_eop[6]),
    .p6_eg_empty     (eg_empty[6]),
    .p6_eg_error     (eg_error[6]),
    .p6_eg_decision  (eg_decision[6]),
    .p6_sp_valid     (sp_valid[6]),
    .p6_sp_desc      (sp_desc[6]),
    .p6_sp_credit    (sp_credit[6]),
    .p6_sp_restart   (sp_restart[6]),

    // Port 7
    .p7_lane0_clk    (lane_clk[7][0]),
    .p7_lane0_rst_n  (lane_rst_n[7][0]),
    .p7_lane0_block  (lane_block[7][0]),
    .p7_lane0_valid  (lane_valid[7][0]),
    .p7_lane1_clk    (lane_clk[7][1]),
    .p7_lane1_rst_n  (lane_rst_n[7][1]),
    .p7_lane1_block  (lane_block[7][1]),
    .p7_lane1_valid  (lane_valid[7][1]),
    .p7_lane2_clk    (lane_clk[7][2]),
    .p7_lane2_rst_n  (lane_rst_n[7][2]),
    .p7_lane2_block  (lane_block[7][2]),
    .p7_lane2_valid  (lane_valid[7][2]),
    .p7_lane3_clk    (lane_clk[7][3]),
    .p7_lane3_rst_n  (lane_rst_n[7][3]),
    .p7_lane3_block  (lane_block[7][3]),
    .p7_lane3_valid  (lane_valid[7][3]),
    .p7_eg_data      (eg_data[7]),
    .p7_eg_valid     (eg_valid[7]),
    .p7_eg_ready     (eg_ready[7]),
    .p7_eg_sop       (eg_sop[7]),
    .p7_eg_eop       (eg_eop[7]),
    .p7_eg_empty     (eg_empty[7]),
    .p7_eg_error     (eg_error[7]),
    .p7_eg_decision  (eg_decision[7]),
    .p7_sp_valid     (sp_valid[7]),
    .p7_sp_desc      (sp_desc[7]),
    .p7_sp_credit    (sp_credit[7]),
    .p7_sp_restart   (sp_restart[7]),

    .axi_awaddr      (axi_awaddr),
    .axi_awprot      (axi_awprot),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arprot      (axi_arprot),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .pt_in          (pt_in),
    .pt_out         (pt_out)
  );

  // --------------------------------------------------------------------------
  // Bench parts
  // --------------------------------------------------------------------------

  oyapock_axi_master u_axi (
    .core_clk    (core_clk),
    .csr_phase   (csr_phase),
    .csr_rst_n   (csr_rst_n),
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
    .axi_rready  (axi_rready)
  );

  oyapock_scoreboard u_scoreboard (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .eg_valid    (eg_valid),
    .eg_ready    (eg_ready),
    .eg_data     (eg_data),
    .eg_sop      (eg_sop),
    .eg_eop      (eg_eop),
    .eg_empty    (eg_empty),
    .eg_error    (eg_error),
    .eg_decision (eg_decision),
    .sp_valid    (sp_valid),
    .sp_desc     (sp_desc)
  );

  oyapock_spill_model u_spill (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .sp_valid   (sp_valid),
    .sp_restart (sp_restart),
    .sp_credit  (sp_credit)
  );

  oyapock_pass_through_check u_pass_through (
    .pbuf_clk (pbuf_clk),
    .pt_in    (pt_in),
    .pt_out   (pt_out)
  );

  // CSR phase and AXI4-Lite output timing. The AXI4-Lite outputs are driven
  // on the CSR clock, so they change only after a core edge that ended a
  // cycle with csr_phase at 1. A CSR cycle may be lengthened by one core
  // cycle when the core domain leaves reset, and is never shortened.
  logic [40:0] axi_outputs;
  logic [40:0] axi_outputs_last;
  logic        phase_last;
  int          phase_low_cycles = 0;

  assign axi_outputs = {axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp,
                        axi_rvalid};

  always @(negedge core_clk) begin
    if (cycle > 8) begin
      if (csr_phase && phase_last) fail("bench: csr_phase 1 in two cycles in a row");
      phase_low_cycles = csr_phase ? 0 : phase_low_cycles + 1;
      if (phase_low_cycles > 2) fail("bench: csr_phase 0 in three cycles in a row");
      if (axi_outputs !== axi_outputs_last && !phase_last) begin
        fail($sformatf("bench: AXI4-Lite outputs changed from 0x%011h to 0x%011h away from a CSR edge",
                       axi_outputs_last, axi_outputs));
      end
    end
    phase_last       = csr_phase;
    axi_outputs_last = axi_outputs;
  end

  // Lane sources and traffic feeders
  bit feed_on    [8] = '{default: 1'b0};
  int feed_first [8] = '{default: 0};
  int feed_count [8] = '{default: 1};
  int feed_length[8] = '{default: 64};
  int feed_sent  [8] = '{default: 0};
  int feed_stop  [8] = '{default: -1};

  for (genvar port = 0; port < 8; port++) begin : g_port
    lad_lane_source u_source (
      .lane_clk   (lane_clk[port]),
      .lane_rst_n (lane_rst_n[port]),
      .lane_block (lane_block[port]),
      .lane_valid (lane_valid[port])
    );

    // Keep a few frames queued, so the lanes send back to back. The feed
    // ends by itself once feed_sent reaches feed_stop.
    always @(negedge core_clk) begin
      if (feed_on[port] && u_source.frames_waiting() < 2) begin
        send(port, feed_first[port] + $urandom_range(feed_count[port] - 1), feed_length[port]);
        feed_sent[port]++;
        if (feed_sent[port] == feed_stop[port]) feed_on[port] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  string  test_name  = "workload";
  int     seed       = 1;
  int     bench_errors = 0;
  longint watchdog_ns = 60000;

  task automatic fail(input string text);
    bench_errors++;
    $error("%s", text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Outputs during resets
  // --------------------------------------------------------------------------

  // Outputs while a reset is asserted, beside the spill model's own checks.
  // A reset held from time zero has no falling edge, so its synchronizer
  // clears only at the first edge of its clock and the domain at the second.
  // Every later reset is judged from the first edge after it is asserted. The
  // AXI4-Lite port sees the core reset through a synchronizer on the CSR
  // clock, so it is given the 8 core cycles that the release takes too.
  int csr_reset_edges = 0;
  bit csr_from_start  = 1'b1;
  bit csr_edge_due    = 1'b0;
  int reset_faults    = 0;

  task automatic reset_fault(input string text);
    reset_faults++;
    if (reset_faults <= 10) fail({"bench: ", text});
    else bench_errors++;
  endtask

  always @(posedge core_clk) begin
    if (csr_rst_n !== 1'b0) begin
      csr_reset_edges = 0;
      csr_from_start  = 1'b0;
    end else if (csr_edge_due) begin
      csr_reset_edges++;
    end
  end

  always @(negedge core_clk) begin
    csr_edge_due = csr_phase === 1'b1;

    if (core_rst_n === 1'b0 && u_spill.reset_edges >= (u_spill.from_start ? 2 : 1) && eg_valid !== 8'h00) begin
      reset_fault($sformatf("eg_valid %b in core reset", eg_valid));
    end

    if (core_rst_n === 1'b0 && u_spill.reset_edges >= 8 && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
      reset_fault($sformatf("AXI4-Lite ready %b%b%b in core reset", axi_awready, axi_wready, axi_arready));
    end

    if (csr_rst_n === 1'b0 && csr_reset_edges >= (csr_from_start ? 2 : 1)
        && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b00000) begin
      reset_fault($sformatf("AXI4-Lite ready %b%b%b bvalid %b rvalid %b in CSR reset", axi_awready, axi_wready,
                            axi_arready, axi_bvalid, axi_rvalid));
    end
  end

  function automatic logic [15:0] port_register(input int port, input logic [7:0] offset);
    return 16'h1000 + 16'(port) * 16'h0100 + 16'(offset);
  endfunction

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  task automatic send(input int port, input int flow, input int length);
    int         id;
    logic [7:0] bytes[$];
    id = u_scoreboard.new_frame(port, flow, length);
    for (int position = 0; position < length; position++) bytes.push_back(u_scoreboard.frame_byte(id, position));
    u_scoreboard.expect_frame(port, id);
    `ON_SOURCE(port, send_frame(bytes))
  endtask

  function automatic int waiting_on(input int port);
    int count;
    case (port)
      0: count = g_port[0].u_source.frames_waiting();
      1: count = g_port[1].u_source.frames_waiting();
      2: count = g_port[2].u_source.frames_waiting();
      3: count = g_port[3].u_source.frames_waiting();
      4: count = g_port[4].u_source.frames_waiting();
      5: count = g_port[5].u_source.frames_waiting();
      6: count = g_port[6].u_source.frames_waiting();
      default: count = g_port[7].u_source.frames_waiting();
    endcase
    return count;
  endfunction

  // Send one frame and wait for it on egress; the decision is returned
  task automatic send_and_wait(input int port, input int flow, output logic [15:0] decision);
    int count_before;
    int waited;
    count_before = u_scoreboard.frames_received[port];
    send(port, flow, 64);
    waited = 0;
    while (u_scoreboard.frames_received[port] == count_before && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 3000) fail($sformatf("bench: frame of flow %0d on port %0d never left", flow, port));
    decision = u_scoreboard.last_decision[port];
  endtask

  task automatic feed(input int port, input int first, input int count, input int length);
    feed_first[port]  = first;
    feed_count[port]  = count;
    feed_length[port] = length;
    feed_on[port]     = 1'b1;
  endtask

  task automatic stop_feeds();
    for (int port = 0; port < 8; port++) feed_on[port] = 1'b0;
  endtask

  // Every queued frame has left, or the time is up
  task automatic drain(input int limit);
    int  waited;
    bit  busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int port = 0; port < 8; port++) begin
        if (waiting_on(port) != 0 || u_scoreboard.expected_frames[port].size() != 0) busy = 1'b1;
      end
      wait_cycles(8);
      waited += 8;
    end while (busy && waited < limit);
    if (busy) begin
      for (int port = 0; port < 8; port++) begin
        if (u_scoreboard.expected_frames[port].size() != 0) begin
          fail($sformatf("bench: port %0d still owes %0d frames", port, u_scoreboard.expected_frames[port].size()));
        end
      end
    end
  endtask

  // Frames lost to a disturbance are written off once the lanes are idle
  task automatic write_off(input int port);
    int lost;
    int waited;
    waited = 0;
    while (waiting_on(port) != 0 && waited < 4000) begin
      wait_cycles(8);
      waited += 8;
    end
    wait_cycles(200);
    lost = u_scoreboard.expected_frames[port].size();
    u_scoreboard.frames_lost[port] += lost;
    u_scoreboard.forget_port(port);
  endtask

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  function automatic logic [7:0] member_byte(input int port, input int rate, input bit live);
    return {live, 2'(rate), 5'(port)};
  endfunction

  logic [31:0] staged_high = '0;

  task automatic write_map(input int group, input logic [63:0] word);
    staged_high = word[63:32];
    u_axi.write(REG_MAP_GROUP, 32'(group));
    u_axi.write(REG_MAP_DATA_LO, word[31:0]);
    u_scoreboard.map_write_begin(group, word);
    u_axi.write(REG_MAP_DATA_HI, word[63:32]);
    u_scoreboard.map_write_end(group);
  endtask

  // Groups: 1 to 6, 8 and 9 all fast, the default groups half live, and the
  // spill group on slow members only.
  task automatic write_maps();
    logic [63:0] word;
    for (int group = 1; group <= 9; group++) begin
      for (int member = 0; member < 8; member++) begin
        word[8*member +: 8] = member_byte((group * 8 + member) % 32, 2 + (member & 1), 1'b1);
      end
      if (group == SPILL_GROUP) begin
        word = '0;
        word[7:0]  = member_byte(20, 0, 1'b1);
        word[15:8] = member_byte(21, 1, 1'b1);
      end
      write_map(group, word);
    end
    for (int port = 0; port < 8; port++) begin
      for (int member = 0; member < 8; member++) begin
        word[8*member +: 8] = member_byte((port + member * 3) % 32, 3, ((8'h5A >> member) & 1) == 1 || member == port);
      end
      write_map(DEFAULT_GROUP_BASE + port, word);
    end
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      u_axi.read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 200);
    if (status[0] !== 1'b1) fail("bench: INIT_DONE never set");
  endtask

  task automatic configure();
    logic [31:0] now;
    u_axi.expect_read(REG_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID");
    wait_init();
    for (int port = 0; port < 8; port++) begin
      u_axi.write(port_register(port, PORT_AM_INTERVAL), am_interval);
      u_axi.write(port_register(port, PORT_CTRL), DEFAULT_GROUP_BASE + port);
      u_scoreboard.default_group[port] = DEFAULT_GROUP_BASE + port;
    end
    u_axi.write(REG_GAP, GAP_TICKS);
    u_axi.write(REG_GAP_LONG, GAP_LONG_TICKS);
    u_scoreboard.set_gaps(GAP_TICKS, GAP_LONG_TICKS);
    u_axi.write(REG_TIMER_TICK, TIMER_TICK);
    write_maps();

    // Timer calibration for the lookup model
    u_axi.read(REG_TIMER, now);
    u_scoreboard.set_timer(longint'(now[15:0]), u_scoreboard.cycle - 6, TICK_CYCLES);
  endtask

  task automatic wait_aligned(input logic [7:0] ports, input int limit);
    logic [31:0] status;
    logic [7:0]  aligned;
    int          waited;
    aligned = '0;
    waited  = 0;
    while ((aligned & ports) != ports && waited < limit) begin
      for (int port = 0; port < 8; port++) begin
        if (ports[port] && !aligned[port]) begin
          u_axi.read(port_register(port, PORT_STATUS), status);
          aligned[port] = status[8];
        end
      end
      wait_cycles(32);
      waited += 32;
    end
    if ((aligned & ports) != ports) begin
      fail($sformatf("bench: ports 0x%02h not aligned after %0d cycles", ports & ~aligned, limit));
    end
  endtask

  // Every counter from zero, with the lanes idle
  task automatic zero_counters();
    for (int port = 0; port < 8; port++) begin
      foreach (port_counters[index]) u_axi.write(port_register(port, port_counters[index]), 0);
    end
    foreach (top_counters[index]) u_axi.write(top_counters[index], 0);
    u_scoreboard.clear_counts();
  endtask

  // Counters start from zero once the ports are aligned
  task automatic clear_counters();
    zero_counters();
    for (int port = 0; port < 8; port++) u_scoreboard.restart_tags(port);
  endtask

  logic [7:0]  port_counters[7] = '{PORT_FRAMES, PORT_ERROR_FRAMES, PORT_SPILLS, PORT_SPILL_DROPS,
                                    PORT_REALIGNS, PORT_HOLD_OVERFLOWS, PORT_CREDIT_ERRORS};
  logic [15:0] top_counters [6] = '{REG_LOOKUPS, REG_CONFLICTS, REG_REPICKS, REG_MAX_LATENCY,
                                    REG_PARITY_ERRORS, REG_MAP_FORCED};

  // Reset, configuration and alignment of every port
  // Each run turns the PCS lanes of every port by its own amount, so that
  // over four runs every physical lane carries every PCS lane.
  int lane_rotation = 0;
  bit lane_map_own  = 1'b0;

  task automatic start_block(input logic [7:0] ports);
    int first;
    for (int port = 0; port < 8; port++) begin
      `ON_SOURCE(port, set_am_interval(am_interval))
      first = port + lane_rotation;
      if (!lane_map_own) `ON_SOURCE(port, set_lane_map(first % 4, (first + 1) % 4, (first + 2) % 4, (first + 3) % 4))
    end
    wait_cycles(40);
    csr_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    configure();
    wait_aligned(ports, 6000 + 6 * am_interval);
    clear_counters();
  endtask

  // Counters against the scoreboard after a run without disturbance
  task automatic check_counters(input logic [7:0] ports, input bit top);
    logic [31:0] value;
    int          frames;
    int          repicks;
    frames  = 0;
    repicks = 0;
    for (int port = 0; port < 8; port++) begin
      frames  += u_scoreboard.frames_received[port];
      repicks += u_scoreboard.repicks[port];
      if (ports[port]) begin
        if (u_scoreboard.spill_frames[port].size() != 0 || u_scoreboard.desc_waiting[port].size() != 0) begin
          fail($sformatf("bench: port %0d has %0d spilled frames without descriptor and %0d descriptors without frame",
                         port, u_scoreboard.spill_frames[port].size(), u_scoreboard.desc_waiting[port].size()));
        end
        u_axi.expect_read(port_register(port, PORT_FRAMES), '1, u_scoreboard.frames_received[port], "FRAMES");
        u_axi.expect_read(port_register(port, PORT_ERROR_FRAMES), '1, 0, "ERROR_FRAMES");
        u_axi.expect_read(port_register(port, PORT_SPILLS), '1, u_scoreboard.descriptors[port], "SPILLS");
        u_axi.expect_read(port_register(port, PORT_SPILL_DROPS), '1, u_scoreboard.dropped[port], "SPILL_DROPS");
        u_axi.expect_read(port_register(port, PORT_REALIGNS), '1, 0, "REALIGNS");
        u_axi.expect_read(port_register(port, PORT_HOLD_OVERFLOWS), '1, 0, "HOLD_OVERFLOWS");
      end
    end
    if (top) begin
      u_axi.expect_read(REG_LOOKUPS, '1, frames, "LOOKUPS");
      u_axi.expect_read(REG_REPICKS, '1, repicks, "REPICKS");
    end
    u_axi.expect_read(REG_PARITY_ERRORS, '1, 0, "PARITY_ERRORS");
  endtask

  // --------------------------------------------------------------------------
  // Decision checks of the scenario tests
  // --------------------------------------------------------------------------

  task automatic expect_bits(input string step, input logic [15:0] decision, input logic [15:0] mask,
                             input logic [15:0] value);
    if ((decision & mask) !== (value & mask)) begin
      fail($sformatf("bench: %s decision 0x%04h, expected 0x%04h under mask 0x%04h", step, decision,
                     value, mask));
    end
  endtask

  localparam logic [15:0] BIT_SPILL  = 16'h0400;
  localparam logic [15:0] BIT_DROP   = 16'h0800;
  localparam logic [15:0] BIT_REPICK = 16'h1000;
  localparam logic [15:0] BIT_NONE   = 16'h2000;
  localparam logic [15:0] BIT_WAITED = 16'h8000;
  localparam logic [15:0] MEMBER     = 16'h00E0;

  // Access left under way across a reset, run beside the test
  logic [31:0] side_data;
  logic [1:0]  side_response;
  bit          side_done;
  bit          side_over;

  task automatic side_read(input logic [15:0] address);
    side_over = 1'b0;
    fork
      begin
        u_axi.read_full(address, 1'b0, side_data, side_response, side_done);
        side_over = 1'b1;
      end
    join_none
  endtask

  task automatic side_write(input logic [15:0] address, input logic [31:0] data);
    side_over = 1'b0;
    fork
      begin
        u_axi.write_full(address, data, 4'hF, 1'b0, side_response, side_done);
        side_over = 1'b1;
      end
    join_none
  endtask

  task automatic side_wait();
    int waited;
    waited = 0;
    while (!side_over && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    if (!side_over) fail("bench: access under way at a reset never ended");
  endtask

  task automatic lane_reset_all(input bit asserted);
    for (int port = 0; port < 8; port++) begin
      for (int lane = 0; lane < 4; lane++) begin
        `ON_SOURCE(port, set_lane_reset(lane, asserted))
      end
    end
  endtask

  // Wait for the AXI master's request to be taken
  task automatic wait_request_taken(input bit write_access);
    int waited;
    waited = 0;
    while (waited < 400) begin
      @(negedge core_clk);
      waited++;
      if (write_access && axi_awvalid && axi_awready && csr_phase) break;
      if (!write_access && axi_arvalid && axi_arready && csr_phase) break;
    end
    @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Eight ports at line rate: throughput and decision latency
  task automatic test_workload();
    longint      start;
    longint      window;
    logic [31:0] lookups;
    logic [31:0] latency;
    logic [31:0] conflicts;
    for (int port = 0; port < 8; port++) begin
      for (int lane = 0; lane < 4; lane++) begin
        `ON_SOURCE(port, set_bit_offset(lane, $urandom_range(65)))
      end
    end
    start_block(8'hFF);
    for (int port = 0; port < 8; port++) feed(port, FLOW_WORKLOAD + 32 * port, 32, 64);
    wait_cycles(800);

    u_axi.write(REG_LOOKUPS, 0);
    u_axi.write(REG_MAX_LATENCY, 0);
    u_scoreboard.window_frames = 0;
    u_scoreboard.counting      = 1'b1;
    start = cycle;
    wait_cycles(4000);
    u_scoreboard.counting = 1'b0;
    window = cycle - start;
    u_axi.read(REG_LOOKUPS, lookups);
    u_axi.read(REG_MAX_LATENCY, latency);
    u_axi.read(REG_CONFLICTS, conflicts);
    stop_feeds();
    drain(3000);

    $display("FIGURE lookups_per_kcycle %0d", (u_scoreboard.window_frames * 1000) / window);
    $display("FIGURE decision_cycles %0d", latency[7:0]);
    $display("workload: %0d egress frames in %0d cycles, LOOKUPS %0d from clear to read, CONFLICTS %0d",
             u_scoreboard.window_frames, window, lookups, conflicts);
    if (latency[7:0] == 0 || latency[7:0] > 8) fail($sformatf("bench: MAX_LATENCY %0d", latency[7:0]));
    if ((u_scoreboard.window_frames * 1000) / window < 1000) fail("bench: fewer than 1,000 lookups per 1,000 cycles");
    check_counters(8'hFF, 1'b0);
  endtask

  // All ports in phase on separate banks: no conflict, latency 8
  task automatic test_phase();
    logic [31:0] latency;
    logic [15:0] decision;
    int          waits;
    start_block(8'hFF);
    u_axi.write(REG_MAX_LATENCY, 0);
    for (int port = 0; port < 8; port++) feed(port, FLOW_PHASE + port, 1, 64);
    wait_cycles(1500);
    stop_feeds();
    drain(2000);
    u_axi.read(REG_MAX_LATENCY, latency);
    waits = 0;
    for (int port = 0; port < 8; port++) waits += u_scoreboard.waited[port];
    $display("phase: MAX_LATENCY %0d, decisions with a wait %0d", latency[7:0], waits);
    if (latency[7:0] != 8) fail($sformatf("bench: MAX_LATENCY %0d with all ports in phase", latency[7:0]));
    if (waits != 0) fail("bench: decisions waited with every port on its own bank");

    // Each port alone, so every slice's latency sample is seen
    for (int port = 0; port < 8; port++) begin
      u_axi.write(REG_MAX_LATENCY, 0);
      send_and_wait(port, FLOW_PHASE + port, decision);
      u_axi.expect_read(REG_MAX_LATENCY, 32'hFFFF_FFFF, 8, $sformatf("MAX_LATENCY of port %0d alone", port));
    end
    u_axi.expect_read(REG_CONFLICTS, '1, 0, "CONFLICTS");
    check_counters(8'hFF, 1'b1);
  endtask

  // Workload flow of a given rank among those on one bank
  task automatic flow_on_bank(input int bank, input int rank, output int flow);
    int found;
    found = 0;
    flow  = -1;
    for (int candidate = FLOW_WORKLOAD; candidate < FLOW_WORKLOAD + 256; candidate++) begin
      if (flow < 0 && int'(u_scoreboard.flow_index(candidate) & 12'h7) == bank) begin
        if (found == rank) flow = candidate;
        found++;
      end
    end
    if (flow < 0) begin
      fail($sformatf("bench: no workload flow %0d on bank %0d", rank, bank));
      flow = FLOW_WORKLOAD;
    end
  endtask

  // One flow a port at line rate, alone and on one bank with every partner,
  // then pairs of ports on one entry and three ports on one bank
  task automatic test_line_rate();
    logic [31:0] conflicts;
    int          bank;
    int          flow;
    start_entry_block();
    feed(0, FLOW_SAME_BANK, 1, 64);
    wait_cycles(1200);
    stop_feeds();
    drain(2000);
    u_axi.expect_read(REG_CONFLICTS, '1, 0, "CONFLICTS of one port");

    // Every lookup takes a read and a write-back cycle of its bank, so a bank
    // carries at most three ports at line rate, and eight ports on one bank
    // would offer it more reads than it has cycles. Odd port 2j+1 therefore
    // shares bank j with one even port in each round, and with every even
    // port over the four rounds.
    for (int round = 0; round < 4; round++) begin
      for (int port = 0; port < 8; port++) begin
        bank = port % 2 == 1 ? port / 2 : (port / 2 + 4 - round) % 4;
        flow_on_bank(bank, port % 2, flow);
        feed(port, flow, 1, 64);
      end
      wait_cycles(600);
      stop_feeds();
      drain(3000);
    end
    u_axi.read(REG_CONFLICTS, conflicts);
    $display("line_rate: CONFLICTS %0d with slot partners on one bank", conflicts);
    if (conflicts == 0) fail("bench: no conflict with slot partners on one bank");
    check_counters(8'hFF, 1'b1);
    entry_pairs();
    bank_triples();
  endtask

  // --------------------------------------------------------------------------
  // Slot timing seen at egress
  // --------------------------------------------------------------------------

  // Phase of the 16-cycle slot period in scoreboard cycles, and the cycle in
  // which a request is ready less the lane edge after which its frame was
  // queued. Both are measured by measure_slots.
  int     slot_phase   = 0;
  longint ready_offset = 0;

  function automatic int period_cycle(input longint at);
    int position;
    position = int'((at - longint'(slot_phase)) % 16);
    return position < 0 ? position + 16 : position;
  endfunction

  // Slot of a port in a cycle, as the lookup path chapter, section 2, gives it
  function automatic bit slot_of(input int port, input longint at);
    int position;
    position = period_cycle(at);
    if (port % 2 == 0) return position % 4 == port / 2;
    return (position % 4 - position / 4 + 4) % 4 == port / 2;
  endfunction

  function automatic longint first_slot(input int port, input longint ready);
    longint at;
    at = ready;
    while (!slot_of(port, at)) at++;
    return at;
  endfunction

  task automatic wait_out(input logic [7:0] ports, input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int port = 0; port < 8; port++) begin
        if (ports[port] && (waiting_on(port) != 0 || u_scoreboard.expected_frames[port].size() != 0)) busy = 1'b1;
      end
      if (busy) begin
        wait_cycles(1);
        waited++;
      end
    end while (busy && waited < limit);
    if (busy) fail($sformatf("bench: frames of ports 0x%02h still queued after %0d cycles", ports, limit));
  endtask

  // Every lane clock runs in step, so frames queued in the core cycle after
  // one lane edge start on every port at the next edge. Edges near a marker
  // are passed over, because a marker inside a frame delays its request.
  task automatic after_lane_edge(output longint edge_cycle);
    int to_marker;
    do begin
      @(posedge lane_clk[0][0]);
      edge_cycle = u_scoreboard.cycle;
      to_marker  = g_port[0].u_source.rounds_to_marker;
    end while (to_marker < 5 || to_marker > g_port[0].u_source.am_interval - 5);
    @(negedge core_clk);
  endtask

  // One frame a port, each on its own bank, so that none waits. The requests
  // are ready in one cycle, which is a slot of some even port, so the
  // earliest transfer is that cycle and the transfers together fix the phase.
  // A decision leaves egress 8 cycles after its transfer.
  task automatic measure_slots(output bit found);
    longint edge_cycle;
    longint transfer[8];
    longint earliest;
    bit     waited;
    bit     fits;
    int     phases;
    int     found_phase;
    phases = 0;
    for (int attempt = 0; attempt < 4 && phases != 1; attempt++) begin
      wait_cycles(40);
      after_lane_edge(edge_cycle);
      for (int port = 0; port < 8; port++) send(port, FLOW_PHASE + port, 64);
      wait_out(8'hFF, 400);
      waited = 1'b0;
      for (int port = 0; port < 8; port++) begin
        transfer[port] = u_scoreboard.last_sop[port] - 8;
        if (port == 0 || transfer[port] < earliest) earliest = transfer[port];
        if (u_scoreboard.last_decision[port][15]) waited = 1'b1;
      end
      phases = 0;
      for (int phase = 0; phase < 16 && !waited; phase++) begin
        slot_phase = phase;
        fits       = 1'b1;
        for (int port = 0; port < 8; port++) if (first_slot(port, earliest) != transfer[port]) fits = 1'b0;
        if (fits) begin
          phases++;
          found_phase = phase;
        end
      end
      if (phases == 1) begin
        slot_phase   = found_phase;
        ready_offset = earliest - edge_cycle;
      end
    end
    found = phases == 1;
    if (!found) fail("bench: no single slot phase fits one frame on every port");
  endtask

  // Queue frames after the lane edge whose requests are ready in the given
  // cycle of the slot period
  task automatic ready_in(input int position, output longint ready);
    longint edge_cycle;
    int     edges;
    edges = 0;
    do begin
      after_lane_edge(edge_cycle);
      ready = edge_cycle + ready_offset;
      edges++;
    end while (period_cycle(ready) != position && edges < 64);
    if (period_cycle(ready) != position) fail($sformatf("bench: no lane edge for slot period cycle %0d", position));
  endtask

  // --------------------------------------------------------------------------
  // Three ports on one word or entry
  // --------------------------------------------------------------------------

  // Ports 0, 1 and 3 have slots in cycles 4, 5 and 6 of the period. Their
  // requests are made ready in cycle 3, so they are granted in three cycles
  // in a row. Port 0 sends flow A, port 1 flow B on the other entry of A's
  // word, and port 3 flow A again, all new. The third lookup must take A's
  // entry from the second lookup's word, which holds the first one's pick,
  // and must keep B's entry. Then A and B are sent once more within GAP.
  task automatic word_three_in_a_row();
    int          ports[3] = '{0, 1, 3};
    logic [31:0] repicks_before;
    logic [31:0] repicks_after;
    logic [15:0] decision[4];
    logic [15:0] again;
    longint      sop[4];
    longint      ready;
    int          first;
    int          flow_a;
    int          flow_b;
    logic [11:0] index;
    bit          found;
    bit          in_a_row;
    in_a_row = 1'b0;

    // A later word pair when the lane timing moved between measurement and
    // use. Every pair is new at the start of the run.
    for (int pair = 7; pair > 4 && !in_a_row; pair--) begin
      first  = FLOW_WORD_PAIRS + 2 * pair;
      index  = u_scoreboard.flow_index(first);
      flow_a = index[11] ? first + 1 : first;
      flow_b = index[11] ? first : first + 1;
      measure_slots(found);
      if (!found) return;
      u_axi.read(REG_REPICKS, repicks_before);
      ready_in(3, ready);
      send(0, flow_a, 64);
      send(1, flow_b, 64);
      send(3, flow_a, 64);
      wait_out(8'h0B, 400);
      foreach (ports[side]) begin
        sop[ports[side]]      = u_scoreboard.last_sop[ports[side]];
        decision[ports[side]] = u_scoreboard.last_decision[ports[side]];
      end
      in_a_row = sop[1] == sop[0] + 1 && sop[3] == sop[1] + 1 && !decision[0][15] && !decision[1][15]
                 && !decision[3][15] && period_cycle(sop[0] - 8) == 4;
      $display("word: ports 0, 1 and 3 on flow indices 0x%03h, 0x%03h and 0x%03h ready in period cycle %0d, transferred in cycles %0d, %0d and %0d, decisions 0x%04h 0x%04h 0x%04h",
               u_scoreboard.flow_index(flow_a), u_scoreboard.flow_index(flow_b), u_scoreboard.flow_index(flow_a),
               period_cycle(ready), period_cycle(sop[0] - 8), period_cycle(sop[1] - 8), period_cycle(sop[3] - 8),
               decision[0], decision[1], decision[3]);
    end
    if (!in_a_row) begin
      fail("bench: ports 0, 1 and 3 were never granted in three cycles in a row");
      return;
    end

    // A picked once and kept, B kept
    expect_bits("flow A, new", decision[0], BIT_REPICK, BIT_REPICK);
    expect_bits("flow B, new", decision[1], BIT_REPICK, BIT_REPICK);
    expect_bits("flow A two cycles after its pick", decision[3], BIT_REPICK | MEMBER, decision[0] & MEMBER);
    wait_cycles(20);
    send(0, flow_a, 64);
    send(1, flow_b, 64);
    wait_out(8'h03, 400);
    again = u_scoreboard.last_decision[0];
    expect_bits("flow A within GAP", again, BIT_REPICK | MEMBER, decision[0] & MEMBER);
    again = u_scoreboard.last_decision[1];
    expect_bits("flow B within GAP", again, BIT_REPICK | MEMBER, decision[1] & MEMBER);
    u_axi.read(REG_REPICKS, repicks_after);
    if (repicks_after - repicks_before != 2) begin
      fail($sformatf("bench: REPICKS counts %0d for flows A and B on one word", repicks_after - repicks_before));
    end
  endtask

  // Two frames each of ports 0, 1 and 3 on one flowlet entry, queued so that
  // the three first requests are ready in one cycle and the three second
  // requests in a later one. No traffic follows. The oldest request of each
  // port must be decided within 6 of its port's slots, counted from the slot
  // in which it was transferred.
  task automatic entry_three_ports();
    localparam int SLOT_BOUND = 6;
    localparam int FIRST_FLOW = FLOW_ENTRY_PAIRS + 14;
    int          ports[3] = '{0, 1, 3};
    logic [31:0] lookups_before;
    logic [31:0] lookups_after;
    longint      ready;
    longint      shown;
    longint      decided;
    int          received[8];
    bit          seen[8];
    longint      first_sop[8];
    logic [15:0] first_decision[8];
    int          slots[8];
    int          waits;
    int          flow;
    int          cycles;
    bit          found;
    measure_slots(found);
    if (!found) return;
    u_axi.read(REG_LOOKUPS, lookups_before);
    foreach (ports[side]) begin
      received[ports[side]] = u_scoreboard.frames_received[ports[side]];
      seen[ports[side]]     = 1'b0;
    end

    // Ports 0 and 3 send one header and port 1 the other header of the pair
    ready_in(3, ready);
    foreach (ports[side]) begin
      flow = ports[side] == 1 ? FIRST_FLOW + 1 : FIRST_FLOW;
      repeat (2) send(ports[side], flow, 64);
    end

    // Oldest frame of each port as it leaves
    cycles = 0;
    while ((!seen[0] || !seen[1] || !seen[3]) && cycles < 600) begin
      wait_cycles(1);
      cycles++;
      foreach (ports[side]) begin
        if (!seen[ports[side]] && u_scoreboard.frames_received[ports[side]] > received[ports[side]]) begin
          seen[ports[side]]           = 1'b1;
          first_sop[ports[side]]      = u_scoreboard.last_sop[ports[side]];
          first_decision[ports[side]] = u_scoreboard.last_decision[ports[side]];
        end
      end
    end
    wait_out(8'h0B, 600);
    u_axi.read(REG_LOOKUPS, lookups_after);

    waits = 0;
    foreach (ports[side]) begin
      waits += int'(first_decision[ports[side]][15]) + int'(u_scoreboard.last_decision[ports[side]][15]);
    end
    foreach (ports[side]) begin
      shown   = first_slot(ports[side], ready);
      decided = first_sop[ports[side]] - 8;
      slots[ports[side]] = 0;
      for (longint at = shown; at <= decided; at++) slots[ports[side]] += int'(slot_of(ports[side], at));
      if (!seen[ports[side]]) begin
        fail($sformatf("bench: oldest frame of port %0d on one entry never left", ports[side]));
      end else if (!first_decision[ports[side]][15] && decided != shown) begin
        fail($sformatf("bench: port %0d transferred in period cycle %0d, expected %0d", ports[side],
                       period_cycle(decided), period_cycle(shown)));
      end else if (slots[ports[side]] > SLOT_BOUND) begin
        fail($sformatf("bench: oldest request of port %0d on one entry decided in slot %0d of its port",
                       ports[side], slots[ports[side]]));
      end
    end
    $display("word: ports 0, 1 and 3 with two frames each on flow index 0x%03h, oldest requests decided in slot %0d, %0d and %0d of their ports, %0d of 6 decisions waited, LOOKUPS %0d",
             u_scoreboard.flow_index(FIRST_FLOW), slots[0], slots[1], slots[3], waits, lookups_after - lookups_before);
    if (lookups_after - lookups_before != 6) begin
      fail($sformatf("bench: LOOKUPS counts %0d for 6 frames on one entry", lookups_after - lookups_before));
    end
  endtask

  // Two ports on one flowlet word at request distances of a few cycles,
  // then two ports at line rate on the two entries of one word. The ninth
  // pair is a workload flow and a group-pair flow that share a word of bank
  // 7, which no word pair reaches. Lookups of one entry, and of the two
  // entries of a word, may be one or two cycles apart.
  task automatic test_word();
    localparam int BANK7_FIRST  = 50;
    localparam int BANK7_SECOND = FLOW_GROUP_PAIRS;
    int          first_port [9] = '{0, 0, 0, 0, 2, 4, 1, 6, 3};
    int          second_port[9] = '{2, 4, 6, 1, 3, 5, 3, 7, 6};
    int          distance_seen[9];
    int          close_entries;
    int          close_same;
    int          first_flow;
    int          second_flow;
    longint      apart;
    logic [15:0] later;
    int          distance;
    start_block(8'hFF);

    // Ports 0, 1 and 3 in three slots in a row, on one word and then on one
    // entry, as the protocol models chapter, section 5, asks
    word_three_in_a_row();
    entry_three_ports();

    foreach (distance_seen[index]) distance_seen[index] = 0;
    close_entries = 0;
    close_same    = 0;
    for (int pair = 0; pair < 9; pair++) begin
      for (int offset = 0; offset < 6; offset++) begin
        first_flow  = pair < 8 ? FLOW_WORD_PAIRS + 2 * pair : BANK7_FIRST;
        second_flow = offset[0] ? first_flow : (pair < 8 ? first_flow + 1 : BANK7_SECOND);
        send(first_port[pair], first_flow, 64);
        wait_cycles(2 * offset);
        send(second_port[pair], second_flow, 64);
        wait_cycles(110);
        apart = u_scoreboard.last_sop[second_port[pair]] - u_scoreboard.last_sop[first_port[pair]];
        later = apart >= 0 ? u_scoreboard.last_decision[second_port[pair]]
                           : u_scoreboard.last_decision[first_port[pair]];
        if (apart < 0) apart = -apart;
        if (apart <= 2 && second_flow == first_flow) close_same++;
        if (apart <= 2 && second_flow != first_flow) close_entries++;
        distance = later[15] ? int'(apart) - 4 : int'(apart);
        if (distance >= 0 && distance <= 8) distance_seen[distance]++;

        // Both entries again, to show neither write-back undid the other
        send(first_port[pair], first_flow, 64);
        wait_cycles(20);
        send(second_port[pair], second_flow, 64);
        wait_cycles(90);
      end
    end
    drain(2000);
    $display("word: request distances 0 to 8 seen %0d %0d %0d %0d %0d %0d %0d %0d %0d", distance_seen[0],
             distance_seen[1], distance_seen[2], distance_seen[3], distance_seen[4], distance_seen[5],
             distance_seen[6], distance_seen[7], distance_seen[8]);
    $display("word: %0d lookups of one entry and %0d of the two entries of a word one or two cycles apart",
             close_same, close_entries);
    for (int distance_wanted = 1; distance_wanted <= 4; distance_wanted++) begin
      if (distance_seen[distance_wanted] == 0) fail($sformatf("bench: no pair at distance %0d", distance_wanted));
    end
    if (close_entries == 0) fail("bench: the two entries of a word were never looked up one or two cycles apart");
    check_counters(8'hFF, 1'b1);

    // Pairs in groups of 8, 5, 2, 3 and 6 live members
    line_rate_pair("word", FLOW_WORD_PAIRS + 0, 0, 2, 8'hFF);
    line_rate_pair("word", FLOW_WORD_PAIRS + 2, 4, 6, 8'h5B);
    line_rate_pair("word", FLOW_WORD_PAIRS + 4, 2, 3, 8'h24);
    line_rate_pair("word", FLOW_WORD_PAIRS + 6, 5, 7, 8'h83);
    line_rate_pair("word", FLOW_WORD_PAIRS + 8, 6, 5, 8'hE7);
    write_map(WORD_GROUP, group_word(8'hFF));
  endtask

  // Markers come every 2,048 blocks and every lane runs 100 ppm fast, so that
  // a port offers as many lookups as it can at line rate
  task automatic start_entry_block();
    for (int port = 0; port < 8; port++) begin
      for (int lane = 0; lane < 4; lane++) `ON_SOURCE(port, set_ppm(lane, 100.0))
    end
    am_interval = 2048;
    start_block(8'hFF);
  endtask

  // Two ports at line rate on one flowlet entry, each with a flow of group 1
  // whose header hashes to the same flow index as the other's
  task automatic entry_pairs();
    localparam int PAIRS = 4;
    int         first_port [PAIRS] = '{0, 0, 2, 5};
    int         second_port[PAIRS] = '{2, 1, 3, 7};
    logic [7:0] live       [PAIRS] = '{8'hFF, 8'h24, 8'h5B, 8'h83};
    for (int pair = 0; pair < PAIRS; pair++) begin
      line_rate_pair("entry", FLOW_ENTRY_PAIRS + 2 * pair, first_port[pair], second_port[pair], live[pair]);
    end
    write_map(WORD_GROUP, group_word(8'hFF));
  endtask

  task automatic test_entry();
    start_entry_block();
    entry_pairs();
  endtask

  // --------------------------------------------------------------------------
  // Three ports on one bank
  // --------------------------------------------------------------------------

  // Three ports at line rate, every other port idle, each with one flow of
  // back-to-back 64-byte frames of group 1, the three flows on one bank. A
  // bank takes one lookup in two cycles, and three ports offer it 0.381 a
  // cycle, so no frame may be lost whichever lane loses a bank conflict.
  localparam int BANK_FRAMES = 400;

  task automatic line_rate_bank(input int first_port, input int second_port, input int third_port,
                                input int first_flow, input int second_flow, input int third_flow,
                                input logic [7:0] live);
    int          ports[3];
    int          flows[3];
    int          lost[3];
    int          waits[3];
    logic [31:0] overflows[3];
    logic [31:0] conflicts;
    logic [11:0] index[3];
    string       layout;

    ports = '{first_port, second_port, third_port};
    flows = '{first_flow, second_flow, third_flow};
    foreach (flows[side]) index[side] = u_scoreboard.flow_index(flows[side]);
    if (index[0][2:0] != index[1][2:0] || index[0][2:0] != index[2][2:0]) begin
      fail($sformatf("bench: flow indices 0x%03h, 0x%03h and 0x%03h are not on one bank", index[0], index[1],
                     index[2]));
    end
    if (index[0] == index[1] && index[0] == index[2]) layout = "one entry";
    else if (index[0][10:3] == index[1][10:3] && index[0][10:3] == index[2][10:3]) layout = "one word";
    else if (index[0][10:3] != index[1][10:3] && index[0][10:3] != index[2][10:3]
             && index[1][10:3] != index[2][10:3]) layout = "three words";
    else layout = "two words";
    zero_counters();
    write_map(WORD_GROUP, group_word(live));

    foreach (ports[side]) begin
      feed_stop[ports[side]] = feed_sent[ports[side]] + BANK_FRAMES;
      feed(ports[side], flows[side], 1, 64);
    end
    while (feed_on[first_port] || feed_on[second_port] || feed_on[third_port]) wait_cycles(64);
    foreach (ports[side]) feed_stop[ports[side]] = -1;
    drain(3000);

    // Frames lost, cut or held too long
    u_axi.read(REG_CONFLICTS, conflicts);
    foreach (ports[side]) begin
      u_axi.read(port_register(ports[side], PORT_HOLD_OVERFLOWS), overflows[side]);
      lost[side]  = BANK_FRAMES - u_scoreboard.frames_received[ports[side]]
                    + u_scoreboard.frames_error[ports[side]];
      waits[side] = u_scoreboard.waited[ports[side]];
    end
    $display("bank: ports %0d, %0d and %0d on %s of bank %0d (flow indices 0x%03h, 0x%03h and 0x%03h), %0d live, lost %0d %0d %0d of %0d, HOLD_OVERFLOWS %0d %0d %0d, waited %0d %0d %0d, CONFLICTS %0d",
             ports[0], ports[1], ports[2], layout, index[0][2:0], index[0], index[1], index[2], $countones(live),
             lost[0], lost[1], lost[2], BANK_FRAMES, overflows[0], overflows[1], overflows[2], waits[0],
             waits[1], waits[2], conflicts);
    foreach (ports[side]) begin
      if (lost[side] != 0 || overflows[side] != 0) begin
        fail($sformatf("bench: ports %0d, %0d and %0d on %s: port %0d lost %0d frames, HOLD_OVERFLOWS %0d", ports[0],
                       ports[1], ports[2], layout, ports[side], lost[side], overflows[side]));
      end
    end

    // Frames lost would stand in the way of the next run
    foreach (ports[side]) begin
      if (u_scoreboard.expected_frames[ports[side]].size() != 0) u_scoreboard.forget_port(ports[side]);
    end
    check_counters(8'hFF, 1'b1);
  endtask

  // Eight ports at line rate, each drawing at random from its own 32
  // workload flows
  task automatic line_rate_eight();
    localparam int FRAMES = 300;
    int          lost[8];
    logic [31:0] overflows[8];
    logic [31:0] conflicts;
    zero_counters();
    write_map(WORD_GROUP, group_word(8'hFF));
    for (int port = 0; port < 8; port++) begin
      feed_stop[port] = feed_sent[port] + FRAMES;
      feed(port, FLOW_WORKLOAD + 32 * port, 32, 64);
    end
    while (feed_on.or() != 1'b0) wait_cycles(64);
    for (int port = 0; port < 8; port++) feed_stop[port] = -1;
    drain(3000);

    u_axi.read(REG_CONFLICTS, conflicts);
    for (int port = 0; port < 8; port++) begin
      u_axi.read(port_register(port, PORT_HOLD_OVERFLOWS), overflows[port]);
      lost[port] = FRAMES - u_scoreboard.frames_received[port] + u_scoreboard.frames_error[port];
    end
    $display("bank: eight ports at line rate, lost %0d %0d %0d %0d %0d %0d %0d %0d of %0d, HOLD_OVERFLOWS %0d %0d %0d %0d %0d %0d %0d %0d, CONFLICTS %0d",
             lost[0], lost[1], lost[2], lost[3], lost[4], lost[5], lost[6], lost[7], FRAMES, overflows[0],
             overflows[1], overflows[2], overflows[3], overflows[4], overflows[5], overflows[6], overflows[7],
             conflicts);
    for (int port = 0; port < 8; port++) begin
      if (lost[port] != 0 || overflows[port] != 0) begin
        fail($sformatf("bench: eight ports at line rate: port %0d lost %0d frames, HOLD_OVERFLOWS %0d", port,
                       lost[port], overflows[port]));
      end
    end
    check_counters(8'hFF, 1'b1);
  endtask

  // Triples on three words of bank 0, on one word and on one entry, with
  // 8, 5, 2, 3 and 6 live members, then all eight ports
  task automatic bank_triples();
    line_rate_bank(2, 5, 6, FLOW_SAME_BANK + 0, FLOW_SAME_BANK + 1, FLOW_SAME_BANK + 2, 8'hFF);
    line_rate_bank(2, 3, 6, FLOW_SAME_BANK + 3, FLOW_SAME_BANK + 4, FLOW_SAME_BANK + 5, 8'h5B);
    line_rate_bank(6, 1, 2, FLOW_SAME_BANK + 6, FLOW_SAME_BANK + 7, FLOW_SAME_BANK + 0, 8'h24);
    line_rate_bank(6, 5, 3, FLOW_WORD_PAIRS + 1, FLOW_WORD_PAIRS + 0, FLOW_WORD_PAIRS + 1, 8'h83);
    line_rate_bank(3, 6, 1, FLOW_ENTRY_PAIRS + 4, FLOW_ENTRY_PAIRS + 5, FLOW_ENTRY_PAIRS + 4, 8'hE7);
    line_rate_eight();
  endtask

  task automatic test_bank();
    start_entry_block();
    bank_triples();
  endtask

  // Group 1 word, as write_maps sets it, with the given members live
  function automatic logic [63:0] group_word(input logic [7:0] live);
    logic [63:0] word;
    for (int member = 0; member < 8; member++) begin
      word[8*member +: 8] = member_byte((WORD_GROUP * 8 + member) % 32, 2 + (member & 1), live[member]);
    end
    return word;
  endfunction

  // Two ports at line rate, every other port idle, each with one flow of
  // back-to-back 64-byte frames, the two flows on one word or on one entry.
  // The member of one flow, then of the other, is taken out of the group and
  // put back every 100 to 160 cycles, so that picks are written back while
  // the other port's lookup of the same word is one or two cycles behind. A
  // write-back that undid such a pick, or a lookup that missed it, shows in
  // a later decision as a second repick or as the old member kept once it
  // is live again.
  task automatic line_rate_pair(input string test, input int first_flow, input int first_port,
                                input int second_port, input logic [7:0] live);
    int          ports[2];
    int          flows[2];
    int          left[2];
    int          waits[2];
    int          repicks[2];
    logic [31:0] overflows[2];
    logic [31:0] conflicts;
    logic [7:0]  moved;
    int          spare;
    int          member;
    int          moves;
    string       name;

    ports = '{first_port, second_port};
    flows = '{first_flow, first_flow + 1};
    name  = $sformatf("ports %0d and %0d at line rate", first_port, second_port);
    spare = -1;
    for (int candidate = 7; candidate >= 0; candidate--) if (!live[candidate]) spare = candidate;
    zero_counters();
    write_map(WORD_GROUP, group_word(live));

    for (int side = 0; side < 2; side++) begin
      feed_stop[ports[side]] = feed_sent[ports[side]] + LINE_RATE_FRAMES;
      feed(ports[side], flows[side], 1, 64);
    end

    // Member moves in traffic, a spare member standing in
    moves = 0;
    while (feed_on[first_port] || feed_on[second_port]) begin
      member = int'(u_scoreboard.last_decision[ports[moves % 2]][7:5]);
      moved  = live & ~(8'h01 << member);
      if (spare >= 0) moved[spare] = 1'b1;
      write_map(WORD_GROUP, group_word(moved));
      wait_cycles(100 + $urandom_range(60));
      write_map(WORD_GROUP, group_word(live));
      wait_cycles(100 + $urandom_range(60));
      moves++;
    end
    feed_stop[first_port]  = -1;
    feed_stop[second_port] = -1;
    drain(3000);

    // Every frame out, none held too long
    u_axi.read(REG_CONFLICTS, conflicts);
    for (int side = 0; side < 2; side++) begin
      u_axi.read(port_register(ports[side], PORT_HOLD_OVERFLOWS), overflows[side]);
      left[side]    = u_scoreboard.frames_received[ports[side]];
      waits[side]   = u_scoreboard.waited[ports[side]];
      repicks[side] = u_scoreboard.repicks[ports[side]];
    end
    $display("%s: %s on flow indices 0x%03h and 0x%03h, %0d live: %0d and %0d of %0d frames out, HOLD_OVERFLOWS %0d and %0d, %0d and %0d waited, CONFLICTS %0d, %0d member moves, %0d and %0d repicks",
             test, name, u_scoreboard.flow_index(flows[0]), u_scoreboard.flow_index(flows[1]), $countones(live), left[0],
             left[1], LINE_RATE_FRAMES, overflows[0], overflows[1], waits[0], waits[1], conflicts, moves, repicks[0],
             repicks[1]);
    for (int side = 0; side < 2; side++) begin
      if (overflows[side] != 0 || left[side] != LINE_RATE_FRAMES) begin
        fail($sformatf("bench: %s: port %0d lost frames", name, ports[side]));
      end

      // Two even or two odd ports never meet in one cycle, so their lookups
      // wait only on the scrub, on its word or when its read fills the
      // bank's queue between theirs. It reads a bank once in 128 cycles.
      if (first_port % 2 == second_port % 2 && waits[side] > LINE_RATE_FRAMES / 4) begin
        fail($sformatf("bench: %s: %0d decisions of port %0d waited", name, waits[side], ports[side]));
      end
    end

    // Frames lost would stand in the way of the next pair
    for (int side = 0; side < 2; side++) begin
      if (u_scoreboard.expected_frames[ports[side]].size() != 0) u_scoreboard.forget_port(ports[side]);
    end
    check_counters(8'hFF, 1'b1);
  endtask

  // Staged member-map word, read back twice so that a read changes nothing
  task automatic check_map_staging(input logic [31:0] group, input logic [31:0] low);
    u_axi.write(REG_MAP_GROUP, group);
    u_axi.write(REG_MAP_DATA_LO, low);
    repeat (2) begin
      u_axi.expect_read(REG_MAP_GROUP, '1, {25'd0, group[6:0]}, "staged MAP_GROUP");
      u_axi.expect_read(REG_MAP_DATA_LO, '1, low, "staged MAP_DATA_LO");
      u_axi.expect_read(REG_MAP_DATA_HI, '1, staged_high, "staged MAP_DATA_HI");
    end
  endtask

  // Accesses answered with SLVERR, and offsets of a port window without a
  // register, which read 0 and ignore writes
  task automatic check_refused(input logic [15:0] address, input bit write_access, input logic [3:0] strobe);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    if (write_access) begin
      u_axi.write_full(address, 32'hFFFF_FFFF, strobe, 1'b0, response, done);
    end else begin
      u_axi.read_full(address, 1'b0, data, response, done);
    end
    if (!done || response !== 2'b10 || (!write_access && data !== '0)) begin
      fail($sformatf("bench: %s of 0x%04h with strobe %b ended %0d resp %b data 0x%08h, expected SLVERR",
                     write_access ? "write" : "read", address, strobe, done, response, data));
    end
  endtask

  task automatic check_register_map();
    check_map_staging(32'hFFFF_FFD5, 32'hA5A5_5A5A);
    check_map_staging(32'h0000_002A, 32'h5A5A_A5A5);
    check_refused(REG_GAP, 1'b1, 4'h3);
    check_refused(REG_GAP_LONG, 1'b1, 4'hE);
    u_axi.expect_read(REG_GAP, '1, GAP_TICKS, "GAP after a refused write");
    u_axi.expect_read(REG_GAP_LONG, '1, GAP_LONG_TICKS, "GAP_LONG after a refused write");
    check_refused(16'h0030, 1'b0, 4'hF);
    check_refused(16'h0034, 1'b1, 4'hF);
    check_refused(16'h004C, 1'b0, 4'hF);
    check_refused(16'h0800, 1'b0, 4'hF);
    check_refused(16'h1800, 1'b0, 4'hF);
    check_refused(port_register(6, PORT_CTRL), 1'b1, 4'h1);
    u_axi.expect_read(port_register(6, PORT_CTRL), '1, DEFAULT_GROUP_BASE + 6, "CTRL after a refused write");
    u_axi.write(port_register(3, 8'h3C), 32'hFFFF_FFFF);
    u_axi.expect_read(port_register(3, 8'h3C), '1, 0, "port offset without a register");
  endtask

  // Untagged frames take the port's default group. Group 127 is never
  // written after a reset, so it must read as cleared.
  task automatic check_group_127();
    localparam int PORT = 4;
    logic [15:0] decision;
    u_axi.write(port_register(PORT, PORT_CTRL), 127);
    u_scoreboard.default_group[PORT] = 127;
    repeat (2) begin
      send_and_wait(PORT, FLOW_WORKLOAD + 32 * PORT + 24, decision);
      expect_bits("group 127 cleared at reset", decision, BIT_NONE, BIT_NONE);
    end
    u_axi.write(port_register(PORT, PORT_CTRL), DEFAULT_GROUP_BASE + PORT);
    u_scoreboard.default_group[PORT] = DEFAULT_GROUP_BASE + PORT;
  endtask

  // Picks whose rank changes with a low bit of the member hash: flow 9 with
  // seven live members, and port 0's untagged flows in the five live members
  // of port 5's default group
  task automatic check_member_rank();
    logic [15:0] decision;
    logic [63:0] word;
    for (int member = 0; member < 8; member++) begin
      word[8*member +: 8] = member_byte((2 * 8 + member) % 32, 2 + (member & 1), member != 7);
    end
    write_map(2, word);
    send_and_wait(5, FLOW_WORKLOAD + 9, decision);
    word[63] = 1'b1;
    write_map(2, word);
    for (int flow = 24; flow < 32; flow++) send_and_wait(5, FLOW_WORKLOAD + flow, decision);
  endtask

  // Two groups on one flow index: the owner keeps its member
  task automatic test_groups();
    logic [15:0] owner;
    logic [15:0] decision;
    int          owner_flow;
    int          guest_flow;
    int          owner_port;
    int          guest_port;
    start_block(8'hFF);
    check_register_map();
    check_group_127();
    check_member_rank();
    for (int pair = 0; pair < 2; pair++) begin
      owner_flow = FLOW_GROUP_PAIRS + 2 * pair;
      guest_flow = owner_flow + 1;
      owner_port = pair == 0 ? 0 : 2;
      guest_port = pair == 0 ? 0 : 3;

      send_and_wait(owner_port, owner_flow, owner);
      expect_bits("owner's first frame", owner, BIT_REPICK, BIT_REPICK);
      repeat (3) begin
        send_and_wait(guest_port, guest_flow, decision);
        expect_bits("guest on a fresh entry", decision, BIT_REPICK, BIT_REPICK);
        send_and_wait(owner_port, owner_flow, decision);
        expect_bits("owner after a guest", decision, BIT_REPICK | MEMBER, owner & MEMBER);
      end

      // Once idle past GAP the guest takes the entry
      wait_cycles((GAP_TICKS + 8) * TICK_CYCLES);
      send_and_wait(guest_port, guest_flow, decision);
      expect_bits("guest on an expired entry", decision, BIT_REPICK, BIT_REPICK);
      send_and_wait(guest_port, guest_flow, owner);
      expect_bits("guest as the new owner", owner, BIT_REPICK, 16'h0);
      send_and_wait(owner_port, owner_flow, decision);
      expect_bits("old owner as a guest", decision, BIT_REPICK, BIT_REPICK);
      send_and_wait(guest_port, guest_flow, decision);
      expect_bits("new owner after a guest", decision, BIT_REPICK | MEMBER, owner & MEMBER);
    end
    drain(1000);
    check_counters(8'hFF, 1'b1);
  endtask

  // Spill, drop without credit, rate change and member failure of a
  // spilled flow
  task automatic test_spill();
    localparam int PORT = 2;
    logic [15:0] decision;
    logic [15:0] first;
    logic [31:0] status;
    logic [63:0] word;
    int          slow_member;
    int          fast_member;
    u_spill.set_enabled(PORT, 1'b0);
    u_spill.slots[PORT] = 3;
    start_block(8'hFF);

    // No credit: every spilled frame is dropped
    u_scoreboard.drop_rule[PORT] = 1;
    for (int flow = 0; flow < 6; flow++) begin
      send_and_wait(PORT, FLOW_SPILL + 3 + (flow % 5), decision);
      expect_bits("slow member", decision, BIT_SPILL | BIT_DROP, BIT_SPILL | BIT_DROP);
    end

    // Three credits: three descriptors, then drops again
    u_spill.drain_cycles = 1000000;
    u_spill.set_enabled(PORT, 1'b1);
    wait_cycles(30);
    u_axi.read(port_register(PORT, PORT_STATUS), status);
    if (status[14:10] != 5'd3) fail($sformatf("bench: credit count %0d after three credits", status[14:10]));
    u_scoreboard.drop_rule[PORT] = 2;
    repeat (3) begin
      send_and_wait(PORT, FLOW_SPILL, decision);
      expect_bits("spill with credit", decision, BIT_SPILL | BIT_DROP, BIT_SPILL);
    end
    u_scoreboard.drop_rule[PORT] = 1;
    repeat (2) begin
      send_and_wait(PORT, FLOW_SPILL, decision);
      expect_bits("spill after the credits", decision, BIT_SPILL | BIT_DROP, BIT_SPILL | BIT_DROP);
    end
    u_scoreboard.drop_rule[PORT] = 0;
    if (u_scoreboard.descriptors[PORT] != 3) fail($sformatf("bench: %0d descriptors for three credits",
                                                             u_scoreboard.descriptors[PORT]));

    // A rate change waits for the flow's next pick
    word = '0;
    word[7:0] = member_byte(20, 2, 1'b1);
    write_map(SPILL_GROUP, word);
    send_and_wait(PORT, FLOW_SPILL + 1, decision);
    expect_bits("fast member", decision, BIT_SPILL | BIT_REPICK, BIT_REPICK);
    word[7:0] = member_byte(20, 0, 1'b1);
    write_map(SPILL_GROUP, word);
    send_and_wait(PORT, FLOW_SPILL + 1, decision);
    expect_bits("rate lowered, same pick", decision, BIT_SPILL | BIT_REPICK, 16'h0);
    wait_cycles((GAP_TICKS + 10) * TICK_CYCLES);
    send_and_wait(PORT, FLOW_SPILL + 1, decision);
    expect_bits("rate lowered, next pick", decision, BIT_SPILL | BIT_REPICK, BIT_SPILL | BIT_REPICK);

    // A spilled flow whose member fails keeps its spill bit until GAP_LONG
    slow_member = u_scoreboard.flow_member_hash(FLOW_SPILL + 2) < 16'h8000 ? 0 : 1;
    fast_member = 1 - slow_member;
    word = '0;
    word[8*slow_member +: 8] = member_byte(22, 1, 1'b1);
    word[8*fast_member +: 8] = member_byte(23, 3, 1'b1);
    write_map(SPILL_GROUP, word);
    send_and_wait(PORT, FLOW_SPILL + 2, first);
    expect_bits("spilled on the slow member", first, BIT_SPILL | MEMBER, BIT_SPILL | 16'(slow_member << 5));
    word[8*slow_member + 7] = 1'b0;
    write_map(SPILL_GROUP, word);
    send_and_wait(PORT, FLOW_SPILL + 2, decision);
    expect_bits("member failed", decision, BIT_SPILL | BIT_REPICK | MEMBER,
                BIT_SPILL | BIT_REPICK | 16'(fast_member << 5));
    wait_cycles((GAP_TICKS + 24) * TICK_CYCLES);
    send_and_wait(PORT, FLOW_SPILL + 2, decision);
    expect_bits("past GAP, within GAP_LONG", decision, BIT_SPILL | BIT_REPICK | MEMBER,
                BIT_SPILL | 16'(fast_member << 5));
    wait_cycles((GAP_LONG_TICKS + 24) * TICK_CYCLES);
    send_and_wait(PORT, FLOW_SPILL + 2, decision);
    expect_bits("past GAP_LONG", decision, BIT_SPILL | BIT_REPICK | MEMBER, BIT_REPICK | 16'(fast_member << 5));

    // Every other port spills with its own credits
    word = '0;
    word[7:0]  = member_byte(20, 0, 1'b1);
    word[15:8] = member_byte(21, 1, 1'b1);
    write_map(SPILL_GROUP, word);
    for (int port = 0; port < 8; port++) begin
      if (port != PORT) begin
        repeat (2) begin
          send_and_wait(port, FLOW_SPILL + 3 + port % 5, decision);
          expect_bits("spill on every port", decision, BIT_SPILL | BIT_DROP, BIT_SPILL);
        end
        if (u_scoreboard.descriptors[port] != 2) begin
          fail($sformatf("bench: port %0d sent %0d descriptors for two spilled frames", port,
                         u_scoreboard.descriptors[port]));
        end
      end
    end

    drain(1000);
    check_counters(8'hFF, 1'b1);
  endtask

  // Member failures and idle-gap re-picks with map writes in traffic
  task automatic test_member();
    logic [63:0] word;
    logic [31:0] forced;
    int          group;
    start_block(8'hFF);
    for (int port = 0; port < 8; port++) feed(port, FLOW_MEMBER + 8 * port, 8, 64);
    for (int step = 0; step < 16; step++) begin
      group = 8 + (step & 1);
      for (int member = 0; member < 8; member++) begin
        word[8*member +: 8] = member_byte((group * 8 + member) % 32, $urandom_range(3), $urandom_range(3) != 0);
      end
      if (step == 6) word = '0;
      write_map(group, word);

      // Some ports pause past GAP, so their flows are picked anew
      if (step % 4 == 1) for (int port = step & 3; port < 8; port += 3) feed_on[port] = 1'b0;
      if (step % 4 == 3) for (int port = 0; port < 8; port++) feed_on[port] = 1'b1;
      wait_cycles(step % 4 == 2 ? (GAP_TICKS + 12) * TICK_CYCLES : 150);
    end
    stop_feeds();
    drain(3000);
    u_axi.read(REG_MAP_FORCED, forced);
    $display("member: MAP_FORCED %0d", forced);
    check_counters(8'hFF, 1'b1);
  endtask

  // Core reset alone in traffic, spilled frames included, with a register
  // access under way
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    logic [31:0] status;
    logic [63:0] word;
    start_block(8'hFF);
    for (int member = 0; member < 8; member++) word[8*member +: 8] = member_byte(member, 3, 1'b1);
    write_map(127, word);
    feed_mixed(64, 256);
    wait_cycles(700);

    side_read(port_register(4, PORT_LANE_MAP));
    wait_request_taken(1'b0);
    for (int port = 0; port < 8; port++) u_scoreboard.set_lenient(port, 1'b1);
    u_spill.restart_noise = 1'b1;
    core_rst_n = 1'b0;
    u_scoreboard.clear_model();
    wait_cycles(CORE_RESET_CYCLES);
    stop_feeds();
    u_axi.csr_step();
    core_rst_n = 1'b1;
    u_axi.read_full(REG_ID, 1'b1, status, response, done);
    if (!done || response != 2'b00 || status != BLOCK_ID) begin
      fail($sformatf("bench: first access after core reset resp %b data 0x%08h", response, status));
    end
    side_wait();
    if (!side_done || side_response != 2'b10 || side_data != 0) begin
      fail($sformatf("bench: access under way at core reset ended %0d resp %b data 0x%08h", side_done,
                     side_response, side_data));
    end

    configure();
    u_spill.restart_noise = 1'b0;
    wait_aligned(8'hFF, 6000);
    for (int port = 0; port < 8; port++) begin
      write_off(port);
      u_axi.read(port_register(port, PORT_STATUS), status);
      if (status[9] != 1'b0 || int'(status[14:10]) != u_spill.credits(port)) begin
        fail($sformatf("bench: port %0d after restart shows sp_restart %b credits %0d, granted %0d", port,
                       status[9], status[14:10], u_spill.credits(port)));
      end
      u_scoreboard.set_lenient(port, 1'b0);
    end
    clear_counters();
    check_group_127();
    for (int port = 0; port < 8; port++) feed(port, FLOW_WORKLOAD + 32 * port, 32, 64);
    wait_cycles(1200);
    stop_feeds();
    drain(2000);
    check_counters(8'hFF, 1'b1);
    check_table_cleared();
  endtask

  // A core reset clears every flowlet entry. After the reset the timer is run
  // fast until it passes the entries' last-seen time again, so that an entry
  // left over would still be fresh and kept.
  task automatic check_table_cleared();
    logic [31:0] earlier;
    logic [31:0] now;
    for (int port = 0; port < 8; port++) send(port, FLOW_PHASE + port, 64);
    drain(1000);
    u_axi.read(REG_TIMER, earlier);
    core_rst_n = 1'b0;
    u_scoreboard.clear_model();

    // A read presented in the reset is taken only after the release
    wait_cycles(12);
    side_read(REG_TIMER_TICK);
    wait_cycles(CORE_RESET_CYCLES - 12);
    u_axi.csr_step();
    core_rst_n = 1'b1;
    side_wait();
    if (!side_done || side_response != 2'b00 || side_data != 63) begin
      fail($sformatf("bench: read presented in core reset ended %0d resp %b data 0x%08h", side_done,
                     side_response, side_data));
    end

    // Reset values
    u_axi.expect_read(REG_GAP, '1, 16, "GAP after core reset");
    u_axi.expect_read(REG_GAP_LONG, '1, 256, "GAP_LONG after core reset");
    u_axi.expect_read(REG_LOOKUPS, '1, 0, "LOOKUPS after core reset");
    u_axi.expect_read(port_register(3, PORT_AM_INTERVAL), '1, 16384, "AM_INTERVAL after core reset");
    u_axi.expect_read(port_register(3, PORT_CTRL), '1, 0, "CTRL after core reset");
    u_axi.expect_read(port_register(6, PORT_FRAMES), '1, 0, "FRAMES after core reset");
    u_axi.expect_read(port_register(6, PORT_REALIGNS), '1, 0, "REALIGNS after core reset");
    configure();
    wait_aligned(8'hFF, 6000);
    clear_counters();

    u_axi.write(REG_TIMER_TICK, 1);
    do u_axi.read(REG_TIMER, now); while (now[15:0] < earlier[15:0] + 2);
    u_axi.write(REG_TIMER_TICK, TIMER_TICK);
    u_axi.read(REG_TIMER, now);
    u_scoreboard.set_timer(longint'(now[15:0]), u_scoreboard.cycle - 6, TICK_CYCLES);
    if (now[15:0] > earlier[15:0] + GAP_TICKS - 8) begin
      fail($sformatf("bench: timer at %0d after the reset, too far past %0d to show a kept entry", now[15:0],
                     earlier[15:0]));
    end
    for (int port = 0; port < 8; port++) send(port, FLOW_PHASE + port, 64);
    drain(1000);
    for (int port = 0; port < 8; port++) begin
      expect_bits("first lookup after a core reset", u_scoreboard.last_decision[port], BIT_REPICK, BIT_REPICK);
    end
    $display("core_reset: timer %0d before the reset, %0d at the lookups after it", earlier[15:0], now[15:0]);
    check_counters(8'hFF, 1'b1);
  endtask

  // Workload flows on the even ports and spilled flows on the odd ports. The
  // spilled flows share few banks, so their frames are at least 256 bytes
  // long to keep those banks below three ports at line rate.
  task automatic feed_mixed(input int workload_length, input int spill_length);
    for (int port = 0; port < 8; port++) begin
      if (port % 2 == 0) feed(port, FLOW_WORKLOAD + 32 * port, 32, workload_length);
      else feed(port, FLOW_SPILL + 3, 5, spill_length);
    end
  endtask

  // Data block of the frame that a port's lanes are sending, or -1 between
  // frames
  function automatic int block_in_frame(input int port);
    int block;
    case (port)
      0: block = g_port[0].u_source.in_frame ? g_port[0].u_source.frame_block : -1;
      1: block = g_port[1].u_source.in_frame ? g_port[1].u_source.frame_block : -1;
      2: block = g_port[2].u_source.in_frame ? g_port[2].u_source.frame_block : -1;
      3: block = g_port[3].u_source.in_frame ? g_port[3].u_source.frame_block : -1;
      4: block = g_port[4].u_source.in_frame ? g_port[4].u_source.frame_block : -1;
      5: block = g_port[5].u_source.in_frame ? g_port[5].u_source.frame_block : -1;
      6: block = g_port[6].u_source.in_frame ? g_port[6].u_source.frame_block : -1;
      default: block = g_port[7].u_source.in_frame ? g_port[7].u_source.frame_block : -1;
    endcase
    return block;
  endfunction

  // Port counters against the scoreboard once the lanes are idle, with the
  // number of realignments and of cut frames that each port must show
  task automatic check_round(input string step, input int realigns, input int cut);
    logic [31:0] value;
    stop_feeds();
    drain(3000);
    for (int port = 0; port < 8; port++) begin
      $display("%s: port %0d %0d frames, %0d cut, %0d lost, %0d spilled, %0d descriptors, %0d dropped", step, port,
               u_scoreboard.frames_received[port], u_scoreboard.frames_error[port], u_scoreboard.frames_lost[port],
               u_scoreboard.spilled[port], u_scoreboard.descriptors[port], u_scoreboard.dropped[port]);
      if (u_scoreboard.spill_frames[port].size() != 0 || u_scoreboard.desc_waiting[port].size() != 0) begin
        fail($sformatf("bench: %s: port %0d has %0d spilled frames without descriptor and %0d descriptors without frame",
                       step, port, u_scoreboard.spill_frames[port].size(), u_scoreboard.desc_waiting[port].size()));
      end
      u_axi.expect_read(port_register(port, PORT_FRAMES), '1, u_scoreboard.frames_received[port], {step, " FRAMES"});
      u_axi.expect_read(port_register(port, PORT_ERROR_FRAMES), '1, u_scoreboard.frames_error[port],
                        {step, " ERROR_FRAMES"});
      if (u_scoreboard.frames_error[port] != cut) begin
        fail($sformatf("bench: %s: port %0d cut %0d frames, expected %0d", step, port,
                       u_scoreboard.frames_error[port], cut));
      end
      u_axi.expect_read(port_register(port, PORT_SPILLS), '1, u_scoreboard.descriptors[port], {step, " SPILLS"});
      u_axi.expect_read(port_register(port, PORT_SPILL_DROPS), '1, u_scoreboard.dropped[port], {step, " SPILL_DROPS"});
      u_axi.expect_read(port_register(port, PORT_REALIGNS), '1, realigns, {step, " REALIGNS"});
      u_axi.expect_read(port_register(port, PORT_HOLD_OVERFLOWS), '1, 0, {step, " HOLD_OVERFLOWS"});
      u_axi.read(port_register(port, PORT_STATUS), value);
      if (value[9] != 1'b0 || int'(value[14:10]) != u_spill.credits(port)) begin
        fail($sformatf("bench: %s: port %0d shows sp_restart %b and %0d credits, %0d granted", step, port,
                       value[9], value[14:10], u_spill.credits(port)));
      end
    end
    for (int port = 0; port < 8; port++) begin
      foreach (port_counters[index]) u_axi.write(port_register(port, port_counters[index]), 0);
    end
    u_scoreboard.clear_counts();
    u_axi.expect_read(REG_PARITY_ERRORS, '1, 0, {step, " PARITY_ERRORS"});
  endtask

  // Each lane reset alone at its minimum length in traffic. In each round one
  // lane of every port is reset, the ports one after the other, so that no
  // two resets are asserted together while the ports realign side by side.
  // The port in reset may cut the frame in progress and lose those that
  // arrive before it is aligned again; everything else on every port, the
  // AXI4-Lite accesses and the pass-through bus are judged as in quiet
  // traffic. Tags go on counting across the realignment.
  //
  // Each reset falls 40 to 47 data blocks into a 512-byte frame, so that the
  // port has passed the frame's first 64 bytes even with the rounds still in
  // its pipeline discarded. A frame cut inside its first 64 bytes is looked
  // up under an index that the scoreboard cannot know, and its entry would
  // then stand in the way of some other flow.
  task automatic lane_resets_alone();
    int          ended[8];
    int          waited;
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    feed_mixed(512, 512);
    wait_cycles(300);
    for (int lane = 0; lane < 4; lane++) begin
      for (int port = 0; port < 8; port++) begin
        waited = 0;
        while ((block_in_frame(port) < 40 || block_in_frame(port) > 47) && waited < 400) begin
          wait_cycles(1);
          waited++;
        end
        if (waited >= 400) fail($sformatf("bench: port %0d sent no frame for the reset of lane %0d to cut", port, lane));
        u_scoreboard.set_lenient(port, 1'b1);
        `ON_SOURCE(port, pulse_lane_reset(lane, LANE_RESET_CYCLES))
        u_axi.csr_step();
        u_axi.read_full(REG_GAP, 1'b1, value, response, done);
        if (!done || response != 2'b00 || value != GAP_TICKS) begin
          fail($sformatf("bench: access after the reset of port %0d lane %0d resp %b data 0x%08h", port, lane,
                         response, value));
        end
        wait_cycles(40);
      end
      wait_aligned(8'hFF, 8000);

      // Strict again once two frames have left each port after its realignment
      for (int port = 0; port < 8; port++) ended[port] = u_scoreboard.frames_ended[port];
      for (int port = 0; port < 8; port++) begin
        waited = 0;
        while (u_scoreboard.frames_ended[port] < ended[port] + 2 && waited < 2000) begin
          wait_cycles(8);
          waited += 8;
        end
        if (waited >= 2000) fail($sformatf("bench: no frame left port %0d after the reset of lane %0d", port, lane));
        u_scoreboard.set_lenient(port, 1'b0);
      end
      wait_cycles(300);
    end
    check_round("lane resets", 4, 4);
  endtask

  // Each lane reset alone, then a CSR reset alone with an access outstanding
  task automatic test_lane_reset();
    localparam int HEADER_PORT = 7;
    bit          lost;
    int          injected;
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    start_block(8'hFF);
    lane_resets_alone();
    feed_mixed(64, 256);
    wait_cycles(600);

    // A bad sync header every ten blocks on one lane. Lock must be lost once
    // 65 of them fall within a window of 1,024 headers. The port carries no
    // frames meanwhile, because a frame cut inside its header would be
    // looked up under an index that the scoreboard cannot know.
    feed_on[HEADER_PORT] = 1'b0;
    for (int waited = 0; waited < 2000 && (waiting_on(HEADER_PORT) != 0
                                           || u_scoreboard.expected_frames[HEADER_PORT].size() != 0); waited += 8) begin
      wait_cycles(8);
    end
    lost     = 1'b0;
    injected = 0;
    while (injected < 200 && !lost) begin
      g_port[HEADER_PORT].u_source.inject_bad_headers(0, 1);
      injected++;
      wait_cycles(30);
      if (injected % 16 == 0) begin
        u_axi.read(port_register(HEADER_PORT, PORT_REALIGNS), value);
        lost = value != 0;
      end
    end
    $display("lane_reset: block lock of port %0d lost after %0d bad headers", HEADER_PORT, injected);
    if (!lost) fail("bench: a bad sync header every ten blocks never broke block lock");
    wait_aligned(8'h01 << HEADER_PORT, 6000);
    u_axi.write(port_register(HEADER_PORT, PORT_REALIGNS), 0);
    feed_on[HEADER_PORT] = 1'b1;
    wait_cycles(400);

    // Three rounds in a row of wrong markers on all four lanes keep marker
    // lock, so the port stays aligned and loses no frame. One wrong marker on
    // some lanes only would cost the alignment.
    `ON_SOURCE(4, inject_bad_markers(0, 3))
    `ON_SOURCE(4, inject_bad_markers(1, 3))
    `ON_SOURCE(4, inject_bad_markers(2, 3))
    `ON_SOURCE(4, inject_bad_markers(3, 3))
    wait_cycles(4 * 3 * AM_INTERVAL);

    // CSR reset alone with a read outstanding, then a read in the first CSR
    // cycle. Traffic, spill and configuration go on untouched.
    side_read(port_register(5, PORT_AM_INTERVAL));
    wait_request_taken(1'b0);
    csr_rst_n = 1'b0;
    wait_cycles(CSR_RESET_CYCLES);
    side_wait();
    if (side_done) fail("bench: a read cut by a CSR reset was answered");
    u_axi.csr_step();
    csr_rst_n = 1'b1;
    u_axi.read_full(REG_GAP, 1'b1, value, response, done);
    if (!done || response != 2'b00 || value != GAP_TICKS) begin
      fail($sformatf("bench: first access after CSR reset resp %b data 0x%08h", response, value));
    end
    u_axi.expect_read(port_register(5, PORT_AM_INTERVAL), '1, AM_INTERVAL, "AM_INTERVAL after CSR reset");
    u_axi.expect_read(REG_GAP_LONG, '1, GAP_LONG_TICKS, "GAP_LONG after CSR reset");
    u_axi.expect_read(REG_TIMER_TICK, '1, TIMER_TICK, "TIMER_TICK after CSR reset");
    u_axi.expect_read(port_register(2, PORT_CTRL), '1, DEFAULT_GROUP_BASE + 2, "CTRL after CSR reset");
    wait_cycles(600);
    check_round("CSR reset", 0, 0);
  endtask

  // Every reset together, at each cycle of a register transfer
  task automatic test_all_resets();
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    start_block(8'hFF);
    for (int port = 0; port < 8; port++) feed(port, FLOW_WORKLOAD + 32 * port, 32, 64);
    wait_cycles(500);
    for (int port = 0; port < 8; port++) u_scoreboard.set_lenient(port, 1'b1);

    for (int offset = 0; offset < 12; offset++) begin
      side_write(port_register(offset % 8, PORT_CTRL), 32'(DEFAULT_GROUP_BASE + offset % 8));
      wait_request_taken(1'b1);
      wait_cycles(offset);
      core_rst_n = 1'b0;
      csr_rst_n  = 1'b0;
      lane_reset_all(1'b1);
      u_scoreboard.clear_model();
      wait_cycles(CORE_RESET_CYCLES);
      side_wait();
      lane_reset_all(1'b0);
      u_axi.csr_step();
      core_rst_n = 1'b1;
      csr_rst_n  = 1'b1;
      u_axi.read_full(REG_ID, 1'b1, value, response, done);
      if (!done || response != 2'b00 || value != BLOCK_ID) begin
        fail($sformatf("bench: first access after all resets resp %b data 0x%08h", response, value));
      end
      wait_init();
    end
    stop_feeds();

    configure();
    wait_aligned(8'hFF, 6000);
    for (int port = 0; port < 8; port++) begin
      write_off(port);
      u_scoreboard.set_lenient(port, 1'b0);
    end
    clear_counters();
    for (int port = 0; port < 8; port++) feed(port, FLOW_WORKLOAD + 32 * port, 32, 64);
    wait_cycles(1000);
    stop_feeds();
    drain(2000);
    check_counters(8'hFF, 1'b1);
  endtask

  // Egress held on one port, random on another, and the pass-through bus
  task automatic test_egress();
    localparam int PORT = 5;
    logic [31:0] overflows;
    start_block(8'hFF);
    fork
      u_pass_through.pulse_reset(2);
    join_none
    for (int port = 0; port < 8; port++) feed(port, FLOW_WORKLOAD + 32 * port, 32, 64);
    u_scoreboard.ready_mode[6]    = 1;
    u_scoreboard.latency_limit[6] = 160;
    wait_cycles(500);

    u_scoreboard.set_lenient(PORT, 1'b1);
    u_scoreboard.latency_limit[PORT] = 4000;
    u_scoreboard.ready_mode[PORT]    = 2;
    wait_cycles(1200);
    fork
      u_pass_through.pulse_reset(6);
    join_none
    u_scoreboard.ready_mode[PORT] = 0;
    feed_on[PORT] = 1'b0;
    write_off(PORT);
    u_scoreboard.set_lenient(PORT, 1'b0);
    u_scoreboard.latency_limit[PORT] = 48;
    u_axi.read(port_register(PORT, PORT_HOLD_OVERFLOWS), overflows);
    $display("egress: HOLD_OVERFLOWS %0d on port %0d", overflows, PORT);
    if (overflows == 0) fail("bench: egress held low without a hold overflow");
    u_axi.write(port_register(PORT, PORT_HOLD_OVERFLOWS), 0);
    u_axi.write(port_register(PORT, PORT_ERROR_FRAMES), 0);
    u_axi.write(port_register(PORT, PORT_FRAMES), 0);
    u_scoreboard.frames_received[PORT] = 0;
    feed_on[PORT] = 1'b1;
    wait_cycles(800);
    stop_feeds();
    drain(2000);
    if (u_pass_through.first_words < 2) fail("bench: pass-through reset not exercised");
    check_counters(8'hFF, 1'b0);
  endtask

  // Lanes at +100 and -100 ppm with four blocks of skew. Halfway through,
  // the skew pattern turns by one lane, so that every lane of every port
  // runs three or four blocks ahead of its port's latest lane for part of
  // the run and waits with its word and block registers full.
  task automatic test_ppm();
    int     skew[4] = '{0, 4, 1, 3};
    int     frames;
    int     lost;
    int     bad;
    logic [31:0] value;
    int     realigns;
    for (int port = 0; port < 8; port++) begin
      for (int lane = 0; lane < 4; lane++) begin
        `ON_SOURCE(port, set_ppm(lane, ((lane + port) % 2 == 0) ? 100.0 : -100.0))
        `ON_SOURCE(port, set_skew(lane, skew[(lane + port) % 4]))
        `ON_SOURCE(port, set_bit_offset(lane, $urandom_range(65)))
      end
      `ON_SOURCE(port, set_lane_map(port % 4, (port + 1) % 4, (port + 3) % 4, (port + 2) % 4))
    end
    lane_map_own = 1'b1;
    start_block(8'hFF);
    for (int port = 0; port < 8; port++) begin
      u_axi.expect_read(port_register(port, PORT_LANE_MAP), 32'hFF,
                        {24'h0, 2'((port + 2) % 4), 2'((port + 3) % 4), 2'((port + 1) % 4), 2'(port % 4)},
                        "LANE_MAP");
    end
    for (int port = 0; port < 8; port++) feed(port, FLOW_WORKLOAD + 32 * port, 32, 64 + 16 * (port % 3));
    wait_cycles(3000);

    // Second pattern
    // The delays only grow, so the lanes hold valid low and drop no word.
    // Every round keeps its blocks and the ports stay aligned.
    for (int port = 0; port < 8; port++) begin
      for (int lane = 0; lane < 4; lane++) `ON_SOURCE(port, set_skew(lane, 3 + skew[(lane + port + 1) % 4]))
    end
    wait_cycles(3000);
    stop_feeds();
    drain(3000);

    frames   = 0;
    lost     = 0;
    bad      = u_scoreboard.errors;
    realigns = 0;
    for (int port = 0; port < 8; port++) begin
      frames += u_scoreboard.frames_received[port];
      lost   += u_scoreboard.frames_lost[port] + u_scoreboard.expected_frames[port].size();
      u_axi.read(port_register(port, PORT_REALIGNS), value);
      realigns += value;
    end
    $display("RESULT ppm_lane_offsets +100 -100");
    $display("RESULT ppm_lane_skew_blocks 4");
    $display("RESULT ppm_frames %0d", frames);
    $display("RESULT ppm_frames_lost %0d", lost);
    $display("RESULT ppm_frames_bad %0d", bad);
    $display("RESULT ppm_realigns %0d", realigns);
    $display("RESULT ppm_pass %0d", (frames > 0 && lost == 0 && bad == 0 && realigns == 0) ? 1 : 0);
    check_counters(8'hFF, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin : main
    int errors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "member", "all_resets", "spill", "lane_reset": watchdog_ns = 40000;
      "word", "entry", "bank":                       watchdog_ns = 100000;
      "line_rate":                                   watchdog_ns = 160000;
      default: watchdog_ns = 30000;
    endcase
    case (test_name)
      "workload", "groups", "lane_reset": lane_rotation = 0;
      "phase", "spill", "all_resets":     lane_rotation = 1;
      "line_rate", "member", "egress":    lane_rotation = 2;
      default:                            lane_rotation = 3;
    endcase
    $display("bench: test %s, seed %0d, core period %0.6f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":   test_workload();
      "phase":      test_phase();
      "line_rate":  test_line_rate();
      "word":       test_word();
      "entry":      test_entry();
      "bank":       test_bank();
      "groups":     test_groups();
      "spill":      test_spill();
      "member":     test_member();
      "core_reset": test_core_reset();
      "lane_reset": test_lane_reset();
      "all_resets": test_all_resets();
      "egress":     test_egress();
      "ppm":        test_ppm();
      default:      fail($sformatf("bench: unknown test %s", test_name));
    endcase

    errors = bench_errors + u_scoreboard.errors + u_axi.errors + u_spill.errors + u_pass_through.errors;
    for (int port = 0; port < 8; port++) begin
      $display("port %0d: %0d frames, %0d with error, %0d lost, decisions %0d exact %0d loose, %0d repicks, %0d spilled, %0d dropped, %0d descriptors, %0d none",
               port, u_scoreboard.frames_received[port], u_scoreboard.frames_error[port],
               u_scoreboard.frames_lost[port], u_scoreboard.decisions_ok[port],
               u_scoreboard.decisions_vague[port], u_scoreboard.repicks[port], u_scoreboard.spilled[port],
               u_scoreboard.dropped[port], u_scoreboard.descriptors[port], u_scoreboard.nones[port]);
    end
    $display("pass-through: %0d words checked, %0d errors", u_pass_through.checked, u_pass_through.errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #1ns;
    #(watchdog_ns * 1ns);
    $display("BENCH FAIL: watchdog at %0d ns in test %s", watchdog_ns, test_name);
    $finish;
  end

endmodule
