// =============================================================================
// tile_csa_tree.sv : carry-save reduction of rows to two
// =============================================================================

module tile_csa_tree #(
  parameter int ROWS  = 16,
  parameter int WIDTH = 40
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a level of 4:2 compressors, with a 3:2 counter for a
  // remainder of three
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN     = rows_after(l);
    localparam int GROUPS = IN / 4;
    localparam int REST   = IN % 4;
    localparam int OUT    = rows_after(l + 1);

    // 4:2 compressor: the carry out of a column does not wait for its carry in
    for (genvar g = 0; g < GROUPS; g++) begin : g_compressor
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] d;
      logic [WIDTH-1:0] partial;
      logic [WIDTH-1:0] first_majority;
      logic [WIDTH-1:0] carry_in;
      logic [WIDTH-1:0] second_majority;

      assign a                   = stage[l][4*g];
      assign b                   = stage[l][4*g+1];
      assign c                   = stage[l][4*g+2];
      assign d                   = stage[l][4*g+3];
      assign partial             = a ^ b ^ c;
      assign first_majority      = (a & b) | (a & c) | (b & c);
      assign carry_in            = {first_majority[WIDTH-2:0], 1'b0};
      assign second_majority     = (partial & d) | (partial & carry_in) | (d & carry_in);
      assign stage[l+1][2*g]     = partial ^ (d ^ carry_in);
      assign stage[l+1][2*g+1]   = {second_majority[WIDTH-2:0], 1'b0};
    end

    if (REST == 3) begin : g_counter
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a                        = stage[l][4*GROUPS];
      assign b                        = stage[l][4*GROUPS+1];
      assign c                        = stage[l][4*GROUPS+2];
      assign majority                 = (a & b) | (a & c) | (b & c);
      assign stage[l+1][2*GROUPS]     = a ^ b ^ c;
      assign stage[l+1][2*GROUPS+1]   = {majority[WIDTH-2:0], 1'b0};
    end else begin : g_pass
      for (genvar r = 0; r < REST; r++) begin : g_row
        assign stage[l+1][2*GROUPS+r] = stage[l][4*GROUPS+r];
      end
    end

    for (genvar r = OUT; r < ROWS; r++) begin : g_unused
      assign stage[l+1][r] = '0;
    end
  end

  assign sum   = stage[LEVELS][0];
  assign carry = stage[LEVELS][1];

endmodule
