// Output rounding

module ccf_round (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] lane0_i,
  input  logic [31:0] lane0_q,
  input  logic [31:0] lane1_i,
  input  logic [31:0] lane1_q,
  output logic [63:0] ob_wdata
);

  // Round at bit 10 to nearest, ties to even, then saturate to 16 bits
  function automatic logic [15:0] round_saturate(logic [31:0] value);
    logic round_up;
    logic in_range;
    logic [15:0] truncated;
    round_up = value[9] & (value[10] | (|value[8:0]));
    in_range = value[31:25] == {7{value[25]}};
    truncated = value[25:10];

    // Decide the range before rounding. Only 32767 can round out of range, and it saturates to itself.
    if (!in_range)
      return value[31] ? 16'h8000 : 16'h7fff;
    else if (truncated == 16'h7fff)
      return 16'h7fff;
    else
      return truncated + {15'd0, round_up};
  endfunction

  logic write_clk;

  ccf_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  // Register the output buffer word at edge 7
  always_ff @(posedge write_clk) begin
    ob_wdata[15:0] <= round_saturate(lane0_i);
    ob_wdata[31:16] <= round_saturate(lane0_q);
    ob_wdata[47:32] <= round_saturate(lane1_i);
    ob_wdata[63:48] <= round_saturate(lane1_q);
  end

endmodule
