// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 128;
  localparam int TOLERANCE_PERCENT = 25;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        cfg_phase;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic [3:0]  out_chain;
  logic        out_slot_start;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  ccf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (64'd0),
    .in_chain       (4'd0),
    .in_gain        (2'd0),
    .in_slot_start  (1'b0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_data       (out_data),
    .out_chain      (out_chain),
    .out_slot_start (out_slot_start),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  // Shift clock, 10 ns
  always #5 core_clk = ~core_clk;

  int          scan_flops;
  int          expected;
  int          window;
  int          cycles;
  int          errors;
  int          total;
  logic        pattern [CHAINS][];
  logic        sample [CHAINS][];
  logic [15:0] flushed;

  // Draw a pattern that differs from chain to chain
  // Bit 0 is the marker, a one after the flush of zeros, so that the first
  // change at scan_out gives the chain length.
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      pattern[chain][0] = 1'b1;
      for (int k = 1; k < cycles; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][k] = state[7];
      end
      sample[chain] = new[cycles];
    end
  endtask

  // Drive one shift cycle and sample scan_out before the clock edge
  // scan_in changes at the falling edge, and scan_out is read 2 ns later, so a
  // sample k shows the bit that entered k - length cycles earlier.
  task automatic shift(input logic [15:0] bits, output logic [15:0] seen);
    @(negedge core_clk);
    scan_in = bits;
    #2;
    seen = scan_out;
  endtask

  // Check one chain from its samples
  function automatic int check_chain(input int chain);
    int   length;
    int   mismatches;
    logic invert;
    string state;

    if ($isunknown(flushed[chain])) begin
      $display("scan: chain %0d broken, scan_out is %b after %0d cycles of zeros", chain, flushed[chain], window);
      return -1;
    end

    length = -1;
    for (int k = 0; k < cycles && length < 0; k++)
      if (sample[chain][k] !== flushed[chain])
        length = k;

    if (length < 0 || length > window) begin
      $display("scan: chain %0d broken, scan_out stuck at %b for %0d cycles after the marker", chain, flushed[chain], window);
      return -1;
    end
    if (length == 0) begin
      $display("scan: chain %0d broken, scan_out follows scan_in with no flop between", chain);
      return -1;
    end

    invert = length[0];
    if (flushed[chain] !== invert) begin
      $display("scan: chain %0d broken, flushed value %b does not fit length %0d", chain, flushed[chain], length);
      return -1;
    end

    mismatches = 0;
    for (int k = 0; k + length < cycles; k++)
      if (sample[chain][k + length] !== (pattern[chain][k] ^ invert))
        mismatches++;
    if (mismatches > 0) begin
      $display("scan: chain %0d broken, %0d of %0d bits differ after length %0d", chain, mismatches, cycles - length, length);
      return -1;
    end

    state = invert ? "inverted" : "true";
    $display("scan: chain %0d length %0d %s", chain, length, state);
    return length;
  endfunction

  initial begin
    logic [15:0] bits;
    logic [15:0] seen;
    int          length;
    int          low;
    int          high;

    // Read the flop count that the chains are held to
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
      $display("scan: no scan flop count given (+scan_flops=N)");
      $display("scan: FAIL");
      $error("no scan flop count");
      $finish;
    end
    expected = scan_flops / CHAINS;
    window = 2 * expected + 16;
    cycles = window + PATTERN_BITS;
    low = expected - expected * TOLERANCE_PERCENT / 100;
    high = expected + 1 + expected * TOLERANCE_PERCENT / 100;
    $display("scan: %0d scan flops, %0d expected in each chain, %0d to %0d accepted", scan_flops, expected, low, high);

    // Flush every chain with zeros
    $display("scan: shifting %0d cycles of zeros", window);
    for (int k = 0; k < window; k++)
      shift('0, seen);
    flushed = seen;

    // Shift the marker and the patterns through
    make_patterns();
    $display("scan: shifting %0d cycles of patterns", cycles);
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = pattern[chain][k];
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        sample[chain][k] = seen[chain];
    end

    // Check each chain
    errors = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = check_chain(chain);
      if (length < 0) begin
        errors++;
      end
      else begin
        total += length;
        if (length < low || length > high) begin
          $display("scan: chain %0d length %0d outside %0d to %0d", chain, length, low, high);
          errors++;
        end
      end
    end

    // Hold the total to the flop count
    $display("scan: total %0d of %0d scan flops", total, scan_flops);
    if (errors == 0 && total != scan_flops) begin
      $display("scan: chains hold %0d flops, the netlist %0d", total, scan_flops);
      errors++;
    end

    if (errors == 0) begin
      $display("scan: PASS");
    end
    else begin
      $display("scan: FAIL");
      $error("scan chains failed");
    end
    $finish;
  end

endmodule
