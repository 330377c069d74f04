`timescale 1ns / 1ps

module l2_slice_tb;
  import l2_tb_pkg::*;

  l2_slice_if bus ();
  logic [7:0] scan_out;

  // outputs reach the interface only when they change or at a clock edge, because the
  // simulator wakes every reader of an interface member on each write, and on the netlist it
  // rewrote them within one time step without end
  logic               dut_xbar_req_ready;
  logic               dut_xbar_rsp_valid;
  logic [255:0]       dut_xbar_rsp_data;
  logic [7:0]         dut_xbar_rsp_id;
  logic [1:0]         dut_xbar_rsp_err;
  logic               dut_mc_miss_valid;
  logic [1:0]         dut_mc_miss_kind;
  logic [39:5]        dut_mc_miss_addr;
  logic [2:0]         dut_mc_miss_way;
  logic [7:0]         dut_mc_miss_id;
  logic [255:0]       dut_mc_miss_data;
  logic [31:0]        dut_mc_miss_mask;
  logic               dut_mc_miss_err;
  logic               dut_mc_fill_ready;
  logic               dut_axil_awready;
  logic               dut_axil_wready;
  logic               dut_axil_bvalid;
  logic [1:0]         dut_axil_bresp;
  logic               dut_axil_arready;
  logic               dut_axil_rvalid;
  logic [31:0]        dut_axil_rdata;
  logic [1:0]         dut_axil_rresp;

  l2_slice dut (
    .clk            (bus.clk),
    .ctl_clk        (bus.ctl_clk),
    .rst_n          (bus.rst_n),
    .ctl_rst_n      (bus.ctl_rst_n),
    .scan_mode      (bus.scan_mode),
    .scan_en        (bus.scan_en),
    .scan_in        (bus.scan_in),
    .scan_out       (scan_out),
    .xbar_req_valid (bus.xbar_req_valid),
    .xbar_req_ready (dut_xbar_req_ready),
    .xbar_req_write (bus.xbar_req_write),
    .xbar_req_addr  (bus.xbar_req_addr),
    .xbar_req_data  (bus.xbar_req_data),
    .xbar_req_mask  (bus.xbar_req_mask),
    .xbar_req_id    (bus.xbar_req_id),
    .xbar_rsp_valid (dut_xbar_rsp_valid),
    .xbar_rsp_ready (bus.xbar_rsp_ready),
    .xbar_rsp_data  (dut_xbar_rsp_data),
    .xbar_rsp_id    (dut_xbar_rsp_id),
    .xbar_rsp_err   (dut_xbar_rsp_err),
    .mc_miss_valid  (dut_mc_miss_valid),
    .mc_miss_ready  (bus.mc_miss_ready),
    .mc_miss_kind   (dut_mc_miss_kind),
    .mc_miss_addr   (dut_mc_miss_addr),
    .mc_miss_way    (dut_mc_miss_way),
    .mc_miss_id     (dut_mc_miss_id),
    .mc_miss_data   (dut_mc_miss_data),
    .mc_miss_mask   (dut_mc_miss_mask),
    .mc_miss_err    (dut_mc_miss_err),
    .mc_fill_valid  (bus.mc_fill_valid),
    .mc_fill_ready  (dut_mc_fill_ready),
    .mc_fill_set    (bus.mc_fill_set),
    .mc_fill_way    (bus.mc_fill_way),
    .mc_fill_sector (bus.mc_fill_sector),
    .mc_fill_id     (bus.mc_fill_id),
    .mc_fill_data   (bus.mc_fill_data),
    .mc_fill_dirty  (bus.mc_fill_dirty),
    .mc_fill_err    (bus.mc_fill_err),
    .axil_awvalid   (bus.axil_awvalid),
    .axil_awready   (dut_axil_awready),
    .axil_awaddr    (bus.axil_awaddr),
    .axil_wvalid    (bus.axil_wvalid),
    .axil_wready    (dut_axil_wready),
    .axil_wdata     (bus.axil_wdata),
    .axil_wstrb     (bus.axil_wstrb),
    .axil_bvalid    (dut_axil_bvalid),
    .axil_bready    (bus.axil_bready),
    .axil_bresp     (dut_axil_bresp),
    .axil_arvalid   (bus.axil_arvalid),
    .axil_arready   (dut_axil_arready),
    .axil_araddr    (bus.axil_araddr),
    .axil_rvalid    (dut_axil_rvalid),
    .axil_rready    (bus.axil_rready),
    .axil_rdata     (dut_axil_rdata),
    .axil_rresp     (dut_axil_rresp)
  );

  always @(dut_xbar_req_ready or posedge bus.clk) bus.xbar_req_ready = dut_xbar_req_ready;
  always @(dut_xbar_rsp_valid or posedge bus.clk) bus.xbar_rsp_valid = dut_xbar_rsp_valid;
  always @(dut_xbar_rsp_data or posedge bus.clk) bus.xbar_rsp_data = dut_xbar_rsp_data;
  always @(dut_xbar_rsp_id or posedge bus.clk) bus.xbar_rsp_id = dut_xbar_rsp_id;
  always @(dut_xbar_rsp_err or posedge bus.clk) bus.xbar_rsp_err = dut_xbar_rsp_err;
  always @(dut_mc_miss_valid or posedge bus.clk) bus.mc_miss_valid = dut_mc_miss_valid;
  always @(dut_mc_miss_kind or posedge bus.clk) bus.mc_miss_kind = dut_mc_miss_kind;
  always @(dut_mc_miss_addr or posedge bus.clk) bus.mc_miss_addr = dut_mc_miss_addr;
  always @(dut_mc_miss_way or posedge bus.clk) bus.mc_miss_way = dut_mc_miss_way;
  always @(dut_mc_miss_id or posedge bus.clk) bus.mc_miss_id = dut_mc_miss_id;
  always @(dut_mc_miss_data or posedge bus.clk) bus.mc_miss_data = dut_mc_miss_data;
  always @(dut_mc_miss_mask or posedge bus.clk) bus.mc_miss_mask = dut_mc_miss_mask;
  always @(dut_mc_miss_err or posedge bus.clk) bus.mc_miss_err = dut_mc_miss_err;
  always @(dut_mc_fill_ready or posedge bus.clk) bus.mc_fill_ready = dut_mc_fill_ready;
  always @(dut_axil_awready or posedge bus.clk) bus.axil_awready = dut_axil_awready;
  always @(dut_axil_wready or posedge bus.clk) bus.axil_wready = dut_axil_wready;
  always @(dut_axil_bvalid or posedge bus.clk) bus.axil_bvalid = dut_axil_bvalid;
  always @(dut_axil_bresp or posedge bus.clk) bus.axil_bresp = dut_axil_bresp;
  always @(dut_axil_arready or posedge bus.clk) bus.axil_arready = dut_axil_arready;
  always @(dut_axil_rvalid or posedge bus.clk) bus.axil_rvalid = dut_axil_rvalid;
  always @(dut_axil_rdata or posedge bus.clk) bus.axil_rdata = dut_axil_rdata;
  always @(dut_axil_rresp or posedge bus.clk) bus.axil_rresp = dut_axil_rresp;
  always @(scan_out or posedge bus.clk) bus.scan_out = scan_out;

  l2_ref_model model;
  xbar_driver driver;
  xbar_monitor monitor;
  miss_controller mc;
  axil_master axil;
  l2_tests tests;

  string test_name;
  string revision;
  real period_ns;
  int seed;
  longint timeout_cycles;

  // reset watch
  bit checks_armed;
  int core_edges;
  int ctl_edges;

  // clocks and resets

  task automatic run_clocks();
    realtime high;
    realtime low;
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low);
      bus.cycle++;
      bus.ctl_clk = ~bus.ctl_clk;
      bus.clk = 1'b1;
      #(high);
      bus.clk = 1'b0;
    end
  endtask

  // every valid and ready output is low in reset and for two edges after it, and the core's
  // readies stay low through the clearing walk
  always @(posedge bus.clk) begin
    if (bus.cycle == 4) checks_armed = 1'b1;
    if (checks_armed && bus.scan_mode === 1'b0 && scan_out !== 8'b0) bench_error("scan_out is not low in function mode");

    if (bus.ctl_clk) begin
      if (bus.ctl_rst_n !== 1'b1 || ctl_edges < 2) begin
        if (checks_armed && (bus.axil_awready !== 1'b0 || bus.axil_wready !== 1'b0 || bus.axil_bvalid !== 1'b0 ||
            bus.axil_arready !== 1'b0 || bus.axil_rvalid !== 1'b0))
          bench_error("an AXI4-Lite valid or ready is high in the control reset or the two edges after it");
        ctl_edges = bus.ctl_rst_n !== 1'b1 ? 0 : ctl_edges + 1;
      end
      if ((bus.axil_awvalid === 1'b1 && bus.axil_awready === 1'b1) ||
          (bus.axil_wvalid === 1'b1 && bus.axil_wready === 1'b1) ||
          (bus.axil_arvalid === 1'b1 && bus.axil_arready === 1'b1)) begin
        if (bus.ctl_rst_n !== 1'b1 || bus.rst_n !== 1'b1 || (bus.core_clearing && core_edges < 66))
          bench_error("AXI4-Lite accepted a transfer while a domain was in reset or the clearing walk ran");
      end
    end

    if (bus.rst_n !== 1'b1) begin
      if (checks_armed && (bus.xbar_req_ready !== 1'b0 || bus.xbar_rsp_valid !== 1'b0 ||
          bus.mc_miss_valid !== 1'b0 || bus.mc_fill_ready !== 1'b0))
        bench_error("a crossbar or miss port valid or ready is high during the core reset");
      bus.core_clearing = 1'b1;
      core_edges = 0;
    end else if (bus.core_clearing) begin
      core_edges++;
      if (bus.xbar_rsp_valid !== 1'b0 || bus.mc_miss_valid !== 1'b0)
        bench_error("a response or miss entry left the slice during the clearing walk");
      if (bus.mc_fill_ready !== 1'b0 && core_edges <= 66)
        bench_error($sformatf("mc_fill_ready is high at edge %0d after the core reset", core_edges));
      if (bus.xbar_req_ready === 1'b1) begin
        if (core_edges <= 66)
          bench_error($sformatf("xbar_req_ready rose at edge %0d after the core reset, inside the clearing walk", core_edges));
        bus.first_ready_cycle = bus.cycle;
        bus.core_clearing = 1'b0;
      end else if (core_edges > 72) begin
        bench_error($sformatf("xbar_req_ready is still low %0d edges after the core reset", core_edges));
        bus.core_clearing = 1'b0;
      end
    end
  end

  // run control

  task automatic end_run();
    $display("responses %0d reads %0d writes %0d misses %0d evicts %0d fills %0d",
             model.responses, model.reads, model.writes, model.misses_checked, model.evicts_checked, model.fills_seen);
    $display("predicted hits %0d misses %0d replays %0d, core resets %0d, control resets %0d",
             model.hits_predicted, model.misses_predicted, model.replays_predicted, tests.core_resets, tests.ctl_resets);
    if (bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", bench_errors);
    $finish;
  endtask

  task automatic watchdog();
    forever begin
      @(negedge bus.clk);
      if (bus.cycle > timeout_cycles) begin
        bench_error($sformatf("watchdog: the run passed %0d cycles", timeout_cycles));
        end_run();
      end
      if (bench_errors >= error_limit) end_run();
    end
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) timeout_cycles = 400000;
    if (!$value$plusargs("revision=%s", revision)) revision = "A";
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");

    bus.clk = 1'b0;
    bus.ctl_clk = 1'b0;
    bus.cycle = 0;
    bus.rst_n = 1'b0;
    bus.ctl_rst_n = 1'b0;
    bus.scan_mode = 1'b0;
    bus.scan_en = 1'b0;
    bus.scan_in = 8'b0;
    bus.core_clearing = 1'b1;
    bus.xbar_req_valid = 1'b0;
    bus.xbar_req_write = 1'b0;
    bus.xbar_req_addr = '0;
    bus.xbar_req_data = '0;
    bus.xbar_req_mask = '0;
    bus.xbar_req_id = '0;
    bus.xbar_rsp_ready = 1'b0;
    bus.mc_miss_ready = 1'b0;
    bus.mc_fill_valid = 1'b0;
    bus.mc_fill_set = '0;
    bus.mc_fill_way = '0;
    bus.mc_fill_sector = '0;
    bus.mc_fill_id = '0;
    bus.mc_fill_data = '0;
    bus.mc_fill_dirty = 1'b0;
    bus.mc_fill_err = 1'b0;
    bus.axil_awvalid = 1'b0;
    bus.axil_awaddr = '0;
    bus.axil_wvalid = 1'b0;
    bus.axil_wdata = '0;
    bus.axil_wstrb = '0;
    bus.axil_bready = 1'b0;
    bus.axil_arvalid = 1'b0;
    bus.axil_araddr = '0;
    bus.axil_rready = 1'b0;

    model = new(revision);
    driver = new(bus, model);
    monitor = new(bus, model);
    mc = new(bus, model);
    axil = new(bus);
    tests = new(bus, model, driver, monitor, mc, axil, period_ns);

    fork
      run_clocks();
      driver.run();
      monitor.run();
      mc.run();
      axil.run();
      watchdog();
    join_none

    // both resets from time zero, the control domain released first
    #(20.3 * period_ns);
    bus.ctl_rst_n = 1'b1;
    #(2.0 * period_ns);
    bus.rst_n = 1'b1;
    tests.wait_core_ready();
    tests.wait_ctl_ready();
    model.exact_mode = 1'b1;

    $display("test %s, seed %0d, clk period %0.3f ns, revision %s", test_name, seed, period_ns, revision);
    tests.run(test_name);
    tests.wait_quiet();
    end_run();
  end

endmodule
