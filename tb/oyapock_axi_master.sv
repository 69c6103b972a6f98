// ============================================================================
// oyapock_axi_master.sv : AXI4-Lite master for the block testbench
// ============================================================================

module oyapock_axi_master (
  input  logic        core_clk,
  input  logic        csr_phase,
  input  logic        csr_rst_n,

  output logic [15:0] axi_awaddr,
  output logic [2:0]  axi_awprot,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [15:0] axi_araddr,
  output logic [2:0]  axi_arprot,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  localparam int WAIT_LIMIT = 4000;

  initial begin
    axi_awaddr  = '0;
    axi_awprot  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_araddr  = '0;
    axi_arprot  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
  end

  int accesses = 0;
  int errors   = 0;
  bit busy     = 1'b0;

  // --------------------------------------------------------------------------
  // CSR cycle steps
  // --------------------------------------------------------------------------

  // The master moves on the falling core edge before each CSR edge, so the
  // slave sees stable inputs and its outputs are sampled between its edges.
  task automatic csr_step();
    do @(negedge core_clk); while (csr_phase !== 1'b1);
  endtask

  task automatic settle();
    #1ps;
  endtask

  task automatic drop_all();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    busy        = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------

  // With present_now set the caller stands on a CSR step already and the
  // request is offered in the coming CSR cycle. done stays 0 when a CSR
  // reset cut the access.
  task automatic write_full(input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit present_now,
                            output logic [1:0] response, output bit done);
    int waited;
    done     = 1'b0;
    response = 2'b11;
    busy     = 1'b1;
    if (!present_now) csr_step();
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_wvalid  = 1'b1;

    // Address and data
    waited = 0;
    forever begin
      settle();
      if (csr_rst_n !== 1'b1) begin
        drop_all();
        return;
      end
      if (axi_awready !== axi_wready) begin
        $error("axi: awready %b and wready %b differ at 0x%04h", axi_awready, axi_wready, address);
        errors++;
      end
      if (axi_awready === 1'b1 && axi_wready === 1'b1) break;
      waited++;
      if (waited > WAIT_LIMIT) begin
        $error("axi: write to 0x%04h not taken", address);
        errors++;
        drop_all();
        return;
      end
      csr_step();
    end
    csr_step();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;

    // Response
    waited = 0;
    forever begin
      settle();
      if (csr_rst_n !== 1'b1) begin
        drop_all();
        return;
      end
      if (axi_bvalid === 1'b1) break;
      waited++;
      if (waited > WAIT_LIMIT) begin
        $error("axi: no write response from 0x%04h", address);
        errors++;
        drop_all();
        return;
      end
      csr_step();
    end
    response = axi_bresp;
    csr_step();
    axi_bready = 1'b0;
    done       = 1'b1;
    busy       = 1'b0;
    accesses++;
  endtask

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  task automatic read_full(input logic [15:0] address, input bit present_now,
                           output logic [31:0] data, output logic [1:0] response,
                           output bit done);
    int waited;
    done     = 1'b0;
    data     = '0;
    response = 2'b11;
    busy     = 1'b1;
    if (!present_now) csr_step();
    axi_araddr  = address;
    axi_arvalid = 1'b1;

    // Address
    waited = 0;
    forever begin
      settle();
      if (csr_rst_n !== 1'b1) begin
        drop_all();
        return;
      end
      if (axi_arready === 1'b1) break;
      waited++;
      if (waited > WAIT_LIMIT) begin
        $error("axi: read of 0x%04h not taken", address);
        errors++;
        drop_all();
        return;
      end
      csr_step();
    end
    csr_step();
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;

    // Data
    waited = 0;
    forever begin
      settle();
      if (csr_rst_n !== 1'b1) begin
        drop_all();
        return;
      end
      if (axi_rvalid === 1'b1) break;
      waited++;
      if (waited > WAIT_LIMIT) begin
        $error("axi: no read data from 0x%04h", address);
        errors++;
        drop_all();
        return;
      end
      csr_step();
    end
    data     = axi_rdata;
    response = axi_rresp;
    csr_step();
    axi_rready = 1'b0;
    done       = 1'b1;
    busy       = 1'b0;
    accesses++;
  endtask

  // --------------------------------------------------------------------------
  // Checked accesses
  // --------------------------------------------------------------------------

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit         done;
    write_full(address, data, 4'hF, 1'b0, response, done);
    if (!done || response !== 2'b00) begin
      $error("axi: write 0x%08h to 0x%04h ended %s resp %b", data, address,
             done ? "with" : "without", response);
      errors++;
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         done;
    read_full(address, 1'b0, data, response, done);
    if (!done || response !== 2'b00) begin
      $error("axi: read of 0x%04h ended %s resp %b", address, done ? "with" : "without", response);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] value, input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask)) begin
      $error("axi: %s at 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, address,
             data, value, mask);
      errors++;
    end
  endtask

endmodule
