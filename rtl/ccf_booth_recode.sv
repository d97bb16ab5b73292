// Radix-4 Booth recoder

module ccf_booth_recode (
  input  logic [11:0] value,
  output logic [17:0] digits
);

  logic [12:0] padded;

  assign padded = {value, 1'b0};

  // Recode each bit pair into {neg, one, two}
  for (genvar digit = 0; digit < 6; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*digit+2];
    assign middle = padded[2*digit+1];
    assign low = padded[2*digit];

    // Keep the sign clear on a zero digit
    assign digits[3*digit+2] = high & ~(middle & low);
    assign digits[3*digit+1] = middle ^ low;
    assign digits[3*digit] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
