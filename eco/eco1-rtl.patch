diff --git a/rtl/top/tmc_ahb_regs.sv b/rtl/top/tmc_ahb_regs.sv
--- a/rtl/top/tmc_ahb_regs.sv
+++ b/rtl/top/tmc_ahb_regs.sv
@@ -35,7 +35,7 @@ module tmc_ahb_regs #(
   localparam logic [2:0] IDENT       = 3'd5;
   localparam logic [2:0] STATUS      = 3'd6;
 
-  localparam logic [31:0] IDENT_VALUE = {16'h7AC0, 8'h01, 8'(PARTITIONS)};
+  localparam logic [31:0] IDENT_VALUE = {16'h7AC0, 8'h02, 8'(PARTITIONS)};
 
   logic       transfer;
   logic       address_hit;
diff --git a/rtl/top/tmc_cdc.sv b/rtl/top/tmc_cdc.sv
--- a/rtl/top/tmc_cdc.sv
+++ b/rtl/top/tmc_cdc.sv
@@ -44,6 +44,10 @@ module tmc_cdc #(
   logic [15:0]           block_binary;
   logic [15:0]           block_gray;
   logic [15:0]           block_gray_sync;
+  logic [15:0]           block_gray_late;
+  logic [2:0]            live_delay;
+  logic                  count_live;
+  logic                  count_live_sync;
 
   // hclk side of the configuration handshake
   tmc_sync #(
@@ -178,9 +182,38 @@ module tmc_cdc #(
     .q   (block_gray_sync)
   );
 
+  // A core reset clears every bit of the gray count in one edge, so one hclk
+  // sample can be torn. The count is marked live again only 8 cycles after
+  // the reset ends, which keeps the mark low for more than three hclk periods,
+  // and the gray sample is delayed by one hclk cycle, so a torn sample reaches
+  // the decoder no earlier than the mark's fall and reads 0.
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      live_delay <= 3'd0;
+      count_live <= 1'b0;
+    end else begin
+      if (live_delay != 3'd7) begin
+        live_delay <= live_delay + 3'd1;
+      end
+      count_live <= live_delay == 3'd7;
+    end
+  end
+
+  tmc_sync #(
+    .WIDTH (1)
+  ) u_live_sync (
+    .clk (hclk),
+    .d   (count_live),
+    .q   (count_live_sync)
+  );
+
+  always_ff @(posedge hclk) begin
+    block_gray_late <= block_gray_sync;
+  end
+
   always_comb begin
     for (int i = 0; i < 16; i++) begin
-      block_count[i] = ^(block_gray_sync >> i);
+      block_count[i] = count_live_sync && ^(block_gray_late >> i);
     end
   end
 
