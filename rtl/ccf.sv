// Calibration correction filter

module ccf #(
  parameter int TAPS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  output logic        cfg_phase,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_chain,
  input  logic [1:0]  in_gain,
  input  logic        in_slot_start,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [3:0]  out_chain,
  output logic        out_slot_start,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // Clocks and resets
  logic                   cfg_clk;
  logic                   core_rst;
  logic                   core_close;
  logic                   cfg_rst;
  logic                   cfg_close;
  logic                   both_rst;

  // Input port register
  logic                   port_take;
  logic                   port_clk;
  logic                   beat_valid;
  logic [63:0]            beat_data;
  logic [3:0]             beat_chain;
  logic [1:0]             beat_gain;
  logic                   beat_slot;

  // Register side
  logic                   tap_req;
  logic                   tap_write;
  logic [5:0]             tap_addr;
  logic [191:0]           tap_stage;
  logic                   tap_ack;
  logic                   tap_err;
  logic [191:0]           tap_rdata;
  logic                   swap_req;
  logic                   swap_ack;
  logic                   swap_err;
  logic                   clear_error;
  logic                   swap_pending;
  logic                   bank_select;

  // Input and sequencer
  logic [511:0]           ib_rdata;
  logic [7:0]             ib_rd_en;
  logic [7:0]             ib_rd_addr;
  logic [1:0]             ib_busy;
  logic                   round_written;
  logic [1:0]             round_index;
  logic                   round_first;
  logic                   row0_valid;
  logic [3:0]             row0_chain;
  logic [1:0]             row0_round;
  logic [1:0]             row0_gain;
  logic                   row0_slot;
  logic                   row0_tag;
  logic                   slot_beat;
  logic                   stream_beat;
  logic                   resync;
  logic [1:0]             write_round;
  logic                   synced;
  logic                   order_error;
  logic                   clear_first;
  logic                   input_hold;

  // Taps and datapath
  logic                   tap_rd_en;
  logic                   tap_rd_bank;
  logic [5:0]             tap_rd_addr;
  logic [36*TAPS-1:0]     next_taps;
  logic                   next_taps_valid;
  logic                   seq_abort;
  logic [2:0]             win_sel;
  logic                   win_shift;
  logic                   win_zero;
  logic                   tap_load;
  logic                   word_valid;
  logic [32*(TAPS+1)-1:0] samples;
  logic                   lane0_valid;
  logic [31:0]            lane0_i;
  logic [31:0]            lane0_q;
  logic                   lane1_valid;
  logic [31:0]            lane1_i;
  logic [31:0]            lane1_q;
  logic                   round_enable;
  logic [63:0]            ob_wdata;
  logic                   saturated;
  logic [3:0]             sat_chain;

  // Output side
  logic                   ob_wr_en;
  logic [1:0]             ob_wr_macro;
  logic [7:0]             ob_wr_addr;
  logic                   ob_round_start;
  logic [1:0]             ob_start_index;
  logic                   ob_round_done;
  logic [1:0]             ob_done_index;
  logic [1:0]             readout_round;
  logic                   output_hold;
  logic                   drain_done;
  logic                   primed;

  // Chains are stitched after placement
  assign scan_out = '0;

  ccf_clocks u_clocks (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .cfg_clk    (cfg_clk),
    .cfg_phase  (cfg_phase),
    .core_rst   (core_rst),
    .core_close (core_close),
    .cfg_rst    (cfg_rst),
    .cfg_close  (cfg_close),
    .both_rst   (both_rst)
  );

  // Register the input beat at the port
  assign port_take = in_valid & in_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= port_take;
  end

  ccf_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (port_take),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_data <= in_data;
    beat_chain <= in_chain;
    beat_gain <= in_gain;
    beat_slot <= in_slot_start;
  end

  // Compute in_ready one cycle ahead
  // The holds already count the beat in the port register and the beat that the coming edge may take.
  always_ff @(posedge core_clk) begin
    if (core_close)
      in_ready <= 1'b0;
    else
      in_ready <= ~input_hold & ~output_hold;
  end

  ccf_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .cfg_close     (cfg_close),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tap_req       (tap_req),
    .tap_write     (tap_write),
    .tap_addr      (tap_addr),
    .tap_stage     (tap_stage),
    .tap_ack       (tap_ack),
    .tap_err       (tap_err),
    .tap_rdata     (tap_rdata),
    .swap_req      (swap_req),
    .swap_ack      (swap_ack),
    .swap_err      (swap_err),
    .clear_error   (clear_error),
    .swap_pending  (swap_pending),
    .active_bank   (bank_select),
    .order_error   (order_error),
    .synced        (synced),
    .primed        (primed),
    .saturated     (saturated),
    .sat_chain     (sat_chain)
  );

  ccf_input u_input (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_chain    (beat_chain),
    .beat_gain     (beat_gain),
    .beat_slot     (beat_slot),
    .ib_rd_en      (ib_rd_en),
    .ib_rd_addr    (ib_rd_addr),
    .ib_busy       (ib_busy),
    .ib_rdata      (ib_rdata),
    .bank_select   (bank_select),
    .drain_done    (drain_done),
    .clear_error   (clear_error),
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
    .clear_first   (clear_first),
    .input_hold    (input_hold)
  );

  ccf_sequencer u_sequencer (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .round_written   (round_written),
    .round_index     (round_index),
    .round_first     (round_first),
    .row0_valid      (row0_valid),
    .row0_chain      (row0_chain),
    .row0_parity     (row0_round[0]),
    .row0_gain       (row0_gain),
    .row0_tag        (row0_tag),
    .resync          (resync),
    .write_round     (write_round),
    .ib_busy         (ib_busy),
    .ib_rd_en        (ib_rd_en),
    .ib_rd_addr      (ib_rd_addr),
    .win_sel         (win_sel),
    .win_shift       (win_shift),
    .win_zero        (win_zero),
    .tap_load        (tap_load),
    .tap_rd_en       (tap_rd_en),
    .tap_rd_bank     (tap_rd_bank),
    .tap_rd_addr     (tap_rd_addr),
    .next_taps_valid (next_taps_valid),
    .seq_abort       (seq_abort),
    .round_enable    (round_enable),
    .ob_wr_en        (ob_wr_en),
    .ob_wr_macro     (ob_wr_macro),
    .ob_wr_addr      (ob_wr_addr),
    .ob_round_start  (ob_round_start),
    .ob_start_index  (ob_start_index),
    .ob_round_done   (ob_round_done),
    .ob_done_index   (ob_done_index),
    .readout_round   (readout_round)
  );

  ccf_taps #(
    .TAPS         (TAPS),
    .SLOT_LATENCY (1)
  ) u_taps (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .cfg_rst         (cfg_rst),
    .both_rst        (both_rst),
    .scan_en         (scan_en),
    .tap_req         (tap_req),
    .tap_write       (tap_write),
    .tap_addr        (tap_addr),
    .tap_stage       (tap_stage),
    .tap_ack         (tap_ack),
    .tap_err         (tap_err),
    .tap_rdata       (tap_rdata),
    .swap_req        (swap_req),
    .swap_ack        (swap_ack),
    .swap_err        (swap_err),
    .slot_beat       (slot_beat),
    .seq_abort       (seq_abort),
    .tap_rd_en       (tap_rd_en),
    .tap_rd_bank     (tap_rd_bank),
    .tap_rd_addr     (tap_rd_addr),
    .next_taps       (next_taps),
    .next_taps_valid (next_taps_valid),
    .bank_select     (bank_select),
    .swap_pending    (swap_pending)
  );

  ccf_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .ib_rdata   (ib_rdata),
    .win_sel    (win_sel),
    .win_shift  (win_shift),
    .win_zero   (win_zero),
    .word_valid (word_valid),
    .samples    (samples)
  );

  // Lane 0 filters the earlier sample of each word, lane 1 the later one
  ccf_lane #(
    .TAPS (TAPS)
  ) u_lane0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .tap_load   (tap_load),
    .next_taps  (next_taps),
    .samples    (samples[32*TAPS+31:32]),
    .sum_valid  (lane0_valid),
    .sum_i      (lane0_i),
    .sum_q      (lane0_q)
  );

  ccf_lane #(
    .TAPS (TAPS)
  ) u_lane1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .tap_load   (tap_load),
    .next_taps  (next_taps),
    .samples    (samples[32*TAPS-1:0]),
    .sum_valid  (lane1_valid),
    .sum_i      (lane1_i),
    .sum_q      (lane1_q)
  );

  // The chain of the word written at edge 7 is held in its buffer address
  ccf_round u_round (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .enable     (round_enable),
    .lane0_i    (lane0_i),
    .lane0_q    (lane0_q),
    .lane1_i    (lane1_i),
    .lane1_q    (lane1_q),
    .ob_wdata   (ob_wdata),
    .written    (ob_wr_en),
    .clear      (clear_first),
    .word_chain ({ob_wr_macro[0], ob_wr_addr[7:5]}),
    .saturated  (saturated),
    .sat_chain  (sat_chain)
  );

  ccf_output u_output (
    .clk            (core_clk),
    .rst            (core_rst),
    .close          (core_close),
    .scan_en        (scan_en),
    .ob_wdata       (ob_wdata),
    .ob_wr_en       (ob_wr_en),
    .ob_wr_macro    (ob_wr_macro),
    .ob_wr_addr     (ob_wr_addr),
    .ob_round_start (ob_round_start),
    .ob_start_index (ob_start_index),
    .ob_round_done  (ob_round_done),
    .ob_done_index  (ob_done_index),
    .stream_beat    (stream_beat),
    .resync         (resync),
    .write_round    (write_round),
    .row0_valid     (row0_valid),
    .row0_chain     (row0_chain),
    .row0_round     (row0_round),
    .row0_slot      (row0_slot),
    .out_ready      (out_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_chain      (out_chain),
    .out_slot_start (out_slot_start),
    .readout_round  (readout_round),
    .output_hold    (output_hold),
    .drain_done     (drain_done),
    .primed         (primed)
  );

endmodule
