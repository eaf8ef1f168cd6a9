// Register crossing at the release of both resets
`timescale 1ns/1ps
module embc_regs_release_tb;

  // Route delay of the acknowledge and its read data, core half to fabric half
  parameter real ROUTE_DELAY = 1.25;

  // Core reset release against the fabric reset release
  localparam int OFFSETS = 161;
  localparam real OFFSET_FIRST = -2.5;
  localparam real OFFSET_STEP = 0.0625;

  // Fabric clock edges after a core clock edge
  localparam int PHASES = 8;
  localparam real PHASE_FIRST = 0.03;
  localparam real PHASE_STEP = 0.15625;

  // Inputs change this long after a fabric edge, within the AHB input delay
  localparam real INPUT_LAG = 0.3;

  localparam int WAIT_LIMIT = 64;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_HALVE_PERIOD = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h454D_4243;
  localparam logic [31:0] HALVE_PERIOD_RESET = 32'h0001_0000;

  // Clocks and resets
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  real fab_phase;

  // AHB manager
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;

  // Crossing between the halves
  wire core_rst_sync_n;
  logic core_reset;
  wire req;
  wire req_write;
  wire [5:0] req_index;
  wire [31:0] req_wdata;
  wire ack;
  wire [31:0] ack_rdata;
  logic ack_late;
  logic [31:0] ack_rdata_late;
  wire irq_level;

  // Core reset as the cluster builds it
  embc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  always @(posedge core_clk) begin
    core_reset <= ~core_rst_sync_n;
  end

  embc_regs_ahb u_regs_ahb (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .scan_en         (1'b0),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .core_rst_sync_n (core_rst_sync_n),
    .req             (req),
    .req_write       (req_write),
    .req_index       (req_index),
    .req_wdata       (req_wdata),
    .ack             (ack_late),
    .ack_rdata       (ack_rdata_late),
    .irq_level       (irq_level),
    .irq             (irq)
  );

  embc_regs_core u_regs_core (
    .clk               (core_clk),
    .rst               (core_reset),
    .fab_rst_n         (fab_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .req               (req),
    .req_write         (req_write),
    .req_index         (req_index),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .irq_level         (irq_level),
    .enable            (),
    .halve_enable      (),
    .base              (),
    .halve_period      (),
    .status_ready      (1'b0),
    .status_halving    (1'b0),
    .ev_lookup         (1'b0),
    .ev_miss           (1'b0),
    .ev_merge          (1'b0),
    .ev_retry          (1'b0),
    .ev_fill           (1'b0),
    .ev_fill_error     (1'b0),
    .ev_fill_error_key (40'd0),
    .ev_sketch_skips   (2'd0),
    .ev_invalidate     (1'b0),
    .ev_bag            (1'b0),
    .ev_rows           (4'd0),
    .ev_lost           (4'd0)
  );

  // Delay the acknowledge and its data as a route would
  // A transport delay keeps every change, where a continuous assignment's
  // inertial delay would drop changes closer together than the delay.
  always @(ack) begin
    ack_late <= #(ROUTE_DELAY) ack;
  end

  always @(ack_rdata) begin
    ack_rdata_late <= #(ROUTE_DELAY) ack_rdata;
  end

  // Run the core clock at 800 MHz and the fabric clock at 400 MHz
  // Each fabric rising edge follows a core rising edge by fab_phase, which
  // can move between steps while both resets are held.
  initial begin
    core_clk = 1'b0;
    fab_clk = 1'b0;
    fab_phase = PHASE_FIRST;
    fork
      forever #0.625 core_clk = ~core_clk;
      forever begin
        @(posedge core_clk);
        #(fab_phase);
        fab_clk = 1'b1;
        #1.25;
        fab_clk = 1'b0;
      end
    join_none
  end

  // Watch the acknowledge at the fabric half
  // An acknowledge that rises with no request up is the core half's settle
  // acknowledge after its reset, which the fabric half must let pass.
  bit watching;
  bit settle_seen;
  realtime settle_fall;
  realtime request_rise;

  always @(posedge ack_late) begin
    if (watching && request_rise == 0 && req === 1'b0)
      settle_seen = 1;
  end

  always @(negedge ack_late) begin
    if (watching && request_rise == 0 && req === 1'b0)
      settle_fall = $realtime;
  end

  always @(posedge req) begin
    if (watching && request_rise == 0)
      request_rise = $realtime;
  end

  // One read, address phase at the next fabric edge
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error, output bit timeout);
    int waits;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    #(INPUT_LAG);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge fab_clk);
    end
    data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    timeout = waits >= WAIT_LIMIT;
    #(INPUT_LAG);
  endtask

  // Judge one read: ERROR, or OKAY with the register's value
  int faults;

  function automatic string judge(input string what, input logic [31:0] expected, input logic [31:0] data,
                                  input bit error, input bit timeout, input bit settle);
    if (timeout) begin
      faults++;
      $display("[%0t] FAULT %s: no response in %0d wait states", $time, what, WAIT_LIMIT);
      return "x";
    end
    if (error)
      return "e";
    if (data !== expected) begin
      faults++;
      $display("[%0t] FAULT %s: OKAY with %h, expected %h", $time, what, data, expected);
      return "x";
    end
    return settle ? "s" : "o";
  endfunction

  // Sweep
  int steps;
  int id_errors;
  int id_okays;
  int settle_okays;
  int other_errors;
  int other_okays;
  int settle_overlaps;
  real closest;

  initial begin
    logic [31:0] data;
    bit error;
    bit timeout;
    real offset;
    string id_outcomes;
    string other_outcomes;
    string what;
    int phase_errors;
    int phase_okays;

    $timeformat(-9, 3, " ns", 0);
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    watching = 0;
    faults = 0;
    steps = 0;
    id_errors = 0;
    id_okays = 0;
    settle_okays = 0;
    other_errors = 0;
    other_okays = 0;
    settle_overlaps = 0;
    closest = 1.0e9;
    $display("[%0t] regs release: core reset released %0.3f to %0.3f ns after the fabric reset in %0.4f ns steps, %0d fabric phases, route delay %0.3f ns",
             $time, OFFSET_FIRST, OFFSET_FIRST + OFFSET_STEP * (OFFSETS - 1), OFFSET_STEP, PHASES, ROUTE_DELAY);

    // Release the resets apart and read HALVE_PERIOD, so that the core
    // half's read data holds no ID before the first step
    repeat (8) @(posedge fab_clk);
    #(INPUT_LAG);
    fab_rst_n = 1'b1;
    repeat (4) @(posedge fab_clk);
    #(INPUT_LAG);
    core_rst_n = 1'b1;
    repeat (20) @(posedge fab_clk);
    #(INPUT_LAG);
    ahb_read(REG_HALVE_PERIOD, data, error, timeout);
    if (error || timeout || data !== HALVE_PERIOD_RESET) begin
      faults++;
      $display("[%0t] FAULT first read of HALVE_PERIOD: %s %h", $time, error ? "ERROR" : timeout ? "no response" : "OKAY", data);
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      id_outcomes = "";
      other_outcomes = "";
      phase_errors = 0;
      phase_okays = 0;
      for (int step = 0; step < OFFSETS; step++) begin
        offset = OFFSET_FIRST + OFFSET_STEP * step;

        // Assert both resets and move the fabric clock while they are held
        @(posedge fab_clk);
        #(INPUT_LAG);
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        fab_phase = PHASE_FIRST + PHASE_STEP * phase;
        repeat (8) @(posedge fab_clk);

        // Release the fabric reset after the next edge, the core reset offset from it
        watching = 1;
        settle_seen = 0;
        settle_fall = 0;
        request_rise = 0;
        fork
          begin
            #(2.5 + INPUT_LAG);
            fab_rst_n = 1'b1;
          end
          begin
            #(2.5 + INPUT_LAG + offset);
            core_rst_n = 1'b1;
          end
        join_none
        @(posedge fab_clk);
        #(INPUT_LAG);

        // Read ID with its address phase at the first edge after the release
        ahb_read(REG_ID, data, error, timeout);
        what = $sformatf("phase %0.3f ns, core release %0.4f ns, ID", fab_phase, offset);
        id_outcomes = {id_outcomes, judge(what, ID_VALUE, data, error, timeout, settle_seen)};
        if (error) begin
          id_errors++;
          phase_errors++;
        end else if (!timeout && data === ID_VALUE) begin
          id_okays++;
          phase_okays++;
          if (settle_seen) begin
            settle_okays++;
            if (settle_fall == 0)
              settle_overlaps++;
            else if (request_rise - settle_fall < closest)
              closest = request_rise - settle_fall;
          end
        end
        watching = 0;

        // Read HALVE_PERIOD next
        ahb_read(REG_HALVE_PERIOD, data, error, timeout);
        what = $sformatf("phase %0.3f ns, core release %0.4f ns, HALVE_PERIOD", fab_phase, offset);
        other_outcomes = {other_outcomes, judge(what, HALVE_PERIOD_RESET, data, error, timeout, 0)};
        if (error)
          other_errors++;
        else if (!timeout && data === HALVE_PERIOD_RESET)
          other_okays++;

        // Read HALVE_PERIOD once both halves have settled, which must end OKAY
        repeat (40) @(posedge fab_clk);
        #(INPUT_LAG);
        ahb_read(REG_HALVE_PERIOD, data, error, timeout);
        if (error || timeout || data !== HALVE_PERIOD_RESET) begin
          faults++;
          $display("[%0t] FAULT phase %0.3f ns, core release %0.4f ns: settled read of HALVE_PERIOD ended %s with %h",
                   $time, fab_phase, offset, error ? "ERROR" : timeout ? "without response" : "OKAY", data);
        end
        steps++;
      end

      // Report the phase
      $display("[%0t] phase %0.3f ns, ID:           %s", $time, fab_phase, id_outcomes);
      $display("[%0t] phase %0.3f ns, HALVE_PERIOD: %s", $time, fab_phase, other_outcomes);
      if (phase_errors == 0 || phase_okays == 0) begin
        faults++;
        $display("[%0t] FAULT phase %0.3f ns: the reads of ID did not end both with ERROR and with OKAY", $time, fab_phase);
      end
    end

    // Summary and verdict
    $display("[%0t] outcomes: e ERROR, o OKAY, s OKAY after the settle acknowledge came up without a request, x wrong data or no response; from %0.3f ns in %0.4f ns steps",
             $time, OFFSET_FIRST, OFFSET_STEP);
    if (settle_okays != 0)
      $display("[%0t] the settle acknowledge fell at the fabric half %0.3f ns or more before the first request rose, and was still up at it in %0d reads",
               $time, closest, settle_overlaps);
    if (settle_okays == 0) begin
      faults++;
      $display("[%0t] FAULT no read of ID ended OKAY after a settle acknowledge, so the race was not reached", $time);
    end
    $display("[%0t] regs release summary: %0d steps, ID %0d OKAY (%0d after a settle acknowledge) and %0d ERROR, HALVE_PERIOD %0d OKAY and %0d ERROR, %0d faults",
             $time, steps, id_okays, settle_okays, id_errors, other_okays, other_errors, faults);
    if (faults != 0) begin
      $error("register crossing failed at the release of both resets");
      $display("REGS FAIL");
    end else begin
      $display("REGS PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $error("watchdog: 2 ms of simulated time");
    $display("REGS FAIL");
    $finish;
  end

endmodule
