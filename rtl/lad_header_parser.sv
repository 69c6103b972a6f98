// ============================================================================
// lad_header_parser.sv : flow key from the first 64 frame bytes
// ============================================================================

module lad_header_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [6:0]   default_group,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [3:0]   beat_tag,

  output logic         key_valid,
  output logic [319:0] key,
  output logic [6:0]   group,
  output logic [3:0]   tag
);

  // --------------------------------------------------------------------------
  // Header capture
  // --------------------------------------------------------------------------

  logic [3:0][127:0] header;
  logic [1:0]        beat_index;
  logic              collecting;
  logic              parse_start;
  logic [3:0]        frame_tag;
  logic [3:0]        slot_load;

  // A start clears the later slots, so bytes past a short frame read 0.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_load[s] = beat_valid & (beat_sop | (collecting & (beat_index == 2'(s))));
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_clk;

    lad_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_load[s]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [127:0] held;

    always_ff @(posedge slot_clk) begin
      held <= (beat_sop && s != 0) ? 128'd0 : beat_data;
    end

    assign header[s] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting  <= 1'b0;
      beat_index  <= '0;
      parse_start <= 1'b0;
    end else begin
      parse_start <= 1'b0;
      if (beat_valid) begin
        if (beat_sop) begin
          collecting  <= ~beat_eop;
          beat_index  <= 2'd1;
          parse_start <= beat_eop;
        end else if (collecting) begin
          beat_index <= beat_index + 1'b1;
          if (beat_eop || beat_index == 2'd3) begin
            collecting  <= 1'b0;
            parse_start <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_sop) begin
      frame_tag <= beat_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: tags, EtherType and the layer-3 window
  // --------------------------------------------------------------------------

  localparam int WINDOW_BYTES = 50;

  function automatic logic is_tpid(input logic [15:0] value);
    return (value == 16'h8100) | (value == 16'h88A8) | (value == 16'h9100);
  endfunction

  logic [511:0]              bytes;
  logic                      outer_tag;
  logic                      inner_tag;
  logic [1:0]                tag_count;
  logic [15:0]               ether_type_now;
  logic [8*WINDOW_BYTES-1:0] window_now;
  logic [463:0]              beyond_mac;

  logic                      stage1_valid;
  logic [1:0]                stage1_tags;
  logic [15:0]               stage1_type;
  logic [95:0]               stage1_macs;
  logic [6:0]                stage1_group;
  logic [3:0]                stage1_tag;
  logic [8*WINDOW_BYTES-1:0] stage1_window;

  assign bytes     = header;
  assign beyond_mac = {64'd0, bytes[511:112]};
  assign outer_tag = is_tpid({bytes[12*8 +: 8], bytes[13*8 +: 8]});
  assign inner_tag = outer_tag & is_tpid({bytes[16*8 +: 8], bytes[17*8 +: 8]});
  assign tag_count = {inner_tag, outer_tag & ~inner_tag};

  always_comb begin
    case (tag_count)
      2'd1:    begin
        ether_type_now = {bytes[16*8 +: 8], bytes[17*8 +: 8]};
        window_now     = beyond_mac[4*8 +: 8*WINDOW_BYTES];
      end
      2'd2:    begin
        ether_type_now = {bytes[20*8 +: 8], bytes[21*8 +: 8]};
        window_now     = beyond_mac[8*8 +: 8*WINDOW_BYTES];
      end
      default: begin
        ether_type_now = {bytes[12*8 +: 8], bytes[13*8 +: 8]};
        window_now     = beyond_mac[0 +: 8*WINDOW_BYTES];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= parse_start;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_start) begin
      stage1_tags   <= tag_count;
      stage1_type   <= ether_type_now;
      stage1_macs   <= bytes[95:0];
      stage1_group  <= outer_tag ? bytes[15*8 +: 7] : default_group;
      stage1_tag    <= frame_tag;
      stage1_window <= window_now;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: flow key
  // --------------------------------------------------------------------------

  logic [7:0]   flags_byte;
  logic         ipv4;
  logic         ipv6;
  logic [3:0]   header_words;
  logic [7:0]   protocol;
  logic         fragment;
  logic         ipv4_ports_inside;
  logic [31:0]  ipv4_ports;
  logic         ipv4_ports_used;
  logic         ipv6_ports_used;
  logic [319:0] key_now;

  assign ipv4 = (stage1_type == 16'h0800);
  assign ipv6 = (stage1_type == 16'h86DD);

  assign flags_byte        = stage1_window[6*8 +: 8];
  assign header_words      = stage1_window[3:0];
  assign protocol          = ipv6 ? flags_byte : stage1_window[9*8 +: 8];
  assign fragment          = flags_byte[5] | (flags_byte[4:0] != 5'd0) | (stage1_window[7*8 +: 8] != 8'd0);
  assign ipv4_ports_inside = ({1'b0, header_words} + {3'b000, stage1_tags}) <= 5'd11;
  assign ipv4_ports        = stage1_window[32*header_words +: 32];
  assign ipv4_ports_used   = ((protocol == 8'd6) | (protocol == 8'd17)) & ~fragment & ipv4_ports_inside;
  assign ipv6_ports_used   = ((protocol == 8'd6) | (protocol == 8'd17)) & (stage1_tags != 2'd2);

  // Key byte k sits in key bits 8k+7 to 8k.
  always_comb begin
    key_now = '0;
    if (ipv4) begin
      key_now[0*8 +: 8]  = 8'd4;
      key_now[1*8 +: 8]  = protocol;
      key_now[14*8 +: 32] = stage1_window[12*8 +: 32];
      key_now[30*8 +: 32] = stage1_window[16*8 +: 32];
      if (ipv4_ports_used) begin
        key_now[34*8 +: 32] = ipv4_ports;
      end
    end else if (ipv6) begin
      key_now[0*8 +: 8]   = 8'd6;
      key_now[1*8 +: 8]   = protocol;
      key_now[2*8 +: 128] = stage1_window[8*8 +: 128];
      key_now[18*8 +: 128] = stage1_window[24*8 +: 128];
      if (ipv6_ports_used) begin
        key_now[34*8 +: 32] = stage1_window[40*8 +: 32];
      end
    end else begin
      key_now[2*8 +: 96] = stage1_macs;
      key_now[14*8 +: 8] = stage1_type[15:8];
      key_now[15*8 +: 8] = stage1_type[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      key   <= key_now;
      group <= stage1_group;
      tag   <= stage1_tag;
    end
  end

endmodule
