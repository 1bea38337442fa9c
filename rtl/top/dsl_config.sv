// =============================================================================
// dsl_config.sv : compute-domain configuration registers and busy
// =============================================================================

module dsl_config (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        config_take,
  input  logic [1:0]  config_select,
  input  logic [31:0] config_data,
  input  logic [3:0]  config_strobe,
  output logic        config_applied,
  input  logic        queue_valid,
  input  logic        sequencer_busy,
  input  logic        outstanding,
  input  logic        counting,
  output logic        enable,
  output logic [15:0] tile_mask,
  output logic [31:0] lattice,
  output logic [2:0]  credit_limit,
  output logic        lattice_load,
  output logic        busy_q,
  output logic        sweep_done,
  input  logic        scan_en
);

  localparam logic [1:0] SELECT_CONTROL = 2'd1;
  localparam logic [1:0] SELECT_LATTICE = 2'd2;
  localparam logic [1:0] SELECT_CREDIT  = 2'd3;

  logic [31:0] byte_mask;
  logic [31:0] current;
  logic [31:0] merged;
  logic [2:0]  credit_merged;
  logic        enable_only;
  logic        busy;

  assign busy = queue_valid | sequencer_busy | outstanding | counting;

  // byte merge with the current value
  for (genvar b = 0; b < 4; b++) begin : gen_byte
    assign byte_mask[8*b+7:8*b] = {8{config_strobe[b]}};
  end

  always_comb begin
    case (config_select)
      SELECT_CONTROL: current = {tile_mask, 15'd0, enable};
      SELECT_LATTICE: current = lattice;
      SELECT_CREDIT:  current = {29'd0, credit_limit};
      default:        current = 32'd0;
    endcase
  end

  assign merged        = (current & ~byte_mask) | (config_data & byte_mask);
  assign credit_merged = (merged[2:0] == 3'd0 || merged[2:0] > 3'd4) ? 3'd4 : merged[2:0];

  // A CONTROL write that keeps the tile mask only moves the enable, and is
  // applied while busy so that a paused sweep can be resumed.
  assign enable_only    = (config_select == SELECT_CONTROL) & (merged[31:16] == tile_mask);
  assign config_applied = config_take & (!busy | enable_only);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lattice_load <= 1'b0;
    end else begin
      lattice_load <= config_applied & (config_select == SELECT_LATTICE);
    end
  end

  // gated clocks keep their names for the clock tree
  (* keep *) logic config_gated_clk;

  lib_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_applied),
    .test_enable (scan_en),
    .clear       (core_reset),
    .gated_clk   (config_gated_clk)
  );

  always_ff @(posedge config_gated_clk) begin
    if (core_reset) begin
      enable       <= 1'b1;
      tile_mask    <= 16'hFFFF;
      lattice      <= 32'h07070707;
      credit_limit <= 3'd3;
    end else begin
      case (config_select)
        SELECT_CONTROL: begin
          enable    <= merged[0];
          tile_mask <= merged[31:16];
        end
        SELECT_LATTICE: begin
          lattice <= merged;
        end
        SELECT_CREDIT: begin
          credit_limit <= credit_merged;
        end
        default: begin
        end
      endcase
    end
  end

  // sweep done when busy falls
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy_q     <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      busy_q     <= busy;
      sweep_done <= busy_q & !busy;
    end
  end

endmodule
