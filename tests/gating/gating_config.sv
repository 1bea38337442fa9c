// =============================================================================
// gating_config.sv : miter of dsl_config, release 1.1 against 1.2
// =============================================================================

module gating_config (
  input logic        clk,
  input logic        core_reset,
  input logic        config_take,
  input logic [1:0]  config_select,
  input logic [31:0] config_data,
  input logic [3:0]  config_strobe,
  input logic        queue_valid,
  input logic        sequencer_busy,
  input logic        outstanding,
  input logic        counting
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
    logic        config_applied;
    logic        enable;
    logic [15:0] tile_mask;
    logic [31:0] lattice;
    logic [2:0]  credit_limit;
    logic        lattice_load;
    logic        busy_q;
    logic        sweep_done;
  } outputs_t;

  outputs_t release_11;
  outputs_t release_12;

  dsl_config_r11 u_release_11 (
    .clk               (clk),
    .core_reset        (core_reset),
    .config_take       (config_take),
    .config_select     (config_select),
    .config_data       (config_data),
    .config_strobe     (config_strobe),
    .config_applied    (release_11.config_applied),
    .queue_valid       (queue_valid),
    .sequencer_busy    (sequencer_busy),
    .outstanding       (outstanding),
    .counting          (counting),
    .enable            (release_11.enable),
    .tile_mask         (release_11.tile_mask),
    .lattice           (release_11.lattice),
    .credit_limit      (release_11.credit_limit),
    .lattice_load      (release_11.lattice_load),
    .busy_q            (release_11.busy_q),
    .sweep_done        (release_11.sweep_done)
  );

  dsl_config u_release_12 (
    .clk               (clk),
    .core_reset        (core_reset),
    .config_take       (config_take),
    .config_select     (config_select),
    .config_data       (config_data),
    .config_strobe     (config_strobe),
    .config_applied    (release_12.config_applied),
    .queue_valid       (queue_valid),
    .sequencer_busy    (sequencer_busy),
    .outstanding       (outstanding),
    .counting          (counting),
    .enable            (release_12.enable),
    .tile_mask         (release_12.tile_mask),
    .lattice           (release_12.lattice),
    .credit_limit      (release_12.credit_limit),
    .lattice_load      (release_12.lattice_load),
    .busy_q            (release_12.busy_q),
    .sweep_done        (release_12.sweep_done),
    .scan_en           (1'b0)
  );

  // every output in every cycle
  always_comb begin
    outputs_equal: assert (release_12 == release_11);
  end

  // each gate's enable at 1 and at 0 out of reset, and its clock pulsing
`define GATE_COVER(gate) \
    cover (started && !gate.clear && gate.enable); \
    cover (started && !gate.clear && !gate.enable); \
    cover (started && gate.gated_clk);

  always_comb begin
    `GATE_COVER(u_release_12.u_gate_config)
  end

endmodule

