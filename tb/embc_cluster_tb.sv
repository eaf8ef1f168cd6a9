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
  localparam logic [31:0] ID_VALUE = 32'h454D_4243;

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
  int measured_lookups;
  int measured_stalls;
  bit measuring;
  bit polling;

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
        if (measuring)
          measured_lookups++;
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
      if (sum_valid === 1'b1 && sum_ready)
        model.sum_beat(int'(sum_slot), sum_data, sum_last, sum_error);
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

  // One transfer; `now` presents the address phase at once (caller is at a falling edge)
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, input bit now, output logic [31:0] read_data,
                            output bit error, output bit aborted);
    int waited;
    ahb_busy = 1;
    aborted = 0;
    error = 0;
    read_data = 32'h0;
    ahb_address_taken = 0;
    if (!now)
      @(negedge fab_clk);
    if (data_phase_done) begin
      data_phase = 0;
      data_phase_done = 0;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    // Address phase
    @(posedge fab_clk);
    if (!fab_rst_n) begin
      aborted = 1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_busy = 0;
      return;
    end
    ahb_address_taken = 1;
    if (arm_enable && write && address == REG_CTRL && write_data[0]) begin
      enable_allowed = 1;
      arm_enable = 0;
    end

    // Data phase
    @(negedge fab_clk);
    data_phase = 1;
    data_phase_done = 0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    waited = 0;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        aborted = 1;
        data_phase = 0;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        read_data = ahb_hrdata;
        error = ahb_hresp === 1'b1;
        data_phase_done = 1;
        break;
      end
      waited++;
      if (waited > 2000) begin
        fault($sformatf("AHB access to %h held HREADYOUT low for 2000 cycles", address));
        data_phase_done = 1;
        aborted = 1;
        break;
      end
    end
    ahb_busy = 0;
  endtask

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

  // Wait until every accepted lookup has left as a sum
  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (lookup_queue.size() != 0 || !model.idle() || bursts_active() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fault($sformatf("%s: traffic did not drain within %0d cycles", what, limit));
        show_state();
        $display("BENCH FAIL");
        $finish;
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
        show_state();
        return;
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

  // Sustained hits for the throughput figure
  task automatic test_workload();
    key_t bank_keys[4][$];
    key_t warm[$];
    int order[4];
    int rows;
    int slot;
    int bank;
    int swap;
    int temporary;
    longint window_start;
    int fills_before;
    int bag_rows_min;
    int bag_rows_max;
    int halving_seen;
    logic [31:0] status;
    bag_rows_min = 16;
    bag_rows_max = 64;
    void'($value$plusargs("bag_rows_min=%d", bag_rows_min));
    void'($value$plusargs("bag_rows_max=%d", bag_rows_max));
    foreach (pool[i])
      bank_keys[bank_of(pool[i])].push_back(pool[i]);

    // Warm every key once
    lookup_pct = 100;
    arready_pct = 100;
    rvalid_pct = 100;
    sum_ready_pct = 100;
    latency_min = 8;
    latency_max = 24;
    for (int i = 0; i < 128; i++)
      for (bank = 0; bank < 4; bank++)
        if (model.fetch_epoch.exists(bank_keys[bank][i]) == 0)
          warm.push_back(bank_keys[bank][i]);
    while (warm.size() != 0) begin
      key_t bag[$];
      for (int i = 0; i < 32 && warm.size() != 0; i++)
        bag.push_back(warm.pop_front());
      push_bag(bag);
    end
    wait_idle(40000, "workload warm");
    $display("[%0t] warm: %0d keys fetched", $time, model.fills);

    // Bags of 16 to 64 rows, banks in turn
    window_start = cycle + 1500;
    fills_before = model.fills;
    halving_seen = 0;
    polling = 1;
    fork
      while (polling) begin
        reg_read(REG_STATUS, status);
        if (status[1])
          halving_seen++;
        fab_cycles(20);
      end
    join_none
    while (cycle < window_start + 8000) begin
      if (lookup_queue.size() < 96) begin
        rows = random_range(bag_rows_min, bag_rows_max);
        slot = take_slot();
        for (int r = 0; r < rows; r++) begin
          if (r % 4 == 0) begin
            for (int i = 0; i < 4; i++)
              order[i] = i;
            for (int i = 3; i > 0; i--) begin
              swap = random_range(0, i);
              temporary = order[i];
              order[i] = order[swap];
              order[swap] = temporary;
            end
          end
          bank = order[r % 4];
          push_row(bank_keys[bank][random_range(0, 127)], slot, r == rows - 1);
        end
        free_slots.push_back(slot);
      end
      if (cycle >= window_start)
        measuring = 1;
      @(posedge core_clk);
    end
    measuring = 0;
    polling = 0;
    wait (ahb_busy == 0);
    if (halving_seen == 0)
      fault("STATUS.HALVING never seen during the window with HALVE_EN set and HALVE_PERIOD 512");
    $display("[%0t] STATUS.HALVING seen in %0d polls", $time, halving_seen);
    $display("[%0t] window of 8000 cycles from cycle %0d: %0d lookups accepted, %0d cycles with a lookup held by lkp_ready, %0d fills",
             $time, window_start, measured_lookups, measured_stalls, model.fills - fills_before);
    $display("FIGURE rows_per_kcycle %0d", measured_lookups / 8);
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
    measured_lookups = 0;
    measured_stalls = 0;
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
