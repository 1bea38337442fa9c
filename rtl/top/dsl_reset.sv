// =============================================================================
// dsl_reset.sv : compute reset synchronizer, flush stretch and release
// =============================================================================

module dsl_reset #(
  parameter int FLUSH_CYCLES = 16,
  parameter int TILE_DELAY   = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic tile_reset,
  output logic core_reset,
  output logic site_flush
);

  logic       rst_sync_n;
  logic [4:0] flush_count;
  logic       flush_start;
  logic [TILE_DELAY-1:0] flush_delay;

  lib_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // flush stretch
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flush_count <= '0;
      flush_start <= 1'b1;
    end else begin
      if (flush_count != 5'(FLUSH_CYCLES)) begin
        flush_count <= flush_count + 5'd1;
      end
      flush_start <= (flush_count != 5'(FLUSH_CYCLES));
    end
  end

  // The tiles see flush_start through the spine pipeline and reset one edge
  // later. site_flush follows the same delay so that it marks exactly the
  // cycles in which the tiles are held, and the control logic stays in reset
  // over the union of both windows.
  always_ff @(posedge clk) begin
    flush_delay <= {flush_delay[TILE_DELAY-2:0], flush_start};
    core_reset  <= flush_start | flush_delay[TILE_DELAY-2];
  end

  assign tile_reset = flush_start;
  assign site_flush = flush_delay[TILE_DELAY-1];

endmodule
