class l2_tests;

  virtual l2_slice_if vif;
  l2_ref_model model;
  xbar_driver driver;
  xbar_monitor monitor;
  miss_controller mc;
  axil_master axil;
  real period_ns;
  int core_resets;
  int ctl_resets;

  function new(virtual l2_slice_if vif, l2_ref_model model, xbar_driver driver, xbar_monitor monitor,
               miss_controller mc, axil_master axil, real period_ns);
    this.vif = vif;
    this.model = model;
    this.driver = driver;
    this.monitor = monitor;
    this.mc = mc;
    this.axil = axil;
    this.period_ns = period_ns;
  endfunction

  task core_reset_assert();
    vif.rst_n = 1'b0;
    core_resets++;
    model.core_reset();
    #0.001;
    if (vif.xbar_req_ready !== 1'b0 || vif.xbar_rsp_valid !== 1'b0 || vif.mc_miss_valid !== 1'b0 ||
        vif.mc_fill_ready !== 1'b0)
      bench_error("a crossbar or miss port valid or ready stayed high as the core reset asserted");
  endtask

  task ctl_reset_assert();
    vif.ctl_rst_n = 1'b0;
    ctl_resets++;
    model.ctl_reset();
    #0.001;
    if (vif.axil_awready !== 1'b0 || vif.axil_wready !== 1'b0 || vif.axil_bvalid !== 1'b0 ||
        vif.axil_arready !== 1'b0 || vif.axil_rvalid !== 1'b0)
      bench_error("an AXI4-Lite valid or ready stayed high as the control reset asserted");
  endtask

  // phase is the fraction of a clk period after a rising edge at which the reset asserts
  task pulse_core(real phase, int ctl_cycles = 4);
    @(posedge vif.clk);
    #(phase * period_ns);
    core_reset_assert();
    #(ctl_cycles * 2.0 * period_ns);
    vif.rst_n = 1'b1;
  endtask

  task pulse_ctl(real phase, int ctl_cycles = 4);
    @(posedge vif.clk);
    #(phase * period_ns);
    ctl_reset_assert();
    #(ctl_cycles * 2.0 * period_ns);
    vif.ctl_rst_n = 1'b1;
  endtask

  task pulse_both(real phase, bit core_first, int gap_clk);
    @(posedge vif.clk);
    #(phase * period_ns);
    core_reset_assert();
    ctl_reset_assert();
    #(8.0 * period_ns);
    if (core_first) vif.rst_n = 1'b1;
    else vif.ctl_rst_n = 1'b1;
    #(gap_clk * period_ns);
    vif.rst_n = 1'b1;
    vif.ctl_rst_n = 1'b1;
  endtask

  task wait_core_ready();
    int waited;
    waited = 0;
    @(negedge vif.clk);
    while ((vif.rst_n !== 1'b1 || vif.core_clearing) && waited < 400) begin
      @(negedge vif.clk);
      waited++;
    end
    if (vif.core_clearing) bench_error("the slice never left the core reset");
  endtask

  task wait_ctl_ready();
    while (vif.ctl_rst_n !== 1'b1) @(posedge vif.ctl_clk);
    repeat (3) @(posedge vif.ctl_clk);
  endtask

  task clocks(int count);
    repeat (count) @(posedge vif.clk);
  endtask

  // requests

  function void read(bit [39:0] addr);
    driver.push(1'b0, addr, 256'b0, 32'b0);
  endfunction

  function void write(bit [39:0] addr, bit [255:0] data, bit [31:0] mask);
    driver.push(1'b1, addr, data, mask);
  endfunction

  function void write_full(bit [39:0] addr);
    driver.push(1'b1, addr, random_sector(), '1);
  endfunction

  function bit [31:0] random_mask();
    case ($urandom_range(6))
      0: return 32'h0000_0000;
      1: return 32'h1 << $urandom_range(31);
      2: return 32'hFF << (8 * $urandom_range(3));
      3: return ~(32'h1 << $urandom_range(31));
      4: return 32'hFFFF << (16 * $urandom_range(1));
      default: return $urandom;
    endcase
  endfunction

  function void random_op(bit [39:0] addr, int read_percent, int full_percent);
    int pick;
    pick = $urandom_range(99);
    if (pick < read_percent) read(addr);
    else if (pick < read_percent + full_percent) write_full(addr);
    else write(addr, random_sector(), random_mask());
  endfunction

  function void line_sectors(bit [26:0] tag, bit [5:0] set, ref bit [39:0] list [$]);
    for (int s = 0; s < 4; s++) list.push_back(sector_address(tag, set, 2'(s)));
  endfunction

  // hits are accepted one a cycle with the response side ready, whatever waits in replay, unless
  // more cycles are allowed; an extra request can go in the middle of the stream
  task expect_hit_rate(bit [39:0] sectors [$], int count, string where, int cycles = 0,
                       bit [39:0] middle = 40'b0);
    longint start;
    longint first_cycle;
    longint first_answer;
    longint answered;
    int answers;
    first_cycle = -1;
    first_answer = -1;
    start = driver.accepted;
    answered = monitor.responses;
    answers = count - (middle != 40'b0);
    for (int k = 0; k < count; k++) begin
      if (middle != 40'b0 && k == count / 2) read(middle);
      else read(sectors[k % sectors.size()]);
    end
    for (int waited = 0; waited < 8 * count && monitor.responses < answered + answers; waited++) begin
      @(negedge vif.clk);
      if (first_cycle < 0 && driver.accepted > start) first_cycle = driver.last_accept_cycle;
      if (first_answer < 0 && monitor.responses > answered) first_answer = monitor.last_response_cycle;
    end
    if (cycles == 0) cycles = count;
    trace($sformatf("%s: %0d requests in %0d cycles", where, driver.accepted - start, driver.last_accept_cycle - first_cycle + 1));
    if (driver.accepted < start + count || driver.last_accept_cycle - first_cycle > cycles - 1)
      bench_error($sformatf("%s: %0d hits took %0d cycles", where, count, driver.last_accept_cycle - first_cycle + 1));

    // the hits issue back to back, so their answers leave back to back
    if (monitor.responses < answered + answers)
      bench_error($sformatf("%s: the hits were not answered", where));
    else if (cycles == count && monitor.last_response_cycle - first_answer != count - 1)
      bench_error($sformatf("%s: the hits were answered over %0d cycles", where,
                            monitor.last_response_cycle - first_answer + 1));
  endtask

  task wait_responses(int limit = 5000);
    int waited;
    for (waited = 0; waited < limit; waited++) begin
      @(negedge vif.clk);
      if (driver.idle() && model.outstanding.size() == 0) return;
    end
    bench_error("responses did not arrive");
  endtask

  task wait_quiet(int limit = 20000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 8) begin
      @(negedge vif.clk);
      waited++;
      if (driver.idle() && model.outstanding.size() == 0 && !mc.busy() && vif.mc_miss_valid !== 1'b1 &&
          vif.xbar_rsp_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        bench_error($sformatf("traffic did not drain: %0d queued, %0d outstanding, %0d fills, %0d replays",
                              driver.pending.size(), model.outstanding.size(), mc.fills.size(), model.replays.size()));
        return;
      end
    end
    model.check_drained();
  endtask

  // with fills held, lets every request reach the miss port or the replay buffer, then returns the fills
  task settle(int limit = 5000);
    int steady;
    int waited;
    steady = 0;
    waited = 0;
    while (steady < 12 && waited < limit) begin
      @(negedge vif.clk);
      waited++;
      if (driver.idle() && model.expected_misses.size() == 0) steady++;
      else steady = 0;
    end
    if (waited >= limit) bench_error($sformatf("%0d predicted miss entries were never sent", model.expected_misses.size()));
    if (model.replays.size() > 0) mc.fill_gap = 8;
    mc.hold_fills = 1'b0;
    mc.release_all();
    wait_quiet();
    mc.fill_gap = 0;
  endtask

  task wait_misses_sent(int limit = 2000);
    int waited;
    for (waited = 0; waited < limit; waited++) begin
      @(negedge vif.clk);
      if (driver.idle() && model.expected_misses.size() == 0) return;
    end
    bench_error($sformatf("%0d predicted miss entries were never sent", model.expected_misses.size()));
  endtask

  // control registers

  task reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit done;
    axil.write(addr, data, strb, done);
    if (!done) bench_error($sformatf("register write to %h was not answered", addr));
    else model.write_register(addr, data, strb, vif.cycle);
    clocks(4);
  endtask

  task reg_read(bit [11:0] addr, output bit [31:0] data);
    bit done;
    axil.read(addr, data, done);
    if (!done) bench_error($sformatf("register read of %h was not answered", addr));
  endtask

  task reg_expect(bit [11:0] addr, bit [31:0] expected, string where);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected) bench_error($sformatf("%s: register %h reads %h, expected %h", where, addr, data, expected));
  endtask

  task set_window(int window, bit [27:0] base, bit [27:0] size, bit [7:0] ratio, bit enable);
    reg_write(REG_WIN_BASE + 12'(16 * window), {4'b0, base});
    reg_write(REG_WIN_SIZE + 12'(16 * window), {4'b0, size});
    reg_write(REG_WIN_CTRL + 12'(16 * window), {enable, 23'b0, ratio});
  endtask

  task wait_walk_done(int limit = 100);
    bit [31:0] status;
    int polls;
    for (polls = 0; polls < limit; polls++) begin
      reg_read(REG_STATUS, status);
      if (!status[16]) begin
        model.walk_ended();
        return;
      end
    end
    bench_error("the demotion walk did not end");
  endtask

  task check_count(string where);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    trace($sformatf("%s: count %0d, expected %0d", where, status[9:0], model.count));
    if (status[9:0] != 10'(model.count))
      bench_error($sformatf("%s: STATUS count %0d, expected %0d", where, status[9:0], model.count));
    if (status[15:10] != 0 || status[31:18] != 0)
      bench_error($sformatf("%s: STATUS reads %h", where, status));
    if (model.overlap_known && status[17] != model.overlap)
      bench_error($sformatf("%s: STATUS walk overlap %b, expected %b", where, status[17], model.overlap));
  endtask

  task expect_walk_busy(string where);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[16]) bench_error($sformatf("%s: STATUS walk busy is low", where));
  endtask

  task arm_injection(int word, int first, int second = -1);
    bit [31:0] value;
    value = 32'h8000_0000;
    value[17:16] = 2'(word);
    value[7] = 1'b1;
    value[6:0] = 7'(first);
    if (second >= 0) begin
      value[15] = 1'b1;
      value[14:8] = 7'(second);
    end
    reg_write(REG_ECC_INJECT, value);
  endtask

  // scan

  bit scan_chains;

  // scan_mode and scan_en high with both resets held: a netlist with scan chains shifts the
  // pattern on scan_in through them to scan_out, where RTL and the synthesized netlist keep it
  // low; the resets keep every valid and ready output low while the flops shift
  task probe_scan_chains(int cycles = 1800);
    int shifted;
    @(posedge vif.clk);
    #(0.4 * period_ns);
    core_reset_assert();
    ctl_reset_assert();
    vif.scan_mode = 1'b1;
    vif.scan_en = 1'b1;
    for (shifted = 0; shifted < cycles && !scan_chains; shifted++) begin
      @(negedge vif.clk);
      vif.scan_in = shifted[0] ? 8'h5A : 8'hA5;
      if (vif.scan_out !== 8'b0) scan_chains = 1'b1;
    end
    vif.scan_en = 1'b0;
    vif.scan_mode = 1'b0;
    vif.scan_in = 8'b0;
    #(8.0 * period_ns);
    vif.ctl_rst_n = 1'b1;
    #(2.0 * period_ns);
    vif.rst_n = 1'b1;
    wait_core_ready();
    wait_ctl_ready();
    if (scan_chains) $display("scan_out moved after %0d shift cycles: scan chains, so the scan_en cases are skipped", shifted);
    else $display("scan_out stayed low for %0d shift cycles: no scan chains", shifted);
  endtask

  // scan_en high at the rising edge numbered at_edge, and low at the edges on either side
  task scan_pulse(longint at_edge);
    while (vif.cycle < at_edge - 1) @(negedge vif.clk);
    if (vif.cycle != at_edge - 1) bench_error($sformatf("scan_en pulse for edge %0d started late", at_edge));
    vif.scan_en = 1'b1;
    @(negedge vif.clk);
    vif.scan_en = 1'b0;
  endtask

  // a full-sector write hit alone in the pipeline, with scan_en high at the edge offset after its
  // acceptance (2 is its T edge, 3 its D edge); the answer at the sixth edge shows that it issued
  // at the first
  task scan_write(bit [39:0] addr, int offset);
    longint start;
    longint accept;
    start = driver.accepted;
    write_full(addr);
    while (driver.accepted == start) @(negedge vif.clk);
    accept = driver.last_accept_cycle;
    scan_pulse(accept + offset);
    wait_responses();
    if (monitor.last_response_cycle - accept != 6)
      bench_error($sformatf("the write with scan_en at edge %0d was answered at edge %0d, not 6", offset,
                            monitor.last_response_cycle - accept));
  endtask


  // lines for directed cases

  bit used_lines [bit [32:0]];
  int line_counter;
  bit stop_streams;
  bit stop_axil;

  // a line never used before, outside every window
  function bit [39:0] fresh_line(bit [5:0] set);
    bit [39:0] addr;
    for (int tries = 0; tries < 100000; tries++) begin
      line_counter++;
      addr = sector_address(27'(24'hABC000 + line_counter), set, 2'd0);
      if (!model.classify(addr) && !used_lines.exists(addr[39:7]) && model.find_way(addr) < 0) begin
        used_lines[addr[39:7]] = 1'b1;
        return addr;
      end
    end
    bench_error("no fresh line left");
    return 40'b0;
  endfunction

  // an unused line of the set in the pages of window i that qualifies or not
  function bit [39:0] window_line(int window, bit [5:0] set, bit qualify);
    bit [27:0] page;
    bit [39:0] addr;
    for (int k = 0; k < 4096 && 28'(k) < model.window_size[window]; k++) begin
      page = model.window_base[window] + 28'(k);
      addr = {page, set[4:0], 7'b0};
      if (page[0] == set[5] && model.classify(addr) == qualify && !used_lines.exists(addr[39:7]) &&
          model.find_way(addr) < 0) begin
        used_lines[addr[39:7]] = 1'b1;
        return addr;
      end
    end
    bench_error($sformatf("no line of set %0d in window %0d", set, window));
    return 40'b0;
  endfunction

  function bit [39:0] sector_of(bit [39:0] line, int sector);
    return {line[39:7], 2'(sector), 5'b0};
  endfunction

  // paced random traffic that stops at the next core reset
  task random_stream(bit [39:0] pool [$], int count, int read_percent = 40, int full_percent = 30);
    int resets_at_start;
    resets_at_start = core_resets;
    for (int k = 0; k < count && !stop_streams && core_resets == resets_at_start; k++) begin
      random_op(pool[$urandom_range(pool.size() - 1)], read_percent, full_percent);
      @(negedge vif.clk);
      while (driver.pending.size() > 4 && core_resets == resets_at_start && !stop_streams) @(negedge vif.clk);
    end
  endtask

  // register traffic that the resets may cut short
  task axil_stream();
    bit [31:0] data;
    bit done;
    int resets_at_start;
    while (!stop_axil) begin
      resets_at_start = ctl_resets;
      case ($urandom_range(2))
        0: begin
          axil.read(REG_CAP, data, done);
          if (done && ctl_resets == resets_at_start && data != {22'b0, model.cap})
            bench_error($sformatf("CAP reads %h during traffic", data));
        end
        1: axil.write(REG_WIN_BASE + 12'h030, $urandom, 4'hF, done);
        default: begin
          axil.read(12'h01C, data, done);
          if (done && data != 32'b0) bench_error($sformatf("unmapped address reads %h", data));
        end
      endcase
      repeat ($urandom_range(3)) @(posedge vif.ctl_clk);
    end
  endtask

  function void random_pool(bit [5:0] sets [$], int lines_per_set, ref bit [39:0] pool [$]);
    foreach (sets[k]) begin
      for (int line = 0; line < lines_per_set; line++) line_sectors(27'(24'h5A0000 + 64 * line + k), sets[k], pool);
    end
  endfunction

  // sustained read and full-sector write hits with the response always ready

  task test_workload();
    bit [39:0] sectors [$];
    bit [39:0] addr;
    longint start_accepted;
    longint accepted;
    int start_misses;
    int window;
    real rate;

    window = 3000;
    mc.delay_max = 8;
    for (int set = 0; set < SETS; set++) begin
      for (int line = 0; line < 4; line++) line_sectors(27'(977 * line + set + 1), 6'(set), sectors);
    end
    foreach (sectors[i]) begin
      if ($urandom_range(1)) write_full(sectors[i]);
      else read(sectors[i]);
    end
    wait_quiet(100000);

    for (int i = 0; i < window + 800; i++) begin
      addr = sectors[$urandom_range(sectors.size() - 1)];
      if ($urandom_range(1)) read(addr);
      else write_full(addr);
    end
    start_accepted = driver.accepted + 400;
    while (driver.accepted < start_accepted) @(negedge vif.clk);
    start_accepted = driver.accepted;
    start_misses = mc.misses;
    repeat (window) @(negedge vif.clk);
    accepted = driver.accepted - start_accepted;
    rate = 32.0 * accepted / (window * period_ns);
    $display("FIGURE hit_gbps %0.3f", rate);
    if (accepted != window)
      bench_error($sformatf("%0d hits accepted in %0d cycles, not one a cycle", accepted, window));
    if (mc.misses != start_misses) bench_error("a request missed during the hit window");
    wait_quiet();
  endtask

  // uncontended read hits, alone and in streams

  task test_latency();
    bit [39:0] sectors [$];
    bit [39:0] base;
    for (int set = 0; set < 16; set++) begin
      line_sectors(27'(50 + set), 6'(4 * set), sectors);
      line_sectors(27'(90 + set), 6'(4 * set), sectors);
    end
    foreach (sectors[i]) begin
      if ($urandom_range(1)) write_full(sectors[i]);
      else read(sectors[i]);
    end
    wait_quiet();

    monitor.clear_latency();
    repeat (100) begin
      read(sectors[$urandom_range(sectors.size() - 1)]);
      wait_responses();
      clocks($urandom_range(3));
    end
    for (int stream = 0; stream < 24; stream++) begin
      base = sectors[$urandom_range(sectors.size() - 1)];
      for (int k = 0; k < 8; k++) begin
        case (stream % 3)
          0: read(sector_address(27'(($urandom_range(1) ? 50 : 90) + base[12:7] / 4), base[12:7], 2'($urandom)));
          1: read(base);
          default: read(sectors[$urandom_range(sectors.size() - 1)]);
        endcase
      end
      wait_responses();
    end
    $display("FIGURE read_hit_cycles %0d", monitor.max_read_hit_latency);
    if (monitor.read_hits != 100 + 24 * 8)
      bench_error($sformatf("%0d of %0d reads were hits", monitor.read_hits, 100 + 24 * 8));
    if (monitor.min_read_hit_latency != 6 || monitor.max_read_hit_latency != 6)
      bench_error($sformatf("read hits answered after %0d to %0d cycles, not at the sixth edge",
                            monitor.min_read_hit_latency, monitor.max_read_hit_latency));
  endtask

  // same-set and same-sector streams of hits

  task test_same_set();
    bit [39:0] set_a [$];
    bit [39:0] both [$];
    bit [39:0] target;
    for (int line = 0; line < 8; line++) begin
      line_sectors(27'(100 + line), 6'd10, set_a);
      line_sectors(27'(200 + line), 6'd11, both);
    end
    both = {set_a, both};
    foreach (both[i]) random_op(both[i], 40, 30);
    wait_quiet();
    monitor.ready_percent = 70;

    repeat (150) read(set_a[$urandom_range(31)]);
    wait_quiet();
    repeat (150) random_op(set_a[$urandom_range(31)], 50, 50);
    wait_quiet();

    target = set_a[$urandom_range(31)];
    repeat (40) begin
      write_full(target);
      read(target);
    end
    wait_quiet();
    repeat (40) begin
      write(target, random_sector(), random_mask());
      if ($urandom_range(1)) read(target);
    end
    wait_quiet();
    repeat (100) random_op(sector_of(target, $urandom_range(3)), 34, 33);
    wait_quiet();

    repeat (500) random_op(both[$urandom_range(63)], 40, 30);
    wait_quiet();

    driver.gap_percent = 30;
    monitor.ready_percent = 40;
    repeat (200) random_op(both[$urandom_range(63)], 40, 30);
    wait_quiet();
    driver.gap_percent = 0;
    monitor.ready_percent = 100;

    foreach (both[i]) read(both[i]);
    wait_quiet();
    case_partial_write_rate();
    case_write_backs_behind_evicts(6'd16);
  endtask

  // partial writes to rotating sets between reads of another set: only same-set requests are held,
  // so each pair takes three issue slots (the write, the read and the write-back)
  task case_partial_write_rate();
    bit [39:0] lines [$];
    bit [39:0] reader;
    longint start;
    int window;
    for (int set = 0; set < 8; set++) lines.push_back(fresh_line(6'(48 + set)));
    reader = fresh_line(6'd56);
    foreach (lines[i]) read(lines[i]);
    read(reader);
    wait_quiet();
    window = 600;
    for (int k = 0; k < window; k++) begin
      write(lines[k % 8], random_sector(), 32'h00FF_FF00);
      read(reader);
    end
    start = driver.accepted + 40;
    while (driver.accepted < start) @(negedge vif.clk);
    start = driver.accepted;
    repeat (window) @(negedge vif.clk);
    if (driver.accepted - start < 2 * window / 3 - 2)
      bench_error($sformatf("partial writes to other sets held reads back: %0d requests in %0d cycles",
                            driver.accepted - start, window));
    wait_quiet();
  endtask

  // two partial write hits, some reads and a line miss over a victim with four dirty sectors: the
  // evict reads take the issue slots ahead of the write-backs, so the second write-back waits in
  // the buffer's second entry while other operations pass C
  task case_write_backs_behind_evicts(bit [5:0] first_set);
    bit [39:0] old_line;
    bit [39:0] written [2];
    bit [39:0] reader;
    bit [5:0] set;
    for (int gap = 0; gap < 4; gap++) begin
      set = first_set + 6'(4 * gap);
      old_line = fresh_line(set);
      for (int s = 0; s < 4; s++) write_full(sector_of(old_line, s));
      wait_quiet();
      for (int k = 1; k < 8; k++) read(fresh_line(set));
      foreach (written[i]) begin
        written[i] = sector_of(fresh_line(set + 6'(i + 1)), 2);
        read(written[i]);
      end
      reader = fresh_line(set + 6'd3);
      read(reader);
      wait_quiet();
      foreach (written[i]) write(written[i], random_sector(), 32'h0F0F_F0F0);
      repeat (gap) read(reader);
      read(fresh_line(set));
      wait_quiet();
      foreach (written[i]) read(written[i]);
      for (int s = 0; s < 4; s++) read(sector_of(old_line, s));
      wait_quiet();
    end
  endtask

  // misses

  task test_misses();
    case_clean_victims(6'd5);
    case_dirty_victims(6'd6);
    case_pending_replay(6'd7);
    case_all_ways_pending(6'd8);
    case_replay_head_waits(6'd56, 6'd60);
    case_write_misses(6'd9);
    case_back_to_back_fills(6'd12);
    case_queue_depth(6'd15);
    case_miss_port_held();
    case_fill_orders();
  endtask

  task case_clean_victims(bit [5:0] set);
    for (int round = 0; round < 3; round++) begin
      for (int line = 0; line < 8; line++) read(sector_of(fresh_line(set), line % 4));
      wait_quiet();
    end
  endtask

  // line k holds k % 4 + 1 dirty sectors, and each is evicted with mc_miss_ready held low
  task case_dirty_victims(bit [5:0] set);
    bit [39:0] line;
    for (int k = 0; k < 8; k++) begin
      line = fresh_line(set);
      for (int s = 0; s <= k % 4; s++) write_full(sector_of(line, s));
    end
    wait_quiet();
    mc.hold_fills = 1'b1;
    mc.hold_ready = 1'b1;
    for (int k = 0; k < 8; k++) read(sector_of(fresh_line(set), k % 4));
    clocks(300);
    mc.hold_ready = 1'b0;
    mc.ready_percent = 30;
    settle();
    mc.ready_percent = 100;
  endtask

  // requests to a pending sector wait for its fill and send no miss of their own
  task case_pending_replay(bit [5:0] set);
    bit [39:0] line;
    bit [39:0] target;
    bit [39:0] waiting [$];
    bit [39:0] probe [$];
    line = fresh_line(set);
    target = sector_of(line, 1);
    mc.hold_fills = 1'b1;
    read(target);
    read(sector_of(line, 2));
    wait_misses_sent();
    read(target);
    write_full(target);
    read(target);
    write(target, random_sector(), random_mask());
    read(target);
    write_full(target);
    read(target);
    clocks(60);
    if (mc.misses_for(target) != 1)
      bench_error($sformatf("%0d misses sent for a sector with a miss outstanding", mc.misses_for(target)));
    settle();
    read(target);
    wait_quiet();

    // two requests wait for their sectors' fills when a third joins behind one of them and hits
    // to another set pass; three pushes a round move the waits through every entry of the buffer
    line = fresh_line(set + 6'd1);
    line_sectors(line[39:13], set + 6'd1, probe);
    foreach (probe[i]) read(probe[i]);
    wait_quiet();
    for (int round = 0; round < 3; round++) begin
      waiting.delete();
      mc.hold_fills = 1'b1;
      for (int k = 0; k < 2; k++) begin
        waiting.push_back(sector_of(fresh_line(set), k));
        read(waiting[k]);
      end
      wait_misses_sent();
      foreach (waiting[k]) write(waiting[k], random_sector(), random_mask());
      clocks(10);
      read(waiting[round % 2]);
      clocks(10);
      for (int k = 0; k < 24; k++) read(probe[k % 4]);
      clocks(80);
      if (mc.fills_sent_for(waiting) != 0) bench_error("a fill was delivered while held");
      mc.fill_gap = 8;
      foreach (waiting[k]) mc.release_fill(waiting[k]);
      mc.hold_fills = 1'b0;
      wait_quiet();
      mc.fill_gap = 0;
      foreach (waiting[k]) read(waiting[k]);
      wait_quiet();
    end
  endtask

  // a new line for a set whose every way is pending waits for a fill, then takes the filled way
  task case_all_ways_pending(bit [5:0] set);
    bit [39:0] lines [8];
    bit [39:0] newcomer;
    bit [39:0] other;
    bit [39:0] probe [$];
    bit [39:0] line;
    line = fresh_line(set + 6'd1);
    line_sectors(line[39:13], set + 6'd1, probe);
    foreach (probe[i]) read(probe[i]);
    wait_quiet();
    mc.hold_fills = 1'b1;
    for (int way = 0; way < 8; way++) begin
      lines[way] = fresh_line(set);
      read(sector_of(lines[way], way % 4));
    end
    wait_misses_sent();
    newcomer = fresh_line(set);
    other = fresh_line(set);
    read(newcomer);
    write_full(newcomer);
    read(other);
    clocks(60);
    if (mc.misses_for(newcomer) != 0 || mc.misses_for(other) != 0)
      bench_error("a miss was sent for a set with every way pending");

    // the first newcomer takes the filled way, the write behind it finds its sector pending and
    // waits again at the head, so the other line waits behind it for that sector's fill
    mc.fill_gap = 8;
    mc.release_fill(sector_of(lines[3], 3));
    wait_misses_sent();
    mc.release_fill(sector_of(lines[5], 1));
    clocks(40);
    if (mc.misses_for(other) != 0) bench_error("a replayed request passed the head of the replay buffer");
    expect_hit_rate(probe, 32, "hits while the replay head waits for its fill");
    mc.release_fill(newcomer);
    wait_misses_sent();
    settle();
    foreach (lines[way]) read(sector_of(lines[way], way % 4));
    read(newcomer);
    read(other);
    wait_quiet();
  endtask

  // a write waits at the head of the replay buffer for its sector's fill while hits pass at full
  // rate, one more request joining behind it; three entries a round move the wait through every
  // entry of the buffer
  task case_replay_head_waits(bit [5:0] first_set, bit [5:0] probe_set);
    bit [39:0] lines [8];
    bit [39:0] newcomer;
    bit [39:0] probe [$];
    bit [39:0] line;
    line = fresh_line(probe_set);
    line_sectors(line[39:13], probe_set, probe);
    foreach (probe[i]) read(probe[i]);
    wait_quiet();
    for (int round = 0; round < 4; round++) begin
      mc.hold_fills = 1'b1;
      for (int way = 0; way < 8; way++) begin
        lines[way] = fresh_line(first_set + 6'(round));
        read(sector_of(lines[way], way % 4));
      end
      wait_misses_sent();
      newcomer = fresh_line(first_set + 6'(round));
      read(newcomer);
      write_full(newcomer);
      clocks(20);
      mc.fill_gap = 8;
      mc.release_fill(sector_of(lines[round], round % 4));
      wait_misses_sent();
      clocks(20);
      expect_hit_rate(probe, 33, "hits and a joining request while the replay head waits", 0, newcomer);
      settle();
    end
  endtask

  task case_write_misses(bit [5:0] set);
    bit [39:0] sectors [$];
    bit [39:0] line;
    for (int k = 0; k < 4; k++) begin
      line = fresh_line(set);
      line_sectors(line[39:13], set, sectors);
    end
    foreach (sectors[i]) begin
      if (i % 3 == 0) write_full(sectors[i]);
      else write(sectors[i], random_sector(), random_mask());
    end
    wait_quiet();
    foreach (sectors[i]) begin
      write(sectors[i], random_sector(), random_mask());
      read(sectors[i]);
    end
    wait_quiet();
  endtask

  task case_back_to_back_fills(bit [5:0] set);
    bit [39:0] lines [8];
    mc.hold_fills = 1'b1;
    for (int way = 0; way < 8; way++) begin
      lines[way] = fresh_line(set);
      read(sector_of(lines[way], way % 4));
    end
    wait_misses_sent();
    mc.in_order = 1'b1;
    mc.hold_fills = 1'b0;
    mc.release_all();
    wait_quiet();
    mc.in_order = 1'b0;
    foreach (lines[way]) read(sector_of(lines[way], way % 4));
    wait_quiet();
  endtask

  // the queue's depth shows as the requests accepted behind a full response buffer
  task case_queue_depth(bit [5:0] set);
    bit [39:0] sectors [$];
    bit [39:0] line;
    longint start;
    longint accepted;
    longint settled;
    line = fresh_line(set);
    line_sectors(line[39:13], set, sectors);
    foreach (sectors[i]) read(sectors[i]);
    wait_quiet();
    monitor.hold = 1'b1;
    start = driver.accepted;
    repeat (24) read(sectors[$urandom_range(3)]);
    clocks(100);
    accepted = driver.accepted - start;
    settled = driver.accepted;
    clocks(50);
    if (driver.accepted != settled) bench_error("requests were accepted with the response side stalled");
    $display("queue: %0d requests accepted behind the 8 response entries", accepted - 8);
    if (accepted < 8 + 2 || accepted > 8 + 8)
      bench_error($sformatf("%0d requests accepted with responses held, the queue must hold 2 to 8", accepted));
    monitor.hold = 1'b0;
    wait_quiet();
  endtask

  // fills are taken while mc_miss_ready is low, and misses and hits wait behind a full miss FIFO
  task case_miss_port_held();
    bit [39:0] resident [$];
    bit [39:0] early [$];
    bit [39:0] line;
    int waited;
    line = fresh_line(6'd16);
    line_sectors(line[39:13], 6'd16, resident);
    foreach (resident[i]) read(resident[i]);
    wait_quiet();
    mc.hold_fills = 1'b1;
    for (int k = 0; k < 4; k++) begin
      early.push_back(sector_of(fresh_line(6'(18 + k)), k));
      read(early[k]);
    end
    wait_misses_sent();
    mc.hold_ready = 1'b1;
    for (int k = 0; k < 12; k++) begin
      read(sector_of(fresh_line(6'(24 + k)), k % 4));
      read(resident[k % 4]);
    end
    clocks(20);
    foreach (early[i]) mc.release_fill(early[i]);
    for (waited = 0; waited < 300 && mc.fills_sent_for(early) < 4; waited++) @(negedge vif.clk);
    if (waited >= 300) bench_error("fills were not taken while mc_miss_ready was low");
    clocks(300);
    mc.hold_ready = 1'b0;
    mc.ready_percent = 20;
    settle();
    mc.ready_percent = 100;
  endtask

  task case_fill_orders();
    bit [39:0] resident [$];
    bit [39:0] line;
    line = fresh_line(6'd17);
    line_sectors(line[39:13], 6'd17, resident);
    foreach (resident[i]) read(resident[i]);
    wait_quiet();
    mc.in_order = 1'b1;
    mc.delay_min = 20;
    mc.delay_max = 60;
    for (int k = 0; k < 32; k++) read(sector_of(fresh_line(6'(40 + k % 8)), k % 4));
    wait_quiet();
    mc.in_order = 1'b0;
    mc.delay_min = 1;
    mc.delay_max = 40;
    monitor.ready_percent = 50;
    for (int k = 0; k < 32; k++) begin
      if (k % 2) write_full(sector_of(fresh_line(6'(48 + k % 8)), k % 4));
      else read(sector_of(fresh_line(6'(48 + k % 8)), k % 4));
      random_op(resident[k % 4], 50, 30);
    end
    wait_quiet();
    monitor.ready_percent = 100;
    mc.delay_max = 16;
  endtask

  // persisting lines

  task test_persist();
    bit [39:0] line;
    bit [39:0] addr;
    bit [39:0] lines [$];
    bit [27:0] pages [$];
    bit [31:0] status;

    // classification by window and hash, below the cap
    set_window(0, 28'h0001000, 28'h40, 8'd128, 1'b1);
    reg_expect(REG_WIN_BASE, 32'h0000_1000, "window 0 base");
    reg_expect(REG_WIN_SIZE, 32'h0000_0040, "window 0 size");
    reg_expect(REG_WIN_CTRL, 32'h8000_0080, "window 0 control");
    mc.hold_fills = 1'b1;
    for (int k = 0; k < 48; k++) read(window_line(0, 6'($urandom_range(31)), $urandom_range(1)));
    settle();
    check_count("48 lines in a window of ratio 128");

    // window edges, ratio zero, and a window that runs past the top of the address space
    set_window(1, 28'h0002000, 28'h10, 8'd255, 1'b1);
    set_window(2, 28'h0003000, 28'h10, 8'd0, 1'b1);
    set_window(3, 28'hFFFFFF8, 28'h10, 8'd255, 1'b1);
    pages = {28'h0001FFF, 28'h0002000, 28'h000200F, 28'h0002010, 28'h0003004, 28'hFFFFFF7, 28'hFFFFFF8,
             28'hFFFFFFF, 28'h0000003};
    foreach (pages[i]) begin
      addr = {pages[i], 5'd3, 7'b0};
      while (line_hash(addr) == 8'hFF) addr[11:7] = addr[11:7] + 5'd1;
      read(addr);
      settle();
      check_count($sformatf("a line of page %h", pages[i]));
    end

    // at the cap a qualifying line goes in unmarked
    reg_write(REG_CAP, 32'(model.count + 2));
    for (int k = 0; k < 8; k++) read(window_line(0, 6'(k), 1'b1));
    settle();
    check_count("lines inserted up to the cap");
    reg_write(REG_CAP, 32'h200);

    // a marked way is a victim only when no unmarked way is left
    for (int k = 0; k < 7; k++) read(window_line(0, 6'd50, 1'b1));
    read(window_line(0, 6'd50, 1'b0));
    settle();
    read(window_line(0, 6'd50, 1'b1));
    settle();
    read(window_line(0, 6'd50, 1'b1));
    settle();
    read(window_line(0, 6'd50, 1'b0));
    settle();
    check_count("set 50 with marked ways");

    // promotion on a qualifying hit and on a sector miss, never past the cap
    lines.delete();
    for (int k = 0; k < 3; k++) lines.push_back(window_line(0, 6'(52 + k), 1'b1));
    reg_write(REG_WIN_CTRL, 32'h0000_0080);
    foreach (lines[i]) read(lines[i]);
    wait_quiet();
    check_count("lines inserted with the window off");
    reg_write(REG_WIN_CTRL, 32'h8000_0080);
    read(lines[0]);
    read(sector_of(lines[1], 2));
    wait_quiet();
    check_count("promotion");
    reg_write(REG_CAP, 32'(model.count));
    read(lines[2]);
    wait_quiet();
    check_count("no promotion at the cap");
    reg_write(REG_CAP, 32'h200);

    // demotion walk on a command, taking at most one issue slot in two from hits
    line = fresh_line(6'd62);
    lines.delete();
    line_sectors(line[39:13], 6'd62, lines);
    foreach (lines[i]) read(lines[i]);
    wait_quiet();
    reg_write(REG_COMMAND, 32'h1);
    expect_hit_rate(lines, 40, "hits during a walk", 80);
    expect_walk_busy("after a walk command");
    wait_walk_done();
    check_count("after a walk");
    read(window_line(0, 6'd50, 1'b0));
    settle();

    // a cap write below the count starts a walk, a cap write at the count does not
    for (int k = 0; k < 6; k++) read(window_line(0, 6'(56 + k), 1'b1));
    settle();
    check_count("six marked lines");
    reg_write(REG_CAP, 32'd3);
    expect_walk_busy("after a cap write below the count");
    wait_walk_done();
    check_count("after the cap walk");
    for (int k = 0; k < 5; k++) read(window_line(0, 6'(56 + k), 1'b1));
    settle();
    check_count("lines up to a cap of three");
    reg_write(REG_CAP, 32'd3);
    reg_read(REG_STATUS, status);
    if (status[16]) bench_error("a cap write equal to the count started a walk");
    check_count("after a cap write at the count");
    reg_write(REG_CAP, 32'h200);

    case_walk_restart();
    case_cap_write_during_walk();
    case_cap_all_marked(6'd44);
    case_window_timing();
    case_window_edges();
  endtask

  // a line with a hash below the ratio or not, in the given page
  function bit [39:0] page_line(bit [27:0] page, bit [7:0] ratio, bit below);
    bit [39:0] addr;
    for (int index = 0; index < 32; index++) begin
      addr = {page, 5'(index), 7'b0};
      if ((line_hash(addr) < ratio) == below && !used_lines.exists(addr[39:7]) && model.find_way(addr) < 0) begin
        used_lines[addr[39:7]] = 1'b1;
        return addr;
      end
    end
    return 40'b0;
  endfunction

  // window bounds and ratios at random, tried on both sides of every edge
  task case_window_edges();
    bit [39:0] lines [$];
    bit [27:0] base;
    bit [27:0] size;
    bit [28:0] limit;
    bit [7:0] ratio;
    bit [27:0] pages [$];
    bit [39:0] addr;
    // the windows are all written before the lines go in, since a request queued behind a window
    // write may be classified with either value
    for (int trial = 0; trial < 6; trial++) begin
      lines.delete();
      for (int window = 0; window < 4; window++) begin
        base = 28'($urandom);
        size = 28'($urandom) >> $urandom_range(27);
        if (size == 0) size = 28'd1;
        if (trial == 0) size = 28'(29'h1000_0000 - {1'b0, base});
        ratio = 8'($urandom_range(1, 255));
        set_window(window, base, size, ratio, 1'b1);
        limit = {1'b0, base} + {1'b0, size};
        pages = {base - 28'd1, base, 28'(limit - 29'd1)};
        if (!limit[28]) pages.push_back(limit[27:0]);
        foreach (pages[i]) begin
          for (int below = 0; below < 2; below++) begin
            addr = page_line(pages[i], ratio, below[0]);
            if (addr != 40'b0) lines.push_back(addr);
          end
        end
      end
      mc.hold_fills = 1'b1;
      foreach (lines[i]) read(lines[i]);
      settle();
      check_count($sformatf("lines at window edges, trial %0d", trial));
    end

    // the ratio compare at its edge
    base = 28'h0123400;
    for (int trial = 0; trial < 4; trial++) begin
      ratio = 8'($urandom_range(1, 254));
      set_window(0, base, 28'h100, ratio, 1'b1);
      for (int hash = ratio - 1; hash <= ratio; hash++) begin
        for (int k = 0; k < 256 * 32; k++) begin
          addr = {base + 28'(k / 32), 5'(k % 32), 7'b0};
          if (line_hash(addr) == 8'(hash) && !used_lines.exists(addr[39:7]) && model.find_way(addr) < 0) begin
            used_lines[addr[39:7]] = 1'b1;
            read(addr);
            break;
          end
        end
      end
      wait_quiet();
      check_count($sformatf("lines at the ratio %0d", ratio));
    end
  endtask

  // a request classified four cycles after a window write is accepted sees the new window
  task case_window_timing();
    bit [39:0] line;
    bit done;
    set_window(1, 28'h0004000, 28'h100, 8'd255, 1'b0);
    for (int enable = 1; enable >= 0; enable--) begin
      line = window_line(1, 6'(36 + enable), enable == 0);
      while (line_hash(line) == 8'hFF) line = window_line(1, 6'(36 + enable), enable == 0);
      axil.write_accepted = 1'b0;
      fork
        axil.write(REG_WIN_CTRL + 12'h010, {enable[0], 23'b0, 8'd255}, 4'hF, done);
        begin
          while (!axil.write_accepted) @(negedge vif.clk);
          model.write_register(REG_WIN_CTRL + 12'h010, {enable[0], 23'b0, 8'd255}, 4'hF, vif.cycle);
          clocks(1);
          read(line);
        end
      join
      wait_quiet();
      if (enable) check_count("a line classified four cycles after window 1 was enabled");
      else check_count("a line classified four cycles after window 1 was disabled");
    end
  endtask

  // the restarted walk clears marks placed behind the first walker, and keeps those placed
  // behind the second
  task case_walk_restart();
    for (int k = 0; k < 6; k++) read(window_line(0, 6'(8 + k), 1'b1));
    wait_quiet();
    reg_write(REG_COMMAND, 32'h1);
    clocks(50);
    read(window_line(0, 6'd1, 1'b1));
    read(window_line(0, 6'd3, 1'b1));
    wait_responses();
    reg_write(REG_COMMAND, 32'h1);
    clocks(30);
    read(window_line(0, 6'd0, 1'b1));
    read(window_line(0, 6'd63, 1'b1));
    wait_quiet();
    wait_walk_done();
    model.clear_marks_of_set(63);
    check_count("after a restarted walk");
  endtask

  task case_cap_write_during_walk();
    for (int k = 0; k < 4; k++) read(window_line(0, 6'(8 + k), 1'b1));
    wait_quiet();
    reg_write(REG_COMMAND, 32'h1);
    clocks(50);
    read(window_line(0, 6'd1, 1'b1));
    read(window_line(0, 6'd3, 1'b1));
    wait_responses();
    reg_write(REG_CAP, 32'd1);
    expect_walk_busy("after a cap write during a walk");
    wait_walk_done();
    check_count("after a cap write during a walk");
    read(window_line(0, 6'd12, 1'b1));
    read(window_line(0, 6'd13, 1'b1));
    wait_quiet();
    check_count("lines inserted after the cap walk");
    reg_write(REG_CAP, 32'h200);
  endtask

  // every way of a set marked, at the cap: the count keeps to the number of marks
  task case_cap_all_marked(bit [5:0] set);
    bit [39:0] spare;
    set_window(0, 28'h0100000, 28'h1000, 8'd255, 1'b1);
    reg_write(REG_CAP, 32'h200);
    mc.hold_fills = 1'b1;
    for (int k = 0; k < 8; k++) read(window_line(0, set, 1'b1));
    settle();
    check_count("a set of marked lines");
    reg_write(REG_CAP, 32'(model.count));
    read(window_line(0, set, 1'b1));
    settle();
    check_count("a qualifying line into a marked set at the cap");
    spare = window_line(0, set + 6'd1, 1'b1);
    read(spare);
    settle();
    check_count("a qualifying line at the cap");
    read(fresh_line(set));
    settle();
    check_count("a plain line into a marked set");
    read(spare);
    wait_quiet();
    check_count("promotion back up to the cap");
    reg_write(REG_CAP, 32'h200);
  endtask

  // error correction

  task test_ecc();
    int cases [8][3] = '{'{1, 5, -1}, '{2, 67, -1}, '{3, 0, 63}, '{0, 64, 71},
                          '{1, 10, 66}, '{2, 63, -1}, '{0, 70, -1}, '{3, 40, 41}};
    bit [39:0] addr;
    bit [39:0] resident;

    probe_scan_chains();
    if (!scan_chains) begin
      case_scan_check_bits(6'd44);
      case_scan_state_write(6'd45);
    end

    foreach (cases[i]) begin
      addr = sector_of(fresh_line(6'd30), i % 4);
      arm_injection(cases[i][0], cases[i][1], cases[i][2]);
      write_full(addr);
      wait_quiet();
      read(addr);
      read(addr);
      wait_quiet();
      resident = addr;
    end

    // reads leave an injection armed, the fill of a read miss takes it
    arm_injection(0, 7);
    read(resident);
    wait_quiet();
    reg_expect(REG_ECC_INJECT, 32'h8000_0087, "injection armed across a read");
    addr = fresh_line(6'd31);
    read(addr);
    wait_quiet();
    reg_expect(REG_ECC_INJECT, 32'h0000_0087, "injection taken by a fill");
    read(addr);
    wait_quiet();

    // the fill of a write miss takes it
    arm_injection(1, 3, 4);
    addr = fresh_line(6'd31);
    write_full(addr);
    wait_quiet();
    read(addr);
    wait_quiet();

    // a write-back takes it
    addr = fresh_line(6'd31);
    write_full(addr);
    wait_quiet();
    arm_injection(1, 1, 2);
    write(addr, random_sector(), 32'h0000_0001);
    read(addr);
    wait_quiet();

    // a write with bit 31 clear cancels an armed injection
    arm_injection(2, 9);
    reg_write(REG_ECC_INJECT, 32'h0000_0000);
    reg_expect(REG_ECC_INJECT, 32'h0000_0000, "injection cancelled");
    addr = fresh_line(6'd31);
    write_full(addr);
    read(addr);
    wait_quiet();

    // a double or single error under a full word of the mask is replaced without a flag, one
    // elsewhere is corrected
    for (int word = 0; word < 4; word++) begin
      addr = fresh_line(6'd32);
      arm_injection(word, 8 + word, word == 1 ? -1 : 9 + word);
      write_full(addr);
      wait_quiet();
      write(addr, random_sector(), (32'hFF << (8 * word)) | (32'h1 << (8 * ((word + 1) % 4) + 3)));
      read(addr);
      wait_quiet();
    end
    addr = fresh_line(6'd32);
    arm_injection(3, 20);
    write_full(addr);
    wait_quiet();
    write(addr, random_sector(), 32'h0000_0002);
    read(addr);
    wait_quiet();

    // a fill with err set
    addr = fresh_line(6'd34);
    mc.poisoned[addr[39:5]] = 1'b1;
    read(addr);
    read(addr);
    wait_quiet();

    case_poison_partial_write();
    case_poison_evict_refetch();
    case_ecc_sweep();

    // a core reset cancels an armed injection, a control reset clears the fields
    arm_injection(0, 1);
    pulse_core(0.4);
    wait_core_ready();
    reg_expect(REG_ECC_INJECT, 32'h0000_0081, "injection after a core reset");
    addr = fresh_line(6'd35);
    write_full(addr);
    read(addr);
    wait_quiet();
    arm_injection(0, 1);
    pulse_ctl(0.6);
    wait_ctl_ready();
    reg_expect(REG_ECC_INJECT, 32'h0000_0000, "injection after a control reset");
    addr = fresh_line(6'd35);
    write_full(addr);
    read(addr);
    wait_quiet();
  endtask

  // scan_en at the D edge of a write hit keeps the data and the check bits of the sector, so it
  // reads back clean with its old data, and the sector is dirty from T
  task case_scan_check_bits(bit [5:0] set);
    bit [39:0] target;
    bit [255:0] data;
    bit [31:0] check;
    int way;
    target = sector_of(fresh_line(set), 1);
    read(target);
    wait_quiet();
    way = model.find_way(target);
    data = model.copy_data[set][way][1];
    check = model.copy_check[set][way][1];
    scan_write(target, 3);
    model.array_write_lost(set, way, 1, data, check);
    model.write_lost(target[39:5], data);
    read(target);
    wait_quiet();
  endtask

  // scan_en at the T edge of a write hit to the oldest way keeps both state files, so the sector
  // stays clean and the way stays the oldest. The macros still take the new data at D, so the
  // sector is not read until the next miss has taken its way without an evict, and is then
  // refetched with memory's value
  task case_scan_state_write(bit [5:0] set);
    bit [39:0] lines [8];
    bit [39:0] target;
    bit [255:0] old_value;
    l2_ref_model::set_state_t saved;
    int victim;
    for (int k = 0; k < 8; k++) begin
      lines[k] = fresh_line(set);
      read(lines[k]);
    end
    wait_quiet();
    victim = model.choose_victim(set);
    foreach (lines[k]) begin
      if (model.find_way(lines[k]) == victim) target = lines[k];
    end
    saved = model.save_set(set);
    old_value = model.current(target[39:5]);
    scan_write(target, 2);
    model.state_write_lost(set, saved);
    model.write_lost(target[39:5], old_value);
    read(fresh_line(set));
    wait_quiet();
    read(target);
    wait_quiet();
  endtask

  // every single flip of every word is corrected and flagged, and pairs are flagged uncorrectable
  task case_ecc_sweep();
    bit [39:0] sectors [$];
    bit [39:0] line;
    bit [39:0] addr;
    int first;
    line = fresh_line(6'd36);
    line_sectors(line[39:13], 6'd36, sectors);
    line = fresh_line(6'd37);
    line_sectors(line[39:13], 6'd37, sectors);
    foreach (sectors[i]) write_full(sectors[i]);
    wait_quiet();
    for (int word = 0; word < 4; word++) begin
      for (int position = 0; position < 72; position++) begin
        addr = sectors[(72 * word + position) % 8];
        arm_injection(word, position);
        write_full(addr);
        read(addr);
        wait_responses();
      end
    end
    repeat (32) begin
      first = $urandom_range(71);
      addr = sectors[$urandom_range(7)];
      arm_injection($urandom_range(3), first, (first + 1 + $urandom_range(70)) % 72);
      write_full(addr);
      read(addr);
      wait_responses();
    end
  endtask

  // a double error in a word that a partial write does not cover stays uncorrectable
  bit [39:0] poisoned_sector;

  task case_poison_partial_write();
    poisoned_sector = fresh_line(6'd33);
    arm_injection(1, 3, 17);
    write_full(poisoned_sector);
    wait_quiet();
    write(poisoned_sector, random_sector(), 32'h0000_0001);
    wait_quiet();
    read(poisoned_sector);
    wait_quiet();
  endtask

  // the poisoned sector leaves with mc_miss_err and comes back with err set
  task case_poison_evict_refetch();
    mc.hold_fills = 1'b1;
    for (int k = 0; k < 8; k++) read(fresh_line(poisoned_sector[12:7]));
    settle();
    read(poisoned_sector);
    wait_quiet();
    read(poisoned_sector);
    wait_quiet();
    if (!mc.poisoned[poisoned_sector[39:5]]) bench_error("the evicted poisoned sector did not carry mc_miss_err");
  endtask

  // control registers

  task test_regs();
    bit [11:0] mapped [$];
    bit [11:0] unmapped [$];
    bit [11:0] writable [$];
    bit [31:0] value;
    bit done;

    mapped = {12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028,
              12'h030, 12'h034, 12'h038, 12'h040, 12'h044, 12'h048};
    unmapped = {12'h01C, 12'h02C, 12'h03C, 12'h04C, 12'h050, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    writable = {12'h004, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034,
                12'h038, 12'h040, 12'h044, 12'h048};

    foreach (mapped[i]) reg_expect(mapped[i], model.register_value(mapped[i]), "reset value");
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'b0, "unmapped address");

    repeat (3) begin
      foreach (writable[i]) begin
        value = $urandom;
        if (writable[i] == REG_ECC_INJECT) value[31] = 1'b0;
        reg_write(writable[i], value);
        reg_expect(writable[i], model.register_value(writable[i]), "read-back");
      end
    end

    for (int strb = 0; strb < 16; strb++) begin
      reg_write(12'h020, $urandom, 4'(strb));
      reg_expect(12'h020, model.register_value(12'h020), $sformatf("strobes %b", 4'(strb)));
      reg_write(REG_CAP, $urandom, 4'(strb));
      reg_expect(REG_CAP, model.register_value(REG_CAP), $sformatf("cap with strobes %b", 4'(strb)));
      reg_write(12'h038, $urandom, 4'(strb));
      reg_expect(12'h038, model.register_value(12'h038), $sformatf("control with strobes %b", 4'(strb)));
    end

    reg_write(12'h025, $urandom);
    reg_expect(12'h027, model.register_value(12'h024), "address bits 1:0");

    foreach (unmapped[i]) reg_write(unmapped[i], $urandom);
    foreach (mapped[i]) reg_expect(mapped[i], model.register_value(mapped[i]), "after unmapped writes");
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'b0, "unmapped address after a write");

    // status is read-only but for bit 17, which a write of one clears
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    check_count("status after a write of ones");
    reg_write(REG_STATUS, 32'h0002_0000);
    check_count("status after a write of bit 17");

    // the command register
    reg_write(REG_COMMAND, 32'h0);
    reg_expect(REG_STATUS, 32'h0, "no walk after a command of zero");
    reg_write(REG_COMMAND, 32'h1, 4'b1110);
    reg_expect(REG_STATUS, 32'h0, "no walk with byte 0 unwritten");
    reg_write(REG_COMMAND, 32'h1);
    expect_walk_busy("after a command");
    reg_expect(REG_COMMAND, 32'h0, "command reads zero");
    wait_walk_done();
    reg_write(REG_STATUS, 32'h0002_0000);
    check_count("status after a walk");

    // transfers are held off in either reset and the clearing walk
    value = $urandom & 32'h0FFF_FFFF;
    fork
      pulse_core(0.35);
      begin
        while (vif.rst_n === 1'b1) @(negedge vif.clk);
        reg_write(12'h040, value);
      end
      begin
        while (vif.rst_n === 1'b1) @(negedge vif.clk);
        clocks(3);
        reg_expect(REG_CAP, model.register_value(REG_CAP), "cap read during the core reset");
      end
    join
    reg_expect(12'h040, value, "a write made during the core reset");
    fork
      pulse_ctl(0.55);
      begin
        while (vif.ctl_rst_n === 1'b1) @(negedge vif.clk);
        axil.write(12'h040, ~value, 4'hF, done);
        if (done) bench_error("a write issued in the control reset was answered");
      end
    join
    wait_ctl_ready();
    foreach (mapped[i]) reg_expect(mapped[i], model.register_value(mapped[i]), "after the control reset");

    // slow response side
    axil.response_delay_max = 5;
    repeat (20) begin
      value = $urandom & 32'h8000_00FF;
      reg_write(12'h028, value);
      reg_expect(12'h028, value, "read-back with slow responses");
    end
    axil.response_delay_max = 0;
  endtask

  // resets

  task test_resets();
    bit [39:0] pool [$];
    bit [39:0] addr;
    real phases [4] = '{0.13, 0.5, 0.77, 0.31};
    random_pool({6'd0, 6'd1, 6'd2, 6'd3}, 10, pool);
    set_window(0, 28'h0, 28'h1000000, 8'd200, 1'b1);

    // core reset alone in mid-traffic, with register traffic, and an access at the first ready edge
    for (int round = 0; round < 4; round++) begin
      model.exact_mode = 1'b0;
      stop_streams = 1'b0;
      stop_axil = 1'b0;
      fork
        random_stream(pool, 3000);
        axil_stream();
        begin
          clocks(150 + $urandom_range(150));
          pulse_core(phases[round], round == 3 ? 10 : 4);
          model.exact_mode = 1'b1;
          addr = fresh_line(6'd20);
          read(addr);
          wait_core_ready();
          clocks(20);
          stop_streams = 1'b1;
          stop_axil = 1'b1;
        end
      join
      if (driver.last_accept_cycle != vif.first_ready_cycle)
        bench_error("the first request after the core reset was not taken at the first edge of ready");
      wait_quiet();
      check_count("after a core reset");
      reg_expect(REG_WIN_BASE, 32'h0, "window base kept through a core reset");
      reg_expect(REG_WIN_SIZE, 32'h0100_0000, "window size kept through a core reset");
      reg_expect(REG_WIN_CTRL, 32'h8000_00C8, "window control kept through a core reset");
      reg_expect(REG_CAP, 32'h200, "cap kept through a core reset");
      if (round == 0) case_victim_order(6'd60);
    end

    // control reset alone in mid-traffic, and a register read at the first ready edge after it
    for (int round = 0; round < 2; round++) begin
      model.exact_mode = 1'b0;
      stop_streams = 1'b0;
      stop_axil = 1'b0;
      fork
        random_stream(pool, 3000);
        axil_stream();
        begin
          clocks(150 + $urandom_range(150));
          @(posedge vif.clk);
          #(phases[round + 1] * period_ns);
          ctl_reset_assert();
          #(8.0 * period_ns);
          stop_axil = 1'b1;
          while (axil.busy) @(negedge vif.clk);
          vif.ctl_rst_n = 1'b1;
          reg_expect(REG_CAP, 32'h200, "cap read at the first ready edge after a control reset");
          clocks(100);
          stop_streams = 1'b1;
        end
      join
      wait_quiet();
      foreach (model.window_base[i]) reg_expect(REG_WIN_CTRL + 12'(16 * i), 32'h0, "window after a control reset");
      reg_expect(REG_ECC_INJECT, 32'h0, "injection after a control reset");
      set_window(0, 28'h0, 28'h1000000, 8'd200, 1'b1);
    end
    foreach (pool[i]) read(pool[i]);
    wait_quiet();

    // both resets together, released in either order
    for (int order = 0; order < 2; order++) begin
      model.exact_mode = 1'b0;
      stop_streams = 1'b0;
      stop_axil = 1'b0;
      fork
        random_stream(pool, 3000);
        axil_stream();
        begin
          clocks(200);
          pulse_both(0.62, order == 0, 3 + 2 * order);
          model.exact_mode = 1'b1;
          read(fresh_line(6'd21));
          wait_core_ready();
          wait_ctl_ready();
          clocks(20);
          stop_streams = 1'b1;
          stop_axil = 1'b1;
        end
      join
      if (driver.last_accept_cycle != vif.first_ready_cycle)
        bench_error("the first request after both resets was not taken at the first edge of ready");
      wait_quiet();
      check_count("after both resets");
      reg_expect(REG_CAP, 32'h200, "cap after both resets");
      reg_expect(REG_WIN_CTRL, 32'h0, "window after both resets");
      set_window(0, 28'h0, 28'h1000000, 8'd200, 1'b1);
    end

    case_control_reset_keeps_cache();
    case_transfer_cut_by_reset();
    case_axil_during_resets();
    case_reset_with_miss_outstanding();
    case_ready_falls_at_reset();
  endtask

  // after a core reset way 0 is the oldest and nothing is marked, so ways are taken in order
  task case_victim_order(bit [5:0] set);
    reg_write(REG_WIN_CTRL, 32'h0000_00C8);
    mc.hold_fills = 1'b1;
    for (int k = 0; k < 9; k++) read(fresh_line(set));
    settle();
    reg_write(REG_WIN_CTRL, 32'h8000_00C8);
  endtask

  task case_control_reset_keeps_cache();
    bit [39:0] lines [$];
    set_window(0, 28'h0, 28'h1000000, 8'd255, 1'b1);
    for (int k = 0; k < 6; k++) lines.push_back(window_line(0, 6'(40 + k), 1'b1));
    foreach (lines[i]) write_full(lines[i]);
    wait_quiet();
    check_count("marked lines before a control reset");
    pulse_ctl(0.45);
    wait_ctl_ready();
    check_count("marks kept through a control reset");
    reg_expect(REG_WIN_CTRL, 32'h0, "window after a control reset");
    foreach (lines[i]) read(lines[i]);
    wait_quiet();

    // a running walk is kept
    set_window(0, 28'h0, 28'h1000000, 8'd255, 1'b1);
    reg_write(REG_COMMAND, 32'h1);
    pulse_ctl(0.2);
    wait_ctl_ready();
    expect_walk_busy("walk kept through a control reset");
    wait_walk_done();
    check_count("after a walk kept through a control reset");
  endtask

  // a command write cut by a reset in each cycle of its way into the core
  task case_transfer_cut_by_reset();
    bit [31:0] status;
    bit done;
    int count_before;
    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = 0; delay < 6; delay++) begin
        set_window(0, 28'h0, 28'h1000000, 8'd255, 1'b1);
        reg_write(REG_CAP, 32'h200);
        for (int k = 0; k < 3; k++) read(window_line(0, 6'(24 + k), 1'b1));
        wait_quiet();
        check_count("marks before a cut transfer");
        count_before = model.count;
        fork
          axil.write(kind == 1 && delay % 2 ? REG_CAP : REG_COMMAND, kind == 1 && delay % 2 ? 32'h0 : 32'h1, 4'hF, done);
          begin
            while (!axil.write_accepted) @(negedge vif.clk);
            clocks(delay);
            #(0.3 * period_ns);
            if (kind == 0) begin
              core_reset_assert();
              #(8.0 * period_ns);
              vif.rst_n = 1'b1;
            end else begin
              ctl_reset_assert();
              #(8.0 * period_ns);
              vif.ctl_rst_n = 1'b1;
            end
          end
        join
        wait_core_ready();
        wait_ctl_ready();
        if (kind == 0) begin
          reg_read(REG_STATUS, status);
          if (status[16]) bench_error($sformatf("a walk ran after a core reset cut a command %0d cycles in", delay));
          check_count("after a core reset cut a command");
        end else begin
          wait_walk_done();
          reg_read(REG_STATUS, status);
          if (status[9:0] == 0) model.walk();
          else if (status[9:0] != 10'(count_before))
            bench_error($sformatf("count %0d after a control reset cut a command, expected %0d or 0", status[9:0], count_before));
          clocks(200);
          check_count("no walk after a cut command");
        end
        reg_write(REG_COMMAND, 32'h1);
        expect_walk_busy("a command after a cut one");
        wait_walk_done();
        check_count("after a command that followed a cut one");
      end
    end
  endtask

  task case_axil_during_resets();
    bit [31:0] value;
    bit done;
    value = $urandom;
    fork
      pulse_core(0.35);
      begin
        while (vif.rst_n === 1'b1) @(negedge vif.clk);
        reg_write(12'h044, value);
      end
    join
    reg_expect(12'h044, value & 32'h0FFF_FFFF, "a write made during the core reset");
    fork
      pulse_ctl(0.35);
      begin
        while (vif.ctl_rst_n === 1'b1) @(negedge vif.clk);
        axil.write(12'h044, ~value, 4'hF, done);
        if (done) bench_error("a write issued in the control reset was answered");
      end
    join
    wait_ctl_ready();
    reg_expect(12'h044, 32'h0, "a write made during the control reset");
    fork
      pulse_both(0.8, 1'b0, 5);
      begin
        while (vif.rst_n === 1'b1) @(negedge vif.clk);
        while (vif.ctl_rst_n !== 1'b1) @(negedge vif.clk);
        reg_write(12'h044, value);
      end
    join
    wait_core_ready();
    reg_expect(12'h044, value & 32'h0FFF_FFFF, "a write made while the core was still in reset");
  endtask

  // review cases

  task test_review();
    case_partial_write_meets_fill();
    case_back_to_back_misses();
    case_write_behind_evicting_miss(6'd22, 1);
    case_write_behind_evicting_miss(6'd23, 4);
    case_write_behind_evicting_miss(6'd27, 4, 1'b1);
    case_dirty_victim_fifo_full(6'd24);
    case_all_ways_pending(6'd25);
    case_poison_partial_write();
    case_poison_evict_refetch();
    case_cap_all_marked(6'd26);
    case_reset_with_miss_outstanding();
    case_ready_falls_at_reset();
    case_axil_during_resets();
    case_reset_from_traffic();
    set_window(0, 28'h0001000, 28'h40, 8'd200, 1'b1);
    case_walk_restart();
    case_cap_write_during_walk();
  endtask

  // a partial write reaches a pending sector in each cycle around its fill
  task case_partial_write_meets_fill();
    bit [39:0] target;
    for (int offset = -3; offset <= 6; offset++) begin
      target = sector_of(fresh_line(6'(offset + 3)), 2);
      mc.hold_fills = 1'b1;
      read(target);
      wait_misses_sent();
      mc.fill_gap = 8;
      fork
        begin
          clocks(offset > 0 ? offset : 0);
          write(target, random_sector(), random_mask());
        end
        begin
          clocks(offset < 0 ? -offset : 0);
          mc.release_fill(target);
        end
      join
      mc.hold_fills = 1'b0;
      wait_quiet();
      mc.fill_gap = 0;
      if (mc.misses_for(target) != 1) bench_error($sformatf("%0d misses for one sector", mc.misses_for(target)));
      read(target);
      wait_quiet();
    end
  endtask

  // misses to one set in consecutive cycles keep both tag writes
  task case_back_to_back_misses();
    bit [39:0] lines [3];
    for (int spacing = 0; spacing < 4; spacing++) begin
      mc.hold_fills = 1'b1;
      foreach (lines[i]) lines[i] = fresh_line(6'(spacing + 10));
      read(lines[0]);
      clocks(spacing);
      write_full(sector_of(lines[1], 1));
      read(sector_of(lines[2], 3));
      read(sector_of(lines[0], 2));
      settle();
      foreach (lines[i]) read(lines[i]);
      read(sector_of(lines[1], 1));
      wait_quiet();
    end
  endtask

  // a partial write to the old line of a dirty victim, or a read of another sector of the new line,
  // right behind the miss that evicts it
  task case_write_behind_evicting_miss(bit [5:0] set, int dirty, bit new_line = 1'b0);
    bit [39:0] old_line;
    bit [39:0] incoming;
    bit [39:0] line;
    old_line = fresh_line(set);
    for (int s = 0; s < dirty; s++) write_full(sector_of(old_line, s));
    wait_quiet();
    for (int k = 1; k < 8; k++) begin
      line = fresh_line(set);
      write_full(sector_of(line, k % 4));
    end
    wait_quiet();
    mc.hold_fills = 1'b1;
    incoming = fresh_line(set);
    read(incoming);
    if (new_line) read(sector_of(incoming, 2));
    else write(sector_of(old_line, dirty - 1), random_sector(), 32'h0000_FF0F);
    wait_misses_sent(400);
    settle();
    for (int s = 0; s < 4; s++) read(sector_of(old_line, s));
    wait_quiet();
  endtask

  // four dirty sectors leave through a miss FIFO that is nearly full and not drained
  task case_dirty_victim_fifo_full(bit [5:0] set);
    bit [39:0] old_line;
    old_line = fresh_line(set);
    for (int s = 0; s < 4; s++) write_full(sector_of(old_line, s));
    wait_quiet();
    for (int k = 1; k < 8; k++) read(fresh_line(set));
    wait_quiet();
    mc.hold_fills = 1'b1;
    mc.hold_ready = 1'b1;
    for (int k = 0; k < 7; k++) read(fresh_line(6'(k + 32)));
    read(fresh_line(set));
    for (int k = 0; k < 4; k++) read(fresh_line(6'(k + 40)));
    clocks(200);
    mc.hold_ready = 1'b0;
    mc.ready_percent = 25;
    settle();
    mc.ready_percent = 100;
    for (int s = 0; s < 4; s++) read(sector_of(old_line, s));
    wait_quiet();
  endtask

  // a core reset with misses outstanding: their fills are never delivered
  task case_reset_with_miss_outstanding();
    bit [39:0] target;
    bit [39:0] written;
    target = fresh_line(6'd61);
    written = fresh_line(6'd62);
    mc.hold_fills = 1'b1;
    read(target);
    write(written, random_sector(), 32'h00FF_00FF);
    wait_misses_sent();
    pulse_core(0.6);
    mc.hold_fills = 1'b0;
    model.exact_mode = 1'b1;
    wait_core_ready();
    clocks(100);
    read(target);
    read(written);
    wait_quiet();
  endtask

  task case_ready_falls_at_reset();
    bit [39:0] pool [$];
    random_pool({6'd2, 6'd3}, 12, pool);
    for (int k = 0; k < 4; k++) begin
      model.exact_mode = 1'b0;
      stop_streams = 1'b0;
      monitor.ready_percent = 60;
      fork
        random_stream(pool, 1000, 40, 40);
        begin
          clocks(60 + 13 * k);
          pulse_core(0.1 + 0.25 * k);
          wait_core_ready();
          stop_streams = 1'b1;
        end
      join
      wait_quiet();
    end
    monitor.ready_percent = 100;
    model.exact_mode = 1'b0;
    foreach (pool[i]) read(pool[i]);
    wait_quiet();
    pulse_core(0.5);
    model.exact_mode = 1'b1;
    wait_core_ready();
  endtask

  // from a state left by random traffic with marks, the reset walk leaves every set in its initial order
  task case_reset_from_traffic();
    bit [39:0] pool [$];
    random_pool({6'd4, 6'd5, 6'd6, 6'd7}, 12, pool);
    set_window(0, 28'h0, 28'h1000000, 8'd255, 1'b1);
    model.exact_mode = 1'b0;
    stop_streams = 1'b0;
    fork
      random_stream(pool, 2000);
      begin
        clocks(700);
        pulse_core(0.71);
        model.exact_mode = 1'b1;
        wait_core_ready();
        stop_streams = 1'b1;
      end
    join
    wait_quiet();
    check_count("after a reset from traffic");
    for (int set = 4; set < 8; set++) case_victim_order(6'(set));
    check_count("after the victim order check");
  endtask

  // random traffic

  task test_random();
    bit [39:0] pool [$];
    bit [5:0] sets [$];
    bit [31:0] status;
    model.exact_mode = 1'b0;
    repeat (4) sets.push_back(6'($urandom_range(63)));
    random_pool(sets, 12, pool);
    set_window(0, 28'h0, 28'h1000000, 8'($urandom), 1'b1);
    for (int phase = 0; phase < 6; phase++) begin
      driver.gap_percent = $urandom_range(40);
      monitor.ready_percent = $urandom_range(50, 100);
      mc.ready_percent = $urandom_range(40, 100);
      mc.delay_max = $urandom_range(4, 60);
      mc.in_order = $urandom_range(3) == 0;
      stop_streams = 1'b0;
      fork
        random_stream(pool, 700);
        begin
          if (phase % 2) begin
            clocks(100 + $urandom_range(200));
            mc.hold_ready = 1'b1;
            clocks($urandom_range(50, 200));
            mc.hold_ready = 1'b0;
          end
        end
        begin
          clocks(200);
          if (phase == 2 || phase == 4) reg_write(REG_COMMAND, 32'h1);
          if (phase == 3) reg_write(REG_CAP, $urandom_range(40));
          if (phase == 5) reg_write(REG_CAP, 32'h200);
        end
      join
      wait_quiet(50000);
    end
    driver.gap_percent = 0;
    monitor.ready_percent = 100;
    mc.ready_percent = 100;
    foreach (pool[i]) read(pool[i]);
    wait_quiet(50000);
    reg_write(REG_COMMAND, 32'h1);
    wait_walk_done();
    reg_read(REG_STATUS, status);
    if (status[9:0] != 0) bench_error($sformatf("count %0d after a walk with no traffic", status[9:0]));
  endtask

  // Rev B

  // the way named by the last miss of a sector
  function int miss_way(bit [39:0] addr);
    for (int i = mc.log.size() - 1; i >= 0; i--) begin
      if (mc.log[i].kind != KIND_EVICT && mc.log[i].addr == addr[39:5]) return mc.log[i].way;
    end
    return -1;
  endfunction

  task expect_way(bit [39:0] addr, int way, string where);
    if (miss_way(addr) != way)
      bench_error($sformatf("%s: the miss of %h took way %0d, expected way %0d", where, addr, miss_way(addr), way));
  endtask

  // one read of STATUS: the count against the model (and against count when given), walk busy
  // and the walk overlap flag
  task expect_status(bit busy, bit overlap, string where, int count = -1);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    trace($sformatf("%s: STATUS %h", where, status));
    if (status[9:0] != 10'(model.count) || (count >= 0 && status[9:0] != 10'(count)))
      bench_error($sformatf("%s: STATUS count %0d, expected %0d", where, status[9:0], count >= 0 ? count : model.count));
    if (status[16] != busy) bench_error($sformatf("%s: STATUS walk busy %b, expected %b", where, status[16], busy));
    if (status[17] != overlap)
      bench_error($sformatf("%s: STATUS walk overlap %b, expected %b", where, status[17], overlap));
    if (!model.overlap_known || model.overlap != overlap)
      bench_error($sformatf("%s: the reference model expects walk overlap %s", where,
                            model.overlap_known ? $sformatf("%b", model.overlap) : "unknown"));
  endtask

  function void make_newest(ref int order [$], input int way);
    foreach (order[i]) begin
      if (order[i] == way) begin
        order.delete(i);
        break;
      end
    end
    order.push_back(way);
  endfunction

  // fills an empty set in way order, way w with a line that qualifies when bit w of marked is set,
  // so way 0 is the oldest and way 7 the newest
  task fill_set(bit [5:0] set, bit [7:0] marked, output bit [39:0] lines [8]);
    for (int way = 0; way < 8; way++) begin
      lines[way] = window_line(0, set, marked[way]);
      read(lines[way]);
    end
    wait_quiet();
  endtask

  // plain misses into a set with no pending sector take the unmarked ways oldest first, and then
  // the oldest marked way, so their ways show every mark
  task expect_victims(bit [5:0] set, int order [$], bit [7:0] marks, int misses, int count, string where);
    bit [39:0] line;
    int way;
    for (int k = 0; k < misses; k++) begin
      way = order[0];
      for (int i = order.size() - 1; i >= 0; i--) begin
        if (!marks[order[i]]) way = order[i];
      end
      if (marks[way]) count--;
      marks[way] = 1'b0;
      make_newest(order, way);
      line = fresh_line(set);
      read(line);
      wait_quiet();
      expect_way(line, way, $sformatf("%s, plain miss %0d", where, k));
    end
    expect_status(1'b0, 1'b0, $sformatf("%s, after the plain misses", where), count);
  endtask

  // a set filled with the given marks, hits to the touched ways in way order, the cap written to
  // the count, sector misses held in the pending ways, and a line that qualifies or not missing
  // into the set
  task case_cap_rule(bit [5:0] set, bit [7:0] marked, bit qualify, bit [7:0] pending = 8'h00,
                     bit [7:0] touched = 8'h00);
    bit [39:0] lines [8];
    bit [39:0] incoming;
    bit [31:0] status;
    bit [7:0] marks;
    int order [$];
    int victim;
    int demoted;
    int count;
    string where;
    where = $sformatf("set %0d marked %b touched %b pending %b, %s", set, marked, touched, pending,
                      qualify ? "qualifying miss" : "plain miss");

    reg_write(REG_CAP, 32'h200);
    fill_set(set, marked, lines);
    for (int way = 0; way < 8; way++) order.push_back(way);
    for (int way = 0; way < 8; way++) begin
      if (touched[way]) begin
        read(lines[way]);
        make_newest(order, way);
      end
    end
    wait_quiet();
    reg_read(REG_STATUS, status);
    count = int'(status[9:0]);
    reg_write(REG_CAP, 32'(count));

    mc.hold_fills = 1'b1;
    for (int way = 0; way < 8; way++) begin
      if (pending[way]) begin
        read(sector_of(lines[way], 1));
        make_newest(order, way);
      end
    end
    incoming = qualify ? window_line(0, set, 1'b1) : fresh_line(set);
    read(incoming);
    settle();

    // the oldest unmarked way with no pending sector, else the oldest marked one
    victim = -1;
    foreach (order[i]) begin
      if (victim < 0 && !pending[order[i]] && !marked[order[i]]) victim = order[i];
    end
    foreach (order[i]) begin
      if (victim < 0 && !pending[order[i]]) victim = order[i];
    end
    expect_way(incoming, victim, where);
    make_newest(order, victim);

    // removing a marked victim's mark leaves the count below the cap, so only an unmarked
    // victim can meet the rule
    marks = marked;
    if (marked[victim] && !qualify) begin
      marks[victim] = 1'b0;
      count--;
    end else if (!marked[victim] && qualify && marked != 8'h00 && model.revision == "B") begin
      demoted = -1;
      for (int way = 7; way >= 0; way--) begin
        if (marked[way]) demoted = way;
      end
      marks[demoted] = 1'b0;
      marks[victim] = 1'b1;
    end
    expect_status(1'b0, 1'b0, where, count);
    expect_victims(set, order, marks, marks == 8'hFF ? 1 : 8 - $countones(marks), count, where);
  endtask

  task test_cap_rule();
    set_window(0, 28'h0100000, 28'h1000, 8'd128, 1'b1);
    case_cap_rule(6'd1, 8'b0010_0110, 1'b1);
    case_cap_rule(6'd2, 8'b1000_0000, 1'b1);
    case_cap_rule(6'd3, 8'b0000_0001, 1'b1);
    case_cap_rule(6'd4, 8'b1111_1110, 1'b1);
    case_cap_rule(6'd5, 8'b0000_0000, 1'b1);
    case_cap_rule(6'd6, 8'b0010_0110, 1'b0);
    case_cap_rule(6'd7, 8'b1111_1111, 1'b1);
    case_cap_rule(6'd8, 8'b1111_0000, 1'b1, 8'b0000_1111);
    case_cap_rule(6'd9, 8'b0000_1000, 1'b1, 8'b0000_1000);
    case_cap_rule(6'd10, 8'b0010_0000, 1'b1, 8'b0000_0011);
    case_cap_rule(6'd11, 8'b1111_1111, 1'b1, 8'b0000_0000, 8'b0000_0001);
    case_cap_rule(6'd12, 8'b0010_0110, 1'b1, 8'b0000_0000, 8'b0000_1001);
    case_cap_rule(6'd13, 8'b1111_0001, 1'b1, 8'b0000_0110, 8'b0001_0001);
    reg_write(REG_CAP, 32'h200);
  endtask

  // the cap written below the count while hits stream: misses into two marked sets ahead of the
  // walker, one with an unmarked victim and one with every way marked, each followed by a plain
  // miss that shows the marks
  task test_cap_lowered();
    bit [39:0] lines [8];
    bit [39:0] resident [$];
    bit [39:0] line;
    bit [39:0] qualifying_a;
    bit [39:0] plain_a;
    bit [39:0] qualifying_b;
    bit [39:0] plain_b;
    bit [31:0] status;
    int count;
    int lowered;
    longint accepted_cycle;
    bit stop_hits;
    bit done;

    set_window(0, 28'h0100000, 28'h1000, 8'd128, 1'b1);
    reg_write(REG_CAP, 32'h200);
    fill_set(6'd60, 8'b0010_0110, lines);
    fill_set(6'd61, 8'b1111_1111, lines);
    line = fresh_line(6'd20);
    line_sectors(line[39:13], 6'd20, resident);
    foreach (resident[i]) read(resident[i]);
    wait_quiet();
    reg_read(REG_STATUS, status);
    count = int'(status[9:0]);
    check_count("marks before the cap is lowered");
    lowered = count - 3;

    qualifying_a = window_line(0, 6'd60, 1'b1);
    plain_a = fresh_line(6'd60);
    qualifying_b = window_line(0, 6'd61, 1'b1);
    plain_b = fresh_line(6'd61);
    mc.hold_fills = 1'b1;
    axil.write_accepted = 1'b0;
    stop_hits = 1'b0;
    fork
      begin
        clocks(20);
        axil.write(REG_CAP, 32'(lowered), 4'hF, done);
      end
      while (!stop_hits) begin
        read(resident[$urandom_range(3)]);
        clocks(2);
      end
      begin
        while (!axil.write_accepted) @(negedge vif.clk);
        accepted_cycle = vif.cycle;
        // the cap reaches the core within four cycles, and the walk it requests clears no
        // marks of these sets before it reaches set 60
        clocks(6);
        model.hold_walks = 1'b1;
        model.write_register(REG_CAP, 32'(lowered), 4'hF, vif.cycle);
        stop_hits = 1'b1;
        read(qualifying_a);
        read(plain_a);
        read(qualifying_b);
        read(plain_b);
        wait_misses_sent();
        expect_status(1'b1, 1'b0, "misses ahead of the walker with the cap below the count", count - 2);
        if (vif.cycle - accepted_cycle > 100)
          bench_error($sformatf("the misses took %0d cycles, so the walker may have reached their sets",
                                vif.cycle - accepted_cycle));
      end
    join
    if (!done) bench_error("the cap write was not answered");

    // in set 60 Rev B gives way 1's mark to the new line in way 0, so the plain miss takes way 1
    // where Rev A takes way 3; in set 61 the marked victim's removal leaves the count above the
    // cap, so the new line goes in unmarked and the plain miss takes the oldest marked way
    expect_way(qualifying_a, 0, "a qualifying miss above the cap with an unmarked victim");
    expect_way(plain_a, model.revision == "B" ? 1 : 3, "a plain miss behind it");
    expect_way(qualifying_b, 0, "a qualifying miss above the cap with a marked victim");
    expect_way(plain_b, 1, "a plain miss behind it");
    settle();
    wait_walk_done();
    model.release_walks();
    expect_status(1'b0, 1'b0, "after the walk", 0);
    reg_write(REG_CAP, 32'h200);
  endtask

  // sets the flag with a command during a walk, and waits for the walk's end when asked
  task overlap_walks(bit wait_end);
    reg_write(REG_COMMAND, 32'h1);
    clocks(20);
    reg_write(REG_COMMAND, 32'h1);
    if (wait_end) wait_walk_done();
  endtask

  task test_overlap_flag();
    bit flag;
    int marked;
    flag = model.revision == "B";

    expect_status(1'b0, 1'b0, "before any walk");
    reg_write(REG_COMMAND, 32'h1);
    expect_status(1'b1, 1'b0, "a walk started on an idle walker");
    wait_walk_done();
    expect_status(1'b0, 1'b0, "after that walk");

    // the second command restarts the walk, which ends about 130 cycles after it
    reg_write(REG_COMMAND, 32'h1);
    clocks(40);
    reg_write(REG_COMMAND, 32'h1);
    expect_status(1'b1, flag, "a command during a walk");
    clocks(80);
    expect_walk_busy("a restarted walk past the first walk's end");
    wait_walk_done();
    expect_status(1'b0, flag, "after the restarted walk");

    // only a one written to bit 17 under its byte strobe clears the flag
    reg_write(REG_STATUS, 32'h0000_0000);
    expect_status(1'b0, flag, "a write of zero");
    reg_write(REG_STATUS, 32'hFFFD_FFFF);
    expect_status(1'b0, flag, "a write of ones but bit 17");
    reg_write(REG_STATUS, 32'h0002_0000, 4'b1011);
    expect_status(1'b0, flag, "a one in bit 17 with its byte strobe low");
    reg_write(REG_STATUS, 32'h0002_0000, 4'b0100);
    expect_status(1'b0, 1'b0, "a one in bit 17");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_status(1'b0, 1'b0, "a write of ones to a clear flag");

    // during a walk, writes that request none leave the flag clear and a cap write below the
    // count sets it; the marks lie in sets the walker does not reach in the meantime
    set_window(0, 28'h0100000, 28'h1000, 8'd255, 1'b1);
    reg_write(REG_CAP, 32'h200);
    for (int k = 0; k < 6; k++) read(window_line(0, 6'(58 + k), 1'b1));
    wait_quiet();
    check_count("marks ahead of the walker");
    marked = model.count;
    model.hold_walks = 1'b1;
    reg_write(REG_COMMAND, 32'h1);
    reg_write(REG_COMMAND, 32'h0);
    reg_write(REG_COMMAND, 32'h1, 4'b1110);
    reg_write(REG_CAP, 32'(marked));
    expect_status(1'b1, 1'b0, "writes during a walk that request no walk", marked);
    reg_write(REG_CAP, 32'(marked - 1));
    expect_status(1'b1, flag, "a cap write below the count during a walk", marked);
    wait_walk_done();
    model.release_walks();
    expect_status(1'b0, flag, "after the cap walk", 0);
    reg_write(REG_CAP, 32'h200);

    // the flag is core state, so a control reset keeps it and a core reset clears it
    reg_write(REG_STATUS, 32'h0002_0000);
    overlap_walks(1'b1);
    pulse_ctl(0.45);
    wait_ctl_ready();
    expect_status(1'b0, flag, "after a control reset");
    pulse_core(0.3);
    wait_core_ready();
    expect_status(1'b0, 1'b0, "after a core reset");
    reg_write(REG_COMMAND, 32'h1);
    expect_status(1'b1, 1'b0, "a walk started after a core reset");
    wait_walk_done();

    // the same with the walk still running at each reset
    overlap_walks(1'b0);
    pulse_ctl(0.7);
    wait_ctl_ready();
    expect_status(1'b1, flag, "after a control reset during a walk");
    pulse_core(0.6);
    wait_core_ready();
    expect_status(1'b0, 1'b0, "after a core reset during a walk");
    overlap_walks(1'b0);
    pulse_both(0.2, 1'b0, 3);
    wait_core_ready();
    wait_ctl_ready();
    expect_status(1'b0, 1'b0, "after both resets during a walk");
  endtask

  task test_rev_b();
    test_cap_rule();
    reg_write(REG_COMMAND, 32'h1);
    wait_walk_done();
    check_count("after clearing the marks");
    test_cap_lowered();
    test_overlap_flag();
  endtask

  task run(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "same_set": test_same_set();
      "misses": test_misses();
      "persist": test_persist();
      "ecc": test_ecc();
      "regs": test_regs();
      "resets": test_resets();
      "review": test_review();
      "random": test_random();
      "cap_rule": test_cap_rule();
      "cap_lowered": test_cap_lowered();
      "overlap_flag": test_overlap_flag();
      "rev_b": test_rev_b();
      default: bench_error($sformatf("unknown test %s", name));
    endcase
  endtask

endclass
