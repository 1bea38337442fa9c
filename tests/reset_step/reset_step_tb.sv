// =============================================================================
// reset_step_tb.sv : resets stepped through the clock crossings
// =============================================================================

`timescale 1ns/1ps
`include "state_redraw.svh"

module reset_step_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  N             = 12;
  localparam real CLK_NS        = 0.889;
  localparam real CLK_LOW_NS    = 0.445;
  localparam real FABRIC_NS     = 2.0;
  localparam real SKEW          = 0.1;
  localparam real RESET_SKEW    = 0.05;
  localparam real GUARD         = 0.03;

  // minimum reset lengths
  localparam int  RST_CLK_CYCLES    = 16;
  localparam int  RST_FABRIC_CYCLES = 4;

  // limits of the interface specification at the nominal clocks and 12 tiles:
  // writes are rejected from ENTER after rst_n falls until LEAVE after it rises
  localparam int  FLUSH_CYCLES      = 16;
  localparam int  ENTER_CLK         = 5;
  localparam int  ENTER_FABRIC      = 2;
  localparam int  LEAVE_CLK         = 27;
  localparam int  LEAVE_FABRIC      = 1;
  localparam int  ANSWER_WAITS      = 10;
  localparam int  SETTLE_WAITS      = 3;
  localparam int  COPY_WAITS        = 8;
  localparam int  HANG_LIMIT        = 64;

  localparam int  MARGIN_CLK        = 4;
  localparam int  MARGIN_FABRIC     = 3;
  localparam int  SETUP_END         = 110;
  localparam int  ANCHOR_EDGE       = SETUP_END + 5;
  localparam int  POLL_LIMIT        = 40;
  localparam real RUN_LIMIT_NS      = 2000.0;

  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] CONTROL_ADDR    = 12'h004;
  localparam logic [11:0] LATTICE_ADDR    = 12'h008;
  localparam logic [11:0] CREDIT_ADDR     = 12'h00C;
  localparam logic [11:0] STATUS_ADDR     = 12'h010;
  localparam logic [11:0] ISSUED_ADDR     = 12'h014;
  localparam logic [11:0] COMPLETED_ADDR  = 12'h018;
  localparam logic [11:0] SATURATED_ADDR  = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h020;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h024;

  localparam logic [31:0] ID_VALUE        = 32'h4E44_5333;
  localparam logic [31:0] CONTROL_RESET   = 32'hFFFF_0001;
  localparam logic [31:0] LATTICE_RESET   = 32'h0707_0707;
  localparam logic [31:0] CREDIT_RESET    = 32'h0000_0003;

  typedef enum int {NONE, COMPUTE, FABRIC, BOTH} kind_e;
  typedef enum int {WRITE_WINDOW, COPY_WINDOW} window_e;
  typedef enum int {TOGETHER, COMPUTE_FIRST, FABRIC_FIRST} pattern_e;
  typedef enum int {OKAY, ERROR, CUT, HELD, HANG} answer_e;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic               clk          = 1'b0;
  logic               fabric_clk   = 1'b0;
  logic               rst_n        = 1'b1;
  logic               fabric_rst_n = 1'b1;

  logic [11:0]        ahb_addr       = '0;
  logic [1:0]         ahb_trans      = '0;
  logic [2:0]         ahb_size       = 3'd2;
  logic [2:0]         ahb_burst      = '0;
  logic [3:0]         ahb_prot       = 4'b0011;
  logic [31:0]        ahb_wdata      = '0;
  logic               ahb_sel        = 1'b0;
  logic               ahb_write      = 1'b0;
  logic               ahb_mastlock   = 1'b0;
  logic               ahb_ready;
  logic               cmd_valid      = 1'b0;
  logic [65:0]        cmd_data       = '0;
  logic [1:0]         site_req_ready = 2'b00;
  logic [N-1:0]       site_in_valid  = '0;
  logic [128*N-1:0]   site_in_data   = '0;
  logic [N-1:0]       site_out_ready = '1;
  logic               scan_en        = 1'b0;
  logic [2*N+1:0]     scan_in        = '0;

  logic               ahb_readyout;
  logic [31:0]        ahb_rdata;
  logic               ahb_resp;
  logic               irq;
  logic               cmd_ready;
  logic [1:0]         site_req_valid;
  logic [5:0]         site_req_tile;
  logic [47:0]        site_req_site;
  logic               site_flush;
  logic [N-1:0]       site_in_ready;
  logic [N-1:0]       site_out_valid;
  logic [64*N-1:0]    site_out_data;
  logic [2*N+1:0]     scan_out;

  // A single master and slave: HREADY is the slave's own HREADYOUT during its
  // data phase and 1 otherwise.
  bit in_data_phase = 1'b0;

  assign ahb_ready = in_data_phase ? ahb_readyout : 1'b1;

  nassa_dsl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_burst      (ahb_burst),
    .ahb_prot       (ahb_prot),
    .ahb_mastlock   (ahb_mastlock),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_resp       (ahb_resp),
    .irq            (irq),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .site_req_valid (site_req_valid),
    .site_req_ready (site_req_ready),
    .site_req_tile  (site_req_tile),
    .site_req_site  (site_req_site),
    .site_flush     (site_flush),
    .site_in_valid  (site_in_valid),
    .site_in_data   (site_in_data),
    .site_in_ready  (site_in_ready),
    .site_out_valid (site_out_valid),
    .site_out_data  (site_out_data),
    .site_out_ready (site_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Both clocks stop between runs and restart from the same phases, so every
  // run of a sweep meets the same edges and its window is the reference's.
  int  epoch        = 0;
  real run_origin   = 0.0;
  real fabric_phase = 0.7;

  task automatic clk_loop(int mine);
    #(CLK_LOW_NS);
    while (mine == epoch) begin
      clk = 1'b1;
      #(CLK_NS - CLK_LOW_NS);
      clk = 1'b0;
      #(CLK_LOW_NS);
    end
  endtask

  task automatic fabric_loop(int mine);
    #(fabric_phase);
    while (mine == epoch) begin
      fabric_clk = 1'b1;
      #(FABRIC_NS / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_NS / 2.0);
    end
  endtask

  task automatic clocks_stop();
    epoch++;
    #(2.0 * FABRIC_NS);
  endtask

  task automatic clocks_start();
    run_origin = $realtime;
    fork
      clk_loop(epoch);
      fabric_loop(epoch);
    join_none
  endtask

  function automatic real clk_edge(int n);
    return run_origin + CLK_LOW_NS + n * CLK_NS;
  endfunction

  function automatic real fabric_edge(int n);
    return run_origin + fabric_phase + n * FABRIC_NS;
  endfunction

  // index of the first edge at or after t
  function automatic int clk_index(real t);
    return $rtoi($ceil((t - run_origin - CLK_LOW_NS) / CLK_NS - 1.0e-6));
  endfunction

  function automatic int fabric_index(real t);
    return $rtoi($ceil((t - run_origin - fabric_phase) / FABRIC_NS - 1.0e-6));
  endfunction

  function automatic bit near_clk(real t);
    real since = t - clk_edge(clk_index(t) - 1);
    return since < GUARD || CLK_NS - since < GUARD;
  endfunction

  function automatic bit near_fabric(real t);
    real since = t - fabric_edge(fabric_index(t) - 1);
    return since < GUARD || FABRIC_NS - since < GUARD;
  endfunction

  function automatic bit same_time(real a, real b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(SKEW);
  endtask

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // ===========================================================================
  // Checking
  // ===========================================================================

  string run_name;
  int    run_failures   = 0;
  int    total_failures = 0;
  int    failed_runs    = 0;

  task automatic fail(string message);
    run_failures++;
    total_failures++;
    if (total_failures <= 80) $display("FAIL %s: %s", run_name, message);
  endtask

  int unsigned random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [31:0] new_lattice(logic [31:0] avoid_a, logic [31:0] avoid_b);
    logic [31:0] value;
    do value = next_random(); while (value == LATTICE_RESET || value == avoid_a || value == avoid_b);
    return value;
  endfunction

  function automatic logic [31:0] new_credit();
    return 32'(1 + next_random() % 4);
  endfunction

  // ===========================================================================
  // AHB-Lite monitor
  // ===========================================================================

  // Outputs are taken at the edge, before the design's registers move.
  logic        sample_ready = 1'b1;
  logic        sample_resp  = 1'b0;
  logic [31:0] sample_rdata = '0;
  bit          sample_reset = 1'b0;
  bit          reset_held   = 1'b0;
  bit          bus_armed    = 1'b0;
  bit          error_first  = 1'b0;

  always @(posedge fabric_clk) begin
    sample_ready = ahb_readyout;
    sample_resp  = ahb_resp;
    sample_rdata = ahb_rdata;
    reset_held   = sample_reset && !fabric_rst_n;
    sample_reset = !fabric_rst_n;
    if (sample_reset) begin
      bus_armed   = 1'b1;
      error_first = 1'b0;
      if (reset_held && (sample_ready !== 1'b1 || sample_resp !== 1'b0))
        fail($sformatf("HREADYOUT %b HRESP %b in the fabric reset", sample_ready, sample_resp));
    end else if (bus_armed) begin
      if (!in_data_phase && (sample_ready !== 1'b1 || sample_resp !== 1'b0))
        fail($sformatf("HREADYOUT %b HRESP %b outside a data phase", sample_ready, sample_resp));
      if (in_data_phase) begin
        if (error_first && !(sample_ready === 1'b1 && sample_resp === 1'b1))
          fail("ERROR response not completed in its second cycle");
        if (!error_first && sample_ready === 1'b1 && sample_resp === 1'b1)
          fail("one-cycle ERROR response");
        error_first = sample_ready === 1'b0 && sample_resp === 1'b1;
      end
    end
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  typedef struct {
    answer_e     answer;
    logic [31:0] data;
    real         address_edge;
    real         answer_edge;
    int          waits;
  } result_t;

  int unsigned write_waits_max = 0;

  task automatic drive_idle();
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
  endtask

  // One transfer, its address phase in the current cycle. A master held in
  // the fabric reset does not start, and the reset ends its transfer.
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] data, output result_t result);
    result = '{HELD, 32'd0, 0.0, 0.0, 0};
    if (!fabric_rst_n) return;
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr  = address;
    ahb_size  = 3'd2;
    fabric_step();
    result.address_edge = $realtime - SKEW;
    drive_idle();
    if (sample_reset) begin
      result.answer = CUT;
      return;
    end
    ahb_wdata     = data;
    in_data_phase = 1'b1;
    error_first   = 1'b0;
    forever begin
      fabric_step();
      if (sample_reset) begin
        in_data_phase = 1'b0;
        result.answer = CUT;
        return;
      end
      if (sample_ready) begin
        in_data_phase      = 1'b0;
        result.answer      = sample_resp ? ERROR : OKAY;
        result.data        = sample_rdata;
        result.answer_edge = $realtime - SKEW;
        if (!write && result.waits > COPY_WAITS)
          fail($sformatf("read of %h answered after %0d wait states", address, result.waits));
        return;
      end
      result.waits++;
      if (result.waits > HANG_LIMIT) begin
        in_data_phase = 1'b0;
        result.answer = HANG;
        fail($sformatf("%s of %h not answered within %0d cycles", write ? "write" : "read", address, HANG_LIMIT));
        return;
      end
    end
  endtask

  // An ERROR answer's first cycle counts as a wait state.
  function automatic bit waits_within(result_t result, int limit);
    return result.waits <= limit + (result.answer == ERROR ? 1 : 0);
  endfunction

  task automatic write_expect(logic [11:0] address, logic [31:0] data, answer_e expected, string what,
                              output result_t result, input int limit = ANSWER_WAITS);
    ahb_access(1'b1, address, data, result);
    if (result.answer != expected)
      fail($sformatf("%s: write of %h to %h answered %s, expected %s", what, data, address,
                     result.answer.name(), expected.name()));
    else if (!waits_within(result, limit))
      fail($sformatf("%s: write answered %s after %0d wait states", what, result.answer.name(), result.waits));
    if (result.answer == OKAY && result.waits > write_waits_max) write_waits_max = result.waits;
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what,
                             output result_t result);
    ahb_access(1'b0, address, 32'd0, result);
    if (result.answer != OKAY)
      fail($sformatf("%s: read of %h answered %s", what, address, result.answer.name()));
    else if ((result.data & mask) !== (expected & mask))
      fail($sformatf("%s: %h reads %h, expected %h", what, address, result.data, expected));
  endtask

  // ===========================================================================
  // Probes
  // ===========================================================================

  // Configuration takes in the clk domain, toggles of the status copy and
  // site_flush, each with its time.
  real         applied_time   [$];
  logic [1:0]  applied_select [$];
  logic [31:0] applied_data   [$];
  real         request_toggle [$];
  real         flush_fall     = -1.0;
  bit          compute_armed  = 1'b0;

  always @(posedge clk) begin
    if (dut.config_applied === 1'b1) begin
      applied_time.push_back($realtime);
      applied_select.push_back(dut.config_select);
      applied_data.push_back(dut.config_data);
    end
    if (compute_armed && site_flush === 1'b1 && cmd_ready !== 1'b0) fail("cmd_ready set in the flush");
  end

  always @(dut.u_cdc.status_request) request_toggle.push_back($realtime);
  always @(negedge site_flush) flush_fall = $realtime;

  // the fabric domain's view of the compute reset
  real in_reset_rise = -1.0;
  real in_reset_fall = -1.0;

  always @(posedge dut.compute_in_reset) in_reset_rise = $realtime;
  always @(negedge dut.compute_in_reset) in_reset_fall = $realtime;

  function automatic void clear_probes();
    applied_time.delete();
    applied_select.delete();
    applied_data.delete();
    request_toggle.delete();
  endfunction

  // first toggle of the status request at or after t
  function automatic real toggle_after(real t);
    foreach (request_toggle[i]) if (request_toggle[i] >= t) return request_toggle[i];
    return -1.0;
  endfunction

  function automatic real toggle_before(real t);
    real last = -1.0;
    foreach (request_toggle[i]) if (request_toggle[i] < t) last = request_toggle[i];
    return last;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  real rst_fall;
  real rst_rise;
  bit  flush_at_rise;
  real fabric_fall;
  real fabric_rise;
  bit  compute_ended;
  bit  fabric_ended;

  function automatic real rst_ns();
    return RST_CLK_CYCLES * CLK_NS > RST_FABRIC_CYCLES * FABRIC_NS ?
           RST_CLK_CYCLES * CLK_NS : RST_FABRIC_CYCLES * FABRIC_NS;
  endfunction

  // rst_n falls at t, or a little later so that no edge meets either end
  task automatic compute_pulse(real t);
    while (near_clk(t) || near_clk(t + rst_ns()) || near_fabric(t + rst_ns())) t += 0.1;
    wait_until(t);
    rst_n         = 1'b0;
    rst_fall      = $realtime;
    in_reset_rise = -1.0;
    #(rst_ns());
    rst_n         = 1'b1;
    rst_rise      = $realtime;
    flush_at_rise = site_flush === 1'b1;
    flush_fall    = -1.0;
    in_reset_fall = -1.0;
    compute_ended = 1'b1;
  endtask

  // fabric_rst_n falls at t and is sampled low at exactly four edges
  task automatic fabric_pulse(real t);
    while (near_fabric(t)) t += 0.1;
    wait_until(t);
    fabric_rst_n = 1'b0;
    fabric_fall  = $realtime;
    repeat (RST_FABRIC_CYCLES) @(posedge fabric_clk);
    #(RESET_SKEW);
    fabric_rst_n = 1'b1;
    fabric_rise  = $realtime;
    fabric_ended = 1'b1;
  endtask

  task automatic both_pulse(real t);
    while (near_clk(t) || near_fabric(t) || near_clk(t + rst_ns()) || near_fabric(t + rst_ns())) t += 0.1;
    fork
      compute_pulse(t);
      fabric_pulse(t);
    join
  endtask

  // site_flush must be 1 as rst_n rises and stay 1 for its minimum
  task automatic check_flush(string what);
    if (!flush_at_rise) fail($sformatf("site_flush not raised by the %s", what));
    if (flush_fall < rst_rise + FLUSH_CYCLES * CLK_NS)
      fail($sformatf("site_flush fell %0.3f ns after the %s", flush_fall - rst_rise, what));
  endtask

  // ===========================================================================
  // Run state
  // ===========================================================================

  logic [31:0] lattice_first;
  logic [31:0] lattice_cut;
  logic [31:0] lattice_last;
  logic [31:0] credit_written;
  int          seed           = 1;
  int          runs           = 0;
  int          reset_runs     = 0;
  int          first_cycle    = 0;
  int          cut_applied    = 0;
  int          outcome_count [answer_e];
  int unsigned copy_waits_max = 0;
  real         reject_ns_max  = 0.0;
  real         accept_ns_max  = 0.0;
  real         enter_ns_max   = 0.0;
  real         leave_ns_max   = 0.0;

  // reference of the sweep: window bounds and the status toggle before it
  real ref_anchor;
  real ref_end;
  real ref_setup_toggle;
  int  ref_clk_span;
  int  ref_fabric_span;

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic bit in_set(logic [31:0] value, logic [31:0] allowed [$]);
    foreach (allowed[i]) if (value === allowed[i]) return 1'b1;
    return 1'b0;
  endfunction

  // ===========================================================================
  // Release and register checks
  // ===========================================================================

  function automatic real leave_min();
    return rst_rise + LEAVE_CLK * CLK_NS + LEAVE_FABRIC * FABRIC_NS;
  endfunction

  function automatic real leave_max();
    return rst_rise + (LEAVE_CLK + 1) * CLK_NS + (LEAVE_FABRIC + 1) * FABRIC_NS;
  endfunction

  // Writes whose address phase ends before the earliest end of the rejection
  // must be answered ERROR, and writes after its latest end must be taken.
  // Every other run polls with CONTROL's reset value, which leaves CREDIT at
  // its reset value for the power-on check.
  task automatic await_release(result_t first, string what);
    result_t result;
    int      polls;
    if (first.address_edge < leave_min() && first.answer != ERROR)
      fail($sformatf("write %0.3f ns after the %s answered %s", first.address_edge - rst_rise, what,
                     first.answer.name()));
    for (polls = 0; polls < POLL_LIMIT; polls++) begin
      credit_written = new_credit();
      if (runs % 2) ahb_access(1'b1, CONTROL_ADDR, CONTROL_RESET, result);
      else ahb_access(1'b1, CREDIT_ADDR, credit_written, result);
      if (result.answer != OKAY && result.answer != ERROR)
        fail($sformatf("write after the %s answered %s", what, result.answer.name()));
      if (result.answer == ERROR && result.address_edge >= leave_max())
        fail($sformatf("write %0.3f ns after the %s rejected", result.address_edge - rst_rise, what));
      if (result.answer == OKAY && result.address_edge < leave_min())
        fail($sformatf("write %0.3f ns after the %s taken", result.address_edge - rst_rise, what));
      if (result.answer == ERROR && result.address_edge - rst_rise > reject_ns_max)
        reject_ns_max = result.address_edge - rst_rise;
      if (result.answer == OKAY) break;
    end
    if (polls == POLL_LIMIT) fail($sformatf("configuration writes not taken after the %s", what));
    else if (result.address_edge - rst_rise > accept_ns_max) accept_ns_max = result.address_edge - rst_rise;
    if (!waits_within(result, ANSWER_WAITS)) fail($sformatf("write after the %s waited %0d cycles", what, result.waits));
    if (in_reset_fall <= leave_min() || in_reset_fall > leave_max())
      fail($sformatf("fabric domain left the compute reset %0.3f ns after the %s", in_reset_fall - rst_rise, what));
    check_flush(what);
  endtask

  // A read of LATTICE must give an allowed value, equal to the register
  task automatic check_lattice(result_t result, logic [31:0] allowed [$], string what);
    if (result.answer != OKAY)
      fail($sformatf("read of LATTICE %s answered %s", what, result.answer.name()));
    else if (!in_set(result.data, allowed))
      fail($sformatf("LATTICE reads %h %s, allowed %p", result.data, what, allowed));
    else if (result.data !== dut.lattice)
      fail($sformatf("LATTICE copy %h differs from the register %h %s", result.data, dut.lattice, what));
  endtask

  // ===========================================================================
  // Power-on from a random state
  // ===========================================================================

  // The state is redrawn with the clocks stopped, both clocks start, and the
  // resets follow in the pattern's order, each at its minimum length. The
  // first access follows the last reset in the next cycle.
  task automatic power_on(pattern_e pattern);
    result_t result;
    result_t first;
    real     end_time;

    clocks_stop();
    drive_idle();
    in_data_phase = 1'b0;
    bus_armed     = 1'b0;
    compute_armed = 1'b0;
    cmd_valid     = 1'b0;
    rst_n         = 1'b1;
    fabric_rst_n  = 1'b1;
    `STATE_REDRAW(seed * 100000 + runs);
    clocks_start();

    wait_until(fabric_edge(2) + SKEW);
    clear_probes();
    compute_ended = 1'b0;
    fabric_ended  = 1'b0;
    case (pattern)
      TOGETHER: begin
        both_pulse($realtime);
      end
      COMPUTE_FIRST: begin
        compute_pulse($realtime);
        fabric_pulse($realtime + FABRIC_NS);
      end
      default: begin
        fabric_pulse($realtime);
        compute_pulse($realtime + 0.3);
      end
    endcase
    end_time      = $realtime;
    compute_armed = 1'b1;

    write_expect(CREDIT_ADDR, new_credit(), ERROR, "first access after power-on", first);
    if (!same_time(first.address_edge, fabric_edge(fabric_index(end_time))))
      fail("first access after power-on not in the first cycle");
    read_expect(LATTICE_ADDR, LATTICE_RESET, '1, "power-on", result);
    await_release(first, "power-on reset");

    // every register once the compute logic has left its reset
    read_expect(ID_ADDR, ID_VALUE, '1, "power-on", result);
    read_expect(CONTROL_ADDR, CONTROL_RESET, '1, "power-on", result);
    read_expect(LATTICE_ADDR, LATTICE_RESET, '1, "power-on", result);
    read_expect(CREDIT_ADDR, runs % 2 ? CREDIT_RESET : credit_written, '1, "power-on", result);
    read_expect(STATUS_ADDR, 32'd0, '1, "power-on", result);
    read_expect(ISSUED_ADDR, 32'd0, '1, "power-on", result);
    read_expect(COMPLETED_ADDR, 32'd0, '1, "power-on", result);
    read_expect(SATURATED_ADDR, 32'd0, '1, "power-on", result);
    read_expect(IRQ_ENABLE_ADDR, 32'd0, '1, "power-on", result);
    read_expect(IRQ_STATUS_ADDR, 32'd0, '1, "power-on", result);
    if (irq !== 1'b0) fail("irq set after power-on");
  endtask

  // ===========================================================================
  // One run
  // ===========================================================================

  task automatic run_one(window_e window, bit busy, kind_e kind, pattern_e pattern, int offset);
    result_t     result;
    result_t     cut;
    result_t     first;
    result_t     first_read;
    logic [31:0] allowed [$];
    real         anchor;
    real         reset_at;
    real         reset_end;
    real         setup_toggle;
    bit          busy_after;
    bit          applied;
    real         applied_at;

    run_name     = $sformatf("%s %s %s %s%0d", window == WRITE_WINDOW ? "write" : "copy", busy ? "busy" : "idle",
                             kind.name(), offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    run_failures = 0;
    cut          = '{HELD, 32'd0, 0.0, 0.0, 0};
    first        = '{HELD, 32'd0, 0.0, 0.0, 0};
    first_read   = '{HELD, 32'd0, 0.0, 0.0, 0};
    busy_after   = busy && (kind == NONE || kind == FABRIC);
    power_on(pattern);

    // configuration and load
    lattice_first = new_lattice(32'd0, 32'd0);
    lattice_cut   = new_lattice(lattice_first, 32'd0);
    lattice_last  = new_lattice(lattice_first, lattice_cut);
    fabric_step();
    write_expect(LATTICE_ADDR, lattice_first, OKAY, "setup", result);
    read_expect(LATTICE_ADDR, lattice_first, '1, "setup", result);
    if (busy) begin
      // one site whose request is never taken keeps the engine busy
      @(posedge clk);
      #(SKEW);
      cmd_data  = '0;
      cmd_valid = 1'b1;
      do @(posedge clk); while (cmd_ready !== 1'b1 && $realtime < fabric_edge(SETUP_END));
      #(SKEW);
      cmd_valid = 1'b0;
      repeat (12) fabric_step();
      read_expect(STATUS_ADDR, 32'd1, 32'd1, "busy setup", result);
    end
    if ($realtime > fabric_edge(SETUP_END)) fail("setup overran its slot");
    wait_until(fabric_edge(SETUP_END) + SKEW);

    // Every run of a sweep must reach its window in the reference's state.
    setup_toggle = toggle_before(fabric_edge(SETUP_END)) - run_origin;
    if (kind == NONE) ref_setup_toggle = setup_toggle;
    else if (!same_time(setup_toggle, ref_setup_toggle)) fail("run left the reference's timing before its window");

    if (window == WRITE_WINDOW) begin
      anchor = fabric_edge(ANCHOR_EDGE);
    end else if (kind == NONE) begin
      wait_until(fabric_edge(ANCHOR_EDGE + 8));
      anchor = toggle_after(fabric_edge(ANCHOR_EDGE));
    end else begin
      anchor = run_origin + ref_anchor;
    end

    // offset k: the stepped reset is first sampled at edge k of its clock,
    // counted from the first edge at or after the anchor
    if (kind == FABRIC) reset_at = fabric_edge(fabric_index(anchor) + offset - 1) + RESET_SKEW;
    else reset_at = clk_edge(clk_index(anchor) + offset) - CLK_NS / 2.0;

    compute_ended = 1'b0;
    fabric_ended  = 1'b0;
    fork
      case (kind)
        COMPUTE: compute_pulse(reset_at);
        FABRIC:  fabric_pulse(reset_at);
        BOTH:    both_pulse(reset_at);
        default: ;
      endcase
      begin
        if (window == WRITE_WINDOW) begin
          wait_until(fabric_edge(ANCHOR_EDGE - 1) + SKEW);
          ahb_access(1'b1, LATTICE_ADDR, lattice_cut, cut);
        end
        // the first access after the reset, in its first cycle if the bus is free
        case (kind)
          COMPUTE: begin
            wait (compute_ended);
            reset_end = rst_rise;
          end
          FABRIC, BOTH: begin
            wait (fabric_ended);
            reset_end = fabric_rise;
          end
          default: begin
            if (window == COPY_WINDOW) wait_until(fabric_edge(fabric_index(anchor) + 8) + SKEW);
            reset_end = $realtime;
          end
        endcase
        // a write first in the write window, a read of a copy first in the copy window
        if (window == COPY_WINDOW) ahb_access(1'b0, LATTICE_ADDR, 32'd0, first_read);
        write_expect(CREDIT_ADDR, new_credit(), (kind == COMPUTE || kind == BOTH || busy_after) ? ERROR : OKAY,
                     "first write after the reset", first, ANSWER_WAITS + SETTLE_WAITS);
        if (window == WRITE_WINDOW) ahb_access(1'b0, LATTICE_ADDR, 32'd0, first_read);
        if (kind != NONE) begin
          reset_runs++;
          if (same_time(window == COPY_WINDOW ? first_read.address_edge : first.address_edge,
                        fabric_edge(fabric_index(reset_end)))) first_cycle++;
          else if (cut.answer_edge < reset_end) fail("first access after the reset not in its first cycle");
        end
      end
    join

    if (kind == NONE) begin
      ref_anchor      = anchor - run_origin;
      ref_end         = (window == WRITE_WINDOW ? cut.answer_edge : toggle_after(anchor + CLK_NS / 2.0)) - run_origin;
      ref_clk_span    = clk_index(run_origin + ref_end) - clk_index(anchor);
      ref_fabric_span = fabric_index(run_origin + ref_end) - fabric_index(anchor);
    end else if (window == COPY_WINDOW && offset > 0 && !same_time(toggle_after(anchor - GUARD), anchor)) begin
      fail("status copy not at the reference's anchor");
    end

    // LATTICE values that the outcome allows
    allowed.delete();
    if (kind == COMPUTE || kind == BOTH) allowed.push_back(LATTICE_RESET);
    else if (window == COPY_WINDOW) allowed.push_back(lattice_first);
    else case (cut.answer)
      OKAY:    allowed.push_back(lattice_cut);
      ERROR:   allowed.push_back(lattice_first);
      default: begin
        allowed.push_back(lattice_first);
        if (!busy) allowed.push_back(lattice_cut);
      end
    endcase

    // registers after the reset
    check_lattice(first_read, allowed, "after the reset");
    if (window == COPY_WINDOW && (kind == FABRIC || kind == BOTH)) begin
      if (first_read.waits > copy_waits_max) copy_waits_max = first_read.waits;
      if (first_read.waits > COPY_WAITS)
        fail($sformatf("first copy after the fabric reset took %0d wait states", first_read.waits));
    end
    read_expect(STATUS_ADDR, {31'd0, busy_after}, 32'h7, "after the reset", result);

    // no write lands once configuration writes are taken again
    if (kind == COMPUTE || kind == BOTH) await_release(first, "stepped reset");
    repeat (8) fabric_step();
    ahb_access(1'b0, LATTICE_ADDR, 32'd0, result);
    check_lattice(result, allowed, "once writes are taken again");

    // a whole write and its copy after the reset
    write_expect(LATTICE_ADDR, lattice_last, busy_after ? ERROR : OKAY, "last write", result);
    ahb_access(1'b0, LATTICE_ADDR, 32'd0, result);
    if (result.answer != OKAY || !(busy_after ? in_set(result.data, allowed) : result.data === lattice_last))
      fail($sformatf("LATTICE reads %h after the last write", result.data));

    // the cut write against the configuration takes of the whole run
    applied    = 1'b0;
    applied_at = 0.0;
    foreach (applied_time[i]) begin
      if (applied_select[i] == 2'd2 && applied_data[i] == lattice_cut) begin
        applied    = 1'b1;
        applied_at = applied_time[i];
      end
      if (applied_select[i] == 2'd2 && !(applied_data[i] inside {lattice_first, lattice_cut, lattice_last}))
        fail($sformatf("LATTICE took %h, which no write carried", applied_data[i]));
    end
    if (window == WRITE_WINDOW) begin
      outcome_count[cut.answer]++;
      if (cut.answer == CUT && applied) cut_applied++;
      if ((cut.answer == CUT || cut.answer == HELD) && !(kind == FABRIC || kind == BOTH))
        fail($sformatf("write %s without a fabric reset", cut.answer.name()));
      if (cut.answer == OKAY && (!applied || applied_at > cut.answer_edge))
        fail("write answered OKAY was not applied");
      if (cut.answer == ERROR && applied && (kind == NONE || kind == FABRIC))
        fail("write answered ERROR was applied");
      if (busy && applied) fail("write applied while busy");
      if (kind == NONE && cut.answer != (busy ? ERROR : OKAY))
        fail($sformatf("write without a reset answered %s", cut.answer.name()));
      if (kind != NONE && applied && applied_at > (kind == FABRIC ? fabric_rise : rst_rise))
        fail($sformatf("cut write applied %0.3f ns after the reset ended",
                       applied_at - (kind == FABRIC ? fabric_rise : rst_rise)));
      if ((cut.answer == OKAY || kind == NONE) && !waits_within(cut, ANSWER_WAITS))
        fail($sformatf("write answered %s after %0d wait states", cut.answer.name(), cut.waits));
      if (cut.answer == OKAY && cut.waits > write_waits_max) write_waits_max = cut.waits;
      // a write still waiting when the fabric domain sees the compute reset
      if ((kind == COMPUTE || kind == BOTH) && (cut.answer == OKAY || cut.answer == ERROR) &&
          cut.address_edge < in_reset_rise && cut.answer_edge > in_reset_rise + FABRIC_NS + GUARD &&
          (cut.answer != ERROR || cut.answer_edge > in_reset_rise + 3.0 * FABRIC_NS + GUARD))
        fail($sformatf("waiting write answered %s %0.3f ns after the compute reset was seen",
                       cut.answer.name(), cut.answer_edge - in_reset_rise));
    end

    // the fabric domain sees the compute reset within its limit
    if (kind == COMPUTE || kind == BOTH) begin
      if (in_reset_rise <= rst_fall + (ENTER_CLK - 1) * CLK_NS + (ENTER_FABRIC - 1) * FABRIC_NS ||
          in_reset_rise > rst_fall + ENTER_CLK * CLK_NS + ENTER_FABRIC * FABRIC_NS)
        fail($sformatf("fabric domain saw the compute reset %0.3f ns after rst_n fell", in_reset_rise - rst_fall));
      if (in_reset_rise - rst_fall > enter_ns_max) enter_ns_max = in_reset_rise - rst_fall;
      if (in_reset_fall - rst_rise > leave_ns_max) leave_ns_max = in_reset_fall - rst_rise;
    end

    runs++;
    if (run_failures != 0) failed_runs++;
    $display("run %3d  %s  reset at %7.3f ns  cut write %s  first access %s  LATTICE %h  %s",
             runs, pad(run_name, 22), kind == NONE ? 0.0 : reset_at - anchor,
             pad(window == WRITE_WINDOW ? cut.answer.name() : "-", 5), pad(first.answer.name(), 5),
             result.data, run_failures == 0 ? "ok" : "FAILED");
  endtask

  // ===========================================================================
  // Sweeps
  // ===========================================================================

  // A sweep takes one window, load and reset kind through every cycle of its
  // window, a few cycles either side, after a reference run without a reset.
  task automatic sweep(window_e window, bit busy, kind_e kind, pattern_e pattern);
    int first;
    int last;
    run_one(window, busy, NONE, pattern, 0);
    if (kind == FABRIC) begin
      first = -MARGIN_FABRIC;
      last  = ref_fabric_span + MARGIN_FABRIC;
    end else begin
      first = -MARGIN_CLK;
      last  = ref_clk_span + MARGIN_CLK;
    end
    $display("sweep %s %s %s: power-on %s, window %0.3f to %0.3f ns, %0d clk and %0d fabric cycles, offsets %0d to %0d",
             window == WRITE_WINDOW ? "write" : "copy", busy ? "busy" : "idle", kind.name(), pattern.name(),
             ref_anchor, ref_end, ref_clk_span, ref_fabric_span, first, last);
    for (int offset = first; offset <= last; offset++) run_one(window, busy, kind, pattern, offset);
  endtask

  // A run that stalls ends the whole bench as failed.
  initial begin
    forever begin
      #(RUN_LIMIT_NS / 4.0);
      if ($realtime - run_origin > RUN_LIMIT_NS) begin
        $display("FAIL %s: run not finished within %0.0f ns", run_name, RUN_LIMIT_NS);
        $display("RESET STEP FAIL: stalled in run %0d", runs + 1);
        $finish;
      end
    end
  end

  // +seed=N sets the fabric clock phase and the random states, and +sweep=N
  // runs sweep N alone.
  initial begin
    automatic int sweeps = 0;
    automatic int only   = -1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep=%d", only));
    random_state = 32'h9E37_79B9 * (seed + 1);
    fabric_phase = 0.05 + real'((seed * 613) % 1900) / 1000.0;
    $display("seed %0d, fabric clock phase %0.3f ns", seed, fabric_phase);

    for (int window = WRITE_WINDOW; window <= COPY_WINDOW; window++)
      for (int busy = 0; busy <= 1; busy++)
        for (int kind = COMPUTE; kind <= BOTH; kind++) begin
          // each kind meets every power-on order over the four blocks
          if (only < 0 || only == sweeps)
            sweep(window_e'(window), busy[0], kind_e'(kind), pattern_e'((sweeps / 3 + sweeps) % 3));
          sweeps++;
        end

    $display("FIGURE runs %0d", runs);
    $display("FIGURE first_cycle_accesses %0d of %0d", first_cycle, reset_runs);
    $display("FIGURE write_waits_max %0d", write_waits_max);
    $display("FIGURE copy_waits_max %0d", copy_waits_max);
    $display("FIGURE last_reject_after_rise_ns %0.3f", reject_ns_max);
    $display("FIGURE last_accept_after_rise_ns %0.3f", accept_ns_max);
    $display("FIGURE compute_reset_seen_after_fall_ns %0.3f", enter_ns_max);
    $display("FIGURE compute_reset_left_after_rise_ns %0.3f", leave_ns_max);
    foreach (outcome_count[answer]) $display("FIGURE cut_write %s %0d", answer.name(), outcome_count[answer]);
    $display("FIGURE cut_write_applied %0d", cut_applied);
    if (total_failures == 0 && runs > 0)
      $display("RESET STEP PASS: %0d runs", runs);
    else
      $display("RESET STEP FAIL: %0d failures in %0d of %0d runs", total_failures, failed_runs, runs);
    $finish;
  end

endmodule
