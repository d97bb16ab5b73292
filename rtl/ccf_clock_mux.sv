// Clock multiplexer

module ccf_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  // The kit has no multiplexer cell, so the select is decoded into an AND-OR cell
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_L u_cell (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk)
  );

endmodule
