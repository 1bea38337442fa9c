// =============================================================================
// tile_lane.sv : complex multiply lane with carry-save result
// =============================================================================

module tile_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic [16:0] operand_real,
  input  logic [16:0] operand_imag,
  input  logic [17:0] negated_real,
  input  logic [17:0] negated_imag,
  input  logic [23:0] entry_real,
  input  logic [23:0] entry_imag,
  output logic        product_valid,
  output logic [39:0] real_sum,
  output logic [39:0] real_carry,
  output logic [39:0] imag_sum,
  output logic [39:0] imag_carry
);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Row value d * x in 19 bits with its sign bit inverted. The -2**18 of each
  // row of both products adds to a constant with no bit below 19, which sits
  // above row 0 of the first product. The one of a negative digit goes to bit
  // 2i of the next row; the top row takes the negated spinor part instead, so
  // each tree has sixteen rows.
  localparam logic [39:0] ROW_CONSTANT = 40'hfd55580000;

  function automatic logic [39:0] booth_row(input logic [16:0] x, input logic [17:0] negated_x,
                                            input logic [2:0] digit, input logic flip,
                                            input logic lower_negative, input int position);
    logic [18:0] magnitude;
    logic [18:0] row;
    logic        negative;
    logic [39:0] placed;
    negative = digit[2] ^ flip;
    if (position == 7) begin
      magnitude = negative ? 19'(signed'(negated_x)) : 19'(signed'(x));
      row       = digit[0] ? magnitude : (digit[1] ? magnitude << 1 : '0);
    end else begin
      magnitude = digit[0] ? 19'(signed'(x)) : (digit[1] ? {19'(signed'(x))} << 1 : '0);
      row       = negative ? ~magnitude : magnitude;
    end
    placed = 40'({~row[18], row[17:0]}) << (2 * position);
    if (position > 0) begin
      placed[2*position-2] = lower_negative;
    end
    return placed;
  endfunction

  // real = xr*c - xi*d, imaginary = xr*d + xi*c
  logic [15:0][39:0] real_rows;
  logic [15:0][39:0] imag_rows;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] real_lower;
      logic [2:0] imag_lower;
      real_lower = (i > 0) ? entry_real[3*(i-1) +: 3] : '0;
      imag_lower = (i > 0) ? entry_imag[3*(i-1) +: 3] : '0;
      real_rows[i]   = booth_row(operand_real, negated_real, entry_real[3*i +: 3], 1'b0,
                                 (i > 0) && real_lower[2], i);
      real_rows[8+i] = booth_row(operand_imag, negated_imag, entry_imag[3*i +: 3], 1'b1,
                                 (i > 0) && !imag_lower[2], i);
      imag_rows[i]   = booth_row(operand_real, negated_real, entry_imag[3*i +: 3], 1'b0,
                                 (i > 0) && imag_lower[2], i);
      imag_rows[8+i] = booth_row(operand_imag, negated_imag, entry_real[3*i +: 3], 1'b0,
                                 (i > 0) && real_lower[2], i);
    end
    real_rows[0] = real_rows[0] | ROW_CONSTANT;
    imag_rows[0] = imag_rows[0] | ROW_CONSTANT;
  end

  // ---------------------------------------------------------------------------
  // Trees
  // ---------------------------------------------------------------------------
  logic [39:0] next_real_sum;
  logic [39:0] next_real_carry;
  logic [39:0] next_imag_sum;
  logic [39:0] next_imag_carry;

  tile_csa_tree #(.ROWS(16), .WIDTH(40)) u_real_tree (
    .rows  (real_rows),
    .sum   (next_real_sum),
    .carry (next_real_carry)
  );

  tile_csa_tree #(.ROWS(16), .WIDTH(40)) u_imag_tree (
    .rows  (imag_rows),
    .sum   (next_imag_sum),
    .carry (next_imag_carry)
  );

  // ---------------------------------------------------------------------------
  // Product register
  // ---------------------------------------------------------------------------
  // The valid bit runs on the free clock so a held product is never reused
  logic product_clk;

  lib_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .clear       (reset),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    real_sum   <= next_real_sum;
    real_carry <= next_real_carry;
    imag_sum   <= next_imag_sum;
    imag_carry <= next_imag_carry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

endmodule
