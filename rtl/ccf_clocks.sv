// Clocks and resets

module ccf_clocks (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic core_rst,
  output logic core_close,
  output logic cfg_rst,
  output logic cfg_close,
  output logic both_rst
);

  logic       core_rst_n_sync;
  logic       cfg_rst_n_sync;
  logic       core_req;
  logic       cfg_req;
  logic       core_armed;
  logic [2:0] close_delay;
  logic [3:0] reset_age;
  logic [3:0] running_age;
  logic       divider_hold;
  logic       div_q;
  logic       cfg_edge;
  logic       core_rst_next;
  logic       cfg_rst_next;
  logic       hold_next;
  logic       div_next;

  // Synchronize the resets
  ccf_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  ccf_sync u_cfg_sync (
    .clk (core_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign core_req = ~core_rst_n_sync;
  assign cfg_req = ~cfg_rst_n_sync;

  // Sequence the core reset
  // The port closes two cycles before the reset and opens one cycle after it.
  assign core_rst_next = core_req & core_armed;

  always_ff @(posedge core_clk) begin
    core_close <= core_req | core_rst;
    core_armed <= core_req & core_close;
    core_rst <= core_rst_next;
  end

  // Count the cycles of the cfg request and reset
  // Shift registers are used instead of counters so that they leave X in four-state simulation.
  always_ff @(posedge core_clk) begin
    close_delay <= {close_delay[1:0], 1'b1} & {3{cfg_req}};
    reset_age <= {reset_age[2:0], 1'b1} & {4{cfg_rst}};
    running_age <= {running_age[2:0], 1'b1} & {4{cfg_rst & ~divider_hold}};
  end

  // Sequence the cfg reset
  // The reset is set once cfg_close has been taken at a cfg_clk edge. Four running core cycles
  // give two cfg_clk edges, so the reset is released only after two edges since the divider last ran.
  assign cfg_rst_next = (cfg_req & close_delay[2]) | (cfg_rst & (cfg_req | ~running_age[3]));

  always_ff @(posedge core_clk) begin
    cfg_rst <= cfg_rst_next;
    both_rst <= core_rst_next & cfg_rst_next;
  end

  // Close the cfg ports at cfg_clk edges
  // cfg_close gates AXI outputs directly, so it changes only on a cfg_clk edge or while the divider is held.
  assign cfg_edge = ~div_q & ~divider_hold;

  always_ff @(posedge core_clk)
    if (cfg_edge | divider_hold)
      cfg_close <= cfg_req | cfg_rst;

  // Check the timing rule of cfg_close
  // The constraints give the path from cfg_close to the AXI outputs two core_clk cycles, which holds
  // only while cfg_close moves on cfg_clk edges or with the divider held.
  cfg_close_moves: assert property (@(posedge core_clk) !(cfg_edge | divider_hold) |=> (cfg_close == $past(cfg_close)));

  // Hold the divider in a reset of both domains
  // The hold starts after four running cycles of cfg reset, when the cfg logic has been reset at two edges.
  assign hold_next = core_req & cfg_req & reset_age[3];
  assign div_next = ~div_q & ~divider_hold;

  always_ff @(posedge core_clk) begin
    divider_hold <= hold_next;
    div_q <= div_next;
  end

  // Mark the core cycle that ends on a cfg_clk edge
  always_ff @(posedge core_clk)
    cfg_phase <= test_mode | (~div_next & ~hold_next);

  // Gate cfg_clk from core_clk
  // The gate passes the core_clk edge that the divider rises on, so cfg_clk keeps the divider's rising
  // edges, and as a core_clk branch it shares the core tree with the registers that it crosses to.
  ccf_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (cfg_edge),
    .test_enable (test_mode),
    .gclk        (cfg_clk)
  );

endmodule
