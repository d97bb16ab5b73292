// Behavioural models of the kit cells in the RTL

// Integrated clock gate, enable latched while CLK is low
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// Buffer
module BUFx4_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = A;

endmodule

// Inverter
module INVx1_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

// Two-wide AND-OR
module AO22x1_ASAP7_75t_L (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
