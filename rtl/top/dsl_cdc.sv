// =============================================================================
// dsl_cdc.sv : configuration and status crossings between the clocks
// =============================================================================

module dsl_cdc (
  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        write_start,
  input  logic [1:0]  write_select,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_pending,
  output logic        write_done,
  output logic        write_ok,
  output logic        link_settling,
  output logic        compute_in_reset,
  output logic        copy_valid,
  output logic        copy_enable,
  output logic [15:0] copy_tile_mask,
  output logic [31:0] copy_lattice,
  output logic [2:0]  copy_credit_limit,
  output logic        copy_busy,
  output logic        copy_queue_full,
  output logic [31:0] copy_issued,
  output logic [31:0] copy_completed,
  output logic [31:0] copy_saturated,
  output logic        sweep_event,
  output logic        sat_event,
  // compute side
  input  logic        clk,
  input  logic        core_reset,
  output logic        config_take_next,
  output logic        config_take,
  output logic [1:0]  config_select,
  output logic [31:0] config_data,
  output logic [3:0]  config_strobe,
  input  logic        config_applied,
  input  logic        enable,
  input  logic [15:0] tile_mask,
  input  logic [31:0] lattice,
  input  logic [2:0]  credit_limit,
  input  logic        busy,
  input  logic        queue_full,
  input  logic [31:0] issued_count,
  input  logic [31:0] completed_count,
  input  logic [31:0] saturated_count,
  input  logic        count_carry,
  input  logic        sweep_done,
  input  logic        saturated_counting,
  input  logic        scan_en
);

  // status bundle layout
  localparam int BUNDLE_BITS = 153;

  // ===========================================================================
  // Resets across the boundary
  // ===========================================================================

  // The fabric half of the crossings stays in reset for three cycles after
  // fabric_rst_n is released, so that a status toggle cleared by the compute
  // half has passed its synchronizer before the fabric half samples it again.
  logic [1:0] settle_count;
  logic       fabric_link_reset;
  logic       fabric_link_reset_clk;
  logic       core_reset_fabric;
  logic       fabric_clear;
  logic       compute_clear;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      settle_count      <= 2'd0;
      fabric_link_reset <= 1'b1;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      fabric_link_reset <= (settle_count != 2'd3);
    end
  end

  lib_sync2 u_sync_core_reset (
    .clk (fabric_clk),
    .d   (core_reset),
    .q   (core_reset_fabric)
  );

  lib_sync2 u_sync_fabric_reset (
    .clk (clk),
    .d   (fabric_link_reset),
    .q   (fabric_link_reset_clk)
  );

  assign fabric_clear  = fabric_link_reset | core_reset_fabric;
  assign compute_clear = core_reset | fabric_link_reset_clk;

  assign link_settling    = fabric_link_reset;
  assign compute_in_reset = core_reset_fabric;

  // ===========================================================================
  // Configuration write, fabric to compute
  // ===========================================================================

  logic        write_toggle;
  logic        write_pending_q;
  logic [1:0]  write_select_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        write_toggle_clk;
  logic        write_seen;
  logic        take_q;
  logic        answer_toggle;
  logic        answer_ok;
  logic        capture_q;
  logic        copy_answer_toggle;
  logic        copy_answer_ok;

  // Request held until answered. The toggle is cleared by the registered
  // clear alone, one fabric_clk cycle after fabric_link_reset rises. A
  // fabric_clk cycle is longer than a clk cycle (Nassa-DSL Design
  // Specification, section 2), so the cleared toggle passes its synchronizer
  // no earlier than the link reset passes its own, and compute_clear blocks
  // the take that the cleared toggle would otherwise start.
  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      write_toggle    <= 1'b0;
      write_pending_q <= 1'b0;
    end else if (!fabric_rst_n) begin
      write_pending_q <= 1'b0;
    end else if (write_start) begin
      write_toggle    <= !write_toggle;
      write_pending_q <= 1'b1;
    end else if (write_done) begin
      write_pending_q <= 1'b0;
    end
  end

  // request data, gated clocks kept by name for the clock tree
  (* keep *) logic write_gated_clk;

  lib_clock_gate u_gate_write (
    .clk         (fabric_clk),
    .enable      (write_start),
    .test_enable (scan_en),
    .clear       (1'b0),
    .gated_clk   (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    write_select_q <= write_select;
    write_data_q   <= write_data;
    write_strobe_q <= write_strobe;
  end

  lib_sync2 u_sync_write (
    .clk (clk),
    .d   (write_toggle),
    .q   (write_toggle_clk)
  );

  // take: one cycle, decided from registered state
  assign config_take_next = (write_toggle_clk != write_seen) & !take_q & !compute_clear;

  always_ff @(posedge clk) begin
    if (compute_clear) begin
      write_seen    <= 1'b0;
      take_q        <= 1'b0;
      answer_toggle <= 1'b0;
      answer_ok     <= 1'b0;
    end else begin
      take_q <= config_take_next;
      if (take_q) begin
        write_seen    <= !write_seen;
        answer_toggle <= !write_seen;
        answer_ok     <= config_applied;
      end
    end
  end

  // the fabric registers are stable while the toggle is in flight
  assign config_take   = take_q;
  assign config_select = write_select_q;
  assign config_data   = write_data_q;
  assign config_strobe = write_strobe_q;

  // A compute reset answers a waiting write with ERROR. Otherwise the write
  // completes on the first status copy that carries its toggle.
  assign write_pending = write_pending_q;
  assign write_done    = write_pending_q
                       & (core_reset_fabric | (capture_q & (copy_answer_toggle == write_toggle)));
  assign write_ok      = !core_reset_fabric & copy_answer_ok;

  // ===========================================================================
  // Status bundle, compute to fabric
  // ===========================================================================

  logic                   status_request;
  logic                   status_ack;
  logic                   status_ack_clk;
  logic                   status_request_fabric;
  logic                   sweep_pending;
  logic                   status_capture;
  logic [BUNDLE_BITS-1:0] bundle;
  logic [BUNDLE_BITS-1:0] bundle_hold;
  logic [BUNDLE_BITS-1:0] bundle_copy;
  logic [BUNDLE_BITS-1:0] bundle_reset;
  logic                   copy_reset;
  logic                   copy_take;

  assign bundle = {answer_ok, answer_toggle, sweep_pending | sweep_done,
                   saturated_count, completed_count, issued_count,
                   queue_full, busy, credit_limit, lattice, tile_mask, enable};

  assign bundle_reset = {1'b0, 1'b0, 1'b0,
                         32'd0, 32'd0, 32'd0,
                         1'b0, 1'b0, 3'd3, 32'h07070707, 16'hFFFF, 1'b1};

  lib_sync2 u_sync_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_clk)
  );

  // The holding register has no reset: it is written before the first
  // request and only when no request is in flight. A capture waits out a
  // counter carry so that every count in the copy is whole.
  assign status_capture = !compute_clear & (status_ack_clk == status_request) & !count_carry;

  always_ff @(posedge clk) begin
    if (compute_clear) begin
      status_request <= 1'b0;
      sweep_pending  <= 1'b0;
    end else if (status_capture) begin
      status_request <= !status_request;
      sweep_pending  <= 1'b0;
    end else if (sweep_done) begin
      sweep_pending <= 1'b1;
    end
  end

  (* keep *) logic bundle_hold_gated_clk;

  lib_clock_gate u_gate_bundle_hold (
    .clk         (clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .clear       (1'b0),
    .gated_clk   (bundle_hold_gated_clk)
  );

  always_ff @(posedge bundle_hold_gated_clk) begin
    bundle_hold <= bundle;
  end

  lib_sync2 u_sync_status_request (
    .clk (fabric_clk),
    .d   (status_request),
    .q   (status_request_fabric)
  );

  // copy, refreshed on every request
  assign copy_reset = !fabric_rst_n | fabric_link_reset;
  assign copy_take  = (status_request_fabric != status_ack) | core_reset_fabric;

  always_ff @(posedge fabric_clk) begin
    if (copy_reset) begin
      status_ack <= 1'b0;
      copy_valid <= 1'b0;
      capture_q  <= 1'b0;
    end else if (core_reset_fabric) begin
      status_ack <= 1'b0;
      copy_valid <= 1'b1;
      capture_q  <= 1'b0;
    end else if (status_request_fabric != status_ack) begin
      status_ack <= status_request_fabric;
      copy_valid <= 1'b1;
      capture_q  <= 1'b1;
    end else begin
      capture_q <= 1'b0;
    end
  end

  (* keep *) logic bundle_copy_gated_clk;

  lib_clock_gate u_gate_bundle_copy (
    .clk         (fabric_clk),
    .enable      (copy_take),
    .test_enable (scan_en),
    .clear       (copy_reset),
    .gated_clk   (bundle_copy_gated_clk)
  );

  always_ff @(posedge bundle_copy_gated_clk) begin
    if (copy_reset || core_reset_fabric) begin
      bundle_copy <= bundle_reset;
    end else begin
      bundle_copy <= bundle_hold;
    end
  end

  assign copy_enable        = bundle_copy[0];
  assign copy_tile_mask     = bundle_copy[16:1];
  assign copy_lattice       = bundle_copy[48:17];
  assign copy_credit_limit  = bundle_copy[51:49];
  assign copy_busy          = bundle_copy[52];
  assign copy_queue_full    = bundle_copy[53];
  assign copy_issued        = bundle_copy[85:54];
  assign copy_completed     = bundle_copy[117:86];
  assign copy_saturated     = bundle_copy[149:118];
  assign copy_answer_toggle = bundle_copy[151];
  assign copy_answer_ok     = bundle_copy[152];
  assign sweep_event        = capture_q & bundle_copy[150];

  // ===========================================================================
  // Saturation event, compute to fabric beside the status bundle
  // ===========================================================================
  // Plain registers with enables, outside the bundle's gated groups. The
  // holding register takes the pending bit at each capture, so the copy that
  // carries it already counts the site; the copy follows the bundle's copy
  // and its reset term.
  logic sat_pending;
  logic sat_hold;
  logic sat_copy;

  always_ff @(posedge clk) begin
    if (compute_clear) begin
      sat_pending <= 1'b0;
    end else if (status_capture) begin
      sat_pending <= saturated_counting;
    end else if (saturated_counting) begin
      sat_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (status_capture) begin
      sat_hold <= sat_pending;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (copy_reset || core_reset_fabric) begin
      sat_copy <= 1'b0;
    end else if (copy_take) begin
      sat_copy <= sat_hold;
    end
  end

  assign sat_event = capture_q & sat_copy;

endmodule
