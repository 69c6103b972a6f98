// ============================================================================
// lad_decoder.sv : 64b/66b decode of rounds into 128-bit beats
// ============================================================================

module lad_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,

  input  logic         round_fire,
  input  logic [255:0] payload,
  input  logic [7:0]   header,
  input  logic         skip,
  output logic         round_ready,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [3:0]   beat_empty,
  output logic         beat_error,
  output logic         close_valid,
  output logic         close_error
);

  // --------------------------------------------------------------------------
  // Block classes
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    OTHER,
    DATA,
    START,
    TERMINATE
  } kind_t;

  typedef struct packed {
    kind_t       kind;
    logic [2:0]  count;
    logic [63:0] data;
  } item_t;

  typedef struct packed {
    logic         in_frame;
    logic         started;
    logic         pending;
    logic [63:0]  half;
  } state_t;

  typedef struct packed {
    logic         beat;
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   empty;
    logic         error;
    logic         close;
    logic         close_error;
  } output_t;

  typedef struct packed {
    state_t  state;
    output_t out;
  } step_t;

  function automatic item_t classify(input logic [1:0] sync, input logic [63:0] bits);
    item_t item;
    item.kind  = OTHER;
    item.count = '0;
    item.data  = bits;
    if (sync == 2'b10) begin
      item.kind = DATA;
    end else if (sync == 2'b01) begin
      item.kind = TERMINATE;
      case (bits[7:0])
        8'h78:   item.kind  = START;
        8'h87:   item.count = 3'd0;
        8'h99:   item.count = 3'd1;
        8'hAA:   item.count = 3'd2;
        8'hB4:   item.count = 3'd3;
        8'hCC:   item.count = 3'd4;
        8'hD2:   item.count = 3'd5;
        8'hE1:   item.count = 3'd6;
        8'hFF:   item.count = 3'd7;
        default: item.kind  = OTHER;
      endcase
      item.data = (bits >> 8) & ~(64'hFFFF_FFFF_FFFF_FFFF << (8 * item.count));
    end
    return item;
  endfunction

  // One block against the frame state
  function automatic step_t step(input state_t state, input item_t item);
    step_t result;
    result.state = state;
    result.out   = '0;
    case (item.kind)
      DATA: begin
        if (state.in_frame) begin
          if (state.pending) begin
            result.out.beat      = 1'b1;
            result.out.data      = {item.data, state.half};
            result.out.sop       = ~state.started;
            result.state.started = 1'b1;
            result.state.pending = 1'b0;
          end else begin
            result.state.half    = item.data;
            result.state.pending = 1'b1;
          end
        end
      end
      TERMINATE: begin
        if (state.in_frame) begin
          if (state.pending) begin
            result.out.beat  = 1'b1;
            result.out.data  = {item.data, state.half};
            result.out.sop   = ~state.started;
            result.out.eop   = 1'b1;
            result.out.empty = 4'd8 - 4'(item.count);
          end else if (item.count != 3'd0) begin
            result.out.beat  = 1'b1;
            result.out.data  = {64'd0, item.data};
            result.out.sop   = ~state.started;
            result.out.eop   = 1'b1;
            result.out.empty = 4'(5'd16 - 5'(item.count));
          end else begin
            result.out.close = state.started;
          end
          result.state.in_frame = 1'b0;
          result.state.started  = 1'b0;
          result.state.pending  = 1'b0;
        end
      end
      default: begin
        // A start or any other control block inside a frame ends it with
        // error, and a start then opens the next frame.
        if (state.in_frame) begin
          if (state.pending) begin
            result.out.beat  = 1'b1;
            result.out.data  = {64'd0, state.half};
            result.out.sop   = ~state.started;
            result.out.eop   = 1'b1;
            result.out.empty = 4'd8;
            result.out.error = 1'b1;
          end else begin
            result.out.close       = state.started;
            result.out.close_error = 1'b1;
          end
        end
        result.state.in_frame = (item.kind == START);
        result.state.started  = 1'b0;
        result.state.pending  = 1'b0;
      end
    endcase
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Round buffers
  // --------------------------------------------------------------------------

  item_t [3:0] buffer [2];
  logic  [1:0] buffer_valid;
  logic        write_select;
  logic        read_select;
  item_t [3:0] incoming;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      incoming[k] = classify(header[2*k +: 2], payload[64*k +: 64]);
      if (skip) begin
        incoming[k].kind = OTHER;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round_fire) begin
      buffer[write_select] <= incoming;
    end
  end

  assign round_ready = ~buffer_valid[write_select];

  // --------------------------------------------------------------------------
  // Two blocks a cycle
  // --------------------------------------------------------------------------

  state_t      state;
  logic [1:0]  position;
  item_t [3:0] current;
  logic        current_valid;
  item_t       first;
  item_t       second;
  logic        has_second;
  step_t       first_step;
  step_t       second_step;
  logic        take_second;
  logic        round_done;
  output_t     result;
  state_t      next_state;

  assign current       = buffer[read_select];
  assign current_valid = buffer_valid[read_select];
  assign first         = current[position];
  assign second        = current[position + 2'd1];
  assign has_second    = (position != 2'd3);
  assign first_step    = step(state, first);
  assign second_step   = step(first_step.state, second);

  // Two beats, or a close followed by anything, take two cycles.
  assign take_second = has_second
                     & ~(first_step.out.beat & second_step.out.beat)
                     & ~(first_step.out.close & (second_step.out.beat | second_step.out.close));

  assign round_done = current_valid & ((position == 2'd3) | ((position == 2'd2) & take_second));

  always_comb begin
    result     = first_step.out;
    next_state = first_step.state;
    if (take_second) begin
      next_state = second_step.state;
      if (first_step.out.beat) begin
        result.eop   = first_step.out.eop | second_step.out.close;
        result.error = first_step.out.error | second_step.out.close_error;
      end else if (!first_step.out.close) begin
        result = second_step.out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      buffer_valid <= '0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      position     <= '0;
    end else begin
      if (round_fire) begin
        write_select <= ~write_select;
      end
      for (int b = 0; b < 2; b++) begin
        if (round_fire && (write_select == 1'(b))) begin
          buffer_valid[b] <= 1'b1;
        end else if (round_done && (read_select == 1'(b))) begin
          buffer_valid[b] <= 1'b0;
        end
      end
      if (round_done) begin
        read_select <= ~read_select;
        position    <= '0;
      end else if (current_valid) begin
        position <= position + (take_second ? 2'd2 : 2'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state.in_frame <= 1'b0;
      state.started  <= 1'b0;
      state.pending  <= 1'b0;
    end else if (restart) begin
      state.in_frame <= 1'b0;
      state.started  <= 1'b0;
      state.pending  <= 1'b0;
    end else if (current_valid) begin
      state.in_frame <= next_state.in_frame;
      state.started  <= next_state.started;
      state.pending  <= next_state.pending;
    end
  end

  always_ff @(posedge clk) begin
    if (current_valid) begin
      state.half <= next_state.half;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // A realignment ends an open frame with error through a close.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      close_valid <= 1'b0;
      close_error <= 1'b0;
    end else if (restart) begin
      beat_valid  <= 1'b0;
      close_valid <= state.in_frame & state.started;
      close_error <= 1'b1;
    end else begin
      beat_valid  <= current_valid & result.beat;
      close_valid <= current_valid & result.close;
      close_error <= result.close_error;
    end
  end

  always_ff @(posedge clk) begin
    beat_data  <= result.data;
    beat_sop   <= result.sop;
    beat_eop   <= result.eop;
    beat_empty <= result.empty;
    beat_error <= result.error;
  end

endmodule
