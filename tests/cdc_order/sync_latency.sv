// =============================================================================
// sync_latency.sv : two-flop synchronizer model of two or three edges
// =============================================================================

// A latency of three stands for a first flop that resolves one edge late,
// by skew or metastability. The bench sets it per instance before the first
// edge.
module lib_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  int   latency = 2;
  logic stage_1;
  logic stage_2;
  logic stage_3;

  always_ff @(posedge clk) begin
    stage_1 <= d;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  assign q = (latency == 3) ? stage_3 : stage_2;

endmodule
