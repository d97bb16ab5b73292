// Input order check and buffers

module ccf_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [3:0]   beat_chain,
  input  logic [1:0]   beat_gain,
  input  logic         beat_slot,

  input  logic [7:0]   ib_rd_en,
  input  logic [7:0]   ib_rd_addr,
  input  logic [1:0]   ib_busy,
  output logic [511:0] ib_rdata,

  input  logic         bank_select,
  input  logic         drain_done,
  input  logic         clear_error,

  output logic         round_written,
  output logic [1:0]   round_index,
  output logic         round_first,
  output logic         row0_valid,
  output logic [3:0]   row0_chain,
  output logic [1:0]   row0_round,
  output logic [1:0]   row0_gain,
  output logic         row0_slot,
  output logic         row0_tag,
  output logic         slot_beat,
  output logic         stream_beat,
  output logic         resync,
  output logic [1:0]   write_round,
  output logic         synced,
  output logic         order_error,
  output logic         clear_first,
  output logic         input_hold
);

  localparam int HOLD_WAIT_LIMIT = 4;

  // Error clear
  logic        clear_seen;

  // Stream position
  logic [3:0]  expect_chain;
  logic [4:0]  expect_row;
  logic        first_round;
  logic        error_hold;
  logic        round_start_beat;
  logic        round_last_beat;
  logic        chain_mismatch;
  logic        slot_misplaced;
  logic        order_fault;
  logic        stream_start;
  logic        take;
  logic        guard_hold;
  logic        chain_load;
  logic        chain_clk;
  logic        row_load;
  logic        row_clk;

  // Write register and hold register
  logic        write_valid;
  logic [2:0]  write_macro;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        write_last;
  logic [1:0]  write_index;
  logic        write_first;
  logic        write_clk;
  logic        hold_valid;
  logic [2:0]  hold_macro;
  logic [7:0]  hold_addr;
  logic [63:0] hold_data;
  logic        hold_last;
  logic [1:0]  hold_index;
  logic        hold_first;
  logic [2:0]  hold_wait;
  logic        hold_behind;
  logic        hold_clk;
  logic        hold_go;
  logic        write_same;
  logic        write_go;
  logic        write_to_hold;
  logic        hold_load;
  logic        hold_overflow;

  // Buffer ports
  logic [7:0]  hold_here;
  logic [7:0]  write_here;
  logic [7:0]  buffer_ce;
  logic [7:0]  buffer_we;
  logic [7:0]  buffer_addr [8];
  logic [63:0] buffer_wdata [8];
  logic [63:0] buffer_rdata [8];

  // Check the chain order
  assign round_start_beat = (expect_chain == 4'd0) & (expect_row == 5'd0);
  assign round_last_beat = (expect_chain == 4'd15) & (expect_row == 5'd31);
  assign chain_mismatch = beat_chain != expect_chain;
  assign slot_misplaced = beat_slot & ~round_start_beat;
  assign order_fault = beat_valid & synced & (chain_mismatch | slot_misplaced);
  assign stream_start = beat_valid & ~synced & beat_slot & (beat_chain == 4'd0);
  assign take = (beat_valid & synced & ~chain_mismatch & ~slot_misplaced) | stream_start;

  // Step the stream position
  assign chain_load = rst | order_fault | take;

  ccf_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_load),
    .test_enable (scan_en),
    .gclk        (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (rst) begin
      synced <= 1'b0;
      expect_chain <= '0;
    end
    else if (order_fault) begin
      synced <= 1'b0;
      expect_chain <= '0;
    end
    else begin
      synced <= 1'b1;
      expect_chain <= expect_chain + 4'd1;
    end
  end

  // Step the row
  assign row_load = rst | order_fault | (take & (expect_chain == 4'd15));

  ccf_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst)
      expect_row <= '0;
    else if (order_fault)
      expect_row <= '0;
    else
      expect_row <= expect_row + 5'd1;
  end

  // Step the round
  // A resynchronization keeps the round number, so the new stream reuses the slot of the discarded round
  // and the rounds still waiting to be read keep their place.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_round <= '0;
      first_round <= 1'b1;
    end
    else if (order_fault) begin
      first_round <= 1'b1;
    end
    else if (take & round_last_beat) begin
      write_round <= write_round + 2'd1;
      first_round <= 1'b0;
    end
  end

  // Take the clear once
  // The clear comes from cfg_clk and is high for two core cycles, so only its first cycle acts. Otherwise an error in the first cycle would be cleared in the second.
  always_ff @(posedge clk) begin
    if (rst)
      clear_seen <= 1'b0;
    else
      clear_seen <= clear_error;
  end

  assign clear_first = clear_error & ~clear_seen;

  // Keep the error flags
  // An error in the cycle of a clear wins, and input stays closed until the output has delivered its owed beats.
  always_ff @(posedge clk) begin
    if (rst) begin
      order_error <= 1'b0;
      error_hold <= 1'b0;
    end
    else begin
      if (order_fault)
        order_error <= 1'b1;
      else if (clear_first)
        order_error <= 1'b0;
      if (order_fault)
        error_hold <= 1'b1;
      else if (drain_done)
        error_hold <= 1'b0;
    end
  end

  // Close the input before a round would start on an unread buffer set
  // The position lags the port by the beat in the port register and the one that may be taken at the
  // coming edge, so the guard acts two beats before the end of the round.
  assign guard_hold = ((({expect_row, expect_chain}) >= 9'd510) & ib_busy[~write_round[0]]) | (round_start_beat & ib_busy[write_round[0]]);
  assign input_hold = order_fault | error_hold | guard_hold;

  // Report the stream events
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_beat <= 1'b0;
      resync <= 1'b0;
      row0_valid <= 1'b0;
    end
    else begin
      stream_beat <= take;
      resync <= order_fault;
      row0_valid <= take & (expect_row == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    row0_chain <= expect_chain;
    row0_round <= write_round;
    row0_gain <= beat_gain;
    row0_slot <= beat_slot;
  end

  // The bank flips at the edge that ends the slot start beat's cycle, so the live bank select is the
  // block's tag in the cycle of row0_valid.
  assign slot_beat = take & beat_slot;
  assign row0_tag = bank_select;

  // Load the write register
  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= take;
  end

  ccf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_macro <= {write_round[0], expect_chain[1:0]};
    write_addr <= {expect_chain[3:2], write_round[1], expect_row};
    write_data <= beat_data;
    write_last <= round_last_beat;
    write_index <= write_round;
    write_first <= first_round;
  end

  // Arbitrate the writes against the history reads
  // A read always goes first. A held write goes as soon as its buffer is free, and a new write to the
  // same buffer then takes its place in the hold register.
  assign hold_go = hold_valid & ~ib_rd_en[hold_macro];
  assign write_same = hold_valid & (hold_macro == write_macro);
  assign write_go = write_valid & ~ib_rd_en[write_macro] & ~write_same;
  assign write_to_hold = write_valid & ~write_go;

  // A new write can meet a write that still waits only when the waiting one belongs to a round that a
  // resynchronization has discarded, so the new write takes its place in the hold register.
  assign hold_load = write_to_hold;
  assign hold_overflow = write_to_hold & hold_valid & ~hold_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_wait <= '0;
      hold_behind <= 1'b0;
    end
    else if (hold_go | ~hold_valid) begin
      hold_valid <= write_to_hold;
      hold_wait <= 3'd1;
      hold_behind <= write_same;
    end
    else begin
      hold_wait <= hold_wait + 3'd1;
    end
  end

  ccf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_macro <= write_macro;
    hold_addr <= write_addr;
    hold_data <= write_data;
    hold_last <= write_last;
    hold_index <= write_index;
    hold_first <= write_first;
  end

  // Report the round once its last beat is in the buffer
  always_ff @(posedge clk) begin
    if (rst)
      round_written <= 1'b0;
    else
      round_written <= (hold_go & hold_last) | (write_go & write_last);
  end

  always_ff @(posedge clk) begin
    round_index <= (hold_go & hold_last) ? hold_index : write_index;
    round_first <= (hold_go & hold_last) ? hold_first : write_first;
  end

  // Drive the buffer ports
  always_comb begin
    for (int buffer = 0; buffer < 8; buffer++) begin
      hold_here[buffer] = hold_valid & (hold_macro == 3'(buffer));
      write_here[buffer] = write_valid & (write_macro == 3'(buffer));
      buffer_we[buffer] = ~ib_rd_en[buffer] & (hold_here[buffer] | write_here[buffer]);
      buffer_ce[buffer] = ib_rd_en[buffer] | buffer_we[buffer];
      if (ib_rd_en[buffer])
        buffer_addr[buffer] = ib_rd_addr;
      else if (hold_here[buffer])
        buffer_addr[buffer] = hold_addr;
      else
        buffer_addr[buffer] = write_addr;
      buffer_wdata[buffer] = hold_here[buffer] ? hold_data : write_data;
    end
  end

  ccf_sram_256x64 u_ib0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_addr[0]),
    .wdata (buffer_wdata[0]),
    .rdata (buffer_rdata[0])
  );

  ccf_sram_256x64 u_ib1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_addr[1]),
    .wdata (buffer_wdata[1]),
    .rdata (buffer_rdata[1])
  );

  ccf_sram_256x64 u_ib2 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[2]),
    .we    (buffer_we[2]),
    .addr  (buffer_addr[2]),
    .wdata (buffer_wdata[2]),
    .rdata (buffer_rdata[2])
  );

  ccf_sram_256x64 u_ib3 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[3]),
    .we    (buffer_we[3]),
    .addr  (buffer_addr[3]),
    .wdata (buffer_wdata[3]),
    .rdata (buffer_rdata[3])
  );

  ccf_sram_256x64 u_ib4 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[4]),
    .we    (buffer_we[4]),
    .addr  (buffer_addr[4]),
    .wdata (buffer_wdata[4]),
    .rdata (buffer_rdata[4])
  );

  ccf_sram_256x64 u_ib5 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[5]),
    .we    (buffer_we[5]),
    .addr  (buffer_addr[5]),
    .wdata (buffer_wdata[5]),
    .rdata (buffer_rdata[5])
  );

  ccf_sram_256x64 u_ib6 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[6]),
    .we    (buffer_we[6]),
    .addr  (buffer_addr[6]),
    .wdata (buffer_wdata[6]),
    .rdata (buffer_rdata[6])
  );

  ccf_sram_256x64 u_ib7 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[7]),
    .we    (buffer_we[7]),
    .addr  (buffer_addr[7]),
    .wdata (buffer_wdata[7]),
    .rdata (buffer_rdata[7])
  );

  for (genvar buffer = 0; buffer < 8; buffer++) begin : g_rdata
    assign ib_rdata[64*buffer +: 64] = buffer_rdata[buffer];
  end

  // Check the hold register
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!hold_overflow || write_first)
      else $error("input hold register overflow: a second write met a waiting write outside a new stream's first round");
      if (hold_valid & ~hold_go)
        assert (hold_wait < 3'(HOLD_WAIT_LIMIT))
        else $error("held write to input buffer %0d waited more than %0d cycles", hold_macro, HOLD_WAIT_LIMIT);
      if (hold_valid & hold_behind)
        assert (hold_go)
        else $error("write behind a held write to input buffer %0d waited more than one cycle", hold_macro);
    end
  end

endmodule
