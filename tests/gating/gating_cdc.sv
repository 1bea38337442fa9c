// =============================================================================
// gating_cdc.sv : miter of dsl_cdc, release 1.1 against 1.2
// =============================================================================

module gating_cdc (
  input logic        fabric_clk,
  input logic        fabric_rst_n,
  input logic        write_start,
  input logic [1:0]  write_select,
  input logic [31:0] write_data,
  input logic [3:0]  write_strobe,
  input logic        clk,
  input logic        core_reset,
  input logic        config_applied,
  input logic        enable,
  input logic [15:0] tile_mask,
  input logic [31:0] lattice,
  input logic [2:0]  credit_limit,
  input logic        busy,
  input logic        queue_full,
  input logic [31:0] issued_count,
  input logic [31:0] completed_count,
  input logic [31:0] saturated_count,
  input logic        count_carry,
  input logic        sweep_done
);

  // Both copies start with every register at 0, and each domain's reset is
  // held until its clock's first edge. The two clocks are free and
  // unrelated. Every input is free from then on, resets included, and
  // scan_en is 0.
  logic started        = 1'b0;
  logic fabric_started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (core_reset);
    if (!fabric_started) assume (!fabric_rst_n);
  end

  // release 1.1 and release 1.2
  typedef struct packed {
    logic        write_pending;
    logic        write_done;
    logic        write_ok;
    logic        link_settling;
    logic        compute_in_reset;
    logic        copy_valid;
    logic        copy_enable;
    logic [15:0] copy_tile_mask;
    logic [31:0] copy_lattice;
    logic [2:0]  copy_credit_limit;
    logic        copy_busy;
    logic        copy_queue_full;
    logic [31:0] copy_issued;
    logic [31:0] copy_completed;
    logic [31:0] copy_saturated;
    logic        sweep_event;
    logic        config_take_next;
    logic        config_take;
    logic [1:0]  config_select;
    logic [31:0] config_data;
    logic [3:0]  config_strobe;
  } outputs_t;

  outputs_t release_11;
  outputs_t release_12;

  dsl_cdc_r11 u_release_11 (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .write_start       (write_start),
    .write_select      (write_select),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_pending     (release_11.write_pending),
    .write_done        (release_11.write_done),
    .write_ok          (release_11.write_ok),
    .link_settling     (release_11.link_settling),
    .compute_in_reset  (release_11.compute_in_reset),
    .copy_valid        (release_11.copy_valid),
    .copy_enable       (release_11.copy_enable),
    .copy_tile_mask    (release_11.copy_tile_mask),
    .copy_lattice      (release_11.copy_lattice),
    .copy_credit_limit (release_11.copy_credit_limit),
    .copy_busy         (release_11.copy_busy),
    .copy_queue_full   (release_11.copy_queue_full),
    .copy_issued       (release_11.copy_issued),
    .copy_completed    (release_11.copy_completed),
    .copy_saturated    (release_11.copy_saturated),
    .sweep_event       (release_11.sweep_event),
    .clk               (clk),
    .core_reset        (core_reset),
    .config_take_next  (release_11.config_take_next),
    .config_take       (release_11.config_take),
    .config_select     (release_11.config_select),
    .config_data       (release_11.config_data),
    .config_strobe     (release_11.config_strobe),
    .config_applied    (config_applied),
    .enable            (enable),
    .tile_mask         (tile_mask),
    .lattice           (lattice),
    .credit_limit      (credit_limit),
    .busy              (busy),
    .queue_full        (queue_full),
    .issued_count      (issued_count),
    .completed_count   (completed_count),
    .saturated_count   (saturated_count),
    .count_carry       (count_carry),
    .sweep_done        (sweep_done)
  );

  dsl_cdc u_release_12 (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .write_start       (write_start),
    .write_select      (write_select),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_pending     (release_12.write_pending),
    .write_done        (release_12.write_done),
    .write_ok          (release_12.write_ok),
    .link_settling     (release_12.link_settling),
    .compute_in_reset  (release_12.compute_in_reset),
    .copy_valid        (release_12.copy_valid),
    .copy_enable       (release_12.copy_enable),
    .copy_tile_mask    (release_12.copy_tile_mask),
    .copy_lattice      (release_12.copy_lattice),
    .copy_credit_limit (release_12.copy_credit_limit),
    .copy_busy         (release_12.copy_busy),
    .copy_queue_full   (release_12.copy_queue_full),
    .copy_issued       (release_12.copy_issued),
    .copy_completed    (release_12.copy_completed),
    .copy_saturated    (release_12.copy_saturated),
    .sweep_event       (release_12.sweep_event),
    .clk               (clk),
    .core_reset        (core_reset),
    .config_take_next  (release_12.config_take_next),
    .config_take       (release_12.config_take),
    .config_select     (release_12.config_select),
    .config_data       (release_12.config_data),
    .config_strobe     (release_12.config_strobe),
    .config_applied    (config_applied),
    .enable            (enable),
    .tile_mask         (tile_mask),
    .lattice           (lattice),
    .credit_limit      (credit_limit),
    .busy              (busy),
    .queue_full        (queue_full),
    .issued_count      (issued_count),
    .completed_count   (completed_count),
    .saturated_count   (saturated_count),
    .count_carry       (count_carry),
    .sweep_done        (sweep_done),
    .scan_en           (1'b0)
  );

  // every output in every cycle
  always_comb begin
    outputs_equal: assert (release_12 == release_11);
  end

  // each gate's enable at 1 and at 0 out of reset, and its clock pulsing
`define GATE_COVER(gate) \
    cover (started && fabric_started && !gate.clear && gate.enable); \
    cover (started && fabric_started && !gate.clear && !gate.enable); \
    cover (started && fabric_started && gate.gated_clk);

  always_comb begin
    `GATE_COVER(u_release_12.u_gate_write)
    `GATE_COVER(u_release_12.u_gate_bundle_copy)
    `GATE_COVER(u_release_12.u_gate_bundle_hold)
  end

endmodule

