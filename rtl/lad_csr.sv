// ============================================================================
// lad_csr.sv : AXI4-Lite slave, top registers and register bus
// ============================================================================

module lad_csr (
  input  logic         csr_clk,
  input  logic         csr_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  output logic [15:0]  cfg_timer_tick,
  output logic [15:0]  cfg_gap,
  output logic [15:0]  cfg_gap_long,
  input  logic         init_done,
  input  logic [15:0]  timer_now,

  input  logic [1:0]   ev_lookups,
  input  logic [1:0]   ev_conflicts,
  input  logic [1:0]   ev_repicks,
  input  logic [1:0]   ev_parity_errors,
  input  logic         ev_map_forced,
  input  logic [1:0]   lat_valid,
  input  logic [15:0]  lat_cycles,

  output logic         map_wr_req,
  output logic [6:0]   map_wr_group,
  output logic [63:0]  map_wr_data,
  input  logic         map_wr_done,

  output logic [7:0]   reg_valid,
  output logic         reg_write,
  output logic [5:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [7:0]   reg_ack,
  input  logic [255:0] reg_rdata
);

  // --------------------------------------------------------------------------
  // Register indices and access kinds
  // --------------------------------------------------------------------------

  localparam logic [3:0]  INDEX_ID            = 4'd0;
  localparam logic [3:0]  INDEX_STATUS        = 4'd1;
  localparam logic [3:0]  INDEX_TIMER_TICK    = 4'd2;
  localparam logic [3:0]  INDEX_GAP           = 4'd3;
  localparam logic [3:0]  INDEX_GAP_LONG      = 4'd4;
  localparam logic [3:0]  INDEX_TIMER         = 4'd5;
  localparam logic [3:0]  INDEX_LOOKUPS       = 4'd6;
  localparam logic [3:0]  INDEX_CONFLICTS     = 4'd7;
  localparam logic [3:0]  INDEX_REPICKS       = 4'd8;
  localparam logic [3:0]  INDEX_MAX_LATENCY   = 4'd9;
  localparam logic [3:0]  INDEX_PARITY_ERRORS = 4'd10;
  localparam logic [3:0]  INDEX_MAP_FORCED    = 4'd11;

  localparam logic [31:0] BLOCK_ID            = 32'h4C41_4401;
  localparam logic [1:0]  RESP_OKAY           = 2'b00;
  localparam logic [1:0]  RESP_SLVERR         = 2'b10;

  typedef enum logic [1:0] {
    KIND_TOP,
    KIND_PORT,
    KIND_COMMIT
  } kind_t;

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_WRITE,
    FRONT_READ,
    FRONT_WAIT,
    FRONT_RESPOND
  } front_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUS,
    CORE_MAP,
    CORE_DONE
  } core_t;

  // Both domains
  front_t      front;
  kind_t       request_kind;
  logic        request;
  logic        request_write;
  logic [10:2] request_address;
  logic [31:0] request_data;
  logic [6:0]  map_group;
  logic [31:0] map_data_lo;
  logic [31:0] map_data_hi;
  core_t       core;
  logic        core_busy;
  logic        core_done;
  logic [31:0] response_data;

  // ==========================================================================
  // CSR domain: AXI4-Lite front
  // ==========================================================================

  logic        core_running;
  logic        accept;
  logic [15:2] address;
  logic        top_hit;
  logic        map_hit;
  logic        port_hit;
  logic        access_bad;
  logic [31:0] map_read_data;
  logic        slave_error;

  // Core reset state
  lad_sync #(
    .WIDTH (1)
  ) u_core_state_sync (
    .clk (csr_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  // A new access waits for the core side to finish and drop any earlier one,
  // including one left over from before a CSR reset, so that its response is
  // never mistaken for the new one.
  assign accept = core_running && !core_busy;

  // Address decode
  assign address    = (front == FRONT_WRITE) ? axi_awaddr[15:2] : axi_araddr[15:2];
  assign top_hit    = address[15:6] == 10'd0 && address[5:2] <= INDEX_MAP_FORCED;
  assign map_hit    = address[15:4] == 12'h004 && address[3:2] != 2'd3;
  assign port_hit   = address[15:11] == 5'b00010;
  assign access_bad = !(top_hit || map_hit || port_hit)
                      || (front == FRONT_WRITE && axi_wstrb != 4'hF);

  // Staged word readback
  always_comb begin
    case (address[3:2])
      2'd0:    map_read_data = {25'd0, map_group};
      2'd1:    map_read_data = map_data_lo;
      default: map_read_data = map_data_hi;
    endcase
  end

  // Ready only from the handshake states
  assign axi_awready = front == FRONT_WRITE;
  assign axi_wready  = front == FRONT_WRITE;
  assign axi_arready = front == FRONT_READ;
  assign request     = front == FRONT_WAIT;
  assign axi_bresp   = slave_error ? RESP_SLVERR : RESP_OKAY;
  assign axi_rresp   = slave_error ? RESP_SLVERR : RESP_OKAY;

  // Front state
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      front           <= FRONT_IDLE;
      request_kind    <= KIND_TOP;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      map_group       <= '0;
      map_data_lo     <= '0;
      map_data_hi     <= '0;
      slave_error     <= 1'b0;
      axi_bvalid      <= 1'b0;
      axi_rvalid      <= 1'b0;
      axi_rdata       <= '0;
    end else begin
      case (front)

        FRONT_IDLE: begin
          if (accept && axi_awvalid && axi_wvalid) begin
            front <= FRONT_WRITE;
          end else if (accept && axi_arvalid) begin
            front <= FRONT_READ;
          end
        end

        // Valid cannot fall before ready, so these edges are the handshake
        FRONT_WRITE, FRONT_READ: begin
          request_write   <= front == FRONT_WRITE;
          request_address <= address[10:2];
          request_data    <= axi_wdata;
          request_kind    <= port_hit ? KIND_PORT : (map_hit ? KIND_COMMIT : KIND_TOP);
          slave_error     <= access_bad;
          axi_rdata       <= '0;
          if (access_bad) begin
            front      <= FRONT_RESPOND;
            axi_bvalid <= front == FRONT_WRITE;
            axi_rvalid <= front == FRONT_READ;
          end else if (map_hit && front == FRONT_READ) begin
            front      <= FRONT_RESPOND;
            axi_rvalid <= 1'b1;
            axi_rdata  <= map_read_data;
          end else if (map_hit && address[3:2] != 2'd2) begin
            front      <= FRONT_RESPOND;
            axi_bvalid <= 1'b1;
            if (address[3:2] == 2'd0) begin
              map_group <= axi_wdata[6:0];
            end else begin
              map_data_lo <= axi_wdata;
            end
          end else begin
            front <= FRONT_WAIT;
          end
        end

        FRONT_WAIT: begin
          if (core_done) begin
            front      <= FRONT_RESPOND;
            axi_bvalid <= request_write;
            axi_rvalid <= !request_write;
            axi_rdata  <= response_data;
            if (request_kind == KIND_COMMIT) begin
              map_data_hi <= request_data;
            end
          end else if (!core_running) begin
            front       <= FRONT_RESPOND;
            slave_error <= 1'b1;
            axi_bvalid  <= request_write;
            axi_rvalid  <= !request_write;
          end
        end

        default: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            front      <= FRONT_IDLE;
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
          end
        end

      endcase
    end
  end

  // ==========================================================================
  // Core domain: access service
  // ==========================================================================

  logic        take;
  logic        top_write;
  logic [3:0]  top_index;
  logic [31:0] top_read_data;
  logic [2:0]  bus_port;
  logic        bus_write;

  // The front holds the request fields steady from the edge that raises
  // request, so they are sampled here one core cycle later without a
  // synchronizer. Everything the access needs later is copied at that point,
  // because a CSR reset may clear the fields while the access goes on.
  assign take      = core == CORE_IDLE && request;
  assign top_index = request_address[5:2];
  assign top_write = take && request_kind == KIND_TOP && request_write;
  assign core_busy = core != CORE_IDLE;
  assign core_done = core == CORE_DONE;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core          <= CORE_IDLE;
      response_data <= '0;
      bus_port      <= '0;
      bus_write     <= 1'b0;
      reg_valid     <= '0;
      reg_write     <= 1'b0;
      reg_addr      <= '0;
      reg_wdata     <= '0;
      map_wr_req    <= 1'b0;
      map_wr_group  <= '0;
      map_wr_data   <= '0;
    end else begin
      case (core)

        CORE_IDLE: begin
          if (take) begin
            response_data <= '0;
            case (request_kind)
              KIND_PORT: begin
                core      <= CORE_BUS;
                bus_port  <= request_address[10:8];
                bus_write <= request_write;
                reg_valid <= 8'd1 << request_address[10:8];
                reg_write <= request_write;
                reg_addr  <= request_address[7:2];
                reg_wdata <= request_data;
              end
              KIND_COMMIT: begin
                core         <= CORE_MAP;
                map_wr_req   <= 1'b1;
                map_wr_group <= map_group;
                map_wr_data  <= {request_data, map_data_lo};
              end
              default: begin
                core <= CORE_DONE;
                if (!request_write) begin
                  response_data <= top_read_data;
                end
              end
            endcase
          end
        end

        CORE_BUS: begin
          reg_valid <= '0;
          if (reg_ack[bus_port]) begin
            core <= CORE_DONE;
            if (!bus_write) begin
              response_data <= reg_rdata[32 * bus_port +: 32];
            end
          end
        end

        CORE_MAP: begin
          if (map_wr_done) begin
            core       <= CORE_DONE;
            map_wr_req <= 1'b0;
          end
        end

        default: begin
          if (!request) begin
            core <= CORE_IDLE;
          end
        end

      endcase
    end
  end

  // ==========================================================================
  // Core domain: top registers
  // ==========================================================================

  logic [1:0]  lookups_event;
  logic [1:0]  conflicts_event;
  logic [1:0]  repicks_event;
  logic [1:0]  parity_errors_event;
  logic        map_forced_event;
  logic [1:0]  latency_valid;
  logic [15:0] latency_cycles;
  logic [7:0]  latency0;
  logic [7:0]  latency1;
  logic [7:0]  latency_larger;
  logic [31:0] lookups;
  logic [31:0] conflicts;
  logic [31:0] repicks;
  logic [31:0] parity_errors;
  logic [31:0] map_forced;
  logic [7:0]  max_latency;

  function automatic logic [31:0] count_up(input logic [31:0] count, input logic [1:0] events);
    logic [32:0] sum;
    sum = {1'b0, count} + {31'd0, events};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Event inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookups_event       <= '0;
      conflicts_event     <= '0;
      repicks_event       <= '0;
      parity_errors_event <= '0;
      map_forced_event    <= 1'b0;
      latency_valid       <= '0;
      latency_cycles      <= '0;
    end else begin
      lookups_event       <= ev_lookups;
      conflicts_event     <= ev_conflicts;
      repicks_event       <= ev_repicks;
      parity_errors_event <= ev_parity_errors;
      map_forced_event    <= ev_map_forced;
      latency_valid       <= lat_valid;
      latency_cycles      <= lat_cycles;
    end
  end

  // Largest latency sample of the cycle
  assign latency0       = latency_valid[0] ? latency_cycles[7:0] : 8'd0;
  assign latency1       = latency_valid[1] ? latency_cycles[15:8] : 8'd0;
  assign latency_larger = (latency1 > latency0) ? latency1 : latency0;

  // Configuration and counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_timer_tick <= 16'd63;
      cfg_gap        <= 16'd16;
      cfg_gap_long   <= 16'd256;
      lookups        <= '0;
      conflicts      <= '0;
      repicks        <= '0;
      parity_errors  <= '0;
      map_forced     <= '0;
      max_latency    <= '0;
    end else begin
      lookups       <= count_up(lookups, lookups_event);
      conflicts     <= count_up(conflicts, conflicts_event);
      repicks       <= count_up(repicks, repicks_event);
      parity_errors <= count_up(parity_errors, parity_errors_event);
      map_forced    <= count_up(map_forced, {1'b0, map_forced_event});
      if (latency_larger > max_latency) begin
        max_latency <= latency_larger;
      end

      // A write clears a counter outright, and events of that cycle are lost
      if (top_write) begin
        case (top_index)
          INDEX_TIMER_TICK:    cfg_timer_tick <= request_data[15:0];
          INDEX_GAP:           cfg_gap        <= request_data[15:0];
          INDEX_GAP_LONG:      cfg_gap_long   <= request_data[15:0];
          INDEX_LOOKUPS:       lookups        <= '0;
          INDEX_CONFLICTS:     conflicts      <= '0;
          INDEX_REPICKS:       repicks        <= '0;
          INDEX_MAX_LATENCY:   max_latency    <= '0;
          INDEX_PARITY_ERRORS: parity_errors  <= '0;
          INDEX_MAP_FORCED:    map_forced     <= '0;
          default:             ;
        endcase
      end
    end
  end

  // Read selection
  always_comb begin
    case (top_index)
      INDEX_ID:            top_read_data = BLOCK_ID;
      INDEX_STATUS:        top_read_data = {31'd0, init_done};
      INDEX_TIMER_TICK:    top_read_data = {16'd0, cfg_timer_tick};
      INDEX_GAP:           top_read_data = {16'd0, cfg_gap};
      INDEX_GAP_LONG:      top_read_data = {16'd0, cfg_gap_long};
      INDEX_TIMER:         top_read_data = {16'd0, timer_now};
      INDEX_LOOKUPS:       top_read_data = lookups;
      INDEX_CONFLICTS:     top_read_data = conflicts;
      INDEX_REPICKS:       top_read_data = repicks;
      INDEX_MAX_LATENCY:   top_read_data = {24'd0, max_latency};
      INDEX_PARITY_ERRORS: top_read_data = parity_errors;
      INDEX_MAP_FORCED:    top_read_data = map_forced;
      default:             top_read_data = '0;
    endcase
  end

endmodule
