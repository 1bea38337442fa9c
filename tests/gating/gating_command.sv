// =============================================================================
// gating_command.sv : miter of dsl_command, release 1.1 against 1.2
// =============================================================================

module gating_command (
  input logic        clk,
  input logic        core_reset,
  input logic        enable,
  input logic        config_take_next,
  input logic        config_take,
  input logic        cmd_valid,
  input logic [65:0] cmd_data,
  input logic        queue_pop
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
    logic        cmd_ready;
    logic        queue_valid;
    logic [65:0] queue_data;
    logic        queue_full;
  } outputs_t;

  outputs_t release_11;
  outputs_t release_12;

  dsl_command_r11 u_release_11 (
    .clk               (clk),
    .core_reset        (core_reset),
    .enable            (enable),
    .config_take_next  (config_take_next),
    .config_take       (config_take),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (release_11.cmd_ready),
    .queue_valid       (release_11.queue_valid),
    .queue_data        (release_11.queue_data),
    .queue_pop         (queue_pop),
    .queue_full        (release_11.queue_full)
  );

  dsl_command u_release_12 (
    .clk               (clk),
    .core_reset        (core_reset),
    .enable            (enable),
    .config_take_next  (config_take_next),
    .config_take       (config_take),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (release_12.cmd_ready),
    .queue_valid       (release_12.queue_valid),
    .queue_data        (release_12.queue_data),
    .queue_pop         (queue_pop),
    .queue_full        (release_12.queue_full),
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
    `GATE_COVER(u_release_12.gen_entry[0].u_gate_entry)
    `GATE_COVER(u_release_12.gen_entry[1].u_gate_entry)
    `GATE_COVER(u_release_12.gen_entry[2].u_gate_entry)
    `GATE_COVER(u_release_12.gen_entry[3].u_gate_entry)
  end

endmodule

