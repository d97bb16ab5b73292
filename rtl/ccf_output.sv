// Output buffers and read-out

module ccf_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        close,
  input  logic        scan_en,

  input  logic [63:0] ob_wdata,
  input  logic        ob_wr_en,
  input  logic [1:0]  ob_wr_macro,
  input  logic [7:0]  ob_wr_addr,
  input  logic        ob_round_start,
  input  logic [1:0]  ob_start_index,
  input  logic        ob_round_done,
  input  logic [1:0]  ob_done_index,

  input  logic        stream_beat,
  input  logic        resync,
  input  logic [1:0]  write_round,
  input  logic        row0_valid,
  input  logic [3:0]  row0_chain,
  input  logic [1:0]  row0_round,
  input  logic        row0_slot,

  input  logic        out_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [3:0]  out_chain,
  output logic        out_slot_start,

  output logic [1:0]  readout_round,
  output logic        output_hold,
  output logic        drain_done,
  output logic        primed
);

  localparam int LAG_BEATS = 1008;
  localparam int FIFO_DEPTH = 4;

  // Owed beats at which the input closes
  // Five beats are in flight at full input rate with out_ready high, and the lag must stay well under the
  // 16 beats of margin of the second output guard.
  localparam int OWED_LIMIT = 7;

  // Priming and credits
  logic [9:0]  prime_count;
  logic        credit;
  logic [4:0]  owed_reads;
  logic [5:0]  owed_total;
  logic        transfer_seen;
  logic        restart_pending;
  logic        prime_load;
  logic        prime_clk;

  // Round bookkeeping
  logic [3:0]  round_complete;
  logic [3:0]  slot_flag;
  logic [3:0]  read_chain;
  logic [4:0]  read_row;
  logic [1:0]  read_round;
  logic        read_slot;
  logic        restart_go;
  logic        read_chain_load;
  logic        read_chain_clk;
  logic        read_row_load;
  logic        read_row_clk;

  // Read pipeline
  logic        issue;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_committed;
  logic        fifo_room;
  logic        fetch_valid;
  logic [3:0]  fetch_en;
  logic [7:0]  fetch_addr;
  logic [1:0]  fetch_macro;
  logic [3:0]  fetch_chain;
  logic        fetch_slot;
  logic        data_valid;
  logic [1:0]  data_macro;
  logic [3:0]  data_chain;
  logic        data_slot;
  logic [63:0] data_word;

  // Skid buffer
  logic [2:0]  push_ptr;
  logic [2:0]  pop_ptr;
  logic [68:0] fifo_entries [FIFO_DEPTH];
  logic [68:0] fifo_head;
  logic        fifo_ready;
  logic        out_open;
  logic        out_load;
  logic        out_clk;
  logic [2:0]  pop_next_ready;
  logic [2:0]  pop_next_held;

  // Buffer ports
  logic [3:0]  write_here;
  logic [3:0]  buffer_ce;
  logic [7:0]  buffer_addr [4];
  logic [63:0] buffer_rdata [4];

  // Count the priming beats
  assign prime_load = rst | resync | (stream_beat & ~primed);

  ccf_clock_gate u_prime_gate (
    .clk         (clk),
    .enable      (prime_load),
    .test_enable (scan_en),
    .gclk        (prime_clk)
  );

  always_ff @(posedge prime_clk) begin
    if (rst | resync)
      prime_count <= '0;
    else
      prime_count <= prime_count + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (rst | resync)
      primed <= 1'b0;
    else if (stream_beat & ~primed & (prime_count == 10'(LAG_BEATS - 1)))
      primed <= 1'b1;
  end

  assign credit = stream_beat & primed;

  // Track the rounds that are complete in the buffers
  always_ff @(posedge clk) begin
    if (rst) begin
      round_complete <= '0;
    end
    else begin
      for (int index = 0; index < 4; index++) begin
        if (ob_round_done & (ob_done_index == 2'(index)))
          round_complete[index] <= 1'b1;
        else if (ob_round_start & (ob_start_index == 2'(index)))
          round_complete[index] <= 1'b0;
      end
    end
  end

  // Keep the slot flag of each round
  always_ff @(posedge clk)
    if (row0_valid & (row0_chain == 4'd0))
      slot_flag[row0_round] <= row0_slot;

  // Issue one buffer read per credit
  // The first output guard holds a read of a round until the round is complete.
  assign fifo_count = push_ptr - pop_ptr;
  assign fifo_committed = fifo_count + {2'd0, fetch_valid} + {2'd0, data_valid};
  assign fifo_room = fifo_committed < 3'(FIFO_DEPTH);
  assign issue = ((owed_reads != 5'd0) | credit) & round_complete[read_round] & fifo_room;

  always_ff @(posedge clk) begin
    if (rst)
      owed_reads <= '0;
    else
      owed_reads <= owed_reads + {4'd0, credit} - {4'd0, issue};
  end

  // Step the read-out position
  // After a resynchronization the position moves to the new stream's first round once the owed beats
  // have left, and no credit can arrive before that because the output is priming again. Every issued
  // read steps the position, in the cycle of a resynchronization too.
  assign read_slot = (read_row == 5'd0) & (read_chain == 4'd0) & slot_flag[read_round];
  assign restart_go = restart_pending & (owed_total == 6'd0) & ~resync;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_round <= '0;
      restart_pending <= 1'b0;
    end
    else if (restart_go) begin
      read_round <= write_round;
      restart_pending <= 1'b0;
    end
    else begin
      if (resync)
        restart_pending <= 1'b1;
      if (issue & (read_chain == 4'd15) & (read_row == 5'd31))
        read_round <= read_round + 2'd1;
    end
  end

  // Step the chain
  assign read_chain_load = rst | restart_go | issue;

  ccf_clock_gate u_read_chain_gate (
    .clk         (clk),
    .enable      (read_chain_load),
    .test_enable (scan_en),
    .gclk        (read_chain_clk)
  );

  always_ff @(posedge read_chain_clk) begin
    if (rst)
      read_chain <= '0;
    else if (restart_go)
      read_chain <= '0;
    else
      read_chain <= read_chain + 4'd1;
  end

  // Step the row
  assign read_row_load = rst | restart_go | (issue & (read_chain == 4'd15));

  ccf_clock_gate u_read_row_gate (
    .clk         (clk),
    .enable      (read_row_load),
    .test_enable (scan_en),
    .gclk        (read_row_clk)
  );

  always_ff @(posedge read_row_clk) begin
    if (rst)
      read_row <= '0;
    else if (restart_go)
      read_row <= '0;
    else
      read_row <= read_row + 5'd1;
  end

  assign readout_round = read_round;

  // Register the buffer read
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_en <= '0;
      data_valid <= 1'b0;
    end
    else begin
      fetch_valid <= issue;
      fetch_en <= issue ? (4'd1 << {read_round[0], read_chain[3]}) : 4'd0;
      data_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_addr <= {read_chain[2:0], read_row};
    fetch_macro <= {read_round[0], read_chain[3]};
    fetch_chain <= read_chain;
    fetch_slot <= read_slot;
    data_macro <= fetch_macro;
    data_chain <= fetch_chain;
    data_slot <= fetch_slot;
  end

  // Drive the buffer ports
  // Writes and reads never meet on one buffer, because the guards keep them in different rounds.
  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      write_here[buffer] = ob_wr_en & (ob_wr_macro == 2'(buffer));
      buffer_ce[buffer] = write_here[buffer] | fetch_en[buffer];
      buffer_addr[buffer] = write_here[buffer] ? ob_wr_addr : fetch_addr;
    end
  end

  ccf_sram_256x64 u_ob0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[0]),
    .we    (write_here[0]),
    .addr  (buffer_addr[0]),
    .wdata (ob_wdata),
    .rdata (buffer_rdata[0])
  );

  ccf_sram_256x64 u_ob1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[1]),
    .we    (write_here[1]),
    .addr  (buffer_addr[1]),
    .wdata (ob_wdata),
    .rdata (buffer_rdata[1])
  );

  ccf_sram_256x64 u_ob2 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[2]),
    .we    (write_here[2]),
    .addr  (buffer_addr[2]),
    .wdata (ob_wdata),
    .rdata (buffer_rdata[2])
  );

  ccf_sram_256x64 u_ob3 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (buffer_ce[3]),
    .we    (write_here[3]),
    .addr  (buffer_addr[3]),
    .wdata (ob_wdata),
    .rdata (buffer_rdata[3])
  );

  assign data_word = buffer_rdata[data_macro];

  // Push the read word into the skid buffer
  always_ff @(posedge clk) begin
    if (rst)
      push_ptr <= '0;
    else if (data_valid)
      push_ptr <= push_ptr + 3'd1;
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic        entry_clk;
    logic [68:0] entry_word;

    ccf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (data_valid & (push_ptr[1:0] == 2'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_word <= {data_slot, data_chain, data_word};

    assign fifo_entries[entry] = entry_word;
  end

  assign fifo_head = fifo_entries[pop_ptr[1:0]];

  // Load the port registers
  // out_ready reaches only the port registers' load select, the pop pointer and the valid flag. It
  // arrives late in the cycle, so it stays off the output gate's enable, which is clocked well ahead
  // of the registers: the gate opens whenever the skid buffer holds a word, and out_ready selects
  // between the new word and the held one at the registers. The next pop pointer is formed for both
  // values of out_ready ahead of it.
  assign fifo_ready = push_ptr != pop_ptr;
  assign out_open = ~out_valid | out_ready;
  assign out_load = fifo_ready & out_open;
  assign pop_next_ready = fifo_ready ? pop_ptr + 3'd1 : pop_ptr;
  assign pop_next_held = (fifo_ready & ~out_valid) ? pop_ptr + 3'd1 : pop_ptr;

  // Withdraw the beat when the port closes for a reset, so that no transfer completes at the reset edge
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      pop_ptr <= '0;
    end
    else if (close)
      out_valid <= 1'b0;
    else begin
      if (out_load)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
      pop_ptr <= out_ready ? pop_next_ready : pop_next_held;
    end
  end

  ccf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (fifo_ready),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_open) begin
      out_data <= fifo_head[63:0];
      out_chain <= fifo_head[67:64];
      out_slot_start <= fifo_head[68];
    end
  end

  // Count the beats owed to the port
  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_seen <= 1'b0;
      owed_total <= '0;
      output_hold <= 1'b0;
    end
    else begin
      transfer_seen <= out_valid & out_ready;
      owed_total <= owed_total + {5'd0, credit} - {5'd0, transfer_seen};
      output_hold <= (owed_total + {5'd0, credit}) >= 6'(OWED_LIMIT);
    end
  end

  assign drain_done = owed_total == 6'd0;

  // Check the buffer ports and the credit count
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((write_here & fetch_en) == 4'd0)
      else $error("output buffer write and read-out met on one buffer");
      assert (owed_total < 6'd16)
      else $error("output owes %0d beats", owed_total);
    end
  end

endmodule
