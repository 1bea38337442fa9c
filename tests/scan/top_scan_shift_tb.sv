// =============================================================================
// top_scan_shift_tb.sv : shift a pattern through every scan chain of the top
// =============================================================================

`timescale 1ns/1ps

// Chains 0 to 2N-1 run through a north and a south tile, chains 2N and 2N+1
// through the top's own clk and fabric_clk flops, whose clock gates scan_en
// holds open.
module top_scan_shift_tb;

  localparam int  NUM_TILES = 12;
  localparam int  CHAINS    = 2 * NUM_TILES + 2;
  localparam int  MAX_DELAY = 4000;
  localparam int  SHIFTS    = MAX_DELAY + 600;
  localparam real PERIOD_NS = 10.0;

  logic                     clk            = 1'b0;
  logic                     fabric_clk     = 1'b0;
  logic                     scan_en        = 1'b1;
  logic [CHAINS-1:0]        scan_in        = '0;
  logic [CHAINS-1:0]        scan_out;
  logic                     ahb_readyout;
  logic [31:0]              ahb_rdata;
  logic                     ahb_resp;
  logic                     irq;
  logic                     cmd_ready;
  logic [1:0]               site_req_valid;
  logic [5:0]               site_req_tile;
  logic [47:0]              site_req_site;
  logic                     site_flush;
  logic [NUM_TILES-1:0]     site_in_ready;
  logic [NUM_TILES-1:0]     site_out_valid;
  logic [64*NUM_TILES-1:0]  site_out_data;

  always #(PERIOD_NS / 2.0) clk = !clk;
  always #(PERIOD_NS / 2.0) fabric_clk = !fabric_clk;

  nassa_dsl dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (1'b0),
    .ahb_sel        (1'b0),
    .ahb_addr       (12'd0),
    .ahb_trans      (2'd0),
    .ahb_write      (1'b0),
    .ahb_size       (3'd0),
    .ahb_burst      (3'd0),
    .ahb_prot       (4'd0),
    .ahb_mastlock   (1'b0),
    .ahb_wdata      (32'd0),
    .ahb_ready      (1'b1),
    .ahb_readyout   (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_resp       (ahb_resp),
    .irq            (irq),
    .cmd_valid      (1'b0),
    .cmd_data       (66'd0),
    .cmd_ready      (cmd_ready),
    .site_req_valid (site_req_valid),
    .site_req_ready (2'b11),
    .site_req_tile  (site_req_tile),
    .site_req_site  (site_req_site),
    .site_flush     (site_flush),
    .site_in_valid  ({NUM_TILES{1'b0}}),
    .site_in_data   ({128*NUM_TILES{1'b0}}),
    .site_in_ready  (site_in_ready),
    .site_out_valid (site_out_valid),
    .site_out_data  (site_out_data),
    .site_out_ready ({NUM_TILES{1'b1}}),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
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
