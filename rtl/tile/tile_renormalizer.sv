// =============================================================================
// tile_renormalizer.sv : exponent, shift and rounding bits of a bank
// =============================================================================

module tile_renormalizer (
  input  logic                            clk,
  input  logic                            reset,
  input  logic [1:0][2:0][3:0][1:0][39:0] accumulator,
  input  logic                            bank_finished,
  input  logic                            finished_bank,
  input  logic [1:0][9:0]                 bank_scale,
  input  logic [1:0][23:0]                bank_number,
  input  logic                            result_taken,
  output logic                            release_valid,
  output logic                            release_bank,
  output logic                            result_full,
  output logic [2:0][3:0][1:0][15:0]      result_truncated,
  output logic [2:0][3:0][1:0]            result_increment,
  output logic [2:0][3:0][1:0]            result_fits,
  output logic [2:0][3:0][1:0]            result_negative,
  output logic [7:0]                      result_exponent,
  output logic                            result_clamped,
  output logic [23:0]                     result_number
);

  // ---------------------------------------------------------------------------
  // Bank hand-over
  // ---------------------------------------------------------------------------
  logic [1:0] pending;
  logic       bank;
  logic       measured;
  logic       start;
  logic [1:0] reading;
  logic [1:0] next_pending;
  logic       next_bank;

  assign start = pending[bank] && !measured && !result_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending     <= '0;
      bank        <= 1'b0;
      measured    <= 1'b0;
      result_full <= 1'b0;
    end else begin
      pending  <= next_pending;
      measured <= start;
      if (measured) begin
        bank <= !bank;
      end
      result_full <= measured || (result_full && !result_taken);
    end
  end

  // One select flop a bank, set while the bank waits or is measured

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      next_pending[b] = (pending[b] && !(start && (bank == b[0])))
                     || (bank_finished && (finished_bank == b[0]));
    end
    next_bank = measured ? !bank : bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        reading[b] <= (next_bank == b[0]) && (next_pending[b] || start);
      end
    end
  end

  assign release_valid = measured;
  assign release_bank  = bank;

  // The bank is held while both stages read it
  logic [2:0][3:0][1:0][39:0] value;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 2; p++) begin
          value[c][s][p] = ({40{reading[0]}} & accumulator[0][c][s][p])
                         | ({40{reading[1]}} & accumulator[1][c][s][p]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: largest width and shift
  // ---------------------------------------------------------------------------
  // The shift amount is k + 16, which is the width itself unless the exponent
  // is clamped. It is formed as a thermometer (reach) from the bits that differ
  // from the sign, without encoding the width first.
  logic [38:0]        spread;
  logic [57:0]        natural_reach;
  logic signed [10:0] scale;
  logic signed [10:0] low_limit;
  logic signed [10:0] high_limit;
  logic [38:0]        low_mask;
  logic [38:0]        high_mask;
  logic               clamp_low;
  logic               clamp_high;
  logic [5:0]         low_shift;
  logic [5:0]         high_shift;
  logic [57:0]        low_reach;
  logic [57:0]        high_reach;
  logic [5:0]         next_shift;
  logic [57:0]        next_reach;

  // Bits that differ from the sign, shared by both stages
  logic [2:0][3:0][1:0][38:0] differs;

  always_comb begin
    spread = '0;
    for (int c = 0; c < 3; c++) begin
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 2; p++) begin
          differs[c][s][p] = value[c][s][p][38:0] ^ {39{value[c][s][p][39]}};
          spread           = spread | differs[c][s][p];
        end
      end
    end
    // natural_reach[j] is 1 where the width exceeds j
    natural_reach[0] = 1'b1;
    for (int j = 1; j < 58; j++) begin
      natural_reach[j] = (j <= 39) ? |(spread >> (j - 1)) : 1'b0;
    end
  end

  // Shift k + 16 at the clamps: -97 - S below and 158 - S above
  assign scale      = 11'(signed'(bank_scale[bank]));
  assign low_limit  = -11'sd97 - scale;
  assign high_limit = 11'sd158 - scale;

  // A shift held between the clamps is the AND of the width's reach with the
  // upper clamp's and the OR with the lower clamp's
  function automatic logic [5:0] reach_to_shift(input logic [57:0] reach_bits);
    logic [5:0] amount;
    amount = '0;
    for (int b = 0; b < 6; b++) begin
      for (int m = 0; m < 64; m++) begin
        if (m * (2 << b) + (1 << b) - 1 < 58) begin
          if (reach_bits[m * (2 << b) + (1 << b) - 1]
              && ((m + 1) * (2 << b) - 1 >= 58 || !reach_bits[(m + 1) * (2 << b) - 1])) begin
            amount[b] = 1'b1;
          end
        end
      end
    end
    return amount;
  endfunction

  always_comb begin
    for (int i = 0; i < 39; i++) begin
      low_mask[i]  = (11'(i) + 11'sd2 >= low_limit);
      high_mask[i] = (11'(i) + 11'sd1 >= high_limit);
    end
    low_shift  = (low_limit < 11'sd0) ? 6'd0 : ((low_limit > 11'sd57) ? 6'd57 : low_limit[5:0]);
    high_shift = (high_limit < 11'sd0) ? 6'd0 : ((high_limit > 11'sd57) ? 6'd57 : high_limit[5:0]);
    for (int j = 0; j < 58; j++) begin
      low_reach[j]  = (6'(j) < low_shift);
      high_reach[j] = (6'(j) < high_shift);
    end
    clamp_low  = (low_limit > 11'sd1) && ((spread & low_mask) == '0);
    clamp_high = (high_limit < 11'sd1) || ((spread & high_mask) != '0);
    next_reach = (natural_reach | low_reach) & high_reach;
    next_shift = reach_to_shift(next_reach);
  end

  logic [5:0]        shift;
  logic [57:0]       reach;
  logic              measured_low;
  logic              measured_high;
  logic signed [9:0] measured_scale;
  logic [23:0]       number;

  always_ff @(posedge clk) begin
    if (start) begin
      shift          <= next_shift;
      reach          <= next_reach;
      measured_low   <= clamp_low;
      measured_high  <= clamp_high && !clamp_low;
      measured_scale <= signed'(bank_scale[bank]);
      number         <= bank_number[bank];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: shift and rounding bits
  // ---------------------------------------------------------------------------
  // A value v is taken as v * 2**16 in 58 bits and shifted right by k + 16,
  // so left and right shifts share one shifter. Rounding and saturation are
  // finished by the output unit, four mantissas a beat.
  logic [57:0]       sticky_mask;
  logic [57:0]       fit_mask;
  logic signed [9:0] natural_exponent;
  logic [7:0]        next_exponent;

  always_comb begin
    for (int i = 0; i < 58; i++) begin
      sticky_mask[i] = (i < 57) && reach[i+1];
      fit_mask[i]    = (i >= 15) && !reach[i-15];
    end
  end

  // Without a clamp the shift equals the width N, and E = S - 31 + N
  assign natural_exponent = measured_scale - 10'sd31 + 10'(shift);

  always_comb begin
    if (measured_low) begin
      next_exponent = 8'h80;
    end else if (measured_high) begin
      next_exponent = 8'h7f;
    end else begin
      next_exponent = natural_exponent[7:0];
    end
  end

  logic [2:0][3:0][1:0][15:0] next_truncated;
  logic [2:0][3:0][1:0]       next_increment;
  logic [2:0][3:0][1:0]       next_fits;
  logic [2:0][3:0][1:0]       next_negative;

  for (genvar c = 0; c < 3; c++) begin : g_color
    for (genvar s = 0; s < 4; s++) begin : g_spin
      for (genvar p = 0; p < 2; p++) begin : g_part
        logic [57:0] extended;
        logic [58:0] shifted;
        logic        negative;
        logic        guard;
        logic        sticky;

        assign negative  = value[c][s][p][39];
        assign extended  = {{2{negative}}, value[c][s][p], 16'b0};
        // One extra bit below the mantissa gives the guard bit
        assign shifted   = 59'($signed({extended, 1'b0}) >>> shift);
        assign guard     = shifted[0];
        assign sticky    = |(extended & sticky_mask);

        assign next_truncated[c][s][p] = shifted[16:1];
        assign next_increment[c][s][p] = guard && (sticky || shifted[1]);
        // Bit 15 of the extended value is 0, so it fits only a value of 0
        assign next_fits[c][s][p]      = ((differs[c][s][p] & fit_mask[54:16]) == '0)
                                      && !(fit_mask[15] && negative);
        assign next_negative[c][s][p]  = negative;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (measured) begin
      result_truncated <= next_truncated;
      result_increment <= next_increment;
      result_fits      <= next_fits;
      result_negative  <= next_negative;
      result_exponent  <= next_exponent;
      result_clamped   <= measured_low || measured_high;
      result_number    <= number;
    end
  end

endmodule
