--- a/rtl/top/dsl_ahb_regs.sv
+++ b/rtl/top/dsl_ahb_regs.sv
@@ -36,6 +36,7 @@
   input  logic [31:0] copy_completed,
   input  logic [31:0] copy_saturated,
   input  logic        sweep_event,
+  input  logic        sat_event,
   input  logic        scan_en
 );
 
@@ -51,7 +52,7 @@
   localparam logic [9:0] WORD_IRQ_ENABLE = 10'd8;
   localparam logic [9:0] WORD_IRQ_STATUS = 10'd9;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E445331;
+  localparam logic [31:0] ID_VALUE = 32'h4E445333;  // ECO 1
 
   // data phase states
   localparam logic [2:0] PHASE_IDLE   = 3'd0;
@@ -212,6 +213,26 @@
   assign irq_write_enable = data_done & data_write & (data_word == WORD_IRQ_ENABLE) & data_strobe[0];
   assign irq_write_status = data_done & data_write & (data_word == WORD_IRQ_STATUS) & data_strobe[0];
 
+  // ECO 1: saturation, bit 1 of both registers
+  logic irq_enable_sat;
+  logic irq_status_sat;
+
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_rst_n) begin
+      irq_enable_sat <= 1'b0;
+      irq_status_sat <= 1'b0;
+    end else begin
+      if (irq_write_enable) begin
+        irq_enable_sat <= ahb_wdata[1];
+      end
+      if (sat_event) begin
+        irq_status_sat <= 1'b1;
+      end else if (irq_write_status && ahb_wdata[1]) begin
+        irq_status_sat <= 1'b0;
+      end
+    end
+  end
+
   // a sweep-done event wins over a clearing write in the same cycle
   always_ff @(posedge fabric_clk) begin
     if (!fabric_rst_n) begin
@@ -229,7 +250,7 @@
     end
   end
 
-  assign irq = irq_status & irq_enable;
+  assign irq = (irq_status & irq_enable) | (irq_status_sat & irq_enable_sat);
 
   // ===========================================================================
   // Read data
@@ -247,8 +268,8 @@
       WORD_ISSUED:     read_value = copy_issued;
       WORD_COMPLETED:  read_value = copy_completed;
       WORD_SATURATED:  read_value = copy_saturated;
-      WORD_IRQ_ENABLE: read_value = {31'd0, irq_enable};
-      WORD_IRQ_STATUS: read_value = {31'd0, irq_status};
+      WORD_IRQ_ENABLE: read_value = {30'd0, irq_enable_sat, irq_enable};
+      WORD_IRQ_STATUS: read_value = {30'd0, irq_status_sat, irq_status};
       default:         read_value = 32'd0;
     endcase
   end
--- a/rtl/top/dsl_cdc.sv
+++ b/rtl/top/dsl_cdc.sv
@@ -26,6 +26,7 @@
   output logic [31:0] copy_completed,
   output logic [31:0] copy_saturated,
   output logic        sweep_event,
+  output logic        sat_event,
   // compute side
   input  logic        clk,
   input  logic        core_reset,
@@ -46,6 +47,7 @@
   input  logic [31:0] saturated_count,
   input  logic        count_carry,
   input  logic        sweep_done,
+  input  logic        saturated_counting,
   input  logic        scan_en
 );
 
@@ -303,4 +305,41 @@
   assign copy_answer_ok     = bundle_copy[152];
   assign sweep_event        = capture_q & bundle_copy[150];
 
+  // ===========================================================================
+  // ECO 1: saturation event, compute to fabric beside the status bundle
+  // ===========================================================================
+  // Plain registers with enables, outside the bundle's gated groups. The
+  // holding register takes the pending bit at each capture, so the copy that
+  // carries it already counts the site; the copy follows the bundle's copy
+  // and its reset term.
+  logic sat_pending;
+  logic sat_hold;
+  logic sat_copy;
+
+  always_ff @(posedge clk) begin
+    if (compute_clear) begin
+      sat_pending <= 1'b0;
+    end else if (status_capture) begin
+      sat_pending <= saturated_counting;
+    end else if (saturated_counting) begin
+      sat_pending <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (status_capture) begin
+      sat_hold <= sat_pending;
+    end
+  end
+
+  always_ff @(posedge fabric_clk) begin
+    if (copy_reset || core_reset_fabric) begin
+      sat_copy <= 1'b0;
+    end else if (copy_take) begin
+      sat_copy <= sat_hold;
+    end
+  end
+
+  assign sat_event = capture_q & sat_copy;
+
 endmodule
--- a/rtl/top/dsl_credits.sv
+++ b/rtl/top/dsl_credits.sv
@@ -25,6 +25,7 @@
   output logic                 outstanding,
   output logic                 counting,
   output logic                 count_carry,
+  output logic                 saturated_counting,
   input  logic                 scan_en
 );
 
@@ -255,4 +256,7 @@
   assign counting    = (done_sum_q != 5'd0) | (|accepted_q) | (|carry_pending);
   assign count_carry = |carry_pending;
 
+  // ECO 1: SATURATED counts in the cycle after a nonzero step or a carry
+  assign saturated_counting = (saturated_sum_q != 5'd0) | carry_pending[2];
+
 endmodule
--- a/rtl/top/nassa_dsl.sv
+++ b/rtl/top/nassa_dsl.sv
@@ -91,6 +91,7 @@
   logic [31:0] copy_completed;
   logic [31:0] copy_saturated;
   logic        sweep_event;
+  logic        sat_event;
 
   dsl_ahb_regs u_ahb_regs (
     .fabric_clk        (fabric_clk),
@@ -126,6 +127,7 @@
     .copy_completed    (copy_completed),
     .copy_saturated    (copy_saturated),
     .sweep_event       (sweep_event),
+    .sat_event         (sat_event),
     .scan_en           (scan_en)
   );
 
@@ -157,6 +159,7 @@
   logic        outstanding;
   logic        counting;
   logic        count_carry;
+  logic        saturated_counting;
   logic [NUM_TILES-1:0] tile_done;
   logic [NUM_TILES-1:0] tile_saturated;
 
@@ -183,6 +186,7 @@
     .copy_completed    (copy_completed),
     .copy_saturated    (copy_saturated),
     .sweep_event       (sweep_event),
+    .sat_event         (sat_event),
     .clk               (clk),
     .core_reset        (core_reset),
     .config_take_next  (config_take_next),
@@ -201,6 +205,7 @@
     .completed_count   (completed_count),
     .saturated_count   (saturated_count),
     .count_carry       (count_carry),
+    .saturated_counting (saturated_counting),
     .sweep_done        (sweep_done),
     .scan_en           (scan_en)
   );
@@ -285,6 +290,7 @@
     .outstanding     (outstanding),
     .counting        (counting),
     .count_carry     (count_carry),
+    .saturated_counting (saturated_counting),
     .scan_en         (scan_en)
   );
 
