// Output rounding

module ccf_round (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] lane0_i,
  input  logic [31:0] lane0_q,
  input  logic [31:0] lane1_i,
  input  logic [31:0] lane1_q,
  output logic [63:0] ob_wdata,

  input  logic        written,
  input  logic        clear,
  input  logic [3:0]  word_chain,
  output logic        saturated,
  output logic [3:0]  sat_chain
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

  // Tell whether the rounded value lies outside the 16-bit range
  // Rounding takes 32767.5 and above out of range and brings -32768.5 up to -32768, so the two rows
  // of value[31:9] at those edges decide beside the range check.
  function automatic logic out_of_range(logic [31:0] value);
    logic in_range;
    in_range = value[31:25] == {7{value[25]}};
    return (!in_range & (value[31:9] != 23'h7effff)) | (value[31:9] == 23'h00ffff);
  endfunction

  logic       write_clk;
  logic [3:0] lane_saturated;
  logic       word_saturated;
  logic       flag_load;
  logic       flag_clk;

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

  // Mark the samples that lie out of range, beside their rounding registers
  always_ff @(posedge write_clk) begin
    lane_saturated[0] <= out_of_range(lane0_i);
    lane_saturated[1] <= out_of_range(lane0_q);
    lane_saturated[2] <= out_of_range(lane1_i);
    lane_saturated[3] <= out_of_range(lane1_q);
  end

  // Flag the word in the cycle of its output buffer write
  assign word_saturated = written & (|lane_saturated);

  // Keep the saturation flags
  // The gate passes the edges that change them. The chain is that of the word being written, so the
  // first block to saturate since the flags were clear is kept, and a saturation in the cycle of a
  // clear wins.
  assign flag_load = rst | clear | (word_saturated & ~saturated);

  ccf_clock_gate u_flag_gate (
    .clk(clk),
    .enable(flag_load),
    .test_enable(scan_en),
    .gclk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      saturated <= 1'b0;
      sat_chain <= '0;
    end
    else begin
      saturated <= word_saturated;
      sat_chain <= word_saturated ? word_chain : 4'd0;
    end
  end

endmodule
