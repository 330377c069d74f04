`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;
  localparam int MATCH_WINDOW = 64;

  logic         clk;
  logic         ctl_clk;
  logic         rst_n;
  logic         ctl_rst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  // every functional input held at 0
  l2_slice dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .xbar_req_valid (1'b0),
    .xbar_req_ready (),
    .xbar_req_write (1'b0),
    .xbar_req_addr  ('0),
    .xbar_req_data  ('0),
    .xbar_req_mask  ('0),
    .xbar_req_id    ('0),
    .xbar_rsp_valid (),
    .xbar_rsp_ready (1'b0),
    .xbar_rsp_data  (),
    .xbar_rsp_id    (),
    .xbar_rsp_err   (),
    .mc_miss_valid  (),
    .mc_miss_ready  (1'b0),
    .mc_miss_kind   (),
    .mc_miss_addr   (),
    .mc_miss_way    (),
    .mc_miss_id     (),
    .mc_miss_data   (),
    .mc_miss_mask   (),
    .mc_miss_err    (),
    .mc_fill_valid  (1'b0),
    .mc_fill_ready  (),
    .mc_fill_set    ('0),
    .mc_fill_way    ('0),
    .mc_fill_sector ('0),
    .mc_fill_id     ('0),
    .mc_fill_data   ('0),
    .mc_fill_dirty  (1'b0),
    .mc_fill_err    (1'b0),
    .axil_awvalid   (1'b0),
    .axil_awready   (),
    .axil_awaddr    ('0),
    .axil_wvalid    (1'b0),
    .axil_wready    (),
    .axil_wdata     ('0),
    .axil_wstrb     ('0),
    .axil_bvalid    (),
    .axil_bready    (1'b0),
    .axil_bresp     (),
    .axil_arvalid   (1'b0),
    .axil_arready   (),
    .axil_araddr    ('0),
    .axil_rvalid    (),
    .axil_rready    (1'b0),
    .axil_rdata     (),
    .axil_rresp     ()
  );

  int unsigned scan_flops;
  int unsigned cycles;
  int unsigned errors;
  logic [CHAINS-1:0] shifted_in [];
  logic [CHAINS-1:0] shifted_out [];

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // scan_in set and scan_out sampled ahead of the common rising edge of both clocks
  task automatic shift_cycle(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] sampled);
    clk = 1'b0;
    ctl_clk = 1'b0;
    scan_in = data;
    #(HALF_PERIOD - 1.0);
    sampled = scan_out;
    #1.0;
    clk = 1'b1;
    ctl_clk = 1'b1;
    #HALF_PERIOD;
  endtask

  task automatic check_gated(input string when);
    logic [CHAINS-1:0] sampled;
    for (int cycle = 0; cycle < 16; cycle++) begin
      shift_cycle(cycle[0] ? 8'ha5 : 8'h5a, sampled);
      if (sampled !== '0) begin
        $display("FAIL scan_out is %b with scan_mode low (%s)", sampled, when);
        errors++;
        return;
      end
    end
  endtask

  // the shortest delay at which scan_out repeats scan_in, true or inverted, up to the end of the run
  function automatic int find_length(int chain, output logic inverted);
    for (int delay = 0; delay + MATCH_WINDOW <= cycles; delay++) begin
      bit matched;
      if ($isunknown(shifted_out[delay][chain])) continue;
      inverted = shifted_out[delay][chain] ^ shifted_in[0][chain];
      matched = 1;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ inverted)) begin
          matched = 0;
          break;
        end
      end
      if (matched) return delay;
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int unsigned total;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops == 0) begin
      $fatal(1, "FAIL no scan flops counted in the netlist");
    end

    // room for chains up to twice the balanced length
    if (!$value$plusargs("shift_cycles=%d", cycles)) cycles = scan_flops / 4 + 4 * MATCH_WINDOW;
    shifted_in = new[cycles];
    shifted_out = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
    errors = 0;

    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    check_gated("function mode, before shift");

    // shift a random stream into every chain
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_random(state[chain]);
        shifted_in[cycle][chain] = state[chain][0];
      end
      shift_cycle(shifted_in[cycle], shifted_out[cycle]);
    end

    // every scan flop drives QN only, so a chain of odd length inverts
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic inverted;
      int length;
      length = find_length(chain, inverted);
      if (length < 0) begin
        int unknown;
        unknown = 0;
        for (int cycle = 0; cycle < cycles; cycle++) unknown += $isunknown(shifted_out[cycle][chain]);
        $display("FAIL chain %0d: the pattern never reaches scan_out in %0d cycles (%0d unknown samples)",
                 chain, cycles, unknown);
        errors++;
      end else if (length == 0) begin
        $display("FAIL chain %0d: scan_in reaches scan_out through no flop", chain);
        errors++;
      end else if (inverted != length[0]) begin
        $display("FAIL chain %0d: %0d flops with %s output", chain, length, inverted ? "inverted" : "true");
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %s output", chain, length, inverted ? "inverted" : "true");
        total += length;
      end
    end
    if (errors == 0 && total != scan_flops) begin
      $display("FAIL the chains hold %0d of the netlist's %0d scan flops", total, scan_flops);
      errors++;
    end

    scan_mode = 1'b0;
    check_gated("scan_en high");
    scan_en = 1'b0;
    check_gated("function mode, after shift");

    if (errors == 0) $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles", CHAINS, total, cycles);
    else $error("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
