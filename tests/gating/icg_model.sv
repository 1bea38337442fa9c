// =============================================================================
// icg_model.sv : behavioural ICG cell for the formal front end
// =============================================================================

// The front end cannot read the kit's own model of this cell, which is built
// on a user-defined primitive and on delayed copies of its pins that only the
// simulator's timing checks drive, so the proofs use this model instead.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // transparent while CLK is low
  logic latched;

  always_latch begin
    if (!CLK) latched = ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule
