// Pipelined carry-save tree

module ccf_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32,
  parameter int ROWS_EDGE3 = 23,
  parameter int ROWS_EDGE4 = 6,
  parameter logic [ROWS*WIDTH-1:0] MASK = '1
) (
  input  logic                  stage3_clk,
  input  logic                  stage4_clk,
  input  logic                  stage5_clk,
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Track the bits that can be nonzero. This must group rows exactly as ccf_csa_reduce does, or stage registers are left out.
  function automatic logic [ROWS*WIDTH-1:0] reduce_mask(logic [ROWS*WIDTH-1:0] mask, int count, int target);
    logic [ROWS*WIDTH-1:0] next;
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    int groups;
    while (count > target) begin
      groups = count / 3;
      if (count - target < groups)
        groups = count - target;
      next = '0;
      for (int group = 0; group < groups; group++) begin
        first = mask[(3*group)*WIDTH +: WIDTH];
        second = mask[(3*group+1)*WIDTH +: WIDTH];
        third = mask[(3*group+2)*WIDTH +: WIDTH];
        next[group*WIDTH +: WIDTH] = first | second | third;
        next[(groups+group)*WIDTH +: WIDTH] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (int row = 3 * groups; row < count; row++)
        next[(row-groups)*WIDTH +: WIDTH] = mask[row*WIDTH +: WIDTH];
      mask = next;
      count = count - groups;
    end
    return mask;
  endfunction

  localparam logic [ROWS*WIDTH-1:0] MASK3 = reduce_mask(MASK, ROWS, ROWS_EDGE3);
  localparam logic [ROWS*WIDTH-1:0] MASK4 = reduce_mask(MASK3, ROWS_EDGE3, ROWS_EDGE4);
  localparam logic [ROWS*WIDTH-1:0] MASK5 = reduce_mask(MASK4, ROWS_EDGE4, 2);

  logic [ROWS_EDGE3*WIDTH-1:0] reduced3;
  logic [ROWS_EDGE3*WIDTH-1:0] held3;
  logic [ROWS_EDGE4*WIDTH-1:0] reduced4;
  logic [ROWS_EDGE4*WIDTH-1:0] held4;
  logic [2*WIDTH-1:0] reduced5;
  logic [2*WIDTH-1:0] held5;

  // Compress towards edge 3
  ccf_csa_reduce #(
    .ROWS(ROWS),
    .TARGET(ROWS_EDGE3),
    .WIDTH(WIDTH)
  ) u_reduce3 (
    .rows_in(rows),
    .rows_out(reduced3)
  );

  // Register only bits that can be nonzero, so that no register has a constant input
  for (genvar bit_index = 0; bit_index < ROWS_EDGE3 * WIDTH; bit_index++) begin : g_edge3
    if (MASK3[bit_index]) begin : g_flop
      logic held;

      always_ff @(posedge stage3_clk)
        held <= reduced3[bit_index];

      assign held3[bit_index] = held;
    end else begin : g_zero
      assign held3[bit_index] = 1'b0;
    end
  end

  // Compress towards edge 4
  ccf_csa_reduce #(
    .ROWS(ROWS_EDGE3),
    .TARGET(ROWS_EDGE4),
    .WIDTH(WIDTH)
  ) u_reduce4 (
    .rows_in(held3),
    .rows_out(reduced4)
  );

  for (genvar bit_index = 0; bit_index < ROWS_EDGE4 * WIDTH; bit_index++) begin : g_edge4
    if (MASK4[bit_index]) begin : g_flop
      logic held;

      always_ff @(posedge stage4_clk)
        held <= reduced4[bit_index];

      assign held4[bit_index] = held;
    end else begin : g_zero
      assign held4[bit_index] = 1'b0;
    end
  end

  // Compress to one sum and one carry row at edge 5
  ccf_csa_reduce #(
    .ROWS(ROWS_EDGE4),
    .TARGET(2),
    .WIDTH(WIDTH)
  ) u_reduce5 (
    .rows_in(held4),
    .rows_out(reduced5)
  );

  for (genvar bit_index = 0; bit_index < 2 * WIDTH; bit_index++) begin : g_edge5
    if (MASK5[bit_index]) begin : g_flop
      logic held;

      always_ff @(posedge stage5_clk)
        held <= reduced5[bit_index];

      assign held5[bit_index] = held;
    end else begin : g_zero
      assign held5[bit_index] = 1'b0;
    end
  end

  assign sum = held5[WIDTH-1:0];
  assign carry = held5[2*WIDTH-1:WIDTH];

endmodule
