// =============================================================================
// tile_accumulators.sv : two banks of complex 40-bit accumulators
// =============================================================================

module tile_accumulators (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        operand_valid,
  input  logic                        product_valid,
  input  logic [1:0][39:0]            real_sum,
  input  logic [1:0][39:0]            real_carry,
  input  logic [1:0][39:0]            imag_sum,
  input  logic [1:0][39:0]            imag_carry,
  input  logic [3:0]                  target_enable,
  input  logic [3:0]                  target_lane,
  input  logic [3:0]                  target_cross,
  input  logic [3:0]                  target_negate_real,
  input  logic [3:0]                  target_negate_imag,
  input  logic [2:0]                  target_color,
  input  logic                        target_bank,
  input  logic                        target_last,
  input  logic                        release_valid,
  input  logic                        release_bank,
  output logic                        bank_finished,
  output logic                        finished_bank,
  output logic [1:0][2:0][3:0][1:0][39:0] accumulator
);

  // accumulator[bank][color][spin][part], part 0 real and 1 imaginary

  // ---------------------------------------------------------------------------
  // Control, one stage behind the operands
  // ---------------------------------------------------------------------------
  // Write enables and read selects are decoded a cycle ahead, so the loop
  // sees flops only. A released bank is not cleared: its first product loads.
  logic [1:0][2:0][3:0] fresh;
  logic [1:0][2:0][3:0] next_fresh;
  logic [1:0][2:0][3:0] write;
  logic [1:0][2:0][3:0] read;
  logic [3:0][1:0][3:0][3:0] source;
  logic [3:0]           negate_real;
  logic [3:0]           negate_imag;
  logic                 last;
  logic                 bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 3; c++) begin
        for (int s = 0; s < 4; s++) begin
          if (release_valid && (release_bank == b[0])) begin
            next_fresh[b][c][s] = 1'b1;
          end else begin
            next_fresh[b][c][s] = fresh[b][c][s] && !write[b][c][s];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= '1;
      write <= '0;
    end else begin
      fresh <= next_fresh;
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 3; c++) begin
          for (int s = 0; s < 4; s++) begin
            write[b][c][s] <= operand_valid && target_enable[s] && target_color[c]
                           && (target_bank == b[0]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 3; c++) begin
        for (int s = 0; s < 4; s++) begin
          read[b][c][s] <= target_color[c] && (target_bank == b[0]) && !next_fresh[b][c][s];
        end
      end
    end
    // One-hot product part for each adder: lane 0 real, lane 0 imaginary,
    // lane 1 real, lane 1 imaginary; crossed for a factor of +i or -i. Four
    // equal copies, one for each half of the sum and carry vectors, keep the
    // load of a select flop at 20.
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 4; q++) begin
          source[s][p][q] <= 4'b0001 << {target_lane[s], p[0] ^ target_cross[s]};
        end
      end
    end
    negate_real <= target_negate_real;
    negate_imag <= target_negate_imag;
    last        <= target_last;
    bank        <= target_bank;
  end

  assign bank_finished = product_valid && last;
  assign finished_bank = bank;

  // ---------------------------------------------------------------------------
  // Adders, one per spin and part
  // ---------------------------------------------------------------------------
  logic [3:0][1:0][39:0] total;

  for (genvar s = 0; s < 4; s++) begin : g_spin
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic [39:0] addend_sum;
      logic [39:0] addend_carry;
      logic [39:0] current;
      logic [39:0] counter_sum;
      logic [39:0] counter_carry;
      logic        negate;

      assign negate       = (p == 0) ? negate_real[s] : negate_imag[s];
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic [3:0] sum_select;
        logic [3:0] carry_select;

        assign sum_select   = source[s][p][h];
        assign carry_select = source[s][p][2+h];
        assign addend_sum[20*h +: 20]   = ({20{sum_select[0]}} & real_sum[0][20*h +: 20])
                                        | ({20{sum_select[1]}} & imag_sum[0][20*h +: 20])
                                        | ({20{sum_select[2]}} & real_sum[1][20*h +: 20])
                                        | ({20{sum_select[3]}} & imag_sum[1][20*h +: 20]);
        assign addend_carry[20*h +: 20] = ({20{carry_select[0]}} & real_carry[0][20*h +: 20])
                                        | ({20{carry_select[1]}} & imag_carry[0][20*h +: 20])
                                        | ({20{carry_select[2]}} & real_carry[1][20*h +: 20])
                                        | ({20{carry_select[3]}} & imag_carry[1][20*h +: 20]);
      end

      always_comb begin
        current = '0;
        for (int b = 0; b < 2; b++) begin
          for (int c = 0; c < 3; c++) begin
            if (read[b][c][s]) begin
              current = current | accumulator[b][c][s][p];
            end
          end
        end
      end

      // Negation inverts both vectors and adds two: one in the free carry
      // position and one as the carry in
      logic [39:0] sum_term;
      logic [39:0] carry_term;
      logic [39:0] majority;

      assign sum_term      = addend_sum ^ {40{negate}};
      assign carry_term    = addend_carry ^ {40{negate}};
      assign majority      = (current & sum_term) | (current & carry_term) | (sum_term & carry_term);
      assign counter_sum   = current ^ sum_term ^ carry_term;
      assign counter_carry = {majority[38:0], negate};
      assign total[s][p]   = counter_sum + counter_carry + 40'(negate);
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator registers
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar c = 0; c < 3; c++) begin : g_color
      for (genvar s = 0; s < 4; s++) begin : g_spin
        logic gated_clk;

        lib_clock_gate u_gate (
          .clk         (clk),
          .enable      (write[b][c][s]),
          .test_enable (scan_en),
          .clear       (reset),
          .gated_clk   (gated_clk)
        );

        logic [1:0][39:0] stored;

        always_ff @(posedge gated_clk) begin
          stored <= total[s];
        end

        assign accumulator[b][c][s] = stored;
      end
    end
  end

endmodule
