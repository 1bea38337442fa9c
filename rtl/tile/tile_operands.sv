// =============================================================================
// tile_operands.sv : operand buffers and lane operand registers
// =============================================================================

module tile_operands (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [2:0]             site_write,
  input  logic [8:0]             clover_write,
  input  logic [1:0][2:0]        spinor_write,
  input  logic [1:0][2:0]        link_write,
  input  logic [127:0]           raw,
  input  logic [3:0]             site_shift,
  input  logic [3:0][16:0]       half,
  input  logic [7:0][23:0]       recoded,
  input  logic                   issue,
  input  logic [5:0]             select_site,
  input  logic [5:0]             select_half,
  input  logic [5:0]             select_diagonal,
  input  logic [14:0]            select_upper,
  input  logic [17:0]            select_link,
  input  logic                   conjugate,
  output logic [1:0][16:0]       operand_real,
  output logic [1:0][16:0]       operand_imag,
  output logic [1:0][17:0]       negated_real,
  output logic [1:0][17:0]       negated_imag,
  output logic [1:0][23:0]       entry_real,
  output logic [1:0][23:0]       entry_imag
);

  // ---------------------------------------------------------------------------
  // Site spinor, as received
  // ---------------------------------------------------------------------------
  logic [2:0][7:0][15:0] site_spinor;

  for (genvar c = 0; c < 3; c++) begin : g_site
    logic gated_clk;

    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (site_write[c]),
      .test_enable (scan_en),
      .clear       (reset),
      .gated_clk   (gated_clk)
    );

    logic [7:0][15:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= raw;
    end

    assign site_spinor[c] = stored;
  end

  // ---------------------------------------------------------------------------
  // Clover, recoded
  // ---------------------------------------------------------------------------
  logic [71:0][23:0] clover;

  for (genvar q = 0; q < 9; q++) begin : g_clover
    logic gated_clk;

    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (clover_write[q]),
      .test_enable (scan_en),
      .clear       (reset),
      .gated_clk   (gated_clk)
    );

    logic [7:0][23:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= recoded;
    end

    assign clover[8*q +: 8] = stored;
  end

  // ---------------------------------------------------------------------------
  // Direction buffers, one per direction parity
  // ---------------------------------------------------------------------------
  // half_spinor[k][c]: h0 real, h0 imaginary, h1 real, h1 imaginary
  // link[k][v]: value v = 2*(3i + j) + part, recoded
  logic [1:0][2:0][3:0][16:0] half_spinor;
  logic [1:0][17:0][23:0]     link;

  for (genvar k = 0; k < 2; k++) begin : g_direction
    for (genvar c = 0; c < 3; c++) begin : g_half
      logic gated_clk;

      lib_clock_gate u_gate (
        .clk         (clk),
        .enable      (spinor_write[k][c]),
        .test_enable (scan_en),
        .clear       (reset),
        .gated_clk   (gated_clk)
      );

      logic [3:0][16:0] stored;

      always_ff @(posedge gated_clk) begin
        stored <= half;
      end

      assign half_spinor[k][c] = stored;
    end

    for (genvar q = 0; q < 3; q++) begin : g_link
      localparam int COUNT = (q == 2) ? 2 : 8;
      logic gated_clk;

      lib_clock_gate u_gate (
        .clk         (clk),
        .enable      (link_write[k][q]),
        .test_enable (scan_en),
        .clear       (reset),
        .gated_clk   (gated_clk)
      );

      logic [COUNT-1:0][23:0] stored;

      always_ff @(posedge gated_clk) begin
        stored <= recoded[COUNT-1:0];
      end

      assign link[k][8*q +: COUNT] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------
  // One-hot selects come from sequencer registers. Lane b reads block b of
  // the clover, spins 2b and 2b+1 of the site spinor and h_b of a direction.
  localparam int ROW_BASE [6] = '{0, 22, 40, 54, 64, 70};

  logic [1:0][16:0] next_real;
  logic [1:0][16:0] next_imag;
  logic [1:0][23:0] next_entry_real;
  logic [1:0][23:0] next_entry_imag;
  logic [1:0][15:0] site_real;
  logic [1:0][15:0] site_imag;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      site_real[b]       = '0;
      site_imag[b]       = '0;
      next_entry_real[b] = '0;
      next_entry_imag[b] = '0;

      for (int s = 0; s < 6; s++) begin
        if (select_site[s]) begin
          site_real[b] = site_real[b] | site_spinor[s%3][2*(2*b+s/3)];
          site_imag[b] = site_imag[b] | site_spinor[s%3][2*(2*b+s/3)+1];
        end
      end
      next_real[b] = 17'(signed'(16'($signed(site_real[b]) >>> site_shift)));
      next_imag[b] = 17'(signed'(16'($signed(site_imag[b]) >>> site_shift)));
      for (int h = 0; h < 6; h++) begin
        if (select_half[h]) begin
          next_real[b] = next_real[b] | half_spinor[h/3][h%3][2*b];
          next_imag[b] = next_imag[b] | half_spinor[h/3][h%3][2*b+1];
        end
      end

      for (int r = 0; r < 6; r++) begin
        if (select_diagonal[r]) begin
          next_entry_real[b] = next_entry_real[b] | clover[ROW_BASE[r] + b*(11-2*r)];
        end
      end
      begin
        int u;
        u = 0;
        for (int r = 0; r < 6; r++) begin
          for (int c = r + 1; c < 6; c++) begin
            if (select_upper[u]) begin
              next_entry_real[b] = next_entry_real[b] | clover[ROW_BASE[r] + b*(11-2*r) + 1 + 2*(c-r-1)];
              next_entry_imag[b] = next_entry_imag[b] | clover[ROW_BASE[r] + b*(11-2*r) + 2 + 2*(c-r-1)];
            end
            u = u + 1;
          end
        end
      end
      for (int e = 0; e < 18; e++) begin
        if (select_link[e]) begin
          next_entry_real[b] = next_entry_real[b] | link[e/9][2*(e%9)];
          next_entry_imag[b] = next_entry_imag[b] | link[e/9][2*(e%9)+1];
        end
      end

      // Conjugate by negating the imaginary digits
      for (int i = 0; i < 8; i++) begin
        next_entry_imag[b][3*i+2] = next_entry_imag[b][3*i+2] ^ conjugate;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  logic operand_clk;

  lib_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .clear       (reset),
    .gated_clk   (operand_clk)
  );

  // The negated parts serve the top Booth row, which then needs no carry in
  always_ff @(posedge operand_clk) begin
    operand_real <= next_real;
    operand_imag <= next_imag;
    for (int b = 0; b < 2; b++) begin
      negated_real[b] <= -18'(signed'(next_real[b]));
      negated_imag[b] <= -18'(signed'(next_imag[b]));
    end
    entry_real   <= next_entry_real;
    entry_imag   <= next_entry_imag;
  end

endmodule
