// =============================================================================
// gating_sequencer.sv : miter of dsl_sequencer, release 1.1 against 1.2
// =============================================================================

module gating_sequencer (
  input logic        clk,
  input logic        core_reset,
  input logic [31:0] lattice,
  input logic        lattice_load,
  input logic        queue_valid,
  input logic [65:0] queue_data,
  input logic        site_take
);

  // Both copies start with every register at 0 and reset held in the first
  // cycle. Every input is free from then on, reset included, and scan_en is 0.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (core_reset);
  end

  // release 1.1 and release 1.2
  typedef struct packed {
    logic        queue_pop;
    logic        site_valid;
    logic [23:0] site_index;
    logic        busy;
  } outputs_t;

  outputs_t release_11;
  outputs_t release_12;

  dsl_sequencer_r11 u_release_11 (
    .clk               (clk),
    .core_reset        (core_reset),
    .lattice           (lattice),
    .lattice_load      (lattice_load),
    .queue_valid       (queue_valid),
    .queue_data        (queue_data),
    .queue_pop         (release_11.queue_pop),
    .site_valid        (release_11.site_valid),
    .site_index        (release_11.site_index),
    .site_take         (site_take),
    .busy              (release_11.busy)
  );

  dsl_sequencer u_release_12 (
    .clk               (clk),
    .core_reset        (core_reset),
    .lattice           (lattice),
    .lattice_load      (lattice_load),
    .queue_valid       (queue_valid),
    .queue_data        (queue_data),
    .queue_pop         (release_12.queue_pop),
    .site_valid        (release_12.site_valid),
    .site_index        (release_12.site_index),
    .site_take         (site_take),
    .busy              (release_12.busy),
    .scan_en           (1'b0)
  );

  // every output in every cycle
  always_comb begin
    outputs_equal: assert (release_12 == release_11);
  end

  // Lemmas for the induction
  // Every register of the two copies is equal in every cycle but the setup
  // registers, which release 1.2 loads in the idle state only on a pop, so
  // they are equal only out of that state. The bounded task, which only the
  // fault case runs, leaves them out.
`ifndef WITHOUT_LEMMAS
`define SAME(name) (u_release_11.name == u_release_12.name)

  always_comb begin
    assert (`SAME(size) && `SAME(lattice_load_q));
    assert (`SAME(stride_phase) && `SAME(stride_step) && `SAME(stride_sum) && `SAME(stride_bits));
    assert (`SAME(stride_z) && `SAME(stride_t));
    assert (`SAME(setup_state) && `SAME(setup_step));
    assert (`SAME(walk_active) && `SAME(walk_row_start));
    assert (`SAME(origin) && `SAME(extent_m1) && `SAME(parity_mode) && `SAME(origin_offset));
    assert (`SAME(coord) && `SAME(step) && `SAME(offset) && `SAME(offset_step));
    assert (`SAME(row_base) && `SAME(row_parity));
    assert (`SAME(out_valid) && `SAME(out_index));

    if (u_release_11.setup_state != 2'd0) begin
      assert (`SAME(setup_origin) && `SAME(setup_coord) && `SAME(setup_extent_m1));
      assert (`SAME(setup_parity) && `SAME(setup_offset));
    end
  end

`undef SAME
`endif

  // each gate's enable at 1 and at 0 out of reset, and its clock pulsing
`define GATE_COVER(gate) \
    cover (started && !gate.clear && gate.enable); \
    cover (started && !gate.clear && !gate.enable); \
    cover (started && gate.gated_clk);

  always_comb begin
    `GATE_COVER(u_release_12.u_gate_stride)
    `GATE_COVER(u_release_12.u_gate_stride_product)
    `GATE_COVER(u_release_12.u_gate_setup)
    `GATE_COVER(u_release_12.u_gate_walk_bounds)
    `GATE_COVER(u_release_12.u_gate_walk_position)
    `GATE_COVER(u_release_12.u_gate_row)
    `GATE_COVER(u_release_12.u_gate_out_index)
  end

endmodule

