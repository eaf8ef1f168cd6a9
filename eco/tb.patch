--- a/tb/embc_cluster_tb.sv
+++ b/tb/embc_cluster_tb.sv
@@ -27,6 +27,8 @@
   localparam logic [11:0] REG_PERF_ROWS = 12'h068;
   localparam logic [11:0] REG_PERF_LOST0 = 12'h070;
   localparam logic [31:0] ID_VALUE = 32'h454D_4243;
+  localparam logic [31:0] IRQ_FILL_ERROR = 32'h1;
+  localparam logic [31:0] IRQ_HALVE_DONE = 32'h2;
 
   // Cycles a drain waits at the head of a bank's queue before it preempts
   localparam int DRAIN_BOUND = 255;
@@ -153,6 +155,10 @@
   int fab_up_cycles;
   int fab_reset_cycles;
 
+  // Clears of HALVE_DONE swept over a pass end
+  int halve_sweeps;
+  int same_cycle_clears;
+
   // Random numbers, the same in every simulator
   function automatic int unsigned random32();
     random_state = random_state ^ (random_state << 13);
@@ -555,6 +561,26 @@
     end
   end
 
+  // Fabric edges and irq edges, for timing the interrupt
+  longint fab_edge;
+  longint irq_rise_edge;
+  int irq_rises;
+  int irq_falls;
+  logic irq_before;
+
+  always @(posedge fab_clk) begin
+    fab_edge++;
+    if (fab_reset_cycles > 1 && irq !== 1'b0)
+      fault("irq is not low while fab_rst_n is low");
+    if (irq === 1'b1 && irq_before === 1'b0) begin
+      irq_rises++;
+      irq_rise_edge = fab_edge;
+    end
+    if (irq === 1'b0 && irq_before === 1'b1)
+      irq_falls++;
+    irq_before = irq;
+  end
+
   // One transfer at a time, run by the manager process below. A caller
   // posts the transfer and waits for its end, so each call site stays small.
   bit transfer_posted;
@@ -1021,6 +1047,12 @@
              model.result_kinds[1], model.result_kinds[2], model.result_kinds[3], model.result_kinds[4]);
     $display("[%0t] model adds: %0d results flushed, %0d rounding ties, %0d overflows", $time, flushed_results,
              rounding_ties, overflows);
+    if (halve_sweeps != 0) begin
+      $display("[%0t] cover: %0d of %0d sweeps cleared HALVE_DONE in the core cycle of a pass end, and the bit stayed set",
+               $time, same_cycle_clears, halve_sweeps);
+      if (same_cycle_clears == 0)
+        fault("cover: no clear of HALVE_DONE was shown to land in the core cycle of a pass end");
+    end
     if (model.faults != 0) begin
       $display("BENCH FAIL");
     end else begin
@@ -1210,6 +1242,7 @@
     if (halving_seen != 0)
       fault($sformatf("STATUS.HALVING seen %0d times with %0d lookups and HALVE_PERIOD 0x10000", halving_seen,
                       model.lookups));
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with HALVE_EN set and no pass");
     reg_write(REG_CTRL, 32'h1);
     wait_idle(30000, "cold bags");
     push_random_bags(60, 8, 48, 5, pool, 0, 0);
@@ -1918,6 +1951,410 @@
     reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clear");
   endtask
 
+  // Check irq a few fabric cycles after its sources change
+  task automatic expect_irq(input logic level, input string what);
+    fab_cycles(8);
+    if (irq !== level)
+      fault($sformatf("%s: irq is %b, expected %b", what, irq, level));
+  endtask
+
+  task automatic wait_halving(input bit level, input string what);
+    logic [31:0] status;
+    int polls;
+    polls = 0;
+    do begin
+      reg_read(REG_STATUS, status);
+      polls++;
+      if (polls > 400) begin
+        fault($sformatf("%s: STATUS.HALVING did not read %0d in 400 polls", what, level));
+        return;
+      end
+    end while (status[1] !== level);
+  endtask
+
+  task automatic wait_irq_rise(input int rises, input int limit, input string what);
+    int waited;
+    waited = 0;
+    while (irq_rises == rises && waited < limit) begin
+      @(posedge fab_clk);
+      waited++;
+    end
+    if (irq_rises == rises)
+      fault($sformatf("%s: irq did not rise within %0d fabric cycles", what, limit));
+  endtask
+
+  // One pass: HALVE_EN set with a period of 0, and cleared again while the
+  // pass runs. IRQ_STATUS must read `pending` until the pass ends.
+  task automatic single_halving_pass(input string what, input logic [31:0] pending, output int length);
+    logic [31:0] status;
+    logic [31:0] value;
+    longint started;
+    reg_write(REG_HALVE_PERIOD, 32'h0);
+    reg_write(REG_CTRL, 32'h3);
+    wait_halving(1, what);
+    started = cycle;
+    reg_write(REG_CTRL, 32'h1);
+
+    // Check that the pass runs on with HALVE_EN clear and has set nothing
+    reg_read(REG_IRQ_STATUS, value);
+    reg_read(REG_STATUS, status);
+    if (!status[1])
+      fault($sformatf("%s: the pass ended before HALVE_EN was seen clear", what));
+    else if (value !== pending)
+      fault($sformatf("%s: IRQ_STATUS reads %h while the pass runs, expected %h", what, value, pending));
+
+    // Wait for its end, which sets HALVE_DONE
+    wait_halving(0, what);
+    length = int'(cycle - started);
+    reg_expect(REG_IRQ_STATUS, pending | IRQ_HALVE_DONE, $sformatf("IRQ_STATUS after %s", what));
+    $display("[%0t] %s: ended about %0d core cycles after HALVING was first read", $time, what, length);
+  endtask
+
+  // Halving-done interrupt, one case after another
+  task automatic test_halve_done();
+    int rises;
+    int length;
+    $display("[%0t] case halving done: IRQ_STATUS bit 1 from passes of the sketch", $time);
+
+    // Start with nothing pending and bit 0 enabled alone
+    reg_write(REG_IRQ_ENABLE, IRQ_FILL_ERROR);
+    reg_write(REG_IRQ_STATUS, IRQ_FILL_ERROR);
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the first pass");
+    expect_irq(0, "nothing pending");
+
+    // End a pass with bit 1 disabled, which sets the bit and leaves irq low
+    rises = irq_rises;
+    single_halving_pass("pass with HALVE_DONE disabled", 32'h0, length);
+    expect_irq(0, "pass with HALVE_DONE disabled");
+    if (irq_rises != rises)
+      fault("irq rose at the end of a pass with HALVE_DONE disabled");
+
+    // Check that no pass follows, since HALVE_EN was cleared in this one
+    core_cycles(2 * length);
+    reg_expect(REG_STATUS, 32'h1, "STATUS after the pass with HALVE_EN cleared");
+
+    // Enable and disable the pending bit
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE with both bits");
+    expect_irq(1, "HALVE_DONE enabled while pending");
+    reg_write(REG_IRQ_ENABLE, IRQ_FILL_ERROR);
+    expect_irq(0, "HALVE_DONE disabled while pending");
+    reg_write(REG_IRQ_ENABLE, IRQ_HALVE_DONE);
+    expect_irq(1, "HALVE_DONE enabled alone");
+
+    // Write 0 to bit 1, then 1
+    reg_write(REG_IRQ_STATUS, 32'h0);
+    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after a write of 0");
+    reg_write(REG_IRQ_STATUS, ~IRQ_HALVE_DONE);
+    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after a write of ones to every bit but bit 1");
+    expect_irq(1, "HALVE_DONE written with 0");
+    reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of 1 to bit 1");
+    expect_irq(0, "HALVE_DONE cleared");
+
+    // Write every bit of IRQ_ENABLE
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after a write of ones");
+    expect_irq(0, "both bits enabled, nothing pending");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write of 0");
+
+    halving_pass_in_traffic();
+    halving_with_fill_error(0);
+    halving_with_fill_error(1);
+    halving_back_to_back(length);
+    sweep_halving_clear();
+  endtask
+
+  // A pass started by lookups, with bit 1 enabled. Sixteen increments start
+  // it and the bag's other lookups are too few to start another. Lookups
+  // come in a quarter of the cycles, because an increment that finds the
+  // sketch's write queue full is skipped and does not count.
+  task automatic halving_pass_in_traffic();
+    logic [31:0] value;
+    logic [31:0] status;
+    bit running;
+    bit seen;
+    int polls;
+    $display("[%0t] case halving done: a pass started by 16 increments, HALVE_DONE enabled", $time);
+    reg_write(REG_IRQ_ENABLE, IRQ_HALVE_DONE);
+    reg_write(REG_HALVE_PERIOD, 32'd16);
+    reg_write(REG_CTRL, 32'h3);
+    lookup_pct = 25;
+    push_random_bags(4, 10, 10, 2, pool, 0, 0);
+
+    // Poll until the pass has ended, with bit 1 clear between two reads that see it run
+    running = 0;
+    seen = 0;
+    polls = 0;
+    do begin
+      reg_read(REG_IRQ_STATUS, value);
+      reg_read(REG_STATUS, status);
+      if (running && status[1] && value !== 32'h0)
+        fault($sformatf("IRQ_STATUS reads %h while the pass started by lookups runs", value));
+      running = status[1];
+      seen |= status[1];
+      polls++;
+    end while (!(seen && !status[1]) && polls < 400);
+    if (!seen || status[1])
+      fault("pass started by lookups: no pass seen to start and end");
+
+    // Check the bit and irq once it has ended
+    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after the pass started by lookups");
+    expect_irq(1, "pass started by lookups, HALVE_DONE enabled");
+    reg_write(REG_CTRL, 32'h1);
+    reg_write(REG_HALVE_PERIOD, 32'h0001_0000);
+    wait_idle(10000, "pass started by lookups");
+    lookup_pct = 85;
+    reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
+    expect_irq(0, "HALVE_DONE cleared after the pass started by lookups");
+    core_cycles(800);
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS 800 cycles after the clear, with one pass started");
+  endtask
+
+  // A fill error and a pass end pending together, then cleared one at a time
+  task automatic halving_with_fill_error(input bit halve_first);
+    key_t poison;
+    key_t bag[$];
+    $display("[%0t] case halving done: a fill error during a pass, bit %0d cleared first", $time,
+             halve_first ? 1 : 0);
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the pass with a fill error");
+    poison = fresh_key_sparse(3);
+    model.poison_beat[poison] = 4;
+    bag.push_back(pool[random_range(0, pool.size() - 1)]);
+    bag.push_back(poison);
+    push_bag(bag);
+
+    // Run a pass while the poisoned fill returns
+    reg_write(REG_HALVE_PERIOD, 32'h0);
+    reg_write(REG_CTRL, 32'h3);
+    wait_halving(1, "pass with a fill error");
+    reg_write(REG_CTRL, 32'h1);
+    wait_halving(0, "pass with a fill error");
+    wait_idle(10000, "pass with a fill error");
+    reg_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after a fill error and a pass end");
+    reg_expect(REG_ERR_KEY_LO, poison[31:0], "ERR_KEY_LO with both bits set");
+    reg_expect(REG_ERR_KEY_HI, {24'h0, poison[39:32]}, "ERR_KEY_HI with both bits set");
+    expect_irq(1, "both bits pending");
+
+    // Clear one bit, mask the other and clear it too
+    if (halve_first) begin
+      reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
+      reg_expect(REG_IRQ_STATUS, IRQ_FILL_ERROR, "IRQ_STATUS after clearing bit 1 of both");
+      expect_irq(1, "FILL_ERROR left pending");
+      reg_write(REG_IRQ_ENABLE, IRQ_HALVE_DONE);
+      expect_irq(0, "FILL_ERROR pending and disabled");
+      reg_write(REG_IRQ_ENABLE, 32'h3);
+      expect_irq(1, "FILL_ERROR enabled again");
+      reg_write(REG_IRQ_STATUS, IRQ_FILL_ERROR);
+    end else begin
+      reg_write(REG_IRQ_STATUS, IRQ_FILL_ERROR);
+      reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after clearing bit 0 of both");
+      expect_irq(1, "HALVE_DONE left pending");
+      reg_write(REG_IRQ_ENABLE, IRQ_FILL_ERROR);
+      expect_irq(0, "HALVE_DONE pending and disabled");
+      reg_write(REG_IRQ_ENABLE, 32'h3);
+      expect_irq(1, "HALVE_DONE enabled again");
+      reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
+    end
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with both bits cleared");
+    expect_irq(0, "both bits cleared");
+  endtask
+
+  // Back-to-back passes with HALVE_PERIOD 0, each set taken by its irq rise
+  // and cleared before the next pass ends
+  task automatic halving_back_to_back(input int lone_length);
+    longint rise[$];
+    int gap;
+    int tolerance;
+    int passes;
+    $display("[%0t] case halving done: back-to-back passes, each set cleared before the next pass ends", $time);
+    reg_write(REG_IRQ_ENABLE, IRQ_HALVE_DONE);
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before back-to-back passes");
+    reg_write(REG_HALVE_PERIOD, 32'h0);
+    reg_write(REG_CTRL, 32'h3);
+    for (int n = 0; n < 8; n++) begin
+      wait_irq_rise(irq_rises, 4 * lone_length, "back-to-back passes");
+      rise.push_back(irq_rise_edge);
+      reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
+      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared between back-to-back passes");
+    end
+
+    // Count the passes from the gaps between rises, each about one pass long
+    tolerance = lone_length / 8 + 32;
+    passes = 1;
+    for (int n = 1; n < rise.size(); n++) begin
+      gap = 2 * int'(rise[n] - rise[n - 1]);
+      passes += (gap + lone_length / 2) / lone_length;
+      if (gap < lone_length - tolerance || gap > lone_length + tolerance)
+        fault($sformatf("back-to-back passes: %0d core cycles between sets, a single pass takes about %0d", gap,
+                        lone_length));
+    end
+    $display("[%0t] back-to-back passes: %0d sets for %0d passes seen, rises %0d fabric cycles apart", $time,
+             rise.size(), passes, rise[1] - rise[0]);
+    if (passes != rise.size())
+      fault($sformatf("back-to-back passes: %0d sets for %0d passes", rise.size(), passes));
+
+    reg_write(REG_CTRL, 32'h1);
+    wait_halving(0, "end of back-to-back passes");
+    reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
+    reg_write(REG_HALVE_PERIOD, 32'h0001_0000);
+    reg_write(REG_IRQ_ENABLE, IRQ_FILL_ERROR);
+  endtask
+
+  // A read and a clear of HALVE_DONE swept over a pass end in steps of one
+  // core cycle. A register access crosses a synchronizer, so it can only be
+  // placed to a fabric cycle, two core cycles. The pass is moved instead:
+  // with HALVE_PERIOD 1 a pair of lookups starts it, and with the sketch
+  // otherwise idle it ends a fixed number of core cycles after the pair.
+  // Each step offers the pair one core cycle later after a fabric edge and
+  // issues the access at a fixed fabric edge.
+  //
+  // The last step whose read sees the bit set it in the cycle that the read
+  // sampled. PERF_WINDOW, written and read back, gives the core cycles from a
+  // write's effect to a read's sample, taking every register to cross alike.
+  // Together they place each clear against its set, so the step whose clear
+  // fell in the cycle of the set is known, and its bit must stay set. A clear
+  // two or more cycles ahead of the set holds the bit low for a fabric cycle
+  // or more, so irq must dip there, which checks the placing.
+  localparam int SWEEP_STEPS = 12;
+  localparam int SWEEP_READ_LEAD = -2;
+  localparam int SWEEP_CLEAR_LEAD = -3;
+
+  // Offer a pair of lookups `step` core cycles after the returned fabric edge.
+  // Only one of them increments, and the pair keeps the turn of the next.
+  task automatic offer_halving_pair(input int step, output longint start);
+    key_t keys[$];
+    if (!bench_idle())
+      wait_idle(5000, "sweep step");
+    start = fab_edge + 4;
+    wait (fab_edge == start);
+    repeat (step)
+      @(posedge core_clk);
+    keys.push_back(pool[random_range(0, pool.size() - 1)]);
+    keys.push_back(pool[random_range(0, pool.size() - 1)]);
+    push_bag(keys);
+  endtask
+
+  // Access with its address phase at the given fabric edge
+  task automatic access_at(input longint target, input bit write, input logic [11:0] address, input logic [31:0] data,
+                           output logic [31:0] value);
+    value = 32'h0;
+    if (fab_edge >= target - 1) begin
+      fault($sformatf("sweep: fabric edge %0d passed before its access", target));
+      return;
+    end
+    wait (fab_edge == target - 1);
+    if (write)
+      reg_write(address, data);
+    else
+      reg_read(address, value);
+  endtask
+
+  task automatic sweep_halving_clear();
+    longint start;
+    logic [31:0] value;
+    int rise;
+    int rises;
+    int write_to_read;
+    int last_seen;
+    int distance[SWEEP_STEPS];
+    bit seen[SWEEP_STEPS];
+    bit kept[SWEEP_STEPS];
+    bit dipped[SWEEP_STEPS];
+    int falls;
+    int same_cycle;
+    string reads;
+    string clears;
+    $display("[%0t] case halving done: a read and a clear of HALVE_DONE swept over the pass end, %0d steps of one core cycle",
+             $time, SWEEP_STEPS);
+    lookup_pct = 100;
+    reg_write(REG_IRQ_ENABLE, IRQ_HALVE_DONE);
+    reg_write(REG_HALVE_PERIOD, 32'd1);
+    reg_write(REG_CTRL, 32'h3);
+
+    // Time a pass from its pair to its irq rise
+    rises = irq_rises;
+    offer_halving_pair(0, start);
+    wait_irq_rise(rises, 2000, "sweep calibration");
+    rise = int'(irq_rise_edge - start);
+    wait_idle(5000, "sweep calibration");
+
+    // Measure the core cycles from a write's effect to a read's sample
+    start = fab_edge + 4;
+    access_at(start, 1, REG_PERF_WINDOW, 32'd1000, value);
+    access_at(start + 40, 0, REG_PERF_WINDOW, 32'h0, value);
+    write_to_read = 1000 - int'(value) - 80;
+    reg_write(REG_PERF_WINDOW, 32'h0);
+    $display("[%0t] sweep: irq rose %0d fabric cycles after the pair, reads sample %0d core cycles after writes take effect",
+             $time, rise, write_to_read);
+
+    // Read the bit in each step, cleared before the step
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
+      core_cycles(50);
+      offer_halving_pair(step, start);
+      access_at(start + rise + SWEEP_READ_LEAD, 0, REG_IRQ_STATUS, 32'h0, value);
+      seen[step] = value[1];
+    end
+    last_seen = -1;
+    reads = "";
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      reads = {reads, seen[step] ? "1" : "0"};
+      if (seen[step]) begin
+        if (step != last_seen + 1)
+          fault($sformatf("sweep: the read of step %0d saw the bit, though an earlier step's read did not", step));
+        last_seen = step;
+      end
+    end
+    if (last_seen < 0 || last_seen == SWEEP_STEPS - 1)
+      fault($sformatf("sweep: the reads did not cross the pass end (%s)", reads));
+
+    // Clear it in each step, from the latest pair to the earliest, so that a
+    // step that keeps the bit follows one that kept it
+    for (int step = SWEEP_STEPS - 1; step >= 0; step--) begin
+      core_cycles(50);
+      offer_halving_pair(step, start);
+      falls = irq_falls;
+      access_at(start + rise + SWEEP_CLEAR_LEAD, 1, REG_IRQ_STATUS, IRQ_HALVE_DONE, value);
+      fab_cycles(16);
+      reg_read(REG_IRQ_STATUS, value);
+      expect_irq(value[1], $sformatf("sweep clear at step %0d", step));
+      kept[step] = value[1];
+      dipped[step] = irq_falls != falls;
+      distance[step] = 2 * (SWEEP_CLEAR_LEAD - SWEEP_READ_LEAD) - write_to_read + last_seen - step;
+    end
+    reg_write(REG_CTRL, 32'h1);
+    reg_write(REG_HALVE_PERIOD, 32'h0001_0000);
+    reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
+    lookup_pct = 85;
+    wait_idle(5000, "sweep");
+
+    // Judge each clear against its set
+    same_cycle = -1;
+    clears = "";
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      clears = {clears, kept[step] ? (dipped[step] ? "d" : "s") : "c"};
+      if (kept[step] != (distance[step] <= 0))
+        fault($sformatf("sweep: the clear %0d core cycles after the set %s the bit", distance[step],
+                        kept[step] ? "kept" : "cleared"));
+      else if (kept[step] && dipped[step] != (distance[step] <= -2) && distance[step] != -1)
+        fault($sformatf("sweep: the clear %0d core cycles after the set %s irq", distance[step],
+                        dipped[step] ? "dipped" : "did not dip"));
+      if (distance[step] == 0 && kept[step])
+        same_cycle = step;
+    end
+    $display("[%0t] sweep: reads %s (1 set), clears %s (s set, d set after a dip of irq, c cleared), from step 0",
+             $time, reads, clears);
+    halve_sweeps++;
+    if (same_cycle >= 0) begin
+      same_cycle_clears++;
+      $display("[%0t] sweep: the clear of step %0d fell in the core cycle of the pass end, and the bit stayed set", $time,
+               same_cycle);
+    end
+  endtask
+
   // Fill errors on a middle beat, admitted and streamed
   task automatic test_errors();
     key_t poison[$];
@@ -1993,6 +2430,7 @@
     push_random_bags(40, 4, 24, 4, mixed, 0, 0);
     wait_idle(30000, "random errors");
     drain_error_bag();
+    test_halve_done();
   endtask
 
   // A flagged bag drained among good bags at full hit rate. Its fill is held
@@ -2125,6 +2563,42 @@
     push_random_bags(20, 4, 16, 4, pool, 16, 50);
     wait_idle(30000, "after the test-mode core reset");
     drain_core_reset();
+    halving_core_reset();
+  endtask
+
+  // Core reset in the middle of a pass: the pass sets nothing
+  task automatic halving_core_reset();
+    logic [31:0] value;
+    int rises;
+    $display("[%0t] case core reset in mid-pass: HALVE_DONE set by one pass, the next pass cut short", $time);
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    reg_write(REG_HALVE_PERIOD, 32'h0);
+    rises = irq_rises;
+    reg_write(REG_CTRL, 32'h3);
+    wait_irq_rise(rises, 4000, "first pass before the core reset");
+    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after the first pass");
+    reg_read(REG_STATUS, value);
+    if (!value[1])
+      fault("core reset in mid-pass: the second pass is not running");
+    core_cycles(random_range(50, 300));
+    #(core_period * 0.3);
+    core_rst_n = 1'b0;
+    $display("[%0t] core reset in mid-pass: core_rst_n asserted", $time);
+    core_cycles(6);
+    #(core_period * 0.41);
+    core_rst_n = 1'b1;
+
+    // Check that the reset cleared the bit and the pass, and that nothing sets it later
+    rises = irq_rises;
+    expect_irq(0, "core reset in mid-pass");
+    program_cluster(32'h1, 32'h0);
+    reg_write(REG_IRQ_ENABLE, IRQ_HALVE_DONE);
+    core_cycles(1500);
+    reg_expect(REG_STATUS, 32'h1, "STATUS 1500 cycles after the core reset in mid-pass");
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS 1500 cycles after the core reset in mid-pass");
+    if (irq_rises != rises || irq !== 1'b0)
+      fault("core reset in mid-pass: irq rose after the reset");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
   endtask
 
   // Core reset while a bag is being sent and completed bags wait behind it
@@ -2231,6 +2705,48 @@
       core_cycles(300);
     end
     wait_idle(30000, "after fabric resets");
+    halving_fab_reset();
+  endtask
+
+  // Fabric reset alone: HALVE_DONE keeps its value, and a pass that ends
+  // while the fabric side is in reset still sets it
+  task automatic halving_fab_reset();
+    int length;
+    $display("[%0t] case fabric reset with HALVE_DONE set, clear, and set during the reset", $time);
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the fabric reset cases");
+    single_halving_pass("pass before a fabric reset", 32'h0, length);
+    reg_write(REG_IRQ_ENABLE, IRQ_HALVE_DONE);
+    expect_irq(1, "HALVE_DONE before a fabric reset");
+    for (int round = 0; round < 2; round++) begin
+      @(negedge fab_clk);
+      fab_rst_n = 1'b0;
+      fab_cycles(6);
+      @(negedge fab_clk);
+      fab_rst_n = 1'b1;
+      reg_expect(REG_IRQ_STATUS, (round == 0) ? IRQ_HALVE_DONE : 32'h0, "IRQ_STATUS after a fabric reset");
+      reg_expect(REG_IRQ_ENABLE, IRQ_HALVE_DONE, "IRQ_ENABLE after a fabric reset");
+      expect_irq(round == 0, "HALVE_DONE after a fabric reset");
+      if (round == 0) begin
+        reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
+        expect_irq(0, "HALVE_DONE cleared");
+      end
+    end
+
+    // Hold the fabric side in reset past the end of a pass
+    reg_write(REG_CTRL, 32'h3);
+    wait_halving(1, "pass across a fabric reset");
+    reg_write(REG_CTRL, 32'h1);
+    @(negedge fab_clk);
+    fab_rst_n = 1'b0;
+    fab_cycles(length);
+    @(negedge fab_clk);
+    fab_rst_n = 1'b1;
+    reg_expect(REG_STATUS, 32'h1, "STATUS after a pass that ended in a fabric reset");
+    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after a pass that ended in a fabric reset");
+    expect_irq(1, "pass that ended in a fabric reset");
+    reg_write(REG_IRQ_STATUS, IRQ_HALVE_DONE);
+    reg_write(REG_IRQ_ENABLE, IRQ_FILL_ERROR);
+    expect_irq(0, "HALVE_DONE cleared after the fabric reset cases");
   endtask
 
   // Out-of-order, interleaved fills under R back-pressure
@@ -2753,6 +3269,8 @@
     key_t warm[$];
     int halving_seen;
     int switch_lookup;
+    int rises;
+    rises = irq_rises;
     stream_rows_min = 16;
     stream_rows_max = 64;
     void'($value$plusargs("bag_rows_min=%d", stream_rows_min));
@@ -2812,6 +3330,11 @@
       fault("STATUS.HALVING never seen during the windows with HALVE_EN set and HALVE_PERIOD 512");
     $display("[%0t] STATUS.HALVING seen in %0d polls", $time, halving_seen);
     wait_idle(40000, "workload drain");
+
+    // Check HALVE_DONE, set by the passes and kept off irq
+    reg_expect(REG_IRQ_STATUS, IRQ_HALVE_DONE, "IRQ_STATUS after the workload's passes");
+    if (irq_rises != rises || irq !== 1'b0)
+      fault("irq rose in the workload with IRQ_ENABLE 0");
   endtask
 
   // Main sequence
@@ -2841,6 +3364,11 @@
     core_up_cycles = 0;
     fab_up_cycles = 0;
     fab_reset_cycles = 0;
+    fab_edge = 0;
+    irq_rises = 0;
+    irq_falls = 0;
+    halve_sweeps = 0;
+    same_cycle_clears = 0;
     error_first_cycle = 0;
     ahb_address_taken = 0;
     previous_arvalid = 0;
--- a/tb/embc_fourstate_tb.sv
+++ b/tb/embc_fourstate_tb.sv
@@ -254,7 +254,8 @@
     end
   endtask
 
-  // Enable lookups so that the ready path is live
+  // Enable lookups so that the ready path is live, and both interrupt
+  // sources so that irq depends on every status bit
   task automatic program_cluster();
     logic [31:0] value;
     bit error;
@@ -273,6 +274,8 @@
     end
     ahb_write(12'h004, 32'h1, error);
     setup_faults += error;
+    ahb_write(12'h024, 32'h3, error);
+    setup_faults += error;
   endtask
 
   initial begin
