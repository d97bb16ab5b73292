// Block sequencer

module ccf_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       round_written,
  input  logic [1:0] round_index,
  input  logic       round_first,
  input  logic       row0_valid,
  input  logic [3:0] row0_chain,
  input  logic       row0_parity,
  input  logic [1:0] row0_gain,
  input  logic       row0_tag,
  input  logic       resync,
  input  logic [1:0] write_round,
  output logic [1:0] ib_busy,
  output logic [7:0] ib_rd_en,
  output logic [7:0] ib_rd_addr,

  output logic [2:0] win_sel,
  output logic       win_shift,
  output logic       win_zero,
  output logic       tap_load,

  output logic       tap_rd_en,
  output logic       tap_rd_bank,
  output logic [5:0] tap_rd_addr,
  input  logic       next_taps_valid,
  output logic       seq_abort,

  output logic       round_enable,
  output logic       ob_wr_en,
  output logic [1:0] ob_wr_macro,
  output logic [7:0] ob_wr_addr,
  output logic       ob_round_start,
  output logic [1:0] ob_start_index,
  output logic       ob_round_done,
  output logic [1:0] ob_done_index,
  input  logic [1:0] readout_round
);

  localparam int BLOCK_CYCLES = 36;
  localparam int HISTORY_CYCLES = 4;
  localparam int TAP_READ_CYCLE = 8;
  localparam int OB_EDGE = 7;

  // Rounds written and not yet read, by parity
  logic [1:0] written;
  logic [1:0] written_first;
  logic [1:0] row0_seen;

  // Gain state and bank tag of every block, by parity and chain
  logic [1:0] gain_store [2][16];
  logic       tag_store [2][16];
  logic       store_clk;

  // Block being read and the block that starts next
  logic       active;
  logic [5:0] block_cycle;
  logic [3:0] block_chain;
  logic [1:0] block_round;
  logic       block_first;
  logic [3:0] next_chain;
  logic [1:0] next_round;

  logic       last_cycle;
  logic       round_last_block;
  logic [1:0] round_distance;
  logic       round_ready;
  logic       start_now;
  logic       block_load;
  logic       block_clk;
  logic       block_cycle_load;
  logic       block_cycle_clk;

  // Tap word for the next block
  logic       taps_requested;
  logic       taps_ready;
  logic       taps_discard;
  logic       tap_info_ok;
  logic       tap_slot_ok;
  logic       tap_issue;
  logic       discard_next;
  logic       abort_armed;
  logic       old_tap_work;
  logic       abort_pulse;
  logic       tap_rd_load;
  logic       tap_rd_clk;

  // Read of the current cycle
  logic       history;
  logic [2:0] read_macro;
  logic [4:0] read_row;
  logic       read_round_bit;
  logic       read_zero;
  logic [4:0] main_cycle;

  // Side band from edge 0 to edge 8
  logic       out_pipe [1:OB_EDGE];
  logic [1:0] macro_pipe [1:OB_EDGE];
  logic [7:0] addr_pipe [1:OB_EDGE];
  logic       last_pipe [1:OB_EDGE];
  logic [1:0] index_pipe [1:OB_EDGE];
  logic       out_read;
  logic       last_read;
  logic [1:0] ob_macro_read;
  logic [7:0] ob_addr_read;
  logic [1:0] index_read;
  logic       word_read;
  logic       load_read;
  logic       zero_read;
  logic [2:0] macro_read;

  // Find the block that can start next
  assign last_cycle = active & (block_cycle == 6'(BLOCK_CYCLES - 1));
  assign round_last_block = block_chain == 4'd15;
  assign round_distance = next_round - readout_round;
  assign round_ready = (next_chain != 4'd0) | (written[next_round[0]] & (round_distance != 2'd2));
  assign start_now = (~active | last_cycle) & round_ready & taps_ready;

  // Step the block counters
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      block_first <= 1'b0;
      next_round <= '0;
    end
    else if (start_now) begin
      active <= 1'b1;
      if (next_chain == 4'd15)
        next_round <= next_round + 2'd1;
      if (next_chain == 4'd0)
        block_first <= written_first[next_round[0]];
    end
    else if (last_cycle) begin
      active <= 1'b0;
    end
  end

  // Gate the block and chain counters
  // The gates also open on rst, since the reset is synchronous and needs an edge.
  assign block_load = rst | start_now;

  ccf_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (rst) begin
      block_chain <= '0;
      block_round <= '0;
      next_chain <= '0;
    end
    else begin
      block_chain <= next_chain;
      block_round <= next_round;
      next_chain <= next_chain + 4'd1;
    end
  end

  // Gate the cycle counter
  assign block_cycle_load = rst | start_now | (active & ~last_cycle);

  ccf_clock_gate u_block_cycle_gate (
    .clk         (clk),
    .enable      (block_cycle_load),
    .test_enable (scan_en),
    .gclk        (block_cycle_clk)
  );

  always_ff @(posedge block_cycle_clk) begin
    if (rst)
      block_cycle <= '0;
    else if (start_now)
      block_cycle <= '0;
    else
      block_cycle <= block_cycle + 6'd1;
  end

  // Track the written rounds
  // A round is released to the input once its last read has left the address register stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      written_first <= '0;
    end
    else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (round_written & (round_index[0] == parity[0])) begin
          written[parity] <= 1'b1;
          written_first[parity] <= round_first;
        end
        else if (last_cycle & round_last_block & (block_round[0] == parity[0])) begin
          written[parity] <= 1'b0;
        end
      end
    end
  end

  assign ib_busy = written;

  // Store gain and bank tag at each row 0 beat
  // An entry holds three flops, under the gating threshold, so the whole store takes one gate on row0_valid
  // and each entry keeps its own select.
  ccf_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (row0_valid),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    gain_store[row0_parity][row0_chain] <= row0_gain;
    tag_store[row0_parity][row0_chain] <= row0_tag;
  end

  // Mark the chain 0 row 0 beat of each round
  // A resynchronization drops the marker of the round that was being written, because that round is discarded.
  always_ff @(posedge clk) begin
    if (rst) begin
      row0_seen <= '0;
    end
    else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (resync & (write_round[0] == parity[0]))
          row0_seen[parity] <= 1'b0;
        else if (row0_valid & (row0_chain == 4'd0) & (row0_parity == parity[0]))
          row0_seen[parity] <= 1'b1;
        else if (start_now & (next_chain == 4'd0) & (next_round[0] == parity[0]))
          row0_seen[parity] <= 1'b0;
      end
    end
  end

  // Read the tap word of the next block
  // The read waits until the current block has loaded its taps, and for block 0 until the round's first beat
  // has given its gain state and bank.
  assign tap_info_ok = (next_chain != 4'd0) | row0_seen[next_round[0]];
  assign tap_slot_ok = ~active | (block_cycle >= 6'(TAP_READ_CYCLE));
  assign discard_next = resync & (next_chain == 4'd0) & (next_round == write_round);
  assign tap_issue = ~taps_requested & ~taps_ready & tap_info_ok & tap_slot_ok & ~discard_next;

  always_ff @(posedge clk) begin
    if (rst)
      tap_rd_en <= 1'b0;
    else
      tap_rd_en <= tap_issue;
  end

  // Gate the tap read address
  assign tap_rd_load = rst | tap_issue;

  ccf_clock_gate u_tap_rd_gate (
    .clk         (clk),
    .enable      (tap_rd_load),
    .test_enable (scan_en),
    .gclk        (tap_rd_clk)
  );

  always_ff @(posedge tap_rd_clk) begin
    if (rst) begin
      tap_rd_bank <= 1'b0;
      tap_rd_addr <= '0;
    end
    else begin
      tap_rd_bank <= tag_store[next_round[0]][next_chain];
      tap_rd_addr <= {next_chain, gain_store[next_round[0]][next_chain]};
    end
  end

  // Follow the tap word until it is in the next-tap register
  always_ff @(posedge clk) begin
    if (rst) begin
      taps_requested <= 1'b0;
      taps_ready <= 1'b0;
      taps_discard <= 1'b0;
    end
    else if (discard_next & (taps_requested | taps_ready)) begin
      // A word that returns in this cycle is dropped at once, and a word still in flight when it returns.
      taps_requested <= taps_requested & ~next_taps_valid;
      taps_discard <= taps_requested & ~next_taps_valid;
      taps_ready <= 1'b0;
    end
    else if (tap_issue) begin
      taps_requested <= 1'b1;
    end
    else if (next_taps_valid & taps_requested) begin
      taps_requested <= 1'b0;
      taps_ready <= ~taps_discard;
      taps_discard <= 1'b0;
    end
    else if (start_now) begin
      taps_ready <= 1'b0;
    end
  end

  // Release the old bank once every block of the rounds before the one being written has started
  // A block starts only with its taps in the next-tap register, so from then on no block reads taps of a
  // round written before the resynchronization, nor of a round written before the last slot start beat.
  assign old_tap_work = (next_chain != 4'd0) | (next_round != write_round);

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_armed <= 1'b0;
      abort_pulse <= 1'b0;
    end
    else begin
      abort_pulse <= (abort_armed | resync) & ~old_tap_work;
      if (resync)
        abort_armed <= old_tap_work;
      else if (~old_tap_work)
        abort_armed <= 1'b0;
    end
  end

  assign seq_abort = rst | abort_pulse;

  // Address the input buffers
  assign history = block_cycle < 6'(HISTORY_CYCLES);
  assign main_cycle = block_cycle[4:0] - 5'(HISTORY_CYCLES);
  assign read_macro = {block_round[0] ^ history, block_chain[1:0]};
  assign read_row = history ? {3'b111, block_cycle[1:0]} : main_cycle;
  assign read_round_bit = history ? ~(block_round[1] ^ block_round[0]) : block_round[1];
  assign read_zero = history & block_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      ib_rd_en <= '0;
      word_read <= 1'b0;
      load_read <= 1'b0;
      zero_read <= 1'b0;
      out_read <= 1'b0;
      last_read <= 1'b0;
    end
    else begin
      ib_rd_en <= (active & ~read_zero) ? (8'd1 << read_macro) : 8'd0;
      word_read <= active;
      load_read <= active & (block_cycle == 6'd0);
      zero_read <= active & read_zero;
      out_read <= active & ~history;
      last_read <= last_cycle & round_last_block;
    end
  end

  // Keep the fields that need no reset beside the read
  always_ff @(posedge clk) begin
    ib_rd_addr <= {block_chain[3:2], read_round_bit, read_row};
    macro_read <= read_macro;
    ob_macro_read <= {block_round[0], block_chain[3]};
    ob_addr_read <= {block_chain[2:0], read_row};
    index_read <= block_round;
  end

  // Drive the window at edge 1
  always_ff @(posedge clk) begin
    if (rst) begin
      win_shift <= 1'b0;
      win_zero <= 1'b0;
      tap_load <= 1'b0;
    end
    else begin
      win_shift <= word_read;
      win_zero <= zero_read;
      tap_load <= load_read;
    end
  end

  always_ff @(posedge clk)
    win_sel <= macro_read;

  // Carry the output bit and buffer address to edge 7
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= OB_EDGE; stage++) begin
        out_pipe[stage] <= 1'b0;
        last_pipe[stage] <= 1'b0;
      end
    end
    else begin
      out_pipe[1] <= out_read;
      last_pipe[1] <= last_read;
      for (int stage = 2; stage <= OB_EDGE; stage++) begin
        out_pipe[stage] <= out_pipe[stage-1];
        last_pipe[stage] <= last_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_pipe[1] <= ob_macro_read;
    addr_pipe[1] <= ob_addr_read;
    index_pipe[1] <= index_read;
    for (int stage = 2; stage <= OB_EDGE; stage++) begin
      macro_pipe[stage] <= macro_pipe[stage-1];
      addr_pipe[stage] <= addr_pipe[stage-1];
      index_pipe[stage] <= index_pipe[stage-1];
    end
  end

  assign round_enable = out_pipe[OB_EDGE-1];
  assign ob_wr_en = out_pipe[OB_EDGE];
  assign ob_wr_macro = macro_pipe[OB_EDGE];
  assign ob_wr_addr = addr_pipe[OB_EDGE];

  // Report round starts and the last output write of a round
  always_ff @(posedge clk) begin
    if (rst) begin
      ob_round_start <= 1'b0;
      ob_round_done <= 1'b0;
    end
    else begin
      ob_round_start <= start_now & (next_chain == 4'd0);
      ob_round_done <= out_pipe[OB_EDGE] & last_pipe[OB_EDGE];
    end
  end

  always_ff @(posedge clk) begin
    ob_start_index <= next_round;
    ob_done_index <= index_pipe[OB_EDGE];
  end

  // Check the block rate and the round bookkeeping
  logic [5:0] block_gap;
  logic       block_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_gap <= '1;
      block_due <= 1'b0;
    end
    else begin
      if (start_now)
        block_gap <= 6'd1;
      else if (block_gap != '1)
        block_gap <= block_gap + 6'd1;
      if (start_now)
        block_due <= 1'b0;
      else if (last_cycle)
        block_due <= (next_chain != 4'd0) | written[next_round[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (start_now & block_due)
        assert (block_gap == 6'(BLOCK_CYCLES))
        else $error("block start %0d cycles after the previous one while a round was pending", block_gap);
      if (last_cycle & ((next_chain != 4'd0) | written[next_round[0]]))
        assert (start_now)
        else $error("block of chain %0d round %0d missed its start 36 cycles after the previous block", next_chain, next_round);
      if (round_written)
        assert (!written[round_index[0]])
        else $error("round %0d written while the round of the same parity is still unread", round_index);
    end
  end

endmodule
