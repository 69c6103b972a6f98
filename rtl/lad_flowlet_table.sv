// ============================================================================
// lad_flowlet_table.sv : flowlet banks, write-back queues, bypass and scrub
// ============================================================================

module lad_flowlet_table (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  output logic             init_done,
  input  logic [15:0]      gap,
  input  logic [15:0]      gap_long,
  input  logic [15:0]      now,

  // reads given in cycle 2
  input  logic [1:0]       lane_grant,
  input  logic [1:0][11:0] lane_flow_hash,
  output logic             scrub_valid,
  output logic [10:0]      scrub_index,
  input  logic             scrub_grant,
  output logic [7:0]       bank_blocked,

  // read data in cycle 3
  output logic [1:0][57:0] read_word,

  // engine stage 5 and write-back in cycle 6
  input  logic [1:0]       late_valid,
  input  logic [1:0][10:0] late_index,
  // Not read, because a write-back always follows its late valid by a cycle.
  input  logic [1:0]       wb_valid,
  input  logic [1:0][10:0] wb_index,
  input  logic [1:0][63:0] wb_data
);

  // Readers and writers are lane 0, lane 1 and the scrub, in that order. A
  // word is kept as its two 29-bit entries, because bits 31:29 of an entry are
  // always 0.
  localparam int READERS = 3;

  logic [READERS-1:0]       reader_given;
  logic [READERS-1:0][10:0] reader_index;
  logic [READERS-1:0][10:0] writer_index;
  logic [READERS-1:0][57:0] writer_data;
  logic [READERS-1:0]       writer_late;
  logic [READERS-1:0][10:0] writer_late_index;

  logic             scrub_late;
  logic [10:0]      scrub_late_index;
  logic [10:0]      scrub_wb_index;
  logic [57:0]      scrub_wb_data;

  assign reader_given         = {scrub_grant, lane_grant};
  assign reader_index[0]      = lane_flow_hash[0][10:0];
  assign reader_index[1]      = lane_flow_hash[1][10:0];
  assign reader_index[2]      = scrub_index;
  assign writer_index[0]      = wb_index[0];
  assign writer_index[1]      = wb_index[1];
  assign writer_index[2]      = scrub_wb_index;
  assign writer_data[0]       = {wb_data[0][60:32], wb_data[0][28:0]};
  assign writer_data[1]       = {wb_data[1][60:32], wb_data[1][28:0]};
  assign writer_data[2]       = scrub_wb_data;
  assign writer_late          = {scrub_late, late_valid};
  assign writer_late_index[0] = late_index[0];
  assign writer_late_index[1] = late_index[1];
  assign writer_late_index[2] = scrub_late_index;

  // ==========================================================================
  // Initialization
  // ==========================================================================

  logic [7:0] init_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_word <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_word <= init_word + 8'd1;
      init_done <= init_word == 8'd255;
    end
  end

  // ==========================================================================
  // Address checks shared by the banks, cycle 2
  // ==========================================================================

  // A reader reads one bank, so its word matches a writer's whole index, and
  // a bank's bypass select then takes these by the grant.
  logic [READERS-1:0]              late_match;
  logic [READERS-1:0][READERS-1:0] push_match;
  logic [READERS-1:0]              push_zero;

  always_comb begin
    for (int reader = 0; reader < READERS; reader++) begin
      late_match[reader] = 1'b0;
      for (int writer = 0; writer < READERS; writer++) begin
        if (writer_late[writer] & (writer_late_index[writer] == reader_index[reader])) late_match[reader] = 1'b1;
        push_match[reader][writer] = writer_index[writer][10:3] == reader_index[reader][10:3];
      end
    end
    for (int writer = 0; writer < READERS; writer++) begin
      push_zero[writer] = writer_index[writer][10:3] == 8'd0;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_address;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;
  logic [7:0][57:0] bank_out;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    logic [READERS-1:0] reading;
    logic               read;
    logic [7:0]         read_word_address;

    always_comb begin
      read_word_address = '0;
      for (int reader = 0; reader < READERS; reader++) begin
        reading[reader] = reader_given[reader] & (reader_index[reader][2:0] == 3'(bank));
        if (reading[reader]) read_word_address = reader_index[reader][10:3];
      end
    end

    assign read = |reading;

    // ------------------------------------------------------------------------
    // Write-back queue
    // ------------------------------------------------------------------------

    // Every write-back goes through the queue, and its head is written in a
    // cycle without a read. A grant reserves its place, so a bank counts as
    // full when its queued and promised write-backs reach four.
    logic [READERS-1:0] pushing;
    logic               push;
    logic               pop;
    logic [7:0]         push_address;
    logic [57:0]        push_data;
    logic [2:0]         queued;
    logic [2:0]         reserved;
    logic [2:0]         reserved_next;
    logic [1:0]         head;
    logic [1:0]         tail;
    logic [7:0]         slot_address [4];
    logic [57:0]        slot_data    [4];
    logic [3:0]         slot_valid;

    // Each write-back is the late writer of the cycle before with the same
    // index, so the bank match is registered a cycle ahead.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        pushing <= '0;
      end else begin
        for (int writer = 0; writer < READERS; writer++) begin
          pushing[writer] <= writer_late[writer] & (writer_late_index[writer][2:0] == 3'(bank));
        end
      end
    end

    always_comb begin
      push_address = '0;
      push_data    = '0;
      for (int writer = 0; writer < READERS; writer++) begin
        if (pushing[writer]) begin
          push_address = writer_index[writer][10:3];
          push_data    = writer_data[writer];
        end
      end
    end

    assign push = |pushing;
    assign pop  = init_done & ~read & (queued != 3'd0);

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic        load;
      logic        slot_clk;
      logic [1:0]  age;
      logic [7:0]  stored_address;
      logic [57:0] stored_data;

      assign load            = push & (tail == 2'(slot));
      assign age              = 2'(slot) - head;
      assign slot_valid[slot] = {1'b0, age} < queued;

      // Slots are clocked only when loaded, which saves a hold mux on every
      // bit. The gate is opened during reset so that the reset takes effect.
      lad_clock_gate u_gate (
        .clk     (core_clk),
        .en      (load | ~core_rst_n),
        .test_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (!core_rst_n) begin
          stored_address <= '0;
          stored_data    <= '0;
        end else begin
          stored_address <= push_address;
          stored_data    <= push_data;
        end
      end

      assign slot_address[slot] = stored_address;
      assign slot_data[slot]    = stored_data;
    end

    assign reserved_next = reserved + {2'd0, read} - {2'd0, pop};

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        queued              <= '0;
        head                <= '0;
        tail                <= '0;
        reserved            <= '0;
        bank_blocked[bank]  <= 1'b0;
      end else begin
        queued             <= queued + {2'd0, push} - {2'd0, pop};
        head               <= head + {1'b0, pop};
        tail               <= tail + {1'b0, push};
        reserved           <= reserved_next;
        bank_blocked[bank] <= reserved_next >= 3'd4;
      end
    end

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    assign bank_ce[bank]      = read | pop | ~init_done;
    assign bank_we[bank]      = ~read & (pop | ~init_done);
    assign bank_address[bank] = read ? read_word_address : (init_done ? slot_address[head] : init_word);
    assign bank_wdata[bank]   = init_done ? {3'd0, slot_data[head][57:29], 3'd0, slot_data[head][28:0]} : 64'd0;

    // ------------------------------------------------------------------------
    // Bypass select, cycle 2
    // ------------------------------------------------------------------------

    // The newest data of the word read in this cycle is, in order: the
    // write-back formed in the next cycle (a lookup three cycles older), the
    // write-back pushed now, and the newest queued copy. The select is set
    // here and applied to the data in cycle 3. No slot is popped in between,
    // because the bank is read now. It is found for each reader and for no
    // read (address 0) in parallel, and the grant picks one of them.
    logic [READERS:0]      pick;
    logic [READERS:0][7:0] candidate_address;
    logic [READERS:0]      candidate_push;
    logic [READERS:0]      candidate_hit;
    logic [READERS:0][1:0] candidate_slot;
    logic [READERS-1:0]    last_push;
    logic                  read_late_next;
    logic                  read_queue_next;
    logic [1:0]            read_slot_next;
    logic                  read_late;
    logic                  read_queue;
    logic [1:0]            read_slot;

    assign pick[2] = reading[2];
    assign pick[1] = reading[1] & ~reading[2];
    assign pick[0] = reading[0] & ~reading[1] & ~reading[2];
    assign pick[3] = ~read;

    assign last_push[2] = pushing[2];
    assign last_push[1] = pushing[1] & ~pushing[2];
    assign last_push[0] = pushing[0] & ~pushing[1] & ~pushing[2];

    always_comb begin
      for (int candidate = 0; candidate < READERS; candidate++) begin
        candidate_address[candidate] = reader_index[candidate][10:3];
        candidate_push[candidate]    = |(last_push & push_match[candidate]);
      end
      candidate_address[READERS] = '0;
      candidate_push[READERS]    = |(last_push & push_zero);

      for (int candidate = 0; candidate <= READERS; candidate++) begin
        candidate_hit[candidate]  = 1'b0;
        candidate_slot[candidate] = head;
        for (int age = 0; age < 4; age++) begin
          if (slot_valid[2'(head + 2'(age))] & (slot_address[2'(head + 2'(age))] == candidate_address[candidate])) begin
            candidate_hit[candidate]  = 1'b1;
            candidate_slot[candidate] = 2'(head + 2'(age));
          end
        end
        if (candidate_push[candidate]) begin
          candidate_hit[candidate]  = 1'b1;
          candidate_slot[candidate] = tail;
        end
      end

      read_late_next  = |(pick[READERS-1:0] & late_match);
      read_queue_next = |(pick[READERS-1:0] & candidate_hit[READERS-1:0]);
      read_slot_next  = '0;
      for (int candidate = 0; candidate <= READERS; candidate++) begin
        if (pick[candidate]) read_slot_next = read_slot_next | candidate_slot[candidate];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        read_late  <= 1'b0;
        read_queue <= 1'b0;
        read_slot  <= '0;
      end else begin
        read_late  <= read_late_next;
        read_queue <= read_queue_next;
        read_slot  <= read_slot_next;
      end
    end

    // ------------------------------------------------------------------------
    // Read data, cycle 3
    // ------------------------------------------------------------------------

    logic [57:0] held_data;

    assign held_data      = read_late ? push_data : slot_data[read_slot];
    assign bank_out[bank] = (read_late | read_queue) ? held_data : {bank_rdata[bank][60:32], bank_rdata[bank][28:0]};

  end

  lad_sram_256x64 u_bank0 (.clk(core_clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_address[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]));
  lad_sram_256x64 u_bank1 (.clk(core_clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_address[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]));
  lad_sram_256x64 u_bank2 (.clk(core_clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_address[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]));
  lad_sram_256x64 u_bank3 (.clk(core_clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_address[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]));
  lad_sram_256x64 u_bank4 (.clk(core_clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_address[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]));
  lad_sram_256x64 u_bank5 (.clk(core_clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_address[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]));
  lad_sram_256x64 u_bank6 (.clk(core_clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_address[6]), .wdata(bank_wdata[6]), .rdata(bank_rdata[6]));
  lad_sram_256x64 u_bank7 (.clk(core_clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_address[7]), .wdata(bank_wdata[7]), .rdata(bank_rdata[7]));

  // ==========================================================================
  // Read data to the readers
  // ==========================================================================

  logic [READERS-1:0][2:0] reader_bank;
  logic [57:0]             scrub_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reader_bank <= '0;
    end else begin
      for (int reader = 0; reader < READERS; reader++) begin
        reader_bank[reader] <= reader_index[reader][2:0];
      end
    end
  end

  assign read_word[0] = bank_out[reader_bank[0]];
  assign read_word[1] = bank_out[reader_bank[1]];
  assign scrub_word   = bank_out[reader_bank[2]];

  // ==========================================================================
  // Scrub
  // ==========================================================================

  logic [3:0]  scrub_tick;
  logic        scrub_read;
  logic [10:0] scrub_read_index;
  logic        scrub_check;
  logic [10:0] scrub_check_index;
  logic [57:0] scrub_check_data;
  logic [1:0]  scrub_check_expired;
  logic [57:0] scrub_late_entry;
  logic [1:0]  scrub_late_expired;
  logic [57:0] scrub_written;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scrub_tick  <= '0;
      scrub_valid <= 1'b0;
      scrub_index <= '0;
    end else if (init_done) begin
      scrub_tick  <= scrub_tick + 4'd1;
      scrub_valid <= (scrub_valid & ~scrub_grant) | (scrub_tick == 4'd15);
      if (scrub_grant) scrub_index <= scrub_index + 11'd1;
    end
  end

  // An entry is cleared when it is valid, passes its parity check and is
  // older than its gap. The check stage compares and the late stage clears,
  // which flips the parity bit with the valid bit. The word is written back
  // in the same cycle as before.
  for (genvar half = 0; half < 2; half++) begin : g_expire
    logic [28:0] entry;
    logic [15:0] age;
    logic        over_gap;
    logic        over_long;
    logic [28:0] late_entry;

    assign entry     = scrub_check_data[29*half +: 29];
    assign age       = now - entry[18:3];
    assign over_gap  = age > gap;
    assign over_long = age > gap_long;
    assign scrub_check_expired[half] = entry[26] & ~(^entry) & (entry[27] ? over_long : over_gap);

    assign late_entry = scrub_late_entry[29*half +: 29];
    assign scrub_written[29*half +: 29] = scrub_late_expired[half]
                                        ? {~late_entry[28], late_entry[27], 1'b0, late_entry[25:0]}
                                        : late_entry;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scrub_read         <= 1'b0;
      scrub_read_index   <= '0;
      scrub_check        <= 1'b0;
      scrub_check_index  <= '0;
      scrub_check_data   <= '0;
      scrub_late         <= 1'b0;
      scrub_late_index   <= '0;
      scrub_late_entry   <= '0;
      scrub_late_expired <= '0;
      scrub_wb_index     <= '0;
      scrub_wb_data      <= '0;
    end else begin
      scrub_read         <= scrub_grant;
      scrub_read_index   <= scrub_index;
      scrub_check        <= scrub_read;
      scrub_check_index  <= scrub_read_index;
      scrub_check_data   <= scrub_word;
      scrub_late         <= scrub_check;
      scrub_late_index   <= scrub_check_index;
      scrub_late_entry   <= scrub_check_data;
      scrub_late_expired <= scrub_check_expired;
      scrub_wb_index     <= scrub_late_index;
      scrub_wb_data      <= scrub_written;
    end
  end

endmodule
