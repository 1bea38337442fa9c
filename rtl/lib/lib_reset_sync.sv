// =============================================================================
// lib_reset_sync.sv : three-flop compute reset synchronizer
// =============================================================================

module lib_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  // No reset pins: the chain samples the asynchronous reset as data, so
  // assertion takes up to three edges of clk.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  assign rst_sync_n = stage[2];

endmodule
