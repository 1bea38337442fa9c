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
  output logic                 carry_pending
);

  // The upper half takes the carry one cycle late, so the count is whole
  // only while carry_pending is 0.
  logic [15:0] low;
  logic [15:0] high;
  logic        carry;
  logic [16:0] low_sum;

  assign low_sum = {1'b0, low} + 17'(step);

  always_ff @(posedge clk) begin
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
