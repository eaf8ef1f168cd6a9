// Cluster reset in four states
`timescale 1ns/1ps
module embc_fourstate_tb;

  // Clocks and resets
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
  logic ahb_hready;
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

  // Control outputs of each domain
  wire [16:0] core_controls = {lkp_ready, sum_valid, sum_slot, sum_last, sum_error, axi_arvalid, axi_arid,
                               axi_rready};
  wire [12:0] axi_constants = {axi_arlen, axi_arsize, axi_arburst};
  wire [2:0] fab_controls = {ahb_hreadyout, ahb_hresp, irq};

  // Clocks, with a seed-dependent phase between them
  int seed;
  real fab_phase;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    fab_phase = 0.2 + 0.1 * (seed % 8);
    core_clk = 1'b0;
    fab_clk = 1'b0;
    fork
      forever #0.625 core_clk = ~core_clk;
      begin
        #(fab_phase);
        forever #1.25 fab_clk = ~fab_clk;
      end
    join_none
  end

  // Count the edges each reset has been held
  int core_reset_edges;
  int fab_reset_edges;
  bit core_acted;
  bit fab_acted;
  int core_unknown;
  int fab_unknown;
  int core_checks;
  int fab_checks;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 4)
        core_acted = 1;
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_reset_edges++;
      if (fab_reset_edges >= 4)
        fab_acted = 1;
    end else begin
      fab_reset_edges = 0;
    end
  end

  // Check between the edges, once each reset has acted
  always @(negedge core_clk) begin
    if (core_acted) begin
      core_checks++;
      if ($isunknown({core_controls, axi_constants})) begin
        core_unknown++;
        if (core_unknown <= 10)
          $display("[%0t] unknown core control output: lkp_ready %b sum_valid %b sum_slot %b sum_last %b sum_error %b axi_arvalid %b axi_arid %b axi_rready %b axi_arlen %b axi_arsize %b axi_arburst %b",
                   $time, lkp_ready, sum_valid, sum_slot, sum_last, sum_error, axi_arvalid, axi_arid, axi_rready,
                   axi_arlen, axi_arsize, axi_arburst);
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fab_acted) begin
      fab_checks++;
      if ($isunknown(fab_controls)) begin
        fab_unknown++;
        if (fab_unknown <= 10)
          $display("[%0t] unknown fabric control output: ahb_hreadyout %b ahb_hresp %b irq %b", $time,
                   ahb_hreadyout, ahb_hresp, irq);
      end
    end
  end

  // One AHB read, with HREADY as a bus drives it
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    int waited;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waited = 0;
    value = 32'hx;
    error = 1'b1;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout === 1'b1) begin
        value = ahb_hrdata;
        error = ahb_hresp !== 1'b0;
        break;
      end
      waited++;
      if (waited > 200) begin
        $display("[%0t] AHB read of %h held HREADYOUT low for 200 cycles", $time, address);
        break;
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    int waited;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    waited = 0;
    error = 1'b1;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout === 1'b1) begin
        error = ahb_hresp !== 1'b0;
        break;
      end
      waited++;
      if (waited > 200) begin
        $display("[%0t] AHB write of %h held HREADYOUT low for 200 cycles", $time, address);
        break;
      end
    end
  endtask

  // Read the ID until the core side answers
  int setup_faults;

  task automatic wait_core_registers();
    logic [31:0] value;
    bit error;
    int tries;
    tries = 0;
    do begin
      ahb_read(12'h000, value, error);
      tries++;
    end while (error && tries < 50);
    if (error || value !== 32'h454D_4243) begin
      $display("[%0t] ID register reads %h (error %0d) after %0d tries", $time, value, error, tries);
      setup_faults++;
    end
  endtask

  // Enable lookups so that the ready path is live
  task automatic program_cluster();
    logic [31:0] value;
    bit error;
    int tries;
    wait_core_registers();
    ahb_write(12'h010, 32'h0001_0000, error);
    setup_faults += error;
    tries = 0;
    do begin
      ahb_read(12'h008, value, error);
      tries++;
    end while (!error && value[0] !== 1'b1 && tries < 100);
    if (error || value[0] !== 1'b1) begin
      $display("[%0t] STATUS.READY not seen after %0d reads", $time, tries);
      setup_faults++;
    end
    ahb_write(12'h004, 32'h1, error);
    setup_faults += error;
  endtask

  initial begin
    core_acted = 0;
    fab_acted = 0;
    core_reset_edges = 0;
    fab_reset_edges = 0;
    core_unknown = 0;
    fab_unknown = 0;
    core_checks = 0;
    fab_checks = 0;
    setup_faults = 0;

    // Hold inputs idle, with data buses unknown while their valid is low
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 96'h0;
    lkp_valid = 1'b0;
    lkp_data = 48'hx;
    sum_ready = 1'b1;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = 5'hx;
    axi_rdata = 128'hx;
    axi_rresp = 2'bx;
    axi_rlast = 1'bx;
    inv_valid = 1'b0;
    inv_key = 40'hx;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'hx;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'bx;
    ahb_hwdata = 32'hx;
    ahb_hready = 1'b1;
    $display("[%0t] four-state reset run, seed %0d", $time, seed);

    // Both resets from power-up, each clock running while its reset is held
    repeat (8) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.4;
    core_rst_n = 1'b1;
    $display("[%0t] both resets released", $time);
    program_cluster();
    repeat (400) @(posedge core_clk);
    $display("[%0t] %0d core and %0d fabric checks so far", $time, core_checks, fab_checks);

    // Core reset alone
    #0.3;
    core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #0.4;
    core_rst_n = 1'b1;
    $display("[%0t] core reset alone done", $time);
    program_cluster();
    repeat (200) @(posedge core_clk);

    // Fabric reset alone
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (6) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    $display("[%0t] fabric reset alone done", $time);
    wait_core_registers();
    repeat (200) @(posedge core_clk);

    // Verdict
    $display("[%0t] %0d core checks with %0d unknown, %0d fabric checks with %0d unknown, %0d setup faults", $time,
             core_checks, core_unknown, fab_checks, fab_unknown, setup_faults);
    if (core_unknown != 0 || fab_unknown != 0 || setup_faults != 0 || core_checks == 0 || fab_checks == 0) begin
      $display("FOURSTATE FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("FOURSTATE FAIL");
    $error("watchdog: 20 us of simulated time");
    $finish;
  end

endmodule
