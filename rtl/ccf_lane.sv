// Complex filter lane

module ccf_lane #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               word_valid,
  input  logic               tap_load,
  input  logic [36*TAPS-1:0] next_taps,
  input  logic [32*TAPS-1:0] samples,
  output logic               sum_valid,
  output logic [31:0]        sum_i,
  output logic [31:0]        sum_q
);

  localparam int PRODUCTS = 2 * TAPS;
  localparam int BOOTH_ROWS = 6 * PRODUCTS;
  localparam int ROWS = BOOTH_ROWS + PRODUCTS;
  localparam int ROWS_EDGE3 = 34;
  localparam int ROWS_EDGE4 = 8;

  // Each Booth row carries its sign bit inverted, which adds 2^16 * 4^i to row i. The six rows of a product add 1365 * 2^16 in all, and the total over all products is removed once, before the carry-propagate adder.
  localparam logic [31:0] CORRECTION = 32'(-(PRODUCTS * 1365 * 65536));

  // Flip every digit sign of the Q taps for the real part, which negates them exactly. A zero digit with its sign set still adds zero.
  function automatic logic [36*TAPS-1:0] real_flip();
    logic [36*TAPS-1:0] flip;
    flip = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int digit = 0; digit < 6; digit++)
        flip[36*tap+18+3*digit+2] = 1'b1;
    end
    return flip;
  endfunction

  // Mark the bits that each tree row can drive
  function automatic logic [ROWS*32-1:0] row_mask();
    logic [ROWS*32-1:0] mask;
    logic [31:0] row;
    mask = '0;
    for (int digit = 0; digit < 6; digit++) begin
      for (int product = 0; product < PRODUCTS; product++) begin
        row = 32'h1ffff << (2 * digit);
        if (digit > 0)
          row[2*digit-2] = 1'b1;
        mask[(digit*PRODUCTS+product)*32 +: 32] = row;
      end
    end
    for (int product = 0; product < PRODUCTS; product++)
      mask[(BOOTH_ROWS+product)*32 +: 32] = 32'h400;
    return mask;
  endfunction

  // Select one Booth row of 17 bits, sign bit inverted
  function automatic logic [16:0] booth_row(logic [2:0] digit, logic [15:0] sample);
    logic [16:0] single;
    logic [16:0] double;
    logic [16:0] row;
    single = {sample[15], sample};
    double = {sample, 1'b0};
    row = ({17{digit[1]}} & single) | ({17{digit[0]}} & double);
    row = row ^ {17{digit[2]}};
    return {~row[16], row[15:0]};
  endfunction

  localparam logic [36*TAPS-1:0] REAL_FLIP = real_flip();
  localparam logic [ROWS*32-1:0] ROW_MASK = row_mask();

  logic [31:0] totals [2];
  logic edge5_valid [2];

  // Group 0 forms the real part, group 1 the imaginary part
  for (genvar group = 0; group < 2; group++) begin : g_group
    logic load_armed;
    logic [2:0] stage_valid;
    logic tap_clk;
    logic [36*TAPS-1:0] taps;
    logic stage3_clk;
    logic stage4_clk;
    logic stage5_clk;
    logic stage6_clk;
    logic [ROWS*32-1:0] rows;
    logic [31:0] carry_save_sum;
    logic [31:0] carry_save_carry;
    logic [31:0] corrected_sum;
    logic [31:0] corrected_carry;
    logic [30:0] majority;
    logic [31:0] total;

    // Register the tap load next to its own register
    always_ff @(posedge clk) begin
      if (rst)
        load_armed <= 1'b0;
      else
        load_armed <= tap_load;
    end

    ccf_clock_gate u_tap_gate (
      .clk(clk),
      .enable(load_armed),
      .test_enable(scan_en),
      .gclk(tap_clk)
    );

    always_ff @(posedge tap_clk)
      taps <= next_taps ^ (group == 0 ? REAL_FLIP : '0);

    // Track the word bit for edges 3 to 5
    always_ff @(posedge clk) begin
      if (rst)
        stage_valid <= '0;
      else
        stage_valid <= {stage_valid[1:0], word_valid};
    end

    ccf_clock_gate u_stage3_gate (
      .clk(clk),
      .enable(word_valid),
      .test_enable(scan_en),
      .gclk(stage3_clk)
    );

    ccf_clock_gate u_stage4_gate (
      .clk(clk),
      .enable(stage_valid[0]),
      .test_enable(scan_en),
      .gclk(stage4_clk)
    );

    ccf_clock_gate u_stage5_gate (
      .clk(clk),
      .enable(stage_valid[1]),
      .test_enable(scan_en),
      .gclk(stage5_clk)
    );

    ccf_clock_gate u_stage6_gate (
      .clk(clk),
      .enable(stage_valid[2]),
      .test_enable(scan_en),
      .gclk(stage6_clk)
    );

    // Select the partial products of every tap
    for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
      localparam int TAP = product / 2;
      localparam int PART = product % 2;
      localparam int COMPONENT = PART ^ group;

      logic [17:0] digits;
      logic [15:0] sample;

      assign digits = taps[36*TAP+18*PART +: 18];
      assign sample = samples[32*TAP+16*COMPONENT +: 16];

      // Place the previous row's negation bit below each row
      for (genvar digit = 0; digit < 6; digit++) begin : g_row
        if (digit == 0) begin : g_first
          assign rows[(digit*PRODUCTS+product)*32 +: 32] = 32'(booth_row(digits[3*digit +: 3], sample));
        end else begin : g_next
          assign rows[(digit*PRODUCTS+product)*32 +: 32] = (32'(booth_row(digits[3*digit +: 3], sample)) << (2 * digit)) | (32'(digits[3*digit-1]) << (2 * digit - 2));
        end
      end

      assign rows[(BOOTH_ROWS+product)*32 +: 32] = 32'(digits[17]) << 10;
    end

    // Compress at edges 3, 4 and 5
    ccf_csa_tree #(
      .ROWS(ROWS),
      .WIDTH(32),
      .ROWS_EDGE3(ROWS_EDGE3),
      .ROWS_EDGE4(ROWS_EDGE4),
      .MASK(ROW_MASK)
    ) u_tree (
      .stage3_clk(stage3_clk),
      .stage4_clk(stage4_clk),
      .stage5_clk(stage5_clk),
      .rows(rows),
      .sum(carry_save_sum),
      .carry(carry_save_carry)
    );

    // Fold in the sign correction and add at edge 6
    assign majority = (carry_save_sum[30:0] & carry_save_carry[30:0]) | (CORRECTION[30:0] & (carry_save_sum[30:0] | carry_save_carry[30:0]));
    assign corrected_sum = carry_save_sum ^ carry_save_carry ^ CORRECTION;
    assign corrected_carry = {majority, 1'b0};

    always_ff @(posedge stage6_clk)
      total <= corrected_sum + corrected_carry;

    assign totals[group] = total;
    assign edge5_valid[group] = stage_valid[2];
  end

  // Mark the sums of a word at edge 6
  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= edge5_valid[0];
  end

  assign sum_i = totals[0];
  assign sum_q = totals[1];

endmodule
