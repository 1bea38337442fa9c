// =============================================================================
// gating_credits.sv : miter of dsl_credits, release 1.1 against 1.2
// =============================================================================

module gating_credits (
  input logic        clk,
  input logic        core_reset,
  input logic        enable,
  input logic [15:0] tile_mask,
  input logic [2:0]  credit_limit,
  input logic        site_valid,
  input logic [23:0] site_index,
  input logic [15:0] tile_done,
  input logic [15:0] tile_saturated,
  input logic [1:0]  site_req_ready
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
    logic        site_take;
    logic [1:0]  site_req_valid;
    logic [5:0]  site_req_tile;
    logic [47:0] site_req_site;
    logic [31:0] issued_count;
    logic [31:0] completed_count;
    logic [31:0] saturated_count;
    logic        outstanding;
    logic        counting;
    logic        count_carry;
  } outputs_t;

  outputs_t release_11;
  outputs_t release_12;

  dsl_credits_r11 u_release_11 (
    .clk               (clk),
    .core_reset        (core_reset),
    .enable            (enable),
    .tile_mask         (tile_mask),
    .credit_limit      (credit_limit),
    .site_valid        (site_valid),
    .site_index        (site_index),
    .site_take         (release_11.site_take),
    .tile_done         (tile_done),
    .tile_saturated    (tile_saturated),
    .site_req_valid    (release_11.site_req_valid),
    .site_req_ready    (site_req_ready),
    .site_req_tile     (release_11.site_req_tile),
    .site_req_site     (release_11.site_req_site),
    .issued_count      (release_11.issued_count),
    .completed_count   (release_11.completed_count),
    .saturated_count   (release_11.saturated_count),
    .outstanding       (release_11.outstanding),
    .counting          (release_11.counting),
    .count_carry       (release_11.count_carry)
  );

  dsl_credits u_release_12 (
    .clk               (clk),
    .core_reset        (core_reset),
    .enable            (enable),
    .tile_mask         (tile_mask),
    .credit_limit      (credit_limit),
    .site_valid        (site_valid),
    .site_index        (site_index),
    .site_take         (release_12.site_take),
    .tile_done         (tile_done),
    .tile_saturated    (tile_saturated),
    .site_req_valid    (release_12.site_req_valid),
    .site_req_ready    (site_req_ready),
    .site_req_tile     (release_12.site_req_tile),
    .site_req_site     (release_12.site_req_site),
    .issued_count      (release_12.issued_count),
    .completed_count   (release_12.completed_count),
    .saturated_count   (release_12.saturated_count),
    .outstanding       (release_12.outstanding),
    .counting          (release_12.counting),
    .count_carry       (release_12.count_carry),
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
    `GATE_COVER(u_release_12.u_gate_used)
    `GATE_COVER(u_release_12.gen_request[0].u_gate_request)
    `GATE_COVER(u_release_12.gen_request[1].u_gate_request)
    `GATE_COVER(u_release_12.u_issued.u_gate_count)
    `GATE_COVER(u_release_12.u_completed.u_gate_count)
    `GATE_COVER(u_release_12.u_saturated.u_gate_count)
  end

endmodule

