// =============================================================================
// lib_clock_gate.sv : clock gate wrapper around the kit's ICG cell
// =============================================================================

module lib_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic clear,
  output logic gated_clk
);

  // A clear or reset opens the gate, so every gated flop sees its reset edge
  logic open_enable;

  assign open_enable = enable | clear;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
