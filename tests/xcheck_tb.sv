// Reset X-check testbench

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD = 0.709;
  localparam int RESET_CYCLES = 16;

  // Inputs change shortly after the clock edge, because cfg_clk and the gated
  // clocks rise a few time steps after core_clk in simulation
  localparam real DRIVE = 0.1;

  // Start the check 14 cycles after the first reset request. From an unknown
  // state the cfg ports close only once the divider is held, 12 cycles after
  // the request.
  localparam int SETTLE_CYCLES = 14;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TAP_ADDR = 12'h00c;
  localparam logic [11:0] REG_TAP_STAGE = 12'h020;
  localparam logic [11:0] REG_UNMAPPED = 12'h7f0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        cfg_rst_n = 1'bx;
  logic        cfg_phase;
  logic [15:0] scan_out;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic [3:0]  in_chain = '0;
  logic [1:0]  in_gain = '0;
  logic        in_slot_start = 1'b0;

  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic [3:0]  out_chain;
  logic        out_slot_start;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  ccf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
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

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Input stream source
  // Beats follow the chain order with a slot start on every round, and are
  // offered in about 70% of cycles, with or without the port open.
  int beat = 0;

  always @(posedge core_clk) begin
    if (in_valid && in_ready === 1'b1)
      beat <= beat + 1;
    if (!in_valid || in_ready === 1'b1) begin
      in_valid <= #DRIVE ($urandom_range(9) < 7);
      in_chain <= #DRIVE 4'((in_valid && in_ready === 1'b1) ? beat + 1 : beat);
      in_slot_start <= #DRIVE (((in_valid && in_ready === 1'b1) ? beat + 1 : beat) % 512) == 0;
      in_gain <= #DRIVE 2'($urandom_range(3));
      in_data <= #DRIVE {$urandom, $urandom};
    end
  end

  // Output stream sink
  // out_ready stays low during a core reset, so that an output register
  // without a reset holds its unknown value instead of being cleared by it.
  int outputs = 0;

  always @(posedge core_clk) begin
    if (out_valid === 1'b1 && out_ready)
      outputs <= outputs + 1;
    out_ready <= #DRIVE (core_rst_n === 1'b1) && ($urandom_range(9) != 0);
  end

  // AXI4-Lite master on cfg_clk edges
  // cfg_phase high before a core_clk edge marks a cfg_clk edge, where the
  // master samples the handshakes and drives its next values.
  typedef enum logic [2:0] {
    MASTER_IDLE,
    MASTER_WRITE,
    MASTER_WRITE_RESPONSE,
    MASTER_READ,
    MASTER_READ_RESPONSE
  } master_t;

  master_t master = MASTER_IDLE;
  int      idle_edges = 0;
  int      writes_done = 0;
  int      reads_done = 0;

  // Leave the bus idle for a while after each reset, so that a handshake
  // register without a reset shows as unknown before the first request.
  always @(posedge core_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      master <= MASTER_IDLE;
      idle_edges <= 8 + $urandom_range(8);
      s_axi_awvalid <= #DRIVE 1'b0;
      s_axi_wvalid <= #DRIVE 1'b0;
      s_axi_bready <= #DRIVE 1'b0;
      s_axi_arvalid <= #DRIVE 1'b0;
      s_axi_rready <= #DRIVE 1'b0;
    end
    else if (cfg_phase === 1'b1) begin
      case (master)
        MASTER_IDLE: begin
          if (idle_edges > 0)
            idle_edges <= idle_edges - 1;
          else case ($urandom_range(4))
            0: begin
              s_axi_awaddr <= #DRIVE REG_TAP_ADDR;
              s_axi_awvalid <= #DRIVE 1'b1;
              s_axi_wdata <= #DRIVE $urandom;
              s_axi_wstrb <= #DRIVE 4'hf;
              s_axi_wvalid <= #DRIVE 1'b1;
              master <= MASTER_WRITE;
            end
            1: begin
              s_axi_awaddr <= #DRIVE REG_TAP_STAGE + 12'(4 * $urandom_range(7));
              s_axi_awvalid <= #DRIVE 1'b1;
              s_axi_wdata <= #DRIVE $urandom;
              s_axi_wstrb <= #DRIVE 4'($urandom);
              s_axi_wvalid <= #DRIVE 1'b1;
              master <= MASTER_WRITE;
            end
            2: begin
              s_axi_araddr <= #DRIVE REG_STATUS;
              s_axi_arvalid <= #DRIVE 1'b1;
              master <= MASTER_READ;
            end
            3: begin
              s_axi_araddr <= #DRIVE REG_UNMAPPED;
              s_axi_arvalid <= #DRIVE 1'b1;
              master <= MASTER_READ;
            end
            default: begin
              s_axi_araddr <= #DRIVE REG_ID;
              s_axi_arvalid <= #DRIVE 1'b1;
              master <= MASTER_READ;
            end
          endcase
        end

        MASTER_WRITE: begin
          if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
            s_axi_awvalid <= #DRIVE 1'b0;
            s_axi_wvalid <= #DRIVE 1'b0;
            s_axi_bready <= #DRIVE 1'b1;
            master <= MASTER_WRITE_RESPONSE;
          end
        end

        MASTER_WRITE_RESPONSE: begin
          if (s_axi_bvalid === 1'b1) begin
            s_axi_bready <= #DRIVE 1'b0;
            writes_done <= writes_done + 1;
            idle_edges <= $urandom_range(3);
            master <= MASTER_IDLE;
          end
        end

        MASTER_READ: begin
          if (s_axi_arready === 1'b1) begin
            s_axi_arvalid <= #DRIVE 1'b0;
            s_axi_rready <= #DRIVE 1'b1;
            master <= MASTER_READ_RESPONSE;
          end
        end

        MASTER_READ_RESPONSE: begin
          if (s_axi_rvalid === 1'b1) begin
            s_axi_rready <= #DRIVE 1'b0;
            reads_done <= reads_done + 1;
            idle_edges <= $urandom_range(3);
            master <= MASTER_IDLE;
          end
        end

        default: begin
          master <= MASTER_IDLE;
        end
      endcase
    end
  end

  // Check the control outputs between clock edges
  bit    checking = 1'b0;
  string phase = "power-on";
  int    unknowns = 0;
  int    phase_unknowns = 0;

  task automatic report_unknown(input string name, input string value);
    unknowns++;
    phase_unknowns++;
    if (unknowns <= 20)
      $display("xcheck: %s is %s at %0.3f ns in %s", name, value, $realtime, phase);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(in_ready))
        report_unknown("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(out_valid))
        report_unknown("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(cfg_phase))
        report_unknown("cfg_phase", $sformatf("%b", cfg_phase));
      if ($isunknown(s_axi_awready))
        report_unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready))
        report_unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_arready))
        report_unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_bvalid))
        report_unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_rvalid))
        report_unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        report_unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
        report_unknown("s_axi_rresp", $sformatf("%b", s_axi_rresp));
    end
  end

  // Wait a number of core_clk cycles, then a part of a cycle
  // Resets change away from the clock edges, since they are asynchronous.
  task automatic wait_cycles(input int cycles, input real fraction = 0.3);
    repeat (cycles)
      @(posedge core_clk);
    #(PERIOD * fraction);
  endtask

  // Start a phase and close the previous one
  task automatic start_phase(input string name);
    $display("xcheck: %s done, %0d unknown samples, %0d beats in, %0d out, %0d writes, %0d reads so far", phase, phase_unknowns, beat, outputs, writes_done, reads_done);
    phase = name;
    phase_unknowns = 0;
  endtask

  // Run traffic between the resets
  task automatic run_traffic(input int cycles);
    start_phase($sformatf("traffic for %0d cycles", cycles));
    wait_cycles(cycles);
  endtask

  initial begin
    int seed;
    bit idle_ports;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("xcheck: seed %0d, resets of %0d cycles, checks from %0d cycles after the first request", seed, RESET_CYCLES, SETTLE_CYCLES);

    // Power on with the resets unknown
    wait_cycles(4);

    // Assert both together and release them on one edge
    start_phase("both resets from power-on, released together");
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(SETTLE_CYCLES, 0.0);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - SETTLE_CYCLES);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    run_traffic(300);

    // Core reset alone
    start_phase("core reset alone");
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    run_traffic(200);

    // Cfg reset alone, on the other cfg_clk phase
    start_phase("cfg reset alone");
    wait_cycles(1);
    cfg_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    cfg_rst_n = 1'b1;
    run_traffic(200);

    // Core reset with the cfg reset toggled inside it
    start_phase("core reset, cfg reset asserted 6 cycles in and released 10 cycles after");
    core_rst_n = 1'b0;
    wait_cycles(6);
    cfg_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES - 6);
    core_rst_n = 1'b1;
    wait_cycles(6);
    cfg_rst_n = 1'b1;
    run_traffic(200);

    // Cfg reset with the core reset toggled inside it
    start_phase("cfg reset, core reset asserted 5 cycles in and released 11 cycles after");
    cfg_rst_n = 1'b0;
    wait_cycles(5);
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES - 5);
    cfg_rst_n = 1'b1;
    wait_cycles(5);
    core_rst_n = 1'b1;
    run_traffic(200);

    // Core reset pulsed twice during one cfg reset
    start_phase("cfg reset with two core reset pulses");
    cfg_rst_n = 1'b0;
    wait_cycles(2);
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_cycles(3);
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    run_traffic(200);

    // Both together from running, released on one edge, on each cfg_clk phase
    for (int offset = 0; offset < 2; offset++) begin
      start_phase($sformatf("both resets from running, released together, offset %0d", offset));
      wait_cycles(offset);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      wait_cycles(RESET_CYCLES);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      run_traffic(200);
    end

    // Asserted apart and released on one edge
    start_phase("core then cfg asserted 3 cycles apart, released together");
    core_rst_n = 1'b0;
    wait_cycles(3);
    cfg_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Run long enough for the output to be primed
    run_traffic(2600);

    start_phase("end");
    idle_ports = 1'b0;
    if (writes_done == 0 || reads_done == 0 || outputs == 0) begin
      $display("xcheck: %0d writes, %0d reads and %0d output beats, too few to exercise the ports", writes_done, reads_done, outputs);
      idle_ports = 1'b1;
    end
    if (unknowns == 0 && !idle_ports) begin
      $display("xcheck: PASS");
    end
    else begin
      $display("xcheck: FAIL, %0d unknown samples", unknowns);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
