// Miter of the hold_index mutant in the input unit

module hold_index_miter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_chain,
  input  logic [1:0]  in_gain,
  input  logic        in_slot_start,
  input  logic        out_ready,
  input  logic        s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_rready
);

  logic         cfg_phase;
  logic [15:0]  scan_out;
  logic         in_ready;
  logic         out_valid;
  logic [63:0]  out_data;
  logic [3:0]   out_chain;
  logic         out_slot_start;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic [511:0] ib_rdata;
  logic         round_written;
  logic [1:0]   round_index;
  logic         round_first;
  logic         row0_valid;
  logic [3:0]   row0_chain;
  logic [1:0]   row0_round;
  logic [1:0]   row0_gain;
  logic         row0_slot;
  logic         row0_tag;
  logic         slot_beat;
  logic         stream_beat;
  logic         resync;
  logic [1:0]   write_round;
  logic         synced;
  logic         order_error;
  logic         input_hold;

  // Block with scan off, as in functional operation
  ccf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_chain       (in_chain),
    .in_gain        (in_gain),
    .in_slot_start  (in_slot_start),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_chain      (out_chain),
    .out_slot_start (out_slot_start),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  // Mutated input unit beside the block's own, fed from the same nets
  // Both units see the same inputs for as long as their outputs agree, so
  // the first difference between two blocks would show here first.
  ccf_input_mutant u_mutant (
    .clk           (core_clk),
    .rst           (dut.core_rst),
    .scan_en       (1'b0),
    .beat_valid    (dut.beat_valid),
    .beat_data     (dut.beat_data),
    .beat_chain    (dut.beat_chain),
    .beat_gain     (dut.beat_gain),
    .beat_slot     (dut.beat_slot),
    .ib_rd_en      (dut.ib_rd_en),
    .ib_rd_addr    (dut.ib_rd_addr),
    .ib_busy       (dut.ib_busy),
    .ib_rdata      (ib_rdata),
    .bank_select   (dut.bank_select),
    .drain_done    (dut.drain_done),
    .clear_error   (dut.clear_error),
    .round_written (round_written),
    .round_index   (round_index),
    .round_first   (round_first),
    .row0_valid    (row0_valid),
    .row0_chain    (row0_chain),
    .row0_round    (row0_round),
    .row0_gain     (row0_gain),
    .row0_slot     (row0_slot),
    .row0_tag      (row0_tag),
    .slot_beat     (slot_beat),
    .stream_beat   (stream_beat),
    .resync        (resync),
    .write_round   (write_round),
    .synced        (synced),
    .order_error   (order_error),
    .input_hold    (input_hold)
  );

  // Compare every output, the pins of the eight buffers and the state
  // The buffer read data are left out, because the macros are cut and give
  // free values. They follow from the pins.
  logic outputs_equal;
  logic pins_equal;
  logic state_equal;

  always_comb begin
    outputs_equal = {round_written, round_index, round_first, row0_valid, row0_chain, row0_round,
                     row0_gain, row0_slot, row0_tag, slot_beat, stream_beat, resync, write_round,
                     synced, order_error, input_hold}
                 == {dut.round_written, dut.round_index, dut.round_first, dut.row0_valid,
                     dut.row0_chain, dut.row0_round, dut.row0_gain, dut.row0_slot, dut.row0_tag,
                     dut.slot_beat, dut.stream_beat, dut.resync, dut.write_round, dut.synced,
                     dut.order_error, dut.input_hold};
    pins_equal = (u_mutant.buffer_ce == dut.u_input.buffer_ce) && (u_mutant.buffer_we == dut.u_input.buffer_we);
    for (int buffer = 0; buffer < 8; buffer++)
      if (u_mutant.buffer_addr[buffer] != dut.u_input.buffer_addr[buffer]
          || u_mutant.buffer_wdata[buffer] != dut.u_input.buffer_wdata[buffer])
        pins_equal = 1'b0;
  end

  assign state_equal =
      {u_mutant.clear_seen, u_mutant.expect_chain, u_mutant.expect_row, u_mutant.first_round,
       u_mutant.error_hold, u_mutant.write_valid, u_mutant.write_macro, u_mutant.write_addr,
       u_mutant.write_data, u_mutant.write_last, u_mutant.write_index, u_mutant.write_first,
       u_mutant.hold_valid, u_mutant.hold_macro, u_mutant.hold_addr, u_mutant.hold_data,
       u_mutant.hold_last, u_mutant.hold_first, u_mutant.hold_wait, u_mutant.hold_behind}
   == {dut.u_input.clear_seen, dut.u_input.expect_chain, dut.u_input.expect_row, dut.u_input.first_round,
       dut.u_input.error_hold, dut.u_input.write_valid, dut.u_input.write_macro, dut.u_input.write_addr,
       dut.u_input.write_data, dut.u_input.write_last, dut.u_input.write_index, dut.u_input.write_first,
       dut.u_input.hold_valid, dut.u_input.hold_macro, dut.u_input.hold_addr, dut.u_input.hold_data,
       dut.u_input.hold_last, dut.u_input.hold_first, dut.u_input.hold_wait, dut.u_input.hold_behind};

  // Name the state that the argument rests on
  logic [8:0] position;
  logic [1:0] written;
  logic       write_pending;
  logic       hold_pending;

  assign position = {dut.u_input.expect_row, dut.u_input.expect_chain};
  assign written = dut.u_sequencer.written;
  assign write_pending = dut.u_input.write_valid & dut.u_input.write_last;
  assign hold_pending = dut.u_input.hold_valid & dut.u_input.hold_last;

  // Start both units from one power-up state, with the core reset
  // Every flop starts at any value, the same in both units, and the
  // invariants below are checked from the end of the first reset.
  logic first_cycle = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    first_cycle <= 1'b0;
    reset_seen <= reset_seen | dut.core_rst;
  end

  always_comb begin
    if (first_cycle)
      assume (dut.core_rst && outputs_equal && state_equal && u_mutant.hold_index == dut.u_input.hold_index);

    // the mutant is equivalent
    assert (outputs_equal && pins_equal);
    assert (state_equal);
    assert (first_cycle || reset_seen);

    if (reset_seen) begin
      // the sequencer's block counters agree
      assert (!dut.u_sequencer.active || ({dut.u_sequencer.next_round, dut.u_sequencer.next_chain}
                                          == {dut.u_sequencer.block_round, dut.u_sequencer.block_chain} + 6'd1));
      assert (!dut.u_sequencer.active || dut.u_sequencer.block_cycle <= 6'd35);

      // a round that the sequencer is reading stays marked as written
      assert (!dut.u_sequencer.active || written[dut.u_sequencer.block_round[0]]);
      assert (dut.u_sequencer.next_chain == 4'd0 || written[dut.u_sequencer.next_round[0]]);

      // a round is reported written only after the input has moved on to the next
      assert (!dut.u_input.round_written || dut.u_input.round_index == dut.u_input.write_round - 2'd1);

      // the buffer set of a round being written holds no unread round
      assert (position == 9'd0 || !written[dut.u_input.write_round[0]]);

      // a round's last beat waits only while the input is closed
      assert (!write_pending || (position == 9'd0 && dut.u_input.write_index == dut.u_input.write_round - 2'd1
                                 && !written[dut.u_input.write_index[0]]));
      assert (!hold_pending || (position == 9'd0 && dut.u_input.hold_index == dut.u_input.write_round - 2'd1
                                && dut.u_input.write_index == dut.u_input.hold_index
                                && u_mutant.hold_index == dut.u_input.hold_index
                                && !written[dut.u_input.hold_index[0]] && !dut.beat_valid));
    end
  end

endmodule
