// =============================================================================
// scan_shift_tb.sv : shift a pattern through every tile scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 4;
  localparam int  MAX_DELAY = 4000;
  localparam int  SHIFTS    = MAX_DELAY + 600;
  localparam real PERIOD_NS = 10.0;

  logic               clk            = 1'b0;
  logic               rst_n          = 1'b0;
  logic               scan_en        = 1'b1;
  logic [CHAINS-1:0]  scan_in        = '0;
  logic [CHAINS-1:0]  scan_out;
  logic               site_in_valid  = 1'b0;
  logic [127:0]       site_in_data   = '0;
  logic               site_out_ready = 1'b1;
  logic               site_in_ready;
  logic               site_out_valid;
  logic [63:0]        site_out_data;
  logic               tile_done;
  logic               tile_saturated;

  always #(PERIOD_NS / 2.0) clk = !clk;

  nassa_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .site_in_valid  (site_in_valid),
    .site_in_data   (site_in_data),
    .site_in_ready  (site_in_ready),
    .site_out_valid (site_out_valid),
    .site_out_data  (site_out_data),
    .site_out_ready (site_out_ready),
    .tile_done      (tile_done),
    .tile_saturated (tile_saturated)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Each chain gets its own pseudo-random stream. The chain is whole when its
  // output repeats the input after one fixed delay, inverted or not, over the
  // whole window. The output is sampled after the edge that loads the first
  // flop, so a chain of L flops shows a delay of L - 1.
  logic [CHAINS-1:0] sent     [SHIFTS];
  logic [CHAINS-1:0] received [SHIFTS];
  logic [31:0]       lfsr [CHAINS];

  initial begin
    int failures;
    failures = 0;
    for (int c = 0; c < CHAINS; c++) lfsr[c] = 32'h1234_5678 + 32'(c) * 32'h9E37_79B9;

    for (int t = 0; t < SHIFTS; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[t][c] = lfsr[c][0];
      end
      scan_in = sent[t];
      @(posedge clk);
      #1;
      received[t] = scan_out;
    end

    for (int c = 0; c < CHAINS; c++) begin
      int found;
      found = -1;
      for (int delay = 1; delay < MAX_DELAY && found < 0; delay++) begin
        for (int invert = 0; invert < 2 && found < 0; invert++) begin
          bit match;
          match = 1'b1;
          for (int t = delay; t < SHIFTS && match; t++) begin
            if (received[t][c] !== (sent[t - delay][c] ^ invert[0])) match = 1'b0;
          end
          if (match) found = delay * 2 + invert;
        end
      end
      if (found < 0) begin
        $display("chain %0d: no fixed delay up to %0d reproduces the input", c, MAX_DELAY);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s", c, found / 2 + 1, (found % 2) ? "inverted" : "not inverted");
      end
    end

    if (failures == 0) $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else               $display("SCAN SHIFT FAIL: %0d of %0d chains broken", failures, CHAINS);
    $finish;
  end

endmodule
