// =============================================================================
// survivor_0_clock.v : one clock edge a step, for the reach task
// =============================================================================

// The formal front end for SystemVerilog has no global clock, so this module
// is read as Verilog, and its register samples clk on every step.
module survivor_0_clock (
  input clk
);

  reg clk_before = 1'b1;

  always @($global_clock) begin
    clk_before <= clk;
  end

  always @* begin
    assume (clk != clk_before);
  end

endmodule
