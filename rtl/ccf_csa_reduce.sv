// Carry-save row reduction

module ccf_csa_reduce #(
  parameter int ROWS = 3,
  parameter int TARGET = 2,
  parameter int WIDTH = 32
) (
  input  logic [ROWS*WIDTH-1:0]   rows_in,
  output logic [TARGET*WIDTH-1:0] rows_out
);

  function automatic int group_count(int count);
    int groups;
    groups = count / 3;
    if (count - TARGET < groups)
      groups = count - TARGET;
    if (groups < 0)
      groups = 0;
    return groups;
  endfunction

  function automatic int count_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = count - group_count(count);
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > TARGET) begin
      count = count - group_count(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS*WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows_in;

  // Compress rows three to two, level by level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = count_after(level);
    localparam int GROUPS = group_count(COUNT);
    localparam int PASSED = COUNT - 3 * GROUPS;
    localparam int UNUSED = ROWS - COUNT + GROUPS;

    // Sums first, then carries, so that aligned rows meet again
    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = level_rows[level][(3*group)*WIDTH +: WIDTH];
      assign second = level_rows[level][(3*group+1)*WIDTH +: WIDTH];
      assign third = level_rows[level][(3*group+2)*WIDTH +: WIDTH];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign level_rows[level+1][group*WIDTH +: WIDTH] = first ^ second ^ third;
      assign level_rows[level+1][(GROUPS+group)*WIDTH +: WIDTH] = {majority, 1'b0};
    end

    // Pass the remaining rows
    if (PASSED > 0) begin : g_pass
      assign level_rows[level+1][2*GROUPS*WIDTH +: PASSED*WIDTH] = level_rows[level][3*GROUPS*WIDTH +: PASSED*WIDTH];
    end

    if (UNUSED > 0) begin : g_unused
      assign level_rows[level+1][(COUNT-GROUPS)*WIDTH +: UNUSED*WIDTH] = '0;
    end
  end

  // Pad with zero rows when the input is already small enough
  if (ROWS >= TARGET) begin : g_trim
    assign rows_out = level_rows[LEVELS][TARGET*WIDTH-1:0];
  end else begin : g_pad
    assign rows_out = {{(TARGET-ROWS)*WIDTH{1'b0}}, level_rows[LEVELS]};
  end

endmodule
