// ============================================================================
// lad_member_map.sv : duplicated member map with clear after reset
// ============================================================================

module lad_member_map (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        init_done,
  input  logic [1:0]  rd_en,
  input  logic [6:0]  rd_group0,
  input  logic [6:0]  rd_group1,
  output logic [63:0] rd_data0,
  output logic [63:0] rd_data1,
  input  logic        wr_en,
  input  logic [6:0]  wr_group,
  input  logic [63:0] wr_data
);

  logic [6:0]  clear_group;
  logic        write_any;
  logic [6:0]  write_group;
  logic [63:0] write_data;
  logic [6:0]  address0;
  logic [6:0]  address1;

  // Clear after reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_group <= '0;
      init_done   <= 1'b0;
    end else if (!init_done) begin
      clear_group <= clear_group + 7'd1;
      init_done   <= clear_group == 7'd127;
    end
  end

  // Port selection
  assign write_any   = wr_en || !init_done;
  assign write_group = init_done ? wr_group : clear_group;
  assign write_data  = init_done ? wr_data : 64'd0;
  assign address0    = write_any ? write_group : rd_group0;
  assign address1    = write_any ? write_group : rd_group1;

  // Copies
  lad_sram_128x64 u_copy0 (
    .clk   (core_clk),
    .ce    (write_any || rd_en[0]),
    .we    (write_any),
    .addr  (address0),
    .wdata (write_data),
    .rdata (rd_data0)
  );

  lad_sram_128x64 u_copy1 (
    .clk   (core_clk),
    .ce    (write_any || rd_en[1]),
    .we    (write_any),
    .addr  (address1),
    .wdata (write_data),
    .rdata (rd_data1)
  );

  // Caller rules
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(wr_en && rd_en != 2'b00));
      assert (!(wr_en && !init_done));
    end
  end

endmodule
