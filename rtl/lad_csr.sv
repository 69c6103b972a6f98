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
          if (port_hit) begin
            request_kind <= KIND_PORT;
          end else if (map_hit) begin
            request_kind <= KIND_COMMIT;
          end else begin
            request_kind <= KIND_TOP;
          end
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
  logic [15:0] top_write_select;
  logic [3:0]  top_index;
  logic [31:0] top_read_data;
  logic [2:0]  bus_port;
  logic        bus_write;

  // The request fields change only on CSR edges, and an access is always
  // taken at the core edge halfway through the CSR cycle that raised request.
  // The fields are therefore steady here and at the next core edge, which
  // applies a top register write. Everything needed later is copied, because
  // a CSR reset may clear the fields while the access goes on.
  assign take      = core == CORE_IDLE && request;
  assign top_index = request_address[5:2];
  assign core_busy = core != CORE_IDLE;
  assign core_done = core == CORE_DONE;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core             <= CORE_IDLE;
      top_write_select <= '0;
      response_data    <= '0;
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
      top_write_select <= '0;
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
                if (request_write) begin
                  top_write_select <= 16'd1 << top_index;
                end else begin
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

  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0][1:0]  counter_event;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       upper_full;
  logic [COUNTERS-1:0]       counter_clear;
  logic [1:0]                latency_valid;
  logic [15:0]               latency_cycles;
  logic [7:0]                latency0;
  logic [7:0]                latency1;
  logic [7:0]                latency_larger;
  logic [7:0]                max_latency;

  // Event inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counter_event  <= '0;
      latency_valid  <= '0;
      latency_cycles <= '0;
    end else begin
      counter_event  <= {{1'b0, ev_map_forced}, ev_parity_errors, ev_repicks, ev_conflicts, ev_lookups};
      latency_valid  <= lat_valid;
      latency_cycles <= lat_cycles;
    end
  end

  // Counters
  assign counter_clear = {
    top_write_select[INDEX_MAP_FORCED],
    top_write_select[INDEX_PARITY_ERRORS],
    top_write_select[INDEX_REPICKS],
    top_write_select[INDEX_CONFLICTS],
    top_write_select[INDEX_LOOKUPS]
  };

  // Each counter is split at bit 16 and keeps a flag for an all-ones upper
  // half, so that the saturation test waits only for the lower carry.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] lower_sum;

    assign lower_sum = {1'b0, counter[i][15:0]} + {15'd0, counter_event[i]};

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        counter[i]    <= '0;
        upper_full[i] <= 1'b0;
      end else if (counter_clear[i]) begin
        counter[i]    <= '0;
        upper_full[i] <= 1'b0;
      end else if (lower_sum[16] && upper_full[i]) begin
        counter[i]    <= 32'hFFFF_FFFF;
      end else if (lower_sum[16]) begin
        counter[i]    <= {counter[i][31:16] + 16'd1, lower_sum[15:0]};
        upper_full[i] <= counter[i][31:16] == 16'hFFFE;
      end else begin
        counter[i][15:0] <= lower_sum[15:0];
      end
    end
  end

  // Largest latency sample of the cycle
  assign latency0       = latency_valid[0] ? latency_cycles[7:0] : 8'd0;
  assign latency1       = latency_valid[1] ? latency_cycles[15:8] : 8'd0;
  assign latency_larger = (latency1 > latency0) ? latency1 : latency0;

  // Configuration and latency
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_timer_tick <= 16'd63;
      cfg_gap        <= 16'd16;
      cfg_gap_long   <= 16'd256;
      max_latency    <= '0;
    end else begin
      if (top_write_select[INDEX_MAX_LATENCY]) begin
        max_latency <= '0;
      end else if (latency_larger > max_latency) begin
        max_latency <= latency_larger;
      end
      if (top_write_select[INDEX_TIMER_TICK]) begin
        cfg_timer_tick <= request_data[15:0];
      end
      if (top_write_select[INDEX_GAP]) begin
        cfg_gap <= request_data[15:0];
      end
      if (top_write_select[INDEX_GAP_LONG]) begin
        cfg_gap_long <= request_data[15:0];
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
      INDEX_LOOKUPS:       top_read_data = counter[0];
      INDEX_CONFLICTS:     top_read_data = counter[1];
      INDEX_REPICKS:       top_read_data = counter[2];
      INDEX_MAX_LATENCY:   top_read_data = {24'd0, max_latency};
      INDEX_PARITY_ERRORS: top_read_data = counter[3];
      INDEX_MAP_FORCED:    top_read_data = counter[4];
      default:             top_read_data = '0;
    endcase
  end

endmodule
