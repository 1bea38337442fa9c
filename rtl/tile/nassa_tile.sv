// =============================================================================
// nassa_tile.sv : Wilson-clover stencil tile
// =============================================================================

module nassa_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         site_in_valid,
  input  logic [127:0] site_in_data,
  output logic         site_in_ready,
  output logic         site_out_valid,
  output logic [63:0]  site_out_data,
  input  logic         site_out_ready,
  output logic         tile_done,
  output logic         tile_saturated
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  // Internal resets come from a flop, which keeps the reset input off the
  // tile's wide fan-out; the handshake outputs also clear on the input itself
  logic reset;
  logic port_reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  assign port_reset = reset || !rst_n;

  // ---------------------------------------------------------------------------
  // Input and unpack
  // ---------------------------------------------------------------------------
  logic         header_open;
  logic [1:0]   buffer_release;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_header;
  logic         beat_site;
  logic         beat_clover;
  logic         beat_spinor;
  logic         beat_link;
  logic [3:0]   beat_index;
  logic [2:0]   beat_direction;
  logic [2:0]   next_direction;

  tile_input u_input (
    .clk            (clk),
    .reset          (port_reset),
    .site_in_valid  (site_in_valid),
    .site_in_data   (site_in_data),
    .site_in_ready  (site_in_ready),
    .header_open    (header_open),
    .buffer_release (buffer_release),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_header    (beat_header),
    .beat_site      (beat_site),
    .beat_clover    (beat_clover),
    .beat_spinor    (beat_spinor),
    .beat_link      (beat_link),
    .beat_index     (beat_index),
    .beat_direction (beat_direction),
    .next_direction (next_direction)
  );

  logic                header_write;
  logic [9:0]          site_scale;
  logic [23:0]         site_number;
  logic [3:0]          site_shift;
  logic [2:0]          site_write;
  logic [8:0]          clover_write;
  logic [1:0][2:0]     spinor_write;
  logic [1:0][2:0]     link_write;
  logic [3:0][16:0]    half;
  logic [7:0][23:0]    recoded;

  tile_unpack u_unpack (
    .clk            (clk),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_header    (beat_header),
    .beat_site      (beat_site),
    .beat_clover    (beat_clover),
    .beat_spinor    (beat_spinor),
    .beat_link      (beat_link),
    .beat_index     (beat_index),
    .beat_direction (beat_direction),
    .next_direction (next_direction),
    .header_write   (header_write),
    .site_scale     (site_scale),
    .site_number    (site_number),
    .site_shift     (site_shift),
    .site_write     (site_write),
    .clover_write   (clover_write),
    .spinor_write   (spinor_write),
    .link_write     (link_write),
    .half           (half),
    .recoded        (recoded)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and operands
  // ---------------------------------------------------------------------------
  logic             issue;
  logic [5:0]       select_site;
  logic [5:0]       select_half;
  logic [5:0]       select_diagonal;
  logic [14:0]      select_upper;
  logic [17:0]      select_link;
  logic             conjugate;
  logic             operand_valid;
  logic [3:0]       target_enable;
  logic [3:0]       target_lane;
  logic [3:0]       target_cross;
  logic [3:0]       target_negate_real;
  logic [3:0]       target_negate_imag;
  logic [2:0]       target_color;
  logic             target_bank;
  logic             target_last;
  logic [1:0][9:0]  bank_scale;
  logic [1:0][23:0] bank_number;
  logic             release_valid;
  logic             release_bank;

  tile_sequencer u_sequencer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .header_write       (header_write),
    .site_scale         (site_scale),
    .site_number        (site_number),
    .site_write         (site_write),
    .clover_write       (clover_write),
    .link_write         (link_write),
    .release_valid      (release_valid),
    .release_bank       (release_bank),
    .issue              (issue),
    .header_open        (header_open),
    .buffer_release     (buffer_release),
    .select_site        (select_site),
    .select_half        (select_half),
    .select_diagonal    (select_diagonal),
    .select_upper       (select_upper),
    .select_link        (select_link),
    .conjugate          (conjugate),
    .operand_valid      (operand_valid),
    .target_enable      (target_enable),
    .target_lane        (target_lane),
    .target_cross       (target_cross),
    .target_negate_real (target_negate_real),
    .target_negate_imag (target_negate_imag),
    .target_color       (target_color),
    .target_bank        (target_bank),
    .target_last        (target_last),
    .bank_scale         (bank_scale),
    .bank_number        (bank_number)
  );

  logic [1:0][16:0] operand_real;
  logic [1:0][16:0] operand_imag;
  logic [1:0][17:0] negated_real;
  logic [1:0][17:0] negated_imag;
  logic [1:0][23:0] entry_real;
  logic [1:0][23:0] entry_imag;

  tile_operands u_operands (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .site_write      (site_write),
    .clover_write    (clover_write),
    .spinor_write    (spinor_write),
    .link_write      (link_write),
    .raw             (beat_data),
    .site_shift      (site_shift),
    .half            (half),
    .recoded         (recoded),
    .issue           (issue),
    .select_site     (select_site),
    .select_half     (select_half),
    .select_diagonal (select_diagonal),
    .select_upper    (select_upper),
    .select_link     (select_link),
    .conjugate       (conjugate),
    .operand_real    (operand_real),
    .operand_imag    (operand_imag),
    .negated_real    (negated_real),
    .negated_imag    (negated_imag),
    .entry_real      (entry_real),
    .entry_imag      (entry_imag)
  );

  // ---------------------------------------------------------------------------
  // Lanes and accumulators
  // ---------------------------------------------------------------------------
  logic [1:0]       product_valid;
  logic [1:0][39:0] real_sum;
  logic [1:0][39:0] real_carry;
  logic [1:0][39:0] imag_sum;
  logic [1:0][39:0] imag_carry;

  for (genvar b = 0; b < 2; b++) begin : g_lane
    tile_lane u_lane (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .operand_valid (operand_valid),
      .operand_real  (operand_real[b]),
      .operand_imag  (operand_imag[b]),
      .negated_real  (negated_real[b]),
      .negated_imag  (negated_imag[b]),
      .entry_real    (entry_real[b]),
      .entry_imag    (entry_imag[b]),
      .product_valid (product_valid[b]),
      .real_sum      (real_sum[b]),
      .real_carry    (real_carry[b]),
      .imag_sum      (imag_sum[b]),
      .imag_carry    (imag_carry[b])
    );
  end

  logic                            bank_finished;
  logic                            finished_bank;
  logic [1:0][2:0][3:0][1:0][39:0] accumulator;

  tile_accumulators u_accumulators (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .operand_valid      (operand_valid),
    .product_valid      (product_valid[0]),
    .real_sum           (real_sum),
    .real_carry         (real_carry),
    .imag_sum           (imag_sum),
    .imag_carry         (imag_carry),
    .target_enable      (target_enable),
    .target_lane        (target_lane),
    .target_cross       (target_cross),
    .target_negate_real (target_negate_real),
    .target_negate_imag (target_negate_imag),
    .target_color       (target_color),
    .target_bank        (target_bank),
    .target_last        (target_last),
    .release_valid      (release_valid),
    .release_bank       (release_bank),
    .bank_finished      (bank_finished),
    .finished_bank      (finished_bank),
    .accumulator        (accumulator)
  );

  // ---------------------------------------------------------------------------
  // Renormalizer and output
  // ---------------------------------------------------------------------------
  logic                       result_taken;
  logic                       result_full;
  logic [2:0][3:0][1:0][15:0] result_truncated;
  logic [2:0][3:0][1:0]       result_increment;
  logic [2:0][3:0][1:0]       result_fits;
  logic [2:0][3:0][1:0]       result_negative;
  logic [7:0]                 result_exponent;
  logic                       result_clamped;
  logic [23:0]                result_number;

  tile_renormalizer u_renormalizer (
    .clk              (clk),
    .reset            (reset),
    .accumulator      (accumulator),
    .bank_finished    (bank_finished),
    .finished_bank    (finished_bank),
    .bank_scale       (bank_scale),
    .bank_number      (bank_number),
    .result_taken     (result_taken),
    .release_valid    (release_valid),
    .release_bank     (release_bank),
    .result_full      (result_full),
    .result_truncated (result_truncated),
    .result_increment (result_increment),
    .result_fits      (result_fits),
    .result_negative  (result_negative),
    .result_exponent  (result_exponent),
    .result_clamped   (result_clamped),
    .result_number    (result_number)
  );

  tile_output u_output (
    .clk              (clk),
    .reset            (port_reset),
    .result_full      (result_full),
    .result_truncated (result_truncated),
    .result_increment (result_increment),
    .result_fits      (result_fits),
    .result_negative  (result_negative),
    .result_exponent  (result_exponent),
    .result_clamped   (result_clamped),
    .result_number    (result_number),
    .result_taken     (result_taken),
    .site_out_valid   (site_out_valid),
    .site_out_data    (site_out_data),
    .site_out_ready   (site_out_ready),
    .tile_done        (tile_done),
    .tile_saturated   (tile_saturated)
  );

endmodule
