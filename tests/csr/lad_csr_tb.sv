// ============================================================================
// lad_csr_tb.sv : unit testbench of the CSR block and its clock
// ============================================================================

`timescale 1ps / 1ps

module lad_csr_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and the units under test
  // --------------------------------------------------------------------------

  localparam int CORE_HALF_PS = 427;
  localparam int TIMEOUT      = 2000;

  logic core_clk       = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic csr_rst_pin_n  = 1'b0;
  logic core_rst_n;
  logic csr_rst_n;
  logic csr_clk;
  logic csr_phase;

  always #(CORE_HALF_PS) core_clk = !core_clk;

  logic [15:0]  axi_awaddr  = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [15:0]  axi_araddr  = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b0;

  logic [15:0]  cfg_timer_tick;
  logic [15:0]  cfg_gap;
  logic [15:0]  cfg_gap_long;
  logic         init_done   = 1'b0;
  logic [15:0]  timer_now   = 16'h1234;

  logic [1:0]   ev_lookups       = '0;
  logic [1:0]   ev_conflicts     = '0;
  logic [1:0]   ev_repicks       = '0;
  logic [1:0]   ev_parity_errors = '0;
  logic         ev_map_forced    = 1'b0;
  logic [1:0]   lat_valid        = '0;
  logic [15:0]  lat_cycles       = '0;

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

  lad_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  lad_clock_divider u_clock_divider (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .csr_clk    (csr_clk),
    .csr_phase  (csr_phase)
  );

  lad_reset_sync u_csr_reset_sync (
    .clk       (csr_clk),
    .rst_n_in  (csr_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (csr_rst_n)
  );

  lad_csr dut (
    .csr_clk          (csr_clk),
    .csr_rst_n        (csr_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axi_awaddr       (axi_awaddr),
    .axi_awprot       (3'd0),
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
    .axi_arprot       (3'd0),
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

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t ps", name, $time);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Partition stub: register windows with an acknowledge two cycles later
  // --------------------------------------------------------------------------

  logic [31:0] port_regs [8][64];
  logic [7:0]  bus_stage;
  logic        bus_stage_write;
  logic [5:0]  bus_stage_addr;
  logic [31:0] bus_stage_wdata;
  int          bus_accesses = 0;
  int          bus_errors   = 0;
  logic [7:0]  last_valid;
  logic [5:0]  last_addr;
  logic        last_write;
  logic [31:0] last_wdata;

  initial begin
    for (int port = 0; port < 8; port++) begin
      for (int offset = 0; offset < 64; offset++) begin
        port_regs[port][offset] = '0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus_stage <= '0;
      reg_ack   <= '0;
      reg_rdata <= '0;
    end else begin
      bus_stage       <= reg_valid;
      bus_stage_write <= reg_write;
      bus_stage_addr  <= reg_addr;
      bus_stage_wdata <= reg_wdata;
      reg_ack         <= bus_stage;
      reg_rdata       <= '0;
      if (reg_valid != '0) begin
        bus_accesses++;
        last_valid = reg_valid;
        last_addr  = reg_addr;
        last_write = reg_write;
        last_wdata = reg_wdata;
        if (!$onehot(reg_valid) || bus_stage != '0 || reg_ack != '0) begin
          bus_errors++;
        end
      end
      for (int port = 0; port < 8; port++) begin
        if (bus_stage[port]) begin
          if (bus_stage_write) begin
            port_regs[port][bus_stage_addr] = bus_stage_wdata;
          end else begin
            reg_rdata[32 * port +: 32] <= port_regs[port][bus_stage_addr];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Member-map stub: done after a set number of cycles
  // --------------------------------------------------------------------------

  int          map_delay   = 3;
  int          map_wait    = 0;
  int          map_commits = 0;
  int          map_errors  = 0;
  logic [6:0]  map_group_seen;
  logic [63:0] map_data_seen;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      map_wr_done <= 1'b0;
      map_wait    = 0;
    end else begin
      map_wr_done <= 1'b0;
      if (map_wr_req && !map_wr_done) begin
        if (map_wait == 0) begin
          map_group_seen = map_wr_group;
          map_data_seen  = map_wr_data;
        end else if (map_wr_group != map_group_seen || map_wr_data != map_data_seen) begin
          map_errors++;
        end
        if (map_wait >= map_delay) begin
          map_wr_done <= 1'b1;
          map_commits++;
          map_wait = 0;
        end else begin
          map_wait++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // CSR clock and phase monitor
  // --------------------------------------------------------------------------

  int csr_edges        = 0;
  int core_edges       = 0;
  int phase_errors     = 0;
  int last_csr_edge    = 0;
  int spacing_errors   = 0;
  int edges_prev       = 0;
  logic phase_prev     = 1'b0;
  bit   phase_known    = 1'b0;

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge csr_clk) begin
    csr_edges++;
    if (phase_known && csr_edges > 1 && core_edges - last_csr_edge < 2) begin
      spacing_errors++;
    end
    last_csr_edge = core_edges;
  end

  // csr_phase read at a falling core edge must predict a CSR edge at the next
  // rising core edge
  always @(negedge core_clk) begin
    if (phase_known && phase_prev != (csr_edges != edges_prev)) begin
      phase_errors++;
    end
    phase_known = !$isunknown(csr_phase);
    phase_prev  = csr_phase;
    edges_prev  = csr_edges;
  end

  // --------------------------------------------------------------------------
  // Event sources
  // --------------------------------------------------------------------------

  int          event_cycles = -1;
  longint      expect_lookups;
  longint      expect_conflicts;
  longint      expect_repicks;
  longint      expect_parity;
  longint      expect_forced;
  int          expect_max_latency;

  task automatic clear_expected();
    expect_lookups     = 0;
    expect_conflicts   = 0;
    expect_repicks     = 0;
    expect_parity      = 0;
    expect_forced      = 0;
    expect_max_latency = 0;
  endtask

  // Random events for event_cycles cycles, then one cycle of zeros, after
  // which the tests may drive the inputs themselves
  always @(negedge core_clk) begin
    if (event_cycles > 0) begin
      event_cycles--;
      ev_lookups       = 2'($urandom_range(0, 2));
      ev_conflicts     = 2'($urandom_range(0, 2));
      ev_repicks       = 2'($urandom_range(0, 2));
      ev_parity_errors = 2'($urandom_range(0, 1));
      ev_map_forced    = 1'($urandom_range(0, 1));
      lat_valid        = 2'($urandom_range(0, 3));
      lat_cycles       = 16'($urandom_range(0, 65535));
      expect_lookups   += ev_lookups;
      expect_conflicts += ev_conflicts;
      expect_repicks   += ev_repicks;
      expect_parity    += ev_parity_errors;
      expect_forced    += ev_map_forced;
      if (lat_valid[0] && lat_cycles[7:0] > expect_max_latency) begin
        expect_max_latency = lat_cycles[7:0];
      end
      if (lat_valid[1] && lat_cycles[15:8] > expect_max_latency) begin
        expect_max_latency = lat_cycles[15:8];
      end
    end else if (event_cycles == 0) begin
      event_cycles     = -1;
      ev_lookups       = '0;
      ev_conflicts     = '0;
      ev_repicks       = '0;
      ev_parity_errors = '0;
      ev_map_forced    = 1'b0;
      lat_valid        = '0;
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Ready is stable from one CSR edge to the next, so it is read at the
  // falling edge before the edge that completes a handshake.
  task automatic write_request(input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, output bit taken);
    bit handshake;
    @(negedge csr_clk);
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_wvalid  = 1'b1;
    taken       = 1'b0;
    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      handshake = axi_awready && axi_wready;
      @(negedge csr_clk);
      if (handshake) begin
        taken = 1'b1;
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
  endtask

  task automatic write_response(output logic [1:0] response, output bit answered);
    bit seen;
    axi_bready = 1'b1;
    answered   = 1'b0;
    response   = 2'b11;
    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      seen     = axi_bvalid;
      response = axi_bresp;
      @(negedge csr_clk);
      if (seen) begin
        answered = 1'b1;
        break;
      end
    end
    axi_bready = 1'b0;
  endtask

  task automatic read_request(input logic [15:0] address, output bit taken);
    bit handshake;
    @(negedge csr_clk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    taken       = 1'b0;
    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      handshake = axi_arready;
      @(negedge csr_clk);
      if (handshake) begin
        taken = 1'b1;
        break;
      end
    end
    axi_arvalid = 1'b0;
  endtask

  task automatic read_response(output logic [31:0] data, output logic [1:0] response,
                               output bit answered);
    bit seen;
    axi_rready = 1'b1;
    answered   = 1'b0;
    response   = 2'b11;
    data       = 'x;
    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      seen     = axi_rvalid;
      response = axi_rresp;
      data     = axi_rdata;
      @(negedge csr_clk);
      if (seen) begin
        answered = 1'b1;
        break;
      end
    end
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    bit taken;
    bit answered;
    write_request(address, data, strobe, taken);
    write_response(response, answered);
    if (!taken || !answered) begin
      response = 2'b11;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bit taken;
    bit answered;
    read_request(address, taken);
    read_response(data, response, answered);
    if (!taken || !answered) begin
      response = 2'b11;
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] response, input string name);
    logic [1:0] got;
    axi_write(address, data, 4'hF, got);
    check(got == response, $sformatf("%s: write 0x%04h response %b, expected %b",
                                     name, address, got, response));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] data,
                             input logic [1:0] response, input string name);
    logic [31:0] got;
    logic [1:0]  got_response;
    axi_read(address, got, got_response);
    check(got_response == response && got == data,
          $sformatf("%s: read 0x%04h gave 0x%08h/%b, expected 0x%08h/%b",
                    name, address, got, got_response, data, response));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] STATUS        = 16'h0004;
  localparam logic [15:0] TIMER_TICK    = 16'h0008;
  localparam logic [15:0] GAP           = 16'h000C;
  localparam logic [15:0] GAP_LONG      = 16'h0010;
  localparam logic [15:0] TIMER         = 16'h0014;
  localparam logic [15:0] LOOKUPS       = 16'h0018;
  localparam logic [15:0] CONFLICTS     = 16'h001C;
  localparam logic [15:0] REPICKS       = 16'h0020;
  localparam logic [15:0] MAX_LATENCY   = 16'h0024;
  localparam logic [15:0] PARITY_ERRORS = 16'h0028;
  localparam logic [15:0] MAP_FORCED    = 16'h002C;
  localparam logic [15:0] MAP_GROUP     = 16'h0040;
  localparam logic [15:0] MAP_DATA_LO   = 16'h0044;
  localparam logic [15:0] MAP_DATA_HI   = 16'h0048;

  function automatic logic [15:0] port_address(input int port, input int offset);
    return 16'(16'h1000 + 16'h0100 * port + 4 * offset);
  endfunction

  task automatic test_reset_values();
    core_cycles(4);
    check(!$isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                       axi_bresp, axi_rresp, axi_rdata, reg_valid, reg_write, reg_addr,
                       reg_wdata, map_wr_req, map_wr_group, map_wr_data, cfg_timer_tick,
                       cfg_gap, cfg_gap_long, csr_phase}),
          "no output unknown after reset");
    check(cfg_timer_tick == 16'd63 && cfg_gap == 16'd16 && cfg_gap_long == 16'd256,
          "reset values on cfg outputs");
    expect_read(ID,            32'h4C41_4401, OKAY, "reset ID");
    expect_read(STATUS,        32'd0,         OKAY, "reset STATUS");
    expect_read(TIMER_TICK,    32'd63,        OKAY, "reset TIMER_TICK");
    expect_read(GAP,           32'd16,        OKAY, "reset GAP");
    expect_read(GAP_LONG,      32'd256,       OKAY, "reset GAP_LONG");
    expect_read(TIMER,         32'h1234,      OKAY, "TIMER follows timer_now");
    expect_read(LOOKUPS,       32'd0,         OKAY, "reset LOOKUPS");
    expect_read(CONFLICTS,     32'd0,         OKAY, "reset CONFLICTS");
    expect_read(REPICKS,       32'd0,         OKAY, "reset REPICKS");
    expect_read(MAX_LATENCY,   32'd0,         OKAY, "reset MAX_LATENCY");
    expect_read(PARITY_ERRORS, 32'd0,         OKAY, "reset PARITY_ERRORS");
    expect_read(MAP_FORCED,    32'd0,         OKAY, "reset MAP_FORCED");
    expect_read(MAP_GROUP,     32'd0,         OKAY, "reset MAP_GROUP");
    expect_read(MAP_DATA_LO,   32'd0,         OKAY, "reset MAP_DATA_LO");
    expect_read(MAP_DATA_HI,   32'd0,         OKAY, "reset MAP_DATA_HI");
  endtask

  task automatic test_configuration();
    init_done = 1'b1;
    timer_now = 16'hBEEF;
    expect_read(STATUS, 32'd1, OKAY, "STATUS follows init_done");
    expect_read(TIMER, 32'hBEEF, OKAY, "TIMER follows timer_now");
    expect_write(TIMER_TICK, 32'hABCD_0007, OKAY, "write TIMER_TICK");
    expect_write(GAP,        32'h1234_00C8, OKAY, "write GAP");
    expect_write(GAP_LONG,   32'hFFFF_F00D, OKAY, "write GAP_LONG");
    check(cfg_timer_tick == 16'h0007 && cfg_gap == 16'h00C8 && cfg_gap_long == 16'hF00D,
          "cfg outputs follow writes");
    expect_read(TIMER_TICK, 32'h0007, OKAY, "TIMER_TICK keeps bits 15:0");
    expect_read(GAP,        32'h00C8, OKAY, "GAP keeps bits 15:0");
    expect_read(GAP_LONG,   32'hF00D, OKAY, "GAP_LONG keeps bits 15:0");
    expect_write(ID,     32'hFFFF_FFFF, OKAY, "write to ID");
    expect_write(STATUS, 32'hFFFF_FFFF, OKAY, "write to STATUS");
    expect_write(TIMER,  32'hFFFF_FFFF, OKAY, "write to TIMER");
    expect_read(ID, 32'h4C41_4401, OKAY, "ID ignores writes");
    expect_read(16'h0003, 32'h4C41_4401, OKAY, "low address bits ignored on read");
    expect_write(16'h000B, 32'd99, OKAY, "low address bits ignored on write");
    expect_read(TIMER_TICK, 32'd99, OKAY, "write with low address bits lands");
    check(bus_accesses == 0 && map_commits == 0, "top registers stay off the buses");
  endtask

  logic [31:0] preset_value;

  // Loads the LOOKUPS counter, then feeds it three cycles of events
  task automatic preset_lookups(input logic [31:0] value, input logic [1:0] events);
    @(negedge core_clk);
    preset_value = value;
    force dut.counter[0] = preset_value;
    @(negedge core_clk);
    release dut.counter[0];
    ev_lookups = events;
    repeat (3) @(negedge core_clk);
    ev_lookups = 2'd0;
    core_cycles(4);
  endtask

  task automatic test_counters();
    clear_expected();
    event_cycles = 300;
    core_cycles(306);
    expect_read(LOOKUPS,       32'(expect_lookups),     OKAY, "LOOKUPS counts");
    expect_read(CONFLICTS,     32'(expect_conflicts),   OKAY, "CONFLICTS counts");
    expect_read(REPICKS,       32'(expect_repicks),     OKAY, "REPICKS counts");
    expect_read(PARITY_ERRORS, 32'(expect_parity),      OKAY, "PARITY_ERRORS counts");
    expect_read(MAP_FORCED,    32'(expect_forced),      OKAY, "MAP_FORCED counts");
    expect_read(MAX_LATENCY,   32'(expect_max_latency), OKAY, "MAX_LATENCY keeps the largest");

    // One event source at a time, so that a counter fed the wrong input shows
    @(negedge core_clk);
    ev_repicks = 2'd2;
    @(negedge core_clk);
    ev_repicks = 2'd0;
    core_cycles(4);
    expect_read(REPICKS, 32'(expect_repicks + 2), OKAY, "REPICKS takes ev_repicks alone");
    expect_read(LOOKUPS, 32'(expect_lookups), OKAY, "LOOKUPS ignores ev_repicks");

    expect_write(LOOKUPS,       32'd5, OKAY, "clear LOOKUPS");
    expect_write(CONFLICTS,     32'd0, OKAY, "clear CONFLICTS");
    expect_write(REPICKS,       32'd0, OKAY, "clear REPICKS");
    expect_write(PARITY_ERRORS, 32'd0, OKAY, "clear PARITY_ERRORS");
    expect_write(MAP_FORCED,    32'd0, OKAY, "clear MAP_FORCED");
    expect_write(MAX_LATENCY,   32'd0, OKAY, "clear MAX_LATENCY");
    expect_read(LOOKUPS,       32'd0, OKAY, "LOOKUPS cleared");
    expect_read(CONFLICTS,     32'd0, OKAY, "CONFLICTS cleared");
    expect_read(REPICKS,       32'd0, OKAY, "REPICKS cleared");
    expect_read(PARITY_ERRORS, 32'd0, OKAY, "PARITY_ERRORS cleared");
    expect_read(MAP_FORCED,    32'd0, OKAY, "MAP_FORCED cleared");
    expect_read(MAX_LATENCY,   32'd0, OKAY, "MAX_LATENCY cleared");

    // Each latency sample on its own, and an invalid sample ignored
    @(negedge core_clk);
    lat_valid  = 2'b10;
    lat_cycles = {8'd77, 8'd200};
    @(negedge core_clk);
    lat_valid  = 2'b00;
    core_cycles(4);
    expect_read(MAX_LATENCY, 32'd77, OKAY, "MAX_LATENCY takes sample 1 alone");
    @(negedge core_clk);
    lat_valid  = 2'b01;
    lat_cycles = {8'd250, 8'd90};
    @(negedge core_clk);
    lat_valid  = 2'b11;
    lat_cycles = {8'd60, 8'd80};
    @(negedge core_clk);
    lat_valid  = 2'b00;
    core_cycles(4);
    expect_read(MAX_LATENCY, 32'd90, OKAY, "MAX_LATENCY takes sample 0 and keeps the largest");
    expect_write(MAX_LATENCY, 32'd0, OKAY, "clear MAX_LATENCY again");

    // A clear is aimed at one counter only
    @(negedge core_clk);
    ev_lookups   = 2'd1;
    ev_conflicts = 2'd1;
    @(negedge core_clk);
    ev_lookups   = 2'd0;
    ev_conflicts = 2'd0;
    expect_write(CONFLICTS, 32'd0, OKAY, "clear CONFLICTS alone");
    expect_read(LOOKUPS, 32'd1, OKAY, "LOOKUPS kept across another clear");

    // Carries into the upper half and saturation, from presets near each
    // boundary; the all-ones flag of the upper half is left to the design
    preset_lookups(32'h0000_FFFF, 2'd1);
    expect_read(LOOKUPS, 32'h0001_0002, OKAY, "LOOKUPS carries into bit 16");
    preset_lookups(32'hFFFE_FFFF, 2'd2);
    expect_read(LOOKUPS, 32'hFFFF_0005, OKAY, "LOOKUPS carries into an all-ones upper half");
    preset_lookups(32'hFFFF_FFFD, 2'd2);
    expect_read(LOOKUPS, 32'hFFFF_FFFF, OKAY, "LOOKUPS stops at 0xFFFFFFFF");
    expect_write(LOOKUPS, 32'd0, OKAY, "clear saturated LOOKUPS");
    preset_lookups(32'h0000_FFFE, 2'd2);
    expect_read(LOOKUPS, 32'h0001_0004, OKAY, "LOOKUPS counts on after a clear of a full counter");
    expect_write(LOOKUPS, 32'd0, OKAY, "clear LOOKUPS after the carry checks");
  endtask

  task automatic test_port_windows();
    int accesses;
    logic [31:0] value;
    for (int port = 0; port < 8; port++) begin
      for (int pick = 0; pick < 4; pick++) begin
        int offset;
        offset   = (pick == 3) ? 63 : pick * 21;
        value    = {8'(port), 8'(offset), 16'hA5C3 ^ 16'(port * 97 + offset)};
        accesses = bus_accesses;
        expect_write(port_address(port, offset), value, OKAY, $sformatf("port %0d write", port));
        check(bus_accesses == accesses + 1 && last_valid == 8'(1 << port) && last_write
              && last_addr == 6'(offset) && last_wdata == value,
              $sformatf("port %0d offset %0d write on the register bus", port, offset));
      end
    end
    for (int port = 0; port < 8; port++) begin
      for (int pick = 0; pick < 4; pick++) begin
        int offset;
        offset   = (pick == 3) ? 63 : pick * 21;
        value    = {8'(port), 8'(offset), 16'hA5C3 ^ 16'(port * 97 + offset)};
        accesses = bus_accesses;
        expect_read(port_address(port, offset) | 16'h0002, value, OKAY,
                    $sformatf("port %0d offset %0d readback", port, offset));
        check(bus_accesses == accesses + 1 && last_valid == 8'(1 << port) && !last_write
              && last_addr == 6'(offset),
              $sformatf("port %0d offset %0d read on the register bus", port, offset));
      end
    end
    expect_read(port_address(5, 7), 32'd0, OKAY, "unwritten port register reads 0");
    check(bus_errors == 0, "register bus one-hot with one access outstanding");
  endtask

  task automatic test_errors();
    logic [1:0]  response;
    int          accesses;
    int          commits;
    logic [15:0] bad [7] = '{16'h0030, 16'h003C, 16'h004C, 16'h0050, 16'h0FFC, 16'h1800, 16'hFFFC};
    accesses = bus_accesses;
    commits  = map_commits;
    foreach (bad[index]) begin
      expect_read(bad[index], 32'd0, SLVERR, "read outside the map");
      expect_write(bad[index], 32'hFFFF_FFFF, SLVERR, "write outside the map");
    end
    axi_write(GAP, 32'd77, 4'h7, response);
    check(response == SLVERR, "partial strobe on GAP");
    expect_read(GAP, 32'h00C8, OKAY, "GAP unchanged by partial strobe");
    axi_write(port_address(2, 3), 32'd77, 4'h0, response);
    check(response == SLVERR, "empty strobe on a port register");
    axi_write(MAP_GROUP, 32'd77, 4'hE, response);
    check(response == SLVERR, "partial strobe on MAP_GROUP");
    axi_write(MAP_DATA_HI, 32'd77, 4'hB, response);
    check(response == SLVERR, "partial strobe on MAP_DATA_HI");
    axi_write(LOOKUPS, 32'd0, 4'h1, response);
    check(response == SLVERR, "partial strobe on a counter");
    check(bus_accesses == accesses && map_commits == commits,
          "rejected accesses reach neither bus");
    expect_read(MAP_GROUP, 32'd0, OKAY, "MAP_GROUP unchanged by rejected write");
    expect_read(MAP_DATA_HI, 32'd0, OKAY, "MAP_DATA_HI unchanged by rejected write");
  endtask

  task automatic test_member_map();
    logic [1:0] response;
    bit         taken;
    bit         answered;
    int         commits;
    int         start;
    expect_write(MAP_GROUP,   32'hFFFF_FFD5, OKAY, "stage MAP_GROUP");
    expect_write(MAP_DATA_LO, 32'h8182_8384, OKAY, "stage MAP_DATA_LO");
    expect_read(MAP_GROUP,   32'h0000_0055, OKAY, "MAP_GROUP keeps bits 6:0");
    expect_read(MAP_DATA_LO, 32'h8182_8384, OKAY, "MAP_DATA_LO reads back");
    check(map_commits == 0 && !map_wr_req, "staging alone commits nothing");

    map_delay = 25;
    commits   = map_commits;
    write_request(MAP_DATA_HI, 32'h9192_9394, 4'hF, taken);
    start = core_edges;
    write_response(response, answered);
    check(taken && answered && response == OKAY, "MAP_DATA_HI commit answered");
    check(map_commits == commits + 1 && map_group_seen == 7'h55
          && map_data_seen == 64'h9192_9394_8182_8384, "commit carries group and word");
    check(core_edges - start > 25, "write response waits for map_wr_done");
    check(map_errors == 0, "group and data held until done");
    check(!map_wr_req, "map_wr_req dropped after done");
    expect_read(MAP_DATA_HI, 32'h9192_9394, OKAY, "MAP_DATA_HI reads back");

    map_delay = 0;
    expect_write(MAP_GROUP,   32'd3,          OKAY, "stage second group");
    expect_write(MAP_DATA_HI, 32'h0102_0304,  OKAY, "second commit, done at once");
    check(map_commits == commits + 2 && map_group_seen == 7'd3
          && map_data_seen == 64'h0102_0304_8182_8384, "second commit reuses staged low word");
  endtask

  task automatic test_write_first();
    logic [1:0]  write_resp;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    port_regs[4][9] = 32'h1111_1111;
    fork
      axi_write(port_address(4, 9), 32'h2222_2222, 4'hF, write_resp);
      axi_read(port_address(4, 9), read_data, read_resp);
    join
    check(write_resp == OKAY && read_resp == OKAY && read_data == 32'h2222_2222,
          "write taken before a read presented with it");
    fork
      axi_write(GAP, 32'd300, 4'hF, write_resp);
      axi_read(GAP, read_data, read_resp);
    join
    check(write_resp == OKAY && read_resp == OKAY && read_data == 32'd300,
          "write first on a top register");

    // A read waiting with only the write address present is served
    @(negedge csr_clk);
    axi_awaddr  = GAP;
    axi_awvalid = 1'b1;
    axi_read(GAP_LONG, read_data, read_resp);
    check(read_resp == OKAY && read_data == 32'hF00D, "read served beside a lone write address");
    axi_awvalid = 1'b0;
  endtask

  task automatic test_core_reset();
    bit          taken;
    bit          answered;
    logic [31:0] data;
    logic [1:0]  response;
    int          ready_seen;
    int          commits;
    int          edges_at_reset;

    // Port read cut by a core reset
    port_regs[6][1] = 32'hCAFE_F00D;
    fork
      begin
        read_request(port_address(6, 1), taken);
        read_response(data, response, answered);
      end
      begin
        wait (reg_valid != '0);
        #1 core_rst_pin_n = 1'b0;
      end
    join
    check(taken && answered && response == SLVERR && data == 32'd0,
          "register-bus read cut by core reset answered SLVERR with 0");

    // No access taken while the core is in reset
    ready_seen     = 0;
    edges_at_reset = csr_edges;
    fork
      begin
        core_cycles(12);
        @(negedge csr_clk);
        axi_awaddr  = GAP;
        axi_wdata   = 32'd1;
        axi_wstrb   = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid  = 1'b1;
        axi_araddr  = ID;
        axi_arvalid = 1'b1;
        repeat (16) begin
          @(negedge csr_clk);
          if (axi_awready || axi_wready || axi_arready) begin
            ready_seen++;
          end
        end
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
      end
      begin
        core_cycles(40);
      end
    join
    check(ready_seen == 0, "no ready while the core is in reset");
    check(csr_edges - edges_at_reset >= 19 && dut.core_running == 1'b0,
          "CSR clock runs during core reset");

    // Access presented in the first cycle after release
    @(posedge core_clk);
    #1 core_rst_pin_n = 1'b1;
    expect_read(GAP, 32'd16, OKAY, "first access after core reset served");
    expect_read(STATUS, 32'd1, OKAY, "STATUS after core reset");

    // Commit cut by a core reset
    map_delay = 40;
    commits   = map_commits;
    fork
      begin
        axi_write(MAP_DATA_HI, 32'h7777_7777, 4'hF, response);
      end
      begin
        wait (map_wr_req);
        core_cycles(5);
        #1 core_rst_pin_n = 1'b0;
        core_cycles(32);
        #1 core_rst_pin_n = 1'b1;
      end
    join
    check(response == SLVERR && map_commits == commits, "commit cut by core reset answered SLVERR");
    expect_read(MAP_DATA_HI, 32'h0102_0304, OKAY, "staged word kept across core reset");
    expect_read(TIMER_TICK, 32'd63, OKAY, "TIMER_TICK back to reset value");
    map_delay = 3;
  endtask

  task automatic test_csr_reset();
    bit          taken;
    bit          answered;
    logic [31:0] data;
    logic [1:0]  response;
    int          commits;
    int          stale;
    int          wait_start;
    int          early;

    // CSR reset during a slow commit, then a read in the first cycle after it
    map_delay = 60;
    commits   = map_commits;
    expect_write(MAP_GROUP, 32'd9, OKAY, "stage group before CSR reset");
    write_request(MAP_DATA_HI, 32'h5A5A_5A5A, 4'hF, taken);
    check(taken, "commit taken before CSR reset");
    wait (map_wr_req);
    core_cycles(3);
    #1 csr_rst_pin_n = 1'b0;
    core_cycles(16);
    stale = 0;
    fork
      begin
        @(posedge csr_clk);
        #1 csr_rst_pin_n = 1'b1;
      end
      begin
        read_request(GAP, taken);
        wait_start = map_commits;
        read_response(data, response, answered);
      end
      begin
        repeat (200) begin
          @(negedge csr_clk);
          if (axi_bvalid) begin
            stale++;
          end
        end
      end
    join
    check(wait_start == commits + 1, "ready held until the outstanding commit finished");
    check(taken && answered && response == OKAY && data == 32'd16,
          "first read after CSR reset served");
    check(stale == 0, "stale write response discarded");
    check(map_commits == commits + 1 && map_data_seen == 64'h5A5A_5A5A_8182_8384,
          "commit under way completes across CSR reset");
    expect_read(MAP_GROUP, 32'd0, OKAY, "staging cleared by CSR reset");
    map_delay = 3;

    // CSR reset during a port read, then a read of another port
    port_regs[1][2] = 32'hDEAD_BEEF;
    port_regs[3][4] = 32'h0BAD_F00D;
    read_request(port_address(1, 2), taken);
    wait (reg_valid != '0);
    #1 csr_rst_pin_n = 1'b0;
    axi_rready = 1'b1;
    early      = 0;
    repeat (16) begin
      @(negedge core_clk);
      if (axi_rvalid) begin
        early++;
      end
    end
    @(posedge csr_clk);
    #1 csr_rst_pin_n = 1'b1;
    axi_rready = 1'b0;
    check(early == 0, "stale read response discarded");
    expect_read(port_address(3, 4), 32'h0BAD_F00D, OKAY, "read after CSR reset gets its own data");
    expect_read(GAP, 32'd16, OKAY, "configuration kept across CSR reset");
  endtask

  task automatic test_both_resets();
    #1;
    core_rst_pin_n = 1'b0;
    csr_rst_pin_n  = 1'b0;
    core_cycles(32);
    #1;
    core_rst_pin_n = 1'b1;
    csr_rst_pin_n  = 1'b1;
    expect_read(ID, 32'h4C41_4401, OKAY, "first access after both resets");
    expect_write(GAP_LONG, 32'd5, OKAY, "write after both resets");
    expect_read(GAP_LONG, 32'd5, OKAY, "readback after both resets");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    core_cycles(40);
    #1;
    core_rst_pin_n = 1'b1;
    csr_rst_pin_n  = 1'b1;
    test_reset_values();
    test_configuration();
    test_counters();
    test_port_windows();
    test_errors();
    test_member_map();
    test_write_first();
    test_core_reset();
    test_csr_reset();
    test_both_resets();
    check(phase_errors == 0, "csr_phase marks every CSR clock edge");
    check(spacing_errors == 0, "CSR clock edges at least two core cycles apart");
    check(bus_errors == 0, "register bus rules kept");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    failed++;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
