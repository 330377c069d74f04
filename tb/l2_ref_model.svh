class l2_ref_model;

  typedef struct {
    bit         write;
    bit         partial;
    bit [34:0]  sector;
    bit [255:0] wdata;
    bit [31:0]  mask;
    longint     accept_cycle;
    bit [255:0] image_data;
    bit         exact;
    bit         wait_fill;
    bit         hit;
    bit [255:0] data;
    bit [3:0]   skip;
    bit [1:0]   err;
    bit [1:0]   err_care;
  } expect_t;

  typedef struct {
    bit [1:0]   states [WAYS][SECTORS];
    bit [2:0]   ages [WAYS];
    bit         marks [WAYS];
    int         count;
  } set_state_t;

  typedef struct {
    request_t request;
    int       cause;
    bit       ready;
    bit [2:0] way;
  } replay_t;

  localparam int CAUSE_FILL = 0;
  localparam int CAUSE_ORDER = 1;
  localparam int CAUSE_WAY = 2;

  localparam int WALK_IDLE = 0;
  localparam int WALK_BUSY = 1;
  localparam int WALK_UNSURE = 2;

  // a walk takes at least 127 cycles from its request strobe, and the model hears of a register
  // write a few cycles off that strobe, so a request this soon after the last surely finds it busy
  localparam longint WALK_SURE_CYCLES = 100;

  // design revision, "A" or "B"
  string      revision;

  // memory image: entry 0 is what memory holds, the last entry the value a read must return
  bit [255:0] history [bit [34:0]][$];
  int         writes_open [bit [34:0]];
  expect_t    outstanding [bit [7:0]];
  bit         id_busy [256];
  int         ids_in_use;

  // exact model of the cache, valid from a core reset while requests are serialized
  bit         exact_mode;
  bit [26:0]  tags [SETS][WAYS];
  bit [1:0]   states [SETS][WAYS][SECTORS];
  // the use order as ages, 7 the least recently used
  bit [2:0]   ages [SETS][WAYS];
  bit         marks [SETS][WAYS];
  bit [255:0] copy_data [SETS][WAYS][SECTORS];
  bit [31:0]  copy_check [SETS][WAYS][SECTORS];
  int         count;
  miss_entry_t expected_misses [$];
  replay_t    replays [$];
  bit [7:0]   hit_order [$];

  // control registers as written
  bit [9:0]   cap;
  bit [27:0]  window_base [4];
  bit [27:0]  window_size [4];
  bit [7:0]   window_ratio [4];
  bit         window_enable [4];
  bit [17:0]  inject_fields;
  bit         inject_armed;

  // walker and walk overlap flag. The walk's length is not modelled, so the walker is known idle
  // only once a test has seen it end, and the flag is unknown after a request that may have come
  // after that end.
  int         walker;
  longint     walk_start;
  bit         overlap;
  bit         overlap_known;
  // a requested walk clears no marks until release_walks, for traffic ahead of the walker
  bit         hold_walks;

  // statistics
  int unsigned responses;
  int unsigned reads;
  int unsigned writes;
  int unsigned evicts_checked;
  int unsigned misses_checked;
  int unsigned fills_seen;
  int unsigned hits_predicted;
  int unsigned misses_predicted;
  int unsigned replays_predicted;
  bit          last_hit;

  function new(string revision = "A");
    this.revision = revision;
    if (revision != "A" && revision != "B") bench_error($sformatf("unknown revision %s", revision));
    cap = 10'h200;
    exact_reset();
    walk_reset();
  endfunction

  // identifiers

  function int free_ids();
    return 256 - ids_in_use;
  endfunction

  function bit [7:0] allocate_id();
    int start;
    int id;
    start = $urandom_range(255);
    for (int k = 0; k < 256; k++) begin
      id = (start + k) % 256;
      if (!id_busy[id]) begin
        id_busy[id] = 1'b1;
        ids_in_use++;
        return 8'(id);
      end
    end
    bench_error("no free request identifier");
    return 8'd0;
  endfunction

  function void release_id(bit [7:0] id);
    if (id_busy[id]) begin
      id_busy[id] = 1'b0;
      ids_in_use--;
    end
  endfunction

  // memory image

  function bit [255:0] current(bit [34:0] sector);
    if (history.exists(sector)) return history[sector][history[sector].size() - 1];
    return initial_sector(sector);
  endfunction

  function bit [255:0] memory_value(bit [34:0] sector);
    if (history.exists(sector)) return history[sector][0];
    return initial_sector(sector);
  endfunction

  function void append(bit [34:0] sector, bit [255:0] value);
    if (!history.exists(sector)) history[sector].push_back(initial_sector(sector));
    history[sector].push_back(value);
  endfunction

  // once every write to a sector is answered, only its newest value can still leave as an evict
  function void collapse(bit [34:0] sector);
    bit [255:0] newest;
    if (!history.exists(sector)) return;
    while (history[sector].size() > 2) begin
      newest = history[sector].pop_back();
      void'(history[sector].pop_back());
      history[sector].push_back(newest);
    end
  endfunction

  function bit words_match(bit [255:0] expected, bit [255:0] actual, bit [3:0] skip);
    for (int j = 0; j < 4; j++) begin
      if (!skip[j] && expected[64*j +: 64] != actual[64*j +: 64]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // crossbar

  function void accept(request_t request, longint cycle);
    expect_t entry;
    bit [34:0] sector;
    sector = request.addr[39:5];
    if (outstanding.exists(request.id))
      bench_error($sformatf("request id %0d accepted while it is outstanding", request.id));
    entry = '{default: '0};
    entry.write = request.write;
    entry.partial = request.write && request.mask != '1;
    entry.sector = sector;
    entry.wdata = request.data;
    entry.mask = request.mask;
    entry.accept_cycle = cycle;
    entry.err_care = 2'b11;
    if (request.write) begin
      append(sector, entry.partial ? merge_bytes(current(sector), request.data, request.mask) : request.data);
      if (writes_open.exists(sector)) writes_open[sector]++;
      else writes_open[sector] = 1;
      writes++;
    end else begin
      entry.image_data = current(sector);
      reads++;
    end
    outstanding[request.id] = entry;
    if (exact_mode) exact_request(request, 1'b0);
  endfunction

  function longint response(bit [7:0] id, logic [255:0] data, logic [1:0] err, longint cycle);
    expect_t entry;
    if (!outstanding.exists(id)) begin
      bench_error($sformatf("response with id %0d, which has no request outstanding", id));
      return -1;
    end
    entry = outstanding[id];
    outstanding.delete(id);
    release_id(id);
    responses++;
    last_hit = entry.exact && entry.hit;
    foreach (hit_order[i]) begin
      if (hit_order[i] == id) begin
        if (i != 0) bench_error($sformatf("response to hit id %0d overtook the hit id %0d accepted before it", id, hit_order[0]));
        hit_order.delete(i);
        break;
      end
    end

    if (entry.write) begin
      writes_open[entry.sector]--;
      if (writes_open[entry.sector] == 0) collapse(entry.sector);
      if (data !== 256'b0)
        bench_error($sformatf("write response id %0d carries data %h", id, data));
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (!(entry.exact && entry.skip[j]) && data[64*j +: 64] !== entry.image_data[64*j +: 64])
          bench_error($sformatf("read id %0d of sector %h word %0d returned %h, expected %h",
                                id, {entry.sector, 5'b0}, j, data[64*j +: 64], entry.image_data[64*j +: 64]));
      end
    end

    if (entry.exact) begin
      if (entry.wait_fill) begin
        bench_error($sformatf("response id %0d arrived before the fill of its miss", id));
      end else begin
        for (int j = 0; j < 4; j++) begin
          if (!entry.write && !entry.skip[j] && data[64*j +: 64] !== entry.data[64*j +: 64])
            bench_error($sformatf("read id %0d word %0d returned %h, the cache holds %h",
                                  id, j, data[64*j +: 64], entry.data[64*j +: 64]));
        end
        if ((err & entry.err_care) !== (entry.err & entry.err_care))
          bench_error($sformatf("response id %0d to sector %h has err %b, expected %b",
                                id, {entry.sector, 5'b0}, err, entry.err));
      end
    end else if (err !== 2'b00) begin
      bench_error($sformatf("response id %0d to sector %h has err %b", id, {entry.sector, 5'b0}, err));
    end
    return cycle - entry.accept_cycle;
  endfunction

  // miss port

  function string describe(miss_entry_t entry);
    return $sformatf("kind %0d addr %h way %0d id %0d mask %h err %0d",
                     entry.kind, {entry.addr, 5'b0}, entry.way, entry.id, entry.mask, entry.err);
  endfunction

  function void compare_entry(miss_entry_t expected, miss_entry_t actual);
    bit match;
    match = actual.kind == expected.kind && actual.addr == expected.addr && actual.way == expected.way
            && actual.id == expected.id && actual.mask == expected.mask && actual.err == expected.err;
    if (expected.kind == KIND_EVICT) begin
      match &= words_match(expected.data, actual.data, expected.skip);
    end else if (expected.kind == KIND_WRITE) begin
      match &= merge_bytes(256'b0, actual.data, expected.mask) == merge_bytes(256'b0, expected.data, expected.mask);
    end else begin
      match &= actual.data == 256'b0;
    end
    if (!match)
      bench_error($sformatf("miss port sent %s, expected %s", describe(actual), describe(expected)));
  endfunction

  function void miss_entry(miss_entry_t entry);
    miss_entry_t expected;
    expect_t request;
    bit [3:0] skip;
    skip = 4'b0;
    if (exact_mode) begin
      if (expected_misses.size() == 0) begin
        bench_error($sformatf("miss port sent %s, which the cache state does not call for", describe(entry)));
      end else begin
        expected = expected_misses.pop_front();
        compare_entry(expected, entry);
        skip = expected.skip;
      end
    end

    case (entry.kind)
      KIND_EVICT: begin
        evicts_checked++;
        if (entry.id != 8'd0 || entry.mask != '1)
          bench_error($sformatf("evict entry %s must have id 0 and a full mask", describe(entry)));
        evict_history(entry, skip);
      end
      KIND_READ, KIND_WRITE: begin
        misses_checked++;
        if (!outstanding.exists(entry.id)) begin
          bench_error($sformatf("miss entry %s has no request outstanding", describe(entry)));
        end else begin
          request = outstanding[entry.id];
          if (request.sector != entry.addr || request.write != (entry.kind == KIND_WRITE) || entry.err)
            bench_error($sformatf("miss entry %s does not match its request", describe(entry)));
          if (entry.kind == KIND_READ && (entry.data != 256'b0 || entry.mask != 32'b0))
            bench_error($sformatf("read miss entry %s carries data or mask", describe(entry)));
          if (entry.kind == KIND_WRITE && (entry.mask != request.mask ||
              merge_bytes(256'b0, entry.data, request.mask) != merge_bytes(256'b0, request.wdata, request.mask)))
            bench_error($sformatf("write miss entry %s carries other data or mask than its request", describe(entry)));
        end
      end
      default: bench_error($sformatf("miss port sent kind %0d", entry.kind));
    endcase
  endfunction

  function void evict_history(miss_entry_t entry, bit [3:0] skip);
    bit [34:0] sector;
    int found;
    sector = entry.addr;
    if (!history.exists(sector)) history[sector].push_back(initial_sector(sector));
    found = -1;
    for (int k = history[sector].size() - 1; k >= 0; k--) begin
      if (words_match(history[sector][k], entry.data, skip)) begin
        found = k;
        break;
      end
    end
    if (found < 0)
      bench_error($sformatf("evict of sector %h carries data it never held since memory last had it", {sector, 5'b0}));
    else if (found != history[sector].size() - 1 && writes_open[sector] == 0)
      bench_error($sformatf("evict of sector %h carries an old value, not the last one written", {sector, 5'b0}));
    for (int k = 0; k < found; k++) void'(history[sector].pop_front());
    history[sector][0] = entry.data;
  endfunction

  // a miss for another line has taken this line's way, so its dirty data must have left already
  function void line_replaced(bit [32:0] line);
    bit [34:0] sector;
    for (int s = 0; s < 4; s++) begin
      sector = {line, 2'(s)};
      if (!history.exists(sector)) continue;
      if (writes_open.exists(sector) && writes_open[sector] != 0) continue;
      if (history[sector][history[sector].size() - 1] != history[sector][0])
        bench_error($sformatf("line %h was replaced while sector %0d held written data that was never evicted",
                              {line, 7'b0}, s));
    end
  endfunction

  function void fill(bit [5:0] set, bit [2:0] way, bit [1:0] sector, bit [7:0] id,
                     bit [255:0] data, bit dirty, bit err);
    fills_seen++;
    if (!outstanding.exists(id)) bench_error($sformatf("fill with id %0d, which has no request outstanding", id));
    if (exact_mode) exact_fill(set, way, sector, id, data, dirty, err);
  endfunction

  // resets

  function void core_reset();
    outstanding.delete();
    writes_open.delete();
    foreach (id_busy[i]) id_busy[i] = 1'b0;
    ids_in_use = 0;
    foreach (history[sector]) begin
      while (history[sector].size() > 1) void'(history[sector].pop_back());
    end
    exact_reset();
    walk_reset();
  endfunction

  function void walk_reset();
    walker = WALK_IDLE;
    overlap = 1'b0;
    overlap_known = 1'b1;
  endfunction

  function void ctl_reset();
    cap = 10'h200;
    for (int i = 0; i < 4; i++) begin
      window_base[i] = '0;
      window_size[i] = '0;
      window_ratio[i] = '0;
      window_enable[i] = 1'b0;
    end
    inject_fields = '0;
    inject_armed = 1'b0;
  endfunction

  function void exact_reset();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int s = 0; s < SECTORS; s++) states[set][way][s] = INVALID;
        ages[set][way] = 3'(7 - way);
        marks[set][way] = 1'b0;
      end
    end
    count = 0;
    expected_misses.delete();
    replays.delete();
    hit_order.delete();
    inject_armed = 1'b0;
  endfunction

  // control registers

  function bit [31:0] register_value(bit [11:0] addr);
    bit [11:0] word;
    int window;
    word = {addr[11:2], 2'b00};
    case (word)
      REG_STATUS: return {14'b0, overlap & overlap_known, 7'b0, 10'(count)};
      REG_CAP: return {22'b0, cap};
      REG_COMMAND: return 32'b0;
      REG_ECC_INJECT: return {inject_armed, 13'b0, inject_fields};
      default: begin
        if (word >= 12'h010 && word <= 12'h04B) begin
          window = int'(word[11:4]) - 1;
          case (word[3:2])
            2'd0: return {4'b0, window_base[window]};
            2'd1: return {4'b0, window_size[window]};
            2'd2: return {window_enable[window], 23'b0, window_ratio[window]};
            default: return 32'b0;
          endcase
        end
        return 32'b0;
      end
    endcase
  endfunction

  function void write_register(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, longint cycle);
    bit [11:0] word;
    bit [31:0] value;
    int window;
    word = {addr[11:2], 2'b00};
    value = register_value(word);
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
    end
    case (word)
      REG_STATUS: begin
        if (strb[2] && data[17]) begin
          overlap = 1'b0;
          overlap_known = 1'b1;
        end
      end
      REG_CAP: begin
        cap = value[9:0];
        // while a walk may run, the core's count can exceed the model's, which has cleared
        // marks the walker has not reached
        if (32'(cap) < count) begin
          walk_request(cycle, !exact_mode);
          if (!hold_walks) walk();
        end else if (!exact_mode || (walker != WALK_IDLE && !hold_walks)) begin
          walk_request(cycle, 1'b1);
        end
      end
      REG_COMMAND: begin
        if (strb[0] && data[0]) begin
          walk_request(cycle, 1'b0);
          if (!hold_walks) walk();
        end
      end
      REG_ECC_INJECT: begin
        inject_fields = value[17:0];
        inject_armed = value[31];
      end
      default: begin
        if (word >= 12'h010 && word <= 12'h04B) begin
          window = int'(word[11:4]) - 1;
          case (word[3:2])
            2'd0: window_base[window] = value[27:0];
            2'd1: window_size[window] = value[27:0];
            2'd2: begin
              window_ratio[window] = value[7:0];
              window_enable[window] = value[31];
            end
            default: ;
          endcase
        end
      end
    endcase
  endfunction

  // a walk request strobe in the core, or one that may have happened
  function void walk_request(longint cycle, bit maybe);
    bit surely_busy;
    surely_busy = walker == WALK_BUSY && cycle - walk_start < WALK_SURE_CYCLES;
    if (revision == "B" && walker != WALK_IDLE) begin
      if (surely_busy && !maybe) begin
        overlap = 1'b1;
        overlap_known = 1'b1;
      end else if (!(overlap_known && overlap)) begin
        overlap_known = 1'b0;
      end
    end
    if (!maybe) begin
      walker = WALK_BUSY;
      walk_start = cycle;
    end else if (!surely_busy) begin
      walker = WALK_UNSURE;
    end
  endfunction

  function void walk_ended();
    walker = WALK_IDLE;
  endfunction

  // the end state of held walks, which the traffic in between must have kept ahead of the walker
  function void release_walks();
    hold_walks = 1'b0;
    walk();
  endfunction

  // the walk's end state: every mark present at the request is gone
  function void walk();
    for (int set = 0; set < SETS; set++) clear_marks_of_set(set);
  endfunction

  function void clear_marks_of_set(int set);
    for (int way = 0; way < WAYS; way++) begin
      if (marks[set][way]) begin
        marks[set][way] = 1'b0;
        count--;
      end
    end
  endfunction

  function int count_marks();
    int total;
    total = 0;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) total += marks[set][way];
    end
    return total;
  endfunction

  // persisting classification

  function bit classify(bit [39:0] addr);
    bit [27:0] page;
    bit [7:0] hash;
    page = addr[39:12];
    hash = line_hash(addr);
    for (int i = 0; i < 4; i++) begin
      if (window_enable[i] && page >= window_base[i] &&
          {1'b0, page} < {1'b0, window_base[i]} + {1'b0, window_size[i]} && hash < window_ratio[i])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // exact cache model

  function bit way_valid(int set, int way);
    for (int s = 0; s < SECTORS; s++) begin
      if (states[set][way][s] != INVALID) return 1'b1;
    end
    return 1'b0;
  endfunction

  function bit way_pending(int set, int way);
    for (int s = 0; s < SECTORS; s++) begin
      if (states[set][way][s] == PENDING) return 1'b1;
    end
    return 1'b0;
  endfunction

  function int find_way(bit [39:0] addr);
    for (int way = 0; way < WAYS; way++) begin
      if (way_valid(addr[12:7], way) && tags[addr[12:7]][way] == addr[39:13]) return way;
    end
    return -1;
  endfunction

  function void touch(int set, int way);
    bit [2:0] old_age;
    old_age = ages[set][way];
    for (int other = 0; other < WAYS; other++) begin
      if (ages[set][other] < old_age) ages[set][other]++;
    end
    ages[set][way] = 3'd0;
  endfunction

  function void promote(int set, int way, bit qualify);
    if (qualify && !marks[set][way] && count < 32'(cap)) begin
      marks[set][way] = 1'b1;
      count++;
    end
  endfunction

  // Rev B at the cap: the lowest-numbered marked way gives its mark to the new line
  function void demote(int set, int victim);
    for (int way = 0; way < WAYS; way++) begin
      if (marks[set][way]) begin
        marks[set][way] = 1'b0;
        marks[set][victim] = 1'b1;
        return;
      end
    end
  endfunction

  function int choose_victim(int set);
    int victim;
    victim = -1;
    for (int way = 0; way < WAYS; way++) begin
      if (!way_pending(set, way) && !marks[set][way] && (victim < 0 || ages[set][way] > ages[set][victim]))
        victim = way;
    end
    if (victim >= 0) return victim;
    for (int way = 0; way < WAYS; way++) begin
      if (!way_pending(set, way) && (victim < 0 || ages[set][way] > ages[set][victim]))
        victim = way;
    end
    return victim;
  endfunction

  // every sector write takes an armed injection
  function void store(int set, int way, int sector, bit [255:0] data, bit [3:0] poison);
    bit [31:0] check;
    int word;
    int position;
    check = ecc_encode_sector(data);
    for (int j = 0; j < 4; j++) begin
      if (poison[j]) check[8*j +: 8] ^= 8'h03;
    end
    if (inject_armed) begin
      word = inject_fields[17:16];
      for (int flip = 0; flip < 2; flip++) begin
        if (inject_fields[8*flip + 7]) begin
          position = inject_fields[8*flip +: 7];
          if (position < 64) data[64*word + position] ^= 1'b1;
          else if (position < 72) check[8*word + position - 64] ^= 1'b1;
        end
      end
      inject_armed = 1'b0;
    end
    copy_data[set][way][sector] = data;
    copy_check[set][way][sector] = check;
  endfunction

  function void read_copy(int set, int way, int sector,
                          output bit [255:0] data, output bit [3:0] corrected, output bit [3:0] bad);
    bit [63:0] fixed;
    int status;
    for (int j = 0; j < 4; j++) begin
      status = ecc_decode(copy_data[set][way][sector][64*j +: 64], copy_check[set][way][sector][8*j +: 8], fixed);
      data[64*j +: 64] = fixed;
      corrected[j] = status == 1;
      bad[j] = status == 2;
    end
  endfunction

  function void add_replay(request_t request, int cause, int way, bit front);
    replay_t entry;
    entry.request = request;
    entry.cause = cause;
    entry.ready = 1'b0;
    entry.way = 3'(way);
    if (front) replays.push_front(entry);
    else replays.push_back(entry);
    outstanding[request.id].exact = 1'b1;
    outstanding[request.id].wait_fill = 1'b1;
    replays_predicted++;
  endfunction

  function void expect_evict(int set, int way, int sector);
    miss_entry_t entry;
    bit [3:0] corrected;
    entry = '{default: '0};
    entry.kind = KIND_EVICT;
    entry.addr = {tags[set][way], 6'(set), 2'(sector)};
    entry.way = 3'(way);
    entry.mask = '1;
    read_copy(set, way, sector, entry.data, corrected, entry.skip);
    entry.err = |entry.skip;
    expected_misses.push_back(entry);
  endfunction

  function void expect_miss(request_t request, int way);
    miss_entry_t entry;
    entry = '{default: '0};
    entry.kind = request.write ? KIND_WRITE : KIND_READ;
    entry.addr = request.addr[39:5];
    entry.way = 3'(way);
    entry.id = request.id;
    entry.data = request.write ? request.data : 256'b0;
    entry.mask = request.write ? request.mask : 32'b0;
    expected_misses.push_back(entry);
    outstanding[request.id].exact = 1'b1;
    outstanding[request.id].wait_fill = 1'b1;
    outstanding[request.id].hit = 1'b0;
    misses_predicted++;
  endfunction

  function void exact_hit(request_t request, int set, int way, int sector, bit qualify);
    bit [255:0] old_data;
    bit [3:0] corrected;
    bit [3:0] bad;
    bit [3:0] covered;
    bit [3:0] poison;
    hits_predicted++;
    touch(set, way);
    promote(set, way, qualify);
    outstanding[request.id].exact = 1'b1;
    outstanding[request.id].wait_fill = 1'b0;
    outstanding[request.id].hit = 1'b1;
    outstanding[request.id].skip = 4'b0;
    outstanding[request.id].err = 2'b00;
    outstanding[request.id].err_care = 2'b11;
    if (!request.write) begin
      read_copy(set, way, sector, old_data, corrected, bad);
      outstanding[request.id].data = old_data;
      outstanding[request.id].skip = bad;
      outstanding[request.id].err = {|bad, |corrected};
    end else if (request.mask == '1) begin
      store(set, way, sector, request.data, 4'b0);
      states[set][way][sector] = DIRTY;
    end else begin
      // the response describes the words the write keeps, since a word under a full mask is replaced
      read_copy(set, way, sector, old_data, corrected, bad);
      covered = covered_words(request.mask);
      poison = bad & ~covered;
      store(set, way, sector, merge_bytes(old_data, request.data, request.mask), poison);
      states[set][way][sector] = DIRTY;
      outstanding[request.id].err = {|poison, |(corrected & ~covered)};
    end
  endfunction

  function void exact_request(request_t request, bit from_replay);
    int set;
    int sector;
    int hit_way;
    int victim;
    bit victim_marked;
    bit qualify;
    set = request.addr[12:7];
    sector = request.addr[6:5];

    if (!from_replay) begin
      foreach (replays[i]) begin
        if (replays[i].request.addr[39:5] == request.addr[39:5]) begin
          add_replay(request, CAUSE_ORDER, 0, 1'b0);
          return;
        end
      end
    end

    hit_way = find_way(request.addr);
    qualify = classify(request.addr);

    if (hit_way >= 0 && states[set][hit_way][sector] == PENDING) begin
      add_replay(request, CAUSE_FILL, hit_way, from_replay);
      return;
    end

    if (hit_way >= 0 && states[set][hit_way][sector] != INVALID) begin
      exact_hit(request, set, hit_way, sector, qualify);
      if (!from_replay) hit_order.push_back(request.id);
      return;
    end

    // sector miss
    if (hit_way >= 0) begin
      states[set][hit_way][sector] = PENDING;
      touch(set, hit_way);
      promote(set, hit_way, qualify);
      expect_miss(request, hit_way);
      return;
    end

    // line miss
    victim = choose_victim(set);
    if (victim < 0) begin
      add_replay(request, CAUSE_WAY, 0, from_replay);
      return;
    end
    victim_marked = marks[set][victim];
    if (victim_marked) begin
      marks[set][victim] = 1'b0;
      count--;
    end
    for (int s = 0; s < SECTORS; s++) begin
      if (states[set][victim][s] == DIRTY) expect_evict(set, victim, s);
    end
    tags[set][victim] = request.addr[39:13];
    for (int s = 0; s < SECTORS; s++) states[set][victim][s] = s == sector ? PENDING : INVALID;
    touch(set, victim);
    if (qualify && count < 32'(cap)) begin
      marks[set][victim] = 1'b1;
      count++;
    end else if (qualify && !victim_marked && revision == "B") begin
      demote(set, victim);
    end
    expect_miss(request, victim);
  endfunction

  function void exact_fill(int set, int way, int sector, bit [7:0] id, bit [255:0] data, bit dirty, bit err);
    replay_t head;
    if (states[set][way][sector] != PENDING)
      bench_error($sformatf("fill of set %0d way %0d sector %0d, which is not pending", set, way, sector));
    states[set][way][sector] = dirty ? DIRTY : CLEAN;
    store(set, way, sector, data, err ? 4'hF : 4'h0);
    if (outstanding.exists(id)) begin
      outstanding[id].exact = 1'b1;
      outstanding[id].wait_fill = 1'b0;
      outstanding[id].data = dirty ? 256'b0 : data;
      outstanding[id].skip = 4'b0;
      outstanding[id].err = {err, 1'b0};
      outstanding[id].err_care = 2'b11;
    end
    foreach (replays[i]) begin
      if (replays[i].cause == CAUSE_FILL && replays[i].request.addr[12:7] == set &&
          replays[i].way == way && replays[i].request.addr[6:5] == sector)
        replays[i].ready = 1'b1;
      if (replays[i].cause == CAUSE_WAY && replays[i].request.addr[12:7] == set)
        replays[i].ready = 1'b1;
    end
    while (replays.size() > 0 && (replays[0].ready || replays[0].cause == CAUSE_ORDER)) begin
      head = replays.pop_front();
      exact_request(head.request, 1'b1);
    end
  endfunction

  // macro writes that met scan_en high

  function set_state_t save_set(int set);
    set_state_t saved;
    saved.states = states[set];
    saved.ages = ages[set];
    saved.marks = marks[set];
    saved.count = count;
    return saved;
  endfunction

  // the state files kept the set's word, so the answered access changed no state
  function void state_write_lost(int set, set_state_t saved);
    states[set] = saved.states;
    ages[set] = saved.ages;
    marks[set] = saved.marks;
    count = saved.count;
  endfunction

  // the data and check-bit macros kept the sector's old content
  function void array_write_lost(int set, int way, int sector, bit [255:0] data, bit [31:0] check);
    copy_data[set][way][sector] = data;
    copy_check[set][way][sector] = check;
  endfunction

  // a written value that will never reach memory, so reads return the value before it again
  function void write_lost(bit [34:0] sector, bit [255:0] value);
    if (writes_open.exists(sector) && writes_open[sector] != 0)
      bench_error($sformatf("sector %h has writes open where a lost write is recorded", {sector, 5'b0}));
    append(sector, value);
    collapse(sector);
  endfunction

  function void check_drained();
    if (!exact_mode) return;
    foreach (expected_misses[i])
      bench_error($sformatf("the miss port never sent %s", describe(expected_misses[i])));
    expected_misses.delete();
    if (replays.size() != 0) bench_error($sformatf("%0d requests still wait for replay", replays.size()));
    if (count_marks() != count) bench_error("reference model count differs from its marks");
  endfunction

endclass
