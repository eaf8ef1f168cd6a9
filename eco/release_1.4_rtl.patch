diff -ru a/rtl/top/embc_input_stage.v b/rtl/top/embc_input_stage.v
--- a/rtl/top/embc_input_stage.v	2026-12-23 05:40:52.026062612 +0000
+++ b/rtl/top/embc_input_stage.v	2026-12-23 05:43:59.228320081 +0000
@@ -158,7 +158,7 @@
       accept_open <= 1'b0;
       ready_register <= 1'b0;
     end else begin
-      accept_open <= enable & banks_ready & sketch_ready;
+      accept_open <= banks_ready & sketch_ready;
       ready_register <= (in_flight < QUEUE_DEPTH) & enable & banks_ready & sketch_ready;
     end
   end
diff -ru a/rtl/top/embc_output_stage.v b/rtl/top/embc_output_stage.v
--- a/rtl/top/embc_output_stage.v	2026-12-23 05:40:52.026205709 +0000
+++ b/rtl/top/embc_output_stage.v	2026-12-23 05:43:59.231740995 +0000
@@ -32,7 +32,12 @@
   reg          bag_sent_reg;
 
   wire         buffer_empty = (write_pointer == read_pointer);
-  wire         pop = output_valid & rst_sync_n & sum_ready;
+  // Pop on the registered valid
+  // The reset's asynchronous assertion only forces the port's valid low. A
+  // beat popped in the cycle before the registered reset is lost with the
+  // rest of the cluster's state, and the output register's gate never sees
+  // that edge.
+  wire         pop = output_valid & sum_ready;
   wire         load_output = ~buffer_empty & (~output_valid | pop);
 
   // Beat buffer, one gated register a beat
diff -ru a/rtl/top/embc_regs_ahb.v b/rtl/top/embc_regs_ahb.v
--- a/rtl/top/embc_regs_ahb.v	2026-12-23 05:40:52.026247167 +0000
+++ b/rtl/top/embc_regs_ahb.v	2026-12-23 07:04:01.102910884 +0000
@@ -79,16 +79,19 @@
   assign core_blocked = core_in_reset | (release_count != 3'd0);
 
   // Let the acknowledge synchronizer fill after a fabric reset
-  reg  [1:0]  ack_settle;
+  // A core reset that ends with this one is not seen here, and the core
+  // half then raises its acknowledge up to five fabric edges after the
+  // release, so no request starts before the sixth.
+  reg  [2:0]  ack_settle;
 
   always @(posedge fab_clk) begin
     if (rst)
-      ack_settle <= 2'd3;
-    else if (ack_settle != 2'd0)
-      ack_settle <= ack_settle - 2'd1;
+      ack_settle <= 3'd6;
+    else if (ack_settle != 3'd0)
+      ack_settle <= ack_settle - 3'd1;
   end
 
-  wire        core_busy = ack_synced | (ack_settle != 2'd0);
+  wire        core_busy = ack_synced | (ack_settle != 3'd0);
 
   // Decode the address phase
   reg  [2:0]  state;
@@ -173,12 +176,14 @@
   end
 
   // Hold the request fields while the handshake is up
+  // They have no reset, so that a fabric reset leaves the fields of a
+  // request that the core half may still take as they were.
   wire        request_clk;
   wire        read_data_clk;
 
   embc_clock_gate u_request_gate (
     .clk         (fab_clk),
-    .enable      (capture_address | capture_wdata | rst),
+    .enable      (capture_address | capture_wdata),
     .test_enable (scan_en),
     .gated_clk   (request_clk)
   );
@@ -191,11 +196,7 @@
   );
 
   always @(posedge request_clk) begin
-    if (rst) begin
-      req_write_reg <= 1'b0;
-      req_index_reg <= 6'd0;
-      req_wdata_reg <= 32'd0;
-    end else if (capture_wdata) begin
+    if (capture_wdata) begin
       req_wdata_reg <= ahb_hwdata;
     end else begin
       req_write_reg <= ahb_hwrite;
diff -ru a/rtl/top/embc_regs_core.v b/rtl/top/embc_regs_core.v
--- a/rtl/top/embc_regs_core.v	2026-12-23 05:40:52.038105072 +0000
+++ b/rtl/top/embc_regs_core.v	2026-12-23 07:04:01.104864480 +0000
@@ -72,7 +72,16 @@
     .rst_sync_n (fab_rst_sync_n)
   );
 
-  wire        handshake_rst = rst | ~fab_rst_sync_n;
+  // Register the synchronized fabric reset
+  // Its assertion is asynchronous, so the handshake, the request's service
+  // and the write enables take it only from this register.
+  reg         fab_running;
+
+  always @(posedge clk) begin
+    fab_running <= fab_rst_sync_n;
+  end
+
+  wire        handshake_rst = rst | ~fab_running;
 
   // Synchronize the request
   wire        req_synced;
@@ -94,7 +103,7 @@
   reg  [1:0]  settle_count;
   reg         ack_reg;
 
-  wire        service = (handshake_state == IDLE) & req_synced & fab_rst_sync_n;
+  wire        service = (handshake_state == IDLE) & req_synced & fab_running;
   wire        write = service & req_write;
 
   always @(posedge clk) begin
@@ -102,7 +111,7 @@
       handshake_state <= WAIT_LOW;
       settle_count <= 2'd0;
       ack_reg <= 1'b0;
-    end else if (!fab_rst_sync_n) begin
+    end else if (!fab_running) begin
       handshake_state <= IDLE;
       settle_count <= 2'd0;
       ack_reg <= 1'b0;
@@ -406,16 +415,17 @@
 
   embc_clock_gate u_read_data_gate (
     .clk         (clk),
-    .enable      (service | rst),
+    .enable      (service & ~rst),
     .test_enable (scan_en),
     .gated_clk   (read_data_clk)
   );
 
+  // The read data is payload and has no reset, so that a core reset leaves
+  // the data of an acknowledge that the fabric half may still take. It is
+  // loaded only where the half raises the acknowledge, which it does not
+  // while the registered reset is high.
   always @(posedge read_data_clk) begin
-    if (rst)
-      ack_rdata_reg <= 32'd0;
-    else
-      ack_rdata_reg <= read_value;
+    ack_rdata_reg <= read_value;
   end
 
   assign ack = ack_reg;
