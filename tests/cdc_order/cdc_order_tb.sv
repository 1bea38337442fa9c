// =============================================================================
// cdc_order_tb.sv : fabric reset against late synchronizers, module bench
// =============================================================================

`timescale 1ns/1ps

module cdc_order_tb;

  localparam real CLK_NS     = 0.889;
  localparam real FABRIC_NS  = 2.0;
  localparam int  PHASES     = 9;
  localparam int  WAIT_LIMIT = 200;

  localparam logic [1:0]  SELECT_LATTICE = 2'd2;
  localparam logic [31:0] LATTICE_RESET  = 32'h0707_0707;
  localparam logic [31:0] REJECTED_VALUE = 32'h0A0B_0C0D;
  localparam logic [31:0] LATER_VALUE    = 32'h0102_0304;

  // ===========================================================================
  // Clocks, resets and the parts under test
  // ===========================================================================
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic core_reset = 1'b1;

  always #(CLK_NS / 2.0) clk = !clk;

  initial begin
    #(0.37);
    forever #(FABRIC_NS / 2.0) fabric_clk = !fabric_clk;
  end

  logic        write_start = 1'b0;
  logic [1:0]  write_select = 2'd0;
  logic [31:0] write_data = 32'd0;
  logic [3:0]  write_strobe = 4'd0;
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
  logic        queue_valid = 1'b0;

  dsl_cdc u_cdc (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .write_start        (write_start),
    .write_select       (write_select),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .write_pending      (write_pending),
    .write_done         (write_done),
    .write_ok           (write_ok),
    .link_settling      (link_settling),
    .compute_in_reset   (compute_in_reset),
    .copy_valid         (copy_valid),
    .copy_enable        (copy_enable),
    .copy_tile_mask     (copy_tile_mask),
    .copy_lattice       (copy_lattice),
    .copy_credit_limit  (copy_credit_limit),
    .copy_busy          (copy_busy),
    .copy_queue_full    (copy_queue_full),
    .copy_issued        (copy_issued),
    .copy_completed     (copy_completed),
    .copy_saturated     (copy_saturated),
    .sweep_event        (sweep_event),
    .sat_event          (sat_event),
    .clk                (clk),
    .core_reset         (core_reset),
    .config_take_next   (config_take_next),
    .config_take        (config_take),
    .config_select      (config_select),
    .config_data        (config_data),
    .config_strobe      (config_strobe),
    .config_applied     (config_applied),
    .enable             (enable),
    .tile_mask          (tile_mask),
    .lattice            (lattice),
    .credit_limit       (credit_limit),
    .busy               (busy_q),
    .queue_full         (1'b0),
    .issued_count       (32'd0),
    .completed_count    (32'd0),
    .saturated_count    (32'd0),
    .count_carry        (1'b0),
    .saturated_counting (1'b0),
    .sweep_done         (sweep_done),
    .scan_en            (1'b0)
  );

  dsl_config u_config (
    .clk            (clk),
    .core_reset     (core_reset),
    .config_take    (config_take),
    .config_select  (config_select),
    .config_data    (config_data),
    .config_strobe  (config_strobe),
    .config_applied (config_applied),
    .queue_valid    (queue_valid),
    .sequencer_busy (1'b0),
    .outstanding    (1'b0),
    .counting       (1'b0),
    .enable         (enable),
    .tile_mask      (tile_mask),
    .lattice        (lattice),
    .credit_limit   (credit_limit),
    .lattice_load   (lattice_load),
    .busy_q         (busy_q),
    .sweep_done     (sweep_done),
    .scan_en        (1'b0)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
  int errors = 0;
  int trials = 0;
  int late_pairs = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(0.1);
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(0.1);
  endtask

  // one configuration write as the AHB-Lite slave launches it; returns the
  // answer, or fails on a hang
  task automatic config_write(logic [31:0] data, output bit ok, input string what);
    int waits;
    waits = 0;
    while (link_settling || compute_in_reset || !copy_valid) begin
      fabric_step();
      if (++waits > WAIT_LIMIT) begin
        fail($sformatf("%s: the crossing never settled", what));
        return;
      end
    end
    write_select = SELECT_LATTICE;
    write_data   = data;
    write_strobe = 4'hF;
    write_start  = 1'b1;
    fabric_step();
    write_start  = 1'b0;
    waits = 0;
    while (!write_done) begin
      fabric_step();
      if (++waits > WAIT_LIMIT) begin
        fail($sformatf("%s: no answer", what));
        return;
      end
    end
    ok = write_ok;
    fabric_step();
  endtask

  task automatic both_resets();
    fabric_rst_n = 1'b0;
    core_reset   = 1'b1;
    repeat (6) fabric_step();
    fabric_rst_n = 1'b1;
    repeat (30) clk_step();
    core_reset = 1'b0;
    repeat (10) fabric_step();
  endtask

  // a take that lands while the fabric reset runs or the crossing settles
  bit watch = 1'b0;
  int takes_in_reset = 0;

  always @(posedge clk) begin
    if (watch && config_take) takes_in_reset++;
  end

  task automatic trial(int write_latency, int reset_latency, int phase);
    bit    ok;
    string name;
    name = $sformatf("write sync %0d, link reset sync %0d, phase %0d", write_latency, reset_latency, phase);
    u_cdc.u_sync_write.latency        = write_latency;
    u_cdc.u_sync_fabric_reset.latency = reset_latency;
    both_resets();
    if (lattice !== LATTICE_RESET) fail($sformatf("%s: LATTICE %h after both resets", name, lattice));

    // the last of an odd number of writes, rejected while a command waits
    queue_valid = 1'b1;
    repeat (4) clk_step();
    config_write(REJECTED_VALUE, ok, {name, ": rejected write"});
    if (ok) fail($sformatf("%s: the write while busy was answered OKAY", name));
    if (lattice !== LATTICE_RESET) fail($sformatf("%s: LATTICE %h after the rejected write", name, lattice));
    queue_valid = 1'b0;
    repeat (20) fabric_step();

    // fabric_rst_n alone for 4 cycles; LATTICE must keep its value
    // (Nassa-DSL Interface Specification, section 8.2)
    repeat (phase) clk_step();
    fabric_step();
    watch = 1'b1;
    fabric_rst_n = 1'b0;
    repeat (4) fabric_step();
    fabric_rst_n = 1'b1;
    while (link_settling) fabric_step();
    repeat (10) clk_step();
    watch = 1'b0;
    if (lattice !== LATTICE_RESET)
      fail($sformatf("%s: the fabric reset changed LATTICE to %h", name, lattice));

    // the crossing still works
    config_write(LATER_VALUE, ok, {name, ": write after the reset"});
    if (!ok) fail($sformatf("%s: the write after the fabric reset was answered ERROR", name));
    if (lattice !== LATER_VALUE)
      fail($sformatf("%s: LATTICE %h after the write of %h", name, lattice, LATER_VALUE));
    trials++;
  endtask

  // every pair of latencies of the write toggle's and the link reset's
  // synchronizers, each at nine phases of fabric_clk against clk
  initial begin
    for (int w = 2; w <= 3; w++)
      for (int r = 2; r <= 3; r++)
        for (int p = 0; p < PHASES; p++) begin
          trial(w, r, p);
          if (r > w) late_pairs++;
        end
    if (takes_in_reset != 0)
      fail($sformatf("%0d configuration takes while the fabric reset ran or the crossing settled", takes_in_reset));
    if (trials != 4 * PHASES || late_pairs != PHASES)
      fail($sformatf("%0d trials run, %0d with the link reset late, against %0d and %0d",
                     trials, late_pairs, 4 * PHASES, PHASES));
    $display("FIGURE trials %0d late_reset_trials %0d", trials, late_pairs);
    if (errors == 0) $display("CDC ORDER PASS");
    else $display("CDC ORDER FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(200000.0);
    $display("CDC ORDER FAIL: time-out");
    $finish;
  end

endmodule
