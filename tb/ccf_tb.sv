// Thirlmere-CCF testbench

`timescale 1ns/1ps

module ccf_tb;
  import ccf_bench_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TAP_ADDR = 12'h00c;
  localparam logic [11:0] REG_TAP_COMMAND = 12'h010;
  localparam logic [11:0] REG_TAP_STAGE = 12'h020;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] LOST = 2'b11;
  localparam logic [31:0] SWAP_PENDING = 32'h1;
  localparam logic [31:0] ACTIVE_BANK = 32'h2;
  localparam logic [31:0] ORDER_ERROR_BIT = 32'h4;
  localparam logic [31:0] SYNCED = 32'h8;
  localparam logic [31:0] PRIMED = 32'h10;
  localparam logic [31:0] SATURATED = 32'h20;
  localparam logic [31:0] SAT_CHAIN = 32'hf00;
  localparam logic [31:0] SAT_FIELDS = SATURATED | SAT_CHAIN;

  // STATUS mirror entries: the five fields of bits 4..0, SATURATED, and the four bits of SAT_CHAIN
  localparam int STATUS_ENTRIES = 10;

  // Source modes
  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_RATE = 1;
  localparam int SOURCE_ALWAYS = 2;
  localparam int SOURCE_RANDOM = 3;

  // Reset edges at the ports, counted from the first core_clk edge at which the reset input is low
  localparam int CORE_LAST_EDGE = 4;
  localparam int CORE_LOGIC_EDGE = 6;
  localparam int CFG_LAST_EDGE = 3;
  localparam int CFG_LOGIC_EDGE = 7;

  // Edges after a release at which the ports must still be closed: two synchronizer flops and
  // the register that opens the port
  localparam int CORE_OPEN_EDGES = 3;
  localparam int CFG_OPEN_EDGES = 3;

  // Power-on edges after which every output is judged, and the last edges of a reset of both
  // domains, at which cfg_clk must have stopped
  localparam int JUDGE_EDGES = 10;
  localparam int STOP_EDGES = 15;
  localparam int RESTART_EDGES = 8;

  // An output beat is offered from the fifth edge after the edge that takes its release beat, so
  // the monitor first sees out_valid high at the sixth.
  localparam int OFFER_EDGES = 6;

  // Cycles after a burst above 85% before the guards are idle, the longest drain of a taken
  // swap, and the cycles that STATUS may take to follow an event
  localparam int QUIET_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 1000;
  localparam int STATUS_WINDOW = 12;

  // Input beats that in_ready may let through while the output is stalled
  localparam int STALL_SKID = 16;

  // Samples of its own chain that arrive while a sample waits in the block
  localparam int LAG_SAMPLES = 2 * LAG_BEATS / CHAINS;

  real period_ns = 0.709;
  real drive_delay;
  string test_name = "workload";
  int seed = 1;
  bit trace = 0;
  longint watchdog_cycles = 80000;

  logic core_clk = 0;
  longint cycle = 0;
  int errors = 0;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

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

  ccf_reference model = new(8);

  // Reporting

  int error_kinds[string];
  int part_kinds[string];
  int errors_printed = 0;

  // A run is one part for +test and one more for each test of +also.
  string also_names[$];
  string part_names[$];
  int part_errors[$];
  int part_first_error = 0;

  // print the first few errors of each kind
  function automatic void fail(string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len() && kind.len() < 40 && message[i] != ":"; i++)
      if (message[i] < "0" || message[i] > "9")
        kind = {kind, message.substr(i, i)};
    errors++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (!part_kinds.exists(kind))
      part_kinds[kind] = 0;
    part_kinds[kind]++;
    if (part_kinds[kind] <= 3 && errors_printed < 60) begin
      errors_printed++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  task automatic end_part();
    repeat (4) @(posedge core_clk);
    note($sformatf("%0d output beats checked, %0d of them at the exact delay, %0d register reads checked",
                   outputs_seen, exact_checked, reads_checked));
    part_names.push_back(test_name);
    part_errors.push_back(errors - part_first_error);
  endtask

  task automatic finish_run();
    end_part();
    if (part_names.size() > 1)
      foreach (part_names[p])
        $display("PART %s %s", part_names[p], part_errors[p] == 0 ? "PASS" : $sformatf("FAIL (%0d errors)", part_errors[p]));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      foreach (error_kinds[kind])
        $display("%6d x %s", error_kinds[kind], kind);
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Random numbers from one xorshift state, so that every simulator draws the same sequence
  localparam longint unsigned RANDOM_START = 64'h9e3779b97f4a7c15;
  localparam longint unsigned SEED_SCALE = 64'h2545f4914f6cdd1d;
  longint unsigned random_state = RANDOM_START;

  function automatic int unsigned random_range(int unsigned high, int unsigned low);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + int'((random_state >> 16) % (high - low + 1));
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state ^= 64'(seed) * SEED_SCALE;
    #1;

    // Each part of a run counts its cycles from 0, so every part gets the whole limit.
    while (cycle <= watchdog_cycles)
      @(posedge core_clk);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // -------------------------------------------------------------------------
  // Monitor state

  // reset tracking
  int core_low_edges = 0;
  int cfg_low_edges = 0;
  int both_low_edges = 0;
  longint core_release_cycle = -1000;
  longint cfg_release_cycle = -1000;
  int cfg_reset_count = 0;
  bit cfg_closed = 0;
  bit cfg_logic_reset = 0;
  bit core_logic_reset = 0;
  bit both_applied = 0;
  bit judging = 0;
  bit settled = 0;
  bit phase_previous = 0;
  int phase_low_cycles = 0;
  bit restart_wait = 0;
  longint restart_deadline = 0;
  logic [71:0] axi_previous = '0;
  bit axi_previous_valid = 0;

  // register mirror
  logic [5:0] mirror_tap_addr = '0;
  logic [23:0] mirror_stage[8];
  bit stage_known[8];
  bit bank_known[2][CHAINS][4];

  // STATUS fields as the block must show them, unknown where the specification leaves them open
  bit [STATUS_ENTRIES-1:0] status_expect = '0;
  bit [STATUS_ENTRIES-1:0] status_known = '1;
  longint status_changed[STATUS_ENTRIES];
  longint drain_end_cycle = 0;

  // A clear while a written round with a saturated block waits for the sequencer leaves the flags
  // open, since its blocks may be computed on either side of it.
  bit sat_uncertain = 0;
  bit chain_uncertain = 0;
  longint uncertain_cycle = 0;

  // AXI transactions
  logic [11:0] accepted_addr = '0;
  logic [31:0] accepted_data = '0;
  logic [3:0] accepted_strb = '0;
  logic [1:0] accepted_resp = OKAY;
  logic [11:0] read_addr = '0;
  longint read_cycle = 0;
  bit write_outstanding = 0;
  bit read_outstanding = 0;
  bit bvalid_previous = 0;
  bit core_reset_in_flight = 0;
  int accepted_core_edges = 0;
  int writes_accepted = 0;
  int writes_answered = 0;
  int reads_checked = 0;
  longint bvalid_first_cycle = 0;

  // output stream
  bit hold_previous = 0;
  logic [68:0] payload_previous = '0;
  bit offer_open = 0;
  longint first_offer = 0;
  bit missing_reported = 0;
  longint missing_limit = 600;
  longint progress_cycle = 0;
  int owed_before_error = 0;
  longint accepted_cycle = 0;
  longint out_ready_low_cycle = -1000;
  longint burst_cycle = -100000;
  longint drained_cycle = -1000;
  longint exact_checked = 0;

  longint beats_taken = 0;
  longint outputs_seen = 0;
  longint first_slot_cycle = -1;
  longint last_slot_cycle = -1;
  longint stall_cycles = 0;
  bit measure = 0;
  longint latency_min = 0;
  longint latency_max = 0;
  longint delay_min = 0;
  longint delay_max = 0;
  longint measured = 0;
  bit check_skid = 0;
  int order_errors_seen = 0;
  int case4_hits = 0;
  longint error_cycle = -100;
  int swap_beats[$];
  int slot_count = 0;

  // end-to-end latency of each chain on either side of a tap swap, and output stalls
  bit chain_measure = 0;
  longint chain_beats[2][CHAINS] = '{default: '{default: 0}};
  longint chain_first[2][CHAINS] = '{default: '{default: 0}};
  longint chain_last[2][CHAINS] = '{default: '{default: 0}};
  longint chain_min[2][CHAINS] = '{default: '{default: 0}};
  longint chain_max[2][CHAINS] = '{default: '{default: 0}};
  longint chain_samples_first[2][CHAINS] = '{default: '{default: 0}};
  longint chain_samples_last[2][CHAINS] = '{default: '{default: 0}};
  longint chain_samples_min[2][CHAINS] = '{default: '{default: 0}};
  longint chain_samples_max[2][CHAINS] = '{default: '{default: 0}};
  longint out_ready_low_cycles = 0;
  longint out_held_cycles = 0;

  localparam int CASE_WORDS = 8192;

  bit file_compare = 0;
  logic [71:0] file_out[CASE_WORDS];
  int file_out_count = 0;
  int file_out_next = 0;

  function automatic logic [68:0] out_payload();
    return {out_slot_start, out_chain, out_data};
  endfunction

  function automatic logic [71:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
            s_axi_rresp, s_axi_rdata};
  endfunction

  // compare two samples of the AXI outputs
  // Until the ports have settled after the power-on reset, a bit that leaves the unknown state
  // is not a change. In four-state simulation the divider is unknown until the reset holds it,
  // so the ports take their first known values without a visible cfg_clk edge.
  function automatic bit axi_changed(logic [71:0] previous, logic [71:0] current);
    if (settled)
      return current !== previous;
    for (int i = 0; i < $bits(previous); i++)
      if (!$isunknown(previous[i]) && current[i] !== previous[i])
        return 1;
    return 0;
  endfunction

  function automatic logic [31:0] active_bits();
    return model.active ? ACTIVE_BANK : 0;
  endfunction

  function automatic int status_bit(int field);
    return field < 6 ? field : field + 2;
  endfunction

  function automatic void status_set(int field, bit value, bit known = 1);
    if (status_expect[field] != value || status_known[field] != known) begin
      status_expect[field] = value;
      status_known[field] = known;
      status_changed[field] = cycle;
    end
  endfunction

  // a bank word that the testbench has read back through the staging registers
  function automatic void learn_shadow(int chain, int gain, logic [191:0] word);
    model.write_shadow(chain, gain, word);
    bank_known[!model.active][chain][gain] = 1;
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int stage;
    bit known;
    logic [191:0] word;
    if (addr[11:2] == REG_TAP_ADDR[11:2] && strb[0])
      mirror_tap_addr = data[5:0];
    if (addr[11:2] == REG_CONTROL[11:2] && strb[0] && data[1]) begin
      status_set(2, 0);
      clear_saturation();
    end
    if (addr[11:2] == REG_CONTROL[11:2] && strb[0] && data[0]) begin
      model.request_swap();
      status_set(0, 1);
      drain_end_cycle = 0;
    end
    if (addr[11:2] == REG_TAP_COMMAND[11:2] && strb[0]) begin
      if (data[0] && !data[1]) begin
        known = 1;
        for (int t = 0; t < 8; t++) begin
          word[24*t +: 24] = mirror_stage[t];
          known &= stage_known[t];
        end
        model.write_shadow(mirror_tap_addr[5:2], mirror_tap_addr[1:0], word);
        bank_known[!model.active][mirror_tap_addr[5:2]][mirror_tap_addr[1:0]] = known;
      end
      if (data[1] && !data[0]) begin
        word = model.bank_word(!model.active, mirror_tap_addr[5:2], mirror_tap_addr[1:0]);
        known = bank_known[!model.active][mirror_tap_addr[5:2]][mirror_tap_addr[1:0]];
        for (int t = 0; t < 8; t++) begin
          mirror_stage[t] = word[24*t +: 24];
          stage_known[t] = known;
        end
      end
    end
    if (addr[11:5] == REG_TAP_STAGE[11:5]) begin
      stage = addr[4:2];
      for (int b = 0; b < 3; b++)
        if (strb[b])
          mirror_stage[stage][8*b +: 8] = data[8*b +: 8];
      if (strb[2:0] == 3'b111)
        stage_known[stage] = 1;
    end
  endfunction

  function automatic void clear_saturation();
    if (model.computing_saturates()) begin
      sat_uncertain = 1;
      chain_uncertain = 1;
      uncertain_cycle = cycle;
    end else begin
      sat_uncertain = 0;
      chain_uncertain = 0;
    end
    model.clear_saturation();
  endfunction

  // follow SATURATED and SAT_CHAIN as the sequencer computes the written rounds
  function automatic void follow_saturation();
    bit open;
    while (model.computing.size() > 0 && cycle >= model.computing[0].done_cycle) begin
      if (sat_uncertain && model.computing[0].saturated != 0 && model.computing[0].complete_cycle > uncertain_cycle)
        sat_uncertain = 0;
      model.compute_round();
    end
    open = model.computing_saturates() && (!model.saturated || sat_uncertain);
    status_set(5, model.saturated, !open && !sat_uncertain);
    for (int b = 0; b < 4; b++)
      status_set(6 + b, model.sat_chain[b], !open && !chain_uncertain);
  endfunction

  function automatic void clear_mirror();
    mirror_tap_addr = '0;
    for (int t = 0; t < 8; t++) begin
      mirror_stage[t] = '0;
      stage_known[t] = 1;
    end
  endfunction

  initial begin
    clear_mirror();
    for (int f = 0; f < STATUS_ENTRIES; f++)
      status_changed[f] = 0;
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < CHAINS; c++)
        for (int g = 0; g < 4; g++)
          bank_known[b][c][g] = 0;
  end

  function automatic bit in_map(logic [11:0] addr);
    return addr[11:2] <= 10'd4 || addr[11:5] == REG_TAP_STAGE[11:5];
  endfunction

  localparam int EITHER = -1;

  // SWAP_PENDING as the slave saw it when it took a request: 0, 1, or EITHER near a change
  function automatic int pending_at(longint taken);
    if (!status_known[0] || status_changed[0] >= taken - STATUS_WINDOW)
      return EITHER;
    return int'(status_expect[0]);
  endfunction

  // write response code from the register map, or EITHER where both answers are allowed
  function automatic int expected_bresp();
    int pending;
    pending = pending_at(accepted_cycle);
    if (!in_map(accepted_addr) || accepted_addr[11:2] == REG_ID[11:2] || accepted_addr[11:2] == REG_STATUS[11:2])
      return int'(SLVERR);
    if (accepted_addr[11:2] == REG_CONTROL[11:2] && accepted_strb[0] && accepted_data[0])
      return pending == EITHER ? EITHER : (pending == 1 ? int'(SLVERR) : int'(OKAY));
    if (accepted_addr[11:2] == REG_TAP_COMMAND[11:2] && accepted_strb[0] && accepted_data[1:0] != 0) begin
      if (accepted_data[1:0] == 2'b11)
        return int'(SLVERR);
      if (accepted_core_edges >= CORE_LOGIC_EDGE)
        return int'(SLVERR);
      if (core_reset_in_flight || accepted_core_edges > 0 || accepted_cycle - core_release_cycle < 16)
        return EITHER;
      return pending == EITHER ? EITHER : (pending == 1 ? int'(SLVERR) : int'(OKAY));
    end
    return int'(OKAY);
  endfunction

  // check one read response against the register mirror
  function automatic void check_read(logic [31:0] data, logic [1:0] resp);
    logic [31:0] expect_data;
    logic [31:0] mask;
    expect_data = 0;
    mask = 32'hffffffff;
    case (read_addr[11:2])
      REG_ID[11:2]: expect_data = {16'h0ccf, 8'd2, 8'(model.taps)};
      REG_STATUS[11:2]: begin
        for (int f = 0; f < STATUS_ENTRIES; f++)
          if (!status_known[f] || status_changed[f] >= read_cycle - STATUS_WINDOW)
            mask[status_bit(f)] = 0;
          else
            expect_data[status_bit(f)] = status_expect[f];
      end
      REG_TAP_ADDR[11:2]: expect_data = {26'd0, mirror_tap_addr};
      default:
        if (read_addr[11:5] == REG_TAP_STAGE[11:5]) begin
          expect_data = {8'd0, mirror_stage[read_addr[4:2]]};
          if (!stage_known[read_addr[4:2]])
            mask = 32'hff000000;
        end
    endcase
    if (resp !== (in_map(read_addr) ? OKAY : SLVERR))
      fail($sformatf("read of %03h answered %02b", read_addr, resp));
    if ((data & mask) !== (expect_data & mask))
      fail($sformatf("read of %03h returns %08h, expected %08h (mask %08h)", read_addr, data, expect_data, mask));
    reads_checked++;
  endfunction

  // -------------------------------------------------------------------------
  // Monitor

  always @(posedge core_clk) begin
    bit cfg_edge;
    bit core_released;
    bit cfg_released;
    bit both_low;
    bit cfg_stopped;
    bit reset_quiet;
    int result;
    output_beat_t head;
    longint latency;
    longint delay;
    longint ahead;
    int expect_resp;

    cycle++;
    cfg_edge = cfg_phase === 1'b1;
    phase_low_cycles = cfg_phase === 1'b0 ? phase_low_cycles + 1 : 0;

    // track resets
    core_released = core_rst_n && core_low_edges > 0;
    cfg_released = cfg_rst_n && cfg_low_edges > 0;
    both_low = !core_rst_n && !cfg_rst_n;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    if (both_low_edges > 0 && !both_low) begin
      restart_wait = 1;
      restart_deadline = cycle + RESTART_EDGES;
    end
    both_low_edges = both_low ? both_low_edges + 1 : 0;
    if (core_released) begin
      core_release_cycle = cycle;
      core_logic_reset = 0;
    end
    if (cfg_released) begin
      cfg_release_cycle = cycle;
      cfg_reset_count++;
      cfg_logic_reset = 0;
    end
    if (cfg_rst_n && cycle - cfg_release_cycle > CFG_OPEN_EDGES)
      cfg_closed = 0;

    // take a stopped cfg_clk in a reset of both domains as the register side closed and reset
    // The clock stops only after both, and from an all-unknown start no cfg_clk edge marks them.
    cfg_stopped = both_low && phase_low_cycles >= 2;

    // start judging once the power-on reset has acted on both domains
    if (both_low_edges == JUDGE_EDGES)
      judging = 1;
    if (judging && core_rst_n && cfg_rst_n && cycle - core_release_cycle > 12 && cycle - cfg_release_cycle > 12)
      settled = 1;

    // print port events around resets when asked
    if (trace && (core_low_edges > 0 || cfg_low_edges > 0 || cycle - core_release_cycle < 24 || cycle - cfg_release_cycle < 24))
      $display("trace %0d: core_rst_n %0d (%0d) cfg_rst_n %0d (%0d) phase %0d in %0d/%0d out %0d/%0d aw %0d/%0d w %0d/%0d b %0d/%0d ar %0d/%0d r %0d/%0d",
               cycle, core_rst_n, core_low_edges, cfg_rst_n, cfg_low_edges, cfg_phase, in_valid, in_ready,
               out_valid, out_ready, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid,
               s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready);

    // check control outputs for unknowns
    if (settled) begin
      if ($isunknown({in_ready, out_valid, cfg_phase, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_arready, s_axi_rvalid}))
        fail("control output unknown after reset");
      if (out_valid === 1'b1 && $isunknown(out_payload()))
        fail("out_data, out_chain or out_slot_start unknown while out_valid");
    end
    if (judging && !scan_en && scan_out !== '0)
      fail("scan_out not 0 outside scan shift");

    // check cfg_phase: it alternates while cfg_clk runs, which it does unless both resets are asserted
    if (judging) begin
      if (restart_wait && cfg_edge)
        restart_wait = 0;
      else if (restart_wait && cycle > restart_deadline) begin
        fail("cfg_clk did not restart after both resets");
        restart_wait = 0;
      end else if (!restart_wait && both_low_edges == 0 && cfg_edge == phase_previous)
        fail("cfg_phase does not alternate");
      if (both_low_edges >= STOP_EDGES && cfg_edge)
        fail("cfg_clk still running at the end of both resets");
    end

    // check that the AXI outputs change only on cfg_clk edges
    if (judging && axi_previous_valid && !phase_previous && axi_changed(axi_previous, axi_outputs()))
      fail($sformatf("AXI outputs changed without a cfg_clk edge (%018h to %018h)", axi_previous, axi_outputs()));
    axi_previous = axi_outputs();
    axi_previous_valid = judging;
    phase_previous = cfg_edge;

    // check the AXI ports while the register side is closed
    if (judging && cfg_closed) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI ready or valid high during cfg reset (edge %0d, %0d after release)",
                       cfg_low_edges, cfg_rst_n ? cycle - cfg_release_cycle : 0));
    end

    // apply the register reset once the register logic takes it
    if (((cfg_edge && cfg_low_edges >= CFG_LOGIC_EDGE) || cfg_stopped) && !cfg_logic_reset) begin
      cfg_logic_reset = 1;
      clear_mirror();
    end

    // judge each write response when it is first offered, and apply an OKAY write then
    if (s_axi_bvalid === 1'b1 && !bvalid_previous && write_outstanding && !cfg_closed) begin
      bvalid_first_cycle = cycle;
      accepted_resp = s_axi_bresp;
      expect_resp = expected_bresp();
      if (expect_resp != EITHER && s_axi_bresp !== 2'(expect_resp))
        fail($sformatf("write %08h (strobes %04b) to %03h answered %02b, expected %02b", accepted_data,
                       accepted_strb, accepted_addr, s_axi_bresp, 2'(expect_resp)));
      if (s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
        fail($sformatf("write response code %02b", s_axi_bresp));
      if (s_axi_bresp == OKAY)
        apply_write(accepted_addr, accepted_data, accepted_strb);
    end
    bvalid_previous = s_axi_bvalid === 1'b1;
    if (write_outstanding && core_low_edges == 1)
      core_reset_in_flight = 1;

    // follow AXI handshakes at cfg_clk edges
    if (cfg_edge && judging) begin
      if (s_axi_awvalid && s_axi_wvalid && (s_axi_awready !== s_axi_wready))
        fail("s_axi_awready and s_axi_wready differ");
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) begin
        if (cfg_closed)
          fail("AXI write taken during cfg reset");
        if (write_outstanding || read_outstanding)
          fail("AXI write taken before the previous response was accepted");
        accepted_addr = s_axi_awaddr;
        accepted_data = s_axi_wdata;
        accepted_strb = s_axi_wstrb;
        accepted_cycle = cycle;
        accepted_core_edges = core_low_edges;
        core_reset_in_flight = 0;
        write_outstanding = 1;
        writes_accepted++;
      end else if (cfg_rst_n && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1))
        fail("s_axi_awready or s_axi_wready high without a write taken");
      if (s_axi_arvalid && s_axi_arready) begin
        if (cfg_closed)
          fail("AXI read taken during cfg reset");
        if (write_outstanding || read_outstanding)
          fail("AXI read taken before the previous response was accepted");
        read_addr = s_axi_araddr;
        read_cycle = cycle;
        read_outstanding = 1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        if (!write_outstanding)
          fail("write response without a write");
        write_outstanding = 0;
        writes_answered++;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (!read_outstanding)
          fail("read response without a read");
        else
          check_read(s_axi_rdata, s_axi_rresp);
        read_outstanding = 0;
      end

    end

    // close the register side after the last transfer, which loses any response still owed
    if (((cfg_edge && cfg_low_edges >= CFG_LAST_EDGE) || cfg_stopped) && !cfg_closed) begin
      cfg_closed = 1;
      if (write_outstanding && accepted_addr[11:2] == REG_TAP_COMMAND[11:2] && accepted_data[0])
        bank_known[!model.active][mirror_tap_addr[5:2]][mirror_tap_addr[1:0]] = 0;
      write_outstanding = 0;
      read_outstanding = 0;
    end

    // check the output stream against the reference, ahead of this edge's input beat
    reset_quiet = core_low_edges == 0 && cycle - core_release_cycle > 16;
    if (out_valid === 1'b1 && judging) begin
      if (!offer_open) begin
        offer_open = 1;
        first_offer = cycle;
        if (model.released.size() == 0)
          fail($sformatf("output beat offered that no input beat owes (chain %0d)", out_chain));
        else begin
          head = model.released[0];
          if (check_skid && head.stream == model.stream) begin
            ahead = model.index - head.index - 1;
            if (ahead > LAG_BEATS + STALL_SKID)
              fail($sformatf("input ran %0d beats ahead of output beat %0d", ahead, head.index));
          end

          // the delay from the release beat is exact while out_ready is high and no guard acts
          if (cycle - burst_cycle > QUIET_CYCLES && reset_quiet && out_ready_low_cycle < head.release_cycle - 16) begin
            exact_checked++;
            if (cycle - head.release_cycle != OFFER_EDGES)
              fail($sformatf("output beat %0d of chain %0d offered %0d edges after its release beat, expected %0d",
                             head.index, head.chain, cycle - head.release_cycle, OFFER_EDGES));
          end
        end
      end
      if (out_ready) begin
        if (core_low_edges > CORE_LAST_EDGE)
          fail("output beat handed over during core reset");
        outputs_seen++;
        progress_cycle = cycle;
        if (owed_before_error > 0) begin
          owed_before_error--;
          if (owed_before_error == 0) begin
            drained_cycle = cycle;
            note("beats due before the order error delivered");
          end
        end
        if (model.released.size() > 0) begin
          head = model.released.pop_front();
          if (out_payload() !== {head.slot_start, head.chain, head.data})
            fail($sformatf("output beat %0d of stream %0d: got chain %0d slot %0d data %016h, expected chain %0d slot %0d data %016h",
                           head.index, head.stream, out_chain, out_slot_start, out_data,
                           head.chain, head.slot_start, head.data));
          if (measure) begin
            latency = cycle - head.accept_cycle;
            delay = first_offer - head.release_cycle;
            if (measured == 0 || latency < latency_min)
              latency_min = latency;
            if (measured == 0 || latency > latency_max)
              latency_max = latency;
            if (measured == 0 || delay < delay_min)
              delay_min = delay;
            if (measured == 0 || delay > delay_max)
              delay_max = delay;
            measured++;
          end
          if (chain_measure)
            add_chain_latency(head, latency);
          if (file_compare) begin
            if (file_out_next >= file_out_count)
              fail("more output beats than the case file holds");
            else begin
              if ({head.slot_start, head.chain, head.data} !== file_out[file_out_next][68:0])
                fail($sformatf("testbench reference and Python model differ at output beat %0d", file_out_next));
              if (out_payload() !== file_out[file_out_next][68:0])
                fail($sformatf("output beat %0d: got %017h, case file expects %017h",
                               file_out_next, out_payload(), file_out[file_out_next][68:0]));
            end
            file_out_next++;
          end
        end
        offer_open = 0;
      end
    end

    // check the output handshake rules, out_valid falling only after the last transfer of a core reset
    if (judging && hold_previous && core_low_edges <= CORE_LAST_EDGE) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell without a transfer");
      else if (out_payload() !== payload_previous)
        fail("output beat changed while held by out_ready");
    end
    hold_previous = out_valid === 1'b1 && !out_ready;
    payload_previous = out_payload();
    if (out_ready !== 1'b1) begin
      out_ready_low_cycle = cycle;
      out_ready_low_cycles++;
    end
    if (out_valid === 1'b1 && out_ready !== 1'b1)
      out_held_cycles++;

    // check that both streams are closed from the edge after the last transfer until the core has left reset
    if (judging && (core_low_edges > CORE_LAST_EDGE || (core_rst_n && cycle - core_release_cycle <= CORE_OPEN_EDGES))) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready high during core reset (edge %0d, %0d after release)", core_low_edges,
                       core_rst_n ? cycle - core_release_cycle : 0));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid high during core reset (edge %0d)", core_low_edges));
    end

    // take input beats into the reference
    if (in_valid && in_ready === 1'b1 && judging) begin
      if (core_low_edges > CORE_LAST_EDGE)
        fail("input beat taken during core reset");
      if (cycle - error_cycle > 2 && owed_before_error > 0)
        fail("input beat taken while beats due before an order error are undelivered");
      if (source_mode == SOURCE_ALWAYS)
        burst_cycle = cycle;
      result = model.beat(in_data, in_chain, in_gain, in_slot_start, cycle);
      beats_taken++;
      if (result == ORDER_ERROR) begin
        order_errors_seen++;
        error_cycle = cycle;
        owed_before_error = model.released.size();
        if (owed_before_error == 0)
          drained_cycle = cycle;
        status_set(2, 1);
        status_set(3, 0);
        status_set(4, 0, 0);
        note($sformatf("order error on chain %0d, %0d output beats due", in_chain, owed_before_error));
        if (out_valid === 1'b1 && !out_ready)
          case4_hits++;
      end
      if (result == TAKEN) begin
        if (model.index == 1) begin
          status_set(3, 1);
          status_set(4, 0);
        end
        if (model.index == LAG_BEATS)
          status_set(4, 0, 0);
        if (model.index == LAG_BEATS + 1)
          status_set(4, 1);
      end
      if (result == TAKEN && in_slot_start) begin
        slot_count++;
        last_slot_cycle = cycle;
        if (first_slot_cycle < 0)
          first_slot_cycle = cycle;
        if (swap_beats.size() < model.swaps_taken) begin
          swap_beats.push_back(model.index - 1);
          status_set(0, 1, 0);
          status_set(1, model.active);
          drain_end_cycle = cycle + DRAIN_CYCLES;
        end
      end
    end
    if (first_slot_cycle >= 0 && in_valid && in_ready !== 1'b1)
      stall_cycles++;

    // check that in_ready is high whenever none of the listed reasons holds
    if (judging && reset_quiet && cycle - burst_cycle > QUIET_CYCLES && cycle - out_ready_low_cycle > 32
        && owed_before_error == 0 && cycle - drained_cycle > 8 && cycle - error_cycle > 8
        && (model.released.size() == 0 || cycle - model.released[0].release_cycle <= OFFER_EDGES + 2)
        && in_ready !== 1'b1)
      fail("in_ready low with no reset, stall, guard or order error");

    // end a swap's drain window
    if (drain_end_cycle != 0 && cycle >= drain_end_cycle) begin
      status_set(0, 0);
      drain_end_cycle = 0;
    end

    // report beats that are owed but never offered
    if (model.released.size() > 0 && core_rst_n && !missing_reported
        && cycle - model.released[0].release_cycle > missing_limit && cycle - progress_cycle > missing_limit) begin
      fail($sformatf("output beat %0d owed since cycle %0d was never delivered",
                     model.released[0].index, model.released[0].release_cycle));
      missing_reported = 1;
    end

    // apply resets to the reference once the logic takes them
    if (core_low_edges == CORE_LOGIC_EDGE) begin
      model.core_reset();
      core_logic_reset = 1;
      offer_open = 0;
      missing_reported = 0;
      owed_before_error = 0;
      status_set(2, 0);
      status_set(3, 0);
      status_set(4, 0);
      if (drain_end_cycle != 0) begin
        status_set(0, 0);
        drain_end_cycle = 0;
      end
    end
    if (core_logic_reset && cfg_logic_reset && !both_applied) begin
      model.both_reset();
      both_applied = 1;
      drain_end_cycle = 0;
      status_set(0, 0);
      status_set(1, 0);
    end
    if (core_rst_n || cfg_rst_n)
      both_applied = 0;
    if (core_low_edges == CORE_LOGIC_EDGE) begin
      sat_uncertain = 0;
      chain_uncertain = 0;
    end
    follow_saturation();
  end

  // -------------------------------------------------------------------------
  // Input source

  typedef struct {
    input_beat_t beat;
    int          pause_before;
    bit          stall_output;
    bit          immediate;
  } source_entry_t;

  source_entry_t source_queue[$];
  source_entry_t presented;
  bit holding = 0;
  int source_mode = SOURCE_OFF;
  int rate_num = 7;
  int rate_den = 10;
  int rate_credit = 0;
  int random_pct = 70;
  bit predict_errors = 0;

  int out_ready_pct = 100;
  int out_force_low = 0;

  always @(posedge core_clk) begin
    bit accepted;
    bit offer;
    accepted = in_valid && in_ready === 1'b1;
    #(drive_delay);
    if (accepted)
      holding = 0;
    if (!holding && source_mode != SOURCE_OFF) begin
      offer = 0;
      if (source_mode == SOURCE_RATE) begin
        if (rate_credit < rate_den)
          rate_credit += rate_num;
        offer = rate_credit >= rate_den;
      end else if (source_mode == SOURCE_ALWAYS)
        offer = 1;
      else if (source_mode == SOURCE_RANDOM)
        offer = random_range(99, 0) < random_pct;

      // offer a directed beat in the cycle after the previous one, whatever the rate
      if (source_queue.size() > 0 && source_queue[0].immediate)
        offer = 1;
      if (source_queue.size() > 0 && source_queue[0].pause_before > 0) begin
        source_queue[0].pause_before--;
        offer = 0;
      end
      if (offer && source_queue.size() > 0) begin
        presented = source_queue.pop_front();
        holding = 1;
        if (source_mode == SOURCE_RATE && rate_credit >= rate_den)
          rate_credit -= rate_den;
        if (presented.stall_output || (predict_errors && model.would_error(presented.beat.chain, presented.beat.slot_start)))
          out_force_low = 24;
      end
    end
    in_valid = holding;
    if (holding) begin
      in_data = presented.beat.data;
      in_chain = presented.beat.chain[3:0];
      in_gain = presented.beat.gain[1:0];
      in_slot_start = presented.beat.slot_start;
    end

    // drive out_ready
    if (out_force_low > 0) begin
      out_force_low--;
      out_ready = 0;
    end else
      out_ready = random_range(99, 0) < out_ready_pct;
  end

  // -------------------------------------------------------------------------
  // Stream generator, which runs on regardless of the block's state

  int gen_round = 0;
  int gen_row = 0;
  int gen_chain = 0;
  int slot_rounds = 2;
  int gain_mode = 0;
  int gen_gain[16];
  bit quiet_data = 0;

  localparam int GAIN_ZERO = 0;
  localparam int GAIN_ALTERNATE = 1;
  localparam int GAIN_RANDOM = 2;

  function automatic logic [15:0] half_scale();
    return 16'(random_range(32767, 0)) - 16'd16384;
  endfunction

  function automatic input_beat_t next_beat();
    input_beat_t item;
    if (gen_row == 0) begin
      case (gain_mode)
        GAIN_ALTERNATE: gen_gain[gen_chain] = 1 + (gen_round + gen_chain) % 2;
        GAIN_RANDOM: gen_gain[gen_chain] = random_range(3, 0);
        GAIN_ZERO: gen_gain[gen_chain] = 0;
        default: gen_gain[gen_chain] = 0;
      endcase
    end
    item.data = {half_scale(), half_scale(), half_scale(), half_scale()};
    if (quiet_data)
      item.data = '0;
    item.chain = gen_chain;
    item.gain = gen_row == 0 ? gen_gain[gen_chain] : random_range(3, 0);
    item.slot_start = gen_row == 0 && gen_chain == 0 && gen_round % slot_rounds == 0;
    gen_chain++;
    if (gen_chain == CHAINS) begin
      gen_chain = 0;
      gen_row++;
      if (gen_row == ROWS) begin
        gen_row = 0;
        gen_round++;
      end
    end
    return item;
  endfunction

  function automatic void push_beat(input_beat_t item, int pause_before = 0, bit stall_output = 0,
                                    bit immediate = 0);
    source_entry_t entry;
    entry.beat = item;
    entry.pause_before = pause_before;
    entry.stall_output = stall_output;
    entry.immediate = immediate;
    source_queue.push_back(entry);
  endfunction

  function automatic void push_beats(int count);
    for (int i = 0; i < count; i++)
      push_beat(next_beat());
  endfunction

  // continue the stream to the end of the round and make the next round a slot start
  function automatic void push_slot_start();
    while (gen_row != 0 || gen_chain != 0)
      push_beat(next_beat());
    while (gen_round % slot_rounds != 0)
      gen_round++;
  endfunction

  // jump to a new slot start, which breaks the order of a stream in step
  function automatic void gen_next_slot();
    if (gen_row != 0 || gen_chain != 0) begin
      gen_row = 0;
      gen_chain = 0;
      gen_round++;
    end
    while (gen_round % slot_rounds != 0)
      gen_round++;
  endfunction

  // -------------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(drive_delay);
  endtask

  localparam int WAIT_LIMIT = 20000;

  task automatic wait_beats(longint count);
    longint start = cycle;
    while (beats_taken < count && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    #(drive_delay);
    if (beats_taken < count)
      fail($sformatf("input beat %0d not taken", count));
  endtask

  task automatic wait_source_empty();
    longint start = cycle;
    while ((source_queue.size() > 0 || holding) && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    #(drive_delay);
    if (source_queue.size() > 0 || holding)
      fail("input source stalled");
  endtask

  task automatic wait_swaps(int count);
    longint start = cycle;
    while (model.swaps_taken < count && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    #(drive_delay);
    if (model.swaps_taken < count)
      fail($sformatf("swap %0d not taken", count));
  endtask

  task automatic wait_order_errors(int count);
    longint start = cycle;
    while (order_errors_seen < count && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    #(drive_delay);
    if (order_errors_seen < count)
      fail($sformatf("order error %0d not seen", count));
  endtask

  task automatic wait_next_slot();
    int count;
    longint start = cycle;
    count = slot_count;
    while (slot_count == count && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    #(drive_delay);
    if (slot_count == count)
      fail("no slot start taken");
  endtask

  task automatic wait_stream_index(int index);
    longint start = cycle;
    while (!(model.synced && model.index >= index) && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    #(drive_delay);
    if (!(model.synced && model.index >= index))
      fail($sformatf("stream beat %0d not reached", index));
  endtask

  task automatic wait_drained(int limit = 3000);
    int waited = 0;
    while (model.released.size() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    #(drive_delay);
    if (model.released.size() > 0)
      fail($sformatf("%0d owed output beats not delivered", model.released.size()));
  endtask

  // -------------------------------------------------------------------------
  // AXI master on core_clk, acting at cfg_clk rising edges

  realtime last_cfg_edge = -1.0;
  int master_resets = 0;

  task automatic cfg_edge();
    do @(posedge core_clk); while (cfg_phase !== 1'b1);
    last_cfg_edge = $realtime;
  endtask

  // start a transfer at the edge that ended the previous one, or else at the next edge
  task automatic cfg_start();
    if ($realtime != last_cfg_edge)
      cfg_edge();
  endtask

  // wait while the master is held in reset with cfg_rst_n, then start at a cfg_clk edge
  task automatic master_start();
    if (cfg_rst_n !== 1'b1) begin
      while (cfg_rst_n !== 1'b1)
        @(posedge core_clk);
      cfg_edge();
    end else
      cfg_start();
    #(drive_delay);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    int resets;
    int waited;
    master_start();
    resets = master_resets;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    waited = 0;
    do begin
      cfg_edge();
      waited++;
      if (waited == 3000)
        fail($sformatf("AXI write to %03h not taken", addr));
      if (master_resets != resets) begin
        resp = LOST;
        return;
      end
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    #(drive_delay);
    if (master_resets != resets) begin
      resp = LOST;
      return;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    forever begin
      cfg_edge();
      if (master_resets != resets) begin
        resp = LOST;
        break;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        resp = s_axi_bresp;
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int resets;
    int waited;
    master_start();
    resets = master_resets;
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    waited = 0;
    data = 'x;
    do begin
      cfg_edge();
      waited++;
      if (waited == 3000)
        fail($sformatf("AXI read of %03h not taken", addr));
      if (master_resets != resets) begin
        resp = LOST;
        return;
      end
    end while (s_axi_arready !== 1'b1);
    #(drive_delay);
    if (master_resets != resets) begin
      resp = LOST;
      return;
    end
    s_axi_arvalid = 0;
    forever begin
      cfg_edge();
      if (master_resets != resets) begin
        resp = LOST;
        break;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        break;
      end
    end
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [1:0] expect_resp = OKAY,
                           logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expect_resp)
      fail($sformatf("write %08h to %03h answered %0b, expected %0b", data, addr, resp, expect_resp));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expect_resp)
      fail($sformatf("read of %03h answered %0b, expected %0b", addr, resp, expect_resp));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffffffff);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
  endtask

  task automatic expect_status(logic [31:0] value, logic [31:0] mask);
    expect_reg(REG_STATUS, value, mask);
  endtask

  // poll STATUS until the masked bits match
  task automatic wait_status(logic [31:0] value, logic [31:0] mask, int limit, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      read_reg(REG_STATUS, data);
      if ((data & mask) == (value & mask))
        break;
      if (cycle - start > limit) begin
        fail($sformatf("STATUS %08h after %0d cycles: %s", data, limit, what));
        break;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Tap words

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    int span;
    for (int f = 0; f < 16; f++) begin
      span = f / 2 == 1 ? 1536 : (f / 2 == 0 ? 512 : 384);
      word[12*f +: 12] = 12'(random_range(2 * span - 1, 0) - span);
    end
    return word;
  endfunction

  task automatic load_word(int chain, int gain, logic [191:0] word, logic [1:0] expect_resp = OKAY);
    for (int t = 0; t < 8; t++)
      if (mirror_stage[t] !== word[24*t +: 24])
        write_reg(REG_TAP_STAGE + 12'(4 * t), {8'h00, word[24*t +: 24]});
    if (mirror_tap_addr !== {chain[3:0], gain[1:0]})
      write_reg(REG_TAP_ADDR, {26'd0, chain[3:0], gain[1:0]});
    write_reg(REG_TAP_COMMAND, 32'h1, expect_resp);
  endtask

  // load random words for every chain and the gains in the mask
  task automatic load_bank(logic [3:0] gains);
    int words = 0;
    for (int c = 0; c < CHAINS; c++)
      for (int g = 0; g < 4; g++)
        if (gains[g]) begin
          load_word(c, g, random_word());
          words++;
        end
    note($sformatf("%0d tap words in the shadow bank", words));
  endtask

  // read a shadow word back through the staging registers
  task automatic read_word(int chain, int gain, output logic [191:0] word, input logic [1:0] expect_resp = OKAY);
    logic [31:0] data;
    write_reg(REG_TAP_ADDR, {26'd0, chain[3:0], gain[1:0]});
    write_reg(REG_TAP_COMMAND, 32'h2, expect_resp);
    for (int t = 0; t < 8; t++) begin
      read_reg(REG_TAP_STAGE + 12'(4 * t), data);
      word[24*t +: 24] = data[23:0];
    end
  endtask

  task automatic check_word(int chain, int gain, logic [191:0] expected, string what);
    logic [191:0] word;
    read_word(chain, gain, word);
    if (word !== expected)
      fail($sformatf("%s: shadow word %0d/%0d reads %048h, expected %048h", what, chain, gain, word, expected));
  endtask

  task automatic request_swap(logic [1:0] expect_resp = OKAY);
    write_reg(REG_CONTROL, 32'h1, expect_resp);
  endtask

  // -------------------------------------------------------------------------
  // Resets

  // the AXI master is reset with cfg_rst_n, so it withdraws its requests and forgets what it owes
  task automatic assert_resets(bit core, bit cfg);
    if (core)
      core_rst_n = 0;
    if (cfg) begin
      cfg_rst_n = 0;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      master_resets++;
    end
  endtask

  task automatic release_resets(bit core, bit cfg);
    if (core)
      core_rst_n = 1;
    if (cfg)
      cfg_rst_n = 1;
  endtask

  // hold resets low across length rising edges, starting and ending a quarter period after an edge
  task automatic pulse_reset(bit core, bit cfg, int length = 16);
    @(posedge core_clk);
    #(drive_delay);
    assert_resets(core, cfg);
    repeat (length) @(posedge core_clk);
    #(drive_delay);
    release_resets(core, cfg);
  endtask

  // power on with both resets, optionally with a write that waits for the master's own reset to end
  task automatic start_up(bit write_at_release);
    logic [31:0] data;
    logic [1:0] resp;
    core_rst_n = 0;
    cfg_rst_n = 0;
    fork
      begin
        repeat (20) @(posedge core_clk);
        #(drive_delay);
        core_rst_n = 1;
        cfg_rst_n = 1;
      end
      if (write_at_release) begin
        repeat (7) @(posedge core_clk);
        axi_write(REG_TAP_ADDR, 32'h2b, 4'hf, resp);
        if (resp !== OKAY)
          fail($sformatf("write offered at the end of the power-on reset answered %0b", resp));
      end
    join
    if (write_at_release) begin
      expect_reg(REG_TAP_ADDR, 32'h2b);
      note("write offered in the first cfg_clk cycle after power-on reset taken and answered");
    end
    read_reg(REG_ID, data);
    if (data[31:16] !== 16'h0ccf || data[15:8] !== 8'd2 || data[7:0] < 3 || data[7:0] > 8)
      fail($sformatf("ID reads %08h", data));
    model.taps = data[7:0];
    note($sformatf("ID %08h, TAPS %0d", data, model.taps));
  endtask

  // -------------------------------------------------------------------------
  // Case files

  logic [31:0] case_params[8];
  logic [71:0] case_in[CASE_WORDS];
  logic [199:0] case_taps[256];

  task automatic read_case(string name);
    string prefix;
    prefix = {"tests/cases/", name};
    $readmemh({prefix, "_params.hex"}, case_params);
    if (case_params[1] > CASE_WORDS || case_params[2] > CASE_WORDS || case_params[3] + case_params[4] > 256)
      fail("case files larger than the testbench arrays");
    $readmemh({prefix, "_in.hex"}, case_in, 0, case_params[1] - 1);
    $readmemh({prefix, "_out.hex"}, file_out, 0, case_params[2] - 1);
    $readmemh({prefix, "_taps.hex"}, case_taps, 0, case_params[3] + case_params[4] - 1);
    file_out_count = case_params[2];
    file_out_next = 0;
    note($sformatf("case %s: TAPS %0d, %0d input beats, %0d output beats", name, case_params[0],
                   case_params[1], case_params[2]));
    if (case_params[0] != model.taps)
      fail($sformatf("case files hold TAPS %0d, the design has %0d: run python3 tests/gen_cases.py --taps %0d",
                     case_params[0], model.taps, model.taps));
  endtask

  task automatic load_case_taps(int first, int count);
    for (int i = first; i < first + count; i++)
      load_word(int'(case_taps[i][197:194]), int'(case_taps[i][193:192]), case_taps[i][191:0]);
    note($sformatf("%0d tap words from the case in the shadow bank", count));
  endtask

  function automatic void push_case_beats();
    input_beat_t item;
    for (int i = 0; i < case_params[1]; i++) begin
      item.data = case_in[i][63:0];
      item.chain = case_in[i][67:64];
      item.gain = case_in[i][69:68];
      item.slot_start = case_in[i][70];
      push_beat(item);
    end
  endfunction

  function automatic void reset_measures();
    measure = 1;
    measured = 0;
  endfunction

  function automatic void print_latency();
    note($sformatf("latency %0d to %0d cycles, output delay %0d to %0d cycles over %0d beats",
                   latency_min, latency_max, delay_min, delay_max, measured));
  endfunction

  // Add an output beat to its chain's latency, before or after the swap taken in traffic
  // The latency in samples counts the samples of the chain taken after the beat, up to the edge that
  // hands it over.
  function automatic void add_chain_latency(output_beat_t head, longint latency);
    int side;
    int chain;
    longint samples;
    side = swap_beats.size() > 1 && head.index >= swap_beats[1];
    chain = int'(head.chain);
    if (head.stream != model.stream) begin
      fail("output beat of an earlier stream in the chain latency");
      return;
    end
    samples = 2 * ((model.index - 1 - head.index) / CHAINS);
    if (chain_beats[side][chain] == 0) begin
      chain_first[side][chain] = latency;
      chain_min[side][chain] = latency;
      chain_max[side][chain] = latency;
      chain_samples_first[side][chain] = samples;
      chain_samples_min[side][chain] = samples;
      chain_samples_max[side][chain] = samples;
    end
    chain_last[side][chain] = latency;
    chain_samples_last[side][chain] = samples;
    if (latency < chain_min[side][chain])
      chain_min[side][chain] = latency;
    if (latency > chain_max[side][chain])
      chain_max[side][chain] = latency;
    if (samples < chain_samples_min[side][chain])
      chain_samples_min[side][chain] = samples;
    if (samples > chain_samples_max[side][chain])
      chain_samples_max[side][chain] = samples;
    chain_beats[side][chain]++;
  endfunction

  // Print the chain latency table and judge it
  function automatic void print_chain_latency();
    string side_name[2] = '{"before", "after"};
    string row;
    if (swap_beats.size() < 2) begin
      fail("no swap taken in traffic for the chain latency");
      return;
    end
    $display("LATENCY swap at input beat %0d, each side as beats, then first, last, min and max", swap_beats[1]);
    for (int c = 0; c < CHAINS; c++) begin
      row = $sformatf("LATENCY chain %2d", c);
      for (int side = 0; side < 2; side++)
        row = {row, $sformatf(" %s %4d beats %5d %5d %5d %5d cycles %4d %4d %4d %4d samples", side_name[side],
                              chain_beats[side][c], chain_first[side][c], chain_last[side][c], chain_min[side][c],
                              chain_max[side][c], chain_samples_first[side][c], chain_samples_last[side][c],
                              chain_samples_min[side][c], chain_samples_max[side][c])};
      $display("%s", row);
    end
    $display("LATENCY out_ready low in %0d cycles, output held in %0d cycles, input stalled in %0d cycles",
             out_ready_low_cycles, out_held_cycles, stall_cycles);

    for (int c = 0; c < CHAINS; c++) begin
      for (int side = 0; side < 2; side++) begin
        if (chain_beats[side][c] == 0)
          fail($sformatf("chain %0d has no output beat %s the swap", c, side_name[side]));
        else begin
          if (chain_min[side][c] != chain_max[side][c])
            fail($sformatf("chain %0d latency varies %s the swap, %0d to %0d cycles", c, side_name[side],
                           chain_min[side][c], chain_max[side][c]));
          if (chain_samples_min[side][c] != LAG_SAMPLES || chain_samples_max[side][c] != LAG_SAMPLES)
            fail($sformatf("chain %0d latency %0d to %0d samples %s the swap, expected %0d", c, chain_samples_min[side][c],
                           chain_samples_max[side][c], side_name[side], LAG_SAMPLES));
        end
      end
      if (chain_beats[0][c] != 0 && chain_beats[1][c] != 0 && chain_min[1][c] != chain_min[0][c])
        fail($sformatf("chain %0d latency differs across the swap, %0d cycles before and %0d after", c,
                       chain_min[0][c], chain_min[1][c]));
      if (chain_beats[0][c] != 0 && chain_min[0][c] != chain_min[0][0])
        fail($sformatf("chain %0d latency %0d cycles before the swap, chain 0 %0d cycles", c, chain_min[0][c],
                       chain_min[0][0]));
    end
    if (out_ready_low_cycles != 0)
      fail($sformatf("out_ready low in %0d cycles of the run", out_ready_low_cycles));
    if (out_held_cycles != 0)
      fail($sformatf("output held in %0d cycles of the run", out_held_cycles));
  endfunction

  // -------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    read_case("workload");
    load_case_taps(0, case_params[3]);
    request_swap();
    expect_status(SWAP_PENDING, SWAP_PENDING | ACTIVE_BANK | SYNCED);
    file_compare = 1;
    reset_measures();
    chain_measure = 1;
    push_case_beats();
    rate_num = 7;
    rate_den = 10;
    source_mode = SOURCE_RATE;
    note("traffic at 7 beats in 10 cycles");

    // load the second bank once the first swap has completed
    wait_stream_index(1);
    wait_status(ACTIVE_BANK, ACTIVE_BANK | SWAP_PENDING, 2000, "first swap not completed");
    load_case_taps(case_params[3], case_params[4]);
    wait_stream_index(case_params[5]);
    request_swap();
    note("second swap requested");
    if (model.index >= case_params[6] || !model.synced)
      fail("second swap requested too late for the case");

    wait_source_empty();
    wait_drained();
    if (file_out_next != file_out_count)
      fail($sformatf("%0d of %0d output beats received", file_out_next, file_out_count));
    if (swap_beats.size() != 2 || swap_beats[0] != 0 || swap_beats[1] != case_params[6])
      fail("swaps not taken at the case's slot starts");
    expect_status(active_bits() | SYNCED | PRIMED, 32'h1f);
    chain_measure = 0;
    print_latency();
    note($sformatf("%0d output beats compared with the Python model and the testbench reference", file_out_next));
    print_chain_latency();
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE cycles %0d", cycle);
    if (stall_cycles != 0)
      fail("in_ready fell during the workload");
    if (latency_max != latency_min)
      fail("end-to-end latency not constant");
  endtask

  task automatic run_saturation();
    longint window_start;
    longint window_beats;
    real load_pct;
    load_bank(4'b0001);
    request_swap();
    push_beats(12 * ROUND_BEATS);
    reset_measures();
    source_mode = SOURCE_ALWAYS;
    note("input offered in every cycle");
    wait_stream_index(LAG_BEATS + ROUND_BEATS);
    window_start = cycle;
    window_beats = beats_taken;
    wait_beats(beats_taken + 6 * ROUND_BEATS);
    load_pct = 100.0 * (beats_taken - window_beats) / (cycle - window_start);
    note($sformatf("%0d beats in %0d cycles", beats_taken - window_beats, cycle - window_start));
    note($sformatf("in_ready low with in_valid high in %0d cycles", stall_cycles));
    $display("FIGURE max_load_pct %0.1f", load_pct);
    if (load_pct < 70.0)
      fail("accepted load below 70% of cycles");
    wait_source_empty();
    wait_drained();
    print_latency();
  endtask

  task automatic run_cadence();
    load_bank(4'b0001);
    request_swap();
    push_beats(4096 + 2 * CHAINS);
    reset_measures();
    rate_num = 4096;
    rate_den = 5875;
    source_mode = SOURCE_RATE;
    note("traffic at 4096 beats in 5875 cycles");
    wait_source_empty();
    wait_drained();
    print_latency();
    if (measured != 4096 + 2 * CHAINS - LAG_BEATS)
      fail($sformatf("%0d output beats measured", measured));
    if (delay_max != delay_min)
      fail("delay from input beat k + 1008 to output beat k not constant");
    if (latency_max - latency_min > 1)
      fail("end-to-end latency varies by more than one cycle");
    if (stall_cycles != 0)
      fail("in_ready fell at the exact cadence");
  endtask

  task automatic run_stalls();
    load_bank(4'b0110);
    request_swap();
    gain_mode = GAIN_ALTERNATE;
    push_beats(6 * ROUND_BEATS);
    check_skid = 1;
    missing_limit = 2000;
    rate_num = 7;
    rate_den = 10;
    source_mode = SOURCE_RATE;
    note("random out_ready at 60%");
    out_ready_pct = 60;
    wait_stream_index(LAG_BEATS + 2 * ROUND_BEATS);
    note("out_ready low for 300 cycles");
    out_force_low = 300;
    wait_cycles(400);
    note("random out_ready at 30%");
    out_ready_pct = 30;
    wait_source_empty();
    out_ready_pct = 100;
    wait_drained(2000);
    note($sformatf("%0d output beats checked", outputs_seen));
  endtask

  task automatic inject_error(int kind);
    input_beat_t item;
    item = next_beat();
    case (kind)
      0: item.chain = (item.chain + 5) % CHAINS;
      1: item = next_beat();
      default: item.slot_start = 1;
    endcase
    push_beat(item, 0, 1);
  endtask

  task automatic run_errors();
    read_case("errors");
    load_case_taps(0, case_params[3]);
    request_swap();
    file_compare = 1;
    predict_errors = 1;
    push_case_beats();
    rate_num = 7;
    rate_den = 10;
    source_mode = SOURCE_RATE;
    note("order error case from the Python model");
    wait_source_empty();
    wait_drained();
    if (file_out_next != file_out_count)
      fail($sformatf("%0d of %0d output beats received", file_out_next, file_out_count));
    note($sformatf("%0d order errors, %0d output beats compared with the case", order_errors_seen, file_out_next));
    expect_status(ORDER_ERROR_BIT | SYNCED | PRIMED, ORDER_ERROR_BIT | SYNCED | PRIMED);
    write_reg(REG_CONTROL, 32'h2);
    expect_status(SYNCED | PRIMED, ORDER_ERROR_BIT | SYNCED | PRIMED);
    file_compare = 0;

    // errors while the output is held by out_ready
    for (int kind = 0; kind < 3; kind++) begin
      gen_next_slot();
      push_beats(LAG_BEATS + 40 + random_range(400, 0));
      inject_error(kind);
      push_beats(2 * CHAINS + random_range(30, 0));
      wait_source_empty();
      wait_drained();
      if (kind == 1)
        expect_status(ORDER_ERROR_BIT, ORDER_ERROR_BIT | SYNCED | PRIMED);
      note($sformatf("error kind %0d with the output held: due beats delivered", kind));
    end
    if (case4_hits == 0)
      fail("no order error met a held output beat");
    note($sformatf("%0d order errors met a held output beat", case4_hits));

    // resynchronize once more and check the output primes again
    gen_next_slot();
    push_beats(LAG_BEATS + 64);
    wait_source_empty();
    wait_drained();
    expect_status(SYNCED | PRIMED, SYNCED | PRIMED);
    run_restart_sweep();
  endtask

  task automatic run_gains();
    load_bank(4'b0110);
    request_swap();
    gain_mode = GAIN_ALTERNATE;
    slot_rounds = 3;
    rate_num = 7;
    rate_den = 10;
    source_mode = SOURCE_RATE;

    // pause 700 cycles ahead of round 2, which is no slot start
    push_beats(2 * ROUND_BEATS);
    push_beat(next_beat(), 700);
    push_beats(ROUND_BEATS - 1);
    note("gain change on every chain at each round, pause ahead of round 2");
    wait_stream_index(1);
    wait_status(ACTIVE_BANK, ACTIVE_BANK | SWAP_PENDING, 2000, "first swap not completed");
    load_bank(4'b0110);
    wait_stream_index(2 * ROUND_BEATS + 1);
    request_swap();

    // pause ahead of the slot start that takes the swap
    push_beat(next_beat(), 700);
    push_beats(3 * ROUND_BEATS - 1);
    wait_source_empty();
    wait_drained();
    if (swap_beats.size() != 2 || swap_beats[1] != 3 * ROUND_BEATS)
      fail("second swap not taken at round 3");
    note($sformatf("%0d output beats checked across the swap", outputs_seen));
    run_abort_sweep();
    run_first_tap_sweep();
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [191:0] word;
    logic [191:0] other;
    longint write_cycle;
    longint read_cycle;

    // reset values
    expect_reg(REG_CONTROL, 0);
    expect_reg(REG_STATUS, 0);
    expect_reg(REG_TAP_ADDR, 0);
    expect_reg(REG_TAP_COMMAND, 0);
    for (int t = 0; t < 8; t++)
      expect_reg(REG_TAP_STAGE + 12'(4 * t), 0);
    note("reset values");

    // unnamed bits, byte strobes and ignored address bits
    write_reg(REG_TAP_ADDR, 32'hffffffff);
    expect_reg(REG_TAP_ADDR, 32'h3f);
    write_reg(REG_TAP_STAGE + 12'h8, 32'hffffffff);
    expect_reg(REG_TAP_STAGE + 12'h8, 32'h00ffffff);
    write_reg(REG_TAP_STAGE + 12'h8, 32'h12345678, OKAY, 4'b0010);
    expect_reg(REG_TAP_STAGE + 12'h8, 32'h00ff56ff);
    write_reg(REG_TAP_STAGE + 12'h8, 32'h00abcdef, OKAY, 4'b0101);
    expect_reg(REG_TAP_STAGE + 12'h8, 32'h00ab56ef);
    write_reg(REG_TAP_ADDR, 32'h00000015, OKAY, 4'b1110);
    expect_reg(REG_TAP_ADDR, 32'h3f);
    write_reg(REG_TAP_ADDR + 12'h3, 32'h00000015);
    expect_reg(REG_TAP_ADDR + 12'h2, 32'h15);
    write_reg(REG_CONTROL, 32'h1, OKAY, 4'b1110);
    expect_reg(REG_STATUS, 0);
    note("byte strobes and unnamed fields");

    // refused accesses
    write_reg(REG_ID, 32'h0, SLVERR);
    write_reg(REG_STATUS, 32'hff, SLVERR);
    expect_reg(REG_STATUS, 0);
    for (int i = 0; i < 5; i++) begin
      logic [11:0] addr;
      addr = i == 0 ? 12'h014 : i == 1 ? 12'h018 : i == 2 ? 12'h01c : i == 3 ? 12'h040 : 12'hffc;
      write_reg(addr, 32'hffffffff, SLVERR);
      read_reg(addr, data, SLVERR);
      if (data !== 0)
        fail($sformatf("address %03h outside the map reads %08h", addr, data));
    end
    note("SLVERR for ID, STATUS and addresses outside the map");

    // write and read offered in the same cycle
    for (int same = 0; same < 2; same++) begin
      cfg_edge();
      #(drive_delay);
      s_axi_awaddr = REG_TAP_STAGE + 12'h4;
      s_axi_wdata = same ? 32'h00a5a5a5 : 32'h005a5a5a;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      s_axi_araddr = same ? REG_TAP_STAGE + 12'h4 : REG_TAP_ADDR;
      s_axi_arvalid = 1;
      write_cycle = 0;
      read_cycle = 0;
      write_resp = LOST;
      read_resp = LOST;
      while (write_resp === LOST || read_resp === LOST) begin
        cfg_edge();
        if (s_axi_awvalid && s_axi_awready && s_axi_wready)
          write_cycle = cycle;
        if (s_axi_arvalid && s_axi_arready)
          read_cycle = cycle;
        if (s_axi_bvalid && s_axi_bready)
          write_resp = s_axi_bresp;
        if (s_axi_rvalid && s_axi_rready) begin
          read_resp = s_axi_rresp;
          data = s_axi_rdata;
        end
        #(drive_delay);
        if (write_cycle != 0)
          {s_axi_awvalid, s_axi_wvalid} = 2'b00;
        if (read_cycle != 0)
          s_axi_arvalid = 0;
      end
      if (read_cycle <= write_cycle)
        fail("read served before the write offered in the same cycle");
      if (write_resp !== OKAY || read_resp !== OKAY)
        fail("write and read in the same cycle not answered OKAY");
      if (same && data !== 32'h00a5a5a5)
        fail($sformatf("read after a write to the same register returns %08h", data));
      if (!same && data !== 32'h15)
        fail($sformatf("read of another register returns %08h", data));
    end
    note("write served ahead of a read offered in the same cycle");

    // no request taken while a response waits
    s_axi_bready = 0;
    fork
      write_reg(REG_TAP_ADDR, 32'h21);
      begin
        wait_cycles(8);
        expect_reg(REG_TAP_ADDR, 32'h21);
      end
      begin
        wait_cycles(30);
        s_axi_bready = 1;
      end
    join
    note("one transaction at a time");

    // tap write, read-back and refused commands
    word = random_word();
    other = random_word();
    load_word(9, 2, word);
    for (int t = 0; t < 8; t++)
      expect_reg(REG_TAP_STAGE + 12'(4 * t), {8'h0, word[24*t +: 24]});
    load_word(9, 3, other);
    check_word(9, 2, word, "read-back");
    check_word(9, 3, other, "read-back");
    write_reg(REG_TAP_COMMAND, 32'h3, SLVERR);
    for (int t = 0; t < 8; t++)
      expect_reg(REG_TAP_STAGE + 12'(4 * t), {8'h0, other[24*t +: 24]});
    load_word(9, 2, other ^ {8{24'h000fff}});
    check_word(9, 2, other ^ {8{24'h000fff}}, "rewrite");
    write_reg(REG_TAP_COMMAND, 32'h0, OKAY, 4'b1110);
    expect_reg(REG_TAP_COMMAND, 0);
    note("tap write and read-back, WRITE with READ refused");

    // shadow access refused while a swap is pending
    load_bank(4'b0001);
    request_swap();
    expect_status(SWAP_PENDING, SWAP_PENDING | ACTIVE_BANK);
    request_swap(SLVERR);
    write_reg(REG_CONTROL, 32'h3, SLVERR);
    load_word(1, 0, random_word(), SLVERR);
    write_reg(REG_TAP_COMMAND, 32'h2, SLVERR);
    slot_rounds = 3;
    push_beats(3 * ROUND_BEATS + LAG_BEATS);
    rate_num = 7;
    rate_den = 10;
    source_mode = SOURCE_RATE;
    wait_stream_index(1);
    wait_status(ACTIVE_BANK | SYNCED, ACTIVE_BANK | SWAP_PENDING | SYNCED, 2000, "first swap not completed");
    load_bank(4'b0001);
    request_swap();
    expect_status(SWAP_PENDING | ACTIVE_BANK, SWAP_PENDING | ACTIVE_BANK);
    note("DR-10: swap requested, shadow refused until the old blocks are done");
    write_reg(REG_TAP_COMMAND, 32'h1, SLVERR);
    wait_stream_index(3 * ROUND_BEATS + 1);
    expect_status(SWAP_PENDING, SWAP_PENDING | ACTIVE_BANK);
    for (int t = 0; t < 8; t++)
      write_reg(REG_TAP_STAGE + 12'(4 * t), 32'h0);
    write_reg(REG_TAP_ADDR, {26'd0, 4'd4, 2'd0});
    write_reg(REG_TAP_COMMAND, 32'h1, SLVERR);
    write_reg(REG_TAP_COMMAND, 32'h2, SLVERR);
    expect_reg(REG_TAP_STAGE, 0);
    wait_status(0, SWAP_PENDING | ACTIVE_BANK, 2000, "swap still pending");
    check_word(4, 0, model.bank_word(!model.active, 4, 0), "old bank after refused accesses");
    note("shadow access refused while SWAP_PENDING, taps unchanged");

    // order error flag and CLEAR_ERROR
    wait_source_empty();
    inject_error(0);
    push_beats(32);
    wait_source_empty();
    wait_drained();
    expect_status(ORDER_ERROR_BIT, ORDER_ERROR_BIT | SYNCED);
    write_reg(REG_CONTROL, 32'h2, OKAY, 4'b1110);
    expect_status(ORDER_ERROR_BIT, ORDER_ERROR_BIT);
    write_reg(REG_CONTROL, 32'h2);
    expect_status(0, ORDER_ERROR_BIT);
    note("ORDER_ERROR and CLEAR_ERROR");

    run_swap_boundary();
    run_clear_race();
  endtask

  // offer one beat now, outside the source queue, a quarter period after an edge
  task automatic present_now(input_beat_t item);
    presented.beat = item;
    presented.pause_before = 0;
    presented.stall_output = 0;
    presented.immediate = 0;
    holding = 1;
    in_valid = 1;
    in_data = item.data;
    in_chain = item.chain[3:0];
    in_gain = item.gain[1:0];
    in_slot_start = item.slot_start;
  endtask

  task automatic wait_presented_taken();
    longint start = cycle;
    while (holding && cycle - start < 100)
      wait_cycles(1);
    if (holding)
      fail("directed beat not taken");
  endtask

  // run the stream in step up to the chain 0 beat of a slot round and stop there
  task automatic stop_before_slot();
    push_slot_start();
    wait_source_empty();
    if (!model.synced || model.expected_chain() != 0 || model.expected_row() != 0)
      fail("stream not at a round boundary in step");
    wait_drained();
  endtask

  // SWAP whose write response is first offered in the cycle that takes a slot start beat, and
  // one cycle after it
  task automatic run_swap_boundary();
    input_beat_t item;
    int swaps;
    int latency;
    longint accepts;

    slot_rounds = 2;
    wait_status(0, SWAP_PENDING, 3000, "swap still pending");
    load_bank(4'b0001);
    gen_next_slot();
    push_beats(ROUND_BEATS);
    stop_before_slot();

    // slot start taken in the cycle in which the response is first offered
    item = next_beat();
    if (!item.slot_start)
      fail("directed beat is no slot start");
    swaps = model.swaps_taken;
    fork
      request_swap();
      begin
        do
          wait_cycles(1);
        while (s_axi_bvalid !== 1'b1);
        present_now(item);
      end
    join
    wait_presented_taken();
    latency = bvalid_first_cycle - accepted_cycle;
    if (last_slot_cycle != bvalid_first_cycle)
      fail($sformatf("slot start taken at cycle %0d, SWAP response first offered at %0d", last_slot_cycle,
                     bvalid_first_cycle));
    if (model.swaps_taken != swaps + 1)
      fail("SWAP answered in the cycle of the slot start beat not taken by the reference");
    expect_status(SWAP_PENDING | active_bits() | SYNCED, SWAP_PENDING | ACTIVE_BANK | SYNCED);
    note($sformatf("SWAP response %0d cycles after the request, slot start in its first cycle: swap taken",
                   latency));
    push_beats(ROUND_BEATS - 1);
    push_beats(ROUND_BEATS);
    stop_before_slot();
    wait_status(0, SWAP_PENDING, 3000, "swap still pending");

    // slot start taken one cycle before the response is first offered
    load_bank(4'b0001);
    push_beats(2 * ROUND_BEATS);
    stop_before_slot();
    item = next_beat();
    swaps = model.swaps_taken;
    accepts = writes_accepted;
    fork
      request_swap();
      begin
        while (writes_accepted == accepts)
          wait_cycles(1);
        while (cycle < accepted_cycle + latency - 2)
          wait_cycles(1);
        present_now(item);
      end
    join
    wait_presented_taken();
    if (last_slot_cycle != bvalid_first_cycle - 1)
      fail($sformatf("slot start taken at cycle %0d, SWAP response first offered at %0d, not one cycle later",
                     last_slot_cycle, bvalid_first_cycle));
    if (model.swaps_taken != swaps)
      fail("reference took a swap answered after the slot start beat");
    expect_status(SWAP_PENDING | active_bits(), SWAP_PENDING | ACTIVE_BANK);
    note("slot start one cycle before the SWAP response: swap stays requested");

    // the next slot start takes it
    push_beats(2 * ROUND_BEATS - 1);
    push_beats(LAG_BEATS + 2 * CHAINS);
    wait_source_empty();
    wait_drained();
    if (model.swaps_taken != swaps + 1)
      fail("requested swap not taken at the next slot start");
    note("outputs exact on both sides of the SWAP boundary");
  endtask

  // CLEAR_ERROR whose response is first offered in the cycle that takes an order error beat
  task automatic run_clear_race();
    input_beat_t item;
    push_slot_start();
    push_beats(LAG_BEATS + 40);
    wait_source_empty();
    wait_drained();
    item = next_beat();
    item.chain = (item.chain + 3) % CHAINS;
    fork
      write_reg(REG_CONTROL, 32'h2);
      begin
        do
          wait_cycles(1);
        while (s_axi_bvalid !== 1'b1);
        present_now(item);
      end
    join
    wait_presented_taken();
    if (error_cycle != bvalid_first_cycle)
      fail($sformatf("order error at cycle %0d, CLEAR_ERROR response first offered at %0d", error_cycle,
                     bvalid_first_cycle));
    wait_cycles(2 * STATUS_WINDOW);
    expect_status(ORDER_ERROR_BIT, ORDER_ERROR_BIT | SYNCED);
    note("CLEAR_ERROR in the cycle of an order error: the error stays set");
    gen_next_slot();
    push_beats(LAG_BEATS + 64);
    wait_source_empty();
    wait_drained();
    write_reg(REG_CONTROL, 32'h2);
    expect_status(SYNCED | PRIMED, ORDER_ERROR_BIT | SYNCED | PRIMED);
  endtask

  // a requested swap and a slot start beat taken at edge 4 of a core reset, the last beat before
  // the input closes
  task automatic run_slot_at_reset();
    input_beat_t item;
    int swaps;
    slot_rounds = 2;
    wait_status(0, SWAP_PENDING, 3000, "swap still pending");
    load_bank(4'b0001);
    stop_source();
    source_queue.delete();
    gen_next_slot();
    push_beats(4 * ROUND_BEATS);
    source_mode = SOURCE_RATE;
    stop_before_slot();
    request_swap();
    item = next_beat();
    swaps = model.swaps_taken;
    wait_cycles(1);
    assert_resets(1, 0);
    wait_cycles(CORE_LAST_EDGE - 1);
    present_now(item);
    wait_cycles(1);
    if (last_slot_cycle != cycle || core_low_edges != CORE_LAST_EDGE)
      fail($sformatf("slot start not taken at edge %0d of the core reset", CORE_LAST_EDGE));
    if (model.swaps_taken != swaps + 1)
      fail("slot start at the last edge of a core reset did not take the swap in the reference");
    holding = 0;
    in_valid = 0;
    wait_cycles(16 - CORE_LAST_EDGE - 1);
    release_resets(1, 0);
    expect_status(active_bits(), ACTIVE_BANK | SWAP_PENDING | SYNCED);
    note("slot start at the last edge before a core reset: swap taken and completed by the reset");
    gen_next_slot();
    push_beats(LAG_BEATS + 2 * CHAINS);
    wait_source_empty();
    wait_drained();
  endtask

  // order errors at 24 consecutive beats of a round, so that one of them meets the tap read of a block
  task automatic run_abort_sweep();
    input_beat_t item;
    slot_rounds = 2;
    gen_next_slot();
    push_beats(LAG_BEATS + 2 * CHAINS);
    for (int step = 0; step < 24; step++) begin
      push_beats(4 + step);
      item = next_beat();
      item.chain = (item.chain + 7) % CHAINS;
      push_beat(item);
      gen_next_slot();
      push_beats(LAG_BEATS + 2 * CHAINS);
      wait_source_empty();
    end
    wait_drained();
    note($sformatf("%0d order errors swept across a block, first blocks after each exact", order_errors_seen));
  endtask

  function automatic void push_wrong_chain(int pause_before = 0, bit immediate = 0);
    input_beat_t item;
    item = next_beat();
    item.chain = (item.chain + 7) % CHAINS;
    push_beat(item, pause_before, 0, immediate);
  endfunction

  // order errors a few beats into a round that starts on an idle sequencer, while the tap word of its
  // first block may be on its way, each followed by a slot start of another gain state
  task automatic run_first_tap_sweep();
    input_beat_t item;
    int errors_before;
    slot_rounds = 2;
    errors_before = order_errors_seen;
    for (int step = 2; step <= 4; step++) begin

      // end the stream, then start a round once the sequencer has finished the written rounds
      push_wrong_chain();
      gen_next_slot();
      item = next_beat();
      item.gain = 2;
      push_beat(item, 700);

      // break the round at beat step, with back-to-back beats from its slot start
      for (int beat = 1; beat < step; beat++)
        push_beat(next_beat(), 0, 0, 1);
      push_wrong_chain(0, 1);

      // resynchronize on a slot start whose block takes the other gain state
      gen_next_slot();
      item = next_beat();
      item.gain = 1;
      push_beat(item);
      push_beats(LAG_BEATS + 2 * CHAINS - 1);
      wait_source_empty();
      note($sformatf("order error at beat %0d of a round started on an idle sequencer", step));
    end
    wait_drained();
    if (order_errors_seen - errors_before != 6)
      fail($sformatf("%0d order errors in the first block sweep, expected 6", order_errors_seen - errors_before));
    note("3 streams whose discarded first round had read its first tap word checked");
  endtask

  // a slot start right behind an order error, whose last good beat is a round's first beat, swept
  // over the first cycles of the sequencer's next round, which reads history from the same buffer
  task automatic run_restart_sweep();
    int errors_before;
    predict_errors = 0;
    slot_rounds = 2;
    errors_before = order_errors_seen;

    // start a stream of two full rounds
    push_wrong_chain();
    gen_next_slot();
    push_beats(2 * ROUND_BEATS);
    for (int pause = 0; pause < 6; pause++) begin

      // send the next round's first beat, a wrong chain and a slot start back to back
      push_beat(next_beat(), pause, 0, 1);
      push_wrong_chain(0, 1);
      gen_next_slot();
      push_beat(next_beat(), 0, 0, 1);

      // run the new stream past the release of its first beat
      push_beats(2 * ROUND_BEATS - 1);
      wait_source_empty();
      note($sformatf("slot start behind an order error, round start %0d cycles after the last beat of a round", pause + 1));
    end
    wait_drained();
    if (order_errors_seen - errors_before != 7)
      fail($sformatf("%0d order errors in the restart sweep, expected 7", order_errors_seen - errors_before));
    note("6 streams started in the cycle after an order error checked");
  endtask

  task automatic stop_source();
    source_mode = SOURCE_OFF;
    while (holding)
      @(posedge core_clk);
    #(drive_delay);
  endtask

  // core reset alone at a random point of the stream
  task automatic core_reset_in_traffic(bit slot_after, string what);
    logic [31:0] saved_addr;
    logic [31:0] status;
    read_reg(REG_TAP_ADDR, saved_addr);
    wait_cycles(random_range(600, 0));
    if (slot_after) begin

      // present a slot start during the reset, so that it is offered in the first cycle after it
      stop_source();
      source_queue.delete();
      gen_next_slot();
      push_beats(LAG_BEATS + 3 * ROUND_BEATS);
      note($sformatf("%s: core reset with a slot start waiting", what));
      fork
        pulse_reset(1, 0);
        begin
          wait_cycles(8);
          source_mode = SOURCE_ALWAYS;
        end
      join
      source_mode = SOURCE_RATE;
    end else begin
      note($sformatf("%s: core reset at row %0d chain %0d", what, model.expected_row(), model.expected_chain()));
      pulse_reset(1, 0);
    end
    read_reg(REG_STATUS, status);
    if (status & (ORDER_ERROR_BIT | PRIMED))
      fail($sformatf("STATUS %08h after a core reset", status));
    expect_reg(REG_TAP_ADDR, saved_addr);
  endtask

  task automatic run_core_reset();
    logic [191:0] shadow;
    logic [1:0] resp;
    load_bank(4'b0001);
    request_swap();
    push_beats(LAG_BEATS + 100);
    rate_num = 7;
    rate_den = 10;
    source_mode = SOURCE_RATE;

    // DR-6: a loaded shadow bank must stay unused through a core reset
    wait_stream_index(1);
    wait_status(ACTIVE_BANK, ACTIVE_BANK | SWAP_PENDING, 2000, "first swap not completed");
    shadow = random_word();
    for (int c = 0; c < CHAINS; c++)
      load_word(c, 0, c == 6 ? shadow : random_word());
    inject_error(0);
    push_beats(LAG_BEATS + 3 * ROUND_BEATS);
    wait_order_errors(1);
    wait_cycles(20);
    expect_status(ORDER_ERROR_BIT, ORDER_ERROR_BIT);
    wait_stream_index(LAG_BEATS + 100);
    core_reset_in_traffic(0, "DR-5");
    expect_status(ACTIVE_BANK, ACTIVE_BANK | SWAP_PENDING);
    push_beats(LAG_BEATS + 2 * ROUND_BEATS);
    wait_stream_index(LAG_BEATS + 200);
    note("outputs exact after resynchronization, shadow bank unused");

    // slot start offered in the first cycle after the reset ends
    core_reset_in_traffic(1, "DR-7");
    wait_stream_index(LAG_BEATS + 64);
    if (swap_beats.size() != 1)
      fail("a swap was taken without a request");
    note("slot start in the first cycle after the reset taken, outputs exact");

    // tap command during the reset and in the first cycles after it
    write_reg(REG_TAP_ADDR, {26'd0, 4'd6, 2'd0});
    fork
      pulse_reset(1, 0);
      begin
        wait_cycles(6);
        write_reg(REG_TAP_COMMAND, 32'h2, SLVERR);
      end
    join
    for (int lag = 15; lag <= 16; lag++) begin
      fork
        pulse_reset(1, 0);
        begin
          wait_cycles(lag);
          axi_write(REG_TAP_COMMAND, 32'h2, 4'hf, resp);
        end
      join
      if (resp === OKAY) begin
        for (int t = 0; t < 8; t++)
          expect_reg(REG_TAP_STAGE + 12'(4 * t), {8'h0, shadow[24*t +: 24]});
      end else if (resp !== SLVERR)
        fail("tap command at the end of a core reset not answered");
      note($sformatf("tap command at the end of a core reset answered %0b", resp));
    end
    check_word(6, 0, shadow, "shadow after core resets");
    stop_source();
    source_queue.delete();
    gen_next_slot();
    push_beats(LAG_BEATS + ROUND_BEATS);
    source_mode = SOURCE_RATE;
    wait_source_empty();
    wait_drained();
    expect_status(ACTIVE_BANK | SYNCED | PRIMED, 32'h1f);
  endtask

  task automatic run_cfg_reset();
    logic [191:0] word;
    longint stalls_before;
    load_bank(4'b0001);
    request_swap();
    push_beats(10 * ROUND_BEATS);
    rate_num = 7;
    rate_den = 10;
    source_mode = SOURCE_RATE;
    wait_stream_index(1);
    wait_status(ACTIVE_BANK, ACTIVE_BANK | SWAP_PENDING, 2000, "first swap not completed");
    word = random_word();
    load_word(11, 0, word);
    wait_stream_index(LAG_BEATS + 50);
    stalls_before = stall_cycles;

    // cfg reset alone in mid traffic, with a write offered in the reset or in the first cycle after it
    for (int i = 0; i < 3; i++) begin
      write_reg(REG_TAP_ADDR, 32'h2a);
      write_reg(REG_TAP_STAGE + 12'h1c, 32'h123456);
      wait_cycles(random_range(300, 0));
      note($sformatf("cfg reset at row %0d chain %0d", model.expected_row(), model.expected_chain()));
      fork
        pulse_reset(0, 1);
        begin
          wait_cycles(i == 0 ? 8 : 15 + i);
          write_reg(REG_TAP_STAGE + 12'h4, 32'h00777000 + i);
        end
      join
      expect_reg(REG_TAP_STAGE + 12'h4, 32'h00777000 + i);
      expect_reg(REG_TAP_ADDR, 0);
      expect_reg(REG_TAP_STAGE + 12'h1c, 0);
      expect_status(ACTIVE_BANK | SYNCED | PRIMED, 32'h1f);
    end
    check_word(11, 0, word, "shadow after cfg resets");
    wait_source_empty();
    wait_drained();
    if (stall_cycles != stalls_before)
      fail("in_ready fell during a cfg reset");
    note("stream untouched by cfg resets, registers cleared, banks kept");
  endtask

  task automatic run_both_reset();
    logic [31:0] data;

    // DR-6: first slot uses taps loaded after power-on
    load_bank(4'b0001);
    request_swap();
    push_beats(LAG_BEATS + ROUND_BEATS);
    rate_num = 7;
    rate_den = 10;
    source_mode = SOURCE_RATE;
    wait_source_empty();
    wait_drained();
    note("first slot after power-on exact");

    // both together, released on one edge, then in either order
    for (int order = 0; order < 3; order++) begin
      write_reg(REG_TAP_ADDR, 32'h17);
      write_reg(REG_TAP_STAGE, 32'h345);
      load_bank(4'b0001);
      push_beats(3 * ROUND_BEATS);
      request_swap();
      wait_cycles(random_range(600, 100));
      note($sformatf("both resets, release order %0d, at row %0d chain %0d", order, model.expected_row(),
                     model.expected_chain()));
      fork
        begin
          @(posedge core_clk);
          #(drive_delay);
          assert_resets(1, 1);
          repeat (16) @(posedge core_clk);
          #(drive_delay);
          release_resets(order != 2, order != 1);
          repeat (5) @(posedge core_clk);
          #(drive_delay);
          release_resets(1, 1);
        end
        begin
          wait_cycles(order == 0 ? 17 : 22);
          read_reg(REG_TAP_ADDR, data);
          if (data !== 0)
            fail($sformatf("TAP_ADDR reads %08h in the first access after both resets", data));
        end
      join
      expect_reg(REG_TAP_STAGE, 0);
      expect_status(0, 32'h17);
      stop_source();
      source_queue.delete();
      load_bank(4'b0001);
      request_swap();
      gen_next_slot();
      push_beats(LAG_BEATS + 100);
      source_mode = SOURCE_RATE;
      wait_source_empty();
      wait_drained();
      expect_status(ACTIVE_BANK | SYNCED | PRIMED, 32'h1f);
    end
    note("both resets: registers, bank select and swap cleared");
  endtask

  task automatic run_reset_axi();
    logic [191:0] word_a;
    logic [191:0] word_b;
    logic [191:0] word;
    logic [1:0] resp;
    logic [31:0] data;
    int okays;

    // cfg reset in each cycle of a write and of a read, the response either given before the
    // port closes or lost
    okays = 0;
    for (int offset = 0; offset < 10; offset++) begin
      fork
        begin
          axi_write(REG_TAP_ADDR, 32'h20 + offset, 4'hf, resp);
          if (resp === OKAY)
            okays++;
          else if (resp !== LOST)
            fail($sformatf("write under a cfg reset %0d cycles into it answered %02b", offset, resp));
        end
        begin
          wait_cycles(offset);
          pulse_reset(0, 1);
        end
      join
      wait_cycles(2);
      expect_reg(REG_TAP_ADDR, accepted_cycle > cfg_release_cycle ? 32'h20 + offset : 0);
    end
    note($sformatf("cfg reset in each cycle of a write: %0d answered, the rest withdrawn or lost", okays));
    for (int offset = 0; offset < 10; offset++) begin
      write_reg(REG_TAP_STAGE, 32'h5a5);
      fork
        begin
          axi_read(REG_TAP_STAGE, data, resp);
          if (resp === OKAY && data !== 32'h5a5 && data !== 0)
            fail($sformatf("read under a cfg reset returns %08h", data));
        end
        begin
          wait_cycles(offset);
          pulse_reset(0, 1);
        end
      join
    end
    note("cfg reset in each cycle of a read");

    // both resets in each cycle of a write
    for (int offset = 0; offset < 10; offset++) begin
      fork
        begin
          axi_write(REG_TAP_ADDR, 32'h10 + offset, 4'hf, resp);
          if (resp !== OKAY && resp !== LOST)
            fail($sformatf("write answered %0b under both resets %0d cycles into it", resp, offset));
        end
        begin
          wait_cycles(offset);
          pulse_reset(1, 1);
        end
      join
      wait_cycles(2);
      expect_reg(REG_TAP_ADDR, accepted_cycle > cfg_release_cycle ? 32'h10 + offset : 0);
    end
    note("both resets in each cycle of a write: answered before the port closed, or lost");

    // core reset in each cycle of a tap command crossing to the core
    word_a = random_word();
    load_word(3, 1, word_a);
    okays = 0;
    for (int offset = 0; offset < 16; offset++) begin
      word_b = random_word();
      for (int t = 0; t < 8; t++)
        write_reg(REG_TAP_STAGE + 12'(4 * t), {8'h0, word_b[24*t +: 24]});
      fork
        axi_write(REG_TAP_COMMAND, 32'h1, 4'hf, resp);
        begin
          wait_cycles(offset);
          pulse_reset(1, 0);
        end
      join
      wait_cycles(20);
      if (resp === OKAY) begin
        okays++;
        check_word(3, 1, word_b, $sformatf("WRITE answered OKAY, core reset %0d cycles in", offset));
        word_a = word_b;
      end else if (resp === SLVERR)
        check_word(3, 1, word_a, $sformatf("WRITE answered SLVERR, core reset %0d cycles in", offset));
      else
        fail("tap WRITE under a core reset not answered");
    end
    note($sformatf("core reset in each cycle of a tap WRITE: %0d OKAY, %0d SLVERR", okays, 16 - okays));
    for (int offset = 0; offset < 16; offset++) begin
      word_b = random_word();
      for (int t = 0; t < 8; t++)
        write_reg(REG_TAP_STAGE + 12'(4 * t), {8'h0, word_b[24*t +: 24]});
      fork
        axi_write(REG_TAP_COMMAND, 32'h2, 4'hf, resp);
        begin
          wait_cycles(offset);
          pulse_reset(1, 0);
        end
      join
      for (int t = 0; t < 8; t++) begin
        read_reg(REG_TAP_STAGE + 12'(4 * t), data);
        word[24*t +: 24] = data[23:0];
      end
      if (resp === OKAY && word !== word_a)
        fail($sformatf("READ answered OKAY under a core reset %0d cycles in, staging %048h", offset, word));
      if (resp === SLVERR && word !== word_b)
        fail($sformatf("READ answered SLVERR under a core reset %0d cycles in changed the staging", offset));
      if (resp !== OKAY && resp !== SLVERR)
        fail("tap READ under a core reset not answered");
    end
    note("core reset in each cycle of a tap READ");

    // cfg reset in each cycle of a tap command, whose response may be lost
    for (int offset = 0; offset < 12; offset++) begin
      word_b = random_word();
      for (int t = 0; t < 8; t++)
        write_reg(REG_TAP_STAGE + 12'(4 * t), {8'h0, word_b[24*t +: 24]});
      write_reg(REG_TAP_ADDR, {26'd0, 4'd3, 2'd1});
      fork
        axi_write(REG_TAP_COMMAND, 32'h1, 4'hf, resp);
        begin
          wait_cycles(offset);
          pulse_reset(0, 1);
        end
      join
      read_word(3, 1, word);
      if (resp === OKAY && word !== word_b)
        fail($sformatf("WRITE answered OKAY under a cfg reset %0d cycles in, word not written", offset));
      if (resp === SLVERR && word !== word_a)
        fail($sformatf("WRITE answered SLVERR under a cfg reset %0d cycles in, word changed", offset));
      if (word !== word_a && word !== word_b)
        fail($sformatf("shadow word corrupted by a cfg reset %0d cycles into a WRITE", offset));
      word_a = word;
      learn_shadow(3, 1, word);
    end
    note("cfg reset in each cycle of a tap WRITE");
  endtask

  task automatic run_swap_reset();
    rate_num = 7;
    rate_den = 10;
    load_bank(4'b0001);
    request_swap();
    push_beats(6 * ROUND_BEATS);
    source_mode = SOURCE_RATE;
    wait_stream_index(1);
    wait_status(ACTIVE_BANK, ACTIVE_BANK | SWAP_PENDING, 2000, "first swap not completed");

    // core reset just after a swap was taken in running traffic
    load_bank(4'b0001);
    request_swap();
    wait_swaps(2);
    expect_status(SWAP_PENDING, SWAP_PENDING | ACTIVE_BANK);
    note("case 2: core reset while the taken swap is pending");
    pulse_reset(1, 0);
    expect_status(0, ACTIVE_BANK | SWAP_PENDING);
    stop_source();
    source_queue.delete();
    gen_next_slot();
    push_beats(LAG_BEATS + 2 * ROUND_BEATS);
    source_mode = SOURCE_RATE;
    wait_stream_index(ROUND_BEATS);
    note("new bank kept, SWAP_PENDING cleared");

    // order error just after a swap was taken
    load_bank(4'b0001);
    request_swap();
    wait_source_empty();
    push_slot_start();
    push_beats(40);
    inject_error(0);
    push_beats(LAG_BEATS + 2 * ROUND_BEATS);
    wait_swaps(3);
    expect_status(SWAP_PENDING, SWAP_PENDING);
    note("case 2: order error while the taken swap is pending");
    wait_status(ACTIVE_BANK, ACTIVE_BANK | SWAP_PENDING, 3000, "swap pending after an order error");
    wait_source_empty();
    wait_drained();
    note("new bank kept, SWAP_PENDING cleared, due beats delivered");

    // a requested swap survives an order error and a core reset
    load_bank(4'b0001);
    push_slot_start();
    push_beats(400);
    inject_error(2);
    push_beats(ROUND_BEATS);
    wait_next_slot();
    request_swap();
    wait_order_errors(2);
    expect_status(SWAP_PENDING | ACTIVE_BANK, SWAP_PENDING | ACTIVE_BANK);
    pulse_reset(1, 0);
    expect_status(SWAP_PENDING | ACTIVE_BANK, SWAP_PENDING | ACTIVE_BANK);
    note("case 2: requested swap kept through an order error and a core reset");
    stop_source();
    source_queue.delete();
    gen_next_slot();
    push_beats(LAG_BEATS + ROUND_BEATS);
    source_mode = SOURCE_RATE;
    wait_stream_index(1);
    if (model.swaps_taken != 4)
      fail("requested swap not taken at the slot start ending resynchronization");
    wait_status(0, ACTIVE_BANK | SWAP_PENDING, 2000, "requested swap not completed");
    wait_source_empty();
    wait_drained();
    note("swap taken at the slot start ending resynchronization, outputs exact");

    // a slot start taken at the last edge before a core reset closes the input takes the swap
    run_slot_at_reset();

    // both resets clear a pending swap
    load_bank(4'b0001);
    request_swap();
    pulse_reset(1, 1);
    expect_status(0, 32'h1f);
    note("both resets clear the swap request");
  endtask

  // -------------------------------------------------------------------------
  // Saturation status

  // Tap 0 at -2.0 and tap 1 at 1/1024 on every chain, so a sample filters to -2048 x[n] + x[n-1]
  localparam logic [191:0] SAT_TAPS = 192'h1000800;

  typedef struct {
    int          round;
    int          row;
    int          chain;
    logic [63:0] data;
  } sat_mark_t;

  sat_mark_t sat_marks[$];
  logic [31:0] sat_expect[$];
  bit sat_clear_after[$];
  string sat_what[$];
  int sat_checked = 0;

  function automatic logic [31:0] sat_bits(int chain);
    return SATURATED | {20'd0, 4'(chain), 8'd0};
  endfunction

  function automatic logic [31:0] model_sat_bits();
    return model.saturated ? sat_bits(model.sat_chain) : 0;
  endfunction

  // data whose later sample (lane 1) filters to -2048 a + b in I or Q, the earlier one to -2048 b
  function automatic logic [63:0] lane1_data(bit imag, int a, int b);
    logic [63:0] data;
    data = '0;
    data[(imag ? 16 : 0) +: 16] = 16'(b);
    data[(imag ? 48 : 32) +: 16] = 16'(a);
    return data;
  endfunction

  // data whose earlier sample (lane 0) filters to -2048 a, the chain's previous sample being 0
  function automatic logic [63:0] lane0_data(bit imag, int a);
    logic [63:0] data;
    data = '0;
    data[(imag ? 16 : 0) +: 16] = 16'(a);
    return data;
  endfunction

  // declare the next round of a sequence, then mark its beats
  function automatic void sat_round(string what, logic [31:0] expect_bits, bit clear_after);
    sat_what.push_back(what);
    sat_expect.push_back(expect_bits);
    sat_clear_after.push_back(clear_after);
  endfunction

  function automatic void sat_mark(int row, int chain, logic [63:0] data);
    sat_mark_t mark;
    mark.round = sat_expect.size() - 1;
    mark.row = row;
    mark.chain = chain;
    mark.data = data;
    sat_marks.push_back(mark);
  endfunction

  // push one whole round of quiet beats with the marks of round index, or hold back its last beat
  function automatic input_beat_t push_marked_round(int index, bit hold_last = 0);
    input_beat_t item;
    if (gen_row != 0 || gen_chain != 0)
      fail("marked round not at a round boundary");
    for (int i = 0; i < ROUND_BEATS; i++) begin
      item = next_beat();
      foreach (sat_marks[m])
        if (sat_marks[m].round == index && sat_marks[m].row == i / CHAINS && sat_marks[m].chain == i % CHAINS)
          item.data = sat_marks[m].data;
      if (i < ROUND_BEATS - 1 || !hold_last)
        push_beat(item);
    end
    return item;
  endfunction

  task automatic wait_rounds(int count);
    longint start = cycle;
    while (model.rounds_complete < count && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    #(drive_delay);
    if (model.rounds_complete < count)
      fail($sformatf("round %0d not written", count));
  endtask

  // wait until the sequencer must have computed every written round and STATUS has followed
  task automatic wait_computed();
    longint start = cycle;
    while (model.computing.size() > 0 && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    wait_cycles(STATUS_WINDOW + 2);
  endtask

  task automatic expect_saturation(logic [31:0] value, string what, logic [31:0] more = 0,
                                   logic [31:0] more_mask = 0);
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    sat_checked++;
    if ((data & (SAT_FIELDS | more_mask)) !== (value | (more & more_mask)))
      fail($sformatf("%s: STATUS reads %08h, expected SATURATED and SAT_CHAIN %03h", what, data, value));
    else
      note($sformatf("%s: STATUS %08h", what, data));
  endtask

  task automatic clear_flags();
    write_reg(REG_CONTROL, 32'h2);
  endtask

  // load the saturation taps for gain 0 of every chain, swap them in and start a quiet stream
  task automatic sat_setup();
    quiet_data = 1;
    gain_mode = GAIN_ZERO;
    for (int c = 0; c < CHAINS; c++)
      load_word(c, 0, SAT_TAPS);
    request_swap();
    rate_num = 7;
    rate_den = 10;
    source_mode = SOURCE_RATE;
    note("saturation taps on every chain, quiet stream at 7 beats in 10 cycles");
  endtask

  // Stream the declared rounds back to back and check STATUS once each has been computed
  // The next round is written about 730 cycles after the previous one, and its check and clear
  // must come before that.
  task automatic run_sat_rounds();
    int base;
    base = model.rounds_complete;
    for (int k = 0; k < sat_expect.size(); k++)
      void'(push_marked_round(k));
    for (int k = 0; k < sat_expect.size(); k++) begin
      wait_rounds(base + k + 1);
      wait_computed();
      if (model_sat_bits() !== sat_expect[k])
        fail($sformatf("%s: reference predicts %03h, the test expects %03h", sat_what[k], model_sat_bits(),
                       sat_expect[k]));
      expect_saturation(sat_expect[k], sat_what[k]);
      if (sat_clear_after[k]) begin
        clear_flags();
        if (model.rounds_complete != base + k + 1)
          fail($sformatf("%s: clear came after the next round was written", sat_what[k]));
      end
    end
    wait_source_empty();
    wait_computed();
    sat_marks.delete();
    sat_expect.delete();
    sat_clear_after.delete();
    sat_what.delete();
  endtask

  // every chain in both signs, both lanes, I and Q, and the limits of the rounded range
  task automatic run_sat_chains();
    int chain;
    int row;
    bit positive;
    int a;
    sat_setup();
    sat_round("quiet round", 0, 0);
    for (int k = 0; k < 2 * CHAINS; k++) begin
      chain = k % CHAINS;
      positive = k < CHAINS;
      row = (5 * k + 3) % ROWS;
      a = positive ? -16384 - 997 * chain : 16385 + 997 * chain;
      sat_round($sformatf("chain %0d %s, lane %0d %s, row %0d", chain, positive ? "above 32767" : "below -32768",
                          k % 2, (k / 2) % 2 ? "Q" : "I", row), sat_bits(chain), 1);
      if (k % 2)
        sat_mark(row, chain, lane1_data((k / 2) % 2, a, 0));
      else
        sat_mark(row, chain, lane0_data((k / 2) % 2, a));
    end

    // the limits, each in a round of its own
    sat_round("-32768 exactly and 32767.499 are in range", 0, 1);
    sat_mark(4, 3, lane0_data(0, 16384));
    sat_mark(9, 5, lane1_data(0, -16384, -513));
    sat_round("32767.5 rounds to 32768", sat_bits(8), 1);
    sat_mark(17, 8, lane1_data(0, -16384, -512));
    sat_round("32768 exactly in Q", sat_bits(13), 1);
    sat_mark(30, 13, lane1_data(1, -16384, 0));
    sat_round("-32768.5 rounds to -32768", 0, 1);
    sat_mark(11, 2, lane1_data(0, 16384, -512));
    sat_round("-32768.25 in Q rounds to -32768", 0, 1);
    sat_mark(20, 6, lane1_data(1, 16384, -256));
    sat_round("-32768.501 rounds to -32769", sat_bits(10), 1);
    sat_mark(25, 10, lane1_data(0, 16384, -513));
    run_sat_rounds();
    note($sformatf("%0d saturation checks on every chain and at the limits", sat_checked));
  endtask

  // the first block in computing order is kept, not the first in stream order
  task automatic run_sat_first();
    sat_setup();
    sat_round("quiet round", 0, 0);
    sat_round("chain 7 at row 2 and chain 3 at row 20", sat_bits(3), 0);
    sat_mark(2, 7, lane1_data(0, -20000, 0));
    sat_mark(20, 3, lane1_data(1, 20000, 0));
    sat_round("chains 0 and 1 in the next round", sat_bits(3), 0);
    sat_mark(0, 0, lane0_data(0, -30000));
    sat_mark(5, 1, lane0_data(1, 30000));
    sat_round("chain 2 in a third round", sat_bits(3), 1);
    sat_mark(31, 2, lane1_data(0, 17000, 0));
    sat_round("chains 15 at row 0 and 14 at row 31", sat_bits(14), 0);
    sat_mark(0, 15, lane0_data(0, -17000));
    sat_mark(31, 14, lane0_data(1, 17000));
    sat_round("every chain in the next round", sat_bits(14), 1);
    for (int c = 0; c < CHAINS; c++)
      sat_mark(31 - c, c, lane1_data(c % 2, c % 3 ? 18000 : -18000, 0));
    sat_round("chain 12 at row 31", sat_bits(12), 0);
    sat_mark(31, 12, lane1_data(0, -25000, 0));
    sat_round("chain 0 at row 0 of the next round", sat_bits(12), 1);
    sat_mark(0, 0, lane1_data(0, 25000, 0));
    sat_round("every chain at row 0", sat_bits(0), 1);
    for (int c = 0; c < CHAINS; c++)
      sat_mark(0, 15 - c, lane0_data(0, 20000));
    run_sat_rounds();
    note($sformatf("%0d checks of the first chain", sat_checked));
  endtask

  // push one marked round and wait until it has been computed
  task automatic push_checked_round(int index);
    void'(push_marked_round(index));
    wait_source_empty();
    wait_computed();
  endtask

  // CLEAR_ERROR clears both fields with ORDER_ERROR, and a later block sets them again
  task automatic run_sat_clear();
    input_beat_t item;
    sat_setup();
    sat_round("chain 5", sat_bits(5), 0);
    sat_mark(7, 5, lane1_data(0, -20000, 0));
    sat_round("chain 11 after the clear", sat_bits(11), 0);
    sat_mark(3, 11, lane0_data(1, 21000));
    sat_round("chain 0 after the clear", sat_bits(0), 0);
    sat_mark(31, 0, lane1_data(1, 22000, 0));
    sat_round("chain 9, then an order error", sat_bits(9), 0);
    sat_mark(12, 9, lane0_data(0, -23000));
    sat_round("chain 2 after the clear of both", sat_bits(2), 0);
    sat_mark(1, 2, lane1_data(0, 24000, 0));

    push_checked_round(0);
    expect_saturation(sat_bits(5), "chain 5");
    clear_flags();
    wait_cycles(STATUS_WINDOW);
    expect_saturation(0, "CLEAR_ERROR");
    push_checked_round(1);
    expect_saturation(sat_bits(11), "chain 11");
    write_reg(REG_CONTROL, 32'h2, OKAY, 4'b1110);
    wait_cycles(STATUS_WINDOW);
    expect_saturation(sat_bits(11), "CLEAR_ERROR with the strobe of byte 0 low");
    write_reg(REG_CONTROL, 32'h0);
    write_reg(REG_CONTROL, 32'hfffffffc);
    wait_cycles(STATUS_WINDOW);
    expect_saturation(sat_bits(11), "CONTROL written without CLEAR_ERROR");
    clear_flags();
    wait_cycles(STATUS_WINDOW);
    expect_saturation(0, "CLEAR_ERROR");

    push_checked_round(2);
    expect_saturation(sat_bits(0), "chain 0 after the clear, SATURATED set with SAT_CHAIN 0");
    clear_flags();
    wait_cycles(STATUS_WINDOW);
    expect_saturation(0, "CLEAR_ERROR again");

    // one clear for both flags
    push_checked_round(3);
    item = next_beat();
    item.chain = (item.chain + 4) % CHAINS;
    push_beat(item);
    wait_order_errors(1);
    wait_source_empty();
    wait_drained();
    wait_cycles(STATUS_WINDOW);
    expect_saturation(sat_bits(9), "chain 9 and an order error", ORDER_ERROR_BIT, ORDER_ERROR_BIT);
    clear_flags();
    wait_cycles(STATUS_WINDOW);
    expect_saturation(0, "one CLEAR_ERROR for both", 0, ORDER_ERROR_BIT);

    // resynchronize and set them again
    gen_next_slot();
    push_checked_round(4);
    expect_saturation(sat_bits(2), "chain 2 in the new stream", 0, ORDER_ERROR_BIT);
    sat_marks.delete();
    sat_expect.delete();
    sat_clear_after.delete();
    sat_what.delete();
  endtask

  // Each sample races one access against one event. The access is a STATUS read or a CLEAR_ERROR
  // write started at a cfg_clk edge, and the event is either the last beat of a round whose chain 0
  // block saturates at row 0, or a beat of the wrong chain. The offset is the access's first cycle
  // less the cycle that takes the beat. The result is the flag in the read, or the flag left by the
  // clear once the block has been computed.
  task automatic race_sample(bit saturation, bit clear, int offset, output bit result);
    input_beat_t item;
    logic [31:0] data;
    longint issue;
    longint taken;
    int lead;
    int edges;
    logic [31:0] flag;

    flag = saturation ? SATURATED : ORDER_ERROR_BIT;

    // bring the stream to the beat, with both flags clear and the sequencer idle
    if (saturation) begin
      sat_round("race", 0, 0);
      sat_mark(0, 0, lane1_data(0, -20000, 0));
      item = push_marked_round(sat_expect.size() - 1, 1);
    end else begin
      gen_next_slot();
      push_beats(2 * CHAINS);
      item = next_beat();
      item.chain = (item.chain + 7) % CHAINS;
    end
    wait_computed();
    clear_flags();
    wait_source_empty();
    wait_drained();
    wait_cycles(STATUS_WINDOW);
    if (model.released.size() != 0 || model.computing.size() != 0 || model.saturated || status_expect[2])
      fail("race sample not started from a quiet stream");

    // offer the beat and start the access at the chosen distance
    cfg_edge();
    if (offset < 0) begin
      fork
        begin
          if (clear)
            clear_flags();
          else
            read_reg(REG_STATUS, data);
        end
        begin
          #(drive_delay);
          issue = cycle;
          lead = -offset - 1;
          if (lead > 0)
            wait_cycles(lead);
          present_now(item);
        end
      join
    end else begin
      lead = offset % 2 == 0 ? 1 : 0;
      edges = (offset + 1 + lead) / 2;
      if (lead > 0)
        wait_cycles(lead);
      else
        #(drive_delay);
      present_now(item);
      repeat (edges)
        cfg_edge();
      fork
        begin
          if (clear)
            clear_flags();
          else
            read_reg(REG_STATUS, data);
        end
        begin
          #(drive_delay);
          issue = cycle;
        end
      join
    end
    wait_presented_taken();
    taken = saturation ? model.round_cycle : error_cycle;
    if (issue - taken != offset)
      fail($sformatf("race sample at offset %0d ran at %0d", offset, issue - taken));

    // The mirror takes a clear at the cycle of its response, and an error taken one cycle earlier
    // also wins, so leave ORDER_ERROR open to this sample's own judgement there.
    if (!saturation && clear && taken == bvalid_first_cycle - 1)
      status_set(2, 1, 0);

    // read the flag that the clear left, once the block has been computed
    if (clear) begin
      wait_computed();
      wait_cycles(2 * STATUS_WINDOW);
      read_reg(REG_STATUS, data);
    end
    result = (data & flag) != 0;
    if (saturation && result && data[11:8] !== 4'd0)
      fail($sformatf("race shows SAT_CHAIN %0d, expected 0", data[11:8]));
    note($sformatf("%s %s at offset %0d: %s, beat taken at %0d, response first offered at %0d",
                   saturation ? "saturation" : "order error", clear ? "clear" : "read", offset,
                   clear ? (result ? "kept" : "cleared") : (result ? "seen" : "not seen"), taken,
                   clear ? bvalid_first_cycle : -1));
  endtask

  // find the offset at which the result changes, by bisection between two offsets of opposite results
  task automatic race_boundary(bit saturation, bit clear, int low, int high, output int boundary);
    bit low_result;
    bit high_result;
    bit result;
    int middle;
    string what;
    what = $sformatf("%s %s", saturation ? "saturation" : "order error", clear ? "clear" : "read");
    race_sample(saturation, clear, low, low_result);
    race_sample(saturation, clear, high, high_result);
    if (low_result != clear || high_result != !clear) begin
      fail($sformatf("%s: results %0d at offset %0d and %0d at %0d do not bracket a change", what, low_result, low,
                     high_result, high));
      boundary = 0;
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      race_sample(saturation, clear, middle, result);
      if (result == low_result)
        low = middle;
      else
        high = middle;
    end
    boundary = clear ? low : high;
    note($sformatf("%s: %s at offset %0d and %s at %0d", what, clear ? "kept" : "seen", boundary,
                   clear ? "cleared" : "not seen", clear ? boundary + 1 : boundary - 1));
  endtask

  // A saturation in the cycle of the clear must win, as an order error does. Both flags are read
  // through the same path, so the offsets from the first read that sees an event to the last clear
  // that keeps it must be equal for the two.
  task automatic run_sat_clear_race();
    int sat_read;
    int sat_clear;
    int error_read;
    int error_clear;
    sat_setup();
    sat_round("quiet round", 0, 0);
    void'(push_marked_round(0));
    wait_source_empty();
    race_boundary(1, 0, -4, 48, sat_read);
    race_boundary(1, 1, -4, 48, sat_clear);
    race_boundary(0, 0, -16, 16, error_read);
    race_boundary(0, 1, -16, 16, error_clear);
    note($sformatf("first read that sees the event less the last clear that keeps it: saturation %0d, order error %0d cycles",
                   sat_read - sat_clear, error_read - error_clear));
    if (sat_read - sat_clear != error_read - error_clear)
      fail($sformatf("a clear keeps a saturation up to %0d cycles before the first read that sees it, an order error up to %0d",
                     sat_read - sat_clear, error_read - error_clear));
    else
      note("saturation in the cycle of the clear kept, as an order error is");
  endtask

  // blocks computed after an order error count, and a round cut by it does not
  task automatic run_sat_order_error();
    input_beat_t item;
    int cut_beats[3] = '{3, 1, 0};
    sat_setup();
    for (int step = 0; step < 3; step++) begin
      sat_round("quiet round", 0, 0);
      sat_round("quiet round", 0, 0);
      case (step)
        0: begin
          sat_round("chains 9 and 4, then an order error", sat_bits(4), 0);
          sat_mark(31, 9, lane1_data(0, -21000, 0));
          sat_mark(10, 4, lane0_data(1, 21000));
          sat_round("chain 1 in the cut round", 0, 0);
          sat_mark(0, 1, lane0_data(0, 30000));
        end
        1: begin
          sat_round("chain 15, then an order error", sat_bits(15), 0);
          sat_mark(31, 15, lane1_data(1, 26000, 0));
          sat_round("chain 0 in the cut round", 0, 0);
          sat_mark(0, 0, lane1_data(0, -26000, 0));
        end
        default: begin
          sat_round("chain 6, then an order error with the output held", sat_bits(6), 0);
          sat_mark(5, 6, lane0_data(0, -19000));
          sat_round("cut round", 0, 0);
        end
      endcase

      // three whole rounds, then the first beats of the next and a beat of the wrong chain
      for (int r = 0; r < 3; r++)
        void'(push_marked_round(4 * step + r));
      for (int i = 0; i < cut_beats[step]; i++) begin
        item = next_beat();
        foreach (sat_marks[m])
          if (sat_marks[m].round == 4 * step + 3 && sat_marks[m].row == 0 && sat_marks[m].chain == i)
            item.data = sat_marks[m].data;
        push_beat(item);
      end
      item = next_beat();
      item.chain = (item.chain + 5) % CHAINS;
      push_beat(item, 0, step == 2);
      wait_order_errors(step + 1);
      note($sformatf("%s: order error at beat %0d of the next round", sat_what[4 * step + 2], cut_beats[step]));
      wait_source_empty();
      wait_drained();
      wait_computed();
      expect_saturation(sat_expect[4 * step + 2], sat_what[4 * step + 2], ORDER_ERROR_BIT, ORDER_ERROR_BIT);
      clear_flags();
      wait_cycles(STATUS_WINDOW);
      gen_next_slot();
    end
    note($sformatf("%0d order errors met a held output beat", case4_hits));
    sat_marks.delete();
    sat_expect.delete();
    sat_clear_after.delete();
    sat_what.delete();
  endtask

  // a core reset clears both fields, also with blocks still to compute, and a cfg reset keeps them
  task automatic run_sat_reset();
    input_beat_t item;
    sat_setup();
    sat_round("quiet round", 0, 0);
    sat_round("chain 12", sat_bits(12), 0);
    sat_mark(6, 12, lane1_data(0, -17000, 0));
    sat_round("chains 0 and 3, core reset as the round is written", 0, 0);
    sat_mark(0, 0, lane1_data(0, 27000, 0));
    sat_mark(8, 3, lane0_data(0, 27000));
    sat_round("chains 1 and 9, core reset in mid round", 0, 0);
    sat_mark(2, 1, lane1_data(1, -27000, 0));
    sat_mark(2, 9, lane1_data(1, 27000, 0));
    sat_round("chain 7", sat_bits(7), 0);
    sat_mark(19, 7, lane0_data(1, -28000));

    void'(push_marked_round(0));
    push_checked_round(1);
    expect_saturation(sat_bits(12), "chain 12");
    pulse_reset(0, 1);
    wait_cycles(STATUS_WINDOW);
    expect_saturation(sat_bits(12), "cfg reset alone");
    pulse_reset(1, 0);
    expect_saturation(0, "first read after a core reset");

    // core reset in the cycles after the last beat of the round
    stop_source();
    source_queue.delete();
    gen_next_slot();
    source_mode = SOURCE_RATE;
    void'(push_marked_round(0));
    item = push_marked_round(2, 1);
    wait_source_empty();
    present_now(item);
    wait_presented_taken();
    pulse_reset(1, 0);
    wait_cycles(COMPUTE_CYCLES);
    expect_saturation(0, "core reset in the cycles after the round was written");

    // core reset once the chain 1 block has set the flags and the chain 9 block is still to come
    stop_source();
    source_queue.delete();
    gen_next_slot();
    source_mode = SOURCE_RATE;
    void'(push_marked_round(0));
    void'(push_marked_round(3));
    wait_rounds(model.rounds_complete + 2);
    wait_cycles(100);
    expect_saturation(sat_bits(1), "chain 1 set before the reset");
    pulse_reset(1, 0);
    wait_cycles(COMPUTE_CYCLES);
    expect_saturation(0, "core reset with the chain 9 block still to compute");

    // both resets
    stop_source();
    source_queue.delete();
    gen_next_slot();
    source_mode = SOURCE_RATE;
    void'(push_marked_round(0));
    push_checked_round(4);
    expect_saturation(sat_bits(7), "chain 7");
    stop_source();
    source_queue.delete();
    pulse_reset(1, 1);
    wait_cycles(STATUS_WINDOW);
    expect_saturation(0, "both resets");
    sat_marks.delete();
    sat_expect.delete();
    sat_clear_after.delete();
    sat_what.delete();
  endtask

  // -------------------------------------------------------------------------
  // Handshake log

  // With +axi_log, every AXI handshake after the power-on reset has acted is printed with its
  // core_clk edge, counted as the monitor counts cycles, so that the cycle timing of the RTL and of
  // a netlist can be compared.
  bit axi_log = 0;
  longint log_edge = 0;

  initial axi_log = $test$plusargs("axi_log");

  always @(posedge core_clk) begin
    log_edge++;
    if (axi_log && judging && cfg_phase === 1'b1) begin
      if (s_axi_awvalid && s_axi_awready !== 1'b0)
        $display("AXI %0d AW %03h", log_edge, s_axi_awaddr);
      if (s_axi_wvalid && s_axi_wready !== 1'b0)
        $display("AXI %0d W %08h %04b", log_edge, s_axi_wdata, s_axi_wstrb);
      if (s_axi_arvalid && s_axi_arready !== 1'b0)
        $display("AXI %0d AR %03h", log_edge, s_axi_araddr);
      if (s_axi_bready && s_axi_bvalid !== 1'b0)
        $display("AXI %0d B %02b", log_edge, s_axi_bresp);
      if (s_axi_rready && s_axi_rvalid !== 1'b0)
        $display("AXI %0d R %02b %08h", log_edge, s_axi_rresp, s_axi_rdata);
    end
  end

  // -------------------------------------------------------------------------
  // Parts of a run

  // Put the testbench back in its power-on state
  // The reset tracking of the monitor and the port history are kept, because both resets are held
  // across this, and the cycle count restarts so that the part runs as the test does alone.
  function automatic void restart_testbench();
    cycle = 0;
    log_edge = 0;
    core_release_cycle = -1000;
    cfg_release_cycle = -1000;
    cfg_reset_count = 0;
    random_state = RANDOM_START ^ (64'(seed) * SEED_SCALE);
    part_kinds.delete();
    errors_printed = 0;
    part_first_error = errors;
    model = new(8);

    // drive the inputs as at power-on
    in_valid = 0;
    in_data = '0;
    in_chain = '0;
    in_gain = '0;
    in_slot_start = 0;
    out_ready = 1;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    last_cfg_edge = -1.0;

    // clear the register mirror
    clear_mirror();
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < CHAINS; c++)
        for (int g = 0; g < 4; g++)
          bank_known[b][c][g] = 0;
    status_expect = '0;
    status_known = '1;
    for (int f = 0; f < STATUS_ENTRIES; f++)
      status_changed[f] = 0;
    drain_end_cycle = 0;
    sat_uncertain = 0;
    chain_uncertain = 0;
    uncertain_cycle = 0;

    // forget the AXI transactions
    accepted_addr = '0;
    accepted_data = '0;
    accepted_strb = '0;
    accepted_resp = OKAY;
    read_addr = '0;
    read_cycle = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    core_reset_in_flight = 0;
    accepted_core_edges = 0;
    writes_accepted = 0;
    writes_answered = 0;
    reads_checked = 0;
    bvalid_first_cycle = 0;

    // clear the output stream state and the measures
    offer_open = 0;
    first_offer = 0;
    missing_reported = 0;
    missing_limit = 600;
    progress_cycle = 0;
    owed_before_error = 0;
    accepted_cycle = 0;
    out_ready_low_cycle = -1000;
    burst_cycle = -100000;
    drained_cycle = -1000;
    exact_checked = 0;
    beats_taken = 0;
    outputs_seen = 0;
    first_slot_cycle = -1;
    last_slot_cycle = -1;
    stall_cycles = 0;
    measure = 0;
    latency_min = 0;
    latency_max = 0;
    delay_min = 0;
    delay_max = 0;
    measured = 0;
    check_skid = 0;
    order_errors_seen = 0;
    case4_hits = 0;
    error_cycle = -100;
    swap_beats.delete();
    slot_count = 0;
    chain_measure = 0;
    chain_beats = '{default: '{default: 0}};
    chain_first = '{default: '{default: 0}};
    chain_last = '{default: '{default: 0}};
    chain_min = '{default: '{default: 0}};
    chain_max = '{default: '{default: 0}};
    chain_samples_first = '{default: '{default: 0}};
    chain_samples_last = '{default: '{default: 0}};
    chain_samples_min = '{default: '{default: 0}};
    chain_samples_max = '{default: '{default: 0}};
    out_ready_low_cycles = 0;
    out_held_cycles = 0;
    file_compare = 0;
    file_out_count = 0;
    file_out_next = 0;

    // empty the source and restart the generator
    source_queue.delete();
    holding = 0;
    source_mode = SOURCE_OFF;
    rate_num = 7;
    rate_den = 10;
    rate_credit = 0;
    random_pct = 70;
    predict_errors = 0;
    out_ready_pct = 100;
    out_force_low = 0;
    gen_round = 0;
    gen_row = 0;
    gen_chain = 0;
    slot_rounds = 2;
    gain_mode = GAIN_ZERO;
    for (int c = 0; c < CHAINS; c++)
      gen_gain[c] = 0;
    quiet_data = 0;
    sat_marks.delete();
    sat_expect.delete();
    sat_clear_after.delete();
    sat_what.delete();
    sat_checked = 0;
  endfunction

  // Start the next part with both resets, held until the power-on sequence of start_up
  // The testbench state is replaced half a cycle after an edge and one edge before start_up begins,
  // as at time 0 of a run, so the part draws the same random numbers in the same cycles.
  task automatic restart_run(string name);
    note($sformatf("both resets for the next part, %s", name));
    @(posedge core_clk);
    #(drive_delay);
    assert_resets(1, 1);
    source_mode = SOURCE_OFF;
    repeat (JUDGE_EDGES) @(posedge core_clk);
    #(2 * drive_delay);
    restart_testbench();
    test_name = name;
    @(posedge core_clk);
    #(2 * drive_delay);
    note($sformatf("core_clk period %0.3f ns, seed %0d", period_ns, seed));
    start_up(test_name == "both_reset");
  endtask

  // split the list of +also at its commas
  function automatic void read_also(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          also_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "saturation": run_saturation();
      "cadence": run_cadence();
      "stalls": run_stalls();
      "errors": run_errors();
      "gains": run_gains();
      "axi": run_axi();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "both_reset": run_both_reset();
      "reset_axi": run_reset_axi();
      "swap_reset": run_swap_reset();
      "sat_chains": run_sat_chains();
      "sat_first": run_sat_first();
      "sat_clear": run_sat_clear();
      "sat_clear_race": run_sat_clear_race();
      "sat_order_error": run_sat_order_error();
      "sat_reset": run_sat_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // -------------------------------------------------------------------------
  // Sequence

  initial begin
    string also_list;
    #1;
    if ($value$plusargs("also=%s", also_list))
      read_also(also_list);
    note($sformatf("core_clk period %0.3f ns, seed %0d", period_ns, seed));
    start_up(test_name == "both_reset");
    run_test(test_name);
    foreach (also_names[i]) begin
      end_part();
      restart_run(also_names[i]);
      run_test(also_names[i]);
    end
    finish_run();
  end

endmodule
