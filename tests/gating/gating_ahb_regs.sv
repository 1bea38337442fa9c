// =============================================================================
// gating_ahb_regs.sv : miter of dsl_ahb_regs, release 1.1 against 1.2
// =============================================================================

module gating_ahb_regs (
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
  // cycle. Every input is free from then on, reset included, and scan_en is 0.
  logic started = 1'b0;

  always_ff @(posedge fabric_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!fabric_rst_n);
  end

  // release 1.1 and release 1.2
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

  outputs_t release_11;
  outputs_t release_12;

  dsl_ahb_regs_r11 u_release_11 (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (release_11.ahb_readyout),
    .ahb_rdata         (release_11.ahb_rdata),
    .ahb_resp          (release_11.ahb_resp),
    .irq               (release_11.irq),
    .write_start       (release_11.write_start),
    .write_select      (release_11.write_select),
    .write_data        (release_11.write_data),
    .write_strobe      (release_11.write_strobe),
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

  dsl_ahb_regs u_release_12 (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (release_12.ahb_readyout),
    .ahb_rdata         (release_12.ahb_rdata),
    .ahb_resp          (release_12.ahb_resp),
    .irq               (release_12.irq),
    .write_start       (release_12.write_start),
    .write_select      (release_12.write_select),
    .write_data        (release_12.write_data),
    .write_strobe      (release_12.write_strobe),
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
    .sat_event         (1'b0),
    .scan_en           (1'b0)
  );

  // Every output in every cycle, but bit 1 of the read data. The saturation
  // interrupt, which has no gate, adds bit 1 to IRQ_ENABLE and IRQ_STATUS and
  // sets it in ID, so that bit alone differs from release 1.1 by design.
  outputs_t release_11_compared;
  outputs_t release_12_compared;

  always_comb begin
    release_11_compared = release_11;
    release_12_compared = release_12;
    release_11_compared.ahb_rdata[1] = 1'b0;
    release_12_compared.ahb_rdata[1] = 1'b0;
    outputs_equal: assert (release_12_compared == release_11_compared);
  end

  // each gate's enable at 1 and at 0 out of reset, and its clock pulsing
`define GATE_COVER(gate) \
    cover (started && !gate.clear && gate.enable); \
    cover (started && !gate.clear && !gate.enable); \
    cover (started && gate.gated_clk);

  always_comb begin
    `GATE_COVER(u_release_12.u_gate_data)
  end

endmodule

