// Cluster testbench
`timescale 1ns/1ps
module embc_cluster_tb;
  import embc_ref_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BASE_LO = 12'h010;
  localparam logic [11:0] REG_BASE_HI = 12'h014;
  localparam logic [11:0] REG_HALVE_PERIOD = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_ERR_KEY_LO = 12'h028;
  localparam logic [11:0] REG_ERR_KEY_HI = 12'h02C;
  localparam logic [11:0] REG_CNT_LOOKUPS = 12'h040;
  localparam logic [11:0] REG_CNT_MISSES = 12'h044;
  localparam logic [11:0] REG_CNT_MERGES = 12'h048;
  localparam logic [11:0] REG_CNT_RETRIES = 12'h04C;
  localparam logic [11:0] REG_CNT_FILLS = 12'h050;
  localparam logic [11:0] REG_CNT_FILL_ERRORS = 12'h054;
  localparam logic [11:0] REG_CNT_SKETCH_SKIPS = 12'h058;
  localparam logic [11:0] REG_CNT_INVALIDATES = 12'h05C;
  localparam logic [11:0] REG_CNT_BAGS = 12'h060;
  localparam logic [11:0] REG_PERF_WINDOW = 12'h064;
  localparam logic [11:0] REG_PERF_ROWS = 12'h068;
  localparam logic [11:0] REG_PERF_LOST0 = 12'h070;
  localparam logic [31:0] ID_VALUE = 32'h454D_4243;

  // Cycles a drain waits at the head of a bank's queue before it preempts
  localparam int DRAIN_BOUND = 255;

  // Clocks and resets
  real core_period;
  real fab_period;
  real fab_phase;
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;

  // Ports
  logic test_mode;
  logic scan_en;
  logic [95:0] scan_in;
  wire [95:0] scan_out;
  logic lkp_valid;
  wire lkp_ready;
  logic [47:0] lkp_data;
  wire sum_valid;
  logic sum_ready;
  wire [255:0] sum_data;
  wire [3:0] sum_slot;
  wire sum_last;
  wire sum_error;
  wire axi_arvalid;
  logic axi_arready;
  wire [4:0] axi_arid;
  wire [47:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  logic axi_rvalid;
  wire axi_rready;
  logic [4:0] axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic inv_valid;
  logic [39:0] inv_key;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;

  embc_cluster dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_data(lkp_data),
    .sum_valid(sum_valid),
    .sum_ready(sum_ready),
    .sum_data(sum_data),
    .sum_slot(sum_slot),
    .sum_last(sum_last),
    .sum_error(sum_error),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .inv_valid(inv_valid),
    .inv_key(inv_key),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq)
  );

  // Reference model
  embc_ref_model model = new();

  // Run settings
  string test_name;
  int seed;
  int lookup_pct;
  int arready_pct;
  int rvalid_pct;
  int sum_ready_pct;
  int latency_min;
  int latency_max;
  int interleave_pct;
  int watchdog_us;
  int inject;
  int beats_driven;

  // Bench state
  longint cycle;
  logic [63:0] random_state;
  bit enable_allowed;
  logic [47:0] base_value;
  int core_up_cycles;
  int fab_up_cycles;
  int fab_reset_cycles;

  // Random numbers, the same in every simulator
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic void fault(input string message);
    model.fault(message);
  endfunction

  // Keys the bench hands out
  bit used_key[key_t];
  int set_population[128];

  // Sketch counters that any lookup since the last core reset may have raised
  bit sketch_used[4][1024];

  function automatic void clear_sketch_use();
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < 1024; i++)
        sketch_used[r][i] = 0;
  endfunction

  function automatic bit sketch_untouched(input key_t key, input int row);
    return !sketch_used[row][model.sketch_index(key, row)];
  endfunction

  function automatic key_t fresh_key(input int bank, input int set);
    key_t key;
    do begin
      key = key_for({random32(), 8'(random32())}, bank, set);
    end while (used_key.exists(key));
    used_key[key] = 1;
    set_population[bank * 32 + set]++;
    return key;
  endfunction

  // A key in a set that holds fewer than the given number of bench keys
  function automatic key_t fresh_key_sparse(input int limit);
    int bank;
    int set;
    int tries;
    tries = 0;
    do begin
      bank = random_range(0, 3);
      set = random_range(0, 31);
      tries++;
    end while (set_population[bank * 32 + set] >= limit && tries < 10000);
    return fresh_key(bank, set);
  endfunction

  // Clock generation
  initial begin
    core_period = 1.25;
    fab_period = 2.5;
    void'($value$plusargs("period_ns=%f", core_period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    fab_phase = 0.31 + 0.07 * (seed % 5);
    core_clk = 1'b0;
    fab_clk = 1'b0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fab_phase);
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
    join_none
  end

  // Lookup port
  typedef struct packed {
    logic [39:0] key;
    logic [3:0] slot;
    logic last;
  } lookup_t;

  lookup_t lookup_queue[$];
  bit lookup_fired;
  bit present_in_reset;
  int measured_stalls;
  int measured_idle;
  bit measuring;

  // Drive lookups on the falling edge
  always @(negedge core_clk) begin
    if (!core_rst_n && !present_in_reset) begin
      lkp_valid = 1'b0;
    end else if (!lkp_valid || lookup_fired) begin
      if (lookup_queue.size() != 0 && chance(lookup_pct)) begin
        lkp_valid = 1'b1;
        lkp_data = {3'(random32()), lookup_queue[0].last, lookup_queue[0].slot, lookup_queue[0].key};
      end else begin
        lkp_valid = 1'b0;
      end
    end
    lookup_fired = 1'b0;
  end

  // Invalidate port
  key_t invalidate_queue[$];
  int invalidate_gap;
  int invalidate_spacing;

  always @(negedge core_clk) begin
    inv_valid = 1'b0;
    invalidate_gap++;
    if (core_rst_n && enable_allowed && invalidate_queue.size() != 0 && invalidate_gap >= invalidate_spacing) begin
      inv_valid = 1'b1;
      inv_key = invalidate_queue.pop_front();
      invalidate_gap = 0;
    end
  end

  // AXI memory
  bit burst_active[32];
  key_t burst_key[32];
  int burst_version[32];
  int burst_sent[32];
  longint burst_ready_at[32];
  int burst_error_beat[32];
  bit hold_burst[key_t];
  bit hold_last[key_t];
  bit read_fired;
  int current_id;
  int rready_stall_cycles;
  bit first_error_seen;
  key_t first_error_key;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      axi_arready = 1'b0;
    end else begin
      axi_arready = chance(arready_pct);
    end
  end

  function automatic bit burst_eligible(input int id);
    if (!burst_active[id] || burst_sent[id] >= 8 || burst_ready_at[id] > cycle)
      return 0;
    if (hold_burst.exists(burst_key[id]))
      return 0;
    if (burst_sent[id] == 7 && hold_last.exists(burst_key[id]))
      return 0;
    return 1;
  endfunction

  // Drive read beats: any burst order, beats of different IDs interleaved
  always @(negedge core_clk) begin
    int candidates[$];
    int id;
    int beat;
    if (!core_rst_n) begin
      axi_rvalid = 1'b0;
    end else if (!axi_rvalid || read_fired) begin
      candidates.delete();
      for (int i = 0; i < 32; i++)
        if (burst_eligible(i))
          candidates.push_back(i);
      if (candidates.size() != 0 && chance(rvalid_pct)) begin
        if (burst_eligible(current_id) && !chance(interleave_pct))
          id = current_id;
        else
          id = candidates[random_range(0, candidates.size() - 1)];
        current_id = id;
        beat = burst_sent[id];
        axi_rvalid = 1'b1;
        axi_rid = 5'(id);
        axi_rlast = beat == 7;
        beats_driven++;
        if (beat == burst_error_beat[id] && inject != 2) begin
          axi_rresp = 2'b10;
          axi_rdata = {mix64({burst_key[id], 24'(beat)}), mix64({24'(beat), burst_key[id]})};
        end else begin
          axi_rresp = 2'b00;
          axi_rdata = model.row_beat(burst_key[id], burst_version[id], beat);
          if (inject == 1 && beats_driven == 40)
            axi_rdata[20] = ~axi_rdata[20];
        end
      end else begin
        axi_rvalid = 1'b0;
      end
    end
    read_fired = 1'b0;
  end

  // Sums port
  always @(negedge core_clk) begin
    sum_ready = core_rst_n && chance(sum_ready_pct);
  end

  // Bags as they leave, and the order that directed cases expect
  longint bag_left_cycle[16];
  int bags_left[16];
  int leave_order[$];

  // Core clock monitor
  logic previous_arvalid;
  logic previous_arready;
  logic [65:0] previous_ar;
  logic previous_sum_valid;
  logic previous_sum_ready;
  logic [261:0] previous_sum;
  bit reset_seen;

  always @(posedge core_clk) begin
    key_t key;
    cycle++;
    model.now = cycle;

    if (!core_rst_n) begin
      core_up_cycles = 0;
      if (lkp_ready === 1'b1 || sum_valid === 1'b1 || axi_arvalid === 1'b1 || axi_rready === 1'b1)
        fault("a port valid or ready is high while core_rst_n is low");
      previous_arvalid = 1'b0;
      previous_sum_valid = 1'b0;
    end else begin
      core_up_cycles++;

      // The synchronizer's two edges and the registered reset come first
      if (core_up_cycles <= 4 && test_mode == 1'b0 &&
          (lkp_ready === 1'b1 || sum_valid === 1'b1 || axi_arvalid === 1'b1 || axi_rready === 1'b1))
        fault($sformatf("a port valid or ready rose %0d core edges after core_rst_n rose", core_up_cycles - 1));

      // Control outputs known after reset
      if (core_up_cycles > 4 && $isunknown({lkp_ready, sum_valid, axi_arvalid, axi_rready}))
        fault("a core control output is unknown after reset");
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}))
        fault("AR fields unknown while ARVALID is high");
      if (sum_valid === 1'b1 && $isunknown({sum_slot, sum_last, sum_error}))
        fault("sum_slot, sum_last or sum_error unknown while sum_valid is high");

      // Invalidates come before a lookup of the same cycle
      if (inv_valid)
        model.invalidate(inv_key);

      // Lookup transfer
      if (measuring && lkp_valid && lkp_ready !== 1'b1)
        measured_stalls++;
      if (measuring && !lkp_valid)
        measured_idle++;
      if (lkp_valid && lkp_ready === 1'b1) begin
        if (!enable_allowed)
          fault("lookup accepted before CTRL.ENABLE was written");
        if (lookup_queue.size() == 0 || lkp_data[44:0] != {lookup_queue[0].last, lookup_queue[0].slot, lookup_queue[0].key})
          fault("bench lookup queue out of step");
        else begin
          model.lookup(lookup_queue[0].key, int'(lookup_queue[0].slot), lookup_queue[0].last);
          for (int r = 0; r < 4; r++)
            sketch_used[r][model.sketch_index(lookup_queue[0].key, r)] = 1;
          void'(lookup_queue.pop_front());
        end
        lookup_fired = 1'b1;
      end

      // AR channel rules
      if (previous_arvalid && !previous_arready) begin
        if (axi_arvalid !== 1'b1)
          fault("ARVALID dropped before ARREADY");
        else if ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} !== previous_ar)
          fault($sformatf("AR changed while ARVALID was high and ARREADY low: ID %0d address %h, was ID %0d address %h",
                          axi_arid, axi_araddr, previous_ar[65:61], previous_ar[60:13]));
      end
      if (axi_arvalid === 1'b1 && axi_arready) begin
        if (!enable_allowed)
          fault("AR issued before CTRL.ENABLE was written");
        if (axi_arlen !== 8'd7 || axi_arsize !== 3'b100 || axi_arburst !== 2'b01)
          fault($sformatf("AR has ARLEN %0d ARSIZE %0d ARBURST %0d", axi_arlen, axi_arsize, axi_arburst));
        key = model.read_address(int'(axi_arid), axi_araddr);
        burst_active[axi_arid] = 1;
        burst_key[axi_arid] = key;
        burst_version[axi_arid] = model.id_version[axi_arid];
        if (inject == 4 && burst_version[axi_arid] > 0)
          burst_version[axi_arid]--;
        if (inject == 5 && burst_version[axi_arid] > 0 && model.invalidate_time[key] + 64 >= cycle)
          burst_version[axi_arid]--;
        burst_sent[axi_arid] = 0;
        burst_ready_at[axi_arid] = cycle + random_range(latency_min, latency_max);
        burst_error_beat[axi_arid] = model.is_poison(key) ? model.poison_beat[key] : -1;
      end
      previous_arvalid = axi_arvalid === 1'b1;
      previous_arready = axi_arready;
      previous_ar = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

      // R channel
      if (axi_rvalid && axi_rready === 1'b0)
        rready_stall_cycles++;
      if (axi_rvalid && axi_rready === 1'b1) begin
        model.read_beat(int'(axi_rid), axi_rresp != 2'b00, axi_rlast);
        if (axi_rresp != 2'b00 && !first_error_seen) begin
          first_error_seen = 1;
          first_error_key = burst_key[axi_rid];
        end
        burst_sent[axi_rid]++;
        if (axi_rlast)
          burst_active[axi_rid] = 0;
        read_fired = 1'b1;
      end

      // Sums channel rules
      if (previous_sum_valid && !previous_sum_ready) begin
        if (sum_valid !== 1'b1)
          fault("sum_valid dropped before sum_ready");
        else if ({sum_slot, sum_last, sum_error, sum_data} !== previous_sum)
          fault("sum beat changed while sum_valid was high and sum_ready low");
      end
      if (sum_valid === 1'b1 && sum_ready) begin
        model.sum_beat(int'(sum_slot), sum_data, sum_last, sum_error);
        if (sum_last === 1'b1) begin
          bag_left_cycle[sum_slot] = cycle;
          bags_left[sum_slot]++;
          if (leave_order.size() != 0) begin
            if (int'(sum_slot) != leave_order[0])
              fault($sformatf("bag of slot %0d left before the bag of slot %0d, which completed first", sum_slot,
                              leave_order[0]));
            void'(leave_order.pop_front());
          end
        end
      end
      previous_sum_valid = sum_valid === 1'b1;
      previous_sum_ready = sum_ready;
      previous_sum = {sum_slot, sum_last, sum_error, sum_data};
    end
  end

  // Core reset: ports fall at once, and everything in flight is dropped
  int free_slots[$];

  always @(negedge core_rst_n) begin
    if (reset_seen) begin
      enable_allowed = 0;
      model.core_reset();
      clear_sketch_use();
      lookup_queue.delete();
      invalidate_queue.delete();
      for (int i = 0; i < 32; i++)
        burst_active[i] = 0;
      free_slots.delete();
      for (int s = 0; s < 16; s++)
        free_slots.push_back(s);
      leave_order.delete();
      #(0.05);
      if (lkp_ready === 1'b1 || sum_valid === 1'b1 || axi_arvalid === 1'b1 || axi_rready === 1'b1)
        fault("a port valid or ready did not fall as soon as core_rst_n fell");
    end
  end

  // AHB-Lite manager
  bit data_phase;
  bit data_phase_done;
  bit arm_enable;
  bit ahb_busy;
  bit ahb_address_taken;
  bit error_first_cycle;

  // HREADY as a bus drives it
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  always @(negedge fab_clk) begin
    if (data_phase_done) begin
      data_phase = 0;
      data_phase_done = 0;
    end
  end

  // Fabric clock monitor
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_up_cycles = 0;
      fab_reset_cycles++;
      if (fab_reset_cycles > 1 && ahb_hreadyout !== 1'b1)
        fault("HREADYOUT is not high while fab_rst_n is low");
      error_first_cycle = 0;
    end else begin
      fab_reset_cycles = 0;
      fab_up_cycles++;
      if (fab_up_cycles > 2 && $isunknown({ahb_hreadyout, ahb_hresp, irq}))
        fault("HREADYOUT, HRESP or irq unknown after reset");
      if (data_phase) begin
        if (error_first_cycle) begin
          if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
            fault("ERROR response did not end with HREADYOUT and HRESP high in its second cycle");
          error_first_cycle = 0;
        end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
          error_first_cycle = 1;
        end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
          fault("ERROR response without its first cycle");
        end
      end
    end
  end

  // One transfer at a time, run by the manager process below. A caller
  // posts the transfer and waits for its end, so each call site stays small.
  bit transfer_posted;
  bit transfer_write;
  logic [11:0] transfer_address;
  logic [31:0] transfer_data;
  logic [2:0] transfer_size;
  bit transfer_now;
  logic [31:0] transfer_read;
  bit transfer_error;
  bit transfer_aborted;

  // `now` presents the address phase at once (caller is at a falling edge)
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, input bit now, output logic [31:0] read_data,
                            output bit error, output bit aborted);
    ahb_busy = 1;
    transfer_write = write;
    transfer_address = address;
    transfer_data = write_data;
    transfer_size = size;
    transfer_now = now;
    transfer_posted = 1;
    wait (transfer_posted == 0);
    read_data = transfer_read;
    error = transfer_error;
    aborted = transfer_aborted;
  endtask

  initial begin : ahb_manager
    int waited;
    transfer_posted = 0;
    forever begin
      wait (transfer_posted == 1);
      transfer_aborted = 0;
      transfer_error = 0;
      transfer_read = 32'h0;
      ahb_address_taken = 0;
      if (!transfer_now)
        @(negedge fab_clk);
      if (data_phase_done) begin
        data_phase = 0;
        data_phase_done = 0;
      end
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = transfer_address;
      ahb_hwrite = transfer_write;
      ahb_hsize = transfer_size;

      // Address phase
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        transfer_aborted = 1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end else begin
        ahb_address_taken = 1;
        if (arm_enable && transfer_write && transfer_address == REG_CTRL && transfer_data[0]) begin
          enable_allowed = 1;
          arm_enable = 0;
        end

        // Data phase
        @(negedge fab_clk);
        data_phase = 1;
        data_phase_done = 0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = transfer_data;
        waited = 0;
        forever begin
          @(posedge fab_clk);
          if (!fab_rst_n) begin
            transfer_aborted = 1;
            data_phase = 0;
            break;
          end
          if (ahb_hreadyout === 1'b1) begin
            transfer_read = ahb_hrdata;
            transfer_error = ahb_hresp === 1'b1;
            data_phase_done = 1;
            break;
          end
          waited++;
          if (waited > 2000) begin
            fault($sformatf("AHB access to %h held HREADYOUT low for 2000 cycles", transfer_address));
            data_phase_done = 1;
            transfer_aborted = 1;
            break;
          end
        end
      end
      ahb_busy = 0;
      transfer_posted = 0;
    end
  end

  // Two transfers with the second address phase in the first data phase
  task automatic ahb_pipelined(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                               input bit second_write, input logic [11:0] second_address,
                               input logic [31:0] second_data, output logic [31:0] second_read,
                               output bit first_error, output bit second_error);
    int waited;
    ahb_busy = 1;
    first_error = 0;
    second_error = 0;
    second_read = 32'h0;
    @(negedge fab_clk);
    if (data_phase_done) begin
      data_phase = 0;
      data_phase_done = 0;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = first_address;
    ahb_hwrite = first_write;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);

    // First data phase, second address phase
    @(negedge fab_clk);
    data_phase = 1;
    data_phase_done = 0;
    ahb_hwdata = first_data;
    ahb_haddr = second_address;
    ahb_hwrite = second_write;
    waited = 0;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout === 1'b1) begin
        first_error = ahb_hresp === 1'b1;
        break;
      end
      waited++;
      if (waited > 2000) begin
        fault("pipelined AHB transfer held HREADYOUT low for 2000 cycles");
        break;
      end
    end

    // Second data phase
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = second_data;
    waited = 0;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout === 1'b1) begin
        second_read = ahb_hrdata;
        second_error = ahb_hresp === 1'b1;
        data_phase_done = 1;
        break;
      end
      waited++;
      if (waited > 2000) begin
        fault("pipelined AHB transfer held HREADYOUT low for 2000 cycles");
        data_phase_done = 1;
        break;
      end
    end
    ahb_busy = 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_access(1, address, value, 3'd2, 0, unused, error, aborted);
    if (error || aborted)
      fault($sformatf("register write %h got %s", address, aborted ? "no response" : "ERROR"));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    ahb_access(0, address, 32'h0, 3'd2, 0, value, error, aborted);
    if (error || aborted)
      fault($sformatf("register read %h got %s", address, aborted ? "no response" : "ERROR"));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fault($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // Waits and traffic builders
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  function automatic int bursts_active();
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += burst_active[i];
    return count;
  endfunction

  function automatic void show_state();
    $display("[%0t] cycle %0d: %0d lookups queued, %0d bags open, %0d rows owed, %0d bursts active, lkp_valid %b lkp_ready %b",
             $time, cycle, lookup_queue.size(), model.open_bags(), model.open_rows, bursts_active(), lkp_valid, lkp_ready);
    for (int s = 0; s < 16; s++)
      if (model.slot_bags[s].size() != 0)
        $display("  slot %0d: %0d bags, oldest has %0d rows, closed %0d, %0d beats seen", s,
                 model.slot_bags[s].size(), model.slot_bags[s][0].keys.size(), model.slot_bags[s][0].closed,
                 model.slot_bags[s][0].beats);
    for (int i = 0; i < 32; i++)
      if (burst_active[i])
        $display("  burst %0d key %h sent %0d ready at %0d", i, burst_key[i], burst_sent[i], burst_ready_at[i]);
  endfunction

  // Report a stalled wait once, with the bench's state, and end the run
  event stalled;

  always @(stalled) begin
    show_state();
    $display("BENCH FAIL");
    $finish;
  end

  function automatic bit bench_idle();
    return lookup_queue.size() == 0 && model.idle() && bursts_active() == 0;
  endfunction

  // Wait until every accepted lookup has left as a sum
  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fault($sformatf("%s: traffic did not drain within %0d cycles", what, limit));
        -> stalled;
        @(negedge core_clk);
      end
    end
    $display("[%0t] %s: drained, %0d bags checked so far", $time, what, model.checked_bags);
  endtask

  task automatic wait_fetch(input key_t key, input int limit);
    int waited;
    waited = 0;
    while (!model.inflight.exists(key)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fault($sformatf("no AR for key %h within %0d cycles", key, limit));
        return;
      end
    end
  endtask

  task automatic wait_accepted(input int count, input int limit);
    int waited;
    waited = 0;
    while (model.lookups < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fault($sformatf("lookup not accepted within %0d cycles", limit));
        -> stalled;
        @(negedge core_clk);
      end
    end
  endtask

  // Bags built row by row, several open at once
  function automatic int take_slot();
    int slot;
    if (free_slots.size() == 0)
      for (int s = 0; s < 16; s++)
        free_slots.push_back(s);
    slot = free_slots.pop_front();
    return slot;
  endfunction

  function automatic void push_row(input key_t key, input int slot, input bit last);
    lookup_t entry;
    entry.key = key;
    entry.slot = 4'(slot);
    entry.last = last;
    lookup_queue.push_back(entry);
  endfunction

  // One bag from a list of keys, in order
  function automatic void push_bag(ref key_t keys[$]);
    int slot;
    slot = take_slot();
    foreach (keys[i])
      push_row(keys[i], slot, i == keys.size() - 1);
    free_slots.push_back(slot);
  endfunction

  function automatic void push_single(input key_t key);
    key_t keys[$];
    keys.push_back(key);
    push_bag(keys);
  endfunction

  // Random bags, rows of open bags interleaved; hot keys repeat for merges
  function automatic void push_random_bags(input int count, input int min_rows, input int max_rows,
                                           input int open_limit, ref key_t pool[$], input int hot_count,
                                           input int hot_pct);
    int open_slot[$];
    int open_left[$];
    int started;
    int pick;
    key_t key;
    started = 0;
    while (started < count || open_slot.size() != 0) begin
      if (started < count && (open_slot.size() < open_limit)) begin
        open_slot.push_back(take_slot());
        open_left.push_back(random_range(min_rows, max_rows));
        started++;
      end
      pick = random_range(0, open_slot.size() - 1);
      if (hot_count > 0 && chance(hot_pct))
        key = pool[random_range(0, hot_count - 1)];
      else
        key = pool[random_range(0, pool.size() - 1)];
      open_left[pick]--;
      push_row(key, open_slot[pick], open_left[pick] == 0);
      if (open_left[pick] == 0) begin
        free_slots.push_back(open_slot[pick]);
        open_slot.delete(pick);
        open_left.delete(pick);
      end
    end
  endfunction

  function automatic key_t fresh_key_in_bank(input int bank, input int limit);
    int set;
    int tries;
    tries = 0;
    do begin
      set = random_range(0, 31);
      tries++;
    end while (set_population[bank * 32 + set] >= limit && tries < 10000);
    return fresh_key(bank, set);
  endfunction

  // Keys at most `per_set` to a set, spread over random sets
  function automatic void make_pool(input int count, input int per_set, ref key_t pool[$]);
    for (int i = 0; i < count; i++)
      pool.push_back(fresh_key_sparse(per_set));
  endfunction

  // Reset, programming and the end of a run
  task automatic program_cluster(input logic [31:0] control, input logic [31:0] halve_period);
    logic [31:0] value;
    bit error;
    bit aborted;
    int tries;

    // Wait for the core side to leave reset
    tries = 0;
    do begin
      ahb_access(0, REG_ID, 32'h0, 3'd2, 0, value, error, aborted);
      tries++;
      if (tries > 200) begin
        fault("ID register still answers ERROR 200 accesses after reset");
        return;
      end
    end while (error || aborted);
    if (value !== ID_VALUE)
      fault($sformatf("ID reads %h", value));

    // Reset values
    reg_expect(REG_CTRL, 32'h0, "CTRL after core reset");
    reg_expect(REG_BASE_LO, 32'h0, "BASE_LO after core reset");
    reg_expect(REG_BASE_HI, 32'h0, "BASE_HI after core reset");
    reg_expect(REG_HALVE_PERIOD, 32'h0001_0000, "HALVE_PERIOD after core reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after core reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after core reset");
    reg_expect(REG_ERR_KEY_LO, 32'h0, "ERR_KEY_LO after core reset");
    reg_expect(REG_ERR_KEY_HI, 32'h0, "ERR_KEY_HI after core reset");
    reg_expect(REG_CNT_LOOKUPS, 32'h0, "CNT_LOOKUPS after core reset");
    reg_expect(REG_CNT_FILLS, 32'h0, "CNT_FILLS after core reset");
    reg_expect(REG_CNT_BAGS, 32'h0, "CNT_BAGS after core reset");
    reg_expect(REG_PERF_WINDOW, 32'h0, "PERF_WINDOW after core reset");
    reg_expect(REG_PERF_ROWS, 32'h0, "PERF_ROWS after core reset");
    for (int n = 0; n < 4; n++)
      reg_expect(REG_PERF_LOST0 + 12'(4 * n), 32'h0, $sformatf("PERF_LOST%0d after core reset", n));
    reg_write(REG_BASE_LO, base_value[31:0]);
    reg_write(REG_BASE_HI, {16'h0, base_value[47:32]});
    reg_expect(REG_BASE_LO, {base_value[31:7], 7'h0}, "BASE_LO");
    reg_expect(REG_BASE_HI, {16'h0, base_value[47:32]}, "BASE_HI");
    model.base = {base_value[47:7], 7'h0};
    if (inject == 3)
      model.base = model.base + 48'h80;
    if (halve_period != 0) begin
      reg_write(REG_HALVE_PERIOD, halve_period);
      reg_expect(REG_HALVE_PERIOD, halve_period, "HALVE_PERIOD");
    end

    // Wait for the banks and the sketch
    tries = 0;
    do begin
      reg_read(REG_STATUS, value);
      tries++;
      if (tries > 500) begin
        fault("STATUS.READY never rose");
        return;
      end
    end while (!value[0]);

    $display("[%0t] programmed BASE %h, enabling with CTRL %h", $time, model.base, control);
    arm_enable = 1;
    reg_write(REG_CTRL, control);
    reg_expect(REG_CTRL, control, "CTRL");
  endtask

  // A bag offered before ENABLE must wait for it
  function automatic void offer_early_bag(ref key_t pool[$]);
    key_t keys[$];
    for (int i = 0; i < 3; i++)
      keys.push_back(pool[random_range(0, pool.size() - 1)]);
    push_bag(keys);
  endfunction

  task automatic check_counters();
    logic [31:0] misses;
    logic [31:0] merges;
    logic [31:0] retries;
    logic [31:0] fills;
    logic [31:0] skips;
    reg_expect(REG_CNT_LOOKUPS, 32'(model.lookups), "CNT_LOOKUPS");
    reg_expect(REG_CNT_FILLS, 32'(model.fills), "CNT_FILLS");
    reg_expect(REG_CNT_FILL_ERRORS, 32'(model.fill_errors), "CNT_FILL_ERRORS");
    reg_expect(REG_CNT_BAGS, 32'(model.bags), "CNT_BAGS");
    reg_expect(REG_CNT_INVALIDATES, 32'(model.invalidates), "CNT_INVALIDATES");
    reg_read(REG_CNT_MISSES, misses);
    reg_read(REG_CNT_MERGES, merges);
    reg_read(REG_CNT_RETRIES, retries);
    reg_read(REG_CNT_FILLS, fills);
    reg_read(REG_CNT_SKETCH_SKIPS, skips);
    if (skips > 2 * model.lookups)
      fault($sformatf("CNT_SKETCH_SKIPS %0d is more than two for each of %0d lookups", skips, model.lookups));
    if (misses !== fills + merges + retries)
      fault($sformatf("CNT_MISSES %0d is not CNT_FILLS %0d + CNT_MERGES %0d + CNT_RETRIES %0d", misses, fills,
                      merges, retries));
    $display("[%0t] counters: lookups %0d misses %0d merges %0d retries %0d fills %0d fill errors %0d sketch skips %0d bags %0d",
             $time, model.lookups, misses, merges, retries, fills, model.fill_errors, skips, model.bags);
  endtask

  task automatic finish_run();
    wait_idle(40000, "end of run");
    check_counters();
    $display("[%0t] %s: %0d bags checked (%0d flagged, %0d raced an invalidate), %0d refetches, %0d cycles with R held by RREADY",
             $time, test_name, model.checked_bags, model.error_bags, model.ambiguous_bags, model.refetches,
             rready_stall_cycles);
    $display("[%0t] %0d rows raced an invalidate, at most %0d version choices in one bag", $time, model.raced_rows,
             model.most_options);
    $display("[%0t] elements compared: %0d normal, %0d +0, %0d -0, %0d infinite, %0d NaN", $time, model.result_kinds[0],
             model.result_kinds[1], model.result_kinds[2], model.result_kinds[3], model.result_kinds[4]);
    $display("[%0t] model adds: %0d results flushed, %0d rounding ties, %0d overflows", $time, flushed_results,
             rounding_ties, overflows);
    if (model.faults != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Both resets at the start, each clock running while its reset is held
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 96'h0;
    lkp_valid = 1'b0;
    lkp_data = 48'h0;
    inv_valid = 1'b0;
    inv_key = 40'h0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = 5'h0;
    axi_rdata = 128'h0;
    axi_rresp = 2'b00;
    axi_rlast = 1'b0;
    sum_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    fab_cycles(8);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    core_cycles(3);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    reset_seen = 1;
  endtask

  // Equal-work stream: every four consecutive rows go to four different
  // banks. The bag-wise stream regroups at each bag's first row instead, so
  // a bag's rows beyond a multiple of four go to random banks.
  key_t stream_keys[4][$];
  int stream_order[4];
  int stream_position;
  bit stream_bagwise;
  bit feeding;
  int stream_rows_min;
  int stream_rows_max;

  function automatic int stream_bank(input int row);
    int position;
    int swap;
    int temporary;
    position = stream_bagwise ? row : stream_position;
    stream_position++;
    if (position % 4 == 0) begin
      for (int i = 0; i < 4; i++)
        stream_order[i] = i;
      for (int i = 3; i > 0; i--) begin
        swap = random_range(0, i);
        temporary = stream_order[i];
        stream_order[i] = stream_order[swap];
        stream_order[swap] = temporary;
      end
    end
    return stream_order[position % 4];
  endfunction

  function automatic void push_stream_row(input int slot, input int row, input bit last);
    int bank;
    bank = stream_bank(row);
    push_row(stream_keys[bank][random_range(0, stream_keys[bank].size() - 1)], slot, last);
  endfunction

  function automatic int push_stream_bag(input int rows);
    int slot;
    slot = take_slot();
    for (int r = 0; r < rows; r++)
      push_stream_row(slot, r, r == rows - 1);
    free_slots.push_back(slot);
    return slot;
  endfunction

  // Keep the lookup queue topped up with stream bags
  task automatic feed_stream();
    while (feeding) begin
      if (lookup_queue.size() < 96)
        void'(push_stream_bag(random_range(stream_rows_min, stream_rows_max)));
      @(posedge core_clk);
    end
  endtask

  // Keys of sparse sets in each bank, fetched until a pass fetches nothing,
  // so that directed drain cases run at full hit rate
  task automatic warm_stream_keys(input int per_bank);
    key_t keys[$];
    key_t bag[$];
    int fills_before;
    for (int b = 0; b < 4; b++) begin
      stream_keys[b].delete();
      for (int i = 0; i < per_bank; i++) begin
        stream_keys[b].push_back(fresh_key_in_bank(b, 4));
        keys.push_back(stream_keys[b][i]);
      end
    end
    for (int pass = 0; pass < 4; pass++) begin
      fills_before = model.fills;
      for (int i = 0; i < keys.size(); i += 16) begin
        bag.delete();
        for (int j = i; j < i + 16 && j < keys.size(); j++)
          bag.push_back(keys[j]);
        push_bag(bag);
      end
      wait_idle(20000, "stream keys warm");
      if (pass > 0 && model.fills == fills_before)
        return;
    end
    fault("stream keys still fetched after four warm passes");
  endtask

  // Measurement window counts
  logic [31:0] perf_rows;
  logic [31:0] perf_lost[4];

  task automatic read_perf();
    reg_read(REG_PERF_ROWS, perf_rows);
    for (int n = 0; n < 4; n++)
      reg_read(REG_PERF_LOST0 + 12'(4 * n), perf_lost[n]);
  endtask

  function automatic int most_lost();
    int most;
    most = 0;
    for (int n = 0; n < 4; n++)
      if (int'(perf_lost[n]) > most)
        most = int'(perf_lost[n]);
    return most;
  endfunction

  // Poll PERF_WINDOW down to 0, checking that it counts down
  task automatic wait_window_end(input logic [31:0] length, input int limit, inout int halving_seen);
    logic [31:0] left;
    logic [31:0] previous;
    logic [31:0] status;
    int polls;
    previous = length;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      halving_seen += status[1];
      reg_read(REG_PERF_WINDOW, left);
      if (left != 0 && left >= previous)
        fault($sformatf("PERF_WINDOW reads %0d after %0d, it does not count down", left, previous));
      previous = left;
      polls++;
      if (polls > limit) begin
        fault($sformatf("PERF_WINDOW still reads %0d after %0d polls", left, limit));
        return;
      end
    end while (left != 0);
  endtask

  // Tests
  key_t pool[$];

  // Hits and misses with merges
  task automatic test_hits();
    key_t bag[$];
    logic [31:0] value;
    logic [31:0] pattern;
    bit error;
    bit first_error;
    bit aborted;
    int halving_seen;

    // Enable halving with the reset period, which these lookups never reach
    reg_write(REG_CTRL, 32'h3);
    push_random_bags(40, 4, 40, 4, pool, 24, 60);
    halving_seen = 0;
    while (lookup_queue.size() != 0 || !model.idle()) begin
      reg_read(REG_STATUS, value);
      halving_seen += value[1];
    end
    if (halving_seen != 0)
      fault($sformatf("STATUS.HALVING seen %0d times with %0d lookups and HALVE_PERIOD 0x10000", halving_seen,
                      model.lookups));
    reg_write(REG_CTRL, 32'h1);
    wait_idle(30000, "cold bags");
    push_random_bags(60, 8, 48, 5, pool, 0, 0);
    core_cycles(500);

    // Illegal accesses get ERROR and change nothing
    ahb_access(1, 12'h006, 32'h0, 3'd2, 0, value, error, aborted);
    if (!error)
      fault("misaligned write did not get ERROR");
    ahb_access(1, REG_CTRL, 32'h0, 3'd1, 0, value, error, aborted);
    if (!error)
      fault("halfword write did not get ERROR");
    ahb_access(0, 12'h100, 32'h0, 3'd2, 0, value, error, aborted);
    if (!error)
      fault("read of an unlisted address did not get ERROR");
    reg_expect(REG_CTRL, 32'h1, "CTRL after illegal accesses");

    // Back-to-back transfers: a write then a read of the same register
    for (int n = 0; n < 4; n++) begin
      pattern = random32();
      ahb_pipelined(1, REG_HALVE_PERIOD, pattern, 0, REG_HALVE_PERIOD, 32'h0, value, first_error, error);
      if (first_error || error)
        fault("pipelined write and read of HALVE_PERIOD got ERROR");
      else if (value !== pattern)
        fault($sformatf("HALVE_PERIOD read right after its write gives %h, expected %h", value, pattern));
      ahb_pipelined(0, 12'h00C, 32'h0, 0, REG_ID, 32'h0, value, first_error, error);
      if (!first_error || error || value !== ID_VALUE)
        fault("unlisted read then ID read, back to back, did not give ERROR then the ID");
    end
    reg_write(REG_HALVE_PERIOD, 32'h0001_0000);
    wait_idle(30000, "warm bags");

    // One key alone until its sketch counters saturate, with halving off
    bag.delete();
    for (int i = 0; i < 65; i++)
      bag.push_back(pool[0]);
    for (int b = 0; b < 8; b++)
      push_bag(bag);
    wait_idle(30000, "saturated sketch");

    check_perf_registers();
    warm_stream_keys(6);
    drain_back_to_back(64, 10);
    drain_back_to_back(16, 40);
    drain_back_to_back(128, 6);
    drain_single_row_bags();
  endtask

  // Measurement window registers
  task automatic check_perf_registers();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] rows_before;
    logic [31:0] lost_before[4];
    bit error;
    bit aborted;
    $display("[%0t] case perf registers: window countdown, clearing, read-only counts, unlisted neighbours", $time);
    push_random_bags(30, 8, 32, 4, pool, 0, 0);
    core_cycles(200);

    // The window counts down from the value written
    reg_write(REG_PERF_WINDOW, 32'd3000);
    reg_read(REG_PERF_WINDOW, first);
    reg_read(REG_PERF_WINDOW, second);
    if (!(second < first && first < 32'd3000 && second != 0))
      fault($sformatf("PERF_WINDOW reads %0d then %0d after a write of 3000", first, second));
    core_cycles(500);
    reg_read(REG_PERF_ROWS, rows_before);
    if (rows_before == 0)
      fault("PERF_ROWS still 0 after 500 cycles of an open window with rows being summed");

    // A new write restarts the window and clears the counts
    reg_write(REG_PERF_WINDOW, 32'd3000);
    reg_read(REG_PERF_ROWS, value);
    if (value >= rows_before || value > 32'd40)
      fault($sformatf("PERF_ROWS reads %0d right after a window write, %0d before it", value, rows_before));

    // Counts stand still once the window has ended
    value = 0;
    wait_window_end(32'd3000, 400, value);
    read_perf();
    rows_before = perf_rows;
    lost_before = perf_lost;
    $display("[%0t] perf registers: PERF_ROWS %0d, PERF_LOST %0d %0d %0d %0d over 3000 cycles of random traffic", $time,
             perf_rows, perf_lost[0], perf_lost[1], perf_lost[2], perf_lost[3]);
    if (perf_rows < 32'd100 || perf_rows > 32'd1501)
      fault($sformatf("PERF_ROWS %0d over a 3000-cycle window of busy traffic", perf_rows));
    push_random_bags(10, 8, 32, 4, pool, 0, 0);
    core_cycles(300);

    // Writes to the read-only counts change nothing
    reg_write(REG_PERF_ROWS, ~rows_before);
    for (int n = 0; n < 4; n++)
      reg_write(REG_PERF_LOST0 + 12'(4 * n), ~lost_before[n]);
    read_perf();
    if (perf_rows !== rows_before || perf_lost != lost_before)
      fault($sformatf("window counts moved after the window ended or on a write: PERF_ROWS %0d, was %0d", perf_rows,
                      rows_before));
    reg_expect(REG_PERF_WINDOW, 32'h0, "PERF_WINDOW after its window ended");

    // The unlisted neighbours answer ERROR
    ahb_access(0, 12'h06C, 32'h0, 3'd2, 0, value, error, aborted);
    if (!error)
      fault("read of 0x06C did not get ERROR");
    ahb_access(1, 12'h06C, 32'hFFFF_FFFF, 3'd2, 0, value, error, aborted);
    if (!error)
      fault("write of 0x06C did not get ERROR");
    ahb_access(0, 12'h080, 32'h0, 3'd2, 0, value, error, aborted);
    if (!error)
      fault("read of 0x080 did not get ERROR");
    ahb_access(1, 12'h080, 32'h0000_0100, 3'd2, 0, value, error, aborted);
    if (!error)
      fault("write of 0x080 did not get ERROR");
    reg_expect(REG_PERF_WINDOW, 32'h0, "PERF_WINDOW after writes to unlisted addresses");
    reg_expect(REG_PERF_ROWS, rows_before, "PERF_ROWS after writes to unlisted addresses");

    // Every bit of the window register
    reg_write(REG_PERF_WINDOW, 32'hFFFF_FF00);
    reg_read(REG_PERF_WINDOW, value);
    if (value >= 32'hFFFF_FF00 || value < 32'hFFFF_FE00)
      fault($sformatf("PERF_WINDOW reads %h after a write of FFFFFF00", value));
    reg_write(REG_PERF_WINDOW, 32'h5555_5555);
    reg_read(REG_PERF_WINDOW, value);
    if (value >= 32'h5555_5555 || value < 32'h5555_5455)
      fault($sformatf("PERF_WINDOW reads %h after a write of 55555555", value));

    // A write of 0 closes the window with the counts cleared
    reg_write(REG_PERF_WINDOW, 32'h0);
    reg_expect(REG_PERF_WINDOW, 32'h0, "PERF_WINDOW after a write of 0");
    read_perf();
    if (perf_rows !== 0 || perf_lost[0] !== 0 || perf_lost[1] !== 0 || perf_lost[2] !== 0 || perf_lost[3] !== 0)
      fault("window counts not cleared by a write of PERF_WINDOW");
    wait_idle(30000, "perf registers");
  endtask

  // Open a window wide enough for a whole directed case
  task automatic open_case_window();
    reg_write(REG_PERF_WINDOW, 32'd1000000);
  endtask

  // Read the case's counts once its traffic has left and close the window
  task automatic close_case_window(input string name, input int rows);
    read_perf();
    reg_write(REG_PERF_WINDOW, 32'h0);
    $display("[%0t] %s: PERF_ROWS %0d of %0d rows, PERF_LOST %0d %0d %0d %0d", $time, name, perf_rows, rows,
             perf_lost[0], perf_lost[1], perf_lost[2], perf_lost[3]);
    if (perf_rows != rows)
      fault($sformatf("%s: PERF_ROWS %0d, but %0d rows were summed in the window", name, perf_rows, rows));
  endtask

  // Back-to-back bags at full hit rate: no sum-engine cycle lost to a drain
  task automatic drain_back_to_back(input int rows, input int count);
    string name;
    int fills_before;
    name = $sformatf("back-to-back %0d-row bags", rows);
    $display("[%0t] case %s: %0d bags on the equal-work stream at full hit rate", $time, name, count);
    lookup_pct = 100;
    sum_ready_pct = 100;
    stream_bagwise = 0;
    stream_position = 0;
    fills_before = model.fills;
    open_case_window();
    for (int b = 0; b < count; b++)
      void'(push_stream_bag(rows));
    wait_idle(30000, name);
    close_case_window(name, rows * count);
    if (model.fills != fills_before)
      fault($sformatf("%s: %0d fills, the case needs every row to hit", name, model.fills - fills_before));
    for (int n = 0; n < 4; n++)
      if (perf_lost[n] != 0)
        fault($sformatf("%s: bank %0d lost %0d sum-engine cycles", name, n, perf_lost[n]));
    lookup_pct = 85;
    sum_ready_pct = 85;
  endtask

  // Single-row bags between 16-row bags, in each bank in turn. The banks
  // with no row of a one-row bag send its drain as zero beats. Were those
  // beats read, each bank would need 24 reads more than its sum engine
  // leaves free in every four pairs of bags.
  task automatic drain_single_row_bags();
    int slot;
    int bank;
    int rows;
    $display("[%0t] case single-row bags: 16-row bags on the equal-work stream, each followed by a one-row bag", $time);
    lookup_pct = 100;
    sum_ready_pct = 100;
    stream_bagwise = 0;
    stream_position = 0;
    rows = 0;
    open_case_window();
    for (int b = 0; b < 24; b++) begin
      void'(push_stream_bag(16));
      bank = b % 4;
      slot = take_slot();
      push_row(stream_keys[bank][random_range(0, stream_keys[bank].size() - 1)], slot, 1);
      free_slots.push_back(slot);
      rows += 17;
    end
    wait_idle(30000, "single-row bags");
    close_case_window("single-row bags", rows);
    for (int n = 0; n < 4; n++)
      if (perf_lost[n] > 16)
        fault($sformatf("single-row bags: bank %0d lost %0d sum-engine cycles, as if its zero drain beats were read", n,
                        perf_lost[n]));
    lookup_pct = 85;
    sum_ready_pct = 85;
  endtask

  // FP32 rules with the order fixed by the lookup order
  function automatic logic [15:0] special_bf16();
    int pick;
    pick = random_range(0, 99);
    if (pick < 2)
      return random_range(0, 1) ? 16'h7FC1 : 16'hFFFF;
    if (pick < 3)
      return 16'h7F81;
    if (pick < 5)
      return random_range(0, 1) ? 16'h7F80 : 16'hFF80;
    if (pick < 8)
      return random_range(0, 1) ? 16'h7F7F : 16'hFF7F;
    if (pick < 14)
      return random_range(0, 1) ? 16'h0000 : 16'h8000;
    if (pick < 20)
      return {1'(random32()), 8'h00, 7'(random_range(1, 127))};
    if (pick < 30)
      return {1'(random32()), 8'h01, 7'(random32())};
    if (pick < 40)
      return random_range(0, 1) ? 16'h3F80 : 16'hBF80;
    if (pick < 50)
      return {1'(random32()), 8'(random_range(102, 104)), 7'(random32())};
    if (pick < 58)
      return {1'(random32()), 8'(random_range(150, 152)), 7'(random32())};
    return {1'(random32()), 8'(random_range(118, 136)), 7'(random32())};
  endfunction

  task automatic test_fp();
    key_t keys[$];
    key_t bank_keys[4][$];
    key_t bag[$];
    logic [1023:0] row;
    key_t key;
    int bank;

    // Three new keys a bank, special rows
    for (bank = 0; bank < 4; bank++)
      for (int i = 0; i < 3; i++) begin
        key = fresh_key_in_bank(bank, 3);
        bank_keys[bank].push_back(key);
        keys.push_back(key);
        for (int e = 0; e < 64; e++)
          row[16 * e +: 16] = special_bf16();
        model.fixed_row[key] = row;
      end

    // Combine order: 2^24, 1, 1, 1 gives 2^24 + 2
    for (int b = 0; b < 4; b++) begin
      row = model.fixed_row[bank_keys[b][0]];
      for (int e = 0; e < 8; e++)
        row[16 * e +: 16] = (b == 0) ? 16'h4B80 : 16'h3F80;
      model.fixed_row[bank_keys[b][0]] = row;
    end

    // Rounding ties inside a bank: 1 + 2^-24, 1 + 3*2^-24
    for (int b = 0; b < 4; b++) begin
      row = model.fixed_row[bank_keys[b][1]];
      for (int e = 8; e < 16; e++)
        row[16 * e +: 16] = 16'h3F80;
      model.fixed_row[bank_keys[b][1]] = row;
      row = model.fixed_row[bank_keys[b][2]];
      for (int e = 8; e < 12; e++)
        row[16 * e +: 16] = 16'h3380;
      for (int e = 12; e < 16; e++)
        row[16 * e +: 16] = 16'h3440;
      model.fixed_row[bank_keys[b][2]] = row;
    end

    // First rows alone: canon of the widened row
    foreach (keys[i])
      push_single(keys[i]);
    wait_idle(20000, "fp warm");

    // Combine order bag
    bag.delete();
    for (int b = 0; b < 4; b++)
      bag.push_back(bank_keys[b][0]);
    push_bag(bag);
    bag.delete();
    for (int b = 0; b < 4; b++) begin
      bag.push_back(bank_keys[b][1]);
      bag.push_back(bank_keys[b][2]);
    end
    push_bag(bag);
    wait_idle(20000, "fp order");

    // Random orders, all hits
    push_random_bags(80, 1, 14, 3, keys, 0, 0);
    wait_idle(40000, "fp bags");
    fp_absent_banks(bank_keys);
  endtask

  // Bags that leave a bank out, or use one bank only. An absent bank leaves
  // the combine's adds, so a sum of negative zeros stays -0, which it would
  // not if the absent bank's zero beats were added as +0.
  task automatic fp_absent_banks(ref key_t others[4][$]);
    key_t zero_keys[4];
    key_t mixed_keys[4];
    key_t plus_keys[4];
    key_t minus_keys[4];
    key_t bag[$];
    logic [1023:0] row;
    logic [15:0] kinds[8];
    $display("[%0t] case absent banks: bags with no row in one bank, and bags with rows in one bank only", $time);
    kinds = '{16'h8000, 16'h0000, 16'h8001, 16'h0042, 16'h3F80, 16'hC000, 16'h7FC1, 16'h7F80};
    for (int b = 0; b < 4; b++) begin
      zero_keys[b] = fresh_key_in_bank(b, 3);
      for (int e = 0; e < 64; e++)
        row[16 * e +: 16] = 16'h8000;
      model.fixed_row[zero_keys[b]] = row;
      mixed_keys[b] = fresh_key_in_bank(b, 3);
      for (int e = 0; e < 64; e++)
        row[16 * e +: 16] = (e % 3 == 0) ? 16'h8000 : kinds[(e + b) % 8];
      model.fixed_row[mixed_keys[b]] = row;

      // A row and its negation, which cancel exactly in the bank's lanes
      plus_keys[b] = fresh_key_in_bank(b, 3);
      for (int e = 0; e < 64; e++)
        row[16 * e +: 16] = int_to_bf16(e + 1 + 64 * b);
      model.fixed_row[plus_keys[b]] = row;
      minus_keys[b] = fresh_key_in_bank(b, 3);
      for (int e = 0; e < 64; e++)
        row[16 * e +: 16] = int_to_bf16(-(e + 1 + 64 * b));
      model.fixed_row[minus_keys[b]] = row;
      push_single(zero_keys[b]);
      push_single(mixed_keys[b]);
      push_single(plus_keys[b]);
      push_single(minus_keys[b]);
    end
    wait_idle(20000, "absent banks warm");

    // Back to back, with four-bank bags between them
    lookup_pct = 100;
    for (int b = 0; b < 4; b++) begin
      bag.delete();
      bag.push_back(zero_keys[b]);
      bag.push_back(zero_keys[b]);
      bag.push_back(mixed_keys[b]);
      push_bag(bag);
      bag.delete();
      for (int c = 0; c < 4; c++)
        if (c != b)
          bag.push_back(zero_keys[c]);
      push_bag(bag);
      bag.delete();
      for (int c = 0; c < 4; c++)
        if (c != b) begin
          bag.push_back(mixed_keys[c]);
          bag.push_back(zero_keys[c]);
        end
      push_bag(bag);
      bag.delete();
      for (int c = 0; c < 4; c++)
        bag.push_back(others[c][random_range(0, others[c].size() - 1)]);
      push_bag(bag);
      push_single(zero_keys[b]);

      // One bank only, x + (-x) gives +0 in either order
      bag.delete();
      bag.push_back(plus_keys[b]);
      bag.push_back(minus_keys[b]);
      push_bag(bag);
      bag.delete();
      bag.push_back(minus_keys[b]);
      bag.push_back(plus_keys[b]);
      bag.push_back(minus_keys[b]);
      push_bag(bag);
    end
    wait_idle(20000, "absent banks");
    lookup_pct = 85;
  endtask

  // Invalidates racing lookups and fills
  task automatic test_invalidate();
    key_t first;
    key_t second;
    key_t other[$];
    key_t bag[$];
    key_t cold;
    int bank;
    int set;
    int lookups_before;

    // Invalidate during an admitted fill, then a miss in the same set
    for (int n = 0; n < 4; n++) begin
      bank = random_range(0, 3);
      set = random_range(0, 31);
      while (set_population[bank * 32 + set] != 0)
        set = (set + 1) % 32;
      first = fresh_key(bank, set);
      second = fresh_key(bank, set);
      hold_burst[first] = 1;
      hold_burst[second] = 1;
      push_single(first);
      wait_fetch(first, 2000);
      invalidate_queue.push_back(first);
      core_cycles(6 + n);
      push_single(second);
      wait_fetch(second, 2000);
      hold_burst.delete(second);
      core_cycles(4 * n);
      hold_burst.delete(first);
      wait_idle(5000, "invalidate during fill");
      bag.delete();
      bag.push_back(second);
      bag.push_back(first);
      bag.push_back(second);
      bag.push_back(second);
      push_bag(bag);
      wait_idle(5000, "after invalidate during fill");
    end

    // Invalidate of a row with queued hits, then a miss in its set
    for (int n = 0; n < 4; n++) begin
      bank = random_range(0, 3);
      set = random_range(0, 31);
      while (set_population[bank * 32 + set] != 0)
        set = (set + 1) % 32;
      first = fresh_key(bank, set);
      second = fresh_key(bank, set);
      push_single(first);
      wait_idle(5000, "warm before queued hit");
      lookups_before = model.lookups;
      bag.delete();
      for (int i = 0; i < 6; i++)
        bag.push_back(first);
      push_bag(bag);
      wait_accepted(lookups_before + 1 + n, 500);
      invalidate_queue.push_back(first);
      push_single(second);
      bag.delete();
      bag.push_back(first);
      bag.push_back(second);
      push_bag(bag);
      wait_idle(5000, "queued hit invalidate");
    end

    // Random traffic with an invalidate every four cycles
    for (int round = 0; round < 3; round++) begin
      push_random_bags(30, 4, 32, 3, pool, 16, 50);
      for (int i = 0; i < 300; i++) begin
        if (chance(4))
          invalidate_queue.push_back(pool[random_range(0, 15)]);
        else if (chance(20))
          invalidate_queue.push_back(pool[random_range(0, pool.size() - 1)]);
        else begin
          cold = {random32(), 8'(random32())};
          invalidate_queue.push_back(cold);
        end
      end
      while (invalidate_queue.size() != 0)
        core_cycles(1);
      wait_idle(30000, "invalidate traffic");
    end
  endtask

  // Lookups timed around the last beat, and invalidates around a miss request
  task automatic test_race();
    key_t key;
    int lookups_before;
    for (int offset = -4; offset <= 8; offset++) begin
      key = fresh_key_sparse(3);
      hold_last[key] = 1;
      push_single(key);
      wait_fetch(key, 2000);
      while (model.inflight.exists(key) && burst_sent[model.inflight[key]] < 7)
        core_cycles(1);
      if (offset < 0) begin
        push_single(key);
        core_cycles(-offset);
        hold_last.delete(key);
      end else begin
        hold_last.delete(key);
        core_cycles(offset);
        push_single(key);
      end
      push_single(key);
      wait_idle(5000, "duplicate around the last beat");
    end

    // Invalidate while the miss waits for its answer
    for (int offset = 0; offset < 10; offset++) begin
      key = fresh_key_sparse(3);
      lookups_before = model.lookups;
      push_single(key);
      wait_accepted(lookups_before + 1, 500);
      core_cycles(offset);
      invalidate_queue.push_back(key);
      core_cycles(4);
      push_single(key);
      wait_idle(5000, "invalidate around a miss");
      push_single(key);
      wait_idle(5000, "after invalidate around a miss");
    end

    // Invalidate and lookup of a cached key in the same cycle
    for (int n = 0; n < 6; n++) begin
      key = fresh_key_sparse(3);
      push_single(key);
      wait_idle(5000, "warm before same-cycle invalidate");
      lookup_pct = 100;
      while (invalidate_gap < invalidate_spacing || lkp_ready !== 1'b1)
        core_cycles(1);
      lookups_before = model.lookups;
      invalidate_queue.push_back(key);
      push_single(key);
      core_cycles(3);
      if (model.invalidate_time.exists(key) && model.lookups > lookups_before)
        $display("[%0t] invalidate at cycle %0d, lookup of the same key accepted at cycle %0d", $time,
                 model.invalidate_time[key], model.last_lookup_time);
      wait_idle(5000, "same-cycle invalidate");
      lookup_pct = 85;
    end
    test_victim();
    for (int bank = 0; bank < 4; bank++)
      test_busy_way(bank);
  endtask

  // A key in the given set whose counters no lookup has raised and that
  // shares no counter with the keys listed
  function automatic key_t untouched_key(input int place, ref key_t others[$]);
    key_t key;
    bit clash;
    int tries;
    tries = 0;
    do begin
      key = key_for({random32(), 8'(random32())}, place / 32, place % 32);
      tries++;
      clash = used_key.exists(key);
      for (int r = 0; r < 4; r++) begin
        clash |= !sketch_untouched(key, r);
        foreach (others[i])
          clash |= model.sketch_index(key, r) == model.sketch_index(others[i], r);
      end
    end while (clash && tries < 100000);
    if (clash)
      fault($sformatf("no key with untouched counters left in set %0d", place));
    return key;
  endfunction

  // The victim is the candidate of lowest tier. Hits raise three residents'
  // tiers, the fourth keeps tier 0, and a new key evicts only that one.
  task automatic test_victim();
    key_t residents[$];
    key_t newcomer;
    key_t bag[$];
    int place;
    int fetches;
    for (int test_case = 0; test_case < 16; test_case++) begin
      int low;
      low = test_case % 4;
      place = empty_set_in_bank(test_case / 4);
      if (place < 0) begin
        $display("[%0t] victim: no empty set left in bank %0d for way %0d", $time, test_case / 4, low);
        continue;
      end
      residents.delete();
      for (int i = 0; i < 4; i++)
        residents.push_back(untouched_key(place, residents));
      newcomer = untouched_key(place, residents);
      foreach (residents[i])
        claim_key(residents[i]);
      claim_key(newcomer);

      // Fill ways 0 to 3 in order, then raise all but one by hits
      bag = residents;
      push_bag(bag);
      wait_idle(5000, "victim residents");
      for (int i = 0; i < 4; i++)
        if (i != low) begin
          bag.delete();
          for (int n = 0; n < 8; n++)
            bag.push_back(residents[i]);
          push_bag(bag);
          wait_idle(5000, "victim resident hits");
        end

      // The newcomer is streamed until its tier passes 0, then admitted
      for (int n = 0; n < 4; n++) begin
        push_single(newcomer);
        wait_idle(5000, "victim newcomer");
      end
      fetches = model.fetch_time.exists(newcomer) ? model.fetch_time[newcomer].size() : 0;
      if (fetches > 3)
        fault($sformatf("new key %h not admitted over a tier-0 way %0d after %0d lookups", newcomer, low, fetches));

      // Only the way left at tier 0 was evicted
      foreach (residents[i])
        push_single(residents[i]);
      wait_idle(5000, "victim residents again");
      foreach (residents[i]) begin
        fetches = model.fetch_time.exists(residents[i]) ? model.fetch_time[residents[i]].size() : 0;
        if (fetches != ((i == low) ? 2 : 1))
          fault($sformatf("resident of way %0d fetched %0d times; the new key should have evicted way %0d alone", i,
                          fetches, low));
      end
    end
  endtask

  // A way that a queued row still has to read is no victim, even once an
  // invalidate has left it invalid. One hit of the way waits behind nine hits
  // of other sets in the bank while an invalidate clears it, so a new key of
  // tier 0 can take no way and is streamed, and is admitted to that way only
  // on its second lookup. Each round queues 11 rows in the bank, so the
  // eight rounds of each way put the waiting row in every queue place. Each
  // bank has its own queue, so every bank is taken in turn.
  task automatic test_busy_way(input int bank);
    key_t residents[$];
    key_t fillers[$];
    key_t newcomer;
    key_t bag[$];
    int place;
    int filler_place;
    int way;
    int lookups_before;
    int fetches;
    place = empty_set_in_bank(bank);

    // Clear a used set when no set is empty
    if (place < 0) begin
      place = bank * 32 + random_range(0, 31);
      foreach (used_key[key])
        if (bank_of(key) * 32 + set_of(key) == place)
          invalidate_queue.push_back(key);
      while (invalidate_queue.size() != 0)
        core_cycles(1);
      wait_idle(5000, "busy way set cleared");
    end
    for (int i = 0; i < 4; i++)
      residents.push_back(untouched_key(place, residents));
    foreach (residents[i])
      claim_key(residents[i]);

    // Fill ways 0 to 3 in order, and cache three keys of other sets
    bag = residents;
    push_bag(bag);
    for (int i = 0; i < 3; i++) begin
      filler_place = bank * 32 + random_range(0, 31);
      for (int n = 0; n < 32 && (filler_place == place || set_population[filler_place] >= 3); n++)
        filler_place = bank * 32 + (filler_place + 1) % 32;
      if (filler_place == place || set_population[filler_place] >= 3) begin
        fault("busy way: no set with a free way left for the other rows");
        return;
      end
      fillers.push_back(fresh_key(bank, filler_place % 32));
    end
    bag = fillers;
    push_bag(bag);
    wait_idle(5000, "busy way residents");

    lookup_pct = 100;
    for (int round = 0; round < 32; round++) begin
      way = round / 8;
      newcomer = untouched_key(place, residents);
      claim_key(newcomer);

      // Queue a hit of the way behind nine hits of other sets
      bag.delete();
      for (int n = 0; n < 9; n++)
        bag.push_back(fillers[n % 3]);
      bag.push_back(residents[way]);
      lookups_before = model.lookups;
      push_bag(bag);
      wait_accepted(lookups_before + 10, 500);

      // Invalidate the way while its hit waits, then miss in the set
      core_cycles(36);
      invalidate_queue.push_back(residents[way]);
      push_single(newcomer);
      wait_idle(5000, "busy way newcomer");
      push_single(newcomer);
      wait_idle(5000, "busy way newcomer again");
      fetches = model.fetch_time.exists(newcomer) ? model.fetch_time[newcomer].size() : 0;
      if (fetches != 2)
        fault($sformatf("busy way %0d, round %0d: new key %h fetched %0d times for two lookups; the way was busy at the first and free at the second",
                        way, round, newcomer, fetches));
      residents[way] = newcomer;
    end
    lookup_pct = 85;
    $display("[%0t] busy way: 32 rounds in set %0d of bank %0d", $time, place % 32, bank);
  endtask

  // Interrupt and the key of the first error
  task automatic check_error_interrupt();
    if (!first_error_seen)
      fault("no fill error response was sent");
    fab_cycles(8);
    if (irq !== 1'b1)
      fault("irq not raised after a fill error with IRQ_ENABLE set");
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS");
    reg_expect(REG_ERR_KEY_LO, first_error_key[31:0], "ERR_KEY_LO");
    reg_expect(REG_ERR_KEY_HI, {24'h0, first_error_key[39:32]}, "ERR_KEY_HI");
    reg_write(REG_IRQ_STATUS, 32'h1);
    fab_cycles(8);
    if (irq !== 1'b0)
      fault("irq still high after IRQ_STATUS was cleared");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clear");
  endtask

  // Fill errors on a middle beat, admitted and streamed
  task automatic test_errors();
    key_t poison[$];
    key_t mixed[$];
    key_t hot[$];
    key_t bag[$];
    key_t key;
    logic [31:0] value;
    int bank;
    int set;
    reg_write(REG_IRQ_ENABLE, 32'h1);

    // Admitted fills with two waiters
    for (int n = 0; n < 6; n++) begin
      key = fresh_key_sparse(3);
      model.poison_beat[key] = (n % 2 == 0) ? 3 : 5;
      poison.push_back(key);
    end
    for (int n = 0; n < 6; n++) begin
      if (n == 1) begin
        wait_idle(10000, "first admitted error");
        check_error_interrupt();
      end
      bag.delete();
      bag.push_back(pool[random_range(0, pool.size() - 1)]);
      bag.push_back(poison[n]);
      bag.push_back(pool[random_range(0, pool.size() - 1)]);
      push_bag(bag);
      bag.delete();
      bag.push_back(poison[n]);
      bag.push_back(pool[random_range(0, pool.size() - 1)]);
      push_bag(bag);
    end
    wait_idle(10000, "admitted errors");

    // Streamed fills: a set full of frequent keys, then new keys in it
    bank = random_range(0, 3);
    set = random_range(0, 31);
    while (set_population[bank * 32 + set] != 0)
      set = (set + 1) % 32;
    for (int i = 0; i < 4; i++)
      hot.push_back(fresh_key(bank, set));
    push_random_bags(12, 8, 16, 2, hot, 0, 0);
    wait_idle(10000, "hot set warm");
    for (int n = 0; n < 4; n++) begin
      key = fresh_key(bank, set);
      model.poison_beat[key] = (n % 2 == 0) ? 5 : 2;
      bag.delete();
      bag.push_back(key);
      bag.push_back(hot[n]);
      push_bag(bag);
      bag.delete();
      bag.push_back(hot[(n + 1) % 4]);
      bag.push_back(key);
      bag.push_back(hot[(n + 2) % 4]);
      push_bag(bag);
      key = fresh_key(bank, set);
      bag.delete();
      bag.push_back(key);
      bag.push_back(hot[n]);
      bag.push_back(key);
      push_bag(bag);
    end
    wait_idle(10000, "streamed errors");

    // Errors mixed into random traffic
    mixed = pool;
    for (int n = 0; n < 8; n++) begin
      key = fresh_key_sparse(4);
      model.poison_beat[key] = random_range(1, 6);
      mixed.push_back(key);
    end
    push_random_bags(40, 4, 24, 4, mixed, 0, 0);
    wait_idle(30000, "random errors");
    drain_error_bag();
  endtask

  // A flagged bag drained among good bags at full hit rate. Its fill is held
  // until the good bags behind it have left, so its drain comes after theirs.
  task automatic drain_error_bag();
    key_t poison;
    int slots[4];
    int rows;
    int waited;
    warm_stream_keys(6);
    lookup_pct = 100;
    sum_ready_pct = 100;
    for (int variant = 0; variant < 3; variant++) begin
      $display("[%0t] case error bag among good bags, variant %0d: error on beat %0d, poisoned row %0s in its bag",
               $time, variant, (variant == 1) ? 7 : 2, (variant == 2) ? "last" : "fourth");
      poison = fresh_key_sparse(3);
      model.poison_beat[poison] = (variant == 1) ? 7 : 2;
      hold_burst[poison] = 1;
      stream_bagwise = 0;
      stream_position = 0;

      // Good bag, flagged bag, two good bags
      slots[0] = push_stream_bag(16);
      slots[1] = take_slot();
      rows = 15;
      for (int r = 0; r < rows; r++) begin
        if (variant != 2 && r == 3)
          push_row(poison, slots[1], 0);
        push_stream_row(slots[1], r, variant != 2 ? r == rows - 1 : 0);
      end
      if (variant == 2)
        push_row(poison, slots[1], 1);
      free_slots.push_back(slots[1]);
      slots[2] = push_stream_bag(16);
      slots[3] = push_stream_bag(16);
      leave_order = '{slots[0], slots[2], slots[3], slots[1]};

      // Let the good bags leave, then the fill with its error
      wait_fetch(poison, 2000);
      waited = 0;
      while (leave_order.size() > 1 && waited < 5000) begin
        core_cycles(1);
        waited++;
      end
      if (leave_order.size() > 1)
        fault("error bag among good bags: the good bags behind the held fill did not leave");
      core_cycles(50);
      hold_burst.delete(poison);
      wait_idle(10000, "error bag among good bags");
    end
    lookup_pct = 85;
    sum_ready_pct = 85;
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    bit aborted;
    bit late_error;
    bit late_aborted;
    logic [31:0] late_value;
    push_random_bags(60, 4, 32, 4, pool, 16, 50);
    core_cycles(900);

    // Reset while a core register read crosses
    ahb_address_taken = 0;
    fork
      ahb_access(0, REG_CNT_LOOKUPS, 32'h0, 3'd2, 0, late_value, late_error, late_aborted);
    join_none
    wait (ahb_address_taken == 1);
    @(posedge core_clk);
    #(core_period * 0.23);
    core_rst_n = 1'b0;
    $display("[%0t] core_rst_n asserted in mid-traffic", $time);
    fab_cycles(5);
    wait (ahb_busy == 0);
    if (late_aborted)
      fault("register read under way at the core reset did not complete");
    $display("[%0t] read under way at the core reset ended with %s", $time, late_error ? "ERROR" : "OKAY");

    // Accesses while the core is in reset end with ERROR
    ahb_access(0, REG_ID, 32'h0, 3'd2, 0, value, error, aborted);
    if (!error)
      fault("ID read during core reset did not get ERROR");
    ahb_access(1, REG_CTRL, 32'h1, 3'd2, 0, value, error, aborted);
    if (!error)
      fault("CTRL write during core reset did not get ERROR");
    core_cycles(6);

    // Release, with a lookup and a register access in the first cycle after
    offer_early_bag(pool);
    present_in_reset = 1;
    core_cycles(2);
    @(negedge fab_clk);
    fork
      ahb_access(0, REG_CTRL, 32'h0, 3'd2, 1, value, error, aborted);
      begin
        #(0.2);
        core_rst_n = 1'b1;
      end
    join
    present_in_reset = 0;
    $display("[%0t] access in the first cycle after the core reset ended with %s", $time, error ? "ERROR" : "OKAY");
    if (!error && value !== 32'h0)
      fault($sformatf("CTRL reads %h after core reset", value));
    core_cycles(40);
    if (model.lookups != 0)
      fault("lookup accepted after core reset before ENABLE");
    program_cluster(32'h1, 32'h0);
    push_random_bags(40, 4, 32, 4, pool, 16, 50);
    wait_idle(30000, "after core reset");

    // Reset in test mode, which bypasses the synchronizer, during a write's data phase
    @(negedge core_clk);
    test_mode = 1'b1;
    core_cycles(4);
    @(negedge fab_clk);
    core_rst_n = 1'b0;
    $display("[%0t] core_rst_n asserted in test mode, half a cycle before a write's address phase", $time);
    ahb_access(1, REG_HALVE_PERIOD, 32'h0000_1234, 3'd2, 0, value, error, aborted);
    if (!error || aborted)
      fault("write whose data phase met the core reset did not end with ERROR");
    core_cycles(6);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    core_cycles(8);
    test_mode = 1'b0;
    program_cluster(32'h1, 32'h0);
    push_random_bags(20, 4, 16, 4, pool, 16, 50);
    wait_idle(30000, "after the test-mode core reset");
    drain_core_reset();
  endtask

  // Core reset while a bag is being sent and completed bags wait behind it
  task automatic drain_core_reset();
    int sending;
    int queued;
    int waited;
    warm_stream_keys(4);
    $display("[%0t] case core reset in mid-drain: 24 short bags at full hit rate, sum_ready 30%%", $time);
    sum_ready_pct = 30;
    lookup_pct = 100;
    reg_write(REG_PERF_WINDOW, 32'd100000);
    stream_bagwise = 1;
    for (int b = 0; b < 24; b++)
      void'(push_stream_bag(random_range(4, 8)));

    // Wait for a bag partly sent with three complete bags queued behind it
    waited = 0;
    do begin
      @(posedge core_clk);
      #(core_period * 0.1);
      waited++;
      sending = 0;
      queued = 0;
      for (int s = 0; s < 16; s++)
        if (model.slot_bags[s].size() != 0) begin
          if (model.slot_bags[s][0].beats != 0)
            sending = 1;
          else if (model.slot_bags[s][0].closed)
            queued++;
        end
    end while (!(sending && queued >= 3 && sum_valid === 1'b1) && waited < 5000);
    if (waited >= 5000)
      fault("core reset in mid-drain: no bag was being sent with three more queued");
    #(core_period * 0.1 * random_range(1, 7));
    core_rst_n = 1'b0;
    $display("[%0t] core reset in mid-drain: core_rst_n asserted with a bag partly sent and %0d closed bags waiting",
             $time, queued);
    core_cycles(6);
    #(core_period * 0.41);
    core_rst_n = 1'b1;
    stream_bagwise = 0;

    // The dropped bags never appear, and the next traffic is correct
    core_cycles(300);
    if (model.bags != 0)
      fault("core reset in mid-drain: a bag left after the core reset with nothing taken since");
    program_cluster(32'h1, 32'h0);
    sum_ready_pct = 85;
    lookup_pct = 85;
    push_random_bags(20, 4, 16, 4, pool, 16, 50);
    wait_idle(30000, "after the core reset in mid-drain");
  endtask

  // Fabric reset alone in mid-traffic
  task automatic test_fab_reset();
    logic [31:0] value;
    bit error;
    bit aborted;
    logic [31:0] late_value;
    bit late_error;
    bit late_aborted;
    push_random_bags(80, 4, 32, 4, pool, 16, 50);
    core_cycles(600);
    for (int round = 0; round < 3; round++) begin

      // Reset while an access crosses
      ahb_address_taken = 0;
      fork
        if (round == 1)
          ahb_access(1, REG_IRQ_ENABLE, 32'h0, 3'd2, 0, late_value, late_error, late_aborted);
        else
          ahb_access(0, REG_CNT_LOOKUPS, 32'h0, 3'd2, 0, late_value, late_error, late_aborted);
      join_none
      wait (ahb_address_taken == 1);
      repeat (round) @(posedge fab_clk);
      @(negedge fab_clk);
      fab_rst_n = 1'b0;
      $display("[%0t] fab_rst_n asserted in mid-traffic", $time);
      fab_cycles(6 + round);
      wait (ahb_busy == 0);

      // First cycle after the release: the access is taken
      @(negedge fab_clk);
      fab_rst_n = 1'b1;
      if (round == 2) begin
        ahb_access(1, REG_IRQ_ENABLE, 32'h1, 3'd2, 1, value, error, aborted);
        if (error || aborted)
          fault("write in the first cycle after fab_rst_n rose was not taken");
        reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written in the first cycle after the fabric reset");
        reg_expect(REG_CTRL, 32'h1, "CTRL after the fabric reset");
      end else begin
        ahb_access(0, REG_CTRL, 32'h0, 3'd2, 1, value, error, aborted);
        if (error || aborted)
          fault("access in the first cycle after fab_rst_n rose was not taken");
        else if (value !== 32'h1)
          fault($sformatf("CTRL reads %h after the fabric reset, expected it kept", value));
      end
      reg_expect(REG_BASE_LO, {model.base[31:7], 7'h0}, "BASE_LO after fabric reset");
      reg_expect(REG_BASE_HI, {16'h0, model.base[47:32]}, "BASE_HI after fabric reset");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
      reg_expect(REG_ID, ID_VALUE, "ID after fabric reset");
      core_cycles(300);
    end
    wait_idle(30000, "after fabric resets");
  endtask

  // Out-of-order, interleaved fills under R back-pressure
  task automatic test_reorder();
    key_t mixed[$];
    arready_pct = 50;
    rvalid_pct = 100;
    interleave_pct = 80;
    latency_min = 20;
    latency_max = 160;
    for (int round = 0; round < 4; round++) begin
      sum_ready_pct = (round % 2 == 0) ? 3 : 80;
      lookup_pct = (round % 2 == 0) ? 100 : 70;
      mixed = pool;
      make_pool(50, 4, mixed);
      push_random_bags(25, 8, 40, 6, mixed, 0, 0);
      wait_idle(40000, "reorder traffic");
    end
    drain_late_fill();
  endtask

  // A missed row whose fill returns long after the bag's hits have been
  // summed, admitted or streamed, then the next bag in the same slot
  task automatic drain_late_fill();
    key_t hot[$];
    key_t late;
    int place;
    int slot;
    int rows;
    int lookups_before;
    int left_before;
    arready_pct = 100;
    rvalid_pct = 100;
    sum_ready_pct = 100;
    lookup_pct = 100;
    latency_min = 10;
    latency_max = 20;
    warm_stream_keys(6);

    // A set of frequent keys, so that a new key there is streamed
    place = empty_set();
    for (int i = 0; i < 4; i++)
      hot.push_back(fresh_key(place / 32, place % 32));
    push_random_bags(12, 8, 16, 2, hot, 0, 0);
    wait_idle(10000, "late fill hot set");

    for (int variant = 0; variant < 4; variant++) begin
      late = (variant % 2 == 0) ? fresh_key_sparse(3) : fresh_key(place / 32, place % 32);
      $display("[%0t] case late fill, variant %0d: %0s row %0d of 13, its fill held 400 cycles after the hits", $time,
               variant, (variant % 2 == 0) ? "admitted" : "streamed", (variant < 2) ? 5 : 13);
      hold_burst[late] = 1;
      stream_bagwise = 0;
      stream_position = 0;
      lookups_before = model.lookups;
      slot = take_slot();
      left_before = bags_left[slot];
      rows = 12;
      for (int r = 0; r < rows; r++) begin
        if (variant < 2 && r == 4)
          push_row(late, slot, 0);
        push_stream_row(slot, r, variant < 2 && r == rows - 1);
      end
      if (variant >= 2)
        push_row(late, slot, 1);

      // The next bag in the same slot, and a bag in another slot
      for (int r = 0; r < 8; r++)
        push_stream_row(slot, r, r == 7);
      free_slots.push_back(slot);
      void'(push_stream_bag(8));

      // Hold the fill until the hits are long done
      wait_fetch(late, 2000);
      wait_accepted(lookups_before + 13, 2000);
      core_cycles(400);
      if (bags_left[slot] != left_before)
        fault($sformatf("late fill: a bag of slot %0d left while its fill was held", slot));
      hold_burst.delete(late);
      wait_idle(10000, "late fill");
    end
    lookup_pct = 85;
  endtask

  // Miss queue overflow, many waiters, slot reuse and sums back-pressure
  task automatic test_pressure();
    key_t fresh[$];
    key_t bag[$];
    key_t held[$];
    key_t key;
    int slot;
    int rows;
    int lookups_before;

    // More distinct missing keys than entries
    latency_min = 80;
    latency_max = 200;
    make_pool(240, 4, fresh);
    push_random_bags(15, 16, 16, 8, fresh, 0, 0);
    wait_idle(40000, "distinct misses");

    // More than four waiters on one key
    latency_min = 10;
    latency_max = 40;
    for (int n = 0; n < 4; n++) begin
      key = fresh_key_sparse(3);
      hold_burst[key] = 1;
      for (int b = 0; b < 9; b++) begin
        bag.delete();
        bag.push_back(pool[random_range(0, pool.size() - 1)]);
        bag.push_back(key);
        if (b % 3 == 0)
          bag.push_back(key);
        push_bag(bag);
      end
      core_cycles(60);
      hold_burst.delete(key);
      wait_idle(10000, "many waiters");
    end

    // A bag in the slot of the bag just closed
    for (int n = 0; n < 6; n++) begin
      slot = random_range(0, 15);
      for (int b = 0; b < 3; b++) begin
        rows = random_range(1, 6);
        for (int r = 0; r < rows; r++)
          push_row(pool[random_range(0, pool.size() - 1)], slot, r == rows - 1);
      end
    end
    wait_idle(20000, "same slot back to back");

    // At most 255 rows of a bag outstanding
    held.delete();
    for (int b = 0; b < 4; b++) begin
      key = fresh_key_in_bank(b, 3);
      hold_burst[key] = 1;
      held.push_back(key);
    end
    slot = take_slot();
    for (int r = 0; r < 300; r++)
      push_row(held[r % 4], slot, r == 299);
    free_slots.push_back(slot);
    lookups_before = model.lookups;
    core_cycles(1500);
    $display("[%0t] %0d rows of a 300-row bag accepted with its fills held", $time, model.lookups - lookups_before);
    if (model.lookups - lookups_before > 255)
      fault($sformatf("%0d rows of one bag outstanding", model.lookups - lookups_before));
    foreach (held[i])
      hold_burst.delete(held[i]);
    wait_idle(40000, "long bag");

    // Slot reuse with short bags under sums back-pressure
    sum_ready_pct = 25;
    push_random_bags(120, 1, 3, 3, pool, 0, 0);
    wait_idle(40000, "slot reuse");
    sum_ready_pct = 100;

    latency_min = 10;
    latency_max = 60;
    warm_stream_keys(6);
    drain_all_slots();
    for (int bank = 0; bank < 4; bank++)
      drain_preemption(bank);
    sum_ready_pct = 85;
  endtask

  // Every slot holds a complete bag while sum_ready stays low, then the bags
  // leave in the order they completed. Each bag has a row in every bank and
  // all of them hit, so each completes after the bag whose rows came before.
  task automatic drain_all_slots();
    int order[16];
    int swap;
    int temporary;
    int rows;
    int first_rows;
    int later_rows;
    int lookups_before;
    $display("[%0t] case all slots held: 16 bags complete with sum_ready low for 3000 cycles, 4 more reuse slots",
             $time);
    sum_ready_pct = 0;
    lookup_pct = 100;
    stream_bagwise = 1;
    for (int i = 0; i < 16; i++)
      order[i] = i;
    for (int i = 15; i > 0; i--) begin
      swap = random_range(0, i);
      temporary = order[i];
      order[i] = order[swap];
      order[swap] = temporary;
    end
    lookups_before = model.lookups;
    first_rows = 0;
    later_rows = 0;
    for (int i = 0; i < 20; i++) begin
      rows = random_range(4, 20);
      for (int r = 0; r < rows; r++)
        push_stream_row(order[i % 16], r, r == rows - 1);
      leave_order.push_back(order[i % 16]);
      if (i < 16)
        first_rows += rows;
      else
        later_rows += rows;
    end

    // Nothing leaves and nothing is lost while the sums wait
    core_cycles(3000);
    $display("[%0t] all slots held: %0d of %0d lookups taken, %0d bags left", $time, model.lookups - lookups_before,
             first_rows + later_rows, 20 - leave_order.size());
    if (model.lookups - lookups_before < first_rows)
      fault($sformatf("all slots held: only %0d of the 16 bags' %0d rows taken", model.lookups - lookups_before,
                      first_rows));
    if (model.lookups - lookups_before >= first_rows + later_rows)
      fault("all slots held: every lookup was taken, though four bags reuse slots whose bags cannot leave");
    if (leave_order.size() != 20)
      fault("all slots held: a bag left with sum_ready low");

    // Release the sums
    sum_ready_pct = 100;
    wait_idle(20000, "all slots held");
    if (leave_order.size() != 0)
      fault($sformatf("all slots held: %0d bags never left", leave_order.size()));
    stream_bagwise = 0;
    lookup_pct = 85;
  endtask

  // A short bag followed by a long bag that keeps one bank busy. That bank
  // has no free read cycle once the long bag's first row has passed, so the
  // short bag's drain waits for the 255-cycle bound and preempts the sum
  // engine for its 8 reads. The short bag's last row is the loaded bank's
  // and the bag completes a few cycles after it, so its drain request reaches
  // the bank after the long bag's first row.
  task automatic drain_preemption(input int bank);
    string name;
    int short_slot;
    int long_slot;
    int short_left;
    int long_left;
    int lookups_before;
    int waited;
    int short_to_leave;
    longint short_accepted;
    embc_bag short_bag;
    name = $sformatf("preemption bound in bank %0d", bank);
    $display("[%0t] case %s: a 5-row bag, then a 128-row bag all in bank %0d", $time, name, bank);
    lookup_pct = 100;
    sum_ready_pct = 100;
    open_case_window();
    lookups_before = model.lookups;
    short_slot = take_slot();
    push_row(stream_keys[(bank + 1) % 4][0], short_slot, 0);
    push_row(stream_keys[(bank + 1) % 4][1], short_slot, 0);
    push_row(stream_keys[(bank + 2) % 4][0], short_slot, 0);
    push_row(stream_keys[(bank + 3) % 4][0], short_slot, 0);
    push_row(stream_keys[bank][0], short_slot, 1);
    free_slots.push_back(short_slot);
    long_slot = take_slot();
    for (int r = 0; r < 128; r++)
      push_row(stream_keys[bank][r % stream_keys[bank].size()], long_slot, r == 127);
    free_slots.push_back(long_slot);
    short_left = bags_left[short_slot];
    long_left = bags_left[long_slot];

    // Time the short bag from its last lookup to its last beat
    short_accepted = -1;
    waited = 0;
    while (bags_left[short_slot] == short_left && waited < 5000) begin
      @(posedge core_clk);
      waited++;
      if (short_accepted < 0 && model.lookups >= lookups_before + 5) begin
        short_bag = model.slot_bags[short_slot][model.slot_bags[short_slot].size() - 1];
        short_accepted = short_bag.accepted[4];
      end
    end
    if (bags_left[long_slot] != long_left)
      fault($sformatf("%s: the long bag left before the short bag", name));
    short_to_leave = int'(bag_left_cycle[short_slot] - short_accepted);
    wait_idle(10000, name);
    $display("[%0t] %s: short bag left %0d cycles after its last lookup, %0d cycles before the long bag", $time, name,
             short_to_leave, int'(bag_left_cycle[long_slot] - bag_left_cycle[short_slot]));
    close_case_window(name, 133);

    // Check the bound and the drain's 8 reads. The other 100 cycles allowed
    // cover the lookup path, the row, the bag tracker, the request, drn_go,
    // the 8 beats of the combine and the output stage.
    if (short_to_leave < DRAIN_BOUND + 8)
      fault($sformatf("%s: short bag left %0d cycles after its last lookup, sooner than the %0d-cycle bound allows",
                      name, short_to_leave, DRAIN_BOUND));
    if (short_to_leave > DRAIN_BOUND + 8 + 100)
      fault($sformatf("%s: short bag left %0d cycles after its last lookup, later than the bound allows", name,
                      short_to_leave));
    if (bag_left_cycle[long_slot] - bag_left_cycle[short_slot] < 600)
      fault($sformatf("%s: the short bag did not leave well before the long bag", name));

    // The forced drain costs the loaded bank its 8 reads and no other bank anything
    for (int n = 0; n < 4; n++)
      if (n == bank ? (perf_lost[n] != 8) : (perf_lost[n] != 0))
        fault($sformatf("%s: bank %0d lost %0d sum-engine cycles, expected %0d", name, n, perf_lost[n],
                        (n == bank) ? 8 : 0));
    lookup_pct = 85;
  endtask

  // Streamed rows: first rows of bags, two streamed rows of one bag, slot reuse
  task automatic test_stream();
    key_t hot[4][$];
    key_t cold[4][$];
    key_t all_hot[$];
    key_t bag[$];
    int bank;
    int set;
    int extra;
    interleave_pct = 90;
    for (int h = 0; h < 4; h++) begin
      bank = h;
      set = random_range(0, 31);
      while (set_population[bank * 32 + set] != 0)
        set = (set + 1) % 32;
      for (int i = 0; i < 4; i++) begin
        hot[h].push_back(fresh_key(bank, set));
        all_hot.push_back(hot[h][i]);
      end
      for (int i = 0; i < 12; i++)
        cold[h].push_back(fresh_key(bank, set));
    end
    push_random_bags(24, 8, 16, 3, all_hot, 0, 0);
    wait_idle(20000, "hot sets");
    for (int round = 0; round < 40; round++) begin
      bag.delete();
      bag.push_back(cold[round % 4][random_range(0, 11)]);
      if (round % 3 == 0)
        bag.push_back(cold[(round + 1) % 4][random_range(0, 11)]);
      bag.push_back(cold[round % 4][random_range(0, 11)]);
      extra = random_range(0, 5);
      for (int i = 0; i < extra; i++)
        bag.push_back(all_hot[random_range(0, 15)]);
      if (round % 2 == 0)
        bag.push_back(cold[round % 4][random_range(0, 11)]);
      push_bag(bag);
      if (round % 10 == 9)
        wait_idle(20000, "streamed bags");
    end
    wait_idle(20000, "streamed bags");
    test_admission();
  endtask

  // Register a key the bench made by hand
  function automatic void claim_key(input key_t key);
    used_key[key] = 1;
    set_population[bank_of(key) * 32 + set_of(key)]++;
  endfunction

  // A set that holds no bench key, or -1
  function automatic int empty_set();
    int start;
    start = random_range(0, 127);
    for (int i = 0; i < 128; i++)
      if (set_population[(start + i) % 128] == 0)
        return (start + i) % 128;
    return -1;
  endfunction

  function automatic int empty_set_in_bank(input int bank);
    int start;
    start = random_range(0, 31);
    for (int i = 0; i < 32; i++)
      if (set_population[bank * 32 + (start + i) % 32] == 0)
        return bank * 32 + (start + i) % 32;
    return -1;
  endfunction

  // Admission follows the sketch's minimum. A new key whose counters in three
  // rows are shared with a frequent key keeps the estimate of the fourth, so
  // it is streamed into a full set, and its second lookup is fetched again.
  task automatic test_admission();
    key_t residents[$];
    key_t difference;
    key_t newcomer;
    key_t frequent;
    key_t bag[$];
    key_t key;
    int place;
    int tries;
    int checked;
    bit clash;
    checked = 0;
    for (int row = 0; row < 4; row++)
      for (int select = 0; select < 4; select++) begin
        difference = model.sketch_alias(row, select % 2);
        for (int r = 0; r < 4; r++)
          if ((r == row) == (model.sketch_index(difference, r) == 10'h0))
            fault($sformatf("sketch alias %h for row %0d moves row %0d wrongly", difference, row, r));
        place = empty_set();
        if (place < 0) begin
          $display("[%0t] admission: no empty set left for row %0d counter %0d", $time, row, select);
          continue;
        end

        // Four residents whose counters no lookup has raised
        residents.delete();
        tries = 0;
        while (residents.size() < 4 && tries < 100000) begin
          key = key_for({random32(), 8'(random32())}, place / 32, place % 32);
          tries++;
          clash = used_key.exists(key);
          for (int r = 0; r < 4; r++)
            clash |= !sketch_untouched(key, r);
          foreach (residents[i])
            clash |= key == residents[i];
          if (!clash)
            residents.push_back(key);
        end

        // A newcomer in the same set, its row's counter untouched and at the given position
        tries = 0;
        do begin
          newcomer = key_for({random32(), 8'(random32())}, place / 32, place % 32);
          frequent = newcomer ^ difference;
          tries++;
          clash = used_key.exists(newcomer) || used_key.exists(frequent) || !sketch_untouched(newcomer, row);
          clash |= model.sketch_index(newcomer, row) % 4 != select;
          clash |= bank_of(frequent) * 32 + set_of(frequent) == place;
          foreach (residents[i])
            clash |= newcomer == residents[i] || model.sketch_index(residents[i], row) == model.sketch_index(newcomer, row);
        end while (clash && tries < 100000);
        if (clash || residents.size() < 4) begin
          fault($sformatf("admission: no keys found for row %0d counter %0d", row, select));
          continue;
        end
        foreach (residents[i])
          claim_key(residents[i]);
        claim_key(newcomer);
        claim_key(frequent);

        // Fill the set, raise the shared counters, then offer the newcomer twice
        bag = residents;
        push_bag(bag);
        wait_idle(5000, "admission residents");
        bag.delete();
        for (int i = 0; i < 16; i++)
          bag.push_back(frequent);
        push_bag(bag);
        wait_idle(5000, "admission frequent key");
        push_single(newcomer);
        wait_idle(5000, "admission first offer");
        push_single(newcomer);
        wait_idle(5000, "admission second offer");
        if (!model.fetch_time.exists(newcomer) || model.fetch_time[newcomer].size() != 2)
          fault($sformatf("key %h with a tier-0 estimate in row %0d (counter %0d) was admitted: %0d fetches for two lookups",
                          newcomer, row, select, model.fetch_time.exists(newcomer) ? model.fetch_time[newcomer].size() : 0));
        checked++;
      end
    $display("[%0t] admission: %0d newcomers streamed by the sketch's minimum", $time, checked);
  endtask

  // Everything at once, with evictions
  task automatic test_random();
    key_t crowded[$];
    int bank;
    int set;
    interleave_pct = 50;
    latency_min = 5;
    latency_max = 120;
    arready_pct = 60;
    rvalid_pct = 75;
    sum_ready_pct = 70;
    for (int s = 0; s < 6; s++) begin
      bank = random_range(0, 3);
      set = random_range(0, 31);
      for (int i = 0; i < 7; i++)
        crowded.push_back(fresh_key(bank, set));
    end
    for (int n = 0; n < 4; n++)
      model.poison_beat[crowded[random_range(0, crowded.size() - 1)]] = random_range(0, 7);
    crowded = {crowded, pool};
    for (int round = 0; round < 3; round++) begin
      push_random_bags(40, 1, 40, 5, crowded, 42, 60);
      for (int i = 0; i < 200; i++) begin
        if (chance(25))
          invalidate_queue.push_back(crowded[random_range(0, crowded.size() - 1)]);
        else
          invalidate_queue.push_back({random32(), 8'(random32())});
      end
      wait_idle(40000, "random traffic");
    end
  endtask

  // One 8,000-cycle window of the workload, with the input always offering lookups
  task automatic measure_window(input string stream, inout int halving_seen);
    int lookups_before;
    int accepted;
    int fills_before;
    longint opened;
    measured_stalls = 0;
    measured_idle = 0;
    lookups_before = model.lookups;
    fills_before = model.fills;
    measuring = 1;
    reg_write(REG_PERF_WINDOW, 32'd8000);
    opened = cycle;
    wait_window_end(32'd8000, 2000, halving_seen);
    measuring = 0;
    accepted = model.lookups - lookups_before;
    read_perf();
    $display("[%0t] %s window closed after cycle %0d: PERF_ROWS %0d, PERF_LOST %0d %0d %0d %0d", $time, stream, opened,
             perf_rows, perf_lost[0], perf_lost[1], perf_lost[2], perf_lost[3]);
    $display("[%0t] %s window: %0d lookups accepted in the %0d cycles polled, %0d with a lookup held by lkp_ready",
             $time, stream, accepted, cycle - opened, measured_stalls);

    // The input offered a lookup in every cycle, all of them hits
    if (measured_idle != 0)
      fault($sformatf("%s window: lkp_valid low in %0d cycles", stream, measured_idle));
    if (model.fills != fills_before)
      fault($sformatf("%s window: %0d fills at what should be full hit rate", stream, model.fills - fills_before));

    // Rows summed track the lookups taken over about the same span
    if (int'(perf_rows) > accepted + 100 || int'(perf_rows) + 100 < accepted)
      fault($sformatf("%s window: PERF_ROWS %0d is far from the %0d lookups taken", stream, perf_rows, accepted));
  endtask

  // Sustained hits for the throughput figures
  task automatic test_workload();
    key_t warm[$];
    int halving_seen;
    int switch_lookup;
    stream_rows_min = 16;
    stream_rows_max = 64;
    void'($value$plusargs("bag_rows_min=%d", stream_rows_min));
    void'($value$plusargs("bag_rows_max=%d", stream_rows_max));
    for (int b = 0; b < 4; b++)
      stream_keys[b].delete();
    foreach (pool[i])
      stream_keys[bank_of(pool[i])].push_back(pool[i]);

    // Warm every key once
    lookup_pct = 100;
    arready_pct = 100;
    rvalid_pct = 100;
    sum_ready_pct = 100;
    latency_min = 8;
    latency_max = 24;
    for (int i = 0; i < 128; i++)
      for (int b = 0; b < 4; b++)
        if (model.fetch_epoch.exists(stream_keys[b][i]) == 0)
          warm.push_back(stream_keys[b][i]);
    while (warm.size() != 0) begin
      key_t bag[$];
      for (int i = 0; i < 32 && warm.size() != 0; i++)
        bag.push_back(warm.pop_front());
      push_bag(bag);
    end
    wait_idle(40000, "workload warm");
    $display("[%0t] warm: %0d keys fetched", $time, model.fills);

    // Equal-work stream, bags of 16 to 64 rows
    stream_bagwise = 0;
    stream_position = 0;
    feeding = 1;
    fork
      feed_stream();
    join_none
    $display("[%0t] equal-work stream started, settling for 1500 cycles", $time);
    core_cycles(1500);
    halving_seen = 0;
    measure_window("equal-work", halving_seen);
    $display("FIGURE rows_per_kcycle %0d", longint'(perf_rows) * 1000 / 8000);
    $display("FIGURE sum_cycles_lost %0d", most_lost());

    // Bag-wise stream under the same traffic
    stream_bagwise = 1;
    switch_lookup = model.lookups + lookup_queue.size();
    $display("[%0t] bag-wise stream from lookup %0d on", $time, switch_lookup);
    while (model.lookups < switch_lookup)
      core_cycles(1);
    $display("[%0t] first bag-wise lookup taken, settling for 1500 cycles", $time);
    core_cycles(1500);
    measure_window("bag-wise", halving_seen);
    $display("FIGURE rows_per_kcycle_bagwise %0d", longint'(perf_rows) * 1000 / 8000);
    feeding = 0;

    if (halving_seen == 0)
      fault("STATUS.HALVING never seen during the windows with HALVE_EN set and HALVE_PERIOD 512");
    $display("[%0t] STATUS.HALVING seen in %0d polls", $time, halving_seen);
    wait_idle(40000, "workload drain");
  endtask

  // Main sequence
  initial begin
    logic [31:0] control;
    logic [31:0] halve_period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "hits";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    inject = 0;
    void'($value$plusargs("inject=%d", inject));
    beats_driven = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 64'h0)
      random_state = 64'h1;
    lookup_pct = 85;
    arready_pct = 70;
    rvalid_pct = 80;
    sum_ready_pct = 85;
    latency_min = 10;
    latency_max = 60;
    interleave_pct = 40;
    invalidate_spacing = 4;
    watchdog_us = 100;
    cycle = 0;
    core_up_cycles = 0;
    fab_up_cycles = 0;
    fab_reset_cycles = 0;
    error_first_cycle = 0;
    ahb_address_taken = 0;
    previous_arvalid = 0;
    previous_arready = 0;
    previous_sum_valid = 0;
    previous_sum_ready = 0;
    first_error_key = 40'h0;
    enable_allowed = 0;
    reset_seen = 0;
    measuring = 0;
    present_in_reset = 0;
    measured_stalls = 0;
    measured_idle = 0;
    for (int s = 0; s < 16; s++) begin
      bags_left[s] = 0;
      bag_left_cycle[s] = 0;
    end
    rready_stall_cycles = 0;
    first_error_seen = 0;
    current_id = 0;
    data_phase = 0;
    data_phase_done = 0;
    ahb_busy = 0;
    arm_enable = 0;
    invalidate_gap = 0;
    lookup_fired = 0;
    read_fired = 0;
    for (int i = 0; i < 32; i++)
      burst_active[i] = 0;
    for (int i = 0; i < 128; i++)
      set_population[i] = 0;
    clear_sketch_use();
    for (int s = 0; s < 16; s++)
      free_slots.push_back(s);
    base_value = {16'h0004, random32()} & 48'hFFFF_FFFF_FF80;
    base_value[6:0] = 7'h5A;
    $timeformat(-9, 2, " ns", 0);
    $display("[%0t] run %s, seed %0d, core period %0.3f ns", $time, test_name, seed, core_period);

    control = 32'h1;
    halve_period = 32'h0;
    if (test_name == "race")
      watchdog_us = 150;
    if (test_name == "workload") begin
      control = 32'h3;
      halve_period = 32'd512;
    end
    if (test_name == "workload") begin
      for (int bank = 0; bank < 4; bank++)
        for (int set = 0; set < 32; set++)
          for (int way = 0; way < 4; way++)
            pool.push_back(fresh_key(bank, set));
    end else begin
      make_pool(160, 4, pool);
    end

    power_on_reset();
    offer_early_bag(pool);
    program_cluster(control, halve_period);
    wait_idle(20000, "first bag");

    case (test_name)
      "hits": test_hits();
      "fp": test_fp();
      "invalidate": test_invalidate();
      "race": test_race();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "reorder": test_reorder();
      "pressure": test_pressure();
      "stream": test_stream();
      "random": test_random();
      "workload": test_workload();
      default: fault($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fault($sformatf("watchdog: %0d us of simulated time", watchdog_us));
    show_state();
    $display("BENCH FAIL");
    $finish;
  end

endmodule
