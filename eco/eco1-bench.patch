diff --git a/tb/tarazona_mc_tb.sv b/tb/tarazona_mc_tb.sv
--- a/tb/tarazona_mc_tb.sv
+++ b/tb/tarazona_mc_tb.sv
@@ -48,6 +48,12 @@ module tarazona_mc_tb;
   // every macro holds all ones
   localparam int MBIST_ABORT_CYCLES = 1800;
 
+  // BLOCKS lags the core's count by up to four hclk cycles; a count is compared once it has stood
+  // still for COUNT_SETTLE_CYCLES
+  localparam int COUNT_CROSSING_HCLK = 4;
+  localparam int COUNT_SETTLE_CYCLES = 40;
+  localparam int POST_RESET_STARTS = 24;
+
   // ports
   logic core_clk;
   logic core_rst_n;
@@ -188,6 +194,9 @@ module tarazona_mc_tb;
   always @(posedge core_clk) cycle <= cycle + 1;
   always @(posedge hclk) hcycle <= hcycle + 1;
 
+  real hclk_rise_at = 0.0;
+  always @(posedge hclk) hclk_rise_at = $realtime;
+
   // partition state as the bench expects it, by the cycle in which a beat is at the top's pins
 
   tmc_block set_content [PARTITIONS][2];
@@ -239,6 +248,15 @@ module tarazona_mc_tb;
   int blocks_high = 0;
   int count_epoch = 0;
 
+  // BLOCKS read in every hclk cycle across a reset
+  bit count_trial_on = 1'b0;
+  bit count_reads_on = 1'b0;
+  bit count_gaps_allowed = 1'b0;
+  int count_before = 0;
+  int count_floor = 0;
+  longint clear_hcycle = 0;
+  longint count_read_hcycle = 0;
+
   int mbist_state = MBIST_OFF;
   longint values_from = 0;
   bit [127:0] spray_beats [longint];
@@ -884,6 +902,38 @@ module tarazona_mc_tb;
     end
   endfunction
 
+  // clear_hcycle is the hclk cycle of the core reset's first core_clk edge
+  function automatic void check_count_trial(logic [31:0] got);
+    int value;
+    longint after;
+    if (!count_gaps_allowed && count_read_hcycle != 0 && hcycle != count_read_hcycle + 1) begin
+      fail($sformatf("bench: BLOCKS not read in hclk cycles %0d to %0d", count_read_hcycle + 1, hcycle - 1));
+    end
+    count_read_hcycle = hcycle;
+    if ($isunknown(got) || got[31:16] !== '0) begin
+      fail($sformatf("BLOCKS reads %h across a reset, count before the reset %0d", got, count_before));
+      return;
+    end
+    value = int'(got[15:0]);
+    after = hcycle - clear_hcycle;
+    if (after <= 0) begin
+      if (value != count_before) begin
+        fail($sformatf("BLOCKS reads %0d (0x%04h) before the core reset, count before the reset %0d", value, value,
+                       count_before));
+      end
+    end else if (after < COUNT_CROSSING_HCLK) begin
+      if (value != count_before && value != 0) begin
+        fail($sformatf("BLOCKS reads %0d (0x%04h) %0d hclk cycles into the core reset, count before the reset %0d, expected that or 0",
+                       value, value, after, count_before));
+      end
+    end else if (value < count_floor || value > blocks_high) begin
+      fail($sformatf("BLOCKS reads %0d (0x%04h) %0d hclk cycles into the core reset, count before the reset %0d, expected %0d to %0d",
+                     value, value, after, count_before, count_floor, blocks_high));
+    end else begin
+      count_floor = value;
+    end
+  endfunction
+
   function automatic void check_read(ahb_transfer transfer);
     logic [31:0] got;
     logic [31:0] expected;
@@ -905,7 +955,8 @@ module tarazona_mc_tb;
         return;
       end
       REG_BLOCKS: begin
-        check_blocks_read(got);
+        if (count_trial_on) check_count_trial(got);
+        else check_blocks_read(got);
         return;
       end
       REG_STATUS: begin
@@ -996,6 +1047,7 @@ module tarazona_mc_tb;
     end
 
     // next address phase
+    if (count_reads_on && ahb_queue.size() == 0) ahb_queue.push_back(ahb_read_transfer(REG_BLOCKS));
     if (ahb_queue.size() > 0 && ahb_queue[0].at_edge != 0 && ahb_queue[0].at_edge < next_edge) begin
       fail($sformatf("bench: AHB transfer planned for edge %0d issued late", ahb_queue[0].at_edge));
       ahb_queue[0].at_edge = 0;
@@ -2183,6 +2235,9 @@ module tarazona_mc_tb;
       if (!core_alone) wait_cycle(last);
       ahb_read_all();
     end
+
+    ahb_configure(1'b1, shadow_mode);
+    count_reset_trials();
     final_checks();
   endtask
 
@@ -2312,6 +2367,136 @@ module tarazona_mc_tb;
     final_checks();
   endtask
 
+  // block count across resets
+
+  // the cycle after the last pixel slot of every block in flight
+  function automatic longint pixels_end();
+    longint last;
+    last = cycle;
+    foreach (active_blocks[k]) begin
+      if (active_blocks[k].first_due + 2 * (BLOCK_PIXELS - 1) >= last) last = active_blocks[k].first_due + 2 * (BLOCK_PIXELS - 1) + 1;
+    end
+    return last;
+  endfunction
+
+  // STARTs in every cycle up to the target count, early ones included
+  task automatic ramp_count(int target);
+    longint first;
+    int steps;
+    steps = target - blocks_high;
+    if (steps < 0 || blocks_low != blocks_high || !enable_certain()) begin
+      fail($sformatf("bench: count %0d to %0d to %0d cannot be ramped", blocks_low, blocks_high, target));
+      return;
+    end
+    first = cycle + 4;
+    for (int n = 0; n < steps; n++) plan::start(first + n, n[0], n[0]);
+    wait_cycle(first + steps + COUNT_SETTLE_CYCLES);
+  endtask
+
+  task automatic count_trial_begin(bit gaps_allowed);
+    count_before = blocks_high;
+    count_floor = 0;
+    clear_hcycle = 64'h7fff_ffff_ffff_ffff;
+    count_read_hcycle = 0;
+    count_gaps_allowed = gaps_allowed;
+    count_trial_on = 1'b1;
+    count_reads_on = 1'b1;
+  endtask
+
+  // the last read is taken at the next edge and checked at the falling edge after it
+  task automatic count_reads_stop();
+    count_reads_on = 1'b0;
+    repeat (3) @(negedge hclk);
+  endtask
+
+  // a core reset whose first core_clk edge comes phase whole core_clk periods before a rising hclk
+  // edge, called at a falling core_clk edge. At phase 0 the bits cleared by that edge reach the hclk
+  // edge within the crossing's 1 ns bound, where a synchronizer may take them late.
+  function automatic void plan_core_reset(longint earliest, int phase, int length);
+    for (longint c = earliest; c < earliest + 4; c++) begin
+      real clear_at;
+      longint rises;
+      real to_hclk;
+      clear_at = $realtime + real'(c - cycle) * core_period + core_period / 2.0;
+      rises = longint'($floor((clear_at - hclk_rise_at) / HCLK_PERIOD));
+      to_hclk = hclk_rise_at + real'(rises + 1) * HCLK_PERIOD - clear_at;
+      if (int'($floor(to_hclk / core_period)) == phase) begin
+        clear_hcycle = hcycle + rises;
+        core_reset(c, length);
+        return;
+      end
+    end
+    fail($sformatf("bench: no core reset at phase %0d", phase));
+  endfunction
+
+  task automatic count_across_core_reset(int count, int phase, int length, bit with_hresetn);
+    longint first;
+    bit [1:0] mode;
+    mode = shadow_mode;
+    ramp_count(count);
+    count_trial_begin(with_hresetn);
+    repeat (6) @(negedge hclk);
+    @(negedge core_clk);
+    plan_core_reset(cycle + 6, phase, length);
+    if (with_hresetn) ahb_reset_pulse(clear_hcycle + 1, 2);
+    wait_cycle(core_reset_last + 2);
+    while (settle_pending) @(negedge core_clk);
+
+    // hresetn cleared CTRL, so the core is enabled again before the count steps up
+    if (with_hresetn) begin
+      count_reads_stop();
+      ahb_configure(1'b1, mode);
+      count_reads_on = 1'b1;
+      count_read_hcycle = 0;
+    end
+
+    // a block cut by the reset keeps its pixel slots in the bench's model
+    first = pixels_end() - PIXEL_LATENCY;
+    if (first < cycle + 4) first = cycle + 4;
+    for (int n = 0; n < POST_RESET_STARTS; n++) plan::start(first + n, n[0], n[0]);
+    wait_cycle(first + POST_RESET_STARTS + COUNT_SETTLE_CYCLES);
+    count_reads_stop();
+    count_trial_on = 1'b0;
+    if (count_floor != blocks_high) begin
+      fail($sformatf("BLOCKS settles at %0d after the core reset, count %0d", count_floor, blocks_high));
+    end
+  endtask
+
+  // hresetn alone keeps the count
+  task automatic count_across_hresetn(int count);
+    bit [1:0] mode;
+    mode = shadow_mode;
+    ramp_count(count);
+    count_trial_begin(1'b1);
+    repeat (4) @(negedge hclk);
+    ahb_reset_pulse(hcycle + 2, 2);
+    repeat (8) @(negedge hclk);
+    count_reads_stop();
+    count_trial_on = 1'b0;
+    ahb_configure(1'b1, mode);
+  endtask
+
+  // counts whose Gray code has 10, 12, 14 and 16 bits set (0x03ff, 0x0fff, 0x3fff, 0xffff), all of
+  // which a core reset clears in one edge
+  task automatic count_reset_trials();
+    count_across_core_reset(682, 0, 4, 1'b0);
+    count_across_core_reset(682, 1, 4, 1'b0);
+    count_across_core_reset(682, 2, 40, 1'b0);
+    count_across_core_reset(2730, 0, 9, 1'b0);
+    count_across_core_reset(2730, 0, 4, 1'b1);
+    count_across_hresetn(10922);
+    count_across_core_reset(10922, 0, 4, 1'b0);
+    count_across_core_reset(43690, 0, 4, 1'b0);
+    wait_cycle(pixels_end());
+  endtask
+
+  task automatic run_count_resets();
+    initialize();
+    ahb_configure(1'b1, 2'd0);
+    count_reset_trials();
+    final_checks();
+  endtask
+
   // index of the macro that +macro_fault names, and its partition, or -1 for every partition
   function automatic int number_after(string text, string key);
     for (int first = 0; first + key.len() <= text.len(); first++) begin
@@ -2504,6 +2689,7 @@ module tarazona_mc_tb;
       "mbist_fault": run_mbist_fault();
       "side_window": run_side_window();
       "after_reset": run_after_reset();
+      "count_resets": run_count_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -2514,7 +2700,8 @@ module tarazona_mc_tb;
     case (test_name)
       "workload": watchdog_ns = 20000.0;
       "tap_mbist": watchdog_ns = 120000.0;
-      "config_resets", "resets": watchdog_ns = 60000.0;
+      "config_resets": watchdog_ns = 60000.0;
+      "resets", "count_resets": watchdog_ns = 150000.0;
       default: watchdog_ns = 30000.0;
     endcase
     #(watchdog_ns);
diff --git a/tb/tmc_bus_pkg.sv b/tb/tmc_bus_pkg.sv
--- a/tb/tmc_bus_pkg.sv
+++ b/tb/tmc_bus_pkg.sv
@@ -10,7 +10,7 @@ package tmc_bus_pkg;
   localparam logic [11:0] REG_STATUS      = 12'h018;
 
   localparam logic [15:0] IDENT_PART     = 16'h7AC0;
-  localparam logic [7:0]  IDENT_REVISION = 8'h01;
+  localparam logic [7:0]  IDENT_REVISION = 8'h02;
 
   // AHB-Lite encodings
   localparam logic [1:0] HTRANS_IDLE   = 2'b00;
diff --git a/tb/tmc_sync_metastable.sv b/tb/tmc_sync_metastable.sv
new file mode 100644
--- /dev/null
+++ b/tb/tmc_sync_metastable.sv
@@ -0,0 +1,61 @@
+// stands in for rtl/common/tmc_sync.sv in the metastability run alone
+module tmc_sync #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic [WIDTH-1:0] stage1;
+  logic [WIDTH-1:0] stage2;
+  logic [WIDTH-1:0] last_d;
+  realtime changed_at [WIDTH];
+  realtime window;
+  longint unsigned draw_state;
+
+  function automatic bit draw_late();
+    draw_state = draw_state ^ (draw_state << 13);
+    draw_state = draw_state ^ (draw_state >> 7);
+    draw_state = draw_state ^ (draw_state << 17);
+    return draw_state[40];
+  endfunction
+
+  // the window defaults to the crossings' 1 ns timing bound, and each instance draws from a
+  // stream of its own, seeded by +seed and its path
+  initial begin
+    int seed;
+    int window_ps;
+    string path;
+    seed = 1;
+    window_ps = 1000;
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("sync_window_ps=%d", window_ps));
+    window = window_ps * 1ps;
+    path = $sformatf("%m");
+    draw_state = 64'h9e3779b97f4a7c15 ^ (64'(unsigned'(seed)) * 64'hbf58476d1ce4e5b9);
+    for (int i = 0; i < path.len(); i++) draw_state = (draw_state ^ 64'(path[i])) * 64'h100000001b3;
+    if (draw_state == 0) draw_state = 64'h1;
+    foreach (changed_at[i]) changed_at[i] = -1.0e9;
+  end
+
+  always @(d) begin
+    for (int i = 0; i < WIDTH; i++) begin
+      if (d[i] !== last_d[i]) changed_at[i] = $realtime;
+    end
+    last_d = d;
+  end
+
+  // a bit that changed within the window before the edge is taken one cycle late with
+  // probability 1/2: the first stage keeps its old value
+  always @(posedge clk) begin
+    for (int i = 0; i < WIDTH; i++) begin
+      if ($realtime - changed_at[i] < window && draw_late()) stage1[i] <= stage1[i];
+      else stage1[i] <= d[i];
+    end
+    stage2 <= stage1;
+  end
+
+  assign q = stage2;
+
+endmodule
