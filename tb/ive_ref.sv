// ============================================================================
// ive_ref.sv : reference model of the IVE engine
// ============================================================================

package ive_ref_pkg;

  typedef bit [37:0]  addr_t;
  typedef bit [63:0]  mac_t;
  typedef bit [511:0] line_t;

  // Outcome masks
  localparam int OUT_CLEAR = 1;
  localparam int OUT_FAULT = 2;

  // Region decode of a metadata address
  localparam int KIND_UNKNOWN = -2;
  localparam int KIND_MAC     = -1;

  // Register map
  localparam bit [11:0] REG_VERSION       = 12'h000;
  localparam bit [11:0] REG_CONFIG        = 12'h001;
  localparam bit [11:0] REG_STATUS        = 12'h002;
  localparam bit [11:0] REG_MAC_BASE      = 12'h003;
  localparam bit [11:0] REG_LEVEL_BASE    = 12'h010;
  localparam bit [11:0] REG_ROOT          = 12'h020;
  localparam bit [11:0] REG_LINES         = 12'h030;
  localparam bit [11:0] REG_FAULTS        = 12'h031;
  localparam bit [11:0] REG_HITS          = 12'h032;
  localparam bit [11:0] REG_MISSES        = 12'h033;
  localparam bit [11:0] REG_FAULT_ADDR_LO = 12'h040;
  localparam bit [11:0] REG_FAULT_ADDR_HI = 12'h041;

  localparam bit [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam bit [31:0] IDCODE_VALUE  = 32'h1020_1001;

  localparam int STATUS_EARLY_RELEASE  = 0;
  localparam int STATUS_STRAY_RELEASE  = 1;
  localparam int STATUS_STRAY_RESPONSE = 2;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE       = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS       = 4'b1111;

  // ==========================================================================
  // Hashing
  // ==========================================================================

  function automatic mac_t mix64(mac_t value);
    mac_t x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d0_49bb_1331_11eb;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic mac_t hash3(mac_t salt, mac_t first, mac_t second);
    return mix64(mix64(mix64(salt) ^ first) ^ second);
  endfunction

  function automatic mac_t field_of(line_t data, int index);
    return data[64 * index +: 64];
  endfunction

  // ==========================================================================
  // Metadata memory
  // ==========================================================================

  class ive_memory;

    mac_t        salt;
    int          levels;
    addr_t       mac_base;
    addr_t       level_base [12];
    int unsigned data_version [addr_t];
    int unsigned meta_version [addr_t];
    mac_t        mac_override [addr_t];
    mac_t        field_override [bit [41:0]];

    function new(mac_t seed);
      salt = mix64(seed ^ 64'h5eed_1e5e_0000_0001);
      reset_config();
    endfunction

    function void reset_config();
      levels   = 1;
      mac_base = '0;
      foreach (level_base[k])
        level_base[k] = '0;
    endfunction

    function int depth();
      return (levels >= 1 && levels <= 12) ? levels : 12;
    endfunction

    function bit in_region(addr_t a);
      longint unsigned shifted;
      shifted = longint'(a) >> (3 * depth() + 3);
      return shifted == 0;
    endfunction

    function addr_t mac_line(addr_t a);
      return addr_t'(mac_base + (a >> 3));
    endfunction

    function addr_t counter_line(int level, addr_t a);
      return addr_t'(level_base[level] + (longint'(a) >> (3 * (level + 1))));
    endfunction

    // Index of the data line in the field of a level-k line's parent
    function int parent_field(int level, addr_t a);
      return int'((longint'(a) >> (3 * (level + 1))) & 7);
    endfunction

    function int root_index(addr_t a);
      return int'((longint'(a) >> (3 * depth())) & 7);
    endfunction

    // The region whose base is nearest below the address; a tie is unknown
    function int decode(addr_t x, output longint unsigned index);
      longint unsigned best;
      longint unsigned offset;
      longint unsigned count;
      int              kind;
      bit              tie;

      kind  = KIND_MAC;
      best  = longint'(addr_t'(x - mac_base));
      tie   = 1'b0;
      for (int k = 0; k < depth(); k++) begin
        offset = longint'(addr_t'(x - level_base[k]));
        if (offset < best) begin
          best = offset;
          kind = k;
          tie  = 1'b0;
        end else if (offset == best) begin
          tie = 1'b1;
        end
      end
      index = best;
      if (tie)
        return KIND_UNKNOWN;
      count = (kind == KIND_MAC) ? (64'd1 << (3 * depth())) : (64'd1 << (3 * (depth() - kind)));
      if (best >= count)
        return KIND_UNKNOWN;
      return kind;
    endfunction

    function int unsigned data_ver(addr_t a);
      return data_version.exists(a) ? data_version[a] : 0;
    endfunction

    function int unsigned meta_ver(addr_t x);
      return meta_version.exists(x) ? meta_version[x] : 0;
    endfunction

    // MAC that the decryption engine computes over a data line
    function mac_t data_mac(addr_t a);
      return hash3(salt ^ 64'h1, longint'(a), data_ver(a));
    endfunction

    // MAC that the decryption engine computes over a counter line
    function mac_t counter_mac(int level, longint unsigned index);
      addr_t x;
      x = addr_t'(level_base[level] + index);
      return hash3(salt ^ (64'h100 + level), index, meta_ver(x));
    endfunction

    // MAC of a counter line at another version, for replays
    function mac_t counter_mac_at(int level, longint unsigned index, int unsigned version);
      return hash3(salt ^ (64'h100 + level), index, version);
    endfunction

    // Field of a metadata line as stored in memory
    function mac_t field(addr_t x, int j);
      longint unsigned index;
      int              kind;
      bit [41:0]       key;

      key = {x, j[3:0]};
      if (field_override.exists(key))
        return field_override[key];
      kind = decode(x, index);
      if (kind == KIND_MAC)
        return data_mac(addr_t'(8 * index + j));
      if (kind == 0)
        return hash3(salt ^ 64'h200, 8 * index + j, meta_ver(x));
      if (kind > 0)
        return counter_mac(kind - 1, 8 * index + j);
      return hash3(salt ^ 64'h300, longint'(x), j);
    endfunction

    function line_t line_data(addr_t x);
      line_t data;
      for (int j = 0; j < 8; j++)
        data[64 * j +: 64] = field(x, j);
      return data;
    endfunction

    // md_rsp_mac returned with a metadata line
    function mac_t line_mac(addr_t x);
      longint unsigned index;
      int              kind;

      if (mac_override.exists(x))
        return mac_override[x];
      kind = decode(x, index);
      if (kind >= 0)
        return counter_mac(kind, index);
      return hash3(salt ^ 64'h400, longint'(x), 0);
    endfunction

    // Value the root register must hold for the tree in memory
    function mac_t root_value(int r);
      return counter_mac(depth() - 1, r);
    endfunction

    // A write of a data line: new data MAC and new counters up to the root
    function void write_line(addr_t a);
      data_version[a] = data_ver(a) + 1;
      for (int k = 0; k < depth(); k++)
        meta_version[counter_line(k, a)] = meta_ver(counter_line(k, a)) + 1;
    endfunction

    function void set_field(addr_t x, int j, mac_t value);
      field_override[{x, j[3:0]}] = value;
    endfunction

    function void set_mac(addr_t x, mac_t value);
      mac_override[x] = value;
    endfunction

    // A level-0 line served as it was at an older version, with its own MAC
    function void replay_level0(addr_t x, int unsigned version);
      longint unsigned index;
      void'(decode(x, index));
      for (int j = 0; j < 8; j++)
        field_override[{x, 4'(j)}] = hash3(salt ^ 64'h200, 8 * index + j, version);
      mac_override[x] = counter_mac_at(0, index, version);
    endfunction

    function void restore(addr_t x);
      mac_override.delete(x);
      for (int j = 0; j < 8; j++)
        field_override.delete({x, 4'(j)});
    endfunction

  endclass

  // ==========================================================================
  // Cache residency and outcome prediction
  // ==========================================================================

  class ive_resident;
    line_t copies [$];
    bit    sure = 1'b0;
  endclass

  class ive_predictor;

    ive_memory   mem;
    ive_resident resident [addr_t];
    addr_t       set_members [256][$];
    bit          overflow [256];
    mac_t        root_options [8][$];
    bit          fill_uncertain = 1'b0;

    function new(ive_memory memory);
      mem = memory;
      clear_all();
      foreach (root_options[r]) begin
        root_options[r].delete();
        root_options[r].push_back('0);
      end
    endfunction

    // Reset or MBIST return: every valid bit cleared
    function void clear_all();
      resident.delete();
      foreach (set_members[s]) begin
        set_members[s].delete();
        overflow[s] = 1'b0;
      end
    endfunction

    function void reset_roots();
      foreach (root_options[r]) begin
        root_options[r].delete();
        root_options[r].push_back('0);
      end
    endfunction

    // Copies may or may not have survived
    function void unsure_all();
      foreach (resident[x])
        resident[x].sure = 1'b0;
    endfunction

    function void invalidate(addr_t x);
      int s;
      s = int'(x[7:0]);
      if (resident.exists(x))
        resident.delete(x);
      foreach (set_members[s][i])
        if (set_members[s][i] == x) begin
          set_members[s].delete(i);
          break;
        end
    endfunction

    function bit may_hold(addr_t x);
      return resident.exists(x);
    endfunction

    function bit surely_holds(addr_t x);
      return resident.exists(x) && resident[x].sure;
    endfunction

    // Root update in progress: both values are possible
    function void root_begin(int r, mac_t value);
      foreach (root_options[r][i])
        if (root_options[r][i] == value)
          return;
      root_options[r].push_back(value);
    endfunction

    function void root_end(int r, mac_t value);
      root_options[r].delete();
      root_options[r].push_back(value);
    endfunction

    // Outcomes of the chain from level k up, with level k checked on a fresh fetch
    function int walk_from(addr_t a, int level);
      ive_resident holder;
      mac_t  fresh;
      addr_t parent;
      int    j;
      int    result;

      fresh  = mem.line_mac(mem.counter_line(level, a));
      result = 0;
      if (level == mem.depth() - 1) begin
        foreach (root_options[mem.root_index(a)][i])
          result |= (fresh == root_options[mem.root_index(a)][i]) ? OUT_CLEAR : OUT_FAULT;
        return result;
      end
      parent = mem.counter_line(level + 1, a);
      j      = mem.parent_field(level, a);
      if (resident.exists(parent)) begin
        holder = resident[parent];
        foreach (holder.copies[i])
          result |= (fresh == field_of(holder.copies[i], j)) ? OUT_CLEAR : OUT_FAULT;
      end
      if (!surely_holds(parent)) begin
        if (fresh == mem.field(parent, j))
          result |= walk_from(a, level + 1);
        else
          result |= OUT_FAULT;
      end
      return result;
    endfunction

    function int chain(addr_t a);
      addr_t x0;
      int    result;

      x0     = mem.counter_line(0, a);
      result = 0;
      if (may_hold(x0))
        result |= OUT_CLEAR;
      if (!surely_holds(x0))
        result |= walk_from(a, 0);
      return result;
    endfunction

    function int mac_check(addr_t a, mac_t line_mac);
      ive_resident holder;
      addr_t m;
      int    result;

      m      = mem.mac_line(a);
      result = 0;
      if (resident.exists(m)) begin
        holder = resident[m];
        foreach (holder.copies[i])
          result |= (line_mac == field_of(holder.copies[i], int'(a[2:0]))) ? OUT_CLEAR : OUT_FAULT;
      end
      if (!surely_holds(m))
        result |= (line_mac == mem.field(m, int'(a[2:0]))) ? OUT_CLEAR : OUT_FAULT;
      return result;
    endfunction

    // Possible outcomes of a data line
    function int predict(addr_t a, mac_t line_mac);
      int mac_result;
      int chain_result;
      int result;

      if (!mem.in_region(a))
        return OUT_FAULT;
      mac_result   = mac_check(a, line_mac);
      chain_result = chain(a);
      result       = 0;
      if ((mac_result & OUT_CLEAR) && (chain_result & OUT_CLEAR))
        result |= OUT_CLEAR;
      if ((mac_result & OUT_FAULT) || (chain_result & OUT_FAULT))
        result |= OUT_FAULT;
      return result;
    endfunction

    // A response arrived; record the copy that the cache may now hold
    function void note_response(addr_t x, line_t data, bit fill_allowed);
      ive_resident     holder;
      longint unsigned index;
      int              kind;
      int              outcome;
      bit              certain;
      int              s;

      if (!fill_allowed)
        return;
      kind = mem.decode(x, index);
      if (kind >= 0) begin
        outcome = walk_from(addr_t'(index << (3 * (kind + 1))), kind);
        if (!(outcome & OUT_CLEAR))
          return;
        certain = (outcome == OUT_CLEAR);
      end else begin
        certain = (kind == KIND_MAC);
      end
      certain = certain && !fill_uncertain;

      s = int'(x[7:0]);
      if (!resident.exists(x)) begin
        resident[x] = new();
        resident[x].sure = certain && !overflow[s];
        set_members[s].push_back(x);
        if (set_members[s].size() > 2) begin
          overflow[s] = 1'b1;
          foreach (set_members[s][i])
            if (resident.exists(set_members[s][i]))
              resident[set_members[s][i]].sure = 1'b0;
        end
      end
      holder = resident[x];
      foreach (holder.copies[i])
        if (holder.copies[i] == data)
          return;
      holder.copies.push_back(data);
      if (holder.copies.size() > 1)
        holder.sure = 1'b0;
    endfunction

  endclass

  // ==========================================================================
  // Poison ID lifetimes
  // ==========================================================================

  class ive_life;
    longint    accept_cycle;
    longint    out_cycle     = -1;
    longint    resolve_cycle = -1;
    longint    release_cycle = -1;
    longint    free_cycle    = -1;
    bit        fault         = 1'b0;
    bit        early         = 1'b0;
    int        outcomes      = 0;
    addr_t     addr          = '0;
    bit [9:0]  tag           = '0;
  endclass

  // A line between acceptance and resolution
  class ive_line;
    longint    accept_cycle;
    addr_t     addr;
    line_t     data;
    mac_t      mac;
    bit [9:0]  tag;
    int        outcomes;
    int        pid = -1;
    bit        bounded;
    addr_t     needed [$];
    ive_life   life;
  endclass

  class ive_pid_tracker;

    ive_life lives [64][$];

    function void clear();
      foreach (lives[p])
        lives[p].delete();
    endfunction

    function ive_life latest(int pid);
      if (lives[pid].size() == 0)
        return null;
      return lives[pid][$];
    endfunction

    // An ID taken at the acceptance cycle; "" when legal
    function string allocate(int pid, ive_life life);
      ive_life last;
      last = latest(pid);
      if (last != null) begin
        if (last.free_cycle < 0)
          return $sformatf("ID %0d allocated at cycle %0d while still held (accepted %0d)", pid,
                           life.accept_cycle, last.accept_cycle);
        if (life.accept_cycle < last.free_cycle)
          return $sformatf("ID %0d allocated at cycle %0d before it was free at %0d", pid,
                           life.accept_cycle, last.free_cycle);
      end
      lives[pid].push_back(life);
      if (lives[pid].size() > 4)
        void'(lives[pid].pop_front());
      return "";
    endfunction

    function string resolve(int pid, longint cycle, bit fault);
      ive_life life;
      life = latest(pid);
      if (life == null || life.resolve_cycle >= 0 || (life.free_cycle >= 0 && life.free_cycle <= cycle))
        return $sformatf("ID %0d resolved at cycle %0d while not awaiting resolution", pid, cycle);
      if (life.out_cycle < 0 || life.out_cycle >= cycle)
        return $sformatf("ID %0d resolved at cycle %0d, not after its line left (cycle %0d)", pid, cycle,
                         life.out_cycle);
      life.resolve_cycle = cycle;
      life.fault         = fault;
      // An early release frees the ID at the end of the cycle after its
      // pulse (IVE interface specification, section 3.2), so it is free from
      // the second cycle after the pulse
      if (life.early)
        life.free_cycle = cycle + 2;
      return "";
    endfunction

    // 0 normal, 1 early, 2 stray
    function int release_id(int pid, longint cycle);
      ive_life life;
      life = latest(pid);
      if (life == null || (life.free_cycle >= 0 && life.free_cycle <= cycle))
        return 2;
      // A second release of an ID whose early release is pending is stray
      if (life.early)
        return 2;
      life.release_cycle = cycle;
      if (life.resolve_cycle >= 0 && life.resolve_cycle < cycle) begin
        life.free_cycle = cycle + 1;
        return 0;
      end
      life.early = 1'b1;
      return 1;
    endfunction

    // Check one commit answer for a query made in a cycle
    function string check_query(int pid, longint cycle, bit done, bit fault);
      ive_life life;
      bit      want_done;
      bit      want_fault;

      want_done  = 1'b1;
      want_fault = 1'b1;
      for (int i = lives[pid].size() - 1; i >= 0; i--) begin
        life = lives[pid][i];
        if (life.accept_cycle > cycle)
          continue;
        if (life.free_cycle >= 0 && cycle >= life.free_cycle)
          break;
        if (life.resolve_cycle >= 0 && life.resolve_cycle <= cycle) begin
          want_done  = 1'b1;
          want_fault = life.fault;
        end else begin
          want_done  = 1'b0;
          want_fault = 1'b0;
        end
        break;
      end
      if (done == want_done && fault == want_fault)
        return "";
      return $sformatf("commit query on ID %0d in cycle %0d answered done %0d fault %0d, expected %0d %0d",
                       pid, cycle, done, fault, want_done, want_fault);
    endfunction

  endclass

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Writable bits of a read-write register
  function automatic bit [31:0] reg_write_mask(bit [11:0] address);
    if (address == REG_CONFIG)
      return 32'h0000_000f;
    if (address == REG_MAC_BASE)
      return 32'h3fff_ffff;
    if (address >= REG_LEVEL_BASE && address < REG_LEVEL_BASE + 12)
      return 32'h3fff_ffff;
    if (address >= REG_ROOT && address < REG_ROOT + 16)
      return 32'hffff_ffff;
    return 32'h0;
  endfunction

  function automatic bit reg_mapped(bit [11:0] address);
    return address <= REG_MAC_BASE
        || (address >= REG_LEVEL_BASE && address < REG_LEVEL_BASE + 12)
        || (address >= REG_ROOT && address < REG_ROOT + 16)
        || (address >= REG_LINES && address <= REG_MISSES)
        || address == REG_FAULT_ADDR_LO
        || address == REG_FAULT_ADDR_HI;
  endfunction

  function automatic bit [31:0] reg_reset_value(bit [11:0] address);
    if (address == REG_VERSION)
      return VERSION_VALUE;
    if (address == REG_CONFIG)
      return 32'h1;
    return 32'h0;
  endfunction

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  function automatic string macro_name(int m);
    if (m < 4)
      return $sformatf("u_data_w0_%0d", m);
    if (m < 8)
      return $sformatf("u_data_w1_%0d", m - 4);
    return $sformatf("u_tag_w%0d", m - 8);
  endfunction

  function automatic bit name_matches(string path, string name);
    if (name.len() == 0)
      return 1'b0;
    for (int pos = 0; pos + name.len() <= path.len(); pos++)
      if (path.substr(pos, pos + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  // One cell fault of the macro models in tb/models, in the macros whose
  // instance path holds the name: a stuck bit (+sram_stuck), or an idempotent
  // coupling fault (+sram_couple) in which a write that takes the bit of the
  // aggressor word from !rise to rise sets the same bit of the victim word to
  // value.
  typedef struct {
    string name;
    bit    coupling;
    int    addr;
    int    victim;
    bit    rise;
    bit    value;
  } sram_fault_t;

  // March C- on the faulty bit of one macro, as the IVE interface
  // specification (section 8.2) gives it: up(w0), up(r0,w1), up(r1,w0),
  // down(r0,w1), down(r1,w0), down(r0). Returns the number of the first read
  // that returns a wrong value, -1 if none, with its address. The words
  // start at the given values of the aggressor and the victim; the others do
  // not matter, since element 0 writes each word before it is read.
  function automatic int march_one(sram_fault_t fault, bit aggressor_start, bit victim_start, output int address);
    bit cells [256];
    bit expect_value;
    bit read_value;
    int reads;
    int a;

    foreach (cells[i])
      cells[i] = 1'b0;
    if (fault.coupling) begin
      cells[fault.addr]   = aggressor_start;
      cells[fault.victim] = victim_start;
    end
    address = 0;
    reads   = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 256; step++) begin
        a = (element >= 3) ? 255 - step : step;
        // Every element but the first reads the background of the last one
        if (element > 0) begin
          expect_value = (element == 2 || element == 4);
          read_value   = (!fault.coupling && a == fault.addr) ? fault.value : cells[a];
          if (read_value != expect_value) begin
            address = a;
            return reads;
          end
          reads++;
        end
        // Elements 0 to 4 then write: 0, 1, 0, 1, 0
        if (element < 5) begin
          if (fault.coupling && a == fault.addr && a != fault.victim
              && cells[a] != fault.rise && (element % 2 == 1) == fault.rise)
            cells[fault.victim] = fault.value;
          cells[a] = (element % 2 == 1);
        end
      end
    end
    return -1;
  endfunction

  // The same for every start of the two words: -2 when the result depends on it
  function automatic int march_first_fail(sram_fault_t fault, output int address);
    int first;
    int other;
    int other_address;

    first = march_one(fault, 1'b0, 1'b0, address);
    for (int start = 1; start < 4; start++) begin
      other = march_one(fault, start[1], start[0], other_address);
      if (other != first || (first >= 0 && other_address != address))
        return -2;
    end
    return first;
  endfunction

  // MBIST_STATUS after a March C- run with the given faults in the macro
  // models: a selected macro fails at the address of its first wrong read
  function automatic bit [91:0] mbist_expected(bit [1:0] groups, sram_fault_t faults [$]);
    bit [91:0] status;
    bit        selected;
    int        first;
    int        reads;
    int        address;

    if (groups == 2'b00)
      groups = 2'b11;
    status    = '0;
    status[0] = 1'b1;
    status[1] = 1'b1;
    for (int m = 0; m < 10; m++) begin
      selected = (m < 8) ? groups[0] : groups[1];
      first    = -1;
      foreach (faults[f]) begin
        if (!selected || !name_matches(macro_name(m), faults[f].name))
          continue;
        reads = march_first_fail(faults[f], address);
        if (reads >= 0 && (first < 0 || reads < first)) begin
          first                 = reads;
          status[1]             = 1'b0;
          status[2 + m]         = 1'b1;
          status[12 + 8*m +: 8] = 8'(address);
        end
      end
    end
    return status;
  endfunction

endpackage
