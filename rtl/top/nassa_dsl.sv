// =============================================================================
// nassa_dsl.sv : Nassa-DSL top, control logic and tile array
// =============================================================================

module nassa_dsl #(
  parameter int NUM_TILES = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     fabric_clk,
  input  logic                     fabric_rst_n,
  // AHB-Lite
  input  logic                     ahb_sel,
  input  logic [11:0]              ahb_addr,
  input  logic [1:0]               ahb_trans,
  input  logic                     ahb_write,
  input  logic [2:0]               ahb_size,
  input  logic [2:0]               ahb_burst,
  input  logic [3:0]               ahb_prot,
  input  logic                     ahb_mastlock,
  input  logic [31:0]              ahb_wdata,
  input  logic                     ahb_ready,
  output logic                     ahb_readyout,
  output logic [31:0]              ahb_rdata,
  output logic                     ahb_resp,
  output logic                     irq,
  // commands
  input  logic                     cmd_valid,
  input  logic [65:0]              cmd_data,
  output logic                     cmd_ready,
  // site requests
  output logic [1:0]               site_req_valid,
  input  logic [1:0]               site_req_ready,
  output logic [5:0]               site_req_tile,
  output logic [47:0]              site_req_site,
  output logic                     site_flush,
  // tile streams
  input  logic [NUM_TILES-1:0]     site_in_valid,
  input  logic [128*NUM_TILES-1:0] site_in_data,
  output logic [NUM_TILES-1:0]     site_in_ready,
  output logic [NUM_TILES-1:0]     site_out_valid,
  output logic [64*NUM_TILES-1:0]  site_out_data,
  input  logic [NUM_TILES-1:0]     site_out_ready,
  // scan
  input  logic                     scan_en,
  input  logic [2*NUM_TILES+1:0]   scan_in,
  output logic [2*NUM_TILES+1:0]   scan_out
);

  localparam int COLUMNS      = NUM_TILES / 2;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic tile_reset;
  logic core_reset;

  dsl_reset #(
    .FLUSH_CYCLES (16),
    .TILE_DELAY   (COLUMNS + 2)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_reset (tile_reset),
    .core_reset (core_reset),
    .site_flush (site_flush)
  );

  // ===========================================================================
  // Register file and crossings
  // ===========================================================================

  logic        write_start;
  logic [1:0]  write_select;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_pending;
  logic        write_done;
  logic        write_ok;
  logic        link_settling;
  logic        compute_in_reset;
  logic        copy_valid;
  logic        copy_enable;
  logic [15:0] copy_tile_mask;
  logic [31:0] copy_lattice;
  logic [2:0]  copy_credit_limit;
  logic        copy_busy;
  logic        copy_queue_full;
  logic [31:0] copy_issued;
  logic [31:0] copy_completed;
  logic [31:0] copy_saturated;
  logic        sweep_event;
  logic        sat_event;

  dsl_ahb_regs u_ahb_regs (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (ahb_readyout),
    .ahb_rdata         (ahb_rdata),
    .ahb_resp          (ahb_resp),
    .irq               (irq),
    .write_start       (write_start),
    .write_select      (write_select),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_pending     (write_pending),
    .write_done        (write_done),
    .write_ok          (write_ok),
    .link_settling     (link_settling),
    .compute_in_reset  (compute_in_reset),
    .copy_valid        (copy_valid),
    .copy_enable       (copy_enable),
    .copy_tile_mask    (copy_tile_mask),
    .copy_lattice      (copy_lattice),
    .copy_credit_limit (copy_credit_limit),
    .copy_busy         (copy_busy),
    .copy_queue_full   (copy_queue_full),
    .copy_issued       (copy_issued),
    .copy_completed    (copy_completed),
    .copy_saturated    (copy_saturated),
    .sweep_event       (sweep_event),
    .sat_event         (sat_event),
    .scan_en           (scan_en)
  );

  logic        config_take_next;
  logic        config_take;
  logic [1:0]  config_select;
  logic [31:0] config_data;
  logic [3:0]  config_strobe;
  logic        config_applied;
  logic        enable;
  logic [15:0] tile_mask;
  logic [31:0] lattice;
  logic [2:0]  credit_limit;
  logic        lattice_load;
  logic        busy_q;
  logic        sweep_done;
  logic        queue_full;
  logic [31:0] issued_count;
  logic [31:0] completed_count;
  logic [31:0] saturated_count;

  logic        queue_valid;
  logic [65:0] queue_data;
  logic        queue_pop;
  logic        sequencer_busy;
  logic        site_valid;
  logic [23:0] site_index;
  logic        site_take;
  logic        outstanding;
  logic        counting;
  logic        count_carry;
  logic        saturated_counting;
  logic [NUM_TILES-1:0] tile_done;
  logic [NUM_TILES-1:0] tile_saturated;

  dsl_cdc u_cdc (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .write_start       (write_start),
    .write_select      (write_select),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_pending     (write_pending),
    .write_done        (write_done),
    .write_ok          (write_ok),
    .link_settling     (link_settling),
    .compute_in_reset  (compute_in_reset),
    .copy_valid        (copy_valid),
    .copy_enable       (copy_enable),
    .copy_tile_mask    (copy_tile_mask),
    .copy_lattice      (copy_lattice),
    .copy_credit_limit (copy_credit_limit),
    .copy_busy         (copy_busy),
    .copy_queue_full   (copy_queue_full),
    .copy_issued       (copy_issued),
    .copy_completed    (copy_completed),
    .copy_saturated    (copy_saturated),
    .sweep_event       (sweep_event),
    .sat_event         (sat_event),
    .clk               (clk),
    .core_reset        (core_reset),
    .config_take_next  (config_take_next),
    .config_take       (config_take),
    .config_select     (config_select),
    .config_data       (config_data),
    .config_strobe     (config_strobe),
    .config_applied    (config_applied),
    .enable            (enable),
    .tile_mask         (tile_mask),
    .lattice           (lattice),
    .credit_limit      (credit_limit),
    .busy              (busy_q),
    .queue_full        (queue_full),
    .issued_count      (issued_count),
    .completed_count   (completed_count),
    .saturated_count   (saturated_count),
    .count_carry       (count_carry),
    .saturated_counting (saturated_counting),
    .sweep_done        (sweep_done),
    .scan_en           (scan_en)
  );

  // ===========================================================================
  // Compute-domain control
  // ===========================================================================

  dsl_config u_config (
    .clk            (clk),
    .core_reset     (core_reset),
    .config_take    (config_take),
    .config_select  (config_select),
    .config_data    (config_data),
    .config_strobe  (config_strobe),
    .config_applied (config_applied),
    .queue_valid    (queue_valid),
    .sequencer_busy (sequencer_busy),
    .outstanding    (outstanding),
    .counting       (counting),
    .enable         (enable),
    .tile_mask      (tile_mask),
    .lattice        (lattice),
    .credit_limit   (credit_limit),
    .lattice_load   (lattice_load),
    .busy_q         (busy_q),
    .sweep_done     (sweep_done),
    .scan_en        (scan_en)
  );

  // Commands are accepted while the enable is 1 and the tile mask names a
  // tile of the macro, so that no command waits for a tile that can never
  // take its sites.
  logic command_enable;

  assign command_enable = enable & (|tile_mask[NUM_TILES-1:0]);

  dsl_command u_command (
    .clk              (clk),
    .core_reset       (core_reset),
    .enable           (command_enable),
    .config_take_next (config_take_next),
    .config_take      (config_take),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .queue_valid      (queue_valid),
    .queue_data       (queue_data),
    .queue_pop        (queue_pop),
    .queue_full       (queue_full),
    .scan_en          (scan_en)
  );

  dsl_sequencer u_sequencer (
    .clk          (clk),
    .core_reset   (core_reset),
    .lattice      (lattice),
    .lattice_load (lattice_load),
    .queue_valid  (queue_valid),
    .queue_data   (queue_data),
    .queue_pop    (queue_pop),
    .site_valid   (site_valid),
    .site_index   (site_index),
    .site_take    (site_take),
    .busy         (sequencer_busy),
    .scan_en      (scan_en)
  );

  dsl_credits #(
    .NUM_TILES (NUM_TILES)
  ) u_credits (
    .clk             (clk),
    .core_reset      (core_reset),
    .enable          (enable),
    .tile_mask       (tile_mask[NUM_TILES-1:0]),
    .credit_limit    (credit_limit),
    .site_valid      (site_valid),
    .site_index      (site_index),
    .site_take       (site_take),
    .tile_done       (tile_done),
    .tile_saturated  (tile_saturated),
    .site_req_valid  (site_req_valid),
    .site_req_ready  (site_req_ready),
    .site_req_tile   (site_req_tile),
    .site_req_site   (site_req_site),
    .issued_count    (issued_count),
    .completed_count (completed_count),
    .saturated_count (saturated_count),
    .outstanding     (outstanding),
    .counting        (counting),
    .count_carry     (count_carry),
    .saturated_counting (saturated_counting),
    .scan_en         (scan_en)
  );

  // ===========================================================================
  // Tile array
  // ===========================================================================

  // Spine chains: the tile reset runs outward one column a cycle, and done
  // and saturation run back inward. Column c drives bits 2c and 2c+1 and
  // forwards those of the columns beyond it.
  logic [COLUMNS:0]                reset_chain;
  logic [COLUMNS:0][2*COLUMNS-1:0] done_chain;
  logic [COLUMNS:0][2*COLUMNS-1:0] saturated_chain;

  assign reset_chain[0]           = tile_reset;
  assign done_chain[COLUMNS]      = '0;
  assign saturated_chain[COLUMNS] = '0;

  // Column c holds tile c in the north row and tile COLUMNS+c in the south
  // row. Their scan chains are joined north to south.
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_col
    localparam int NORTH = c;
    localparam int SOUTH = COLUMNS + c;

    logic       north_rst_n;
    logic       south_rst_n;
    logic       north_done;
    logic       north_saturated;
    logic       south_done;
    logic       south_saturated;
    logic [3:0] north_scan_in;
    logic [3:0] chain_link;
    logic [3:0] south_scan_out;

    assign north_scan_in = scan_in[4*c+3:4*c] & {4{scan_en}};

    nassa_tile u_north (
      .clk            (clk),
      .rst_n          (north_rst_n),
      .scan_en        (scan_en),
      .scan_in        (north_scan_in),
      .scan_out       (chain_link),
      .site_in_valid  (site_in_valid[NORTH]),
      .site_in_data   (site_in_data[128*NORTH+127:128*NORTH]),
      .site_in_ready  (site_in_ready[NORTH]),
      .site_out_valid (site_out_valid[NORTH]),
      .site_out_data  (site_out_data[64*NORTH+63:64*NORTH]),
      .site_out_ready (site_out_ready[NORTH]),
      .tile_done      (north_done),
      .tile_saturated (north_saturated)
    );

    nassa_tile u_south (
      .clk            (clk),
      .rst_n          (south_rst_n),
      .scan_en        (scan_en),
      .scan_in        (chain_link),
      .scan_out       (south_scan_out),
      .site_in_valid  (site_in_valid[SOUTH]),
      .site_in_data   (site_in_data[128*SOUTH+127:128*SOUTH]),
      .site_in_ready  (site_in_ready[SOUTH]),
      .site_out_valid (site_out_valid[SOUTH]),
      .site_out_data  (site_out_data[64*SOUTH+63:64*SOUTH]),
      .site_out_ready (site_out_ready[SOUTH]),
      .tile_done      (south_done),
      .tile_saturated (south_saturated)
    );

    assign scan_out[4*c+3:4*c] = south_scan_out & {4{scan_en}};

    dsl_tile_link #(
      .COLUMNS (COLUMNS),
      .INDEX   (c)
    ) u_link (
      .clk             (clk),
      .reset_in        (reset_chain[c]),
      .reset_out       (reset_chain[c+1]),
      .north_rst_n     (north_rst_n),
      .south_rst_n     (south_rst_n),
      .north_done      (north_done),
      .north_saturated (north_saturated),
      .south_done      (south_done),
      .south_saturated (south_saturated),
      .far_done        (done_chain[c+1]),
      .far_saturated   (saturated_chain[c+1]),
      .done            (done_chain[c]),
      .saturated       (saturated_chain[c])
    );

    assign tile_done[NORTH]      = done_chain[0][2*c];
    assign tile_done[SOUTH]      = done_chain[0][2*c+1];
    assign tile_saturated[NORTH] = saturated_chain[0][2*c];
    assign tile_saturated[SOUTH] = saturated_chain[0][2*c+1];
  end

  // The top's own chains are stitched after synthesis.
  assign scan_out[2*NUM_TILES+1:2*NUM_TILES] = 2'b00;

endmodule
