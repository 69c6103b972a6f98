// ============================================================================
// oyapock_lad.sv : link-aggregation distributor, block top
// ============================================================================

module oyapock_lad (
  // ==========================================================================
  // Clocks, resets and test
  // ==========================================================================
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         csr_rst_n,
  input  logic         pbuf_clk,
  output logic         csr_phase,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [70:0]  scan_in,
  output logic [70:0]  scan_out,

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // port 0 lanes
  input  logic         p0_lane0_clk,
  input  logic         p0_lane0_rst_n,
  input  logic [65:0]  p0_lane0_block,
  input  logic         p0_lane0_valid,
  input  logic         p0_lane1_clk,
  input  logic         p0_lane1_rst_n,
  input  logic [65:0]  p0_lane1_block,
  input  logic         p0_lane1_valid,
  input  logic         p0_lane2_clk,
  input  logic         p0_lane2_rst_n,
  input  logic [65:0]  p0_lane2_block,
  input  logic         p0_lane2_valid,
  input  logic         p0_lane3_clk,
  input  logic         p0_lane3_rst_n,
  input  logic [65:0]  p0_lane3_block,
  input  logic         p0_lane3_valid,

  // port 1 lanes
  input  logic         p1_lane0_clk,
  input  logic         p1_lane0_rst_n,
  input  logic [65:0]  p1_lane0_block,
  input  logic         p1_lane0_valid,
  input  logic         p1_lane1_clk,
  input  logic         p1_lane1_rst_n,
  input  logic [65:0]  p1_lane1_block,
  input  logic         p1_lane1_valid,
  input  logic         p1_lane2_clk,
  input  logic         p1_lane2_rst_n,
  input  logic [65:0]  p1_lane2_block,
  input  logic         p1_lane2_valid,
  input  logic         p1_lane3_clk,
  input  logic         p1_lane3_rst_n,
  input  logic [65:0]  p1_lane3_block,
  input  logic         p1_lane3_valid,

  // port 2 lanes
  input  logic         p2_lane0_clk,
  input  logic         p2_lane0_rst_n,
  input  logic [65:0]  p2_lane0_block,
  input  logic         p2_lane0_valid,
  input  logic         p2_lane1_clk,
  input  logic         p2_lane1_rst_n,
  input  logic [65:0]  p2_lane1_block,
  input  logic         p2_lane1_valid,
  input  logic         p2_lane2_clk,
  input  logic         p2_lane2_rst_n,
  input  logic [65:0]  p2_lane2_block,
  input  logic         p2_lane2_valid,
  input  logic         p2_lane3_clk,
  input  logic         p2_lane3_rst_n,
  input  logic [65:0]  p2_lane3_block,
  input  logic         p2_lane3_valid,

  // port 3 lanes
  input  logic         p3_lane0_clk,
  input  logic         p3_lane0_rst_n,
  input  logic [65:0]  p3_lane0_block,
  input  logic         p3_lane0_valid,
  input  logic         p3_lane1_clk,
  input  logic         p3_lane1_rst_n,
  input  logic [65:0]  p3_lane1_block,
  input  logic         p3_lane1_valid,
  input  logic         p3_lane2_clk,
  input  logic         p3_lane2_rst_n,
  input  logic [65:0]  p3_lane2_block,
  input  logic         p3_lane2_valid,
  input  logic         p3_lane3_clk,
  input  logic         p3_lane3_rst_n,
  input  logic [65:0]  p3_lane3_block,
  input  logic         p3_lane3_valid,

  // port 4 lanes
  input  logic         p4_lane0_clk,
  input  logic         p4_lane0_rst_n,
  input  logic [65:0]  p4_lane0_block,
  input  logic         p4_lane0_valid,
  input  logic         p4_lane1_clk,
  input  logic         p4_lane1_rst_n,
  input  logic [65:0]  p4_lane1_block,
  input  logic         p4_lane1_valid,
  input  logic         p4_lane2_clk,
  input  logic         p4_lane2_rst_n,
  input  logic [65:0]  p4_lane2_block,
  input  logic         p4_lane2_valid,
  input  logic         p4_lane3_clk,
  input  logic         p4_lane3_rst_n,
  input  logic [65:0]  p4_lane3_block,
  input  logic         p4_lane3_valid,

  // port 5 lanes
  input  logic         p5_lane0_clk,
  input  logic         p5_lane0_rst_n,
  input  logic [65:0]  p5_lane0_block,
  input  logic         p5_lane0_valid,
  input  logic         p5_lane1_clk,
  input  logic         p5_lane1_rst_n,
  input  logic [65:0]  p5_lane1_block,
  input  logic         p5_lane1_valid,
  input  logic         p5_lane2_clk,
  input  logic         p5_lane2_rst_n,
  input  logic [65:0]  p5_lane2_block,
  input  logic         p5_lane2_valid,
  input  logic         p5_lane3_clk,
  input  logic         p5_lane3_rst_n,
  input  logic [65:0]  p5_lane3_block,
  input  logic         p5_lane3_valid,

  // port 6 lanes
  input  logic         p6_lane0_clk,
  input  logic         p6_lane0_rst_n,
  input  logic [65:0]  p6_lane0_block,
  input  logic         p6_lane0_valid,
  input  logic         p6_lane1_clk,
  input  logic         p6_lane1_rst_n,
  input  logic [65:0]  p6_lane1_block,
  input  logic         p6_lane1_valid,
  input  logic         p6_lane2_clk,
  input  logic         p6_lane2_rst_n,
  input  logic [65:0]  p6_lane2_block,
  input  logic         p6_lane2_valid,
  input  logic         p6_lane3_clk,
  input  logic         p6_lane3_rst_n,
  input  logic [65:0]  p6_lane3_block,
  input  logic         p6_lane3_valid,

  // port 7 lanes
  input  logic         p7_lane0_clk,
  input  logic         p7_lane0_rst_n,
  input  logic [65:0]  p7_lane0_block,
  input  logic         p7_lane0_valid,
  input  logic         p7_lane1_clk,
  input  logic         p7_lane1_rst_n,
  input  logic [65:0]  p7_lane1_block,
  input  logic         p7_lane1_valid,
  input  logic         p7_lane2_clk,
  input  logic         p7_lane2_rst_n,
  input  logic [65:0]  p7_lane2_block,
  input  logic         p7_lane2_valid,
  input  logic         p7_lane3_clk,
  input  logic         p7_lane3_rst_n,
  input  logic [65:0]  p7_lane3_block,
  input  logic         p7_lane3_valid,

  // ==========================================================================
  // Egress and spill
  // ==========================================================================
  // port 0 egress and spill
  output logic [127:0] p0_eg_data,
  output logic         p0_eg_valid,
  input  logic         p0_eg_ready,
  output logic         p0_eg_sop,
  output logic         p0_eg_eop,
  output logic [3:0]   p0_eg_empty,
  output logic         p0_eg_error,
  output logic [15:0]  p0_eg_decision,
  output logic         p0_sp_valid,
  output logic [23:0]  p0_sp_desc,
  input  logic         p0_sp_credit,
  output logic         p0_sp_restart,

  // port 1 egress and spill
  output logic [127:0] p1_eg_data,
  output logic         p1_eg_valid,
  input  logic         p1_eg_ready,
  output logic         p1_eg_sop,
  output logic         p1_eg_eop,
  output logic [3:0]   p1_eg_empty,
  output logic         p1_eg_error,
  output logic [15:0]  p1_eg_decision,
  output logic         p1_sp_valid,
  output logic [23:0]  p1_sp_desc,
  input  logic         p1_sp_credit,
  output logic         p1_sp_restart,

  // port 2 egress and spill
  output logic [127:0] p2_eg_data,
  output logic         p2_eg_valid,
  input  logic         p2_eg_ready,
  output logic         p2_eg_sop,
  output logic         p2_eg_eop,
  output logic [3:0]   p2_eg_empty,
  output logic         p2_eg_error,
  output logic [15:0]  p2_eg_decision,
  output logic         p2_sp_valid,
  output logic [23:0]  p2_sp_desc,
  input  logic         p2_sp_credit,
  output logic         p2_sp_restart,

  // port 3 egress and spill
  output logic [127:0] p3_eg_data,
  output logic         p3_eg_valid,
  input  logic         p3_eg_ready,
  output logic         p3_eg_sop,
  output logic         p3_eg_eop,
  output logic [3:0]   p3_eg_empty,
  output logic         p3_eg_error,
  output logic [15:0]  p3_eg_decision,
  output logic         p3_sp_valid,
  output logic [23:0]  p3_sp_desc,
  input  logic         p3_sp_credit,
  output logic         p3_sp_restart,

  // port 4 egress and spill
  output logic [127:0] p4_eg_data,
  output logic         p4_eg_valid,
  input  logic         p4_eg_ready,
  output logic         p4_eg_sop,
  output logic         p4_eg_eop,
  output logic [3:0]   p4_eg_empty,
  output logic         p4_eg_error,
  output logic [15:0]  p4_eg_decision,
  output logic         p4_sp_valid,
  output logic [23:0]  p4_sp_desc,
  input  logic         p4_sp_credit,
  output logic         p4_sp_restart,

  // port 5 egress and spill
  output logic [127:0] p5_eg_data,
  output logic         p5_eg_valid,
  input  logic         p5_eg_ready,
  output logic         p5_eg_sop,
  output logic         p5_eg_eop,
  output logic [3:0]   p5_eg_empty,
  output logic         p5_eg_error,
  output logic [15:0]  p5_eg_decision,
  output logic         p5_sp_valid,
  output logic [23:0]  p5_sp_desc,
  input  logic         p5_sp_credit,
  output logic         p5_sp_restart,

  // port 6 egress and spill
  output logic [127:0] p6_eg_data,
  output logic         p6_eg_valid,
  input  logic         p6_eg_ready,
  output logic         p6_eg_sop,
  output logic         p6_eg_eop,
  output logic [3:0]   p6_eg_empty,
  output logic         p6_eg_error,
  output logic [15:0]  p6_eg_decision,
  output logic         p6_sp_valid,
  output logic [23:0]  p6_sp_desc,
  input  logic         p6_sp_credit,
  output logic         p6_sp_restart,

  // port 7 egress and spill
  output logic [127:0] p7_eg_data,
  output logic         p7_eg_valid,
  input  logic         p7_eg_ready,
  output logic         p7_eg_sop,
  output logic         p7_eg_eop,
  output logic [3:0]   p7_eg_empty,
  output logic         p7_eg_error,
  output logic [15:0]  p7_eg_decision,
  output logic         p7_sp_valid,
  output logic [23:0]  p7_sp_desc,
  input  logic         p7_sp_credit,
  output logic         p7_sp_restart,

  // ==========================================================================
  // Configuration
  // ==========================================================================
  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================
  input  logic [527:0] pt_in,
  output logic [527:0] pt_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_reset_n;
  logic csr_clk;
  logic csr_reset_n;

  lad_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  lad_clock_divider u_clock_divider (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .csr_clk    (csr_clk),
    .csr_phase  (csr_phase)
  );

  lad_reset_sync u_csr_reset_sync (
    .clk       (csr_clk),
    .rst_n_in  (csr_rst_n),
    .test_mode (test_mode),
    .rst_n_out (csr_reset_n)
  );

  // Top chains are stitched after synthesis
  assign scan_out[70:64] = '0;

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  lad_pass_through u_pass_through (
    .pbuf_clk (pbuf_clk),
    .pt_in    (pt_in),
    .pt_out   (pt_out)
  );

  // ==========================================================================
  // Configuration and timer
  // ==========================================================================

  logic [15:0]  cfg_timer_tick;
  logic [15:0]  cfg_gap;
  logic [15:0]  cfg_gap_long;
  logic [15:0]  timer_now;
  logic         init_done;
  logic         table_init_done;
  logic         map_init_done;
  logic [1:0]   ev_lookups;
  logic [1:0]   ev_conflicts;
  logic [1:0]   ev_repicks;
  logic [1:0]   ev_parity_errors;
  logic         ev_map_forced;
  logic [1:0]   lat_valid;
  logic [15:0]  lat_cycles;
  logic         map_wr_req;
  logic [6:0]   map_wr_group;
  logic [63:0]  map_wr_data;
  logic         map_wr_done;
  logic [7:0]   reg_valid;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [7:0]   reg_ack;
  logic [255:0] reg_rdata;

  lad_csr u_csr (
    .csr_clk          (csr_clk),
    .csr_rst_n        (csr_reset_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .axi_awaddr       (axi_awaddr),
    .axi_awprot       (axi_awprot),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arprot       (axi_arprot),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .cfg_timer_tick   (cfg_timer_tick),
    .cfg_gap          (cfg_gap),
    .cfg_gap_long     (cfg_gap_long),
    .init_done        (init_done),
    .timer_now        (timer_now),
    .ev_lookups       (ev_lookups),
    .ev_conflicts     (ev_conflicts),
    .ev_repicks       (ev_repicks),
    .ev_parity_errors (ev_parity_errors),
    .ev_map_forced    (ev_map_forced),
    .lat_valid        (lat_valid),
    .lat_cycles       (lat_cycles),
    .map_wr_req       (map_wr_req),
    .map_wr_group     (map_wr_group),
    .map_wr_data      (map_wr_data),
    .map_wr_done      (map_wr_done),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  lad_timer u_timer (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .tick_cycles (cfg_timer_tick),
    .now         (timer_now)
  );

  // ==========================================================================
  // Port partitions
  // ==========================================================================

  logic [7:0]       lkup_slot;
  logic [7:0]       lkup_ready;
  logic [7:0]       lkup_valid;
  logic [7:0][11:0] lkup_flow_hash;
  logic [7:0][15:0] lkup_member_hash;
  logic [7:0][6:0]  lkup_group;
  logic [7:0][3:0]  lkup_tag;
  logic [7:0]       dec_valid;
  logic [7:0][3:0]  dec_tag;
  logic [7:0][15:0] dec_decision;

  lad_port u_port0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane0_clk        (p0_lane0_clk),
    .lane0_rst_n      (p0_lane0_rst_n),
    .lane0_block      (p0_lane0_block),
    .lane0_valid      (p0_lane0_valid),
    .lane1_clk        (p0_lane1_clk),
    .lane1_rst_n      (p0_lane1_rst_n),
    .lane1_block      (p0_lane1_block),
    .lane1_valid      (p0_lane1_valid),
    .lane2_clk        (p0_lane2_clk),
    .lane2_rst_n      (p0_lane2_rst_n),
    .lane2_block      (p0_lane2_block),
    .lane2_valid      (p0_lane2_valid),
    .lane3_clk        (p0_lane3_clk),
    .lane3_rst_n      (p0_lane3_rst_n),
    .lane3_block      (p0_lane3_block),
    .lane3_valid      (p0_lane3_valid),
    .eg_data           (p0_eg_data),
    .eg_valid          (p0_eg_valid),
    .eg_ready          (p0_eg_ready),
    .eg_sop            (p0_eg_sop),
    .eg_eop            (p0_eg_eop),
    .eg_empty          (p0_eg_empty),
    .eg_error          (p0_eg_error),
    .eg_decision       (p0_eg_decision),
    .sp_valid          (p0_sp_valid),
    .sp_desc           (p0_sp_desc),
    .sp_credit         (p0_sp_credit),
    .sp_restart        (p0_sp_restart),
    .lkup_slot         (lkup_slot[0]),
    .lkup_ready        (lkup_ready[0]),
    .lkup_valid        (lkup_valid[0]),
    .lkup_flow_hash    (lkup_flow_hash[0]),
    .lkup_member_hash  (lkup_member_hash[0]),
    .lkup_group        (lkup_group[0]),
    .lkup_tag          (lkup_tag[0]),
    .dec_valid         (dec_valid[0]),
    .dec_tag           (dec_tag[0]),
    .dec_decision      (dec_decision[0]),
    .reg_valid        (reg_valid[0]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack[0]),
    .reg_rdata        (reg_rdata[31:0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  lad_port u_port1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane0_clk        (p1_lane0_clk),
    .lane0_rst_n      (p1_lane0_rst_n),
    .lane0_block      (p1_lane0_block),
    .lane0_valid      (p1_lane0_valid),
    .lane1_clk        (p1_lane1_clk),
    .lane1_rst_n      (p1_lane1_rst_n),
    .lane1_block      (p1_lane1_block),
    .lane1_valid      (p1_lane1_valid),
    .lane2_clk        (p1_lane2_clk),
    .lane2_rst_n      (p1_lane2_rst_n),
    .lane2_block      (p1_lane2_block),
    .lane2_valid      (p1_lane2_valid),
    .lane3_clk        (p1_lane3_clk),
    .lane3_rst_n      (p1_lane3_rst_n),
    .lane3_block      (p1_lane3_block),
    .lane3_valid      (p1_lane3_valid),
    .eg_data           (p1_eg_data),
    .eg_valid          (p1_eg_valid),
    .eg_ready          (p1_eg_ready),
    .eg_sop            (p1_eg_sop),
    .eg_eop            (p1_eg_eop),
    .eg_empty          (p1_eg_empty),
    .eg_error          (p1_eg_error),
    .eg_decision       (p1_eg_decision),
    .sp_valid          (p1_sp_valid),
    .sp_desc           (p1_sp_desc),
    .sp_credit         (p1_sp_credit),
    .sp_restart        (p1_sp_restart),
    .lkup_slot         (lkup_slot[1]),
    .lkup_ready        (lkup_ready[1]),
    .lkup_valid        (lkup_valid[1]),
    .lkup_flow_hash    (lkup_flow_hash[1]),
    .lkup_member_hash  (lkup_member_hash[1]),
    .lkup_group        (lkup_group[1]),
    .lkup_tag          (lkup_tag[1]),
    .dec_valid         (dec_valid[1]),
    .dec_tag           (dec_tag[1]),
    .dec_decision      (dec_decision[1]),
    .reg_valid        (reg_valid[1]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack[1]),
    .reg_rdata        (reg_rdata[63:32]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  lad_port u_port2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane0_clk        (p2_lane0_clk),
    .lane0_rst_n      (p2_lane0_rst_n),
    .lane0_block      (p2_lane0_block),
    .lane0_valid      (p2_lane0_valid),
    .lane1_clk        (p2_lane1_clk),
    .lane1_rst_n      (p2_lane1_rst_n),
    .lane1_block      (p2_lane1_block),
    .lane1_valid      (p2_lane1_valid),
    .lane2_clk        (p2_lane2_clk),
    .lane2_rst_n      (p2_lane2_rst_n),
    .lane2_block      (p2_lane2_block),
    .lane2_valid      (p2_lane2_valid),
    .lane3_clk        (p2_lane3_clk),
    .lane3_rst_n      (p2_lane3_rst_n),
    .lane3_block      (p2_lane3_block),
    .lane3_valid      (p2_lane3_valid),
    .eg_data           (p2_eg_data),
    .eg_valid          (p2_eg_valid),
    .eg_ready          (p2_eg_ready),
    .eg_sop            (p2_eg_sop),
    .eg_eop            (p2_eg_eop),
    .eg_empty          (p2_eg_empty),
    .eg_error          (p2_eg_error),
    .eg_decision       (p2_eg_decision),
    .sp_valid          (p2_sp_valid),
    .sp_desc           (p2_sp_desc),
    .sp_credit         (p2_sp_credit),
    .sp_restart        (p2_sp_restart),
    .lkup_slot         (lkup_slot[2]),
    .lkup_ready        (lkup_ready[2]),
    .lkup_valid        (lkup_valid[2]),
    .lkup_flow_hash    (lkup_flow_hash[2]),
    .lkup_member_hash  (lkup_member_hash[2]),
    .lkup_group        (lkup_group[2]),
    .lkup_tag          (lkup_tag[2]),
    .dec_valid         (dec_valid[2]),
    .dec_tag           (dec_tag[2]),
    .dec_decision      (dec_decision[2]),
    .reg_valid        (reg_valid[2]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack[2]),
    .reg_rdata        (reg_rdata[95:64]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  lad_port u_port3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane0_clk        (p3_lane0_clk),
    .lane0_rst_n      (p3_lane0_rst_n),
    .lane0_block      (p3_lane0_block),
    .lane0_valid      (p3_lane0_valid),
    .lane1_clk        (p3_lane1_clk),
    .lane1_rst_n      (p3_lane1_rst_n),
    .lane1_block      (p3_lane1_block),
    .lane1_valid      (p3_lane1_valid),
    .lane2_clk        (p3_lane2_clk),
    .lane2_rst_n      (p3_lane2_rst_n),
    .lane2_block      (p3_lane2_block),
    .lane2_valid      (p3_lane2_valid),
    .lane3_clk        (p3_lane3_clk),
    .lane3_rst_n      (p3_lane3_rst_n),
    .lane3_block      (p3_lane3_block),
    .lane3_valid      (p3_lane3_valid),
    .eg_data           (p3_eg_data),
    .eg_valid          (p3_eg_valid),
    .eg_ready          (p3_eg_ready),
    .eg_sop            (p3_eg_sop),
    .eg_eop            (p3_eg_eop),
    .eg_empty          (p3_eg_empty),
    .eg_error          (p3_eg_error),
    .eg_decision       (p3_eg_decision),
    .sp_valid          (p3_sp_valid),
    .sp_desc           (p3_sp_desc),
    .sp_credit         (p3_sp_credit),
    .sp_restart        (p3_sp_restart),
    .lkup_slot         (lkup_slot[3]),
    .lkup_ready        (lkup_ready[3]),
    .lkup_valid        (lkup_valid[3]),
    .lkup_flow_hash    (lkup_flow_hash[3]),
    .lkup_member_hash  (lkup_member_hash[3]),
    .lkup_group        (lkup_group[3]),
    .lkup_tag          (lkup_tag[3]),
    .dec_valid         (dec_valid[3]),
    .dec_tag           (dec_tag[3]),
    .dec_decision      (dec_decision[3]),
    .reg_valid        (reg_valid[3]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack[3]),
    .reg_rdata        (reg_rdata[127:96]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  lad_port u_port4 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane0_clk        (p4_lane0_clk),
    .lane0_rst_n      (p4_lane0_rst_n),
    .lane0_block      (p4_lane0_block),
    .lane0_valid      (p4_lane0_valid),
    .lane1_clk        (p4_lane1_clk),
    .lane1_rst_n      (p4_lane1_rst_n),
    .lane1_block      (p4_lane1_block),
    .lane1_valid      (p4_lane1_valid),
    .lane2_clk        (p4_lane2_clk),
    .lane2_rst_n      (p4_lane2_rst_n),
    .lane2_block      (p4_lane2_block),
    .lane2_valid      (p4_lane2_valid),
    .lane3_clk        (p4_lane3_clk),
    .lane3_rst_n      (p4_lane3_rst_n),
    .lane3_block      (p4_lane3_block),
    .lane3_valid      (p4_lane3_valid),
    .eg_data           (p4_eg_data),
    .eg_valid          (p4_eg_valid),
    .eg_ready          (p4_eg_ready),
    .eg_sop            (p4_eg_sop),
    .eg_eop            (p4_eg_eop),
    .eg_empty          (p4_eg_empty),
    .eg_error          (p4_eg_error),
    .eg_decision       (p4_eg_decision),
    .sp_valid          (p4_sp_valid),
    .sp_desc           (p4_sp_desc),
    .sp_credit         (p4_sp_credit),
    .sp_restart        (p4_sp_restart),
    .lkup_slot         (lkup_slot[4]),
    .lkup_ready        (lkup_ready[4]),
    .lkup_valid        (lkup_valid[4]),
    .lkup_flow_hash    (lkup_flow_hash[4]),
    .lkup_member_hash  (lkup_member_hash[4]),
    .lkup_group        (lkup_group[4]),
    .lkup_tag          (lkup_tag[4]),
    .dec_valid         (dec_valid[4]),
    .dec_tag           (dec_tag[4]),
    .dec_decision      (dec_decision[4]),
    .reg_valid        (reg_valid[4]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack[4]),
    .reg_rdata        (reg_rdata[159:128]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32])
  );

  lad_port u_port5 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane0_clk        (p5_lane0_clk),
    .lane0_rst_n      (p5_lane0_rst_n),
    .lane0_block      (p5_lane0_block),
    .lane0_valid      (p5_lane0_valid),
    .lane1_clk        (p5_lane1_clk),
    .lane1_rst_n      (p5_lane1_rst_n),
    .lane1_block      (p5_lane1_block),
    .lane1_valid      (p5_lane1_valid),
    .lane2_clk        (p5_lane2_clk),
    .lane2_rst_n      (p5_lane2_rst_n),
    .lane2_block      (p5_lane2_block),
    .lane2_valid      (p5_lane2_valid),
    .lane3_clk        (p5_lane3_clk),
    .lane3_rst_n      (p5_lane3_rst_n),
    .lane3_block      (p5_lane3_block),
    .lane3_valid      (p5_lane3_valid),
    .eg_data           (p5_eg_data),
    .eg_valid          (p5_eg_valid),
    .eg_ready          (p5_eg_ready),
    .eg_sop            (p5_eg_sop),
    .eg_eop            (p5_eg_eop),
    .eg_empty          (p5_eg_empty),
    .eg_error          (p5_eg_error),
    .eg_decision       (p5_eg_decision),
    .sp_valid          (p5_sp_valid),
    .sp_desc           (p5_sp_desc),
    .sp_credit         (p5_sp_credit),
    .sp_restart        (p5_sp_restart),
    .lkup_slot         (lkup_slot[5]),
    .lkup_ready        (lkup_ready[5]),
    .lkup_valid        (lkup_valid[5]),
    .lkup_flow_hash    (lkup_flow_hash[5]),
    .lkup_member_hash  (lkup_member_hash[5]),
    .lkup_group        (lkup_group[5]),
    .lkup_tag          (lkup_tag[5]),
    .dec_valid         (dec_valid[5]),
    .dec_tag           (dec_tag[5]),
    .dec_decision      (dec_decision[5]),
    .reg_valid        (reg_valid[5]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack[5]),
    .reg_rdata        (reg_rdata[191:160]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40])
  );

  lad_port u_port6 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane0_clk        (p6_lane0_clk),
    .lane0_rst_n      (p6_lane0_rst_n),
    .lane0_block      (p6_lane0_block),
    .lane0_valid      (p6_lane0_valid),
    .lane1_clk        (p6_lane1_clk),
    .lane1_rst_n      (p6_lane1_rst_n),
    .lane1_block      (p6_lane1_block),
    .lane1_valid      (p6_lane1_valid),
    .lane2_clk        (p6_lane2_clk),
    .lane2_rst_n      (p6_lane2_rst_n),
    .lane2_block      (p6_lane2_block),
    .lane2_valid      (p6_lane2_valid),
    .lane3_clk        (p6_lane3_clk),
    .lane3_rst_n      (p6_lane3_rst_n),
    .lane3_block      (p6_lane3_block),
    .lane3_valid      (p6_lane3_valid),
    .eg_data           (p6_eg_data),
    .eg_valid          (p6_eg_valid),
    .eg_ready          (p6_eg_ready),
    .eg_sop            (p6_eg_sop),
    .eg_eop            (p6_eg_eop),
    .eg_empty          (p6_eg_empty),
    .eg_error          (p6_eg_error),
    .eg_decision       (p6_eg_decision),
    .sp_valid          (p6_sp_valid),
    .sp_desc           (p6_sp_desc),
    .sp_credit         (p6_sp_credit),
    .sp_restart        (p6_sp_restart),
    .lkup_slot         (lkup_slot[6]),
    .lkup_ready        (lkup_ready[6]),
    .lkup_valid        (lkup_valid[6]),
    .lkup_flow_hash    (lkup_flow_hash[6]),
    .lkup_member_hash  (lkup_member_hash[6]),
    .lkup_group        (lkup_group[6]),
    .lkup_tag          (lkup_tag[6]),
    .dec_valid         (dec_valid[6]),
    .dec_tag           (dec_tag[6]),
    .dec_decision      (dec_decision[6]),
    .reg_valid        (reg_valid[6]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack[6]),
    .reg_rdata        (reg_rdata[223:192]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[55:48]),
    .scan_out         (scan_out[55:48])
  );

  lad_port u_port7 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane0_clk        (p7_lane0_clk),
    .lane0_rst_n      (p7_lane0_rst_n),
    .lane0_block      (p7_lane0_block),
    .lane0_valid      (p7_lane0_valid),
    .lane1_clk        (p7_lane1_clk),
    .lane1_rst_n      (p7_lane1_rst_n),
    .lane1_block      (p7_lane1_block),
    .lane1_valid      (p7_lane1_valid),
    .lane2_clk        (p7_lane2_clk),
    .lane2_rst_n      (p7_lane2_rst_n),
    .lane2_block      (p7_lane2_block),
    .lane2_valid      (p7_lane2_valid),
    .lane3_clk        (p7_lane3_clk),
    .lane3_rst_n      (p7_lane3_rst_n),
    .lane3_block      (p7_lane3_block),
    .lane3_valid      (p7_lane3_valid),
    .eg_data           (p7_eg_data),
    .eg_valid          (p7_eg_valid),
    .eg_ready          (p7_eg_ready),
    .eg_sop            (p7_eg_sop),
    .eg_eop            (p7_eg_eop),
    .eg_empty          (p7_eg_empty),
    .eg_error          (p7_eg_error),
    .eg_decision       (p7_eg_decision),
    .sp_valid          (p7_sp_valid),
    .sp_desc           (p7_sp_desc),
    .sp_credit         (p7_sp_credit),
    .sp_restart        (p7_sp_restart),
    .lkup_slot         (lkup_slot[7]),
    .lkup_ready        (lkup_ready[7]),
    .lkup_valid        (lkup_valid[7]),
    .lkup_flow_hash    (lkup_flow_hash[7]),
    .lkup_member_hash  (lkup_member_hash[7]),
    .lkup_group        (lkup_group[7]),
    .lkup_tag          (lkup_tag[7]),
    .dec_valid         (dec_valid[7]),
    .dec_tag           (dec_tag[7]),
    .dec_decision      (dec_decision[7]),
    .reg_valid        (reg_valid[7]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack[7]),
    .reg_rdata        (reg_rdata[255:224]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[63:56]),
    .scan_out         (scan_out[63:56])
  );

  // ==========================================================================
  // Port slices
  // ==========================================================================

  logic [7:0]       slot_ahead;
  logic [7:0]       req_valid;
  logic [7:0][11:0] req_flow_hash;
  logic [7:0][15:0] req_member_hash;
  logic [7:0][6:0]  req_group;
  logic [7:0][3:0]  req_tag;
  logic [7:0][3:0]  req_stamp;
  logic [7:0]       req_waited;
  logic [7:0]       req_taken;
  logic [7:0]       req_refused;
  logic [7:0]       rsp_valid;
  logic [1:0][3:0]  rsp_tag;
  logic [1:0][3:0]  rsp_stamp;
  logic [1:0][15:0] rsp_decision;
  logic [7:0]       slice_lat_valid;
  logic [7:0][7:0]  slice_lat_cycles;

  lad_port_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .enable           (init_done),
    .lkup_slot         (lkup_slot[0]),
    .lkup_ready        (lkup_ready[0]),
    .lkup_valid        (lkup_valid[0]),
    .lkup_flow_hash    (lkup_flow_hash[0]),
    .lkup_member_hash  (lkup_member_hash[0]),
    .lkup_group        (lkup_group[0]),
    .lkup_tag          (lkup_tag[0]),
    .dec_valid         (dec_valid[0]),
    .dec_tag           (dec_tag[0]),
    .dec_decision      (dec_decision[0]),
    .slot_ahead       (slot_ahead[0]),
    .req_valid         (req_valid[0]),
    .req_flow_hash     (req_flow_hash[0]),
    .req_member_hash   (req_member_hash[0]),
    .req_group         (req_group[0]),
    .req_tag           (req_tag[0]),
    .req_stamp         (req_stamp[0]),
    .req_waited        (req_waited[0]),
    .req_taken         (req_taken[0]),
    .req_refused       (req_refused[0]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_tag           (rsp_tag[0]),
    .rsp_stamp         (rsp_stamp[0]),
    .rsp_decision      (rsp_decision[0]),
    .lat_valid        (slice_lat_valid[0]),
    .lat_cycles       (slice_lat_cycles[0])
  );

  lad_port_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .enable           (init_done),
    .lkup_slot         (lkup_slot[1]),
    .lkup_ready        (lkup_ready[1]),
    .lkup_valid        (lkup_valid[1]),
    .lkup_flow_hash    (lkup_flow_hash[1]),
    .lkup_member_hash  (lkup_member_hash[1]),
    .lkup_group        (lkup_group[1]),
    .lkup_tag          (lkup_tag[1]),
    .dec_valid         (dec_valid[1]),
    .dec_tag           (dec_tag[1]),
    .dec_decision      (dec_decision[1]),
    .slot_ahead       (slot_ahead[1]),
    .req_valid         (req_valid[1]),
    .req_flow_hash     (req_flow_hash[1]),
    .req_member_hash   (req_member_hash[1]),
    .req_group         (req_group[1]),
    .req_tag           (req_tag[1]),
    .req_stamp         (req_stamp[1]),
    .req_waited        (req_waited[1]),
    .req_taken         (req_taken[1]),
    .req_refused       (req_refused[1]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_tag           (rsp_tag[1]),
    .rsp_stamp         (rsp_stamp[1]),
    .rsp_decision      (rsp_decision[1]),
    .lat_valid        (slice_lat_valid[1]),
    .lat_cycles       (slice_lat_cycles[1])
  );

  lad_port_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .enable           (init_done),
    .lkup_slot         (lkup_slot[2]),
    .lkup_ready        (lkup_ready[2]),
    .lkup_valid        (lkup_valid[2]),
    .lkup_flow_hash    (lkup_flow_hash[2]),
    .lkup_member_hash  (lkup_member_hash[2]),
    .lkup_group        (lkup_group[2]),
    .lkup_tag          (lkup_tag[2]),
    .dec_valid         (dec_valid[2]),
    .dec_tag           (dec_tag[2]),
    .dec_decision      (dec_decision[2]),
    .slot_ahead       (slot_ahead[2]),
    .req_valid         (req_valid[2]),
    .req_flow_hash     (req_flow_hash[2]),
    .req_member_hash   (req_member_hash[2]),
    .req_group         (req_group[2]),
    .req_tag           (req_tag[2]),
    .req_stamp         (req_stamp[2]),
    .req_waited        (req_waited[2]),
    .req_taken         (req_taken[2]),
    .req_refused       (req_refused[2]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_tag           (rsp_tag[0]),
    .rsp_stamp         (rsp_stamp[0]),
    .rsp_decision      (rsp_decision[0]),
    .lat_valid        (slice_lat_valid[2]),
    .lat_cycles       (slice_lat_cycles[2])
  );

  lad_port_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .enable           (init_done),
    .lkup_slot         (lkup_slot[3]),
    .lkup_ready        (lkup_ready[3]),
    .lkup_valid        (lkup_valid[3]),
    .lkup_flow_hash    (lkup_flow_hash[3]),
    .lkup_member_hash  (lkup_member_hash[3]),
    .lkup_group        (lkup_group[3]),
    .lkup_tag          (lkup_tag[3]),
    .dec_valid         (dec_valid[3]),
    .dec_tag           (dec_tag[3]),
    .dec_decision      (dec_decision[3]),
    .slot_ahead       (slot_ahead[3]),
    .req_valid         (req_valid[3]),
    .req_flow_hash     (req_flow_hash[3]),
    .req_member_hash   (req_member_hash[3]),
    .req_group         (req_group[3]),
    .req_tag           (req_tag[3]),
    .req_stamp         (req_stamp[3]),
    .req_waited        (req_waited[3]),
    .req_taken         (req_taken[3]),
    .req_refused       (req_refused[3]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_tag           (rsp_tag[1]),
    .rsp_stamp         (rsp_stamp[1]),
    .rsp_decision      (rsp_decision[1]),
    .lat_valid        (slice_lat_valid[3]),
    .lat_cycles       (slice_lat_cycles[3])
  );

  lad_port_slice u_slice4 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .enable           (init_done),
    .lkup_slot         (lkup_slot[4]),
    .lkup_ready        (lkup_ready[4]),
    .lkup_valid        (lkup_valid[4]),
    .lkup_flow_hash    (lkup_flow_hash[4]),
    .lkup_member_hash  (lkup_member_hash[4]),
    .lkup_group        (lkup_group[4]),
    .lkup_tag          (lkup_tag[4]),
    .dec_valid         (dec_valid[4]),
    .dec_tag           (dec_tag[4]),
    .dec_decision      (dec_decision[4]),
    .slot_ahead       (slot_ahead[4]),
    .req_valid         (req_valid[4]),
    .req_flow_hash     (req_flow_hash[4]),
    .req_member_hash   (req_member_hash[4]),
    .req_group         (req_group[4]),
    .req_tag           (req_tag[4]),
    .req_stamp         (req_stamp[4]),
    .req_waited        (req_waited[4]),
    .req_taken         (req_taken[4]),
    .req_refused       (req_refused[4]),
    .rsp_valid        (rsp_valid[4]),
    .rsp_tag           (rsp_tag[0]),
    .rsp_stamp         (rsp_stamp[0]),
    .rsp_decision      (rsp_decision[0]),
    .lat_valid        (slice_lat_valid[4]),
    .lat_cycles       (slice_lat_cycles[4])
  );

  lad_port_slice u_slice5 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .enable           (init_done),
    .lkup_slot         (lkup_slot[5]),
    .lkup_ready        (lkup_ready[5]),
    .lkup_valid        (lkup_valid[5]),
    .lkup_flow_hash    (lkup_flow_hash[5]),
    .lkup_member_hash  (lkup_member_hash[5]),
    .lkup_group        (lkup_group[5]),
    .lkup_tag          (lkup_tag[5]),
    .dec_valid         (dec_valid[5]),
    .dec_tag           (dec_tag[5]),
    .dec_decision      (dec_decision[5]),
    .slot_ahead       (slot_ahead[5]),
    .req_valid         (req_valid[5]),
    .req_flow_hash     (req_flow_hash[5]),
    .req_member_hash   (req_member_hash[5]),
    .req_group         (req_group[5]),
    .req_tag           (req_tag[5]),
    .req_stamp         (req_stamp[5]),
    .req_waited        (req_waited[5]),
    .req_taken         (req_taken[5]),
    .req_refused       (req_refused[5]),
    .rsp_valid        (rsp_valid[5]),
    .rsp_tag           (rsp_tag[1]),
    .rsp_stamp         (rsp_stamp[1]),
    .rsp_decision      (rsp_decision[1]),
    .lat_valid        (slice_lat_valid[5]),
    .lat_cycles       (slice_lat_cycles[5])
  );

  lad_port_slice u_slice6 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .enable           (init_done),
    .lkup_slot         (lkup_slot[6]),
    .lkup_ready        (lkup_ready[6]),
    .lkup_valid        (lkup_valid[6]),
    .lkup_flow_hash    (lkup_flow_hash[6]),
    .lkup_member_hash  (lkup_member_hash[6]),
    .lkup_group        (lkup_group[6]),
    .lkup_tag          (lkup_tag[6]),
    .dec_valid         (dec_valid[6]),
    .dec_tag           (dec_tag[6]),
    .dec_decision      (dec_decision[6]),
    .slot_ahead       (slot_ahead[6]),
    .req_valid         (req_valid[6]),
    .req_flow_hash     (req_flow_hash[6]),
    .req_member_hash   (req_member_hash[6]),
    .req_group         (req_group[6]),
    .req_tag           (req_tag[6]),
    .req_stamp         (req_stamp[6]),
    .req_waited        (req_waited[6]),
    .req_taken         (req_taken[6]),
    .req_refused       (req_refused[6]),
    .rsp_valid        (rsp_valid[6]),
    .rsp_tag           (rsp_tag[0]),
    .rsp_stamp         (rsp_stamp[0]),
    .rsp_decision      (rsp_decision[0]),
    .lat_valid        (slice_lat_valid[6]),
    .lat_cycles       (slice_lat_cycles[6])
  );

  lad_port_slice u_slice7 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .enable           (init_done),
    .lkup_slot         (lkup_slot[7]),
    .lkup_ready        (lkup_ready[7]),
    .lkup_valid        (lkup_valid[7]),
    .lkup_flow_hash    (lkup_flow_hash[7]),
    .lkup_member_hash  (lkup_member_hash[7]),
    .lkup_group        (lkup_group[7]),
    .lkup_tag          (lkup_tag[7]),
    .dec_valid         (dec_valid[7]),
    .dec_tag           (dec_tag[7]),
    .dec_decision      (dec_decision[7]),
    .slot_ahead       (slot_ahead[7]),
    .req_valid         (req_valid[7]),
    .req_flow_hash     (req_flow_hash[7]),
    .req_member_hash   (req_member_hash[7]),
    .req_group         (req_group[7]),
    .req_tag           (req_tag[7]),
    .req_stamp         (req_stamp[7]),
    .req_waited        (req_waited[7]),
    .req_taken         (req_taken[7]),
    .req_refused       (req_refused[7]),
    .rsp_valid        (rsp_valid[7]),
    .rsp_tag           (rsp_tag[1]),
    .rsp_stamp         (rsp_stamp[1]),
    .rsp_decision      (rsp_decision[1]),
    .lat_valid        (slice_lat_valid[7]),
    .lat_cycles       (slice_lat_cycles[7])
  );

  // Even ports return on lane 0 and odd ports on lane 1, so each lane has at
  // most one latency sample a cycle.
  assign lat_valid[0]     = slice_lat_valid[0] | slice_lat_valid[2] | slice_lat_valid[4] | slice_lat_valid[6];
  assign lat_valid[1]     = slice_lat_valid[1] | slice_lat_valid[3] | slice_lat_valid[5] | slice_lat_valid[7];
  assign lat_cycles[7:0]  = slice_lat_cycles[0] | slice_lat_cycles[2] | slice_lat_cycles[4] | slice_lat_cycles[6];
  assign lat_cycles[15:8] = slice_lat_cycles[1] | slice_lat_cycles[3] | slice_lat_cycles[5] | slice_lat_cycles[7];

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [1:0]       lane_grant;
  logic [1:0][2:0]  lane_port;
  logic [1:0][11:0] lane_flow_hash;
  logic [1:0][15:0] lane_member_hash;
  logic [1:0][6:0]  lane_group;
  logic [1:0][3:0]  lane_tag;
  logic [1:0][3:0]  lane_stamp;
  logic [1:0]       lane_waited;
  logic [1:0]       engine_dec_valid;
  logic [1:0][2:0]  engine_dec_port;
  logic [1:0][3:0]  engine_dec_tag;
  logic [1:0][3:0]  engine_dec_stamp;
  logic [1:0][15:0] engine_dec_decision;
  logic [7:0]       bank_blocked;
  logic             scrub_valid;
  logic [10:0]      scrub_index;
  logic             scrub_grant;
  logic [1:0]       map_rd_en;
  logic [6:0]       map_rd_group0;
  logic [6:0]       map_rd_group1;
  logic [63:0]      map_rd_data0;
  logic [63:0]      map_rd_data1;
  logic             map_wr_en;
  logic [6:0]       map_wr_en_group;
  logic [63:0]      map_wr_en_data;

  lad_lookup_xbar u_xbar (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .enable           (init_done),
    .slot_ahead       (slot_ahead),
    .req_valid        (req_valid),
    .req_flow_hash    (req_flow_hash),
    .req_member_hash  (req_member_hash),
    .req_group        (req_group),
    .req_tag          (req_tag),
    .req_stamp        (req_stamp),
    .req_waited       (req_waited),
    .req_taken        (req_taken),
    .req_refused      (req_refused),
    .rsp_valid        (rsp_valid),
    .rsp_tag          (rsp_tag),
    .rsp_stamp        (rsp_stamp),
    .rsp_decision     (rsp_decision),
    .lane_grant       (lane_grant),
    .lane_port        (lane_port),
    .lane_flow_hash   (lane_flow_hash),
    .lane_member_hash (lane_member_hash),
    .lane_group       (lane_group),
    .lane_tag         (lane_tag),
    .lane_stamp       (lane_stamp),
    .lane_waited      (lane_waited),
    .dec_valid        (engine_dec_valid),
    .dec_port         (engine_dec_port),
    .dec_tag          (engine_dec_tag),
    .dec_stamp        (engine_dec_stamp),
    .dec_decision     (engine_dec_decision),
    .bank_blocked     (bank_blocked),
    .scrub_valid      (scrub_valid),
    .scrub_index      (scrub_index),
    .scrub_grant      (scrub_grant),
    .map_rd_en        (map_rd_en),
    .map_rd_group0    (map_rd_group0),
    .map_rd_group1    (map_rd_group1),
    .map_wr_en        (map_wr_en),
    .map_wr_en_group  (map_wr_en_group),
    .map_wr_en_data   (map_wr_en_data),
    .map_wr_req       (map_wr_req),
    .map_wr_group     (map_wr_group),
    .map_wr_data      (map_wr_data),
    .map_wr_done      (map_wr_done),
    .ev_conflicts     (ev_conflicts),
    .ev_map_forced    (ev_map_forced)
  );

  // ==========================================================================
  // Flowlet table and member map
  // ==========================================================================

  logic [1:0]       wb_valid;
  logic [1:0][10:0] wb_index;
  logic [1:0][63:0] wb_data;
  logic [1:0]       late_valid;
  logic [1:0][10:0] late_index;
  logic [1:0][28:0] late_written;
  logic [1:0][28:0] late_other;
  logic [1:0]       late_written_ok;
  logic [1:0]       mid_valid;
  logic [1:0][11:0] mid_index;
  logic [1:0][57:0] read_word;
  logic [1:0][57:0] wb_previous;

  lad_flowlet_table u_table (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .init_done      (table_init_done),
    .gap            (cfg_gap),
    .gap_long       (cfg_gap_long),
    .now            (timer_now),
    .lane_grant     (lane_grant),
    .lane_flow_hash (lane_flow_hash),
    .scrub_valid    (scrub_valid),
    .scrub_index    (scrub_index),
    .scrub_grant    (scrub_grant),
    .bank_blocked   (bank_blocked),
    .read_word      (read_word),
    .late_valid     (late_valid),
    .late_index     (late_index),
    .wb_valid       (wb_valid),
    .wb_index       (wb_index),
    .wb_data        (wb_data)
  );

  lad_member_map u_map (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .init_done  (map_init_done),
    .rd_en      (map_rd_en),
    .rd_group0  (map_rd_group0),
    .rd_group1  (map_rd_group1),
    .rd_data0   (map_rd_data0),
    .rd_data1   (map_rd_data1),
    .wr_en      (map_wr_en),
    .wr_group   (map_wr_en_group),
    .wr_data    (map_wr_en_data)
  );

  assign init_done = table_init_done & map_init_done;

  // ==========================================================================
  // Flowlet engines
  // ==========================================================================

  logic [1:0] engine_repick;
  logic [1:0] engine_parity_error;

  lad_flowlet_engine u_engine0 (
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .gap                   (cfg_gap),
    .gap_long              (cfg_gap_long),
    .now                   (timer_now),
    .req_grant             (lane_grant[0]),
    .req_port              (lane_port[0]),
    .req_flow_hash         (lane_flow_hash[0]),
    .req_member_hash       (lane_member_hash[0]),
    .req_group             (lane_group[0]),
    .req_tag               (lane_tag[0]),
    .req_stamp             (lane_stamp[0]),
    .req_waited            (lane_waited[0]),
    .table_word            (read_word[0]),
    .map_word              (map_rd_data0),
    .lanes_mid_valid       (mid_valid),
    .lanes_mid_index       (mid_index),
    .lanes_late_valid      (late_valid),
    .lanes_late_index      (late_index),
    .lanes_late_written    (late_written),
    .lanes_late_written_ok (late_written_ok),
    .lanes_late_other      (late_other),
    .lanes_wb_data         (wb_data),
    .lanes_wb_previous     (wb_previous),
    .mid_valid             (mid_valid[0]),
    .mid_index             (mid_index[0]),
    .late_valid            (late_valid[0]),
    .late_index            (late_index[0]),
    .late_written          (late_written[0]),
    .late_written_ok       (late_written_ok[0]),
    .late_other            (late_other[0]),
    .wb_valid              (wb_valid[0]),
    .wb_index              (wb_index[0]),
    .wb_data               (wb_data[0]),
    .wb_previous           (wb_previous[0]),
    .dec_valid             (engine_dec_valid[0]),
    .dec_port              (engine_dec_port[0]),
    .dec_tag               (engine_dec_tag[0]),
    .dec_stamp             (engine_dec_stamp[0]),
    .dec_decision          (engine_dec_decision[0]),
    .ev_repick             (engine_repick[0]),
    .ev_parity_error       (engine_parity_error[0])
  );

  lad_flowlet_engine u_engine1 (
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .gap                   (cfg_gap),
    .gap_long              (cfg_gap_long),
    .now                   (timer_now),
    .req_grant             (lane_grant[1]),
    .req_port              (lane_port[1]),
    .req_flow_hash         (lane_flow_hash[1]),
    .req_member_hash       (lane_member_hash[1]),
    .req_group             (lane_group[1]),
    .req_tag               (lane_tag[1]),
    .req_stamp             (lane_stamp[1]),
    .req_waited            (lane_waited[1]),
    .table_word            (read_word[1]),
    .map_word              (map_rd_data1),
    .lanes_mid_valid       (mid_valid),
    .lanes_mid_index       (mid_index),
    .lanes_late_valid      (late_valid),
    .lanes_late_index      (late_index),
    .lanes_late_written    (late_written),
    .lanes_late_written_ok (late_written_ok),
    .lanes_late_other      (late_other),
    .lanes_wb_data         (wb_data),
    .lanes_wb_previous     (wb_previous),
    .mid_valid             (mid_valid[1]),
    .mid_index             (mid_index[1]),
    .late_valid            (late_valid[1]),
    .late_index            (late_index[1]),
    .late_written          (late_written[1]),
    .late_written_ok       (late_written_ok[1]),
    .late_other            (late_other[1]),
    .wb_valid              (wb_valid[1]),
    .wb_index              (wb_index[1]),
    .wb_data               (wb_data[1]),
    .wb_previous           (wb_previous[1]),
    .dec_valid             (engine_dec_valid[1]),
    .dec_port              (engine_dec_port[1]),
    .dec_tag               (engine_dec_tag[1]),
    .dec_stamp             (engine_dec_stamp[1]),
    .dec_decision          (engine_dec_decision[1]),
    .ev_repick             (engine_repick[1]),
    .ev_parity_error       (engine_parity_error[1])
  );

  // ==========================================================================
  // Events
  // ==========================================================================

  assign ev_lookups       = {1'b0, engine_dec_valid[0]} + {1'b0, engine_dec_valid[1]};
  assign ev_repicks       = {1'b0, engine_repick[0]} + {1'b0, engine_repick[1]};
  assign ev_parity_errors = {1'b0, engine_parity_error[0]} + {1'b0, engine_parity_error[1]};

endmodule
