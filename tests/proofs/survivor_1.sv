// =============================================================================
// survivor_1.sv : miter of tile_input and its mutant
// =============================================================================

module survivor_1 (
  input logic         clk,
  input logic         reset,
  input logic         site_in_valid,
  input logic [127:0] site_in_data,
  input logic         header_open,
  input logic [1:0]   buffer_release
);

  // Both copies start with every register at 0 and reset held in the first
  // cycle. Every input is free from then on, reset included.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (reset);
  end

  // original and mutant
  typedef struct packed {
    logic         site_in_ready;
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
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  tile_input u_original (
    .clk            (clk),
    .reset          (reset),
    .site_in_valid  (site_in_valid),
    .site_in_data   (site_in_data),
    .site_in_ready  (original.site_in_ready),
    .header_open    (header_open),
    .buffer_release (buffer_release),
    .beat_valid     (original.beat_valid),
    .beat_data      (original.beat_data),
    .beat_header    (original.beat_header),
    .beat_site      (original.beat_site),
    .beat_clover    (original.beat_clover),
    .beat_spinor    (original.beat_spinor),
    .beat_link      (original.beat_link),
    .beat_index     (original.beat_index),
    .beat_direction (original.beat_direction),
    .next_direction (original.next_direction)
  );

  tile_input_mutant u_mutant (
    .clk            (clk),
    .reset          (reset),
    .site_in_valid  (site_in_valid),
    .site_in_data   (site_in_data),
    .site_in_ready  (mutant.site_in_ready),
    .header_open    (header_open),
    .buffer_release (buffer_release),
    .beat_valid     (mutant.beat_valid),
    .beat_data      (mutant.beat_data),
    .beat_header    (mutant.beat_header),
    .beat_site      (mutant.beat_site),
    .beat_clover    (mutant.beat_clover),
    .beat_spinor    (mutant.beat_spinor),
    .beat_link      (mutant.beat_link),
    .beat_index     (mutant.beat_index),
    .beat_direction (mutant.beat_direction),
    .next_direction (mutant.next_direction)
  );

  // every output in every cycle
  always_comb begin
    outputs_equal: assert (mutant == original);
  end

  // reachable under the assumptions
  always_comb begin
    cover (u_original.direction_beat != u_mutant.direction_beat);
  end

endmodule
