// =============================================================================
// dsl_tile_link.sv : spine registers of one tile column
// =============================================================================

module dsl_tile_link #(
  parameter int COLUMNS = 8,
  parameter int INDEX   = 0
) (
  input  logic                   clk,
  input  logic                   reset_in,
  output logic                   reset_out,
  output logic                   north_rst_n,
  output logic                   south_rst_n,
  input  logic                   north_done,
  input  logic                   north_saturated,
  input  logic                   south_done,
  input  logic                   south_saturated,
  input  logic [2*COLUMNS-1:0]   far_done,
  input  logic [2*COLUMNS-1:0]   far_saturated,
  output logic [2*COLUMNS-1:0]   done,
  output logic [2*COLUMNS-1:0]   saturated
);

  // The reset runs out along the spine one column a cycle, and every column
  // pads its tile reset to the same total delay, so that all tiles leave
  // reset together. Done and saturation run back one column a cycle.
  localparam int ALIGN_STAGES = COLUMNS - 1 - INDEX;

  // ---------------------------------------------------------------------------
  // Reset, outward
  // ---------------------------------------------------------------------------
  logic reset_hop;
  logic reset_aligned;
  logic north_reset_n_q;
  logic south_reset_n_q;

  always_ff @(posedge clk) begin
    reset_hop <= reset_in;
  end

  assign reset_out = reset_hop;

  if (ALIGN_STAGES > 0) begin : g_align
    logic [ALIGN_STAGES-1:0] align;

    always_ff @(posedge clk) begin
      align[0] <= reset_hop;
      for (int i = 1; i < ALIGN_STAGES; i++) begin
        align[i] <= align[i-1];
      end
    end

    assign reset_aligned = align[ALIGN_STAGES-1];
  end else begin : g_no_align
    assign reset_aligned = reset_hop;
  end

  always_ff @(posedge clk) begin
    north_reset_n_q <= !reset_aligned;
    south_reset_n_q <= !reset_aligned;
  end

  assign north_rst_n = north_reset_n_q;
  assign south_rst_n = south_reset_n_q;

  // ---------------------------------------------------------------------------
  // Done and saturation, inward
  // ---------------------------------------------------------------------------
  // The outward reset clears this column's registers, so that no pulse from
  // before a reset reaches the credits after it.
  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    if (k == INDEX) begin : g_own
      always_ff @(posedge clk) begin
        if (reset_hop) begin
          done[2*k+1:2*k]      <= 2'b00;
          saturated[2*k+1:2*k] <= 2'b00;
        end else begin
          done[2*k+1:2*k]      <= {south_done, north_done};
          saturated[2*k+1:2*k] <= {south_saturated, north_saturated};
        end
      end
    end else if (k > INDEX) begin : g_far
      always_ff @(posedge clk) begin
        if (reset_hop) begin
          done[2*k+1:2*k]      <= 2'b00;
          saturated[2*k+1:2*k] <= 2'b00;
        end else begin
          done[2*k+1:2*k]      <= far_done[2*k+1:2*k];
          saturated[2*k+1:2*k] <= far_saturated[2*k+1:2*k];
        end
      end
    end else begin : g_near
      assign done[2*k+1:2*k]      = 2'b00;
      assign saturated[2*k+1:2*k] = 2'b00;
    end
  end

endmodule
