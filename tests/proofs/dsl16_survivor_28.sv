// =============================================================================
// dsl16_survivor_28.sv : tile_accumulators and derivative mutant 28 behind the sequencer
// =============================================================================

module dsl16_survivor_28 (
  input logic                  clk,
  input logic                  reset,
  input logic                  scan_en,
  input logic                  header_write,
  input logic [2:0]            site_write,
  input logic [8:0]            clover_write,
  input logic [1:0][2:0]       link_write,
  input logic                  release_valid,
  input logic                  release_bank,
  input logic                  product_valid,
  input logic [1:0][39:0]      real_sum,
  input logic [1:0][39:0]      real_carry,
  input logic [1:0][39:0]      imag_sum,
  input logic [1:0][39:0]      imag_carry
);

  // Every register starts at 0, and reset is held in the first two cycles.
  // Every input is free from then on, within the rules below, but scan_en,
  // which is held at 0. In the tile each input comes from flops on clk, so
  // the harness registers it, and it changes only at a rising edge.
  logic                  reset_q = 1'b1;
  logic                  header_write_q;
  logic [2:0]            site_write_q;
  logic [8:0]            clover_write_q;
  logic [1:0][2:0]       link_write_q;
  logic                  release_valid_q;
  logic                  release_bank_q;
  logic                  product_valid_q;
  logic [1:0][39:0]      real_sum_q;
  logic [1:0][39:0]      real_carry_q;
  logic [1:0][39:0]      imag_sum_q;
  logic [1:0][39:0]      imag_carry_q;

  always_ff @(posedge clk) begin
    reset_q         <= reset;
    header_write_q  <= header_write;
    site_write_q    <= site_write;
    clover_write_q  <= clover_write;
    link_write_q    <= link_write;
    release_valid_q <= release_valid;
    release_bank_q  <= release_bank;
    product_valid_q <= product_valid;
    real_sum_q      <= real_sum;
    real_carry_q    <= real_carry;
    imag_sum_q      <= imag_sum;
    imag_carry_q    <= imag_carry;
  end

  // The reach and bmc tasks hold the clock to one edge a step, to shorten
  // their search.
`ifdef REGULAR_CLOCK
  survivor_0_clock u_clock (
    .clk (clk)
  );
`endif

  // Sequencer, the source of every control input of the accumulators
  logic             header_open;
  logic             operand_valid;
  logic [3:0]       target_enable;
  logic [3:0]       target_lane;
  logic [3:0]       target_cross;
  logic [3:0]       target_negate_real;
  logic [3:0]       target_negate_imag;
  logic [2:0]       target_color;
  logic             target_bank;
  logic             target_last;

  tile_sequencer u_sequencer (
    .clk                (clk),
    .reset              (reset_q),
    .scan_en            (scan_en),
    .header_write       (header_write_q),
    .site_scale         (10'd0),
    .site_number        (24'd0),
    .site_write         (site_write_q),
    .clover_write       (clover_write_q),
    .link_write         (link_write_q),
    .release_valid      (release_valid_q),
    .release_bank       (release_bank_q),
    .issue              (),
    .header_open        (header_open),
    .buffer_release     (),
    .select_site        (),
    .select_half        (),
    .select_diagonal    (),
    .select_upper       (),
    .select_link        (),
    .conjugate          (),
    .operand_valid      (operand_valid),
    .target_enable      (target_enable),
    .target_lane        (target_lane),
    .target_cross       (target_cross),
    .target_negate_real (target_negate_real),
    .target_negate_imag (target_negate_imag),
    .target_color       (target_color),
    .target_bank        (target_bank),
    .target_last        (target_last),
    .bank_scale         (),
    .bank_number        ()
  );

  // original and mutant
  typedef struct packed {
    logic                            bank_finished;
    logic                            finished_bank;
    logic [1:0][2:0][3:0][1:0][39:0] accumulator;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  tile_accumulators u_original (
    .clk                (clk),
    .reset              (reset_q),
    .scan_en            (scan_en),
    .operand_valid      (operand_valid),
    .product_valid      (product_valid_q),
    .real_sum           (real_sum_q),
    .real_carry         (real_carry_q),
    .imag_sum           (imag_sum_q),
    .imag_carry         (imag_carry_q),
    .target_enable      (target_enable),
    .target_lane        (target_lane),
    .target_cross       (target_cross),
    .target_negate_real (target_negate_real),
    .target_negate_imag (target_negate_imag),
    .target_color       (target_color),
    .target_bank        (target_bank),
    .target_last        (target_last),
    .release_valid      (release_valid_q),
    .release_bank       (release_bank_q),
    .bank_finished      (original.bank_finished),
    .finished_bank      (original.finished_bank),
    .accumulator        (original.accumulator)
  );

  tile_accumulators_mutant u_mutant (
    .clk                (clk),
    .reset              (reset_q),
    .scan_en            (scan_en),
    .operand_valid      (operand_valid),
    .product_valid      (product_valid_q),
    .real_sum           (real_sum_q),
    .real_carry         (real_carry_q),
    .imag_sum           (imag_sum_q),
    .imag_carry         (imag_carry_q),
    .target_enable      (target_enable),
    .target_lane        (target_lane),
    .target_cross       (target_cross),
    .target_negate_real (target_negate_real),
    .target_negate_imag (target_negate_imag),
    .target_color       (target_color),
    .target_bank        (target_bank),
    .target_last        (target_last),
    .release_valid      (release_valid_q),
    .release_bank       (release_bank_q),
    .bank_finished      (mutant.bank_finished),
    .finished_bank      (mutant.finished_bank),
    .accumulator        (mutant.accumulator)
  );

  // Rules of the tile
  // The input unit takes a header only while its window is open, from a
  // reset or from step 99 until the header is written, and passes twelve
  // site and clover beats after it (Nassa-DSL Design Specification, sections
  // 4.2 and 4.3). The tile's rst_n is low for at least two cycles (section
  // 4.5), and so is its reset, which the gated issue register needs to load
  // the targets of step 0.
  logic       reset_before = 1'b0;
  logic       window = 1'b0;
  logic       local_write_q;
  logic [3:0] local_beats = '0;

  assign local_write_q = (|site_write_q) || (|clover_write_q);

  always_ff @(posedge clk) begin
    reset_before <= reset_q;
    window       <= reset_q || header_open || (window && !header_write_q);
    if (reset_q || header_write_q) begin
      local_beats <= '0;
    end else if (local_write_q) begin
      local_beats <= local_beats + 4'd1;
    end
  end

  always_comb begin
    assume (!scan_en);
    if (reset_q && !reset_before) assume (reset);
    if (header_write_q) assume (window);
    if (local_write_q) assume (local_beats < 4'd12);
  end

  // every output in every cycle
  always_comb begin
    outputs_equal: assert (mutant == original);
  end

  // Lemmas for the induction
  // The mutant writes bank 0, color 1, spin 1 without operand_valid, which
  // matters only while the sequencer holds the targets of a step of color 1
  // and spin 1 and issues none. The sequencer stalls only at the first step
  // of a site, of a clover row or of a direction, and the step before each
  // of those has another color or leaves spin 1 alone. The lemmas give the
  // sequencer's state from its step, with the schedule's words as constants.
`ifndef WITHOUT_LEMMAS
  logic [84:0] schedule [108];
  logic [6:0]  previous_step;
  logic [84:0] decoded_now;
  logic [84:0] decoded_before;

  for (genvar s = 0; s < 108; s++) begin : gen_schedule
    assign schedule[s] = u_sequencer.decode(7'(s));
  end

  assign previous_step  = (u_sequencer.step == 7'd0) ? 7'd107 : u_sequencer.step - 7'd1;
  assign decoded_now    = schedule[u_sequencer.step];
  assign decoded_before = schedule[previous_step];

`define SAME(name) (u_original.name == u_mutant.name)

  always_comb begin
    assert (`SAME(fresh) && `SAME(write) && `SAME(read) && `SAME(source));
    assert (`SAME(negate_real) && `SAME(negate_imag) && `SAME(last) && `SAME(bank));

    // Until the issue gate sees its first reset edge, the decoded word may
    // still hold its starting 0
    assert (u_sequencer.step <= 7'd107);
    assert ((u_sequencer.decoded == decoded_now) || (reset_q && (u_sequencer.decoded == '0)));
    if (reset_before) assert (u_sequencer.step == 7'd0);
    assert ((u_sequencer.local_count == local_beats) && (local_beats <= 4'd12));

    // a header comes only between step 99 and the next site's first step
    if (window) assert (!u_sequencer.header_pending);
    if (window || u_sequencer.header_pending) begin
      assert ((u_sequencer.step == 7'd0) || (u_sequencer.step >= 7'd100));
    end

    // no stall inside a clover row or a direction
    if ((u_sequencer.step > 7'd0) && (u_sequencer.step < 7'd36)) begin
      assert (u_sequencer.local_count >= decoded_before[u_sequencer.F_NEED +: 4]);
    end
    if ((u_sequencer.step > 7'd36) && !decoded_before[u_sequencer.F_DIRLAST]) begin
      assert (u_sequencer.filled[decoded_now[u_sequencer.F_BUFFER]]);
    end

    // held targets of color 1 and spin 1 belong to the step just issued
    if (!reset_q && target_enable[1] && target_color[1]) begin
      assert (decoded_before[u_sequencer.F_ENABLE + 1] && decoded_before[u_sequencer.F_COLOR + 1]);
      assert (operand_valid);
    end
  end

`undef SAME
`endif

  // reachable under the assumptions
  // The first is the mutated write at work, the second a stall that holds
  // the targets of a step of color 1 in bank 0, the one after step 11.
  always_comb begin
    cover (u_original.write[0][1][1]);
    cover (!reset_q && !operand_valid && target_color[1] && !target_bank);
  end

endmodule
