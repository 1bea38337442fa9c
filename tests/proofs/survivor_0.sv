// =============================================================================
// survivor_0.sv : miter of dsl_sequencer and its mutant
// =============================================================================

module survivor_0 (
  input logic        clk,
  input logic        core_reset,
  input logic [31:0] lattice,
  input logic        lattice_load,
  input logic        queue_valid,
  input logic [65:0] queue_data,
  input logic        site_take,
  input logic        scan_en
);

  // Both copies start with every register at 0 and reset held in the first
  // cycle. Every input is free from then on, reset included, but scan_en,
  // which is held at 0.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (core_reset);
    assume (!scan_en);
  end

  // The reach task alone holds the clock to one edge a step, to shorten the
  // search for its cover.
`ifdef REGULAR_CLOCK
  survivor_0_clock u_clock (
    .clk (clk)
  );
`endif

  // original and mutant
  typedef struct packed {
    logic        queue_pop;
    logic        site_valid;
    logic [23:0] site_index;
    logic        busy;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  dsl_sequencer u_original (
    .clk          (clk),
    .core_reset   (core_reset),
    .lattice      (lattice),
    .lattice_load (lattice_load),
    .queue_valid  (queue_valid),
    .queue_data   (queue_data),
    .queue_pop    (original.queue_pop),
    .site_valid   (original.site_valid),
    .site_index   (original.site_index),
    .site_take    (site_take),
    .busy         (original.busy),
    .scan_en      (scan_en)
  );

  dsl_sequencer_mutant u_mutant (
    .clk          (clk),
    .core_reset   (core_reset),
    .lattice      (lattice),
    .lattice_load (lattice_load),
    .queue_valid  (queue_valid),
    .queue_data   (queue_data),
    .queue_pop    (mutant.queue_pop),
    .site_valid   (mutant.site_valid),
    .site_index   (mutant.site_index),
    .site_take    (site_take),
    .busy         (mutant.busy),
    .scan_en      (scan_en)
  );

  // every output in every cycle
  always_comb begin
    outputs_equal: assert (mutant == original);
  end

  // Lemmas for the induction
  // The mutant leaves the t coordinate, its step and its offset unreturned at
  // the end of a walk, and the row-start sums formed from them after it. All
  // other state is equal in every cycle, those only while a walk runs.
`define SAME(name) (u_original.name == u_mutant.name)

  always_comb begin
    assert (`SAME(size) && `SAME(lattice_load_q));
    assert (`SAME(stride_phase) && `SAME(stride_step) && `SAME(stride_sum) && `SAME(stride_bits));
    assert (`SAME(stride_z) && `SAME(stride_t));
    assert (`SAME(setup_state) && `SAME(setup_step) && `SAME(setup_parity));
    assert (`SAME(setup_origin) && `SAME(setup_coord) && `SAME(setup_extent_m1) && `SAME(setup_offset));
    assert (`SAME(walk_active) && `SAME(walk_row_start));
    assert (`SAME(origin) && `SAME(extent_m1) && `SAME(parity_mode) && `SAME(origin_offset));
    for (int d = 0; d < 3; d++) begin
      assert (`SAME(coord[d]) && `SAME(step[d]));
    end
    for (int d = 0; d < 2; d++) begin
      assert (`SAME(offset[d]) && `SAME(offset_step[d]));
    end
    assert (`SAME(out_valid) && `SAME(out_index));

    if (u_original.walk_active) begin
      assert (`SAME(coord[3]) && `SAME(step[3]) && `SAME(offset[2]));
    end
    if (u_original.walk_active && !u_original.walk_row_start) begin
      assert (`SAME(row_base) && `SAME(row_parity) && `SAME(offset_step[2]));
    end
  end

`undef SAME

  // reachable under the assumptions
  always_comb begin
    cover (u_original.coord[3] != u_mutant.coord[3]);
  end

endmodule
