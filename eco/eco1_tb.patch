--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h020;
   localparam logic [11:0] IRQ_STATUS_ADDR = 12'h024;
 
-  localparam logic [31:0] ID_VALUE        = 32'h4E44_5331;
+  localparam logic [31:0] ID_VALUE        = 32'h4E44_5333;
   localparam logic [31:0] CONTROL_RESET   = 32'hFFFF_0001;
   localparam logic [31:0] LATTICE_RESET   = 32'h0707_0707;
   localparam logic [31:0] CREDIT_RESET    = 32'h0000_0003;
@@ -513,7 +513,10 @@
           completed.push_back(record);
           completion_stamp.push_back(cycle);
           completed_total++;
-          if (result_word(expect_site[t][expect_head[t]], 0)[32]) saturated_total++;
+          if (result_word(expect_site[t][expect_head[t]], 0)[32]) begin
+            saturated_total++;
+            note_saturated(record.site, t);
+          end
           if (expect_site[t][expect_head[t]][31:24] != 0) extreme_done[t]++;
           expect_head[t]  = (expect_head[t] + 1) % QUEUE_DEPTH;
           expect_count[t]--;
@@ -644,8 +647,8 @@
       ISSUED_ADDR:     fixed = 32'h0;
       COMPLETED_ADDR:  fixed = 32'h0;
       SATURATED_ADDR:  fixed = 32'h0;
-      IRQ_ENABLE_ADDR: fixed = 32'hFFFF_FFFE;
-      IRQ_STATUS_ADDR: fixed = 32'hFFFF_FFFE;
+      IRQ_ENABLE_ADDR: fixed = 32'hFFFF_FFFC;
+      IRQ_STATUS_ADDR: fixed = 32'hFFFF_FFFC;
       default:         fixed = '1;
     endcase
     if ((data & fixed) !== value)
@@ -950,6 +953,379 @@
   endtask
 
   // =========================================================================
+  // Saturation interrupt monitor
+  // =========================================================================
+
+  // A saturated site is kept from the clk edge that takes its last result
+  // beat. A required site must find IRQ_STATUS[1] at 1 after some fabric_clk
+  // edge of its delay window. A site that a reset meets is kept as optional:
+  // it may explain a rise until its expiry, and nothing is required of it.
+  // The monitor reads IRQ_STATUS[1] on irq, so a test that sets sat_watch
+  // must keep IRQ_ENABLE[0] or IRQ_STATUS[0] at 0.
+  typedef struct {
+    real accepted;
+    int  site;
+    int  tile;
+    int  floor;
+    int  clk_edges;
+    int  fabric_edges;
+    bit  required;
+    bit  seen;
+    bit  explained;
+    real expiry;
+  } saturated_t;
+
+  localparam real EDGE_TOLERANCE = 0.002;
+  localparam real NEVER          = 1.0e12;
+
+  saturated_t saturated_sites [$];
+  real        recent_saturated [$];
+  bit         sat_track        = 1'b0;
+  bit         sat_watch        = 1'b0;
+  bit         sat_watched      = 1'b0;
+  bit         sat_level        = 1'b0;
+  real        sat_edge_time    = 0.0;
+  int         sat_edge_clk     = 0;
+  int         sat_edge_fabric  = 0;
+  real        sat_watch_start  = 0.0;
+  real        sat_compute_fall = 0.0;
+  real        sat_optional_end = -1.0;
+  int         sat_rises        = 0;
+  int         sat_noted        = 0;
+  int         sat_checked      = 0;
+  int         sat_measured     = 0;
+  int         sat_rise_floor   = 0;
+  real        delay_min        = NEVER;
+  real        delay_max        = 0.0;
+  string      delay_min_text   = "";
+  string      delay_max_text   = "";
+
+  function automatic real sat_low();
+    return 4.0 * period_ns + 2.0 * FABRIC_NS;
+  endfunction
+
+  function automatic real sat_high();
+    return 15.0 * period_ns + 9.0 * FABRIC_NS;
+  endfunction
+
+  // When a rise is put down to a site, SATURATED must count one site from
+  // it on and every site taken more than 5 clk cycles before it, the most
+  // that a column adds. That count is the site's floor.
+  function automatic void note_saturated(int site, int tile);
+    saturated_t entry;
+    if (!sat_track) return;
+    while (recent_saturated.size() > 0
+           && recent_saturated[0] < $realtime - 5.0 * period_ns - EDGE_TOLERANCE)
+      void'(recent_saturated.pop_front());
+    entry.accepted     = $realtime;
+    entry.site         = site;
+    entry.tile         = tile;
+    entry.floor        = saturated_total - recent_saturated.size();
+    entry.clk_edges    = cycle + 1;
+    entry.fabric_edges = fabric_cycle;
+    entry.required     = 1'b1;
+    entry.seen         = 1'b0;
+    entry.explained    = 1'b0;
+    entry.expiry       = $realtime + sat_high() + EDGE_TOLERANCE;
+    recent_saturated.push_back($realtime);
+    if (rst_n !== 1'b1) begin
+      entry.required = 1'b0;
+      entry.expiry   = sat_compute_fall + 5.0 * period_ns + 3.0 * FABRIC_NS + EDGE_TOLERANCE;
+    end else if (fabric_rst_n !== 1'b1) begin
+      entry.required = 1'b0;
+      entry.expiry   = NEVER;
+    end else if ($realtime < sat_optional_end) begin
+      entry.required = 1'b0;
+      entry.expiry   = sat_optional_end + sat_high() + EDGE_TOLERANCE;
+    end
+    if (entry.required) sat_noted++;
+    saturated_sites.push_back(entry);
+  endfunction
+
+  // resets
+  always @(negedge rst_n) begin
+    sat_compute_fall = $realtime;
+    recent_saturated.delete();
+    sat_rise_floor = 0;
+    foreach (saturated_sites[i])
+      if (saturated_sites[i].required) begin
+        saturated_sites[i].required = 1'b0;
+        saturated_sites[i].expiry   = $realtime + 5.0 * period_ns + 3.0 * FABRIC_NS + EDGE_TOLERANCE;
+      end
+  end
+
+  always @(negedge fabric_rst_n) begin
+    saturated_sites.delete();
+    sat_rise_floor = 0;
+  end
+
+  always @(posedge fabric_rst_n) begin
+    sat_optional_end = $realtime + 4.0 * FABRIC_NS + 3.0 * period_ns;
+    foreach (saturated_sites[i])
+      if (saturated_sites[i].expiry >= NEVER)
+        saturated_sites[i].expiry = sat_optional_end + sat_high() + EDGE_TOLERANCE;
+  end
+
+  function automatic string delay_text(saturated_t entry, real edge_time);
+    return $sformatf("%0.3f ns (%0d clk and %0d fabric_clk edges)", edge_time - entry.accepted,
+                     sat_edge_clk - entry.clk_edges, sat_edge_fabric + 1 - entry.fabric_edges);
+  endfunction
+
+  // irq after the edge at edge_time, and whether it rose there
+  task automatic sat_observe(real edge_time, bit level, bit rise);
+    int chosen;
+    foreach (saturated_sites[i])
+      if (saturated_sites[i].required
+          && saturated_sites[i].accepted + sat_low() < sat_watch_start - EDGE_TOLERANCE) begin
+        saturated_sites[i].required = 1'b0;
+        saturated_sites[i].expiry   = saturated_sites[i].accepted + sat_high() + EDGE_TOLERANCE;
+      end
+
+    // A rise goes to the oldest site that can explain it. Its delay is
+    // measured only if the site had not yet seen the bit set, since a site
+    // that has may have raised an earlier event.
+    if (rise) begin
+      sat_rises++;
+      chosen = -1;
+      for (int pass = 0; pass < 3 && chosen < 0; pass++)
+        foreach (saturated_sites[i]) begin
+          saturated_t entry;
+          bit         in_window;
+          entry     = saturated_sites[i];
+          in_window = edge_time >= entry.accepted + sat_low() - EDGE_TOLERANCE
+                   && edge_time <= entry.accepted + sat_high() + EDGE_TOLERANCE;
+          if (chosen >= 0 || entry.explained) continue;
+          if ((pass == 0 && entry.required && !entry.seen && in_window)
+              || (pass == 1 && entry.required && in_window)
+              || (pass == 2 && !entry.required && edge_time > entry.accepted && edge_time <= entry.expiry))
+            chosen = i;
+        end
+      if (chosen < 0) begin
+        fail($sformatf("IRQ_STATUS[1] set at %0.3f ns with no saturated site %0.3f to %0.3f ns before it",
+                       edge_time, sat_high(), sat_low()));
+      end else begin
+        saturated_sites[chosen].explained = 1'b1;
+        sat_rise_floor = 0;
+        if (saturated_sites[chosen].required && !saturated_sites[chosen].seen) begin
+          real delay;
+          delay = edge_time - saturated_sites[chosen].accepted;
+          sat_rise_floor = saturated_sites[chosen].floor;
+          sat_measured++;
+          if (delay < delay_min) begin
+            delay_min      = delay;
+            delay_min_text = delay_text(saturated_sites[chosen], edge_time);
+          end
+          if (delay > delay_max) begin
+            delay_max      = delay;
+            delay_max_text = delay_text(saturated_sites[chosen], edge_time);
+          end
+        end
+      end
+    end
+
+    // windows and deadlines
+    for (int i = saturated_sites.size() - 1; i >= 0; i--) begin
+      saturated_t entry;
+      entry = saturated_sites[i];
+      if (level && entry.required && edge_time >= entry.accepted + sat_low() - EDGE_TOLERANCE
+          && edge_time <= entry.accepted + sat_high() + EDGE_TOLERANCE)
+        saturated_sites[i].seen = 1'b1;
+      if (entry.required && edge_time > entry.accepted + sat_high() + EDGE_TOLERANCE) begin
+        sat_checked++;
+        if (!saturated_sites[i].seen)
+          fail($sformatf("site %h of tile %0d, last beat at %0.3f ns: IRQ_STATUS[1] not set by %0.3f ns",
+                         entry.site, entry.tile, entry.accepted, entry.accepted + sat_high()));
+        saturated_sites.delete(i);
+      end else if (!entry.required && edge_time > entry.expiry) begin
+        saturated_sites.delete(i);
+      end
+    end
+  endtask
+
+  // irq as taken at a fabric_clk edge, its value after the edge before
+  event irq_taken;
+  logic irq_taken_value = 1'b0;
+  real  irq_taken_edge  = 0.0;
+  real  clk_edge_time   = 0.0;
+
+  always @(posedge clk) clk_edge_time = $realtime;
+
+  always @(posedge fabric_clk) begin
+    bit level;
+    level = irq === 1'b1;
+    if (sat_watch && irq === 1'bx) fail("irq is X");
+    if (sat_watch && !sat_watched) sat_watch_start = $realtime;
+    if (sat_watch && sat_watched) sat_observe(sat_edge_time, level, level && !sat_level);
+    irq_taken_value = irq;
+    irq_taken_edge  = sat_edge_time;
+    -> irq_taken;
+    sat_level       = level;
+    sat_watched     = sat_watch;
+    sat_edge_time   = $realtime;
+    sat_edge_clk    = cycle;
+    sat_edge_fabric = fabric_cycle;
+  end
+
+  // Waits until every required site has had its window.
+  task automatic sat_settle();
+    int edges;
+    edges = 0;
+    while (edges < 100) begin
+      bit open;
+      open = 1'b0;
+      foreach (saturated_sites[i]) if (saturated_sites[i].required) open = 1'b1;
+      if (!open) return;
+      @(posedge fabric_clk);
+      edges++;
+    end
+    fail("saturated sites still open 100 fabric_clk cycles after the traffic");
+  endtask
+
+  function automatic bit saturated_in_flight();
+    for (int t = 0; t < N; t++)
+      for (int i = 0; i < expect_count[t]; i++)
+        if (result_word(expect_site[t][(expect_head[t] + i) % QUEUE_DEPTH], 0)[32]) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void report_delays();
+    $display("saturation events: %0d rises, %0d sites checked, %0d delays measured", sat_rises, sat_checked,
+             sat_measured);
+    if (sat_measured > 0) begin
+      $display("saturation delay min %s", delay_min_text);
+      $display("saturation delay max %s", delay_max_text);
+      $display("saturation delay bounds %0.3f ns to %0.3f ns", sat_low(), sat_high());
+    end
+  endfunction
+
+  // Clears IRQ_STATUS[1] whenever irq shows it, until clear_stop is set.
+  bit clear_stop = 1'b0;
+
+  task automatic clear_saturation();
+    access_t accesses [$];
+    answer_t answers [$];
+    accesses.push_back(read_access(IRQ_STATUS_ADDR));
+    accesses.push_back(write_access(IRQ_STATUS_ADDR, 32'h2));
+    accesses.push_back(read_access(SATURATED_ADDR));
+    clear_stop = 1'b0;
+    while (!clear_stop) begin
+      int floor;
+      @(irq_taken);
+      #(SKEW);
+      if (irq_taken_value !== 1'b1 || fabric_rst_n !== 1'b1) continue;
+      floor = sat_rise_floor;
+      ahb_run(accesses, answers);
+      if (answers[0].data[1] !== 1'b1) fail($sformatf("irq set with IRQ_STATUS %h", answers[0].data));
+      if (int'(answers[2].data) < floor)
+        fail($sformatf("SATURATED reads %0d with IRQ_STATUS[1] set, expected at least %0d",
+                       answers[2].data, floor));
+    end
+  endtask
+
+  // =========================================================================
+  // Replay slots
+  // =========================================================================
+
+  // Both clocks come back to the same phase every common period. A pass
+  // that a compute reset starts at the same point of each slot runs cycle
+  // for cycle like the first, so a write or a reset can be placed from the
+  // ports at a cycle that an earlier pass has found.
+  real replay_ns    = 0.0;
+  real replay_base  = 0.0;
+  real replay_phase [2];
+
+  task automatic replay_setup(real pass_ns);
+    longint clk_ps;
+    longint fabric_ps;
+    longint a;
+    longint b;
+    longint common_ps;
+    clk_ps    = longint'($rtoi(period_ns * 500.0));
+    clk_ps   += longint'($rtoi((period_ns * 1000.0 - real'(clk_ps)) + 0.5));
+    fabric_ps = 2 * longint'($rtoi(FABRIC_NS * 500.0 + 0.5));
+    a = clk_ps;
+    b = fabric_ps;
+    while (b != 0) begin
+      longint r;
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    common_ps = clk_ps / a * fabric_ps;
+    if (common_ps > 100_000_000) begin
+      fail($sformatf("clock periods of %0d ps and %0d ps repeat only every %0d ps", clk_ps, fabric_ps, common_ps));
+      common_ps = 100_000_000;
+    end
+    replay_ns   = real'(common_ps) / 1000.0 * real'((longint'(pass_ns * 1000.0) + common_ps - 1) / common_ps);
+    replay_base = $realtime + 20.0;
+    $display("replay slots of %0.3f ns", replay_ns);
+  endtask
+
+  // Waits for the start of a slot and checks that both clocks stand where
+  // they stood in slot 0.
+  task automatic replay_start(int slot, output real start);
+    real phase [2];
+    start = replay_base + real'(slot) * replay_ns;
+    if ($realtime > start) begin
+      fail($sformatf("pass %0d starts %0.3f ns after its slot", slot, $realtime - start));
+      return;
+    end
+    #(start - $realtime);
+    @(posedge clk);
+    phase[0] = $realtime - start;
+    @(posedge fabric_clk);
+    phase[1] = $realtime - start;
+    if (slot == 0) replay_phase = phase;
+    else if (phase[0] - replay_phase[0] > EDGE_TOLERANCE || replay_phase[0] - phase[0] > EDGE_TOLERANCE
+             || phase[1] - replay_phase[1] > EDGE_TOLERANCE || replay_phase[1] - phase[1] > EDGE_TOLERANCE)
+      fail($sformatf("slot %0d: clock edges %0.3f and %0.3f ns into it, slot 0 had %0.3f and %0.3f ns",
+                     slot, phase[0], phase[1], replay_phase[0], replay_phase[1]));
+  endtask
+
+  // Compute reset 10 ns and the given number of clk cycles into the slot,
+  // then the pass's commands. The engine's timing follows the reset, so a
+  // later reset moves the sites against fabric_clk alone.
+  task automatic replay_pass(real start, logic [65:0] commands [$], int delay = 0);
+    #(start + 10.0 + real'(delay) * period_ns - $realtime);
+    fork
+      compute_reset(compute_reset_ns());
+      begin
+        while (site_flush !== 1'b1) @(posedge clk);
+        reset_registers_view();
+      end
+    join
+    wait_flush_end();
+    foreach (commands[i]) queue_walk(commands[i]);
+    foreach (commands[i]) send_command(commands[i]);
+  endtask
+
+  // the first fabric_clk edge after which irq is 1
+  task automatic wait_irq(int limit, string what, output real edge_time);
+    int edges;
+    edges     = 0;
+    edge_time = -1.0;
+    do begin
+      @(irq_taken);
+      edges++;
+    end while (irq_taken_value !== 1'b1 && edges < limit);
+    #(SKEW);
+    if (irq_taken_value === 1'b1) edge_time = irq_taken_edge;
+    else fail($sformatf("%s: irq not raised within %0d fabric_clk cycles", what, limit));
+  endtask
+
+  // irq must hold its value after every fabric_clk edge of a span
+  task automatic hold_irq(logic value, int edges, string what);
+    repeat (edges) begin
+      @(irq_taken);
+      if (irq_taken_value !== value) begin
+        fail($sformatf("%s: irq is %b, expected %b", what, irq_taken_value, value));
+        break;
+      end
+    end
+    #(SKEW);
+  endtask
+
+  // =========================================================================
   // Tests
   // =========================================================================
 
@@ -1141,7 +1517,7 @@
     // after HREADY rises, with the write data of its own data phase.
     begin
       logic [11:0] places [3] = '{LATTICE_ADDR, IRQ_ENABLE_ADDR, CREDIT_ADDR};
-      logic [31:0] masks [3]  = '{32'hFFFF_FFFF, 32'h1, 32'h7};
+      logic [31:0] masks [3]  = '{32'hFFFF_FFFF, 32'h3, 32'h7};
       logic [31:0] model [3]  = '{32'h0705_0307, 32'h0, 32'h2};
       other_wait_max = 3;
       other_held     = 0;
@@ -1307,7 +1683,7 @@
     // read-only and unmapped words
     read_map(start_values);
     if (start_values[5] == 0 || start_values[6] == 0 || start_values[7] == 0
-        || start_values[8] != 1 || start_values[9] != 1)
+        || start_values[8] != 1 || start_values[9] != 3)
       fail($sformatf("read-only test needs counters, IRQ_ENABLE and IRQ_STATUS set: %p", start_values));
     low_before = low_cycles;
     foreach (places[i]) begin
@@ -1344,7 +1720,7 @@
     accesses.push_back(read_access(IRQ_ENABLE_ADDR));
     accesses.push_back(write_access(IRQ_STATUS_ADDR, 32'hFFFF_FFFE));
     accesses.push_back(read_access(IRQ_STATUS_ADDR));
-    want = '{CONTROL_RESET, 32'h3, 32'h0, 32'h1, 32'h1};
+    want = '{CONTROL_RESET, 32'h3, 32'h2, 32'h3, 32'h1};
     fabric_step();
     ahb_run(accesses, answers);
     for (int i = 0; i < 5; i++) begin
@@ -1656,6 +2032,714 @@
   endtask
 
   // =========================================================================
+  // ECO 1 tests
+  // =========================================================================
+
+  localparam int MID_TRAFFIC = 60;
+
+  // A run holds several parts. Every part after the first starts from both
+  // resets, as at power-up, and an empty saturation monitor, so that it
+  // sees the state of a run of its own.
+  string part_name   = "";
+  int    part_errors = 0;
+
+  task automatic restart();
+    // monitor
+    sat_track = 1'b0;
+    sat_watch = 1'b0;
+    saturated_sites.delete();
+    recent_saturated.delete();
+    sat_rises      = 0;
+    sat_noted      = 0;
+    sat_checked    = 0;
+    sat_measured   = 0;
+    sat_rise_floor = 0;
+    delay_min      = NEVER;
+    delay_max      = 0.0;
+    delay_min_text = "";
+    delay_max_text = "";
+
+    // both resets, released apart
+    fabric_step();
+    fabric_rst_n = 1'b0;
+    #(0.137);
+    rst_n = 1'b0;
+    while (site_flush !== 1'b1) @(posedge clk);
+    reset_registers_view();
+    repeat (6) fabric_step();
+    fabric_rst_n = 1'b1;
+    repeat (24) @(posedge clk);
+    #(0.213);
+    rst_n = 1'b1;
+    wait_flush_end();
+  endtask
+
+  task automatic end_part();
+    $display("part %s: %0d errors", part_name, errors - part_errors);
+  endtask
+
+  task automatic begin_part(string name);
+    if (part_name != "") begin
+      end_part();
+      restart();
+    end
+    part_name   = name;
+    part_errors = errors;
+    $display("part %s", name);
+  endtask
+
+  function automatic string offset_text(int value);
+    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
+  endfunction
+
+  // site 49, whose result is saturated, and 32 sites whose results are not
+  function automatic logic [65:0] saturated_site();
+    return make_command(1, 6, 0, 0, 1, 1, 1, 1, 0);
+  endfunction
+
+  function automatic logic [65:0] plain_sites();
+    return make_command(0, 0, 0, 0, 8, 4, 1, 1, 0);
+  endfunction
+
+  // sites 48 to 63, nine of them saturated
+  function automatic logic [65:0] saturated_rows();
+    return make_command(0, 6, 0, 0, 8, 2, 1, 1, 0);
+  endfunction
+
+  task automatic run_sweep(logic [65:0] sweep, string what);
+    queue_walk(sweep);
+    send_command(sweep);
+    wait_sweep(6000);
+    check_sweep(1'b1, what);
+    repeat (6) @(posedge fabric_clk);
+  endtask
+
+  // The workload's saturated sites come in bursts, one event for several.
+  // Single saturated sites follow, one per replay pass, each pass started
+  // one clk cycle later than the one before, so that their count meets
+  // every clk cycle of a status round.
+  localparam int SINGLE_PASSES = 12;
+
+  task automatic test_sat_set();
+    int          count;
+    logic [65:0] commands [$];
+    expect_write(IRQ_ENABLE_ADDR, 32'h2, 1'b0, "saturation enable");
+    expect_read(IRQ_STATUS_ADDR, 32'h0, "before the workload");
+    sat_track = 1'b1;
+    sat_watch = 1'b1;
+
+    // workload
+    model_walk(0, expected);
+    count = expected.size();
+    send_command(command_words[0][65:0]);
+    fork
+      clear_saturation();
+      begin
+        wait_sweep(count * SLOT + 4000, 1'b0);
+        sat_settle();
+        clear_stop = 1'b1;
+      end
+    join
+    wait_sweep(100);
+    check_sweep(1'b1, "workload");
+    check_counters("workload");
+    if (saturated_total == 0) fail("no saturated site in the workload");
+    if (sat_measured == 0) fail("IRQ_STATUS[1] never set by the workload");
+    $display("workload: %0d saturated sites, %0d rises of IRQ_STATUS[1]", saturated_total, sat_rises);
+
+    // single sites
+    commands.push_back(saturated_site());
+    replay_setup(600.0);
+    fork
+      clear_saturation();
+      begin
+        for (int pass = 0; pass < SINGLE_PASSES; pass++) begin
+          real start;
+          replay_start(pass, start);
+          replay_pass(start, commands, pass);
+          wait_sweep(4000, 1'b0);
+          check_sweep(1'b1, $sformatf("single site %0d", pass));
+          sat_settle();
+        end
+        clear_stop = 1'b1;
+      end
+    join
+    report_delays();
+    if (sat_checked != sat_noted)
+      fail($sformatf("%0d saturated sites completed, %0d checked", sat_noted, sat_checked));
+  endtask
+
+  task automatic test_sat_clear();
+    bit error;
+
+    // both bits set
+    run_sweep(saturated_rows(), "saturated rows");
+    expect_read(IRQ_STATUS_ADDR, 32'h3, "saturated rows");
+
+    // byte 0 not written
+    register_write(IRQ_STATUS_ADDR + 12'd1, 32'hFFFF_FFFF, error, 3'd0);
+    expect_read(IRQ_STATUS_ADDR, 32'h3, "byte 1 write of ones");
+    register_write(IRQ_STATUS_ADDR + 12'd2, 32'hFFFF_FFFF, error, 3'd1);
+    expect_read(IRQ_STATUS_ADDR, 32'h3, "halfword 1 write of ones");
+    register_write(IRQ_STATUS_ADDR + 12'd3, 32'hFFFF_FFFF, error, 3'd0);
+    expect_read(IRQ_STATUS_ADDR, 32'h3, "byte 3 write of ones");
+    expect_write(IRQ_STATUS_ADDR, 32'hFFFF_FFFC, 1'b0, "zeros in bits 1 and 0");
+    expect_read(IRQ_STATUS_ADDR, 32'h3, "zeros in bits 1 and 0");
+
+    // bit 1 alone, bit 0 kept
+    expect_write(IRQ_ENABLE_ADDR, 32'h2, 1'b0, "saturation enable");
+    hold_irq(1'b1, 2, "bit 1 set and enabled");
+    expect_write(IRQ_STATUS_ADDR, 32'hFFFF_FFFE, 1'b0, "one in bit 1");
+    hold_irq(1'b0, 2, "bit 1 cleared by a word write");
+    expect_read(IRQ_STATUS_ADDR, 32'h1, "one in bit 1");
+
+    // bit 0 alone, bit 1 kept
+    run_sweep(saturated_rows(), "saturated rows again");
+    expect_read(IRQ_STATUS_ADDR, 32'h3, "saturated rows again");
+    expect_write(IRQ_STATUS_ADDR, 32'h1, 1'b0, "one in bit 0");
+    expect_read(IRQ_STATUS_ADDR, 32'h2, "one in bit 0");
+    hold_irq(1'b1, 2, "bit 1 kept");
+
+    // a byte write of byte 0 clears
+    register_write(IRQ_STATUS_ADDR, 32'h0000_0002, error, 3'd0);
+    if (error) fail("byte write of IRQ_STATUS answered ERROR");
+    expect_read(IRQ_STATUS_ADDR, 32'h0, "byte 0 write of bit 1");
+    hold_irq(1'b0, 2, "bit 1 cleared by a byte write");
+    expect_write(IRQ_ENABLE_ADDR, 32'h0, 1'b0, "restore");
+  endtask
+
+  // A reference pass finds the edge E after which the event has set the
+  // bit. Later passes place the data phase of a clearing write in the
+  // cycle that ends at E-1, E or E+1 and compare the bit after each edge
+  // from E-3 to E+3 with the rules.
+  task automatic test_sat_meet();
+    logic [65:0] commands [$];
+    real         start;
+    real         event_edge;
+    int          offsets [4]  = '{0, -1, 0, 1};
+    bit          entering [4] = '{1'b0, 1'b1, 1'b0, 1'b0};
+    string       cycles;
+    commands.push_back(saturated_site());
+    expect_write(IRQ_ENABLE_ADDR, 32'h2, 1'b0, "saturation enable");
+    replay_setup(800.0);
+
+    // pass 0 is the reference, the others place a write
+    sat_track = 1'b1;
+    sat_watch = 1'b1;
+    for (int pass = 0; pass < 4; pass++) begin
+      bit          trace [7];
+      bit          model [7];
+      bit          state;
+      logic [31:0] status;
+
+      // bit 1 as the pass needs it
+      if (!entering[pass]) expect_write(IRQ_STATUS_ADDR, 32'h2, 1'b0, "before a pass");
+      register_read(IRQ_STATUS_ADDR, status);
+      if (status[1] !== entering[pass])
+        fail($sformatf("pass %0d starts with IRQ_STATUS %h", pass, status));
+
+      replay_start(pass, start);
+      replay_pass(start, commands);
+      if (pass == 0) begin
+        wait_irq(2000, "reference pass", event_edge);
+        if (event_edge < 0.0) return;
+        event_edge -= start;
+        $display("reference pass: the event sets the bit at the edge %0.3f ns into the slot", event_edge);
+      end else begin
+        fork
+          begin
+            #(start + event_edge - 3.0 * FABRIC_NS + SKEW - $realtime);
+            for (int j = -3; j <= 3; j++) begin
+              @(irq_taken);
+              trace[j + 3] = irq_taken_value === 1'b1;
+            end
+          end
+          begin
+            access_t accesses [$];
+            answer_t answers [$];
+            accesses.push_back(write_access(IRQ_STATUS_ADDR, 32'h2));
+            #(start + event_edge + real'(offsets[pass] - 2) * FABRIC_NS + SKEW - $realtime);
+            ahb_run(accesses, answers);
+            if (answers[0].error || answers[0].waits != 0)
+              fail($sformatf("clearing write answered %s after %0d wait states",
+                             answers[0].error ? "ERROR" : "OKAY", answers[0].waits));
+          end
+        join
+        state = entering[pass];
+        for (int j = -3; j <= 3; j++) begin
+          if (j == 0)                state = 1'b1;
+          else if (j == offsets[pass]) state = 1'b0;
+          model[j + 3] = state;
+        end
+        cycles = $sformatf("clear in E%s: bit 1 after edges E-3 to E+3 is %0d%0d%0d%0d%0d%0d%0d",
+                           offset_text(offsets[pass]), trace[0], trace[1], trace[2], trace[3], trace[4], trace[5],
+                           trace[6]);
+        $display("%s", cycles);
+        if (trace != model)
+          fail($sformatf("%s, expected %0d%0d%0d%0d%0d%0d%0d", cycles, model[0], model[1], model[2], model[3],
+                         model[4], model[5], model[6]));
+      end
+      wait_sweep(4000);
+      check_sweep(1'b1, $sformatf("meet pass %0d", pass));
+      sat_settle();
+      register_read(IRQ_STATUS_ADDR, status);
+      if (status[1] !== (pass == 0 ? 1'b1 : model[6]))
+        fail($sformatf("pass %0d ends with IRQ_STATUS %h", pass, status));
+    end
+    report_delays();
+  endtask
+
+  task automatic test_sat_mask();
+    // bit 1 alone
+    run_sweep(saturated_rows(), "saturated rows");
+    expect_read(IRQ_STATUS_ADDR, 32'h3, "saturated rows");
+    expect_write(IRQ_STATUS_ADDR, 32'h1, 1'b0, "bit 0 cleared");
+    expect_read(IRQ_STATUS_ADDR, 32'h2, "bit 0 cleared");
+
+    hold_irq(1'b0, 20, "IRQ_ENABLE 0 with IRQ_STATUS 2");
+    expect_write(IRQ_ENABLE_ADDR, 32'h1, 1'b0, "sweep-done enable");
+    hold_irq(1'b0, 20, "IRQ_ENABLE 1 with IRQ_STATUS 2");
+    expect_write(IRQ_ENABLE_ADDR, 32'h2, 1'b0, "saturation enable");
+    hold_irq(1'b1, 20, "IRQ_ENABLE 2 with IRQ_STATUS 2");
+    expect_write(IRQ_ENABLE_ADDR, 32'h0, 1'b0, "disable");
+    hold_irq(1'b0, 20, "IRQ_ENABLE 0 again");
+    expect_write(IRQ_ENABLE_ADDR, 32'h3, 1'b0, "both enables");
+    hold_irq(1'b1, 20, "IRQ_ENABLE 3 with IRQ_STATUS 2");
+    expect_write(IRQ_ENABLE_ADDR, 32'h1, 1'b0, "sweep-done enable");
+    hold_irq(1'b0, 20, "IRQ_ENABLE 1 with IRQ_STATUS 2 again");
+
+    // bit 0 alone
+    expect_write(IRQ_STATUS_ADDR, 32'h2, 1'b0, "bit 1 cleared");
+    run_sweep(plain_sites(), "plain sites");
+    expect_read(IRQ_STATUS_ADDR, 32'h1, "plain sites");
+    hold_irq(1'b1, 20, "IRQ_ENABLE 1 with IRQ_STATUS 1");
+    expect_write(IRQ_ENABLE_ADDR, 32'h2, 1'b0, "saturation enable");
+    hold_irq(1'b0, 20, "IRQ_ENABLE 2 with IRQ_STATUS 1");
+    expect_write(IRQ_ENABLE_ADDR, 32'h0, 1'b0, "restore");
+  endtask
+
+  // The pass of each step replays the reference pass up to a compute reset
+  // that starts one clk cycle later than in the step before, from before
+  // the capture that carries the saturated site to after its event at E.
+  // A step is named by its clk cycles from the first clk edge after E.
+  localparam int RESET_FIRST = -14;
+  localparam int RESET_STEPS = 18;
+
+  task automatic test_sat_compute_reset();
+    logic [65:0] commands [$];
+    real         start;
+    real         event_edge;
+    real         clock_edge;
+    int          raised;
+    commands.push_back(saturated_site());
+    commands.push_back(plain_sites());
+    expect_write(IRQ_ENABLE_ADDR, 32'h3, 1'b0, "both enables");
+    replay_setup(1200.0);
+    raised = 0;
+
+    // reference pass
+    expect_write(IRQ_STATUS_ADDR, 32'h3, 1'b0, "before the reference pass");
+    replay_start(0, start);
+    replay_pass(start, commands);
+    wait_irq(2000, "reference pass", event_edge);
+    if (event_edge < 0.0) return;
+    clock_edge  = clk_edge_time - $floor((clk_edge_time - event_edge) / period_ns - 1.0e-6) * period_ns;
+    clock_edge -= start;
+    event_edge -= start;
+    expect_read(IRQ_STATUS_ADDR, 32'h2, "saturation event of the reference pass");
+    wait_sweep(6000);
+    check_sweep(1'b1, "reference pass");
+    check_counters("reference pass");
+    repeat (6) @(posedge fabric_clk);
+    expect_read(IRQ_STATUS_ADDR, 32'h3, "end of the reference pass");
+    $display("reference pass: event at %0.3f ns into the slot, next clk edge at %0.3f ns", event_edge,
+             clock_edge);
+
+    for (int step = 0; step < RESET_STEPS; step++) begin
+      real fall;
+      bit  legal_rise;
+      bit  cleared;
+      bit  settled;
+      int  offset;
+      offset = RESET_FIRST + step;
+      expect_write(IRQ_STATUS_ADDR, 32'h3, 1'b0, "before a pass");
+      expect_read(IRQ_STATUS_ADDR, 32'h0, "before a pass");
+      replay_start(step + 1, start);
+      replay_pass(start, commands);
+      fall       = start + clock_edge + real'(offset) * period_ns + 0.3;
+      legal_rise = 1'b0;
+      cleared    = 1'b0;
+      settled    = 1'b0;
+      fork
+        // the stepped reset
+        begin
+          #(fall - $realtime);
+          if (store_idle() && requested.size() == expected.size())
+            fail($sformatf("E%s clk: engine idle at the compute reset", offset_text(offset)));
+          rst_n = 1'b0;
+          #(compute_reset_ns());
+          rst_n = 1'b1;
+        end
+        begin
+          while (site_flush !== 1'b1) @(posedge clk);
+          reset_registers_view();
+          wait_flush_end();
+          repeat (12) @(posedge fabric_clk);
+          settled = 1'b1;
+        end
+
+        // irq may rise only at E, and must there if the reset began after E-1
+        begin
+          bit last;
+          #(start + event_edge - 4.0 * FABRIC_NS + SKEW - $realtime);
+          @(irq_taken);
+          last = irq_taken_value === 1'b1;
+          for (int j = -3; !settled; j++) begin
+            @(irq_taken);
+            if (irq_taken_value === 1'b1 && !last) begin
+              if (j == 0) legal_rise = 1'b1;
+              else fail($sformatf("E%s clk: irq rose after the edge E%s", offset_text(offset), offset_text(j)));
+            end
+            if (j == 0 && irq_taken_value !== 1'b1 && fall > start + event_edge - FABRIC_NS)
+              fail($sformatf("E%s clk: event at E dropped by a compute reset that began after E-1",
+                             offset_text(offset)));
+            last = irq_taken_value === 1'b1;
+          end
+        end
+
+        // both registers read through the reset
+        begin
+          #(fall - 2.0 * FABRIC_NS - $realtime);
+          fabric_step();
+          while (!settled) begin
+            access_t accesses [$];
+            answer_t answers [$];
+            accesses.push_back(read_access(IRQ_STATUS_ADDR));
+            accesses.push_back(read_access(IRQ_ENABLE_ADDR));
+            ahb_run(accesses, answers);
+            if (answers[1].data !== 32'h3)
+              fail($sformatf("E%s clk: IRQ_ENABLE reads %h around the compute reset", offset_text(offset),
+                             answers[1].data));
+            if (answers[0].data[0] !== 1'b0)
+              fail($sformatf("E%s clk: IRQ_STATUS reads %h, sweep-done set by the compute reset",
+                             offset_text(offset), answers[0].data));
+            if (answers[0].data[1] === 1'b1) begin
+              if (!legal_rise || cleared)
+                fail($sformatf("E%s clk: IRQ_STATUS reads %h around the compute reset", offset_text(offset),
+                               answers[0].data));
+              accesses.delete();
+              accesses.push_back(write_access(IRQ_STATUS_ADDR, 32'h2));
+              ahb_run(accesses, answers);
+              cleared = 1'b1;
+            end
+          end
+        end
+      join
+      raised += legal_rise;
+
+      // after the reset
+      expect_read(IRQ_STATUS_ADDR, 32'h0, $sformatf("E%s clk: after the compute reset", offset_text(offset)));
+      expect_read(IRQ_ENABLE_ADDR, 32'h3, $sformatf("E%s clk: after the compute reset", offset_text(offset)));
+      check_counters($sformatf("E%s clk: after the compute reset", offset_text(offset)));
+      if (irq !== 1'b0) fail($sformatf("E%s clk: irq set after the compute reset", offset_text(offset)));
+
+      // a new saturated site sets the bit
+      queue_walk(saturated_site());
+      send_command(saturated_site());
+      wait_sweep(4000);
+      check_sweep(1'b1, $sformatf("E%s clk: after the compute reset", offset_text(offset)));
+      repeat (6) @(posedge fabric_clk);
+      expect_read(IRQ_STATUS_ADDR, 32'h3,
+                  $sformatf("E%s clk: sweep after the compute reset", offset_text(offset)));
+      check_counters($sformatf("E%s clk: sweep after the compute reset", offset_text(offset)));
+    end
+    $display("compute reset from E%s to E%s clk: event at E raised in %0d of %0d passes",
+             offset_text(RESET_FIRST), offset_text(RESET_FIRST + RESET_STEPS - 1), raised, RESET_STEPS);
+  endtask
+
+  // Both registers read through a compute reset, irq held, until the
+  // engine is out of reset and 12 fabric_clk cycles more.
+  task automatic read_through_compute_reset(logic [31:0] status, logic [31:0] enable, string what);
+    bit settled;
+    settled = 1'b0;
+    fork
+      compute_reset(compute_reset_ns());
+      begin
+        while (site_flush !== 1'b1) @(posedge clk);
+        reset_registers_view();
+        wait_flush_end();
+        repeat (12) @(posedge fabric_clk);
+        settled = 1'b1;
+      end
+      begin
+        fabric_step();
+        while (!settled) begin
+          access_t accesses [$];
+          answer_t answers [$];
+          accesses.push_back(read_access(IRQ_STATUS_ADDR));
+          accesses.push_back(read_access(IRQ_ENABLE_ADDR));
+          ahb_run(accesses, answers);
+          if (answers[0].data !== status || answers[1].data !== enable)
+            fail($sformatf("%s: IRQ_STATUS %h and IRQ_ENABLE %h, expected %h and %h", what,
+                           answers[0].data, answers[1].data, status, enable));
+          if (irq !== (|(status & enable))) fail($sformatf("%s: irq is %b", what, irq));
+        end
+      end
+    join
+  endtask
+
+  task automatic test_reset_traffic(string reset_kind);
+    int count;
+    int checked;
+    int rises;
+
+    // sweep-done set, saturation enabled
+    run_sweep(plain_sites(), "before the traffic");
+    expect_read(IRQ_STATUS_ADDR, 32'h1, "before the traffic");
+    expect_write(IRQ_ENABLE_ADDR, 32'h2, 1'b0, "saturation enable");
+    sat_track = 1'b1;
+    sat_watch = 1'b1;
+
+    // traffic, then bit 1 left set in its middle
+    model_walk(0, expected);
+    count = expected.size();
+    send_command(command_words[0][65:0]);
+    fork
+      clear_saturation();
+      begin
+        while (completed.size() < MID_TRAFFIC) @(posedge clk);
+        clear_stop = 1'b1;
+      end
+    join
+    while (irq !== 1'b1 && completed.size() < count) @(posedge clk);
+    fabric_step();
+    if (irq !== 1'b1) fail("IRQ_STATUS[1] not set in the traffic");
+    if (!saturated_in_flight()) fail("no saturated site in flight at the reset");
+
+    if (reset_kind == "fabric") begin
+      access_t accesses [$];
+      answer_t answers [$];
+
+      // both registers to 0
+      sat_watch = 1'b0;
+      fabric_rst_n = 1'b0;
+      repeat (4) begin
+        fabric_step();
+        if (irq !== 1'b0) fail("irq set in the fabric reset");
+      end
+      fabric_rst_n = 1'b1;
+      accesses.push_back(read_access(IRQ_STATUS_ADDR));
+      accesses.push_back(read_access(IRQ_ENABLE_ADDR));
+      accesses.push_back(write_access(IRQ_ENABLE_ADDR, 32'h2));
+      accesses.push_back(read_access(IRQ_ENABLE_ADDR));
+      ahb_run(accesses, answers);
+      if (answers[0].data !== 32'h0 || answers[1].data !== 32'h0)
+        fail($sformatf("IRQ_STATUS %h and IRQ_ENABLE %h after the fabric reset", answers[0].data, answers[1].data));
+      if (answers[2].error || answers[3].data !== 32'h2)
+        fail($sformatf("IRQ_ENABLE write after the fabric reset answered %s, reads %h",
+                       answers[2].error ? "ERROR" : "OKAY", answers[3].data));
+
+      // sites counted well after the reset set the bit again
+      checked = sat_checked;
+      sat_watch = 1'b1;
+      fork
+        clear_saturation();
+        begin
+          wait_sweep(count * SLOT + 4000, 1'b0);
+          sat_settle();
+          clear_stop = 1'b1;
+        end
+      join
+      wait_sweep(100);
+      check_sweep(1'b1, "fabric reset in the traffic");
+      check_counters("fabric reset in the traffic");
+      report_delays();
+      if (sat_checked == checked) fail("no saturated site checked after the fabric reset");
+      $display("%0d saturated sites checked after the fabric reset", sat_checked - checked);
+    end else begin
+      // values kept through a reset with bit 1 set
+      read_through_compute_reset(32'h3, 32'h2, "compute reset with IRQ_STATUS 3");
+      check_counters("after the compute reset");
+
+      // no event from a reset with bit 1 clear
+      expect_write(IRQ_STATUS_ADDR, 32'h3, 1'b0, "both bits cleared");
+      expect_read(IRQ_STATUS_ADDR, 32'h0, "both bits cleared");
+      model_walk(0, expected);
+      send_command(command_words[0][65:0]);
+      rises = sat_rises;
+      fork
+        clear_saturation();
+        begin
+          while (completed.size() < MID_TRAFFIC) @(posedge clk);
+          if (!saturated_in_flight()) fail("no saturated site in flight at the second reset");
+          fork
+            compute_reset(compute_reset_ns());
+            begin
+              while (site_flush !== 1'b1) @(posedge clk);
+              reset_registers_view();
+            end
+          join
+          wait_flush_end();
+          repeat (200) @(posedge fabric_clk);
+          clear_stop = 1'b1;
+        end
+      join
+      expect_read(IRQ_STATUS_ADDR, 32'h0, "after a compute reset in the traffic");
+      expect_read(IRQ_ENABLE_ADDR, 32'h2, "after a compute reset in the traffic");
+      check_counters("after the second compute reset");
+      $display("%0d rises of IRQ_STATUS[1] around the second compute reset", sat_rises - rises);
+
+      // the bit set again after the reset
+      checked = sat_checked;
+      fork
+        clear_saturation();
+        begin
+          queue_walk(saturated_rows());
+          send_command(saturated_rows());
+          wait_sweep(6000, 1'b0);
+          sat_settle();
+          clear_stop = 1'b1;
+        end
+      join
+      wait_sweep(100);
+      check_sweep(1'b1, "after the compute resets");
+      check_counters("after the compute resets");
+      report_delays();
+      if (sat_checked == checked) fail("no saturated site checked after the compute reset");
+    end
+  endtask
+
+  // Each round starts with both bits of both registers set and puts one of
+  // three accesses in the first cycle after the reset, the other two and
+  // the read-backs behind it.
+  task automatic test_first_access(string reset_kind);
+    int config_waits;
+    config_waits = reset_kind == "fabric" ? 13 : 10;
+
+    for (int round = 0; round < 3; round++) begin
+      access_t     first [3];
+      access_t     accesses [$];
+      answer_t     answers [$];
+      logic [31:0] written;
+      logic [31:0] status;
+      string       what;
+      what    = $sformatf("%s reset, round %0d", reset_kind, round);
+      written = 32'h0101_0101 * (round + 3);
+      expect_write(IRQ_ENABLE_ADDR, 32'h3, 1'b0, "both enables");
+      run_sweep(saturated_rows(), what);
+      expect_read(IRQ_STATUS_ADDR, 32'h3, what);
+      expect_write(LATTICE_ADDR, 32'h0707_0703, 1'b0, what);
+
+      // Set element by element, because Verilator 5.046 takes only element 0
+      // of an array pattern of function calls and leaves the others idle.
+      first[0] = read_access(IRQ_STATUS_ADDR);
+      first[1] = write_access(IRQ_ENABLE_ADDR, 32'h2);
+      first[2] = write_access(LATTICE_ADDR, written);
+      for (int i = 0; i < 3; i++) accesses.push_back(first[(round + i) % 3]);
+      accesses.push_back(read_access(IRQ_ENABLE_ADDR));
+      accesses.push_back(read_access(IRQ_STATUS_ADDR));
+      accesses.push_back(read_access(LATTICE_ADDR));
+
+      if (reset_kind == "fabric") begin
+        status = 32'h0;
+        fabric_step();
+        fabric_rst_n = 1'b0;
+        repeat (4) fabric_step();
+        fabric_rst_n = 1'b1;
+      end else begin
+        real boundary;
+        status = 32'h3;
+        fork
+          compute_reset(compute_reset_ns());
+          begin
+            while (site_flush !== 1'b1) @(posedge clk);
+            reset_registers_view();
+          end
+        join
+        boundary = $realtime + 28.0 * period_ns + 2.0 * FABRIC_NS;
+        fabric_step();
+        while ($realtime - SKEW + FABRIC_NS <= boundary) fabric_step();
+      end
+      ahb_run(accesses, answers);
+
+      for (int i = 0; i < accesses.size(); i++) begin
+        access_t access;
+        answer_t answer;
+        access = accesses[i];
+        answer = answers[i];
+        if (answer.error)
+          fail($sformatf("%s: access %0d to %h answered ERROR", what, i, access.address));
+        if (access.address == LATTICE_ADDR && access.write) begin
+          if (answer.waits > config_waits)
+            fail($sformatf("%s: LATTICE write after %0d wait states", what, answer.waits));
+          $display("%s: LATTICE write as access %0d, %0d wait states", what, i, answer.waits);
+          continue;
+        end
+        if (answer.waits != 0)
+          fail($sformatf("%s: access %0d to %h after %0d wait states", what, i, access.address, answer.waits));
+        if (access.write) continue;
+        if (access.address == IRQ_STATUS_ADDR && answer.data !== status)
+          fail($sformatf("%s: IRQ_STATUS reads %h as access %0d, expected %h", what, answer.data, i, status));
+        if (access.address == IRQ_ENABLE_ADDR && answer.data !== 32'h2)
+          fail($sformatf("%s: IRQ_ENABLE reads %h, expected 2", what, answer.data));
+        if (access.address == LATTICE_ADDR && answer.data !== written)
+          fail($sformatf("%s: LATTICE reads %h, expected %h", what, answer.data, written));
+      end
+      expect_write(LATTICE_ADDR, LATTICE_RESET, 1'b0, "restore");
+      expect_write(IRQ_STATUS_ADDR, 32'h3, 1'b0, "restore");
+    end
+
+    // a configuration write whose address phase ends in the compute reset
+    if (reset_kind == "compute") begin
+      real     boundary;
+      bit      error;
+      access_t accesses [$];
+      answer_t answers [$];
+      fork
+        compute_reset(compute_reset_ns());
+        begin
+          while (site_flush !== 1'b1) @(posedge clk);
+          reset_registers_view();
+        end
+      join
+      boundary = $realtime + 27.0 * period_ns + FABRIC_NS;
+      fabric_step();
+      while ($realtime - SKEW + 2.0 * FABRIC_NS <= boundary) fabric_step();
+      accesses.push_back(write_access(LATTICE_ADDR, 32'h0606_0606));
+      ahb_run(accesses, answers);
+      if (!answers[0].error) fail("LATTICE write at the end of the compute reset answered OKAY");
+      wait_flush_end();
+      expect_read(LATTICE_ADDR, LATTICE_RESET, "after the rejected write");
+    end
+  endtask
+
+  task automatic test_sat();
+    begin_part("sat_set");
+    test_sat_set();
+    begin_part("sat_clear");
+    test_sat_clear();
+    begin_part("sat_meet");
+    test_sat_meet();
+    begin_part("sat_mask");
+    test_sat_mask();
+    end_part();
+  endtask
+
+  task automatic test_sat_resets();
+    begin_part("sat_compute_reset");
+    test_sat_compute_reset();
+    begin_part("reset_traffic compute");
+    test_reset_traffic("compute");
+    begin_part("reset_traffic fabric");
+    test_reset_traffic("fabric");
+    begin_part("first_access compute");
+    test_first_access("compute");
+    begin_part("first_access fabric");
+    test_first_access("fabric");
+    end_part();
+  endtask
+
+  // =========================================================================
   // Main
   // =========================================================================
 
@@ -1690,6 +2774,8 @@
         "both_resets":    test_both_resets();
         "config_race":    test_config_race(12);
         "backpressure":   test_backpressure();
+        "sat":            test_sat();
+        "sat_resets":     test_sat_resets();
         default:          fail({"unknown test ", test});
       endcase
 
