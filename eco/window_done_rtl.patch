--- a/rtl/top/embc_regs_core.v
+++ b/rtl/top/embc_regs_core.v
@@ -140,6 +140,7 @@
   reg  [31:0] halve_period_reg;
   reg         irq_enable_reg;
   reg         halve_done_enable_reg;
+  reg         window_done_enable_reg;
 
   wire        config_write = write & ((req_index == INDEX_CTRL) | (req_index == INDEX_BASE_LO) |
                                       (req_index == INDEX_BASE_HI) | (req_index == INDEX_HALVE_PERIOD) |
@@ -161,6 +162,7 @@
       halve_period_reg <= 32'h00010000;
       irq_enable_reg <= 1'b0;
       halve_done_enable_reg <= 1'b0;
+      window_done_enable_reg <= 1'b0;
     end else begin
       if (req_index == INDEX_CTRL) begin
         enable_reg <= req_wdata[0];
@@ -175,6 +177,7 @@
       if (req_index == INDEX_IRQ_ENABLE) begin
         irq_enable_reg <= req_wdata[0];
         halve_done_enable_reg <= req_wdata[1];
+        window_done_enable_reg <= req_wdata[2];
       end
     end
   end
@@ -239,6 +242,7 @@
   // A pass that ends in the cycle of a clear leaves the status set.
   reg         halving_last;
   reg         halve_done_reg;
+  reg         window_done_reg;
 
   wire        halve_done_clear = write & (req_index == INDEX_IRQ_STATUS) & req_wdata[1];
   wire        halve_done_set = halving_last & ~status_halving;
@@ -268,7 +272,8 @@
         irq_status_reg <= 1'b0;
       if (event_fill_error && status_open)
         error_key <= event_fill_error_key;
-      irq_level_reg <= (irq_status_reg & irq_enable_reg) | (halve_done_reg & halve_done_enable_reg);
+      irq_level_reg <= (irq_status_reg & irq_enable_reg) | (halve_done_reg & halve_done_enable_reg) |
+                       (window_done_reg & window_done_enable_reg);
     end
   end
 
@@ -339,6 +344,28 @@
     end
   end
 
+  // Window end status
+  // The window closes when its count goes from non-zero to 0, counted down
+  // or written. A window that closes in the cycle of a clear leaves the
+  // status set.
+  reg         window_open_last;
+
+  wire        window_done_clear = write & (req_index == INDEX_IRQ_STATUS) & req_wdata[2];
+  wire        window_done_set = window_open_last & ~window_open;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      window_open_last <= 1'b0;
+      window_done_reg <= 1'b0;
+    end else begin
+      window_open_last <= window_open;
+      if (window_done_set)
+        window_done_reg <= 1'b1;
+      else if (window_done_clear)
+        window_done_reg <= 1'b0;
+    end
+  end
+
   // Select the read data
   reg  [31:0] read_value;
 
@@ -350,8 +377,8 @@
       INDEX_BASE_LO:      read_value = {base_reg[31:7], 7'd0};
       INDEX_BASE_HI:      read_value = {16'd0, base_reg[47:32]};
       INDEX_HALVE_PERIOD: read_value = halve_period_reg;
-      INDEX_IRQ_STATUS:   read_value = {30'd0, halve_done_reg, irq_status_reg};
-      INDEX_IRQ_ENABLE:   read_value = {30'd0, halve_done_enable_reg, irq_enable_reg};
+      INDEX_IRQ_STATUS:   read_value = {29'd0, window_done_reg, halve_done_reg, irq_status_reg};
+      INDEX_IRQ_ENABLE:   read_value = {29'd0, window_done_enable_reg, halve_done_enable_reg, irq_enable_reg};
       INDEX_ERR_KEY_LO:   read_value = error_key[31:0];
       INDEX_ERR_KEY_HI:   read_value = {24'd0, error_key[39:32]};
       INDEX_LOOKUPS:      read_value = count_lookups;
