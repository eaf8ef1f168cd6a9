--- a/tb/embc_cluster_tb.sv
+++ b/tb/embc_cluster_tb.sv
@@ -29,6 +29,7 @@
   localparam logic [31:0] ID_VALUE = 32'h454D_4243;
   localparam logic [31:0] IRQ_FILL_ERROR = 32'h1;
   localparam logic [31:0] IRQ_HALVE_DONE = 32'h2;
+  localparam logic [31:0] IRQ_WINDOW_DONE = 32'h4;
 
   // Cycles a drain waits at the head of a bank's queue before it preempts
   localparam int DRAIN_BOUND = 255;
@@ -159,6 +160,10 @@
   int halve_sweeps;
   int same_cycle_clears;
 
+  // Clears of WINDOW_DONE swept over a window's close
+  int window_sweeps;
+  int window_same_cycle_clears;
+
   // Random numbers, the same in every simulator
   function automatic int unsigned random32();
     random_state = random_state ^ (random_state << 13);
@@ -501,6 +506,7 @@
     if (reset_seen) begin
       enable_allowed = 0;
       model.core_reset();
+      window_reset();
       clear_sketch_use();
       lookup_queue.delete();
       invalidate_queue.delete();
@@ -581,6 +587,114 @@
     irq_before = irq;
   end
 
+  // WINDOW_DONE as the bench's own accesses imply it. A countdown's set is
+  // placed only to the core cycles that its write or a read of PERF_WINDOW
+  // took to cross, so a check of bit 2 that may fall inside that span is
+  // refused as a bench fault rather than guessed.
+  localparam int WINDOW_READ_SPAN = 64;
+  localparam int WINDOW_IRQ_LAG = 16;
+  bit window_open;
+  bit window_done;
+  bit window_enabled;
+  bit window_known;
+  longint window_set_from;
+  longint window_set_by;
+  longint transfer_started;
+
+  function automatic void window_reset();
+    window_open = 0;
+    window_done = 0;
+    window_enabled = 0;
+    window_known = 1;
+  endfunction
+
+  // Take an open window as closed once its set lies before the given cycle
+  function automatic void window_settle(input longint at);
+    if (window_open && at > window_set_by) begin
+      window_open = 0;
+      window_done = 1;
+    end
+  endfunction
+
+  function automatic bit window_may_set(input longint first, input longint last);
+    return window_open && last >= window_set_from && first <= window_set_by;
+  endfunction
+
+  // Follow an access that completed with OKAY, from its address phase to its end
+  function automatic void window_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                        input logic [31:0] read_data);
+    longint first;
+    longint last;
+    first = transfer_started;
+    last = cycle;
+    window_settle(first);
+    if (write && address == REG_PERF_WINDOW) begin
+      if (data == 32'h0) begin
+        if (window_open)
+          window_known = 1;
+        window_done |= window_open;
+        window_open = 0;
+      end else begin
+        if (window_may_set(first, last))
+          window_known = 0;
+        window_open = 1;
+        window_set_from = first + longint'(data) + 1;
+        window_set_by = last + longint'(data) + 1;
+      end
+    end
+    if (write && address == REG_IRQ_STATUS && data[2]) begin
+      window_known = !window_may_set(first, last);
+      window_done = 0;
+    end
+    if (write && address == REG_IRQ_ENABLE)
+      window_enabled = data[2];
+
+    // A read of the count places the close, or shows that it has passed
+    if (!write && address == REG_PERF_WINDOW) begin
+      if (read_data == 32'h0 && window_open) begin
+        if (last + 1 < window_set_from)
+          fault($sformatf("PERF_WINDOW reads 0 at least %0d core cycles before its window can have ended",
+                          window_set_from - last - 1));
+        window_open = 0;
+        window_done = 1;
+      end else if (read_data != 32'h0 && !window_open) begin
+        if (window_known)
+          fault($sformatf("PERF_WINDOW reads %0d with no window open", read_data));
+      end else if (read_data != 32'h0) begin
+        if (first + longint'(read_data) > window_set_from)
+          window_set_from = first + longint'(read_data);
+        if (last + longint'(read_data) + 1 < window_set_by)
+          window_set_by = last + longint'(read_data) + 1;
+        if (window_set_from > window_set_by)
+          fault($sformatf("PERF_WINDOW reads %0d, which does not fit the count written", read_data));
+      end
+    end
+  endfunction
+
+  // A write abandoned by a fabric reset may or may not take effect
+  function automatic void window_abandoned(input bit write, input logic [11:0] address, input logic [31:0] data);
+    if (write && (address == REG_PERF_WINDOW || (address == REG_IRQ_STATUS && data[2] && window_done) ||
+                  (address == REG_IRQ_ENABLE && data[2] != window_enabled)))
+      fault($sformatf("bench: a write of %h to %h that may change WINDOW_DONE was abandoned", data, address));
+  endfunction
+
+  // Expected IRQ_STATUS for a read issued now: bits 0 and 1 from the
+  // caller, bit 2 from the model
+  function automatic logic [31:0] irq_status(input logic [31:0] bits);
+    window_settle(cycle);
+    if (!window_known || window_may_set(cycle, cycle + WINDOW_READ_SPAN))
+      fault("bench: IRQ_STATUS checked while the set of WINDOW_DONE is not placed");
+    return bits | (window_done ? IRQ_WINDOW_DONE : 32'h0);
+  endfunction
+
+  // Bit 2's part of irq as it should stand now
+  function automatic logic window_irq();
+    window_settle(cycle - WINDOW_IRQ_LAG);
+    if (!window_known || window_may_set(cycle - WINDOW_IRQ_LAG, cycle))
+      fault("bench: irq checked while the set of WINDOW_DONE is not placed");
+    return window_done && window_enabled;
+  endfunction
+
   // One transfer at a time, run by the manager process below. A caller
   // posts the transfer and waits for its end, so each call site stays small.
   bit transfer_posted;
@@ -633,6 +747,7 @@
 
       // Address phase
       @(posedge fab_clk);
+      transfer_started = cycle;
       if (!fab_rst_n) begin
         transfer_aborted = 1;
         ahb_hsel = 1'b0;
@@ -673,6 +788,12 @@
             break;
           end
         end
+
+        // Follow WINDOW_DONE through the access
+        if (transfer_aborted)
+          window_abandoned(transfer_write, transfer_address, transfer_data);
+        else if (!transfer_error)
+          window_access(transfer_write, transfer_address, transfer_data, transfer_read);
       end
       ahb_busy = 0;
       transfer_posted = 0;
@@ -962,7 +1083,7 @@
     reg_expect(REG_BASE_LO, 32'h0, "BASE_LO after core reset");
     reg_expect(REG_BASE_HI, 32'h0, "BASE_HI after core reset");
     reg_expect(REG_HALVE_PERIOD, 32'h0001_0000, "HALVE_PERIOD after core reset");
-    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after core reset");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS after core reset");
     reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after core reset");
     reg_expect(REG_ERR_KEY_LO, 32'h0, "ERR_KEY_LO after core reset");
     reg_expect(REG_ERR_KEY_HI, 32'h0, "ERR_KEY_HI after core reset");
@@ -1047,6 +1168,14 @@
              model.result_kinds[1], model.result_kinds[2], model.result_kinds[3], model.result_kinds[4]);
     $display("[%0t] model adds: %0d results flushed, %0d rounding ties, %0d overflows", $time, flushed_results,
              rounding_ties, overflows);
+    if (window_sweeps != 0) begin
+      $display("[%0t] cover: %0d of %0d sweeps cleared WINDOW_DONE in the core cycle of its set, and the bit stayed set",
+               $time, window_same_cycle_clears, window_sweeps);
+      if (window_same_cycle_clears == 0)
+        fault("cover: no clear of WINDOW_DONE was shown to land in the core cycle of its set");
+    end else if (test_name == "hits") begin
+      fault("cover: the clear of WINDOW_DONE was not swept over a window's close");
+    end
     if (halve_sweeps != 0) begin
       $display("[%0t] cover: %0d of %0d sweeps cleared HALVE_DONE in the core cycle of a pass end, and the bit stayed set",
                $time, same_cycle_clears, halve_sweeps);
@@ -1242,7 +1371,7 @@
     if (halving_seen != 0)
       fault($sformatf("STATUS.HALVING seen %0d times with %0d lookups and HALVE_PERIOD 0x10000", halving_seen,
                       model.lookups));
-    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with HALVE_EN set and no pass");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS with HALVE_EN set and no pass");
     reg_write(REG_CTRL, 32'h1);
     wait_idle(30000, "cold bags");
     push_random_bags(60, 8, 48, 5, pool, 0, 0);
@@ -1289,6 +1418,7 @@
     drain_back_to_back(16, 40);
     drain_back_to_back(128, 6);
     drain_single_row_bags();
+    test_window_done();
   endtask
 
   // Measurement window registers
@@ -1938,24 +2068,23 @@
   task automatic check_error_interrupt();
     if (!first_error_seen)
       fault("no fill error response was sent");
-    fab_cycles(8);
-    if (irq !== 1'b1)
-      fault("irq not raised after a fill error with IRQ_ENABLE set");
-    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS");
+    expect_irq(1, "fill error with IRQ_ENABLE set");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h1), "IRQ_STATUS");
     reg_expect(REG_ERR_KEY_LO, first_error_key[31:0], "ERR_KEY_LO");
     reg_expect(REG_ERR_KEY_HI, {24'h0, first_error_key[39:32]}, "ERR_KEY_HI");
     reg_write(REG_IRQ_STATUS, 32'h1);
-    fab_cycles(8);
-    if (irq !== 1'b0)
-      fault("irq still high after IRQ_STATUS was cleared");
-    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clear");
+    expect_irq(0, "FILL_ERROR cleared");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS after clear");
   endtask
 
-  // Check irq a few fabric cycles after its sources change
+  // Check irq a few fabric cycles after its sources change. The caller
+  // gives the level of bits 0 and 1, and the window model adds bit 2.
   task automatic expect_irq(input logic level, input string what);
+    logic expected;
     fab_cycles(8);
-    if (irq !== level)
-      fault($sformatf("%s: irq is %b, expected %b", what, irq, level));
+    expected = level | window_irq();
+    if (irq !== expected)
+      fault($sformatf("%s: irq is %b, expected %b", what, irq, expected));
   endtask
 
   task automatic wait_halving(input bit level, input string what);
@@ -2000,13 +2129,13 @@
     reg_read(REG_STATUS, status);
     if (!status[1])
       fault($sformatf("%s: the pass ended before HALVE_EN was seen clear", what));
-    else if (value !== pending)
-      fault($sformatf("%s: IRQ_STATUS reads %h while the pass runs, expected %h", what, value, pending));
+    else if (value !== irq_status(pending))
+      fault($sformatf("%s: IRQ_STATUS reads %h while the pass runs, expected %h", what, value, irq_status(pending)));
 
     // Wait for its end, which sets HALVE_DONE
     wait_halving(0, what);
     length = int'(cycle - started);
-    reg_expect(REG_IRQ_STATUS, pending | IRQ_HALVE_DONE, $sformatf("IRQ_STATUS after %s", what));
+    reg_expect(REG_IRQ_STATUS, irq_status(pending | IRQ_HALVE_DONE), $sformatf("IRQ_STATUS after %s", what));
     $display("[%0t] %s: ended about %0d core cycles after HALVING was first read", $time, what, length);
   endtask
 
@@ -2019,7 +2148,7 @@
     // Start with nothing pending and bit 0 enabled alone
     reg_write(REG_IRQ_ENABLE, IRQ_FILL_ERROR);
     reg_write(REG_IRQ_STATUS, IRQ_FILL_ERROR);
-    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the first pass");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS before the first pass");
     expect_irq(0, "nothing pending");
 
     // End a pass with bit 1 disabled, which sets the bit and leaves irq low
@@ -2044,18 +2173,18 @@
 
     // Write 0 to bit 1, then 1
     reg_write(REG_IRQ_STATUS, 32'h0);
-    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after a write of 0");
+    reg_expect(REG_IRQ_STATUS, irq_status(IRQ_HALVE_DONE), "IRQ_STATUS after a write of 0");
     reg_write(REG_IRQ_STATUS, ~IRQ_HALVE_DONE);
-    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after a write of ones to every bit but bit 1");
+    reg_expect(REG_IRQ_STATUS, irq_status(IRQ_HALVE_DONE), "IRQ_STATUS after a write of ones to every bit but bit 1");
     expect_irq(1, "HALVE_DONE written with 0");
     reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
-    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of 1 to bit 1");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS after a write of 1 to bit 1");
     expect_irq(0, "HALVE_DONE cleared");
 
     // Write every bit of IRQ_ENABLE
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after a write of ones");
-    expect_irq(0, "both bits enabled, nothing pending");
+    reg_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after a write of ones");
+    expect_irq(0, "every bit enabled, nothing pending");
     reg_write(REG_IRQ_ENABLE, 32'h0);
     reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write of 0");
 
@@ -2090,7 +2219,7 @@
     do begin
       reg_read(REG_IRQ_STATUS, value);
       reg_read(REG_STATUS, status);
-      if (running && status[1] && value !== 32'h0)
+      if (running && status[1] && value !== irq_status(32'h0))
         fault($sformatf("IRQ_STATUS reads %h while the pass started by lookups runs", value));
       running = status[1];
       seen |= status[1];
@@ -2100,7 +2229,7 @@
       fault("pass started by lookups: no pass seen to start and end");
 
     // Check the bit and irq once it has ended
-    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after the pass started by lookups");
+    reg_expect(REG_IRQ_STATUS, irq_status(IRQ_HALVE_DONE), "IRQ_STATUS after the pass started by lookups");
     expect_irq(1, "pass started by lookups, HALVE_DONE enabled");
     reg_write(REG_CTRL, 32'h1);
     reg_write(REG_HALVE_PERIOD, 32'h0001_0000);
@@ -2109,7 +2238,7 @@
     reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
     expect_irq(0, "HALVE_DONE cleared after the pass started by lookups");
     core_cycles(800);
-    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS 800 cycles after the clear, with one pass started");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS 800 cycles after the clear, with one pass started");
   endtask
 
   // A fill error and a pass end pending together, then cleared one at a time
@@ -2119,7 +2248,7 @@
     $display("[%0t] case halving done: a fill error during a pass, bit %0d cleared first", $time,
              halve_first ? 1 : 0);
     reg_write(REG_IRQ_ENABLE, 32'h3);
-    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the pass with a fill error");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS before the pass with a fill error");
     poison = fresh_key_sparse(3);
     model.poison_beat[poison] = 4;
     bag.push_back(pool[random_range(0, pool.size() - 1)]);
@@ -2133,7 +2262,7 @@
     reg_write(REG_CTRL, 32'h1);
     wait_halving(0, "pass with a fill error");
     wait_idle(10000, "pass with a fill error");
-    reg_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after a fill error and a pass end");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h3), "IRQ_STATUS after a fill error and a pass end");
     reg_expect(REG_ERR_KEY_LO, poison[31:0], "ERR_KEY_LO with both bits set");
     reg_expect(REG_ERR_KEY_HI, {24'h0, poison[39:32]}, "ERR_KEY_HI with both bits set");
     expect_irq(1, "both bits pending");
@@ -2141,7 +2270,7 @@
     // Clear one bit, mask the other and clear it too
     if (halve_first) begin
       reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
-      reg_expect(REG_IRQ_STATUS, IRQ_FILL_ERROR, "IRQ_STATUS after clearing bit 1 of both");
+      reg_expect(REG_IRQ_STATUS, irq_status(IRQ_FILL_ERROR), "IRQ_STATUS after clearing bit 1 of both");
       expect_irq(1, "FILL_ERROR left pending");
       reg_write(REG_IRQ_ENABLE, IRQ_HALVE_DONE);
       expect_irq(0, "FILL_ERROR pending and disabled");
@@ -2150,7 +2279,7 @@
       reg_write(REG_IRQ_STATUS, IRQ_FILL_ERROR);
     end else begin
       reg_write(REG_IRQ_STATUS, IRQ_FILL_ERROR);
-      reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after clearing bit 0 of both");
+      reg_expect(REG_IRQ_STATUS, irq_status(IRQ_HALVE_DONE), "IRQ_STATUS after clearing bit 0 of both");
       expect_irq(1, "HALVE_DONE left pending");
       reg_write(REG_IRQ_ENABLE, IRQ_FILL_ERROR);
       expect_irq(0, "HALVE_DONE pending and disabled");
@@ -2158,7 +2287,7 @@
       expect_irq(1, "HALVE_DONE enabled again");
       reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
     end
-    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with both bits cleared");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS with both bits cleared");
     expect_irq(0, "both bits cleared");
   endtask
 
@@ -2171,14 +2300,14 @@
     int passes;
     $display("[%0t] case halving done: back-to-back passes, each set cleared before the next pass ends", $time);
     reg_write(REG_IRQ_ENABLE, IRQ_HALVE_DONE);
-    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before back-to-back passes");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS before back-to-back passes");
     reg_write(REG_HALVE_PERIOD, 32'h0);
     reg_write(REG_CTRL, 32'h3);
     for (int n = 0; n < 8; n++) begin
       wait_irq_rise(irq_rises, 4 * lone_length, "back-to-back passes");
       rise.push_back(irq_rise_edge);
       reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
-      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared between back-to-back passes");
+      reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS cleared between back-to-back passes");
     end
 
     // Count the passes from the gaps between rises, each about one pass long
@@ -2297,6 +2426,8 @@
       offer_halving_pair(step, start);
       access_at(start + rise + SWEEP_READ_LEAD, 0, REG_IRQ_STATUS, 32'h0, value);
       seen[step] = value[1];
+      if ((value & ~IRQ_HALVE_DONE) !== irq_status(32'h0))
+        fault($sformatf("sweep: IRQ_STATUS reads %h in the read of step %0d", value, step));
     end
     last_seen = -1;
     reads = "";
@@ -2320,6 +2451,8 @@
       access_at(start + rise + SWEEP_CLEAR_LEAD, 1, REG_IRQ_STATUS, IRQ_HALVE_DONE, value);
       fab_cycles(16);
       reg_read(REG_IRQ_STATUS, value);
+      if ((value & ~IRQ_HALVE_DONE) !== irq_status(32'h0))
+        fault($sformatf("sweep: IRQ_STATUS reads %h after the clear of step %0d", value, step));
       expect_irq(value[1], $sformatf("sweep clear at step %0d", step));
       kept[step] = value[1];
       dipped[step] = irq_falls != falls;
@@ -2355,6 +2488,414 @@
     end
   endtask
 
+  // IRQ_STATUS against a whole word that a directed case states, with the
+  // window model held to the same word
+  task automatic expect_status(input logic [31:0] word, input string what);
+    if (irq_status(word & ~IRQ_WINDOW_DONE) !== word)
+      fault($sformatf("bench: %s expects %h, the window model %h", what, word, irq_status(word & ~IRQ_WINDOW_DONE)));
+    reg_expect(REG_IRQ_STATUS, word, what);
+  endtask
+
+  // Wait until the open window's set has surely reached irq
+  task automatic wait_window_set();
+    while (window_open && cycle <= window_set_by + WINDOW_IRQ_LAG)
+      @(posedge core_clk);
+  endtask
+
+  // Window-done interrupt, one case after another
+  task automatic test_window_done();
+    logic [31:0] value;
+    int rises;
+    $display("[%0t] case window done: IRQ_STATUS bit 2 from measurement windows", $time);
+
+    // Start from the bit that the drain cases' windows left set
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS after the drain cases' windows");
+    expect_irq(0, "WINDOW_DONE pending and disabled");
+    reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+    expect_status(32'h0, "IRQ_STATUS after a write of 1 to bit 2");
+
+    // Read back the enable bits
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after a write of ones");
+    expect_irq(0, "every bit enabled, nothing pending");
+    reg_write(REG_IRQ_ENABLE, IRQ_WINDOW_DONE);
+    reg_expect(REG_IRQ_ENABLE, IRQ_WINDOW_DONE, "IRQ_ENABLE with bit 2 alone");
+
+    // Count a window down with bit 2 enabled
+    rises = irq_rises;
+    reg_write(REG_PERF_WINDOW, 32'd300);
+    expect_status(32'h0, "IRQ_STATUS while a 300-cycle window is open");
+    expect_irq(0, "300-cycle window open");
+    wait_window_set();
+    reg_expect(REG_PERF_WINDOW, 32'h0, "PERF_WINDOW after its window counted down");
+    expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS after a 300-cycle window counted down");
+    expect_irq(0, "window counted down, WINDOW_DONE enabled");
+    if (irq_rises != rises + 1)
+      fault($sformatf("window counted down: irq rose %0d times", irq_rises - rises));
+
+    // Clear it, and check that nothing sets it again
+    reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+    expect_irq(0, "WINDOW_DONE cleared");
+    core_cycles(400);
+    expect_status(32'h0, "IRQ_STATUS 400 cycles after the clear");
+
+    // Write 0 to the closed window, which sets nothing
+    reg_write(REG_PERF_WINDOW, 32'h0);
+    core_cycles(20);
+    expect_status(32'h0, "IRQ_STATUS after a write of 0 with the window closed");
+    expect_irq(0, "write of 0 with the window closed");
+
+    // Restart an open window with a non-zero value, which sets nothing
+    reg_write(REG_PERF_WINDOW, 32'd100000);
+    core_cycles(100);
+    reg_write(REG_PERF_WINDOW, 32'd50000);
+    reg_read(REG_PERF_WINDOW, value);
+    if (value == 32'h0 || value > 32'd50000 || value < 32'd49900)
+      fault($sformatf("PERF_WINDOW reads %0d after a restart at 50000", value));
+    expect_status(32'h0, "IRQ_STATUS after a window was restarted by a write of 50000");
+    expect_irq(0, "window restarted");
+
+    // Close it with a write of 0, then write 0 again
+    rises = irq_rises;
+    reg_write(REG_PERF_WINDOW, 32'h0);
+    expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS after a window closed by a write of 0");
+    expect_irq(0, "window closed by a write of 0");
+    reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+    reg_write(REG_PERF_WINDOW, 32'h0);
+    expect_status(32'h0, "IRQ_STATUS after a second write of 0");
+    expect_irq(0, "second write of 0");
+    if (irq_rises != rises + 1)
+      fault($sformatf("window closed by a write of 0: irq rose %0d times", irq_rises - rises));
+
+    window_back_to_back();
+    window_with_other_sources();
+    sweep_window_clear();
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Back-to-back windows, each written as the last one's set reaches irq
+  // and each set cleared while the next window runs
+  task automatic window_back_to_back();
+    longint written;
+    int length;
+    int delay;
+    int rises;
+    int falls;
+    $display("[%0t] case window done: back-to-back windows, each set cleared before the next window closes", $time);
+    reg_write(REG_IRQ_ENABLE, IRQ_WINDOW_DONE);
+    rises = irq_rises;
+    length = random_range(150, 400);
+    written = fab_edge;
+    reg_write(REG_PERF_WINDOW, 32'(length));
+    for (int n = 0; n < 4; n++) begin
+      wait_irq_rise(irq_rises, length / 2 + 60, "back-to-back windows");
+      delay = 2 * int'(irq_rise_edge - written);
+      if (delay < length || delay > length + 60)
+        fault($sformatf("back-to-back windows: irq rose %0d core cycles after a %0d-cycle window was written", delay,
+                        length));
+      wait_window_set();
+      if (n < 3) begin
+        length = random_range(150, 400);
+        written = fab_edge;
+        reg_write(REG_PERF_WINDOW, 32'(length));
+      end
+      expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS as the next back-to-back window runs");
+      reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+      expect_status(32'h0, "IRQ_STATUS cleared between back-to-back windows");
+      expect_irq(0, "WINDOW_DONE cleared between back-to-back windows");
+    end
+    if (irq_rises != rises + 4)
+      fault($sformatf("back-to-back windows: irq rose %0d times for 4 windows", irq_rises - rises));
+
+    // A window that closes with the bit still set leaves it set
+    reg_write(REG_PERF_WINDOW, 32'd100);
+    wait_window_set();
+    rises = irq_rises;
+    falls = irq_falls;
+    reg_write(REG_PERF_WINDOW, 32'd100);
+    wait_window_set();
+    expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS after two windows with no clear between them");
+    expect_irq(0, "two windows with no clear between them");
+    if (irq_rises != rises || irq_falls != falls)
+      fault("irq moved when a window closed with WINDOW_DONE already set");
+    reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+    expect_irq(0, "WINDOW_DONE cleared after two windows");
+  endtask
+
+  // Every IRQ_ENABLE value against the pending bits
+  task automatic irq_enable_walk(input logic [31:0] pending);
+    logic expected;
+    for (int enable = 0; enable < 8; enable++) begin
+      reg_write(REG_IRQ_ENABLE, 32'(enable));
+      reg_expect(REG_IRQ_ENABLE, 32'(enable), "IRQ_ENABLE in the walk");
+      fab_cycles(8);
+      expected = (pending & 32'(enable)) != 32'h0;
+      if (window_irq() !== (pending[2] & enable[2]))
+        fault($sformatf("bench: the window model disagrees with IRQ_STATUS %h in the walk", pending));
+      if (irq !== expected)
+        fault($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h, expected %b", irq, pending, enable, expected));
+    end
+  endtask
+
+  // All three sources pending, cleared one at a time. Writes that leave
+  // bit 2 alone must keep it set.
+  task automatic window_with_other_sources();
+    key_t poison;
+    key_t bag[$];
+    int length;
+    $display("[%0t] case window done: FILL_ERROR, HALVE_DONE and WINDOW_DONE pending, irq as their enabled OR", $time);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_write(REG_PERF_WINDOW, 32'd100);
+
+    // Set FILL_ERROR with a poisoned fill
+    poison = fresh_key_sparse(3);
+    model.poison_beat[poison] = 2;
+    bag.push_back(pool[random_range(0, pool.size() - 1)]);
+    bag.push_back(poison);
+    push_bag(bag);
+    wait_idle(10000, "fill error among the window cases");
+    wait_window_set();
+    expect_status(IRQ_FILL_ERROR | IRQ_WINDOW_DONE, "IRQ_STATUS after a fill error and a window");
+
+    // Set HALVE_DONE with one pass
+    single_halving_pass("pass with FILL_ERROR and WINDOW_DONE pending", IRQ_FILL_ERROR, length);
+    reg_write(REG_HALVE_PERIOD, 32'h0001_0000);
+    expect_status(32'h7, "IRQ_STATUS with all three bits set");
+    irq_enable_walk(32'h7);
+
+    // Clear bits 0 and 1 alone and write 0, with bit 2 set
+    reg_write(REG_IRQ_STATUS, 32'h0);
+    expect_status(32'h7, "IRQ_STATUS after a write of 0");
+    reg_write(REG_IRQ_STATUS, IRQ_FILL_ERROR);
+    expect_status(IRQ_HALVE_DONE | IRQ_WINDOW_DONE, "IRQ_STATUS after clearing bit 0 alone");
+    irq_enable_walk(IRQ_HALVE_DONE | IRQ_WINDOW_DONE);
+    reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
+    expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS after clearing bit 1 alone");
+    reg_write(REG_IRQ_STATUS, ~IRQ_WINDOW_DONE);
+    expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS after a write of ones to every bit but bit 2");
+    irq_enable_walk(IRQ_WINDOW_DONE);
+
+    // Clear bit 2 last
+    reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+    expect_status(32'h0, "IRQ_STATUS with all three bits cleared");
+    irq_enable_walk(32'h0);
+  endtask
+
+  // A clear of WINDOW_DONE swept over a window's close in steps of one core
+  // cycle. The window is written at one fabric edge and the clear issued at
+  // a fixed later edge, and each step makes the window one cycle longer.
+  // PERF_WINDOW, written and read back, places every access in core cycles:
+  // a read of the count gives the cycles from the window's write to the read,
+  // and the same window written at the clear's edge instead gives the cycles
+  // between the two writes. The bit is set in the core cycle after the count
+  // reaches 0, so the step whose set meets the clear is known, and its bit
+  // must stay set. A set two or more cycles ahead of the clear holds the bit
+  // high for a fabric cycle or more, so irq must pulse there.
+  localparam int WINDOW_STEPS = 12;
+  localparam int WINDOW_GAP = 30;
+  localparam int WINDOW_PROBE = 1000;
+
+  task automatic sweep_window_clear();
+    longint start;
+    logic [31:0] value;
+    logic [31:0] direct;
+    logic [31:0] later;
+    int read_lead;
+    int write_lead;
+    int same_length;
+    int length[WINDOW_STEPS];
+    bit seen[WINDOW_STEPS];
+    bit kept[WINDOW_STEPS];
+    bit rose[WINDOW_STEPS];
+    bit pulsed[WINDOW_STEPS];
+    int rises;
+    int falls;
+    int distance;
+    int same_cycle;
+    string reads;
+    string clears;
+    $display("[%0t] case window done: a read and a clear of WINDOW_DONE swept over a window's close, %0d steps of one core cycle",
+             $time, WINDOW_STEPS);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+
+    // Place a read at the later edge against the window's write
+    start = fab_edge + 4;
+    access_at(start, 1, REG_PERF_WINDOW, WINDOW_PROBE, value);
+    access_at(start + WINDOW_GAP, 0, REG_PERF_WINDOW, 32'h0, value);
+    read_lead = WINDOW_PROBE - int'(value);
+    reg_write(REG_PERF_WINDOW, 32'h0);
+
+    // Place a write at the later edge against one at the first
+    start = fab_edge + 4;
+    access_at(start, 1, REG_PERF_WINDOW, WINDOW_PROBE, value);
+    access_at(start + 2 * WINDOW_GAP, 0, REG_PERF_WINDOW, 32'h0, direct);
+    reg_write(REG_PERF_WINDOW, 32'h0);
+    start = fab_edge + 4;
+    access_at(start + WINDOW_GAP, 1, REG_PERF_WINDOW, WINDOW_PROBE, value);
+    access_at(start + 2 * WINDOW_GAP, 0, REG_PERF_WINDOW, 32'h0, later);
+    reg_write(REG_PERF_WINDOW, 32'h0);
+    write_lead = int'(later) - int'(direct);
+    same_length = write_lead - 1;
+    reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+    $display("[%0t] window sweep: a read %0d fabric cycles after the window's write samples %0d core cycles after it, a write there takes effect %0d after it",
+             $time, WINDOW_GAP, read_lead, write_lead);
+    if (write_lead < WINDOW_STEPS || read_lead < WINDOW_STEPS)
+      fault("window sweep: the accesses at the later edge do not follow the window's write");
+
+    // Read the bit at the later edge in each step
+    for (int step = 0; step < WINDOW_STEPS; step++) begin
+      length[step] = read_lead - 1 - WINDOW_STEPS / 2 + step;
+      start = fab_edge + 4;
+      access_at(start, 1, REG_PERF_WINDOW, 32'(length[step]), value);
+      access_at(start + WINDOW_GAP, 0, REG_IRQ_STATUS, 32'h0, value);
+      seen[step] = value[2];
+      if ((value & ~IRQ_WINDOW_DONE) !== 32'h0)
+        fault($sformatf("window sweep: IRQ_STATUS reads %h in the read of step %0d", value, step));
+      wait_window_set();
+      expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS after a window of the read sweep");
+      reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+    end
+
+    // The read sees the bit once its set lies at or before the read's sample
+    reads = "";
+    for (int step = 0; step < WINDOW_STEPS; step++) begin
+      reads = {reads, seen[step] ? "1" : "0"};
+      if (seen[step] != (length[step] <= read_lead - 1))
+        fault($sformatf("window sweep: a %0d-cycle window, read %0d core cycles after its write, %s the bit set",
+                        length[step], read_lead, seen[step] ? "saw" : "did not see"));
+    end
+
+    // Clear the bit at the later edge in each step, with bit 2 enabled
+    reg_write(REG_IRQ_ENABLE, IRQ_WINDOW_DONE);
+    for (int step = 0; step < WINDOW_STEPS; step++) begin
+      length[step] = same_length - WINDOW_STEPS / 2 + step;
+      expect_irq(0, $sformatf("window sweep before step %0d", step));
+      rises = irq_rises;
+      falls = irq_falls;
+      start = fab_edge + 4;
+      access_at(start, 1, REG_PERF_WINDOW, 32'(length[step]), value);
+      access_at(start + WINDOW_GAP, 1, REG_IRQ_STATUS, IRQ_WINDOW_DONE, value);
+      fab_cycles(16);
+      reg_read(REG_IRQ_STATUS, value);
+      kept[step] = value[2];
+      if ((value & ~IRQ_WINDOW_DONE) !== 32'h0)
+        fault($sformatf("window sweep: IRQ_STATUS reads %h after the clear of step %0d", value, step));
+      fab_cycles(8);
+      if (irq !== kept[step])
+        fault($sformatf("window sweep: irq is %b after step %0d, IRQ_STATUS bit 2 %b", irq, step, kept[step]));
+      rose[step] = irq_rises != rises;
+      pulsed[step] = rose[step] && irq_falls != falls;
+      reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+    end
+    expect_irq(0, "window sweep done");
+
+    // Judge each clear against its set
+    same_cycle = -1;
+    clears = "";
+    for (int step = 0; step < WINDOW_STEPS; step++) begin
+      distance = length[step] - same_length;
+      clears = {clears, kept[step] ? "s" : (pulsed[step] ? "p" : "c")};
+      if (kept[step] != (distance >= 0))
+        fault($sformatf("window sweep: the clear %0d core cycles after the set %s the bit", -distance,
+                        kept[step] ? "kept" : "cleared"));
+      else if (!rose[step] && distance != -1)
+        fault($sformatf("window sweep: irq did not rise for a set %0d core cycles after the clear", distance));
+      if (distance == 0 && kept[step])
+        same_cycle = step;
+    end
+    $display("[%0t] window sweep: reads %s (1 set), clears %s (s set, p cleared after a pulse of irq, c cleared), from step 0",
+             $time, reads, clears);
+    window_sweeps++;
+    if (same_cycle >= 0) begin
+      window_same_cycle_clears++;
+      $display("[%0t] window sweep: the clear of step %0d fell in the core cycle of the window's set, and the bit stayed set",
+               $time, same_cycle);
+    end
+  endtask
+
+  // Core reset during a window: the bit, the enable and the window are
+  // cleared, and the window sets nothing when it would have closed
+  task automatic window_core_reset();
+    int rises;
+    $display("[%0t] case core reset during a window: WINDOW_DONE set by one window, the next cut short", $time);
+    reg_write(REG_IRQ_ENABLE, IRQ_WINDOW_DONE);
+    reg_write(REG_PERF_WINDOW, 32'd200);
+    wait_window_set();
+    expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS after a window before the core reset");
+    expect_irq(0, "WINDOW_DONE before the core reset");
+    reg_write(REG_PERF_WINDOW, 32'd400);
+    core_cycles(random_range(50, 150));
+    #(core_period * 0.3);
+    core_rst_n = 1'b0;
+    $display("[%0t] core reset during a window: core_rst_n asserted", $time);
+    core_cycles(6);
+    #(core_period * 0.41);
+    core_rst_n = 1'b1;
+
+    // Check that the reset cleared the bit and the window, and that nothing sets it later
+    rises = irq_rises;
+    expect_irq(0, "core reset during a window");
+    program_cluster(32'h1, 32'h0);
+    reg_write(REG_IRQ_ENABLE, IRQ_WINDOW_DONE);
+    core_cycles(600);
+    reg_expect(REG_PERF_WINDOW, 32'h0, "PERF_WINDOW 600 cycles after the core reset during a window");
+    expect_status(32'h0, "IRQ_STATUS 600 cycles after the core reset during a window");
+    if (irq_rises != rises || irq !== 1'b0)
+      fault("core reset during a window: irq rose after the reset");
+
+    // The first window after the reset sets the bit as usual
+    reg_write(REG_PERF_WINDOW, 32'd100);
+    wait_window_set();
+    expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS after the first window after the core reset");
+    expect_irq(0, "first window after the core reset");
+    reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    expect_irq(0, "WINDOW_DONE cleared after the core reset case");
+  endtask
+
+  // Fabric reset alone: WINDOW_DONE, its enable and an open window keep
+  // their values, and a window that closes during the reset still sets it
+  task automatic window_fab_reset();
+    logic [31:0] value;
+    $display("[%0t] case fabric reset with WINDOW_DONE set, with a window open, and with a window closing", $time);
+    reg_write(REG_IRQ_ENABLE, IRQ_WINDOW_DONE);
+    reg_write(REG_PERF_WINDOW, 32'd100);
+    wait_window_set();
+    expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS before a fabric reset");
+    expect_irq(0, "WINDOW_DONE before a fabric reset");
+
+    // Reset the fabric side with the bit set and a window open
+    reg_write(REG_PERF_WINDOW, 32'd100000);
+    @(negedge fab_clk);
+    fab_rst_n = 1'b0;
+    fab_cycles(6);
+    @(negedge fab_clk);
+    fab_rst_n = 1'b1;
+    expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS after a fabric reset");
+    reg_expect(REG_IRQ_ENABLE, IRQ_WINDOW_DONE, "IRQ_ENABLE after a fabric reset");
+    reg_read(REG_PERF_WINDOW, value);
+    if (value == 32'h0 || value >= 32'd100000)
+      fault($sformatf("PERF_WINDOW reads %0d after a fabric reset during a 100000-cycle window", value));
+    expect_irq(0, "WINDOW_DONE after a fabric reset");
+    reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+    expect_irq(0, "WINDOW_DONE cleared after a fabric reset");
+
+    // Hold the fabric side in reset past the close of a window
+    reg_write(REG_PERF_WINDOW, 32'd300);
+    @(negedge fab_clk);
+    fab_rst_n = 1'b0;
+    fab_cycles(200);
+    @(negedge fab_clk);
+    fab_rst_n = 1'b1;
+    expect_status(IRQ_WINDOW_DONE, "IRQ_STATUS after a window that closed in a fabric reset");
+    reg_expect(REG_PERF_WINDOW, 32'h0, "PERF_WINDOW after a window that closed in a fabric reset");
+    expect_irq(0, "window that closed in a fabric reset");
+    reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
+    reg_write(REG_IRQ_ENABLE, IRQ_FILL_ERROR);
+    expect_irq(0, "WINDOW_DONE cleared after the fabric reset cases");
+  endtask
+
   // Fill errors on a middle beat, admitted and streamed
   task automatic test_errors();
     key_t poison[$];
@@ -2564,6 +3105,7 @@
     wait_idle(30000, "after the test-mode core reset");
     drain_core_reset();
     halving_core_reset();
+    window_core_reset();
   endtask
 
   // Core reset in the middle of a pass: the pass sets nothing
@@ -2576,7 +3118,7 @@
     rises = irq_rises;
     reg_write(REG_CTRL, 32'h3);
     wait_irq_rise(rises, 4000, "first pass before the core reset");
-    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after the first pass");
+    reg_expect(REG_IRQ_STATUS, irq_status(IRQ_HALVE_DONE), "IRQ_STATUS after the first pass");
     reg_read(REG_STATUS, value);
     if (!value[1])
       fault("core reset in mid-pass: the second pass is not running");
@@ -2595,8 +3137,8 @@
     reg_write(REG_IRQ_ENABLE, IRQ_HALVE_DONE);
     core_cycles(1500);
     reg_expect(REG_STATUS, 32'h1, "STATUS 1500 cycles after the core reset in mid-pass");
-    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS 1500 cycles after the core reset in mid-pass");
-    if (irq_rises != rises || irq !== 1'b0)
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS 1500 cycles after the core reset in mid-pass");
+    if (irq_rises != rises || irq !== window_irq())
       fault("core reset in mid-pass: irq rose after the reset");
     reg_write(REG_IRQ_ENABLE, 32'h0);
   endtask
@@ -2706,6 +3248,7 @@
     end
     wait_idle(30000, "after fabric resets");
     halving_fab_reset();
+    window_fab_reset();
   endtask
 
   // Fabric reset alone: HALVE_DONE keeps its value, and a pass that ends
@@ -2713,7 +3256,7 @@
   task automatic halving_fab_reset();
     int length;
     $display("[%0t] case fabric reset with HALVE_DONE set, clear, and set during the reset", $time);
-    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the fabric reset cases");
+    reg_expect(REG_IRQ_STATUS, irq_status(32'h0), "IRQ_STATUS before the fabric reset cases");
     single_halving_pass("pass before a fabric reset", 32'h0, length);
     reg_write(REG_IRQ_ENABLE, IRQ_HALVE_DONE);
     expect_irq(1, "HALVE_DONE before a fabric reset");
@@ -2723,7 +3266,8 @@
       fab_cycles(6);
       @(negedge fab_clk);
       fab_rst_n = 1'b1;
-      reg_expect(REG_IRQ_STATUS, (round == 0) ? IRQ_HALVE_DONE : 32'h0, "IRQ_STATUS after a fabric reset");
+      reg_expect(REG_IRQ_STATUS, irq_status((round == 0) ? IRQ_HALVE_DONE : 32'h0),
+                 "IRQ_STATUS after a fabric reset");
       reg_expect(REG_IRQ_ENABLE, IRQ_HALVE_DONE, "IRQ_ENABLE after a fabric reset");
       expect_irq(round == 0, "HALVE_DONE after a fabric reset");
       if (round == 0) begin
@@ -2742,7 +3286,7 @@
     @(negedge fab_clk);
     fab_rst_n = 1'b1;
     reg_expect(REG_STATUS, 32'h1, "STATUS after a pass that ended in a fabric reset");
-    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after a pass that ended in a fabric reset");
+    reg_expect(REG_IRQ_STATUS, irq_status(IRQ_HALVE_DONE), "IRQ_STATUS after a pass that ended in a fabric reset");
     expect_irq(1, "pass that ended in a fabric reset");
     reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
     reg_write(REG_IRQ_ENABLE, IRQ_FILL_ERROR);
@@ -3331,9 +3875,9 @@
     $display("[%0t] STATUS.HALVING seen in %0d polls", $time, halving_seen);
     wait_idle(40000, "workload drain");
 
-    // Check HALVE_DONE, set by the passes and kept off irq
-    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after the workload's passes");
-    if (irq_rises != rises || irq !== 1'b0)
+    // Check HALVE_DONE and WINDOW_DONE, set by the passes and the windows and kept off irq
+    expect_status(IRQ_HALVE_DONE | IRQ_WINDOW_DONE, "IRQ_STATUS after the workload's passes and windows");
+    if (irq_rises != rises || irq !== window_irq())
       fault("irq rose in the workload with IRQ_ENABLE 0");
   endtask
 
@@ -3369,6 +3913,9 @@
     irq_falls = 0;
     halve_sweeps = 0;
     same_cycle_clears = 0;
+    window_sweeps = 0;
+    window_same_cycle_clears = 0;
+    window_reset();
     error_first_cycle = 0;
     ahb_address_taken = 0;
     previous_arvalid = 0;
--- a/tb/embc_fourstate_tb.sv
+++ b/tb/embc_fourstate_tb.sv
@@ -254,8 +254,8 @@
     end
   endtask
 
-  // Enable lookups so that the ready path is live, and both interrupt
-  // sources so that irq depends on every status bit
+  // Enable lookups so that the ready path is live, and every interrupt
+  // source so that irq depends on every status bit
   task automatic program_cluster();
     logic [31:0] value;
     bit error;
@@ -274,7 +274,7 @@
     end
     ahb_write(12'h004, 32'h1, error);
     setup_faults += error;
-    ahb_write(12'h024, 32'h3, error);
+    ahb_write(12'h024, 32'h7, error);
     setup_faults += error;
   endtask
 
