class miss_controller;

  typedef struct {
    bit [34:0]  addr;
    bit [2:0]   way;
    bit [7:0]   id;
    bit [255:0] data;
    bit         dirty;
    bit         err;
    longint     due;
    bit         held;
  } fill_t;

  virtual l2_slice_if vif;
  l2_ref_model model;

  // memory behind the slice; a sector never written holds initial_sector
  bit [255:0] memory [bit [34:0]];
  bit         poisoned [bit [34:0]];

  // which line each way holds, as the misses have shown it
  bit [26:0]  resident_tag [SETS][WAYS];
  bit         resident_valid [SETS][WAYS];

  bit         open_miss [bit [34:0]];
  fill_t      fills [$];
  fill_t      current;
  bit         driving;
  bit         ready_q;
  bit         waiting;
  miss_entry_t held_entry;
  miss_entry_t log [$];

  int ready_percent;
  bit hold_ready;
  bit hold_fills;
  bit in_order;
  int delay_min;
  int delay_max;
  int fill_gap;
  longint last_fill_cycle;

  int unsigned misses;
  int unsigned evicts;
  int unsigned fills_sent;

  function new(virtual l2_slice_if vif, l2_ref_model model);
    this.vif = vif;
    this.model = model;
    ready_percent = 100;
    delay_min = 1;
    delay_max = 16;
  endfunction

  function bit busy();
    return fills.size() > 0 || driving;
  endfunction

  function void clear();
    fills.delete();
    open_miss.delete();
    driving = 1'b0;
    waiting = 1'b0;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) resident_valid[set][way] = 1'b0;
    end
  endfunction

  function void release_fill(bit [39:0] addr);
    foreach (fills[i]) begin
      if (fills[i].addr == addr[39:5]) fills[i].held = 1'b0;
    end
  endfunction

  function void release_all();
    foreach (fills[i]) fills[i].held = 1'b0;
  endfunction

  function int count_kind(bit [1:0] kind);
    int total;
    total = 0;
    foreach (log[i]) total += log[i].kind == kind;
    return total;
  endfunction

  function int misses_for(bit [39:0] addr);
    int total;
    total = 0;
    foreach (log[i]) total += log[i].kind != KIND_EVICT && log[i].addr == addr[39:5];
    return total;
  endfunction

  // fills delivered for the listed sectors, counted from the log of fills
  int unsigned delivered [bit [34:0]];

  function int fills_sent_for(bit [39:0] sectors [$]);
    int total;
    total = 0;
    foreach (sectors[i]) begin
      if (delivered.exists(sectors[i][39:5])) total += delivered[sectors[i][39:5]];
    end
    return total;
  endfunction

  function bit [255:0] memory_value(bit [34:0] sector);
    if (memory.exists(sector)) return memory[sector];
    return initial_sector(sector);
  endfunction

  function bit same_entry(miss_entry_t one, miss_entry_t other);
    return one.kind == other.kind && one.addr == other.addr && one.way == other.way && one.id == other.id &&
           one.data == other.data && one.mask == other.mask && one.err == other.err;
  endfunction

  task run();
    fork
      forever begin
        @(negedge vif.rst_n);
        vif.mc_fill_valid = 1'b0;
        clear();
      end
    join_none
    forever begin
      @(posedge vif.clk);
      step();
    end
  endtask

  task step();
    miss_entry_t entry;
    int pick;
    if (vif.rst_n !== 1'b1) begin
      clear();
      vif.mc_fill_valid <= 1'b0;
      ready_q = 1'b0;
      vif.mc_miss_ready <= 1'b0;
      return;
    end

    if (vif.mc_miss_valid === 1'b1) begin
      entry = '{kind: vif.mc_miss_kind, addr: vif.mc_miss_addr, way: vif.mc_miss_way, id: vif.mc_miss_id,
                data: vif.mc_miss_data, mask: vif.mc_miss_mask, err: vif.mc_miss_err, skip: 4'b0};
      if (waiting && !same_entry(entry, held_entry))
        bench_error($sformatf("miss port entry changed before it was taken: %s data %h, then %s data %h",
                              model.describe(held_entry), held_entry.data, model.describe(entry), entry.data));
      if (ready_q) begin
        take(entry);
        waiting = 1'b0;
      end else begin
        waiting = 1'b1;
        held_entry = entry;
      end
    end else begin
      if (vif.mc_miss_valid !== 1'b0) bench_error("mc_miss_valid is unknown");
      else if (waiting) bench_error("mc_miss_valid fell before the entry was taken");
      waiting = 1'b0;
    end

    if (driving && vif.mc_fill_ready === 1'b1) begin
      trace($sformatf("fill %h way %0d id %0d dirty %0d err %0d data %h", {current.addr, 5'b0}, current.way,
                      current.id, current.dirty, current.err, current.data));
      model.fill(current.addr[7:2], current.way, current.addr[1:0], current.id, current.data, current.dirty, current.err);
      open_miss.delete(current.addr);
      if (delivered.exists(current.addr)) delivered[current.addr]++;
      else delivered[current.addr] = 1;
      fills_sent++;
      last_fill_cycle = vif.cycle;
      driving = 1'b0;
    end

    ready_q = !hold_ready && $urandom_range(99) < ready_percent;
    vif.mc_miss_ready <= ready_q;

    if (!driving && vif.cycle >= last_fill_cycle + fill_gap) begin
      pick = -1;
      foreach (fills[i]) begin
        if (!fills[i].held && fills[i].due <= vif.cycle && (pick < 0 || (!in_order && $urandom_range(1) == 1)))
          pick = i;
        if (in_order && pick < 0) break;
      end
      if (pick >= 0) begin
        current = fills[pick];
        fills.delete(pick);
        driving = 1'b1;
        vif.mc_fill_valid <= 1'b1;
        vif.mc_fill_set <= current.addr[7:2];
        vif.mc_fill_way <= current.way;
        vif.mc_fill_sector <= current.addr[1:0];
        vif.mc_fill_id <= current.id;
        vif.mc_fill_data <= current.data;
        vif.mc_fill_dirty <= current.dirty;
        vif.mc_fill_err <= current.err;
      end else begin
        vif.mc_fill_valid <= 1'b0;
      end
    end else if (!driving) begin
      vif.mc_fill_valid <= 1'b0;
    end
  endtask

  function void take(miss_entry_t entry);
    int set;
    bit [26:0] tag;
    fill_t fill;
    set = entry.addr[7:2];
    tag = entry.addr[34:8];
    trace($sformatf("miss port %s", model.describe(entry)));
    model.miss_entry(entry);
    log.push_back(entry);

    if (entry.kind == KIND_EVICT) begin
      evicts++;
      if (!resident_valid[set][entry.way] || resident_tag[set][entry.way] != tag)
        bench_error($sformatf("evict of %h from way %0d, which no longer holds that line", {entry.addr, 5'b0}, entry.way));
      memory[entry.addr] = entry.data;
      poisoned[entry.addr] = entry.err;
      return;
    end

    misses++;
    if (open_miss.exists(entry.addr))
      bench_error($sformatf("second miss for sector %h while its first is outstanding", {entry.addr, 5'b0}));
    for (int way = 0; way < WAYS; way++) begin
      if (way != entry.way && resident_valid[set][way] && resident_tag[set][way] == tag)
        bench_error($sformatf("miss for %h in way %0d while way %0d holds the line", {entry.addr, 5'b0}, entry.way, way));
    end
    if (resident_valid[set][entry.way] && resident_tag[set][entry.way] != tag)
      model.line_replaced({resident_tag[set][entry.way], 6'(set)});
    resident_valid[set][entry.way] = 1'b1;
    resident_tag[set][entry.way] = tag;

    fill.addr = entry.addr;
    fill.way = entry.way;
    fill.id = entry.id;
    fill.dirty = entry.kind == KIND_WRITE;
    fill.data = memory_value(entry.addr);
    fill.err = 1'b0;
    if (poisoned.exists(entry.addr)) fill.err = poisoned[entry.addr];
    if (entry.kind == KIND_WRITE) begin
      fill.data = merge_bytes(fill.data, entry.data, entry.mask);
      if (entry.mask == '1) fill.err = 1'b0;
    end
    fill.due = vif.cycle + $urandom_range(delay_max, delay_min);
    fill.held = hold_fills;
    fills.push_back(fill);
    open_miss[entry.addr] = 1'b1;
  endfunction

endclass
