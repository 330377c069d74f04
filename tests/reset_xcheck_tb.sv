`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real HALF_PERIOD = 0.5;
  localparam int RESET_CORE_CYCLES = 8;
  localparam int FIRST_CHECKED_CYCLE = 2;
  localparam int CHECK_CYCLES = 400;
  localparam int CLEARING_SETS = 64;
  localparam int READY_MARGIN = 32;

  logic         clk;
  logic         ctl_clk;
  logic         rst_n;
  logic         ctl_rst_n;
  wire  [7:0]   scan_out;
  wire          xbar_req_ready;
  wire          xbar_rsp_valid;
  wire          mc_miss_valid;
  wire          mc_fill_ready;
  wire          axil_awready;
  wire          axil_wready;
  wire          axil_bvalid;
  wire          axil_arready;
  wire          axil_rvalid;

  // the control port keeps writing WIN3_BASE and reading STATUS, so that its readies show when it opens
  l2_slice dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .xbar_req_valid (1'b0),
    .xbar_req_ready (xbar_req_ready),
    .xbar_req_write (1'b0),
    .xbar_req_addr  (40'd0),
    .xbar_req_data  (256'd0),
    .xbar_req_mask  (32'd0),
    .xbar_req_id    (8'd0),
    .xbar_rsp_valid (xbar_rsp_valid),
    .xbar_rsp_ready (1'b1),
    .xbar_rsp_data  (),
    .xbar_rsp_id    (),
    .xbar_rsp_err   (),
    .mc_miss_valid  (mc_miss_valid),
    .mc_miss_ready  (1'b1),
    .mc_miss_kind   (),
    .mc_miss_addr   (),
    .mc_miss_way    (),
    .mc_miss_id     (),
    .mc_miss_data   (),
    .mc_miss_mask   (),
    .mc_miss_err    (),
    .mc_fill_valid  (1'b0),
    .mc_fill_ready  (mc_fill_ready),
    .mc_fill_set    (6'd0),
    .mc_fill_way    (3'd0),
    .mc_fill_sector (2'd0),
    .mc_fill_id     (8'd0),
    .mc_fill_data   (256'd0),
    .mc_fill_dirty  (1'b0),
    .mc_fill_err    (1'b0),
    .axil_awvalid   (1'b1),
    .axil_awready   (axil_awready),
    .axil_awaddr    (12'h040),
    .axil_wvalid    (1'b1),
    .axil_wready    (axil_wready),
    .axil_wdata     (32'd0),
    .axil_wstrb     (4'hf),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (1'b1),
    .axil_bresp     (),
    .axil_arvalid   (1'b1),
    .axil_arready   (axil_arready),
    .axil_araddr    (12'h000),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (1'b1),
    .axil_rdata     (),
    .axil_rresp     ()
  );

  localparam int READIES = 5;
  localparam int OUTPUTS = 17;
  localparam string NAMES [OUTPUTS] = '{
    "xbar_req_ready", "mc_fill_ready", "axil_awready", "axil_wready", "axil_arready",
    "xbar_rsp_valid", "mc_miss_valid", "axil_bvalid", "axil_rvalid",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"
  };
  wire [0:OUTPUTS-1] outputs = {xbar_req_ready, mc_fill_ready, axil_awready, axil_wready, axil_arready,
                                xbar_rsp_valid, mc_miss_valid, axil_bvalid, axil_rvalid, scan_out};

  int errors = 0;
  int first_ready [READIES] = '{default: -1};

  // ctl_clk is clk divided by two, set in the same step so that the rising edges coincide
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  task automatic check_known(input int cycle, input string edge_name);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (outputs[index] !== 1'b0 && outputs[index] !== 1'b1) begin
        if (errors < 20) begin
          $display("FAIL %s is %b after the %s edge of cycle %0d after release",
                   NAMES[index], outputs[index], edge_name, cycle);
        end
        errors++;
      end
    end
  endtask

  initial begin
    // both resets for their minimum length, then released together
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (RESET_CORE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #(HALF_PERIOD / 2);
      if (cycle >= FIRST_CHECKED_CYCLE) check_known(cycle, "rising");
      for (int index = 0; index < READIES; index++) begin
        if (first_ready[index] < 0 && outputs[index] === 1'b1) first_ready[index] = cycle;
      end
      @(negedge clk);
      #(HALF_PERIOD / 2);
      if (cycle >= FIRST_CHECKED_CYCLE) check_known(cycle, "falling");
    end

    // readies stay low through the clearing walk and rise soon after it
    for (int index = 0; index < READIES; index++) begin
      if (first_ready[index] < 0) begin
        $display("FAIL %s never rose in %0d cycles", NAMES[index], CHECK_CYCLES);
        errors++;
      end else if (first_ready[index] < CLEARING_SETS || first_ready[index] > CLEARING_SETS + READY_MARGIN) begin
        $display("FAIL %s rose in cycle %0d after release", NAMES[index], first_ready[index]);
        errors++;
      end else begin
        $display("%s rose in cycle %0d after release", NAMES[index], first_ready[index]);
      end
    end

    if (errors == 0) $display("RESET XCHECK PASS: %0d outputs known for %0d cycles", OUTPUTS, CHECK_CYCLES);
    else $error("RESET XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
