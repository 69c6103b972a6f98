// ============================================================================
// lad_port_regs.sv : port configuration, status and counters
// ============================================================================

module lad_port_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [6:0]  default_group,
  output logic [15:0] am_interval,

  input  logic [3:0]  block_locked,
  input  logic [3:0]  marker_locked,
  input  logic        aligned,
  input  logic        sp_restart,
  input  logic [4:0]  credit_count,
  input  logic [7:0]  lane_map,

  input  logic        frame_done,
  input  logic        error_frame,
  input  logic        spill_sent,
  input  logic        spill_drop,
  input  logic        realign,
  input  logic        hold_overflow,
  input  logic        credit_error
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0] CTRL           = 6'h00;
  localparam logic [5:0] AM_INTERVAL    = 6'h01;
  localparam logic [5:0] STATUS         = 6'h02;
  localparam logic [5:0] LANE_MAP       = 6'h03;
  localparam logic [5:0] FRAMES         = 6'h04;
  localparam logic [5:0] ERROR_FRAMES   = 6'h05;
  localparam logic [5:0] SPILLS         = 6'h06;
  localparam logic [5:0] SPILL_DROPS    = 6'h07;
  localparam logic [5:0] REALIGNS       = 6'h08;
  localparam logic [5:0] HOLD_OVERFLOWS = 6'h09;
  localparam logic [5:0] CREDIT_ERRORS  = 6'h0A;

  localparam int         COUNTERS       = 7;
  localparam logic [15:0] AM_RESET      = 16'd16384;
  localparam logic [15:0] AM_MINIMUM    = 16'd16;

  // --------------------------------------------------------------------------
  // Access pipeline
  // --------------------------------------------------------------------------

  logic        access;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [15:0] access_data;
  logic        write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access  <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      access  <= reg_valid;
      reg_ack <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_data  <= reg_wdata[15:0];
    end
  end

  assign write_done = access & access_write;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [15:0] interval_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      default_group    <= '0;
      interval_written <= AM_RESET;
    end else if (write_done) begin
      if (access_addr == CTRL) begin
        default_group <= access_data[6:0];
      end
      if (access_addr == AM_INTERVAL) begin
        interval_written <= access_data[15:0];
      end
    end
  end

  assign am_interval = (interval_written < AM_MINIMUM) ? AM_MINIMUM : interval_written;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Events are registered before they are counted, because eg_ready and
  // sp_credit arrive late in the cycle. A write clears the counter, and an
  // event registered in the same cycle is counted after the clear.
  logic [COUNTERS-1:0]       event_in;
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_in <= '0;
      counter  <= '0;
    end else begin
      event_in <= {credit_error, hold_overflow, realign, spill_drop, spill_sent, error_frame, frame_done};

      for (int c = 0; c < COUNTERS; c++) begin
        if (write_done && access_addr == FRAMES + 6'(c)) begin
          counter[c] <= 32'(event_in[c]);
        end else if (event_in[c] && counter[c] != 32'hFFFF_FFFF) begin
          counter[c] <= counter[c] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      CTRL:           read_value = {25'd0, default_group};
      AM_INTERVAL:    read_value = {16'd0, interval_written};
      STATUS:         read_value = {17'd0, credit_count, sp_restart, aligned, marker_locked, block_locked};
      LANE_MAP:       read_value = {24'd0, lane_map};
      FRAMES,
      ERROR_FRAMES,
      SPILLS,
      SPILL_DROPS,
      REALIGNS,
      HOLD_OVERFLOWS,
      CREDIT_ERRORS:  read_value = counter[access_addr - FRAMES];
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= (access && !access_write) ? read_value : 32'd0;
    end
  end

endmodule
