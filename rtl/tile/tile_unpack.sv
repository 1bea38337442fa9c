// =============================================================================
// tile_unpack.sv : header decode, alignment, projection, recoding
// =============================================================================

module tile_unpack (
  input  logic               clk,
  input  logic               beat_valid,
  input  logic [127:0]       beat_data,
  input  logic               beat_header,
  input  logic               beat_site,
  input  logic               beat_clover,
  input  logic               beat_spinor,
  input  logic               beat_link,
  input  logic [3:0]         beat_index,
  input  logic [2:0]         beat_direction,
  input  logic [2:0]         next_direction,
  output logic               header_write,
  output logic [9:0]         site_scale,
  output logic [23:0]        site_number,
  output logic [3:0]         site_shift,
  output logic [2:0]         site_write,
  output logic [8:0]         clover_write,
  output logic [1:0][2:0]    spinor_write,
  output logic [1:0][2:0]    link_write,
  output logic [3:0][16:0]   half,
  output logic [7:0][23:0]   recoded
);

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------
  logic signed [9:0] clover_scale;
  logic signed [7:0] neighbor_largest;
  logic signed [9:0] largest;
  logic [7:0][7:0]   neighbor_exponent;
  logic signed [9:0] clover_scale_q;
  logic signed [9:0] largest_q;
  logic [7:0][3:0]   neighbor_shift;
  logic [7:0][3:0]   neighbor_shift_q;

  always_comb begin
    clover_scale     = 10'(signed'(beat_data[31:24])) + 10'(signed'(beat_data[39:32]));
    neighbor_largest = signed'(beat_data[47:40]);
    for (int d = 1; d < 8; d++) begin
      if (signed'(beat_data[40+8*d +: 8]) > neighbor_largest) begin
        neighbor_largest = signed'(beat_data[40+8*d +: 8]);
      end
    end
    largest = (10'(neighbor_largest) > clover_scale) ? 10'(neighbor_largest) : clover_scale;
  end

  assign header_write = beat_valid && beat_header;

  always_ff @(posedge clk) begin
    if (header_write) begin
      clover_scale_q <= clover_scale;
      largest_q      <= largest;
      site_number    <= beat_data[23:0];
      for (int d = 0; d < 8; d++) begin
        neighbor_exponent[d] <= beat_data[40+8*d +: 8];
      end
    end
  end

  assign site_scale = largest_q;

  // Shifts settle one cycle after the header. The site spinor is stored as
  // received and aligned on its way to the operand registers.
  logic signed [7:0][9:0] neighbor_difference;
  logic signed [9:0]      site_difference;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      neighbor_difference[d] = largest_q - 10'(signed'(neighbor_exponent[d]));
    end
    site_difference = largest_q - clover_scale_q;
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      neighbor_shift[d] <= (neighbor_difference[d] > 10'sd15) ? 4'd15 : neighbor_difference[d][3:0];
    end
    site_shift       <= (site_difference > 10'sd15) ? 4'd15 : site_difference[3:0];
    // One copy of the beat's shift for each field, to keep its load low
    for (int f = 0; f < 8; f++) begin
      neighbor_shift_q[f] <= neighbor_shift[next_direction];
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment
  // ---------------------------------------------------------------------------
  logic [7:0][15:0] aligned;

  for (genvar f = 0; f < 8; f++) begin : g_align
    assign aligned[f] = 16'($signed(beat_data[16*f +: 16]) >>> neighbor_shift_q[f]);
  end

  // ---------------------------------------------------------------------------
  // Projection
  // ---------------------------------------------------------------------------
  // half[0..3]: h0 real, h0 imaginary, h1 real, h1 imaginary
  logic [3:0][15:0] other;
  logic [3:0]       subtract;
  logic             backward;

  assign backward = beat_direction[0];

  always_comb begin
    case (beat_direction[2:1])
      2'd0: begin
        other    = {aligned[4], aligned[5], aligned[6], aligned[7]};
        subtract = {1'b1, 1'b0, 1'b1, 1'b0} ^ {4{backward}};
      end
      2'd1: begin
        other    = {aligned[5], aligned[4], aligned[7], aligned[6]};
        subtract = {1'b1, 1'b1, 1'b0, 1'b0} ^ {4{backward}};
      end
      2'd2: begin
        other    = {aligned[6], aligned[7], aligned[4], aligned[5]};
        subtract = {1'b0, 1'b1, 1'b1, 1'b0} ^ {4{backward}};
      end
      default: begin
        other    = {aligned[7], aligned[6], aligned[5], aligned[4]};
        subtract = {1'b1, 1'b1, 1'b1, 1'b1} ^ {4{backward}};
      end
    endcase
  end

  for (genvar p = 0; p < 4; p++) begin : g_project
    logic [16:0] base;
    logic [16:0] term;

    assign base    = 17'(signed'(aligned[p]));
    assign term    = 17'(signed'(other[p])) ^ {17{subtract[p]}};
    assign half[p] = base + term + 17'(subtract[p]);
  end

  // ---------------------------------------------------------------------------
  // Recoding
  // ---------------------------------------------------------------------------
  for (genvar f = 0; f < 8; f++) begin : g_recode
    tile_booth_recoder u_recoder (
      .value  (beat_data[16*f +: 16]),
      .digits (recoded[f])
    );
  end

  // ---------------------------------------------------------------------------
  // Write strobes
  // ---------------------------------------------------------------------------
  always_comb begin
    site_write   = '0;
    clover_write = '0;
    spinor_write = '0;
    link_write   = '0;
    if (beat_valid) begin
      if (beat_site) begin
        site_write[beat_index[1:0]] = 1'b1;
      end
      if (beat_clover) begin
        clover_write[beat_index] = 1'b1;
      end
      if (beat_spinor) begin
        spinor_write[beat_direction[0]][beat_index[1:0]] = 1'b1;
      end
      if (beat_link) begin
        link_write[beat_direction[0]][beat_index[1:0]] = 1'b1;
      end
    end
  end

endmodule
