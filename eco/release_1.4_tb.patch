--- a/tb/embc_cluster_tb.sv
+++ b/tb/embc_cluster_tb.sv
@@ -257,6 +257,8 @@
   int measured_stalls;
   int measured_idle;
   bit measuring;
+  longint take_cycle;
+  longint ready_cycle;
 
   // Drive lookups on the falling edge
   always @(negedge core_clk) begin
@@ -415,6 +417,8 @@
         measured_stalls++;
       if (measuring && !lkp_valid)
         measured_idle++;
+      if (lkp_ready === 1'b1)
+        ready_cycle = cycle;
       if (lkp_valid && lkp_ready === 1'b1) begin
         if (!enable_allowed)
           fault("lookup accepted before CTRL.ENABLE was written");
@@ -426,6 +430,7 @@
             sketch_used[r][model.sketch_index(lookup_queue[0].key, r)] = 1;
           void'(lookup_queue.pop_front());
         end
+        take_cycle = cycle;
         lookup_fired = 1'b1;
       end
 
@@ -3881,6 +3886,242 @@
       fault("irq rose in the workload with IRQ_ENABLE 0");
   endtask
 
+  // ENABLE cleared across the last lookups of a bag. A bag of 12 hits must
+  // leave within 200 core cycles of its last lookup. The last row needs about
+  // 12 cycles to reach its bank (8 register stages and the tag stage), up to
+  // 96 in a sum engine that holds all 12 rows, and 59 to leave (3 to queue
+  // the slot, 8 drain reads, 9 to the buffer head, 6 to prt_valid, 16 to
+  // send, 7 in the combine, 2 to sum_valid and 8 beats), 167 in all.
+  localparam int ENABLE_STEPS = 32;
+  localparam int ENABLE_ROWS = 12;
+  localparam int ENABLE_BOUND = 200;
+
+  // Core cycles from the bag's last lookup to the clear in the first step
+  localparam int ENABLE_FIRST_LAG = 23;
+
+  // The bag is offered beside the write, from a process that waits on these
+  // module variables, because some simulators cannot wait on a task's
+  // automatic variable in a forked process.
+  longint bag_start;
+  int bag_delay;
+  int bag_slot;
+  bit bag_pushed;
+
+  task automatic test_enable_clear();
+    longint start;
+    longint last_taken;
+    logic [31:0] value;
+    int lead;
+    int write_edge;
+    int lookups_before;
+    int taken;
+    int distance;
+    int latency;
+    int most_latency;
+    int tail_steps;
+    int cut_steps;
+    int after_steps;
+    bit left;
+    bit ready_high;
+    string marks;
+    warm_stream_keys(4);
+    $display("[%0t] case ENABLE cleared: a bag of %0d hits against a write of CTRL = 0, %0d steps of one core cycle",
+             $time, ENABLE_ROWS, ENABLE_STEPS);
+    lookup_pct = 100;
+    sum_ready_pct = 100;
+    stream_bagwise = 1;
+
+    // Place the fall of lkp_ready against the write's address phase
+    start = fab_edge + 4;
+    access_at(start, 1, REG_CTRL, 32'h0, value);
+    lead = int'(ready_cycle + 1 - transfer_started);
+    reg_write(REG_CTRL, 32'h1);
+    write_edge = (ENABLE_FIRST_LAG + ENABLE_ROWS + 2 - lead) / 2;
+    $display("[%0t] enable sweep: lkp_ready falls %0d core cycles after the address phase of the write, placed %0d fabric cycles after each step's start",
+             $time, lead, write_edge);
+    if (write_edge < 1) begin
+      fault("enable sweep: the write's crossing is too long to place it after the bag's start");
+      return;
+    end
+
+    // Offer the bag one core cycle later in each step
+    most_latency = 0;
+    tail_steps = 0;
+    cut_steps = 0;
+    after_steps = 0;
+    marks = "";
+    for (int step = 0; step < ENABLE_STEPS; step++) begin
+      lookups_before = model.lookups;
+      bag_pushed = 0;
+      bag_delay = step;
+      start = fab_edge + 4;
+      bag_start = start;
+      fork
+        begin
+          wait (fab_edge == bag_start);
+          repeat (bag_delay)
+            @(posedge core_clk);
+          bag_slot = push_stream_bag(ENABLE_ROWS);
+          bag_pushed = 1;
+        end
+      join_none
+      access_at(start + write_edge, 1, REG_CTRL, 32'h0, value);
+      wait (bag_pushed == 1);
+      taken = model.lookups - lookups_before;
+      last_taken = take_cycle;
+      distance = (taken < ENABLE_ROWS) ? taken - ENABLE_ROWS : int'(ready_cycle - take_cycle);
+      if (lkp_ready === 1'b1)
+        fault($sformatf("enable sweep step %0d: lkp_ready high after the OKAY of the write that cleared ENABLE", step));
+
+      // Hold ENABLE clear until the bag has left, or past the bound
+      ready_high = 0;
+      while (model.slot_bags[bag_slot].size() != 0 && cycle - last_taken < ENABLE_BOUND) begin
+        @(posedge core_clk);
+        #(core_period * 0.1);
+        ready_high |= lkp_ready === 1'b1;
+      end
+      left = model.slot_bags[bag_slot].size() == 0;
+      latency = int'(cycle - last_taken);
+      if (ready_high)
+        fault($sformatf("enable sweep step %0d: lkp_ready rose with ENABLE clear", step));
+      if (model.lookups != lookups_before + taken)
+        fault($sformatf("enable sweep step %0d: %0d lookups taken after the OKAY of the write that cleared ENABLE", step,
+                        model.lookups - lookups_before - taken));
+
+      // Judge the step by where the clear met the bag. A last lookup taken
+      // within 4 cycles of lkp_ready falling had not passed the issue
+      // register when ENABLE cleared.
+      if (taken < ENABLE_ROWS) begin
+        cut_steps++;
+        marks = {marks, "c"};
+      end else if (!left) begin
+        fault($sformatf("enable sweep step %0d: a bag whose %0d lookups were taken, the last %0d cycles before lkp_ready fell, did not leave within %0d core cycles with ENABLE clear",
+                        step, ENABLE_ROWS, distance + 1, ENABLE_BOUND));
+        marks = {marks, "x"};
+      end else begin
+        if (latency > most_latency)
+          most_latency = latency;
+        if (distance < 4) begin
+          tail_steps++;
+          marks = {marks, "t"};
+        end else begin
+          after_steps++;
+          marks = {marks, "a"};
+        end
+      end
+      if (!left)
+        $display("[%0t] enable sweep step %0d: %0d of %0d lookups taken, the bag waits for ENABLE", $time, step, taken,
+                 ENABLE_ROWS);
+
+      // Set ENABLE again and let the rest of the bag through
+      reg_write(REG_CTRL, 32'h1);
+      wait_idle(1000, "enable sweep step");
+    end
+    lookup_pct = 85;
+    sum_ready_pct = 85;
+    stream_bagwise = 0;
+    $display("[%0t] enable sweep: %s (a taken before the clear, t the last taken within 4 cycles of lkp_ready falling, c cut, x held back), from step 0",
+             $time, marks);
+    $display("[%0t] enable sweep: bags left with ENABLE clear at most %0d core cycles after their last lookup, bound %0d",
+             $time, most_latency, ENABLE_BOUND);
+    $display("[%0t] cover: %0d of %0d offsets cleared ENABLE while the bag's last lookups were in the input stage, %0d cut the bag, %0d followed it",
+             $time, tail_steps, ENABLE_STEPS, cut_steps, after_steps);
+    if (tail_steps == 0)
+      fault("cover: ENABLE was never cleared while the bag's last lookups were being taken");
+    if (cut_steps == 0 || after_steps == 0)
+      fault("cover: the clear of ENABLE did not sweep across the bag's end");
+  endtask
+
+  // Reads under way across a core reset, asserted 0 to 11.75 ns after their
+  // address phase and held 4 to 14 core cycles. Each step reads ID and then
+  // BASE_LO, whose value before the reset differs from its reset value and
+  // from the CTRL read that ends the programming, so an OKAY with data
+  // reloaded in the reset or left from the last access is seen.
+  localparam int RESET_STEPS = 48;
+
+  task automatic test_reset_read();
+    logic [11:0] address;
+    logic [31:0] expected;
+    logic [31:0] value;
+    bit error;
+    bit aborted;
+    real offset;
+    int hold;
+    int errors[2];
+    int okays[2];
+    int first_okay[2];
+    string outcomes[2];
+    string name;
+    $display("[%0t] case read across a core reset: core_rst_n falls 0 to %0.2f ns after the address phase of a read of ID, then of BASE_LO, %0d steps",
+             $time, 0.25 * (RESET_STEPS - 1), RESET_STEPS);
+    for (int target = 0; target < 2; target++) begin
+      errors[target] = 0;
+      okays[target] = 0;
+      first_okay[target] = -1;
+      outcomes[target] = "";
+    end
+    for (int step = 0; step < RESET_STEPS; step++) begin
+      offset = 0.25 * step;
+      hold = (step % 4 == 3) ? 14 : 4 + 3 * (step % 4);
+      for (int target = 0; target < 2; target++) begin
+        address = (target == 0) ? REG_ID : REG_BASE_LO;
+        expected = (target == 0) ? ID_VALUE : {base_value[31:7], 7'h0};
+        name = (target == 0) ? "ID" : "BASE_LO";
+        fab_cycles(2);
+        ahb_address_taken = 0;
+        fork
+          ahb_access(0, address, 32'h0, 3'd2, 0, value, error, aborted);
+          begin
+            wait (ahb_address_taken == 1);
+            #(offset);
+            core_rst_n = 1'b0;
+            #(core_period * hold);
+            core_rst_n = 1'b1;
+          end
+        join
+
+        // Expect ERROR, or OKAY with the value before the reset. The
+        // acknowledge comes at the same point in every step, so once a
+        // reset is seen after it, every later reset is too.
+        if (aborted) begin
+          fault($sformatf("reset sweep: the read of %s at %0.2f ns got no response", name, offset));
+          outcomes[target] = {outcomes[target], "x"};
+        end else if (error) begin
+          errors[target]++;
+          outcomes[target] = {outcomes[target], "e"};
+          if (first_okay[target] >= 0)
+            fault($sformatf("reset sweep: the read of %s with core_rst_n at %0.2f ns ended with ERROR, though the earlier reset at %0.2f ns gave OKAY",
+                            name, offset, 0.25 * first_okay[target]));
+        end else if (value === expected) begin
+          okays[target]++;
+          outcomes[target] = {outcomes[target], "o"};
+          if (first_okay[target] < 0)
+            first_okay[target] = step;
+        end else begin
+          fault($sformatf("reset sweep: the read of %s with core_rst_n falling %0.2f ns after its address phase, held %0d core cycles, ended OKAY with %h, expected %h",
+                          name, offset, hold, value, expected));
+          outcomes[target] = {outcomes[target], "x"};
+        end
+
+        // Bring the cluster back as after any core reset
+        program_cluster(32'h1, 32'h0);
+      end
+    end
+    $display("[%0t] reset sweep, ID:      %s (e ERROR, o OKAY with the value before the reset, x other), from 0 ns in steps of 0.25 ns",
+             $time, outcomes[0]);
+    $display("[%0t] reset sweep, BASE_LO: %s", $time, outcomes[1]);
+
+    // Traffic after the last reset
+    push_random_bags(12, 4, 16, 4, pool, 8, 50);
+    wait_idle(30000, "after the reset sweep");
+    $display("[%0t] cover: reads of ID across a core reset ended %0d times with ERROR and %0d with OKAY, reads of BASE_LO %0d and %0d",
+             $time, errors[0], okays[0], errors[1], okays[1]);
+    if (errors[0] == 0 || okays[0] == 0)
+      fault("cover: the reads of ID across a core reset did not end both with ERROR and with OKAY");
+    if (errors[1] == 0 || okays[1] == 0)
+      fault("cover: the reads of BASE_LO across a core reset did not end both with ERROR and with OKAY");
+  endtask
+
   // Main sequence
   initial begin
     logic [31:0] control;
@@ -3929,6 +4170,8 @@
     present_in_reset = 0;
     measured_stalls = 0;
     measured_idle = 0;
+    take_cycle = 0;
+    ready_cycle = 0;
     for (int s = 0; s < 16; s++) begin
       bags_left[s] = 0;
       bag_left_cycle[s] = 0;
@@ -3978,12 +4221,18 @@
     wait_idle(20000, "first bag");
 
     case (test_name)
-      "hits": test_hits();
+      "hits": begin
+        test_hits();
+        test_enable_clear();
+      end
       "fp": test_fp();
       "invalidate": test_invalidate();
       "race": test_race();
       "errors": test_errors();
-      "core_reset": test_core_reset();
+      "core_reset": begin
+        test_core_reset();
+        test_reset_read();
+      end
       "fab_reset": test_fab_reset();
       "reorder": test_reorder();
       "pressure": test_pressure();
