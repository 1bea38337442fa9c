// =============================================================================
// survivor_0.sv : miter of dsl_ahb_regs and its mutant
// =============================================================================

module survivor_0 (
  input logic        fabric_clk,
  input logic        fabric_rst_n,
  input logic        ahb_sel,
  input logic [11:0] ahb_addr,
  input logic [1:0]  ahb_trans,
  input logic        ahb_write,
  input logic [2:0]  ahb_size,
  input logic [31:0] ahb_wdata,
  input logic        ahb_ready,
  input logic        write_pending,
  input logic        write_done,
  input logic        write_ok,
  input logic        link_settling,
  input logic        compute_in_reset,
  input logic        copy_valid,
  input logic        copy_enable,
  input logic [15:0] copy_tile_mask,
  input logic [31:0] copy_lattice,
  input logic [2:0]  copy_credit_limit,
  input logic        copy_busy,
  input logic        copy_queue_full,
  input logic [31:0] copy_issued,
  input logic [31:0] copy_completed,
  input logic [31:0] copy_saturated,
  input logic        sweep_event
);

  // Both copies start with every register at 0 and reset held in the first
  // cycle. Every input is free from then on, reset included.
  logic started = 1'b0;

  always_ff @(posedge fabric_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!fabric_rst_n);
  end

  // original and mutant
  typedef struct packed {
    logic        ahb_readyout;
    logic [31:0] ahb_rdata;
    logic        ahb_resp;
    logic        irq;
    logic        write_start;
    logic [1:0]  write_select;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  dsl_ahb_regs u_original (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (original.ahb_readyout),
    .ahb_rdata         (original.ahb_rdata),
    .ahb_resp          (original.ahb_resp),
    .irq               (original.irq),
    .write_start       (original.write_start),
    .write_select      (original.write_select),
    .write_data        (original.write_data),
    .write_strobe      (original.write_strobe),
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
    .sweep_event       (sweep_event)
  );

  dsl_ahb_regs_mutant u_mutant (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (mutant.ahb_readyout),
    .ahb_rdata         (mutant.ahb_rdata),
    .ahb_resp          (mutant.ahb_resp),
    .irq               (mutant.irq),
    .write_start       (mutant.write_start),
    .write_select      (mutant.write_select),
    .write_data        (mutant.write_data),
    .write_strobe      (mutant.write_strobe),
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
    .sweep_event       (sweep_event)
  );

  // AHB-Lite bus rule
  // HREADY is the HREADYOUT of the slave in its data phase, so it is low
  // while this slave holds ahb_readyout low (Nassa-DSL Interface
  // Specification, sections 7 and 7.2). The fault task leaves it out.
`ifndef WITHOUT_AHB_RULE
  always_comb begin
    if (!original.ahb_readyout) assume (!ahb_ready);
  end
`endif

  // every output in every cycle
  always_comb begin
    outputs_equal: assert (mutant == original);
  end

  // reachable under the assumptions
  always_comb begin
    cover (started && original.write_start);
    cover (started && original.ahb_resp);
  end

endmodule
