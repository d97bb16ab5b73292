// Register side testbench

`timescale 1ns/1ps

module regs_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TAP_ADDR = 12'h00c;
  localparam logic [11:0] REG_TAP_COMMAND = 12'h010;
  localparam logic [11:0] REG_TAP_STAGE = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h0ccf_0208;
  localparam logic [31:0] STAGE_FIELDS = 32'h00ff_ffff;
  localparam logic [31:0] TAP_ADDR_FIELDS = 32'h0000_003f;
  localparam logic [31:0] SWAP_PENDING = 32'h1;
  localparam logic [31:0] TAP_WRITE = 32'h1;
  localparam logic [31:0] TAP_READ = 32'h2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Response edges, counted from the address transfer
  localparam int PLAIN_EDGE = 1;
  localparam int REFUSED_EDGE = 3;
  localparam int COMMAND_EDGE = 4;

  // Reset length, and the edges after which a cfg reset has closed the AXI port
  localparam int RESET_EDGES = 16;
  localparam int CFG_CLOSED_EDGE = 5;
  localparam int CFG_OPEN_EDGE = 2;

  localparam int TIMEOUT_EDGES = 64;
  localparam int ERROR_LIMIT = 10;

  real period_ns = 0.709;
  real drive_delay;
  string test_name = "all";
  int seed = 1;
  longint watchdog_cycles = 100000;

  logic core_clk = 0;
  longint cycle = 0;
  int errors = 0;
  int checks = 0;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Design under test
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  wire cfg_phase;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic in_valid = 0;
  wire in_ready;
  logic [63:0] in_data = '0;
  logic [3:0] in_chain = '0;
  logic [1:0] in_gain = '0;
  logic in_slot_start = 0;
  wire out_valid;
  logic out_ready = 1;
  wire [63:0] out_data;
  wire [3:0] out_chain;
  wire out_slot_start;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  ccf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_phase(cfg_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_chain(in_chain),
    .in_gain(in_gain),
    .in_slot_start(in_slot_start),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_chain(out_chain),
    .out_slot_start(out_slot_start),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // -------------------------------------------------------------------------
  // Reporting

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      note($sformatf("%0d checks passed", checks));
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // stop after a few errors, since later ones mostly follow from the first
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void expect_equal(logic [31:0] actual, logic [31:0] expected, string what);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s is %08h, expected %08h", what, actual, expected));
  endfunction

  // Random numbers from one xorshift state, so that every simulator draws the same sequence
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Watchdog
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h2545f4914f6cdd1d;
    #1;
    repeat (watchdog_cycles) @(posedge core_clk);
    fail("watchdog expired");
    finish_run();
  end

  // -------------------------------------------------------------------------
  // cfg_clk edges

  // Number the cfg_clk edges. Master and monitor read edge_index in the core_clk cycle that ends
  // on the edge, so it names the edge ahead of them.
  longint edge_index = 0;

  initial forever begin
    @(posedge core_clk);
    #(drive_delay / 2.0);
    if (cfg_phase === 1'b1)
      edge_index++;
  end

  // step to a quarter period into the next core_clk cycle that ends on a cfg_clk edge
  realtime drive_point = -1.0;

  task automatic cfg_step();
    do begin
      @(posedge core_clk);
      #(drive_delay);
    end while (cfg_phase !== 1'b1);
    drive_point = $realtime;
  endtask

  // start at the drive point that the caller stands on, or else at the next one
  task automatic cfg_start();
    if ($realtime != drive_point || cfg_phase !== 1'b1)
      cfg_step();
  endtask

  // -------------------------------------------------------------------------
  // AXI master
  //
  // The master drives a quarter period into the core_clk cycle that ends on a cfg_clk edge and
  // samples the slave half a period in. The slave's outputs change only at cfg_clk edges, so what
  // it samples is what the slave shows at the edge ahead.

  typedef struct {
    longint start_edge;
    longint address_edge;
    longint response_edge;
    logic [1:0] resp;
    logic [31:0] data;
  } transfer_t;

  // write with AW and W raised address_lag and data_lag edges after the start, and bready held low
  // for response_hold edges after the address transfer
  task automatic axi_write(output transfer_t result, input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hf, input int address_lag = 0, input int data_lag = 0,
                           input int response_hold = 0);
    cfg_start();
    result.start_edge = edge_index;
    result.address_edge = -1;
    result.response_edge = -1;
    result.resp = 'x;
    result.data = 'x;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    forever begin
      s_axi_awvalid = edge_index - result.start_edge >= address_lag;
      s_axi_wvalid = edge_index - result.start_edge >= data_lag;
      #(drive_delay);
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        break;
      if (edge_index - result.start_edge > TIMEOUT_EDGES) begin
        fail($sformatf("write to %03h not taken", addr));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
      cfg_step();
    end
    result.address_edge = edge_index;

    cfg_step();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    forever begin
      s_axi_bready = edge_index - result.address_edge > response_hold;
      #(drive_delay);
      if (s_axi_bready && s_axi_bvalid === 1'b1)
        break;
      if (edge_index - result.address_edge > TIMEOUT_EDGES) begin
        fail($sformatf("write to %03h not answered", addr));
        s_axi_bready = 1;
        return;
      end
      cfg_step();
    end
    result.response_edge = edge_index;
    result.resp = s_axi_bresp;
    s_axi_bready = 1;
  endtask

  task automatic axi_read(output transfer_t result, input logic [11:0] addr, input int address_lag = 0,
                          input int response_hold = 0);
    cfg_start();
    result.start_edge = edge_index;
    result.address_edge = -1;
    result.response_edge = -1;
    result.resp = 'x;
    result.data = 'x;
    s_axi_araddr = addr;
    forever begin
      s_axi_arvalid = edge_index - result.start_edge >= address_lag;
      #(drive_delay);
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        break;
      if (edge_index - result.start_edge > TIMEOUT_EDGES) begin
        fail($sformatf("read of %03h not taken", addr));
        s_axi_arvalid = 0;
        return;
      end
      cfg_step();
    end
    result.address_edge = edge_index;

    cfg_step();
    s_axi_arvalid = 0;
    forever begin
      s_axi_rready = edge_index - result.address_edge > response_hold;
      #(drive_delay);
      if (s_axi_rready && s_axi_rvalid === 1'b1)
        break;
      if (edge_index - result.address_edge > TIMEOUT_EDGES) begin
        fail($sformatf("read of %03h not answered", addr));
        s_axi_rready = 1;
        return;
      end
      cfg_step();
    end
    result.response_edge = edge_index;
    result.resp = s_axi_rresp;
    result.data = s_axi_rdata;
    s_axi_rready = 1;
  endtask

  // check that a lone request was taken at the second edge that saw it, and answered in time
  function automatic void check_timing(transfer_t result, string what, int earliest, int latest);
    longint offered;
    longint answered;
    checks++;
    if (result.response_edge < 0)
      return;
    offered = result.address_edge - result.start_edge + 1;
    answered = result.response_edge - result.address_edge;
    if (offered != 2)
      fail($sformatf("%s: address transferred at offered edge %0d, expected 2", what, offered));
    if (answered < earliest || answered > latest)
      fail($sformatf("%s: response at edge %0d, expected %0d to %0d", what, answered, earliest, latest));
  endfunction

  function automatic void check_resp(transfer_t result, logic [1:0] expected, string what);
    checks++;
    if (result.response_edge >= 0 && result.resp !== expected)
      fail($sformatf("%s: answered %02b, expected %02b", what, result.resp, expected));
  endfunction

  // -------------------------------------------------------------------------
  // Register mirror

  logic [31:0] stage_mirror[8] = '{default: '0};
  logic [31:0] tap_addr_mirror = '0;

  function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strb,
                                              logic [31:0] fields);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        value[8*b +: 8] = data[8*b +: 8];
    return value & fields;
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [9:0] word;
    word = addr[11:2];
    if (word == REG_TAP_ADDR[11:2])
      tap_addr_mirror = merge_bytes(tap_addr_mirror, data, strb, TAP_ADDR_FIELDS);
    else if (word >= REG_TAP_STAGE[11:2] && word < REG_TAP_STAGE[11:2] + 8)
      stage_mirror[word - REG_TAP_STAGE[11:2]] = merge_bytes(stage_mirror[word - REG_TAP_STAGE[11:2]], data, strb,
                                                             STAGE_FIELDS);
  endfunction

  function automatic void clear_mirror();
    stage_mirror = '{default: '0};
    tap_addr_mirror = '0;
  endfunction

  function automatic logic [11:0] stage_addr(int index);
    return REG_TAP_STAGE + 12'(4 * index);
  endfunction

  // -------------------------------------------------------------------------
  // Register accesses

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf,
                           logic [1:0] expect_resp = OKAY, int earliest = PLAIN_EDGE, int latest = PLAIN_EDGE);
    transfer_t result;
    string what;
    what = $sformatf("write %08h strobe %04b to %03h", data, strb, addr);
    axi_write(result, addr, data, strb);
    check_resp(result, expect_resp, what);
    check_timing(result, what, earliest, latest);
    if (result.resp === OKAY)
      apply_write(addr, data, strb);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    transfer_t result;
    string what;
    what = $sformatf("read of %03h", addr);
    axi_read(result, addr);
    check_resp(result, expect_resp, what);
    check_timing(result, what, PLAIN_EDGE, PLAIN_EDGE);
    data = result.data;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] value, logic [1:0] expect_resp = OKAY);
    logic [31:0] data;
    read_reg(addr, data, expect_resp);
    expect_equal(data, value, $sformatf("register %03h", addr));
  endtask

  task automatic expect_mirror();
    for (int s = 0; s < 8; s++)
      expect_reg(stage_addr(s), stage_mirror[s]);
    expect_reg(REG_TAP_ADDR, tap_addr_mirror);
  endtask

  task automatic write_stages(logic [31:0] words[8]);
    for (int s = 0; s < 8; s++)
      write_reg(stage_addr(s), words[s]);
  endtask

  // Issue a tap command, answered at edge 4
  task automatic tap_command(logic [31:0] command, logic [1:0] expect_resp);
    if (expect_resp == OKAY)
      write_reg(REG_TAP_COMMAND, command, 4'hf, OKAY, COMMAND_EDGE, COMMAND_EDGE);
    else
      write_reg(REG_TAP_COMMAND, command, 4'hf, SLVERR, REFUSED_EDGE, REFUSED_EDGE);
  endtask

  // poll STATUS for a few reads until the masked bits match
  task automatic wait_status(logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    for (int i = 0; i < 6; i++) begin
      read_reg(REG_STATUS, data);
      if ((data & mask) == value)
        break;
    end
    expect_equal(data & mask, value, what);
  endtask

  // -------------------------------------------------------------------------
  // AXI monitor
  //
  // The monitor samples three quarters into every core_clk cycle that ends on a cfg_clk edge and
  // keeps count of the transactions that the slave has taken and not yet answered.

  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit monitor_on = 0;

  initial forever begin
    @(posedge core_clk);
    if (cfg_rst_n === 1'b0) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
  end

  initial begin
    int writes_open;
    int reads_open;
    logic held_b;
    logic held_r;
    logic [1:0] last_bresp;
    logic [33:0] last_r;
    writes_open = 0;
    reads_open = 0;
    held_b = 0;
    held_r = 0;
    forever begin
      @(posedge core_clk);
      #(3.0 * drive_delay);
      if (!monitor_on || cfg_phase !== 1'b1)
        continue;

      // check the ports closed in a cfg reset
      if (cfg_rst_n === 1'b0 || cfg_high_edges <= CFG_OPEN_EDGE) begin
        writes_open = 0;
        reads_open = 0;
        held_b = 0;
        held_r = 0;
        if ((cfg_low_edges >= CFG_CLOSED_EDGE || cfg_rst_n === 1'b1) &&
            {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
          fail($sformatf("AXI ready or valid outputs high in a cfg reset, %0d edges after its fall, %0d after its release",
                         cfg_low_edges, cfg_high_edges));
        continue;
      end

      // check the handshake rules
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp,
                      s_axi_rresp, s_axi_rdata}))
        fail("AXI outputs unknown");
      if (s_axi_awready !== s_axi_wready)
        fail("awready and wready differ");
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
        fail($sformatf("write ready with awvalid %b and wvalid %b", s_axi_awvalid, s_axi_wvalid));
      if (s_axi_arready && !s_axi_arvalid)
        fail("arready without arvalid");
      if (s_axi_arready && s_axi_awready)
        fail("read and write taken at one edge");
      if ((s_axi_arready || s_axi_awready) && writes_open + reads_open > 0)
        fail("request taken before the last response was accepted");
      if (s_axi_bvalid && writes_open == 0)
        fail("bvalid without a write");
      if (s_axi_rvalid && reads_open == 0)
        fail("rvalid without a read");
      if (s_axi_bvalid && s_axi_rvalid)
        fail("bvalid and rvalid together");
      if (held_b && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp))
        fail("write response withdrawn or changed while bready was low");
      if (held_r && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== last_r))
        fail("read response withdrawn or changed while rready was low");

      // count the transfers at the edge ahead
      held_b = s_axi_bvalid && !s_axi_bready;
      held_r = s_axi_rvalid && !s_axi_rready;
      last_bresp = s_axi_bresp;
      last_r = {s_axi_rresp, s_axi_rdata};
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready)
        writes_open++;
      if (s_axi_arvalid && s_axi_arready)
        reads_open++;
      if (s_axi_bvalid && s_axi_bready)
        writes_open--;
      if (s_axi_rvalid && s_axi_rready)
        reads_open--;
    end
  end

  // -------------------------------------------------------------------------
  // Resets

  // hold resets low across length rising edges of core_clk, from a cfg_clk drive point; the master is
  // idle and is reset with cfg_rst_n
  task automatic pulse_reset(bit core, bit cfg, int length = RESET_EDGES);
    cfg_start();
    if (core)
      core_rst_n = 0;
    if (cfg)
      cfg_rst_n = 0;
    repeat (length) @(posedge core_clk);
    #(drive_delay);
    if (core)
      core_rst_n = 1;
    if (cfg)
      cfg_rst_n = 1;
    if (cfg)
      clear_mirror();
    drive_point = $realtime;
  endtask

  // release both resets and offer a read in the same cycle, which waits until the port opens
  task automatic power_on();
    transfer_t result;
    repeat (RESET_EDGES + 4) @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1;
    cfg_rst_n = 1;
    monitor_on = 1;
    note("out of reset");
    axi_read(result, REG_ID);
    check_resp(result, OKAY, "first read after power-on");
    expect_equal(result.data, ID_VALUE, "ID at the first read after power-on");
  endtask

  // -------------------------------------------------------------------------
  // Tests

  // ID, read-only and command registers, unmapped addresses and ignored address bits
  task automatic test_map();
    logic [11:0] outside[$] = '{12'h014, 12'h018, 12'h01c, 12'h040, 12'h060, 12'h0a0, 12'h420, 12'h82c,
                                12'h80c, 12'hffc};
    logic [31:0] data;

    note("ID, STATUS and the write-only registers");
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_STATUS, 0);
    expect_reg(REG_CONTROL, 0);
    expect_reg(REG_TAP_COMMAND, 0);
    expect_mirror();
    write_reg(REG_ID, 32'hffff_ffff, 4'hf, SLVERR);
    write_reg(REG_STATUS, 32'hffff_ffff, 4'hf, SLVERR);
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_STATUS, 0);

    note("addresses outside the map");
    foreach (outside[i]) begin
      expect_reg(outside[i], 0, SLVERR);
      write_reg(outside[i], random_word(), 4'hf, SLVERR);
    end
    expect_mirror();

    note("address bits 1..0 and unused fields");
    write_reg(stage_addr(1) | 12'h3, 32'hffff_ffff);
    write_reg(REG_TAP_ADDR | 12'h2, 32'hffff_ffff);
    expect_reg(stage_addr(1) | 12'h1, 32'h00ff_ffff);
    expect_mirror();
    write_reg(REG_TAP_ADDR, 32'h0000_0000, 4'b1110);
    expect_mirror();

    note("CONTROL without a command bit");
    write_reg(REG_CONTROL, 32'h0);
    write_reg(REG_CONTROL, 32'h2);
    write_reg(REG_CONTROL, 32'h1, 4'b1110);
    write_reg(REG_CONTROL, 32'hffff_fffc);
    read_reg(REG_STATUS, data);
    expect_equal(data & SWAP_PENDING, 0, "SWAP_PENDING after writes without SWAP");
  endtask

  // every staging register with every strobe pattern of bytes 0..2
  task automatic test_staging();
    logic [31:0] data;
    logic [3:0] strb;
    note("staging registers with every strobe pattern");
    for (int s = 0; s < 8; s++) begin
      for (int pattern = 0; pattern < 8; pattern++) begin

        // make every byte differ from what the register holds
        data = random_word();
        for (int b = 0; b < 4; b++)
          if (data[8*b +: 8] == stage_mirror[s][8*b +: 8])
            data[8*b +: 8] = ~data[8*b +: 8];
        strb = {data[31], 3'(pattern)};

        write_reg(stage_addr(s), data, strb);
        expect_mirror();
      end
      note($sformatf("TAP_STAGE%0d done", s));
    end
  endtask

  // requests that meet: a read beside half a write, a read and a write together, held responses
  task automatic test_meet();
    transfer_t write_result;
    transfer_t read_result;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] addr;
    addr = stage_addr(3);

    note("read while AW waits for W");
    old_value = 32'h0012_3456;
    new_value = 32'h00fe_dcba;
    write_reg(addr, old_value);
    fork
      axi_write(write_result, addr, new_value, 4'hf, 0, 6);
      axi_read(read_result, addr);
    join
    check_resp(read_result, OKAY, "read beside AW");
    check_timing(read_result, "read beside AW", PLAIN_EDGE, PLAIN_EDGE);
    expect_equal(read_result.data, old_value, "read beside AW");
    check_resp(write_result, OKAY, "write after its late W");
    expect_equal(32'(write_result.address_edge - write_result.start_edge), 7, "edge of the write with a late W");
    apply_write(addr, new_value, 4'hf);
    expect_mirror();

    note("read while W waits for AW");
    old_value = new_value;
    new_value = 32'h0055_aa33;
    fork
      axi_write(write_result, addr, new_value, 4'hf, 6, 0);
      axi_read(read_result, addr);
    join
    check_resp(read_result, OKAY, "read beside W");
    check_timing(read_result, "read beside W", PLAIN_EDGE, PLAIN_EDGE);
    expect_equal(read_result.data, old_value, "read beside W");
    check_resp(write_result, OKAY, "write after its late AW");
    expect_equal(32'(write_result.address_edge - write_result.start_edge), 7, "edge of the write with a late AW");
    apply_write(addr, new_value, 4'hf);
    expect_mirror();

    note("W arrives while the read response is held");
    old_value = new_value;
    new_value = 32'h0099_6600;
    fork
      axi_write(write_result, addr, new_value, 4'hf, 0, 2);
      axi_read(read_result, addr, 0, 4);
    join
    expect_equal(read_result.data, old_value, "held read beside AW");
    expect_equal(32'(read_result.response_edge - read_result.address_edge), 5, "edge of the held read response");
    check_resp(write_result, OKAY, "write behind a held read");
    checks++;
    if (write_result.address_edge <= read_result.response_edge)
      fail("write taken before the held read response was accepted");
    apply_write(addr, new_value, 4'hf);
    expect_mirror();

    note("read and write offered together");
    new_value = 32'h0024_6813;
    fork
      axi_write(write_result, addr, new_value);
      axi_read(read_result, addr);
    join
    check_resp(write_result, OKAY, "write beside a read");
    check_timing(write_result, "write beside a read", PLAIN_EDGE, PLAIN_EDGE);
    expect_equal(read_result.data, new_value, "read beside a write to the same register");
    checks++;
    if (read_result.address_edge <= write_result.response_edge)
      fail("read taken before the write was answered");
    apply_write(addr, new_value, 4'hf);
    fork
      axi_write(write_result, stage_addr(6), 32'h0013_5790);
      axi_read(read_result, addr);
    join
    expect_equal(read_result.data, new_value, "read beside a write to another register");
    checks++;
    if (read_result.address_edge <= write_result.response_edge)
      fail("read taken before the write to another register was answered");
    apply_write(stage_addr(6), 32'h0013_5790, 4'hf);
    expect_mirror();

    note("read offered while the write response is held");
    new_value = 32'h0077_1122;
    fork
      axi_write(write_result, addr, new_value, 4'hf, 0, 0, 4);
      axi_read(read_result, addr, 2);
    join
    expect_equal(32'(write_result.response_edge - write_result.address_edge), 5, "edge of the held write response");
    expect_equal(read_result.data, new_value, "read behind a held write response");
    checks++;
    if (read_result.address_edge <= write_result.response_edge)
      fail("read taken before the held write response was accepted");
    apply_write(addr, new_value, 4'hf);
    expect_mirror();
  endtask

  // resets of each domain, and tap commands in a core reset
  task automatic test_resets();
    logic [31:0] first_word[8];
    logic [31:0] second_word[8];
    logic [31:0] data;
    transfer_t result;

    note("cfg reset alone");
    write_reg(stage_addr(0), 32'h00ab_cdef);
    write_reg(REG_TAP_ADDR, 32'h2d);
    for (int s = 1; s < 8; s++)
      write_reg(stage_addr(s), random_word());
    pulse_reset(0, 1);
    axi_read(result, stage_addr(0));
    check_resp(result, OKAY, "first read after the cfg reset");
    expect_equal(result.data, 0, "TAP_STAGE0 after the cfg reset");
    expect_mirror();

    note("core reset alone, with accesses throughout");
    write_reg(stage_addr(0), 32'h00ab_cdef);
    write_reg(REG_TAP_ADDR, 32'h2d);
    fork
      pulse_reset(1, 0);
      for (int i = 0; i < 6; i++) begin
        expect_reg(stage_addr(0), 32'h00ab_cdef);
        expect_reg(REG_TAP_ADDR, 32'h2d);
        write_reg(stage_addr(5), random_word());
      end
    join
    expect_mirror();

    note("both resets");
    write_reg(stage_addr(0), 32'h00ab_cdef);
    write_reg(REG_TAP_ADDR, 32'h2d);
    pulse_reset(1, 1);
    axi_read(result, stage_addr(0));
    check_resp(result, OKAY, "first read after both resets");
    expect_equal(result.data, 0, "TAP_STAGE0 after both resets");
    expect_mirror();

    note("tap commands");
    for (int s = 0; s < 8; s++) begin
      first_word[s] = random_word() & STAGE_FIELDS;
      second_word[s] = random_word() & STAGE_FIELDS;
    end
    write_stages(first_word);
    write_reg(REG_TAP_ADDR, 32'h1e);
    tap_command(TAP_WRITE, OKAY);
    write_stages(second_word);
    tap_command(TAP_READ, OKAY);
    stage_mirror = first_word;
    expect_mirror();
    write_stages(second_word);
    write_reg(REG_TAP_COMMAND, TAP_WRITE | TAP_READ, 4'hf, SLVERR);
    write_reg(REG_TAP_COMMAND, TAP_WRITE, 4'b1110);
    write_reg(REG_TAP_COMMAND, TAP_READ, 4'b1110);
    expect_mirror();
    tap_command(TAP_READ, OKAY);
    stage_mirror = first_word;
    expect_mirror();

    note("tap commands in a core reset");
    write_stages(second_word);
    cfg_start();
    core_rst_n = 0;
    repeat (RESET_EDGES) @(posedge core_clk);
    tap_command(TAP_WRITE, SLVERR);
    tap_command(TAP_READ, SLVERR);
    expect_mirror();
    cfg_start();
    core_rst_n = 1;
    repeat (RESET_EDGES) @(posedge core_clk);
    tap_command(TAP_READ, OKAY);
    stage_mirror = first_word;
    expect_mirror();

    note("swap request kept through a core reset");
    write_reg(REG_CONTROL, 32'h1, 4'hf, OKAY, REFUSED_EDGE, REFUSED_EDGE);
    wait_status(SWAP_PENDING, SWAP_PENDING, "SWAP_PENDING after SWAP");
    write_reg(REG_CONTROL, 32'h1, 4'hf, SLVERR, REFUSED_EDGE, REFUSED_EDGE);
    tap_command(TAP_WRITE, SLVERR);
    pulse_reset(1, 0);
    repeat (RESET_EDGES) @(posedge core_clk);
    wait_status(SWAP_PENDING, SWAP_PENDING, "SWAP_PENDING after a core reset");
    expect_mirror();
    pulse_reset(1, 1);
    repeat (RESET_EDGES) @(posedge core_clk);
    wait_status(0, 32'h3, "SWAP_PENDING and ACTIVE_BANK after both resets");
    expect_mirror();
  endtask

  initial begin
    bit all;
    #0;
    all = test_name == "all";
    power_on();
    if (all || test_name == "map")
      test_map();
    if (all || test_name == "staging")
      test_staging();
    if (all || test_name == "meet")
      test_meet();
    if (all || test_name == "resets")
      test_resets();
    if (!all && !(test_name inside {"map", "staging", "meet", "resets"}))
      fail($sformatf("unknown test %s", test_name));
    repeat (4) @(posedge core_clk);
    finish_run();
  end

endmodule
