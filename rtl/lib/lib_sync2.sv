// =============================================================================
// lib_sync2.sv : two-flop synchronizer for one bit
// =============================================================================

module lib_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_out  <= sync_meta;
  end

  assign q = sync_out;

endmodule
