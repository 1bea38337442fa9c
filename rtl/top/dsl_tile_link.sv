// =============================================================================
// dsl_tile_link.sv : spine pipeline of one tile column
// =============================================================================

module dsl_tile_link (
  input  logic       clk,
  input  logic       tile_reset,
  output logic       north_rst_n,
  output logic       south_rst_n,
  input  logic       north_done,
  input  logic       north_saturated,
  input  logic       south_done,
  input  logic       south_saturated,
  output logic [1:0] done,
  output logic [1:0] saturated
);

  // ---------------------------------------------------------------------------
  // reset, control side to tile side
  // ---------------------------------------------------------------------------

  logic reset_control;
  logic reset_spine;
  logic north_reset_n_q;
  logic south_reset_n_q;

  always_ff @(posedge clk) begin
    reset_control   <= tile_reset;
    reset_spine     <= reset_control;
    north_reset_n_q <= !reset_spine;
    south_reset_n_q <= !reset_spine;
  end

  assign north_rst_n = north_reset_n_q;
  assign south_rst_n = south_reset_n_q;

  // ---------------------------------------------------------------------------
  // done and saturation, tile side to control side
  // ---------------------------------------------------------------------------

  logic [1:0] done_tile;
  logic [1:0] saturated_tile;
  logic [1:0] done_spine;
  logic [1:0] saturated_spine;
  logic [1:0] done_control;
  logic [1:0] saturated_control;

  always_ff @(posedge clk) begin
    done_tile         <= {south_done, north_done};
    saturated_tile    <= {south_saturated, north_saturated};
    done_spine        <= done_tile;
    saturated_spine   <= saturated_tile;
    done_control      <= done_spine;
    saturated_control <= saturated_spine;
  end

  assign done      = done_control;
  assign saturated = saturated_control;

endmodule
