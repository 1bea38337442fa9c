// =============================================================================
// reset_x_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int  N          = 12;
  localparam real CLK_NS     = 0.889;
  localparam real FABRIC_NS  = 2.0;
  localparam int  CHECK_FROM = 40;
  localparam int  CHECK_TO   = 400;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk        = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n      = 1'b0;
  logic fabric_rst_n;

  always #(CLK_NS / 2.0) clk = !clk;
  always #(FABRIC_NS / 2.0) fabric_clk = !fabric_clk;

  // ---------------------------------------------------------------------------
  // Inputs held idle
  // ---------------------------------------------------------------------------
  logic [11:0]        ahb_addr       = '0;
  logic [1:0]         ahb_trans      = '0;
  logic [2:0]         ahb_size       = 3'd2;
  logic [2:0]         ahb_burst      = '0;
  logic [3:0]         ahb_prot       = '0;
  logic [31:0]        ahb_wdata      = '0;
  logic               ahb_sel        = 1'b0;
  logic               ahb_write      = 1'b0;
  logic               ahb_mastlock   = 1'b0;
  logic               ahb_ready      = 1'b1;
  logic               cmd_valid      = 1'b0;
  logic [65:0]        cmd_data       = '0;
  logic [1:0]         site_req_ready = 2'b11;
  logic [N-1:0]       site_in_valid  = '0;
  logic [128*N-1:0]   site_in_data   = '0;
  logic [N-1:0]       site_out_ready = '1;
  logic               scan_en        = 1'b0;
  logic [2*N+1:0]     scan_in        = '0;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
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

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // +skip_compute_reset and +skip_fabric_reset leave a reset out, which must
  // make the check fail.
  int cycle    = 0;
  int failures = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    fabric_rst_n = $test$plusargs("skip_fabric_reset") ? 1'b1 : 1'b0;
    if ($test$plusargs("skip_compute_reset")) begin
      force dut.rst_n = 1'b1;
    end
    repeat (4) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  // Every control output must be 0 or 1 once the resets have acted
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM && cycle < CHECK_TO) begin
      if ($isunknown({ahb_readyout, ahb_resp, irq, cmd_ready, site_req_valid, site_flush,
                      site_in_ready, site_out_valid, scan_out})) begin
        failures++;
        if (failures <= 5) begin
          $display("X at cycle %0d: readyout %b resp %b irq %b cmd_ready %b req_valid %b flush %b in_ready %b out_valid %b",
                   cycle, ahb_readyout, ahb_resp, irq, cmd_ready, site_req_valid, site_flush,
                   site_in_ready, site_out_valid);
        end
      end
    end
    if (cycle == CHECK_TO) begin
      if (failures == 0) begin
        $display("RESET X CHECK PASS: no unknown control output from cycle %0d to %0d", CHECK_FROM, CHECK_TO);
      end else begin
        $display("RESET X CHECK FAIL: %0d cycles with an unknown control output", failures);
      end
      $finish;
    end
  end

endmodule
