// Sample window

module ccf_window #(
  parameter int TAPS = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [511:0]           ib_rdata,
  input  logic [2:0]             win_sel,
  input  logic                   win_shift,
  input  logic                   win_zero,
  output logic                   word_valid,
  output logic [32*(TAPS+1)-1:0] samples
);

  localparam int DEPTH = TAPS + 1;

  logic [63:0] selected;
  logic [63:0] newest;
  logic shift_clk;
  logic [31:0] history [DEPTH];

  // Pick the word of the buffer being read
  always_comb begin
    case (win_sel)
      3'd0: selected = ib_rdata[63:0];
      3'd1: selected = ib_rdata[127:64];
      3'd2: selected = ib_rdata[191:128];
      3'd3: selected = ib_rdata[255:192];
      3'd4: selected = ib_rdata[319:256];
      3'd5: selected = ib_rdata[383:320];
      3'd6: selected = ib_rdata[447:384];
      default: selected = ib_rdata[511:448];
    endcase
  end

  assign newest = win_zero ? 64'd0 : selected;

  ccf_clock_gate u_shift_gate (
    .clk(clk),
    .enable(win_shift),
    .test_enable(scan_en),
    .gclk(shift_clk)
  );

  // Shift in one word, later sample first
  always_ff @(posedge shift_clk) begin
    history[0] <= newest[63:32];
    history[1] <= newest[31:0];
    for (int index = 2; index < DEPTH; index++)
      history[index] <= history[index-2];
  end

  // Start the word bit at edge 2
  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= win_shift;
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_sample
    assign samples[32*index +: 32] = history[index];
  end

endmodule
