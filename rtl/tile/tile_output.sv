// =============================================================================
// tile_output.sv : rounding, result beats and output register
// =============================================================================

module tile_output (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       result_full,
  input  logic [2:0][3:0][1:0][15:0] result_truncated,
  input  logic [2:0][3:0][1:0]       result_increment,
  input  logic [2:0][3:0][1:0]       result_fits,
  input  logic [2:0][3:0][1:0]       result_negative,
  input  logic [7:0]                 result_exponent,
  input  logic                       result_clamped,
  input  logic [23:0]                result_number,
  output logic                       result_taken,
  output logic                       site_out_valid,
  output logic [63:0]                site_out_data,
  input  logic                       site_out_ready,
  output logic                       tile_done,
  output logic                       tile_saturated
);

  // site_out_ready enables the output register
  logic [2:0]  beat;
  logic        load;
  logic        last;
  logic        last_saturated;
  logic        saturated;
  logic [63:0] next_data;

  assign load         = !site_out_valid || site_out_ready;
  assign result_taken = load && result_full && (beat == 3'd6);

  // ---------------------------------------------------------------------------
  // Rounding and saturation
  // ---------------------------------------------------------------------------
  logic [2:0][3:0][1:0]       saturated_value;
  logic                       result_saturated;

  for (genvar c = 0; c < 3; c++) begin : g_color
    for (genvar s = 0; s < 4; s++) begin : g_spin
      for (genvar p = 0; p < 2; p++) begin : g_part
        logic overflow;

        assign overflow = result_increment[c][s][p] && (result_truncated[c][s][p] == 16'h7fff);
        assign saturated_value[c][s][p] = !result_fits[c][s][p] || overflow;
      end
    end
  end

  assign result_saturated = result_clamped || (|saturated_value);

  // Only the four mantissas of the next beat are rounded
  logic [3:0][15:0] truncated;
  logic [3:0]       increment;
  logic [3:0]       fits;
  logic [3:0]       negative;
  logic [3:0][15:0] rounded;

  always_comb begin
    truncated = '0;
    increment = '0;
    fits      = '0;
    negative  = '0;
    for (int b = 1; b < 7; b++) begin
      if (beat == 3'(b)) begin
        for (int m = 0; m < 4; m++) begin
          truncated[m] = result_truncated[(b-1)/2][2*(1-b%2) + m/2][m%2];
          increment[m] = result_increment[(b-1)/2][2*(1-b%2) + m/2][m%2];
          fits[m]      = result_fits[(b-1)/2][2*(1-b%2) + m/2][m%2];
          negative[m]  = result_negative[(b-1)/2][2*(1-b%2) + m/2][m%2];
        end
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (!fits[m]) begin
        rounded[m] = negative[m] ? 16'h8000 : 16'h7fff;
      end else if (increment[m] && (truncated[m] == 16'h7fff)) begin
        rounded[m] = 16'h7fff;
      end else begin
        rounded[m] = truncated[m] + 16'(increment[m]);
      end
    end
  end

  // Beat 0 header, beat 2c+1 spins 0 and 1 of color c, beat 2c+2 spins 2 and 3
  always_comb begin
    if (beat == 3'd0) begin
      next_data = {31'b0, result_saturated, result_exponent, result_number};
    end else begin
      next_data = rounded;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      site_out_valid <= 1'b0;
      beat           <= '0;
      last           <= 1'b0;
      last_saturated <= 1'b0;
      saturated      <= 1'b0;
    end else begin
      if (load) begin
        site_out_valid <= result_full;
        if (result_full) begin
          beat <= (beat == 3'd6) ? 3'd0 : beat + 3'd1;
          last           <= (beat == 3'd6);
          last_saturated <= (beat == 3'd6) && saturated;
          if (beat == 3'd0) begin
            saturated <= result_saturated;
          end
        end
      end
    end
  end

  // Done pulses one cycle after the last transfer, so that no path runs
  // from site_out_ready to an output pin.
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_done      <= 1'b0;
      tile_saturated <= 1'b0;
    end else begin
      tile_done      <= site_out_valid && site_out_ready && last;
      tile_saturated <= site_out_valid && site_out_ready && last_saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      site_out_data <= next_data;
    end
  end

endmodule
