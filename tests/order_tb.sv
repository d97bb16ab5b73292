// Order error testbench

`timescale 1ns/1ps

module order_tb;

  // Register map
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TAP_ADDR = 12'h00c;
  localparam logic [11:0] REG_TAP_COMMAND = 12'h010;
  localparam logic [11:0] REG_TAP_STAGE = 12'h020;
  localparam logic [31:0] STAGE_FIELDS = 32'h00ff_ffff;
  localparam logic [31:0] SWAP_PENDING = 32'h1;
  localparam logic [31:0] ACTIVE_BANK = 32'h2;
  localparam logic [31:0] ORDER_ERROR = 32'h4;
  localparam logic [31:0] CONTROL_SWAP = 32'h1;
  localparam logic [31:0] TAP_WRITE = 32'h1;
  localparam logic [31:0] TAP_READ = 32'h2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Response edges, counted from the address transfer
  localparam int PLAIN_EDGE = 1;
  localparam int REFUSED_EDGE = 3;
  localparam int COMMAND_EDGE = 4;
  localparam int SWAP_EDGE = 3;

  // Stream
  localparam int CHAINS = 16;
  localparam int ROWS = 32;
  localparam int ROUND_BEATS = 512;
  localparam int LAG_BEATS = 1008;
  localparam int BLOCK_CYCLES = 36;

  // Tap 0 alone, as {Q, I} in Q2.10: unit gain and one half
  localparam logic [23:0] UNIT_TAP = {12'h000, 12'h400};
  localparam logic [23:0] HALF_TAP = {12'h000, 12'h200};

  // After an order error the complete round before the swap still reads the old bank. Its last block
  // reads its taps during the block before it, 14 blocks after the round starts, and the round
  // cannot start before the beat ahead of the slot start. SWAP_PENDING must hold until then.
  localparam int PENDING_LEAST = 14 * BLOCK_CYCLES - 8;
  localparam int PENDING_MOST = 17 * BLOCK_CYCLES;

  localparam int RESET_EDGES = 16;
  localparam int TIMEOUT_EDGES = 64;
  localparam int IN_READY_SLACK = 4;
  localparam int MISMATCH_LINES = 3;
  localparam int WATCHDOG_CYCLES = 400000;

  real period_ns = 0.709;
  real drive_delay;
  string test_name = "all";
  string part_name = "start";
  int error_limit = 20;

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

  int case_start_errors = 0;
  int case_mismatches = 0;

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, part_name, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      note($sformatf("%0d checks passed", checks));
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL: %0d errors in %0d checks", errors, checks);
    $finish;
  endfunction

  // stop after some errors, since later ones mostly follow from the first
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s: %s", cycle, part_name, message);
    if (errors >= error_limit)
      finish_run();
  endfunction

  function automatic void expect_equal(logic [31:0] actual, logic [31:0] expected, string what);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s is %08h, expected %08h", what, actual, expected));
  endfunction

  // Close the last case and start the next
  function automatic void start_case(string name);
    if (case_mismatches > MISMATCH_LINES)
      fail($sformatf("%0d more output beats differed", case_mismatches - MISMATCH_LINES));
    part_name = name;
    case_start_errors = errors;
    case_mismatches = 0;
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
    void'($value$plusargs("error_limit=%d", error_limit));
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail("watchdog expired");
    finish_run();
  end

  // -------------------------------------------------------------------------
  // cfg_clk edges

  // Number the cfg_clk edges. The master reads edge_index in the core_clk cycle that ends on the
  // edge, so it names the edge ahead of it.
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
  // samples the slave half a period in, so what it samples is what the slave shows at the edge
  // ahead. Transfers are stamped with the core_clk edge at which they happen.

  typedef struct {
    longint start_edge;
    longint address_edge;
    longint response_edge;
    longint address_cycle;
    longint response_cycle;
    logic [1:0] resp;
    logic [31:0] data;
  } transfer_t;

  task automatic axi_write(output transfer_t result, input logic [11:0] addr, input logic [31:0] data);
    cfg_start();
    result.start_edge = edge_index;
    result.address_edge = -1;
    result.response_edge = -1;
    result.address_cycle = -1;
    result.response_cycle = -1;
    result.resp = 'x;
    result.data = 'x;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    forever begin
      #(drive_delay);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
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
    result.address_cycle = cycle + 1;

    cfg_step();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    forever begin
      #(drive_delay);
      if (s_axi_bvalid === 1'b1)
        break;
      if (edge_index - result.address_edge > TIMEOUT_EDGES) begin
        fail($sformatf("write to %03h not answered", addr));
        return;
      end
      cfg_step();
    end
    result.response_edge = edge_index;
    result.response_cycle = cycle + 1;
    result.resp = s_axi_bresp;
  endtask

  task automatic axi_read(output transfer_t result, input logic [11:0] addr);
    cfg_start();
    result.start_edge = edge_index;
    result.address_edge = -1;
    result.response_edge = -1;
    result.address_cycle = -1;
    result.response_cycle = -1;
    result.resp = 'x;
    result.data = 'x;
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    forever begin
      #(drive_delay);
      if (s_axi_arready === 1'b1)
        break;
      if (edge_index - result.start_edge > TIMEOUT_EDGES) begin
        fail($sformatf("read of %03h not taken", addr));
        s_axi_arvalid = 0;
        return;
      end
      cfg_step();
    end
    result.address_edge = edge_index;
    result.address_cycle = cycle + 1;

    cfg_step();
    s_axi_arvalid = 0;
    forever begin
      #(drive_delay);
      if (s_axi_rvalid === 1'b1)
        break;
      if (edge_index - result.address_edge > TIMEOUT_EDGES) begin
        fail($sformatf("read of %03h not answered", addr));
        return;
      end
      cfg_step();
    end
    result.response_edge = edge_index;
    result.response_cycle = cycle + 1;
    result.resp = s_axi_rresp;
    result.data = s_axi_rdata;
  endtask

  function automatic void check_response(transfer_t result, logic [1:0] expected, int response_edge, string what);
    checks++;
    if (result.response_edge < 0)
      return;
    if (result.resp !== expected)
      fail($sformatf("%s: answered %02b, expected %02b", what, result.resp, expected));
    else if (result.response_edge - result.address_edge != response_edge)
      fail($sformatf("%s: response at edge %0d, expected %0d", what, result.response_edge - result.address_edge,
                     response_edge));
  endfunction

  // -------------------------------------------------------------------------
  // Register and bank mirror

  logic [191:0] bank_word[2][64];
  logic [23:0] stage_mirror[8];
  logic [5:0] tap_addr_mirror = '0;
  int active_bank = 0;
  bit swap_requested = 0;

  function automatic logic [191:0] staged_word();
    logic [191:0] word;
    for (int s = 0; s < 8; s++)
      word[24*s +: 24] = stage_mirror[s];
    return word;
  endfunction

  function automatic logic [11:0] stage_addr(int index);
    return REG_TAP_STAGE + 12'(4 * index);
  endfunction

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    transfer_t result;
    axi_write(result, addr, data);
    check_response(result, OKAY, PLAIN_EDGE, $sformatf("write %08h to %03h", data, addr));
    if (result.resp !== OKAY)
      return;
    if (addr == REG_TAP_ADDR)
      tap_addr_mirror = data[5:0];
    for (int s = 0; s < 8; s++)
      if (addr == stage_addr(s))
        stage_mirror[s] = data[23:0];
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, output longint at);
    transfer_t result;
    axi_read(result, addr);
    check_response(result, OKAY, PLAIN_EDGE, $sformatf("read of %03h", addr));
    data = result.data;
    at = result.address_cycle;
  endtask

  task automatic write_stages(logic [191:0] word);
    for (int s = 0; s < 8; s++)
      write_reg(stage_addr(s), 32'(word[24*s +: 24]));
  endtask

  // Issue a tap command
  task automatic tap_command(logic [31:0] command, output logic [1:0] resp, output longint at);
    transfer_t result;
    string what;
    what = $sformatf("%s of tap word %0d", command == TAP_WRITE ? "WRITE" : "READ", tap_addr_mirror);
    axi_write(result, REG_TAP_COMMAND, command);
    resp = result.resp;
    at = result.address_cycle;
    checks++;
    if (result.response_edge < 0)
      return;
    if (resp === OKAY && result.response_edge - result.address_edge != COMMAND_EDGE)
      fail($sformatf("%s answered OKAY at edge %0d, expected %0d", what, result.response_edge - result.address_edge,
                     COMMAND_EDGE));
    else if (resp === SLVERR && result.response_edge - result.address_edge != REFUSED_EDGE)
      fail($sformatf("%s answered SLVERR at edge %0d, expected %0d", what, result.response_edge - result.address_edge,
                     REFUSED_EDGE));
    else if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("%s answered %02b", what, resp));
    if (resp !== OKAY)
      return;
    if (command == TAP_WRITE)
      bank_word[1 - active_bank][tap_addr_mirror] = staged_word();
    else
      for (int s = 0; s < 8; s++)
        stage_mirror[s] = bank_word[1 - active_bank][tap_addr_mirror][24*s +: 24];
  endtask

  task automatic expect_command(logic [31:0] command, logic [1:0] expected, string what);
    logic [1:0] resp;
    longint at;
    tap_command(command, resp, at);
    checks++;
    if (resp !== expected)
      fail($sformatf("%s answered %02b, expected %02b", what, resp, expected));
  endtask

  function automatic logic [23:0] loaded_tap(int bank);
    return bank == 1 ? UNIT_TAP : HALF_TAP;
  endfunction

  // Load the shadow bank
  task automatic load_bank(logic [23:0] tap);
    write_stages(192'(tap));
    for (int a = 0; a < 64; a++) begin
      write_reg(REG_TAP_ADDR, a);
      expect_command(TAP_WRITE, OKAY, $sformatf("WRITE of tap word %0d", a));
    end
  endtask

  task automatic request_swap();
    transfer_t result;
    axi_write(result, REG_CONTROL, CONTROL_SWAP);
    check_response(result, OKAY, SWAP_EDGE, "SWAP");
    if (result.resp === OKAY)
      swap_requested = 1;
  endtask

  // Check STATUS against the mirror, except in the few cycles that a swap takes to reach it
  task automatic read_status(output logic [31:0] data, output longint at);
    read_reg(REG_STATUS, data, at);
    checks++;
    if (swap_edge >= 0 && at > swap_edge - 8 && at < swap_edge + 8)
      return;
    if ((data & ACTIVE_BANK) != (active_bank ? ACTIVE_BANK : 0))
      fail($sformatf("STATUS.ACTIVE_BANK reads %0d, expected %0d", data[1], active_bank));
  endtask

  task automatic wait_pending_clear(int limit, string what);
    logic [31:0] data;
    longint at;
    longint start = cycle;
    do
      read_status(data, at);
    while ((data & SWAP_PENDING) != 0 && cycle - start < limit);
    checks++;
    if ((data & SWAP_PENDING) != 0)
      fail($sformatf("SWAP_PENDING still set %0d cycles %s", cycle - start, what));
  endtask

  // -------------------------------------------------------------------------
  // Stream reference
  //
  // Every beat taken at the input is judged here as the interface describes: in step or not, the
  // bank of its block, and when it is released. The expected output beats wait in owed until their
  // release beat is taken and then in due until they leave.

  typedef struct {
    logic [63:0] data;
    logic [3:0] chain;
    logic slot_start;
    int tag;
    int index;
    longint released_at;
  } expected_t;

  expected_t owed[$];
  expected_t due[$];
  bit synced = 0;
  int stream_count = 0;
  int stream_index = 0;
  int block_bank[CHAINS];
  logic [1:0] block_gain[CHAINS];
  longint released_count = 0;
  longint delivered_count = 0;
  longint swap_edge = -1;
  longint error_edge = -1;
  int order_errors = 0;
  int due_at_error = 0;

  function automatic longint field(logic [63:0] value, int lsb, int width);
    longint result;
    result = longint'(value[lsb +: 16]) & ((longint'(1) << width) - 1);
    if (result >= (longint'(1) << (width - 1)))
      result -= longint'(1) << width;
    return result;
  endfunction

  function automatic logic [15:0] round_sample(longint sum);
    longint value;
    value = sum >>> 10;
    if ((sum & 1023) > 512 || ((sum & 1023) == 512 && value[0]))
      value++;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return 16'(value);
  endfunction

  // Filter with tap 0 alone, since the bench loads no other tap
  function automatic logic [63:0] filter_beat(logic [63:0] data, logic [191:0] word);
    longint tap_real;
    longint tap_imag;
    longint x_real;
    longint x_imag;
    logic [63:0] result;
    tap_real = field(64'(word[23:0]), 0, 12);
    tap_imag = field(64'(word[23:0]), 12, 12);
    for (int k = 0; k < 2; k++) begin
      x_real = field(data, 32 * k, 16);
      x_imag = field(data, 32 * k + 16, 16);
      result[32*k +: 16] = round_sample(tap_real * x_real - tap_imag * x_imag);
      result[32*k + 16 +: 16] = round_sample(tap_real * x_imag + tap_imag * x_real);
    end
    return result;
  endfunction

  // Beat data names the stream tag and the beat index in even samples, so that half a tap is exact
  function automatic logic [63:0] beat_data(int tag, int index);
    return {16'(-2 * tag - 2), 16'(-2 * index - 2), 16'(2 * tag), 16'(2 * index)};
  endfunction

  // Name the beat that output data carries; the two Q samples add up to -2 at unit taps and -1 at half
  function automatic string beat_name(logic [63:0] data);
    longint unit;
    unit = -(field(data, 16, 16) + field(data, 48, 16));
    if (unit != 1 && unit != 2)
      return $sformatf("data %016h", data);
    return $sformatf("beat %0d of stream %0d at %s taps (data %016h)", field(data, 0, 16) / unit,
                     field(data, 16, 16) / unit, unit == 2 ? "unit" : "half", data);
  endfunction

  longint stall_mark = 0;
  longint error_mark = 0;
  longint permit_edge = 0;

  function automatic void order_error(longint at);
    synced = 0;
    owed.delete();
    order_errors++;
    error_edge = at;
    due_at_error = due.size();
    error_mark = released_count;
    permit_edge = at;
  endfunction

  function automatic void take_beat(logic [63:0] data, logic [3:0] chain, logic [1:0] gain, logic slot_start,
                                    longint at);
    expected_t item;
    int row;
    logic [191:0] word;

    // Resynchronize at a slot start
    if (!synced) begin
      if (chain != 0 || !slot_start)
        return;
      synced = 1;
      stream_count++;
      stream_index = 0;
    end else begin
      row = (stream_index / CHAINS) % ROWS;
      if (chain != 4'(stream_index % CHAINS) || (slot_start && (chain != 0 || row != 0))) begin
        order_error(at);
        return;
      end
    end

    // Take a requested swap
    if (slot_start) begin
      if (swap_requested) begin
        active_bank = 1 - active_bank;
        swap_requested = 0;
        swap_edge = at;
      end
    end

    // Tag the block at row 0
    if (stream_index % ROUND_BEATS < CHAINS) begin
      block_bank[chain] = active_bank;
      block_gain[chain] = gain;
    end

    word = bank_word[block_bank[chain]][{chain, block_gain[chain]}];
    item.data = filter_beat(data, word);
    item.chain = chain;
    item.slot_start = slot_start;
    item.tag = int'(field(data, 16, 16) / 2);
    item.index = int'(field(data, 0, 16) / 2);
    item.released_at = -1;
    owed.push_back(item);
    stream_index++;

    // Release the beat 1008 behind
    if (owed.size() > LAG_BEATS) begin
      item = owed.pop_front();
      item.released_at = at;
      due.push_back(item);
      released_count++;
    end
  endfunction

  function automatic void forget_stream();
    synced = 0;
    owed.delete();
    due.delete();
    released_count = 0;
    delivered_count = 0;
    stall_mark = 0;
    error_mark = 0;
  endfunction

  // -------------------------------------------------------------------------
  // Source

  bit source_on = 0;
  int stream_tag = 0;
  int next_index = 0;
  int cadence_beats = 7;
  int cadence_cycles = 10;
  int cadence_count = 0;
  int slot_index = -1;
  int wrong_index = -1;
  bit restart_after_wrong = 0;
  int restart_beats = 7;
  int restart_cycles = 10;
  longint inject_edge = -1;
  int idle_left = 0;
  bit source_taken = 0;

  // Idle cycles before the next beat
  function automatic int cadence_gap();
    int gap;
    gap = (cadence_count + 1) * cadence_cycles / cadence_beats - cadence_count * cadence_cycles / cadence_beats - 1;
    cadence_count = (cadence_count + 1) % cadence_beats;
    return gap;
  endfunction

  function automatic void start_stream(int beats, int cycles);
    stream_tag++;
    next_index = 0;
    cadence_beats = beats;
    cadence_cycles = cycles;
    cadence_count = 0;
    slot_index = -1;
    wrong_index = -1;
    restart_after_wrong = 0;
    idle_left = 0;
    source_on = 1;
  endfunction

  function automatic void present(logic [63:0] data, logic [3:0] chain, logic slot_start);
    in_valid = 1;
    in_data = data;
    in_chain = chain;
    in_gain = 0;
    in_slot_start = slot_start;
  endfunction

  // Offer a beat of the wrong chain
  function automatic void present_wrong();
    present(beat_data(stream_tag, 8191), 4'((next_index + 8) % CHAINS), 0);
    if (restart_after_wrong)
      start_stream(restart_beats, restart_cycles);
    else
      source_on = 0;
  endfunction

  function automatic void drive_source();
    if (source_taken) begin
      in_valid = 0;
      source_taken = 0;
      idle_left = cadence_gap();
    end
    if (in_valid)
      return;
    if (inject_edge >= 0 && cycle + 1 >= inject_edge) begin
      inject_edge = -1;
      present_wrong();
      return;
    end
    if (!source_on)
      return;
    if (idle_left > 0) begin
      idle_left--;
      return;
    end
    if (next_index == wrong_index) begin
      wrong_index = -1;
      present_wrong();
      return;
    end
    present(beat_data(stream_tag, next_index), 4'(next_index % CHAINS), next_index == 0 || next_index == slot_index);
    next_index++;
  endfunction

  // -------------------------------------------------------------------------
  // Port monitor
  //
  // Inputs change a quarter period after a rising edge, and the ports are sampled three quarters in,
  // so a sample shows what the block sees at the edge ahead.

  bit monitor_on = 0;
  bit check_in_ready = 0;
  bit undue_seen = 0;
  bit ready_low_seen = 0;
  bit held = 0;
  logic [68:0] held_payload;

  function automatic void check_output(longint at);
    expected_t item;
    logic [68:0] payload;
    payload = {out_slot_start, out_chain, out_data};

    // Check a held beat
    checks++;
    if (held && (out_valid !== 1'b1 || payload !== held_payload))
      fail("output beat withdrawn or changed while out_ready was low");
    held = out_valid === 1'b1 && !out_ready;
    held_payload = payload;

    if (out_valid !== 1'b1) begin
      undue_seen = 0;
      return;
    end
    if (due.size() == 0) begin
      if (!undue_seen)
        fail($sformatf("output offers %s, chain %0d, while no beat is due", beat_name(out_data), out_chain));
      undue_seen = 1;
      return;
    end
    if (!out_ready)
      return;

    // Compare with the oldest due beat
    item = due.pop_front();
    delivered_count++;
    checks++;
    if (payload === {item.slot_start, item.chain, item.data})
      return;
    case_mismatches++;
    if (case_mismatches <= MISMATCH_LINES)
      fail($sformatf("output carries %s, chain %0d, slot start %0d, where beat %0d of stream %0d belongs (chain %0d, slot start %0d, released at edge %0d)",
                     beat_name(out_data), out_chain, out_slot_start, item.index, item.tag, item.chain,
                     item.slot_start, item.released_at));
  endfunction

  // in_ready may be low only while beats held back by out_ready, or due at an order error, still
  // wait, and for a few cycles after
  function automatic void check_ready(bit ready, longint at);
    if (!out_ready) begin
      stall_mark = released_count;
      permit_edge = at;
    end
    if (delivered_count < stall_mark || delivered_count < error_mark)
      permit_edge = at;
    if (ready || !check_in_ready) begin
      ready_low_seen = 0;
      return;
    end
    checks++;
    if (at - permit_edge > IN_READY_SLACK && !ready_low_seen) begin
      fail($sformatf("in_ready low at edge %0d, %0d edges after the last beat held back by a stall or an order error",
                     at, at - permit_edge));
      ready_low_seen = 1;
    end
  endfunction

  initial forever begin
    @(posedge core_clk);
    #(drive_delay);
    drive_source();
    #(2.0 * drive_delay);
    if (!monitor_on) begin
      source_taken = in_valid && in_ready === 1'b1;
      continue;
    end
    if (in_valid && in_ready === 1'b1) begin
      source_taken = 1;
      take_beat(in_data, in_chain, in_gain, in_slot_start, cycle + 1);
      check_in_ready = 1;
    end
    check_output(cycle + 1);
    check_ready(in_ready === 1'b1, cycle + 1);
  end

  // -------------------------------------------------------------------------
  // Waiting

  task automatic drive_step();
    @(posedge core_clk);
    #(drive_delay);
  endtask

  task automatic wait_edge(longint target);
    while (cycle + 1 < target)
      drive_step();
  endtask

  task automatic wait_stream_beats(int stream, int count, int limit, string what, output bit reached);
    longint start = cycle;
    reached = 1;
    while (!(stream_count > stream || (stream_count == stream && synced && stream_index >= count))) begin
      drive_step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: stream %0d at beat %0d of %0d after %0d cycles, in_ready %b", what, stream,
                         stream_count == stream ? stream_index : 0, count, cycle - start, in_ready));
        reached = 0;
        return;
      end
    end
  endtask

  task automatic wait_errors(int count, int limit, string what, output bit reached);
    longint start = cycle;
    reached = 1;
    while (order_errors < count) begin
      drive_step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: order error not taken in %0d cycles", what, limit));
        reached = 0;
        return;
      end
    end
  endtask

  // Wait for the due beats to leave
  task automatic wait_drained(int limit, string what);
    longint start = cycle;
    longint target = released_count;
    while (delivered_count < target && cycle - start < limit)
      drive_step();
    checks++;
    if (delivered_count < target)
      fail($sformatf("%s: %0d due beats not offered in %0d cycles, first beat %0d of stream %0d, released at edge %0d",
                     what, target - delivered_count, limit, due[0].index, due[0].tag, due[0].released_at));
  endtask

  // -------------------------------------------------------------------------
  // Resets and set-up

  task automatic pulse_reset(bit core, bit cfg);
    source_on = 0;
    inject_edge = -1;
    cfg_start();
    in_valid = 0;
    monitor_on = 0;
    check_in_ready = 0;
    if (core)
      core_rst_n = 0;
    if (cfg)
      cfg_rst_n = 0;
    repeat (RESET_EDGES) @(posedge core_clk);
    #(drive_delay);
    if (core)
      core_rst_n = 1;
    if (cfg)
      cfg_rst_n = 1;
    drive_point = $realtime;
    if (core)
      forget_stream();
    if (cfg) begin
      stage_mirror = '{default: '0};
      tap_addr_mirror = '0;
    end
    if (core && cfg) begin
      active_bank = 0;
      swap_requested = 0;
    end
    repeat (4) drive_step();
    held = 0;
    monitor_on = 1;
  endtask

  // Load both banks around the first swap
  task automatic start_test(int beats, int cycles);
    out_ready = 1;
    pulse_reset(1, 1);
    load_bank(loaded_tap(1));
    request_swap();
    start_stream(beats, cycles);
    wait_pending_clear(400, "after the first slot start");
    load_bank(loaded_tap(0));
    note($sformatf("banks loaded, stream %0d at %0d beats in %0d cycles", stream_count, beats, cycles));
  endtask

  // -------------------------------------------------------------------------
  // swap_drain

  longint pending_clear_at;
  longint last_pending_at;
  longint last_okay_at;
  int early_okay_count;
  string early_okay_first;
  int late_refusal_count;
  string late_refusal_first;
  int early_clear_count;
  longint early_clear_first;

  // Judge a command answer
  function automatic void judge_command(string what, logic [1:0] resp, longint at);
    longint since;
    since = at - swap_edge;
    if (resp === OKAY) begin
      last_okay_at = at;
      if (since < PENDING_LEAST) begin
        if (early_okay_count == 0)
          early_okay_first = $sformatf("%s %0d cycles after the slot start", what, since);
        early_okay_count++;
      end
    end else if (pending_clear_at >= 0 && at > pending_clear_at) begin
      if (late_refusal_count == 0)
        late_refusal_first = $sformatf("%s %0d cycles after the slot start", what, since);
      late_refusal_count++;
    end
  endfunction

  function automatic void judge_status(logic [31:0] data, longint at);
    longint since;
    since = at - swap_edge;
    checks++;
    if ((data & ORDER_ERROR) == 0)
      fail($sformatf("STATUS.ORDER_ERROR clear %0d cycles after the slot start", since));
    if ((data & SWAP_PENDING) != 0) begin
      last_pending_at = at;
      if (pending_clear_at >= 0)
        fail($sformatf("SWAP_PENDING set again %0d cycles after the slot start", since));
      if (last_okay_at > swap_edge && last_okay_at < at)
        fail($sformatf("a TAP_COMMAND %0d cycles after the slot start was answered OKAY while SWAP_PENDING was set",
                       last_okay_at - swap_edge));
    end else begin
      if (pending_clear_at < 0)
        pending_clear_at = at;
      if (since < PENDING_LEAST) begin
        if (early_clear_count == 0)
          early_clear_first = since;
        early_clear_count++;
      end
    end
  endfunction

  task automatic status_step();
    logic [31:0] data;
    longint at;
    read_status(data, at);
    judge_status(data, at);
  endtask

  // Each word takes WORD_EDGES cfg_clk edges, 74 cycles, which is two blocks and two cycles, so the
  // command accesses step across the block by two cycles a word. Every case runs the same timeline
  // from a new stream. The cases shift the stream by one cycle and the commands by 14 cycles, so
  // that over the six cases the WRITEs and the READs each fall in every cycle of the block.
  localparam int WORD_EDGES = 37;
  localparam int CASE_WORDS = 12;
  localparam int SWAP_BEAT = 1024;

  task automatic swap_drain_case(int number, int offset, int delay);
    logic [1:0] resp;
    longint at;
    longint word_start;
    logic [31:0] data;
    logic [191:0] word;
    logic [5:0] address;
    bit reached;
    int words_done;

    start_case($sformatf("swap_drain offset %0d delay %0d", offset, delay));

    // Fill staging entries 1 to 7
    for (int s = 1; s < 8; s++)
      write_reg(stage_addr(s), (random_word() & STAGE_FIELDS) | 32'h1);

    // Start a stream at a fixed cfg_clk phase
    cfg_start();
    if (offset > 0)
      drive_step();
    #(drive_delay);
    start_stream(8, 10);
    wait_stream_beats(stream_count + 1, 1, 100, "stream start", reached);

    // Swap and break the stream
    request_swap();
    slot_index = SWAP_BEAT;
    wrong_index = SWAP_BEAT + 2;
    wait_errors(order_errors + 1, 3 * SWAP_BEAT, "wrong chain two beats after the slot start", reached);
    if (!reached)
      return;

    pending_clear_at = -1;
    last_pending_at = -1;
    last_okay_at = -1;
    early_okay_count = 0;
    late_refusal_count = 0;
    early_clear_count = 0;
    wait_edge(swap_edge + 10);
    status_step();
    wait_edge(swap_edge + 10 + delay);

    // Write and read back words
    for (int i = 0; i < CASE_WORDS; i++) begin
      cfg_start();
      word_start = edge_index;
      address = 6'(CASE_WORDS * number + i);
      write_reg(stage_addr(0), {8'h00, 12'(number + 1), 12'(16 * i + 8)});
      write_reg(REG_TAP_ADDR, address);
      tap_command(TAP_WRITE, resp, at);
      judge_command($sformatf("WRITE of word %0d", address), resp, at);
      tap_command(TAP_READ, resp, at);
      judge_command($sformatf("READ of word %0d", address), resp, at);

      // Check the staged word
      word = staged_word();
      read_reg(stage_addr(0), data, at);
      checks++;
      if (data !== 32'(word[23:0])) begin
        fail($sformatf("TAP_STAGE0 reads %06h after the READ of word %0d, answered %02b, expected %06h", data[23:0],
                       address, resp, word[23:0]));
        write_stages(word);
      end

      // Poll STATUS until the next word
      do
        status_step();
      while (edge_index - word_start < WORD_EDGES - 3);
      while (edge_index - word_start < WORD_EDGES)
        cfg_step();
    end
    while (pending_clear_at < 0 && cycle - swap_edge <= PENDING_MOST + 40)
      status_step();

    // Report each kind of failure once
    checks += 3;
    if (early_clear_count > 0)
      fail($sformatf("SWAP_PENDING read 0 in %0d STATUS reads from %0d cycles after the slot start that took the swap, while the complete round reads the old bank for about %0d",
                     early_clear_count, early_clear_first, PENDING_LEAST));
    if (early_okay_count > 0)
      fail($sformatf("%0d TAP_COMMANDs answered OKAY while the complete round still reads the old bank, first the %s",
                     early_okay_count, early_okay_first));
    if (late_refusal_count > 0)
      fail($sformatf("%0d TAP_COMMANDs refused after SWAP_PENDING cleared, first the %s", late_refusal_count,
                     late_refusal_first));
    if (pending_clear_at < 0)
      fail("SWAP_PENDING never cleared");
    else if (pending_clear_at - swap_edge > PENDING_MOST)
      fail($sformatf("SWAP_PENDING first read 0 at %0d cycles after the slot start, later than %0d",
                     pending_clear_at - swap_edge, PENDING_MOST));

    // Read the words back
    words_done = 0;
    for (int i = 0; i < CASE_WORDS; i++) begin
      address = 6'(CASE_WORDS * number + i);
      write_reg(REG_TAP_ADDR, address);
      tap_command(TAP_READ, resp, at);
      checks++;
      if (resp !== OKAY) begin
        fail($sformatf("READ of word %0d refused after SWAP_PENDING cleared", address));
        continue;
      end
      word = bank_word[1 - active_bank][address];
      for (int s = 0; s < 8; s++) begin
        read_reg(stage_addr(s), data, at);
        checks++;
        if (data !== 32'(word[24*s +: 24])) begin
          fail($sformatf("tap word %0d of the shadow bank holds %06h in tap %0d, expected %06h", address, data[23:0],
                         s, word[24*s +: 24]));
          break;
        end
      end
      words_done++;
    end
    note($sformatf("swap at edge %0d, order error at edge %0d, SWAP_PENDING last read 1 at %0d and first read 0 at %0d cycles after the swap, %0d words read back",
                   swap_edge, error_edge, last_pending_at < 0 ? -1 : last_pending_at - swap_edge,
                   pending_clear_at - swap_edge, words_done));

    // Restore the words, since a later stream starts on this bank
    write_stages(192'(loaded_tap(1 - active_bank)));
    for (int i = 0; i < CASE_WORDS; i++) begin
      address = 6'(CASE_WORDS * number + i);
      write_reg(REG_TAP_ADDR, address);
      expect_command(TAP_WRITE, OKAY, $sformatf("WRITE of word %0d to restore it", address));
    end
  endtask

  task automatic test_swap_drain();
    bit reached;
    int number;
    start_case("swap_drain");
    start_test(8, 10);

    // End the set-up stream
    wrong_index = next_index + 1;
    wait_errors(order_errors + 1, 200, "end of the set-up stream", reached);
    wait_drained(200, "after the set-up stream");
    repeat (700) drive_step();

    number = 0;
    for (int offset = 0; offset < 2; offset++)
      for (int delay = 0; delay <= 28; delay += 14) begin
        swap_drain_case(number, offset, delay);
        number++;
      end
  endtask

  // -------------------------------------------------------------------------
  // owed_reads

  task automatic owed_reads_case(int stall, int offset, bit full_rate);
    longint stall_edge;
    bit reached;
    int stream;
    int errors_before;
    string rate;

    rate = full_rate ? " at full rate" : "";
    start_case($sformatf("owed_reads stall %0d error %0d%s", stall, offset, rate));

    // Stall and break the stream
    drive_step();
    stall_edge = cycle + 1;
    stream = stream_count;
    errors_before = order_errors;
    restart_beats = 7;
    restart_cycles = 10;
    restart_after_wrong = 1;
    inject_edge = stall_edge + offset - 1;
    if (full_rate) begin
      cadence_beats = 1;
      cadence_cycles = 1;
      cadence_count = 0;
    end
    out_ready = 0;
    wait_edge(stall_edge + stall);
    out_ready = 1;
    wait_errors(errors_before + 1, 200, "wrong chain in the stall", reached);
    if (!reached)
      return;
    note($sformatf("order error at edge %0d of the stall, %0d beats due", error_edge - stall_edge + 1, due_at_error));

    // Run the new stream past priming
    wait_stream_beats(stream + 1, LAG_BEATS + 48, 4000, "new stream", reached);
    wait_drained(200, "after the new stream's first beats");
  endtask

  task automatic test_owed_reads();
    bit reached;
    start_case("owed_reads");
    start_test(7, 10);
    wait_stream_beats(stream_count, LAG_BEATS + 200, 4000, "first stream", reached);
    for (int stall = 3; stall <= 8; stall++)
      for (int offset = stall - 2; offset <= stall; offset++)
        owed_reads_case(stall, offset, 0);

    // Offer full rate after short stalls
    for (int stall = 3; stall <= 6; stall++)
      for (int offset = stall + 1; offset <= stall + 2; offset++)
        owed_reads_case(stall, offset, 1);
  endtask

  // -------------------------------------------------------------------------
  // discard_return

  // From a primed stream, request a swap, break the stream, and start a slot at the given cadence
  // whose beat at error_index has the wrong chain. The third stream takes a second swap and runs on
  // past priming and beyond the first round that it computes.
  task automatic discard_return_case(int beats, int cycles, int error_index);
    logic [31:0] data;
    logic [1:0] resp;
    longint at;
    bit reached;
    bit failed;
    int stream;

    failed = errors > case_start_errors;
    start_case($sformatf("discard_return %0d in %0d beat %0d", beats, cycles, error_index));

    // Recover from a failed case
    if (failed || !source_on) begin
      note("core reset to recover");
      pulse_reset(1, 0);
      start_stream(7, 10);
      wait_stream_beats(stream_count + 1, LAG_BEATS + 100, 4000, "recovery stream", reached);
      case_start_errors = errors;
    end

    // Swap and break the stream
    request_swap();
    wrong_index = next_index + 37;
    restart_after_wrong = 0;
    wait_errors(order_errors + 1, 200, "first order error", reached);
    if (!reached)
      return;
    wait_drained(200, "after the first order error");
    repeat (700) drive_step();

    // Start a slot and break it
    stream = stream_count;
    start_stream(beats, cycles);
    wrong_index = error_index;
    wait_errors(order_errors + 1, 200, "second order error", reached);
    if (!reached)
      return;
    note($sformatf("slot start at edge %0d took the swap, order error at edge %0d (P + %0d)", swap_edge, error_edge,
                   error_edge - swap_edge));

    // Swap again for the third stream
    wait_pending_clear(100, "after the second order error");
    request_swap();
    start_stream(7, 10);

    // Run the third stream past priming
    wait_stream_beats(stream + 2, LAG_BEATS + 640, 4000, "third stream", reached);
    wait_pending_clear(200, "into the third stream");
    write_reg(REG_TAP_ADDR, 6'(error_index + 8 * beats));
    tap_command(TAP_READ, resp, at);
    checks++;
    if (resp !== OKAY)
      fail("READ refused in the third stream");
    for (int s = 0; s < 8; s++) begin
      read_reg(stage_addr(s), data, at);
      expect_equal(data, 32'(stage_mirror[s]), $sformatf("TAP_STAGE%0d after the READ", s));
    end
  endtask

  task automatic test_discard_return();
    bit reached;
    start_case("discard_return");
    start_test(7, 10);
    wait_stream_beats(stream_count, LAG_BEATS + 100, 4000, "first stream", reached);
    for (int error_index = 1; error_index <= 8; error_index++)
      discard_return_case(1, 1, error_index);
    for (int error_index = 1; error_index <= 8; error_index++)
      discard_return_case(7, 10, error_index);
  endtask

  // -------------------------------------------------------------------------
  // Test list

  initial begin
    bit all;
    #0;
    all = test_name == "all";
    stage_mirror = '{default: '0};
    repeat (RESET_EDGES + 4) @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1;
    cfg_rst_n = 1;
    drive_point = -1.0;
    if (all || test_name == "swap_drain")
      test_swap_drain();
    if (all || test_name == "owed_reads")
      test_owed_reads();
    if (all || test_name == "discard_return")
      test_discard_return();
    if (!all && !(test_name inside {"swap_drain", "owed_reads", "discard_return"}))
      fail($sformatf("unknown test %s", test_name));
    repeat (4) @(posedge core_clk);
    start_case(test_name);
    finish_run();
  end

endmodule
