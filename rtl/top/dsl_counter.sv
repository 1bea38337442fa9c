// =============================================================================
// dsl_counter.sv : 32-bit event counter with a registered carry
// =============================================================================

module dsl_counter #(
  parameter int STEP_BITS = 5
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count,
  output logic                 carry_pending,
  input  logic                 scan_en
);

  // The upper half takes the carry one cycle late, so the count is whole
  // only while carry_pending is 0.
  logic [15:0] low;
  logic [15:0] high;
  logic        carry;
  logic [16:0] low_sum;

  assign low_sum = {1'b0, low} + 17'(step);

  // A zero step with no carry leaves the count as it is, so the gate closes.
  // Its clock keeps its name for the clock tree.
  (* keep *) logic count_gated_clk;

  lib_clock_gate u_gate_count (
    .clk         (clk),
    .enable      ((step != '0) | carry),
    .test_enable (scan_en),
    .clear       (core_reset),
    .gated_clk   (count_gated_clk)
  );

  always_ff @(posedge count_gated_clk) begin
    if (core_reset) begin
      low   <= 16'd0;
      high  <= 16'd0;
      carry <= 1'b0;
    end else begin
      low   <= low_sum[15:0];
      carry <= low_sum[16];
      high  <= high + 16'(carry);
    end
  end

  assign count         = {high, low};
  assign carry_pending = carry;

endmodule
