// =============================================================================
// survivor_6.sv : miter of tile_output and its mutant behind the renormalizer
// =============================================================================

module survivor_6 (
  input logic                            clk,
  input logic                            reset,
  input logic                            port_reset,
  input logic [1:0][2:0][3:0][1:0][39:0] accumulator,
  input logic                            bank_finished,
  input logic                            finished_bank,
  input logic [1:0][9:0]                 bank_scale,
  input logic [1:0][23:0]                bank_number,
  input logic                            site_out_ready
);

  // Every register starts at 0 and both resets are held in the first cycle.
  // Every input is free from then on, the accumulator banks within the rule
  // below.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (reset && port_reset);
  end

  // One renormalizer feeds both output units, as in the tile
  logic                       release_valid;
  logic                       release_bank;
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

  // original and mutant
  typedef struct packed {
    logic        result_taken;
    logic        site_out_valid;
    logic [63:0] site_out_data;
    logic        tile_done;
    logic        tile_saturated;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  assign result_taken = original.result_taken;

  tile_output u_original (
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
    .result_taken     (original.result_taken),
    .site_out_valid   (original.site_out_valid),
    .site_out_data    (original.site_out_data),
    .site_out_ready   (site_out_ready),
    .tile_done        (original.tile_done),
    .tile_saturated   (original.tile_saturated)
  );

  tile_output_mutant u_mutant (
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
    .result_taken     (mutant.result_taken),
    .site_out_valid   (mutant.site_out_valid),
    .site_out_data    (mutant.site_out_data),
    .site_out_ready   (site_out_ready),
    .tile_done        (mutant.tile_done),
    .tile_saturated   (mutant.tile_saturated)
  );

  // Bank-held rule
  // A bank is finished by its last product and is neither written nor
  // finished again until the renormalizer releases it, because the first
  // step of the next site on that bank waits for the release (Nassa-DSL
  // Design Specification, sections 4.2 and 4.4). The bank may take its last
  // product in the cycle after bank_finished, so it is held from the second
  // cycle on. The fault task leaves the rule out.
  logic [1:0]                      held = '0;
  logic [1:0]                      held_before = '0;
  logic [1:0][2:0][3:0][1:0][39:0] accumulator_before;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      held[b] <= !reset && ((bank_finished && (finished_bank == b[0]))
                            || (held[b] && !(release_valid && (release_bank == b[0]))));
    end
    held_before        <= held;
    accumulator_before <= accumulator;
  end

`ifndef WITHOUT_BANK_RULE
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (held[b]) assume (!(bank_finished && (finished_bank == b[0])));
      if (held[b] && held_before[b]) assume (accumulator[b] == accumulator_before[b]);
    end
  end
`endif

  // every output in every cycle
  always_comb begin
    outputs_equal: assert (mutant == original);
  end

  // Lemmas for the induction
  // A bank waiting for or in the renormalizer is held. Both copies then agree
  // on the saturation flag, because a mantissa that does not fit needs a
  // clamped exponent. They rest on the rule, so the fault task leaves them
  // out too.
`ifndef WITHOUT_BANK_RULE
`define SAME(name) (u_original.name == u_mutant.name)

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (u_renormalizer.pending[b]) assert (held[b]);
    end
    if (u_renormalizer.measured) assert (held[u_renormalizer.bank]);
    assert (`SAME(result_saturated));
    assert (`SAME(beat) && `SAME(last) && `SAME(last_saturated) && `SAME(saturated));
  end

`undef SAME
`endif

  // reachable under the assumptions
  always_comb begin
    cover (!result_fits[1][1][1] && result_clamped && original.site_out_valid
           && (u_original.beat == 3'd1) && original.site_out_data[32]);
    cover (original.tile_saturated);
  end

endmodule
