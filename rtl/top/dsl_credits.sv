// =============================================================================
// dsl_credits.sv : per-tile credit counters and row hand-out
// =============================================================================

module dsl_credits #(
  parameter int NUM_TILES = 16
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 enable,
  input  logic [NUM_TILES-1:0] tile_mask,
  input  logic [2:0]           credit_limit,
  input  logic                 site_valid,
  input  logic [23:0]          site_index,
  output logic                 site_take,
  input  logic [NUM_TILES-1:0] tile_done,
  input  logic [NUM_TILES-1:0] tile_saturated,
  output logic [1:0]           site_req_valid,
  input  logic [1:0]           site_req_ready,
  output logic [5:0]           site_req_tile,
  output logic [47:0]          site_req_site,
  output logic [31:0]          issued_count,
  output logic [31:0]          completed_count,
  output logic [31:0]          saturated_count,
  output logic                 outstanding,
  output logic                 counting,
  output logic                 count_carry,
  output logic                 saturated_counting,
  input  logic                 scan_en
);

  localparam int COLUMNS = NUM_TILES / 2;

  // ===========================================================================
  // Credits
  // ===========================================================================

  logic [2:0]           used [NUM_TILES];
  logic [NUM_TILES-1:0] available;
  logic [NUM_TILES-1:0] handed;
  logic [NUM_TILES-1:0] returned;
  logic [NUM_TILES-1:0] in_use;

  // gated clocks keep their names for the clock tree
  (* keep *) logic used_gated_clk;

  lib_clock_gate u_gate_used (
    .clk         (clk),
    .enable      (|(handed | returned)),
    .test_enable (scan_en),
    .clear       (core_reset),
    .gated_clk   (used_gated_clk)
  );

  for (genvar t = 0; t < NUM_TILES; t++) begin : gen_tile
    assign available[t] = tile_mask[t] & (used[t] < credit_limit);
    assign returned[t]  = tile_done[t] & (used[t] != 3'd0);
    assign in_use[t]    = (used[t] != 3'd0);

    always_ff @(posedge used_gated_clk) begin
      if (core_reset) begin
        used[t] <= 3'd0;
      end else if (handed[t] && !returned[t]) begin
        used[t] <= used[t] + 3'd1;
      end else if (returned[t] && !handed[t]) begin
        used[t] <= used[t] - 3'd1;
      end
    end
  end

  assign outstanding = |in_use;

  // ===========================================================================
  // Round-robin pick per row
  // ===========================================================================

  // The pick is registered from the credit state. It is one cycle stale
  // after a hand-out, but the row's request register is full in that cycle,
  // so the stale pick is never used.
  logic [1:0]  pick_valid;
  logic [2:0]  pick_column    [2];
  logic [2:0]  last_column    [2];
  logic        last_row;
  logic [1:0]  request_valid;
  logic [2:0]  request_column [2];
  logic [23:0] request_site   [2];

  for (genvar r = 0; r < 2; r++) begin : gen_row
    logic [COLUMNS-1:0] row_available;
    logic [COLUMNS-1:0] row_after;
    logic [COLUMNS-1:0] row_choice;
    logic [2:0]         row_pick;

    assign row_available = available[r*COLUMNS +: COLUMNS];

    for (genvar c = 0; c < COLUMNS; c++) begin : gen_after
      assign row_after[c] = row_available[c] & (3'(c) > last_column[r]);
    end

    assign row_choice = (|row_after) ? row_after : row_available;

    always_comb begin
      row_pick = 3'd0;
      for (int c = COLUMNS - 1; c >= 0; c--) begin
        if (row_choice[c]) begin
          row_pick = 3'(c);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        pick_valid[r]  <= 1'b0;
        pick_column[r] <= 3'd0;
      end else begin
        pick_valid[r]  <= |row_available;
        pick_column[r] <= row_pick;
      end
    end
  end

  // ===========================================================================
  // Hand-out
  // ===========================================================================

  logic [1:0] row_open;
  logic       row_select;

  assign row_open   = pick_valid & ~request_valid;
  assign site_take  = site_valid & enable & (|row_open);
  assign row_select = (&row_open) ? !last_row : row_open[1];

  for (genvar t = 0; t < NUM_TILES; t++) begin : gen_handed
    assign handed[t] = site_take
                     & (row_select == 1'(t / COLUMNS))
                     & (pick_column[t / COLUMNS] == 3'(t % COLUMNS));
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_valid  <= 2'b00;
      last_row       <= 1'b1;
      last_column[0] <= 3'(COLUMNS - 1);
      last_column[1] <= 3'(COLUMNS - 1);
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (site_take && row_select == 1'(r)) begin
          request_valid[r] <= 1'b1;
          last_column[r]   <= pick_column[r];
        end else if (site_req_ready[r]) begin
          request_valid[r] <= 1'b0;
        end
      end
      if (site_take) begin
        last_row <= row_select;
      end
    end
  end

  // requests, one gate a row
  for (genvar r = 0; r < 2; r++) begin : gen_request
    (* keep *) logic request_gated_clk;

    lib_clock_gate u_gate_request (
      .clk         (clk),
      .enable      (site_take & (row_select == 1'(r))),
      .test_enable (scan_en),
      .clear       (1'b0),
      .gated_clk   (request_gated_clk)
    );

    logic [2:0]  column;
    logic [23:0] site;

    always_ff @(posedge request_gated_clk) begin
      column <= pick_column[r];
      site   <= site_index;
    end

    assign request_column[r] = column;
    assign request_site[r]   = site;
  end

  assign site_req_valid = request_valid;
  assign site_req_tile  = {request_column[1], request_column[0]};
  assign site_req_site  = {request_site[1], request_site[0]};

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [1:0] accepted;
  logic [1:0] accepted_q;
  logic [4:0] done_sum;
  logic [4:0] saturated_sum;
  logic [4:0] done_sum_q;
  logic [4:0] saturated_sum_q;
  logic [2:0] carry_pending;

  assign accepted = request_valid & site_req_ready;

  always_comb begin
    done_sum      = 5'd0;
    saturated_sum = 5'd0;
    for (int t = 0; t < NUM_TILES; t++) begin
      done_sum      = done_sum + 5'(tile_done[t]);
      saturated_sum = saturated_sum + 5'(tile_done[t] & tile_saturated[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      accepted_q      <= 2'b00;
      done_sum_q      <= 5'd0;
      saturated_sum_q <= 5'd0;
    end else begin
      accepted_q      <= accepted;
      done_sum_q      <= done_sum;
      saturated_sum_q <= saturated_sum;
    end
  end

  dsl_counter #(
    .STEP_BITS (2)
  ) u_issued (
    .clk           (clk),
    .core_reset    (core_reset),
    .step          ({1'b0, accepted_q[0]} + {1'b0, accepted_q[1]}),
    .count         (issued_count),
    .carry_pending (carry_pending[0]),
    .scan_en       (scan_en)
  );

  dsl_counter #(
    .STEP_BITS (5)
  ) u_completed (
    .clk           (clk),
    .core_reset    (core_reset),
    .step          (done_sum_q),
    .count         (completed_count),
    .carry_pending (carry_pending[1]),
    .scan_en       (scan_en)
  );

  dsl_counter #(
    .STEP_BITS (5)
  ) u_saturated (
    .clk           (clk),
    .core_reset    (core_reset),
    .step          (saturated_sum_q),
    .count         (saturated_count),
    .carry_pending (carry_pending[2]),
    .scan_en       (scan_en)
  );

  assign counting    = (done_sum_q != 5'd0) | (|accepted_q) | (|carry_pending);
  assign count_carry = |carry_pending;

  // SATURATED counts in the cycle after a nonzero step or a carry
  assign saturated_counting = (saturated_sum_q != 5'd0) | carry_pending[2];

endmodule
