// =============================================================================
// dsl_sequencer.sv : lattice walk and linear site index
// =============================================================================

module dsl_sequencer (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [31:0] lattice,
  input  logic        lattice_load,
  input  logic        queue_valid,
  input  logic [65:0] queue_data,
  output logic        queue_pop,
  output logic        site_valid,
  output logic [23:0] site_index,
  input  logic        site_take,
  output logic        busy,
  input  logic        scan_en
);

  // lattice sizes less one, and sizes
  // The sizes are registered. They settle one cycle after a LATTICE write,
  // and the strides restart for two cycles to cover it.
  logic [7:0] size_m1 [4];
  logic [8:0] size    [4];
  logic       lattice_load_q;

  for (genvar d = 0; d < 4; d++) begin : gen_size
    assign size_m1[d] = lattice[8*d+7:8*d];

    always_ff @(posedge clk) begin
      size[d] <= {1'b0, size_m1[d]} + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    lattice_load_q <= lattice_load;
  end

  // ===========================================================================
  // Strides
  // ===========================================================================

  // LX*LY and LX*LY*LZ by shift and add, nine steps each, after reset and
  // after every LATTICE write. LX itself is the y stride.
  logic [1:0]  stride_phase;
  logic [3:0]  stride_step;
  logic [23:0] stride_sum;
  logic [23:0] stride_sum_next;
  logic [23:0] stride_multiplicand;
  logic [8:0]  stride_bits;
  logic [23:0] stride_y;
  logic [23:0] stride_z;
  logic [23:0] stride_t;
  logic        strides_ready;
  logic        stride_restart;
  logic        stride_last;

  assign stride_y            = {15'd0, size[0]};
  assign stride_multiplicand = (stride_phase == 2'd0) ? stride_y : stride_z;
  assign stride_sum_next     = {stride_sum[22:0], 1'b0}
                             + (stride_bits[8] ? stride_multiplicand : 24'd0);
  assign strides_ready       = (stride_phase == 2'd2);

  assign stride_restart = lattice_load | lattice_load_q;
  assign stride_last    = !strides_ready & (stride_step == 4'd8);

  // gated clocks keep their names for the clock tree
  (* keep *) logic stride_gated_clk;

  lib_clock_gate u_gate_stride (
    .clk         (clk),
    .enable      (!strides_ready | stride_restart),
    .test_enable (scan_en),
    .clear       (core_reset),
    .gated_clk   (stride_gated_clk)
  );

  always_ff @(posedge stride_gated_clk) begin
    if (core_reset || stride_restart) begin
      stride_phase <= 2'd0;
      stride_step  <= 4'd0;
      stride_sum   <= 24'd0;
      stride_bits  <= size[1];
    end else if (stride_step == 4'd8) begin
      stride_step  <= 4'd0;
      stride_sum   <= 24'd0;
      stride_phase <= stride_phase + 2'd1;
      stride_bits  <= size[2];
    end else begin
      stride_step <= stride_step + 4'd1;
      stride_sum  <= stride_sum_next;
      stride_bits <= {stride_bits[7:0], 1'b0};
    end
  end

  (* keep *) logic stride_product_gated_clk;

  lib_clock_gate u_gate_stride_product (
    .clk         (clk),
    .enable      (stride_last),
    .test_enable (scan_en),
    .clear       (1'b0),
    .gated_clk   (stride_product_gated_clk)
  );

  always_ff @(posedge stride_product_gated_clk) begin
    if (stride_phase == 2'd0) begin
      stride_z <= stride_sum_next;
    end else begin
      stride_t <= stride_sum_next;
    end
  end

  // ===========================================================================
  // Command setup
  // ===========================================================================

  // The origin is reduced modulo the lattice by an 8-step restoring
  // remainder, then the y, z and t offsets of the origin are formed by 8
  // steps of shift and add. Setup of the next command overlaps the walk.
  localparam logic [1:0] SETUP_IDLE     = 2'd0;
  localparam logic [1:0] SETUP_REDUCE   = 2'd1;
  localparam logic [1:0] SETUP_MULTIPLY = 2'd2;
  localparam logic [1:0] SETUP_FULL     = 2'd3;

  logic [1:0]  setup_state;
  logic [2:0]  setup_step;
  logic [7:0]  setup_origin    [4];
  logic [7:0]  setup_coord     [4];
  logic [7:0]  setup_extent_m1 [4];
  logic [1:0]  setup_parity;
  logic [23:0] setup_offset    [3];
  logic [8:0]  remainder_shift [4];
  logic [9:0]  remainder_diff  [4];
  logic [23:0] offset_next     [3];
  logic        walk_load;
  logic        setup_load;

  assign queue_pop = (setup_state == SETUP_IDLE) & queue_valid & strides_ready;

  for (genvar d = 0; d < 4; d++) begin : gen_reduce
    assign remainder_shift[d] = {setup_coord[d], setup_origin[d][7]};
    assign remainder_diff[d]  = {1'b0, remainder_shift[d]} - {1'b0, size[d]};
  end

  assign offset_next[0] = {setup_offset[0][22:0], 1'b0} + (setup_coord[1][7] ? stride_y : 24'd0);
  assign offset_next[1] = {setup_offset[1][22:0], 1'b0} + (setup_coord[2][7] ? stride_z : 24'd0);
  assign offset_next[2] = {setup_offset[2][22:0], 1'b0} + (setup_coord[3][7] ? stride_t : 24'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      setup_state <= SETUP_IDLE;
      setup_step  <= 3'd0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (queue_pop) begin
            setup_state <= SETUP_REDUCE;
          end
        end
        SETUP_REDUCE: begin
          setup_step <= setup_step + 3'd1;
          if (setup_step == 3'd7) begin
            setup_state <= SETUP_MULTIPLY;
          end
        end
        SETUP_MULTIPLY: begin
          setup_step <= setup_step + 3'd1;
          if (setup_step == 3'd7) begin
            setup_state <= SETUP_FULL;
          end
        end
        default: begin
          if (walk_load) begin
            setup_state <= SETUP_IDLE;
          end
        end
      endcase
    end
  end

  // setup data
  // The registers are read only while reducing, multiplying or full, so an
  // idle cycle loads them only when it pops a command.
  assign setup_load = queue_pop | (setup_state == SETUP_REDUCE) | (setup_state == SETUP_MULTIPLY);

  (* keep *) logic setup_gated_clk;

  lib_clock_gate u_gate_setup (
    .clk         (clk),
    .enable      (setup_load),
    .test_enable (scan_en),
    .clear       (1'b0),
    .gated_clk   (setup_gated_clk)
  );

  always_ff @(posedge setup_gated_clk) begin
    case (setup_state)
      SETUP_IDLE: begin
        for (int d = 0; d < 4; d++) begin
          setup_origin[d]    <= queue_data[8*d +: 8];
          setup_extent_m1[d] <= queue_data[8*d+32 +: 8];
          setup_coord[d]     <= 8'd0;
        end
        setup_parity <= queue_data[65:64];
        for (int d = 0; d < 3; d++) begin
          setup_offset[d] <= 24'd0;
        end
      end
      SETUP_REDUCE: begin
        for (int d = 0; d < 4; d++) begin
          setup_origin[d] <= {setup_origin[d][6:0], 1'b0};
          if (remainder_diff[d][9]) begin
            setup_coord[d] <= remainder_shift[d][7:0];
          end else begin
            setup_coord[d] <= remainder_diff[d][7:0];
          end
        end
      end
      SETUP_MULTIPLY: begin
        // the coordinates rotate through once and end where they started
        for (int d = 0; d < 4; d++) begin
          setup_coord[d] <= {setup_coord[d][6:0], setup_coord[d][7]};
        end
        for (int d = 0; d < 3; d++) begin
          setup_offset[d] <= offset_next[d];
        end
      end
      default: begin
      end
    endcase
  end

  // ===========================================================================
  // Walk
  // ===========================================================================

  logic        walk_active;
  logic        walk_row_start;
  logic [7:0]  origin      [4];
  logic [7:0]  extent_m1   [4];
  logic [1:0]  parity_mode;
  logic [23:0] origin_offset [3];
  logic [7:0]  coord       [4];
  logic [7:0]  step        [4];
  logic [23:0] offset      [3];
  logic [23:0] row_base;
  logic        row_parity;
  logic        site_parity;
  logic        site_keep;
  logic        walk_emit;
  logic [3:0]  dim_last;
  logic [3:0]  coord_wrap;
  logic [3:0]  dim_return;
  logic [3:0]  dim_advance;
  logic [23:0] stride [3];
  logic [23:0] offset_step [3];
  logic        out_valid;
  logic [23:0] out_index;
  logic        row_load;
  logic        out_load;

  assign walk_load = !walk_active & (setup_state == SETUP_FULL);
  assign walk_emit = walk_active & !walk_row_start & !out_valid;

  assign stride[0] = stride_y;
  assign stride[1] = stride_z;
  assign stride[2] = stride_t;

  for (genvar d = 0; d < 4; d++) begin : gen_dim
    assign dim_last[d]   = (step[d] == extent_m1[d]);
    assign coord_wrap[d] = (coord[d] == size_m1[d]);
  end

  // at the end of a row, y, z and t step like the digits of a counter
  assign dim_return[0]  = 1'b0;
  assign dim_advance[0] = 1'b0;
  assign dim_return[1]  = dim_last[1];
  assign dim_advance[1] = !dim_last[1];
  assign dim_return[2]  = dim_last[1] & dim_last[2];
  assign dim_advance[2] = dim_last[1] & !dim_last[2];
  assign dim_return[3]  = dim_last[1] & dim_last[2] & dim_last[3];
  assign dim_advance[3] = dim_last[1] & dim_last[2] & !dim_last[3];

  // parity filter: 1 even, 2 odd, 0 and 3 every site
  assign site_parity = row_parity ^ coord[0][0];
  always_comb begin
    case (parity_mode)
      2'd1:    site_keep = !site_parity;
      2'd2:    site_keep = site_parity;
      default: site_keep = 1'b1;
    endcase
  end

  // Next offsets, formed ahead: an offset changes only at the end of a row,
  // and the row-start cycle that follows refreshes these sums.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      offset_step[d] <= offset[d] + stride[d];
    end
  end

  // walk control
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_active    <= 1'b0;
      walk_row_start <= 1'b0;
    end else if (walk_load) begin
      walk_active    <= 1'b1;
      walk_row_start <= 1'b1;
    end else if (walk_row_start) begin
      walk_row_start <= 1'b0;
    end else if (walk_emit && dim_last[0]) begin
      walk_row_start <= 1'b1;
      if (dim_last[1] && dim_last[2] && dim_last[3]) begin
        walk_active <= 1'b0;
      end
    end
  end

  // walk bounds
  (* keep *) logic walk_bounds_gated_clk;

  lib_clock_gate u_gate_walk_bounds (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .clear       (1'b0),
    .gated_clk   (walk_bounds_gated_clk)
  );

  always_ff @(posedge walk_bounds_gated_clk) begin
    for (int d = 0; d < 4; d++) begin
      origin[d]    <= setup_coord[d];
      extent_m1[d] <= setup_extent_m1[d];
    end
    for (int d = 0; d < 3; d++) begin
      origin_offset[d] <= setup_offset[d];
    end
    parity_mode <= setup_parity;
  end

  // walk position
  // A walk load and an emit never meet, since an emit needs an active walk.
  (* keep *) logic walk_position_gated_clk;

  lib_clock_gate u_gate_walk_position (
    .clk         (clk),
    .enable      (walk_load | walk_emit),
    .test_enable (scan_en),
    .clear       (1'b0),
    .gated_clk   (walk_position_gated_clk)
  );

  always_ff @(posedge walk_position_gated_clk) begin
    if (walk_load) begin
      for (int d = 0; d < 4; d++) begin
        coord[d] <= setup_coord[d];
        step[d]  <= 8'd0;
      end
      for (int d = 0; d < 3; d++) begin
        offset[d] <= setup_offset[d];
      end
    end else if (!dim_last[0]) begin
      step[0]  <= step[0] + 8'd1;
      coord[0] <= coord_wrap[0] ? 8'd0 : coord[0] + 8'd1;
    end else begin
      step[0]  <= 8'd0;
      coord[0] <= origin[0];
      for (int d = 1; d < 4; d++) begin
        if (dim_return[d]) begin
          step[d]     <= 8'd0;
          coord[d]    <= origin[d];
          offset[d-1] <= origin_offset[d-1];
        end
        if (dim_advance[d]) begin
          step[d]     <= step[d] + 8'd1;
          coord[d]    <= coord_wrap[d] ? 8'd0 : coord[d] + 8'd1;
          offset[d-1] <= coord_wrap[d] ? 24'd0 : offset_step[d-1];
        end
      end
    end
  end

  // row start
  assign row_load = walk_row_start & !walk_load;

  (* keep *) logic row_gated_clk;

  lib_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .clear       (1'b0),
    .gated_clk   (row_gated_clk)
  );

  always_ff @(posedge row_gated_clk) begin
    row_base   <= offset[0] + offset[1] + offset[2];
    row_parity <= coord[1][0] ^ coord[2][0] ^ coord[3][0];
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (walk_emit && site_keep) begin
      out_valid <= 1'b1;
    end else if (site_take) begin
      out_valid <= 1'b0;
    end
  end

  assign out_load = walk_emit & site_keep;

  (* keep *) logic out_index_gated_clk;

  lib_clock_gate u_gate_out_index (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .clear       (1'b0),
    .gated_clk   (out_index_gated_clk)
  );

  always_ff @(posedge out_index_gated_clk) begin
    out_index <= row_base + {16'd0, coord[0]};
  end

  assign site_valid = out_valid;
  assign site_index = out_index;
  assign busy       = (setup_state != SETUP_IDLE) | walk_active | out_valid;

endmodule
