// =============================================================================
// tile_booth_recoder.sv : radix-4 Booth digits of a 16-bit entry
// =============================================================================

module tile_booth_recoder (
  input  logic [15:0] value,
  output logic [23:0] digits
);

  // Digit i is {neg, two, one}; 111 recodes to a negative zero
  logic [16:0] bits;

  assign bits = {value, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign low                = bits[2*i];
    assign middle             = bits[2*i+1];
    assign high               = bits[2*i+2];
    assign digits[3*i]        = middle ^ low;
    assign digits[3*i+1]      = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[3*i+2]      = high;
  end

endmodule
