// Simulation model of fakeram_256x64

// A write stores wd_in and puts the word that it replaces on rd_out, so a read
// during a write returns the old contents. With ce_in low rd_out holds. An
// unknown enable, write enable or address during an access corrupts every word
// that the access may have written, and rd_out.
module fakeram_256x64 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [63:0]    wd_in,
  output reg  [63:0]    rd_out
);

  reg [63:0] mem [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(we_in) && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= {64{1'bx}};

      // Corrupt the word, or every word when the address is unknown
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (word = 0; word < 256; word = word + 1)
            mem[word] <= {64{1'bx}};
        end
        else begin
          mem[addr_in] <= {64{1'bx}};
        end
      end
    end
  end

endmodule
