// ============================================================================
// ive_tb.sv : self-checking top-level testbench of the IVE engine
// ============================================================================

module ive_tb;

  import ive_ref_pkg::*;

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================

  real   clk_period = 1.25;
  real   reg_period = 10.0;
  real   tck_period = 40.0;
  int    seed       = 1;
  bit    trace;
  string test_name  = "workload";
  string fault_spec = "";

  // Faults that the macro models inject (+sram_stuck, +sram_couple)
  sram_fault_t sram_faults [$];

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  logic tck     = 1'b0;
  bit   tck_run = 1'b1;

  longint cycle;

  // One rising edge of reg_clk, numbered from the first, can be moved by
  // reg_jitter_ns; the falling edges stay on the grid
  longint reg_edges;
  longint reg_jitter_edge = -1;
  real    reg_jitter_ns   = 0.0;

  initial begin
    #(0.3);
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    real shift;
    #(1.1 + 0.37 * (seed % 7));
    forever begin
      shift = (reg_edges + 1 == reg_jitter_edge) ? reg_jitter_ns : 0.0;
      #(reg_period / 2 + shift);
      reg_clk = 1'b1;
      reg_edges++;
      #(reg_period / 2 - shift);
      reg_clk = 1'b0;
    end
  end

  // TCK stops low when tck_run falls
  initial begin
    #(3.3 + 1.3 * (seed % 5));
    forever begin
      #(tck_period / 2);
      if (tck_run || tck)
        tck = ~tck;
    end
  end

  // Fields of a macro fault option: NAME, then numbers, hexadecimal for addresses
  function automatic void parse_fault(string spec, bit coupling);
    string       fields [$];
    int          start;
    sram_fault_t fault;
    start = 0;
    for (int pos = 0; pos <= spec.len(); pos++)
      if (pos == spec.len() || spec.getc(pos) == ":") begin
        fields.push_back(spec.substr(start, pos - 1));
        start = pos + 1;
      end
    if (fields.size() != (coupling ? 6 : 4)) begin
      fail($sformatf("cannot read the macro fault option %s", spec));
      return;
    end
    fault.name     = fields[0];
    fault.coupling = coupling;
    fault.addr     = fields[1].atohex();
    fault.victim   = coupling ? fields[2].atohex() : 0;
    fault.rise     = coupling ? fields[4].atoi() != 0 : 1'b0;
    fault.value    = fields[coupling ? 5 : 3].atoi() != 0;
    sram_faults.push_back(fault);
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          rst_n;
  logic          reg_rst_n;
  logic          trst_n;

  logic          line_in_valid;
  logic          line_in_ready;
  logic [511:0]  line_in_data;
  logic [63:0]   line_in_mac;
  logic [9:0]    line_in_tag;
  logic [37:0]   line_in_addr;

  logic          md_req_valid;
  logic [3:0]    md_req_id;
  logic [37:0]   md_req_addr;
  logic          md_req_credit;
  logic          md_rsp_valid;
  logic [3:0]    md_rsp_id;
  logic [511:0]  md_rsp_data;
  logic [63:0]   md_rsp_mac;

  logic          line_out_valid;
  logic          line_out_ready;
  logic [511:0]  line_out_data;
  logic [9:0]    line_out_tag;
  logic [5:0]    line_out_pid;
  logic [63:0]   poison_clear;
  logic [63:0]   poison_fault;
  logic [3:0]    commit_query_valid;
  logic [23:0]   commit_query_pid;
  logic [3:0]    commit_resp_valid;
  logic [3:0]    commit_resp_done;
  logic [3:0]    commit_resp_fault;
  logic          commit_release_valid;
  logic [5:0]    commit_release_pid;

  logic          inv_valid;
  logic          inv_ready;
  logic [37:0]   inv_addr;

  logic          reg_req;
  logic          reg_we;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic          tms;
  logic          tdi;
  logic          tdo;

  ive dut (.*);

  // ==========================================================================
  // Failures and watchdog
  // ==========================================================================

  int     errors;
  longint progress_cycle;
  real    time_limit_ns;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    #(1.0);
    forever begin
      #(1000.0);
      if ($realtime > time_limit_ns) begin
        fail($sformatf("watchdog: run exceeded %0.0f ns with %0d lines queued, %0d forwarding, %0d unresolved",
                       time_limit_ns, source_queue.size(), forward_queue.size(), unresolved_count));
        finish_run();
      end
      if (errors > 200)
        finish_run();
      if (checks_on && (unresolved_count > 0 || forward_queue.size() > 0) && cycle - progress_cycle > 40000) begin
        fail($sformatf("watchdog: no line taken, forwarded or resolved for 40000 cycles (%0d unresolved)",
                       unresolved_count));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  ive_memory      memory;
  ive_predictor   predictor;
  ive_pid_tracker tracker;

  ive_line  forward_queue [$];
  ive_line  unresolved [64];
  int       unresolved_count;

  bit       checks_on;
  bit       in_reset;
  int       reset_edges;
  bit       release_pending;
  int       release_wait;

  // Counter images of the clk domain
  longint   count_lines;
  longint   count_faults;
  longint   count_misses;
  longint   lines_history [64];
  longint   faults_history [64];
  longint   misses_history [64];

  // Sticky status: cycle at which each bit was last set, -1 when clear
  longint   status_set_cycle [3];
  longint   status_clear_cycle [3];

  // Fault log
  typedef struct {
    longint    cycle;
    addr_t     addr;
    bit [9:0]  tag;
  } fault_record_t;
  fault_record_t fault_records [$];
  longint        log_clear_request;
  longint        log_clear_ack;

  // Register shadows
  bit [31:0] shadow [bit [11:0]];
  mac_t      root_in_use [8];

  // Last response per metadata address since it was last dropped
  longint    response_cycle [addr_t];

  // ==========================================================================
  // Neighbour settings
  // ==========================================================================

  // Decryption engine
  typedef struct {
    addr_t     addr;
    line_t     data;
    mac_t      mac;
    bit [9:0]  tag;
    int        outcome;
  } source_item_t;
  source_item_t source_queue [$];
  int           source_valid_pct = 100;
  int           accepted_total;

  // Directed lines, each with the one outcome that it may take
  ive_line      directed_lines [$];
  int           directed_outcome [$];
  int           directed_pushed;

  // DRAM scheduler
  bit           slot_busy [16];
  addr_t        slot_addr [16];
  longint       slot_due [16];
  bit           slot_fill [16];
  int           latency_min = 20;
  int           latency_max = 20;
  int           credit_pct = 100;
  int           credit_grant = 16;
  int           credit_balance;
  int           credit_pending;
  bit           credits_started;
  bit           inject_stray_response;
  int           stray_response_id;
  longint       request_cycle_of [addr_t];
  int           request_count [addr_t];
  int           requests_total;
  int           faults_total;

  // A response answered a second time in the next cycle
  bit           duplicate_armed;
  bit           duplicate_other;
  bit           duplicate_next;
  addr_t        duplicate_addr;
  int           duplicate_id;
  line_t        duplicate_data;
  mac_t         duplicate_mac;
  longint       duplicate_cycles [2];

  // Fabric
  int           ready_pct = 100;
  bit           ready_probe;
  int           release_delay_min = 2;
  int           release_delay_max = 6;
  longint       release_due [64];
  bit           release_planned [64];
  int           recent_pids [$];
  bit           release_skip [64];
  int           forced_release_pid = -1;
  int           forced_query_pid = -1;
  int           repeat_release_pid = -1;
  bit           hold_releases;
  int           held_pids [$];
  bit [3:0]     query_prev_valid;
  bit [23:0]    query_prev_pid;
  bit           query_prev_checked;
  longint       last_ready_low;
  longint       out_cycles [$];
  bit           record_out_cycles;

  typedef struct {
    longint    cycle;
    int        pid;
    bit        done;
    bit        fault;
  } query_record_t;
  query_record_t query_log [$];

  // Random inputs before the first reset
  bit           scramble;

  // Write path
  addr_t        inv_queue [$];
  int           inv_wait;
  bit           inv_at_pulse;
  bit           inv_reopen_watch;
  bit           inv_taken_last;
  int           inv_reopen_checks;

  // MBIST ownership as seen from the TAP
  bit           mbist_started;
  bit           mbist_hold;
  longint       mbist_fill_settle;

  // Residence measurement
  bit           measure_residence;
  int           residence_max;
  longint       residence_from_line;

  // Acceptance and resolution of every line
  typedef struct {
    longint    accept;
    longint    resolve;
    addr_t     addr;
  } wait_record_t;
  bit           record_waits;
  wait_record_t wait_records [$];

  // Watch of one cache set: lines taken, MAC line requests and responses
  bit           set_watch_on;
  int           set_watch_index;
  addr_t        set_watch_macs [$];
  int           set_watch_slot [16];
  longint       set_accepts [$];
  longint       set_requests [$];
  int           set_request_mac [$];
  longint       set_responses [$];
  int           set_response_mac [$];


  // ==========================================================================
  // Reset of the model with rst_n
  // ==========================================================================

  // Every bench variable is set here, since a netlist run may start them at random
  function automatic void init_state();
    cycle                 = 0;
    errors                = 0;
    progress_cycle        = 0;
    checks_on             = 1'b0;
    in_reset              = 1'b0;
    reset_edges           = 0;
    release_pending       = 1'b0;
    release_wait          = 0;
    unresolved_count      = 0;
    source_valid_pct      = 100;
    accepted_total        = 0;
    directed_pushed       = 0;
    latency_min           = 20;
    latency_max           = 20;
    credit_pct            = 100;
    credit_grant          = 16;
    credit_balance        = 0;
    credit_pending        = 0;
    credits_started       = 1'b0;
    inject_stray_response = 1'b0;
    stray_response_id     = 0;
    duplicate_armed       = 1'b0;
    duplicate_other       = 1'b0;
    duplicate_next        = 1'b0;
    duplicate_addr        = '0;
    duplicate_id          = 0;
    duplicate_cycles      = '{-1, -1};
    requests_total        = 0;
    faults_total          = 0;
    ready_pct             = 100;
    ready_probe           = 1'b0;
    release_delay_min     = 2;
    release_delay_max     = 6;
    forced_release_pid    = -1;
    forced_query_pid      = -1;
    repeat_release_pid    = -1;
    hold_releases         = 1'b0;
    held_pids.delete();
    query_prev_valid      = '0;
    query_prev_pid        = '0;
    query_prev_checked    = 1'b0;
    last_ready_low        = 0;
    record_out_cycles     = 1'b0;
    scramble              = 1'b0;
    inv_wait              = 0;
    inv_at_pulse          = 1'b0;
    inv_reopen_watch      = 1'b0;
    inv_taken_last        = 1'b0;
    inv_reopen_checks     = 0;
    mbist_started         = 1'b0;
    mbist_hold            = 1'b0;
    mbist_fill_settle     = 0;
    measure_residence     = 1'b0;
    residence_max         = 0;
    residence_from_line   = 0;
    record_waits          = 1'b0;
    reg_edges             = 0;
    reg_jitter_edge       = -1;
    reg_jitter_ns         = 0.0;
    set_watch_on          = 1'b0;
    set_watch_index       = 0;
    reg_busy              = 1'b0;
    reg_request_cycle     = 0;
    reg_ack_cycle         = 0;
    ack_before            = 1'b0;
    tck_run               = 1'b1;
    count_lines           = 0;
    count_faults          = 0;
    count_misses          = 0;
    log_clear_request     = 0;
    log_clear_ack         = 0;
    for (int i = 0; i < 64; i++) begin
      lines_history[i]   = 0;
      faults_history[i]  = 0;
      misses_history[i]  = 0;
      release_due[i]     = 0;
      release_planned[i] = 1'b0;
      release_skip[i]    = 1'b0;
      unresolved[i]      = null;
    end
    for (int s = 0; s < 16; s++) begin
      slot_busy[s] = 1'b0;
      slot_addr[s] = '0;
      slot_due[s]  = 0;
      slot_fill[s] = 1'b0;
      set_watch_slot[s] = -1;
    end
    for (int b = 0; b < 3; b++) begin
      status_set_cycle[b]   = -1;
      status_clear_cycle[b] = 0;
    end
  endfunction

  function automatic void shadow_reset();
    shadow.delete();
    for (int a = 0; a < 12'h050; a++)
      if (reg_mapped(12'(a)))
        shadow[12'(a)] = reg_reset_value(12'(a));
    foreach (root_in_use[r])
      root_in_use[r] = '0;
  endfunction

  function automatic void model_reset();
    forward_queue.delete();
    foreach (unresolved[p])
      unresolved[p] = null;
    unresolved_count = 0;
    tracker.clear();
    predictor.clear_all();
    predictor.reset_roots();
    memory.reset_config();
    response_cycle.delete();
    request_cycle_of.delete();
    count_lines  = 0;
    count_faults = 0;
    count_misses = 0;
    for (int b = 0; b < 3; b++) begin
      status_set_cycle[b]   = -1;
      status_clear_cycle[b] = cycle;
    end
    fault_records.delete();
    log_clear_request = cycle;
    log_clear_ack     = cycle;
    shadow_reset();
    foreach (slot_busy[s])
      slot_busy[s] = 1'b0;
    credit_balance  = 0;
    credit_pending  = 0;
    credits_started = 1'b0;
    foreach (release_planned[p])
      release_planned[p] = 1'b0;
    recent_pids.delete();
    query_log.delete();
    forced_release_pid = -1;
    repeat_release_pid = -1;
    held_pids.delete();
    inject_stray_response = 1'b0;
    duplicate_next        = 1'b0;
  endfunction

  // ==========================================================================
  // clk domain: monitor, scoreboard and neighbour models
  // ==========================================================================

  function automatic void set_status(int bit_index);
    if (status_set_cycle[bit_index] < 0)
      status_set_cycle[bit_index] = cycle;
  endfunction

  function automatic void on_request();
    int id;
    id = int'(md_req_id);
    if (trace)
      $display("%0d: request slot %0d %010x", cycle, id, md_req_addr);
    if (release_pending)
      fail("metadata request before the engine left reset");
    if (credit_balance + (md_req_credit ? 1 : 0) <= 0)
      fail($sformatf("metadata request on slot %0d without a credit", id));
    if (slot_busy[id])
      fail($sformatf("metadata request on slot %0d, which is still outstanding", id));
    credit_balance--;
    slot_busy[id]          = 1'b1;
    slot_addr[id]          = md_req_addr;
    slot_due[id]           = cycle + $urandom_range(latency_max, latency_min);
    slot_fill[id]          = 1'b1;
    request_cycle_of[md_req_addr] = cycle;
    if (request_count.exists(md_req_addr))
      request_count[md_req_addr]++;
    else
      request_count[md_req_addr] = 1;
    count_misses++;
    requests_total++;
    progress_cycle = cycle;
  endfunction

  function automatic void on_response();
    int id;
    id = int'(md_rsp_id);
    if (trace)
      $display("%0d: response slot %0d", cycle, id);
    if (!slot_busy[id]) begin
      set_status(STATUS_STRAY_RESPONSE);
      return;
    end
    slot_busy[id] = 1'b0;
    credit_pending++;
    predictor.note_response(slot_addr[id], md_rsp_data, slot_fill[id]);
    if (slot_fill[id])
      response_cycle[slot_addr[id]] = cycle;
  endfunction

  // Metadata lines that no cached copy can stand in for
  function automatic void needed_lines(ive_line line);
    addr_t x;
    line.needed.delete();
    if (!memory.in_region(line.addr))
      return;
    x = memory.mac_line(line.addr);
    if (!predictor.may_hold(x))
      line.needed.push_back(x);
    for (int k = 0; k < memory.depth(); k++) begin
      x = memory.counter_line(k, line.addr);
      if (predictor.may_hold(x))
        break;
      line.needed.push_back(x);
    end
  endfunction

  function automatic void on_accept();
    ive_line line;
    line              = new();
    line.accept_cycle = cycle;
    line.addr         = line_in_addr;
    line.data         = line_in_data;
    line.mac          = line_in_mac;
    line.tag          = line_in_tag;
    line.outcomes       = predictor.predict(line.addr, line.mac);
    if (trace)
      $display("%0d: accept %010x tag %03x outcomes %0d", cycle, line.addr, line.tag, line.outcomes);
    line.bounded      = (cycle - last_ready_low) > 16;
    needed_lines(line);
    forward_queue.push_back(line);
    if (source_queue.size() > 0) begin
      if (source_queue[0].outcome != 0) begin
        directed_lines.push_back(line);
        directed_outcome.push_back(source_queue[0].outcome);
      end
      void'(source_queue.pop_front());
    end
    count_lines++;
    accepted_total++;
    unresolved_count++;
    progress_cycle    = cycle;
    if (inv_wait >= 2)
      fail("line accepted while an invalidate was waiting");
    if (mbist_hold)
      fail("line accepted while MBIST owns the macros");
  endfunction

  function automatic void on_line_out();
    ive_line line;
    ive_life life;
    string   message;

    if (forward_queue.size() == 0) begin
      fail("line_out_valid with no line outstanding");
      return;
    end
    line = forward_queue[0];
    if (cycle < line.accept_cycle + 2)
      fail($sformatf("line accepted in cycle %0d offered in cycle %0d", line.accept_cycle, cycle));
    if (line_out_data !== line.data || line_out_tag !== line.tag)
      fail($sformatf("line_out data or tag differ for the line accepted in cycle %0d (tag %03x, saw %03x)",
                     line.accept_cycle, line.tag, line_out_tag));
    if (line.pid < 0) begin
      line.pid          = int'(line_out_pid);
      life              = new();
      life.accept_cycle = line.accept_cycle;
      life.addr         = line.addr;
      life.tag          = line.tag;
      life.outcomes       = line.outcomes;
      line.life         = life;
      message           = tracker.allocate(line.pid, life);
      if (message != "")
        fail(message);
      unresolved[line.pid] = line;
    end else if (int'(line_out_pid) != line.pid) begin
      fail($sformatf("line_out_pid changed from %0d to %0d while the line waited", line.pid, line_out_pid));
    end
    if (line_out_ready) begin
      line.life.out_cycle = cycle;
      void'(forward_queue.pop_front());
      recent_pids.push_back(line.pid);
      if (recent_pids.size() > 8)
        void'(recent_pids.pop_front());
      if (record_out_cycles)
        out_cycles.push_back(cycle);
      progress_cycle = cycle;
    end
  endfunction

  // Lines still inside after four cycles of line_out_ready held high
  function automatic void check_forward_bound();
    foreach (forward_queue[i]) begin
      if (!line_out_ready)
        forward_queue[i].bounded = 1'b0;
      if (forward_queue[i].bounded && cycle >= forward_queue[i].accept_cycle + 4) begin
        fail($sformatf("line accepted in cycle %0d still in the engine in cycle %0d with line_out_ready high",
                       forward_queue[i].accept_cycle, cycle));
        forward_queue[i].bounded = 1'b0;
      end
    end
  endfunction

  function automatic void on_resolution(int pid, bit fault);
    ive_line line;
    string   message;
    int      residence;

    if (trace)
      $display("%0d: resolve ID %0d %s", cycle, pid, fault ? "fault" : "clear");
    message = tracker.resolve(pid, cycle, fault);
    if (message != "") begin
      fail(message);
      return;
    end
    line = unresolved[pid];
    unresolved[pid] = null;
    unresolved_count--;
    progress_cycle = cycle;
    if (line == null)
      return;
    line.outcomes |= predictor.predict(line.addr, line.mac);
    if (!(line.outcomes & (fault ? OUT_FAULT : OUT_CLEAR)))
      fail($sformatf("line %010x (tag %03x, ID %0d, accepted %0d) resolved %s, expected %s", line.addr, line.tag,
                     pid, line.accept_cycle, fault ? "faulted" : "clear", fault ? "clear" : "faulted"));
    // A line waits for its MAC compare and every fetch of its walk
    foreach (line.needed[i])
      if (!response_cycle.exists(line.needed[i]) || response_cycle[line.needed[i]] > cycle) begin
        fail($sformatf("line %010x (ID %0d) resolved before the fetch of %010x returned", line.addr, pid,
                       line.needed[i]));
        break;
      end
    if (fault) begin
      count_faults++;
      faults_total++;
      fault_records.push_back('{cycle, line.addr, line.tag});
    end
    if (record_waits)
      wait_records.push_back('{line.accept_cycle, cycle, line.addr});
    if (measure_residence && accepted_total >= residence_from_line) begin
      residence = int'(cycle - line.accept_cycle);
      if (residence > residence_max)
        residence_max = residence;
    end
    if (!release_planned[pid] && !release_skip[pid] && hold_releases) begin
      held_pids.push_back(pid);
    end else if (!release_planned[pid] && !release_skip[pid]) begin
      release_planned[pid] = 1'b1;
      release_due[pid]     = cycle + $urandom_range(release_delay_max, release_delay_min);
    end
  endfunction

  function automatic void on_release();
    int pid;
    int kind;
    pid  = int'(commit_release_pid);
    kind = tracker.release_id(pid, cycle);
    if (kind == 1)
      set_status(STATUS_EARLY_RELEASE);
    if (kind == 2)
      set_status(STATUS_STRAY_RELEASE);
  endfunction

  function automatic void check_queries();
    longint horizon;
    string  message;

    if (query_prev_checked) begin
      for (int k = 0; k < 4; k++) begin
        if (commit_resp_valid[k] !== query_prev_valid[k])
          fail($sformatf("commit lane %0d answer valid %b after query valid %b", k, commit_resp_valid[k],
                         query_prev_valid[k]));
        else if (query_prev_valid[k])
          query_log.push_back('{cycle - 1, int'(query_prev_pid[6*k +: 6]), commit_resp_done[k],
                                commit_resp_fault[k]});
      end
    end
    query_prev_valid   = commit_query_valid;
    query_prev_pid     = commit_query_pid;
    query_prev_checked = !release_pending;

    horizon = (forward_queue.size() > 0) ? forward_queue[0].accept_cycle - 1 : cycle;
    while (query_log.size() > 0 && query_log[0].cycle <= horizon) begin
      message = tracker.check_query(query_log[0].pid, query_log[0].cycle, query_log[0].done, query_log[0].fault);
      if (message != "")
        fail(message);
      void'(query_log.pop_front());
    end
  endfunction

  function automatic void on_invalidate();
    addr_t x;
    x = inv_addr;
    if (trace)
      $display("%0d: invalidate %010x", cycle, x);
    foreach (unresolved[p])
      if (unresolved[p] != null && unresolved[p].accept_cycle < cycle)
        fail($sformatf("invalidate of %010x accepted while the line accepted in cycle %0d is unresolved", x,
                       unresolved[p].accept_cycle));
    foreach (forward_queue[i])
      if (forward_queue[i].pid < 0 && forward_queue[i].accept_cycle < cycle)
        fail($sformatf("invalidate of %010x accepted while the line accepted in cycle %0d is unresolved", x,
                       forward_queue[i].accept_cycle));
    predictor.invalidate(x);
    response_cycle.delete(x);
    foreach (slot_busy[s])
      if (slot_busy[s] && slot_addr[s] == x)
        slot_fill[s] = 1'b0;
    if (inv_queue.size() > 0)
      void'(inv_queue.pop_front());
    progress_cycle = cycle;
  endfunction

  function automatic void monitor_clk();
    bit  pulse_now;
    int  slot;

    lines_history[cycle % 64]  = count_lines;
    faults_history[cycle % 64] = count_faults;
    misses_history[cycle % 64] = count_misses;

    if (!rst_n) begin
      if (!in_reset) begin
        model_reset();
        reset_edges = 0;
      end
      in_reset        = 1'b1;
      release_pending = 1'b0;
      reset_edges++;
      // In scan test mode rst_n reaches the core registers, ready flops
      // included, one clk edge after the pin (IVE design specification,
      // section 4.3)
      if ((line_in_ready || inv_ready) && (!test_mode || reset_edges >= 2))
        fail("ready high while rst_n is asserted");
      // Registers clear on the first edge in reset, so outputs are judged from the second
      if (reset_edges < (test_mode ? 3 : 2))
        return;
      if (line_out_valid)
        fail("line_out_valid high while rst_n is asserted");
      if (md_req_valid)
        fail("md_req_valid high while rst_n is asserted");
      if (poison_clear != 0 || poison_fault != 0)
        fail("poison pulse while rst_n is asserted");
      return;
    end
    if (in_reset) begin
      in_reset        = 1'b0;
      release_pending = 1'b1;
      release_wait    = 0;
      query_prev_checked = 1'b0;
    end

    // Release of the engine: one cycle of poison_fault on every ID
    pulse_now = 1'b0;
    if (release_pending) begin
      release_wait++;
      if (poison_fault == '1 && poison_clear == '0) begin
        release_pending    = 1'b0;
        pulse_now          = 1'b1;
        // Sampled at the edge after the pulse cycle, so three or four cycles read as 4 or 5
        if (test_mode && release_wait != 3)
          fail($sformatf("poison_fault pulse %0d cycles after the release of rst_n in scan test mode, expected 2",
                         release_wait - 1));
        if (!test_mode && (release_wait < 4 || release_wait > 5))
          fail($sformatf("poison_fault pulse %0d cycles after the release of rst_n, expected 3 or 4",
                         release_wait - 1));
      end else if (poison_fault != '0 || poison_clear != '0) begin
        fail("poison pulse after reset other than all IDs faulted");
      end else if (release_wait > 32) begin
        fail("no poison_fault pulse on all IDs within 32 cycles of the release of rst_n");
        release_pending = 1'b0;
      end
      if (line_in_valid && line_in_ready && !pulse_now && release_pending)
        fail("line accepted before the engine left reset");
      if (inv_valid && inv_ready && !pulse_now && release_pending)
        fail("invalidate accepted before the engine left reset");
      // rst_n clears the engine, an invalidate in progress included, so an
      // invalidate offered across the release is taken in the first cycle
      // after the reset ends, that of the pulse (IVE interface specification,
      // section 9; design specification, section 4.3)
      if (pulse_now && inv_at_pulse) begin
        if (!(inv_valid && inv_ready))
          fail($sformatf("invalidate offered across the release of rst_n not taken in the first cycle after the reset ended (inv_valid %b, inv_ready %b in the cycle of the all-ones poison_fault pulse)",
                         inv_valid, inv_ready));
        inv_at_pulse = 1'b0;
      end
    end

    // DRAM scheduler
    if (md_req_credit && credits_started)
      credit_balance++;
    if (md_rsp_valid)
      on_response();
    if (md_req_valid)
      on_request();

    // Forward path
    if (!line_out_ready)
      last_ready_low = cycle;
    if (forward_queue.size() > 0 && cycle >= forward_queue[0].accept_cycle + 2 && !line_out_valid)
      fail($sformatf("line accepted in cycle %0d not offered in cycle %0d", forward_queue[0].accept_cycle, cycle));
    if (line_out_valid)
      on_line_out();
    check_forward_bound();
    if (line_in_valid && line_in_ready)
      on_accept();

    // Resolutions
    if (!pulse_now && (poison_clear != '0 || poison_fault != '0)) begin
      for (int p = 0; p < 64; p++) begin
        if (poison_clear[p] && poison_fault[p])
          fail($sformatf("ID %0d pulsed clear and fault together", p));
        else if (poison_clear[p] || poison_fault[p])
          on_resolution(p, poison_fault[p]);
      end
    end

    if (commit_release_valid && !release_pending)
      on_release();
    check_queries();

    // Write path
    if (inv_valid && inv_ready)
      on_invalidate();
    inv_wait = (inv_valid && !inv_ready) ? inv_wait + 1 : 0;

    // Input open again in the cycle after an invalidate is taken
    if (inv_reopen_watch && inv_taken_last) begin
      inv_reopen_checks++;
      if (!line_in_ready)
        fail("line_in_ready low in the cycle after an invalidate was taken");
    end
    inv_taken_last = inv_valid && inv_ready;

    if (mbist_fill_settle != 0 && cycle > mbist_fill_settle) begin
      predictor.fill_uncertain = mbist_started;
      mbist_fill_settle        = 0;
    end

    if (set_watch_on)
      watch_set();
  endfunction

  function automatic void drive_clk(bit accepted, bit inv_taken);
    int     choice;
    int     candidates [$];
    int     pid;
    int     lane_pid;
    longint best;

    if (scramble) begin
      line_in_valid        <= $urandom_range(1);
      line_in_addr         <= {$urandom, $urandom};
      line_in_tag          <= 10'($urandom);
      md_req_credit        <= $urandom_range(1);
      md_rsp_valid         <= $urandom_range(1);
      md_rsp_id            <= 4'($urandom);
      md_rsp_mac           <= {$urandom, $urandom};
      line_out_ready       <= $urandom_range(1);
      commit_query_valid   <= 4'($urandom);
      commit_query_pid     <= 24'($urandom);
      commit_release_valid <= $urandom_range(1);
      commit_release_pid   <= 6'($urandom);
      inv_valid            <= $urandom_range(1);
      inv_addr             <= {$urandom, $urandom};
      return;
    end

    // Decryption engine: an offered line is held until it is taken
    if (line_in_valid && !accepted) begin
      line_in_valid <= 1'b1;
    end else if (source_queue.size() > 0 && $urandom_range(99) < source_valid_pct) begin
      line_in_valid <= 1'b1;
      line_in_addr  <= source_queue[0].addr;
      line_in_data  <= source_queue[0].data;
      line_in_mac   <= source_queue[0].mac;
      line_in_tag   <= source_queue[0].tag;
    end else begin
      line_in_valid <= 1'b0;
    end

    // DRAM scheduler
    md_req_credit <= 1'b0;
    md_rsp_valid  <= 1'b0;
    if (rst_n && !release_pending) begin
      if (!credits_started) begin
        credits_started = 1'b1;
        credit_pending  = credit_grant;
      end
      if (credit_pending > 0 && credit_balance < 16 && $urandom_range(99) < credit_pct) begin
        md_req_credit <= 1'b1;
        credit_pending--;
      end
      candidates.delete();
      foreach (slot_busy[s])
        if (slot_busy[s] && slot_due[s] <= cycle + 1)
          candidates.push_back(s);
      if (duplicate_next) begin
        duplicate_next      = 1'b0;
        duplicate_cycles[1] = cycle + 1;
        md_rsp_valid <= 1'b1;
        md_rsp_id    <= 4'(duplicate_id);
        md_rsp_data  <= duplicate_data;
        md_rsp_mac   <= duplicate_mac;
      end else if (inject_stray_response) begin
        inject_stray_response = 1'b0;
        md_rsp_valid <= 1'b1;
        md_rsp_id    <= 4'(stray_response_id);
        md_rsp_data  <= {16{$urandom}};
        md_rsp_mac   <= {$urandom, $urandom};
      end else if (candidates.size() > 0) begin
        // Out of order when latencies differ: the earliest due slot goes first
        choice = candidates[0];
        best   = slot_due[choice];
        foreach (candidates[i])
          if (slot_due[candidates[i]] < best) begin
            best   = slot_due[candidates[i]];
            choice = candidates[i];
          end
        md_rsp_valid <= 1'b1;
        md_rsp_id    <= 4'(choice);
        md_rsp_data  <= memory.line_data(slot_addr[choice]);
        md_rsp_mac   <= memory.line_mac(slot_addr[choice]);
        if (duplicate_armed && slot_addr[choice] == duplicate_addr) begin
          duplicate_armed     = 1'b0;
          duplicate_next      = 1'b1;
          duplicate_id        = choice;
          duplicate_cycles[0] = cycle + 1;
          duplicate_data      = duplicate_other ? random_line() : memory.line_data(slot_addr[choice]);
          duplicate_mac       = duplicate_other ? mac_t'({$urandom, $urandom}) : memory.line_mac(slot_addr[choice]);
        end
      end
    end

    // Fabric: ready, releases and the four query lanes
    line_out_ready <= (ready_pct >= 100) || ($urandom_range(99) < ready_pct);
    commit_release_valid <= 1'b0;
    pid = -1;
    if (forced_release_pid >= 0) begin
      pid                = forced_release_pid;
      forced_release_pid = -1;
    end else if (repeat_release_pid >= 0) begin
      pid = repeat_release_pid;
    end else if (rst_n && !release_pending) begin
      best = cycle + 2;
      for (int p = 0; p < 64; p++)
        if (release_planned[p] && release_due[p] < best) begin
          best = release_due[p];
          pid  = p;
        end
      if (pid >= 0)
        release_planned[pid] = 1'b0;
    end
    if (pid >= 0) begin
      commit_release_valid <= 1'b1;
      commit_release_pid   <= 6'(pid);
    end
    if (rst_n && !release_pending) begin
      commit_query_valid <= 4'hf;
      for (int k = 0; k < 4; k++) begin
        choice = $urandom_range(9);
        if (forced_query_pid >= 0 && k == 0)
          lane_pid = forced_query_pid;
        else if (choice < 4 && recent_pids.size() > 0)
          lane_pid = recent_pids[$urandom_range(recent_pids.size() - 1)];
        else if (choice < 6 && pid >= 0)
          lane_pid = pid;
        else
          lane_pid = $urandom_range(63);
        commit_query_pid[6*k +: 6] <= 6'(lane_pid);
      end
    end else begin
      commit_query_valid <= 4'h0;
    end

    // Write path: an offered invalidate is held until it is taken
    if (inv_valid && !inv_taken) begin
      inv_valid <= 1'b1;
    end else if (inv_queue.size() > 0) begin
      inv_valid <= 1'b1;
      inv_addr  <= inv_queue[0];
    end else begin
      inv_valid <= 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    bit accepted;
    bit inv_taken;
    cycle++;
    accepted  = line_in_valid && line_in_ready && rst_n;
    inv_taken = inv_valid && inv_ready && rst_n;
    if (checks_on)
      monitor_clk();
    drive_clk(accepted, inv_taken);
  end

  // A line_out_ready change in mid-cycle must not reach line_in_ready
  always @(negedge clk) begin
    logic previous;
    if (ready_probe && rst_n && $urandom_range(3) == 0) begin
      previous         = line_in_ready;
      line_out_ready = ~line_out_ready;
      #(clk_period / 8);
      if (line_in_ready !== previous)
        fail("line_in_ready follows line_out_ready within a cycle");
    end
  end

  // Ready and acknowledge outputs fall as their reset asserts
  always @(negedge rst_n) begin
    #(0.002);
    if (checks_on && !test_mode && (line_in_ready !== 1'b0 || inv_ready !== 1'b0))
      fail("line_in_ready or inv_ready did not fall at once with rst_n");
  end

  always @(negedge reg_rst_n) begin
    #(0.002);
    if (checks_on && reg_ack !== 1'b0)
      fail("reg_ack did not fall at once with reg_rst_n");
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  localparam addr_t MAC_BASE_ADDR = 38'h01_0000_0000;

  function automatic addr_t level_base_addr(int k);
    return addr_t'(k + 2) << 32;
  endfunction

  // At 12 levels the regions of the bases above overlap once data lines use
  // address bits above 32, so lines of every top-level subtree use these.
  localparam addr_t WIDE_MAC_BASE = 38'h10_0000_0000;

  function automatic addr_t wide_level_base(int k);
    return (k == 0) ? 38'h18_0000_0000 : 38'h20_0000_0000 + (addr_t'(k) << 32);
  endfunction

  function automatic line_t random_line();
    line_t data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  // A line from the decryption engine; a bad MAC when asked, and a fixed outcome for a directed line
  function automatic void push_line(addr_t a, bit bad_mac = 1'b0, int outcome = 0);
    source_item_t item;
    item.addr    = a;
    item.data    = random_line();
    item.mac     = memory.data_mac(a);
    if (bad_mac)
      item.mac = item.mac ^ (64'h1 << $urandom_range(63));
    item.tag     = 10'($urandom);
    item.outcome = outcome;
    source_queue.push_back(item);
    if (outcome != 0)
      directed_pushed++;
  endfunction

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // Every offered line taken, resolved and released, no fetch outstanding
  task automatic wait_quiet(int limit = 20000);
    int  waited;
    bit  busy;
    waited = 0;
    forever begin
      @(posedge clk);
      busy = source_queue.size() > 0 || line_in_valid || forward_queue.size() > 0 || unresolved_count > 0
          || inv_queue.size() > 0 || inv_valid;
      foreach (slot_busy[s])
        busy |= slot_busy[s];
      if (!busy)
        break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress: %0d lines queued, %0d forwarding, %0d unresolved, %0d invalidates",
                       source_queue.size(), forward_queue.size(), unresolved_count, inv_queue.size()));
        finish_run();
      end
    end
    wait_clk(8);
  endtask

  task automatic wait_released(int limit = 4000);
    int  waited;
    bit  busy;
    waited = 0;
    forever begin
      @(posedge clk);
      busy = 1'b0;
      foreach (release_planned[p])
        busy |= release_planned[p];
      if (!busy)
        break;
      waited++;
      if (waited > limit) begin
        fail("IDs not released");
        break;
      end
    end
    wait_clk(4);
  endtask

  function automatic int directed_open();
    int open;
    open = directed_pushed - directed_lines.size();
    foreach (directed_lines[i])
      if (directed_lines[i].life == null || directed_lines[i].life.resolve_cycle < 0)
        open++;
    return open;
  endfunction

  // Every directed line taken and resolved within the limit, each with its own outcome
  task automatic wait_directed(string label, int limit);
    longint  start;
    int      outstanding;
    ive_line line;

    start = cycle;
    while (directed_open() > 0 && cycle - start < limit)
      @(posedge clk);

    outstanding = 0;
    foreach (slot_busy[s])
      outstanding += slot_busy[s];
    if (directed_lines.size() < directed_pushed)
      fail($sformatf("watchdog: %s: %0d of %0d lines not taken within %0d cycles (line_in_ready %b)", label,
                     directed_pushed - directed_lines.size(), directed_pushed, limit, line_in_ready));
    foreach (directed_lines[i]) begin
      line = directed_lines[i];
      if (line.life == null || line.life.resolve_cycle < 0)
        fail($sformatf("watchdog: %s: line %010x accepted in cycle %0d unresolved after %0d cycles (line_in_ready %b, %0d fetches outstanding)",
                       label, line.addr, line.accept_cycle, cycle - line.accept_cycle, line_in_ready, outstanding));
      else if (line.life.fault != (directed_outcome[i] == OUT_FAULT))
        fail($sformatf("%s: line %010x accepted in cycle %0d resolved %s in cycle %0d, expected %s", label, line.addr,
                       line.accept_cycle, line.life.fault ? "faulted" : "clear", line.life.resolve_cycle,
                       line.life.fault ? "clear" : "faulted"));
    end
    if (directed_open() > 0)
      finish_run();
  endtask

  function automatic void directed_clear();
    directed_lines.delete();
    directed_outcome.delete();
    directed_pushed = 0;
  endfunction

  // ==========================================================================
  // Register port host (reg_clk)
  // ==========================================================================

  bit     reg_busy;
  longint reg_request_cycle;
  longint reg_ack_cycle;

  logic ack_before;

  always @(posedge reg_clk) begin
    if (checks_on && reg_rst_n && reg_ack && !ack_before && !reg_req)
      fail("reg_ack rose without a request");
    if (checks_on && !reg_rst_n && reg_ack)
      fail("reg_ack high while reg_rst_n is asserted");
    ack_before = reg_ack;
  end

  task automatic reg_access(input bit we, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit ok);
    int waited;
    ok    = 1'b0;
    rdata = '0;
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;
    @(posedge reg_clk);
    #(1.0);
    if (!reg_rst_n) begin
      reg_busy = 1'b0;
      return;
    end
    reg_we    = we;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    reg_request_cycle = cycle;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && reg_rst_n && waited < 400);
    if (!reg_rst_n) begin
      reg_req  = 1'b0;
      reg_busy = 1'b0;
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("register access to %03x not acknowledged", address));
      reg_req  = 1'b0;
      reg_busy = 1'b0;
      return;
    end
    rdata         = reg_rdata;
    reg_ack_cycle = cycle;
    #(1.0);
    reg_req       = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && reg_rst_n && waited < 400);
    if (reg_ack)
      fail($sformatf("reg_ack for %03x not dropped", address));
    ok       = reg_rst_n;
    reg_busy = 1'b0;
  endtask

  function automatic longint history(longint values [64], longint at);
    if (at < 0 || cycle - at >= 60)
      return 0;
    return values[at % 64];
  endfunction

  function automatic string fault_candidates();
    string text;
    int    shown;
    text  = "";
    shown = 0;
    foreach (fault_records[i])
      if (fault_records[i].cycle >= log_clear_request && shown < 4) begin
        text = {text, $sformatf("%010x/%03x@%0d ", fault_records[i].addr, fault_records[i].tag, fault_records[i].cycle)};
        shown++;
      end
    return $sformatf("%scleared %0d..%0d", text, log_clear_request, log_clear_ack);
  endfunction

  // Expected read value, or a window for counts and logs
  function automatic void check_read(bit [11:0] address, bit [31:0] value, longint request, longint ack);
    longint low;
    longint high;
    bit     must;
    bit     may;
    fault_record_t first;
    bit     found;

    if (address == REG_STATUS) begin
      for (int b = 0; b < 3; b++) begin
        must = status_set_cycle[b] >= 0 && status_set_cycle[b] + 8 < request;
        may  = status_set_cycle[b] >= 0 || status_clear_cycle[b] > request;
        if ((must && !value[b]) || (!may && value[b]))
          fail($sformatf("STATUS bit %0d reads %0d", b, value[b]));
      end
      if (value[31:3] != 0)
        fail($sformatf("STATUS reads %08x", value));
      return;
    end
    if (address >= REG_LINES && address <= REG_MISSES) begin
      if (address == REG_LINES) begin
        low  = history(lines_history, request - 8);
        high = count_lines;
      end else if (address == REG_FAULTS) begin
        low  = history(faults_history, request - 8);
        high = count_faults;
      end else if (address == REG_MISSES) begin
        low  = history(misses_history, request - 8);
        high = count_misses;
      end else begin
        low  = 0;
        high = count_lines;
      end
      if (!((value >= 32'(low) && value <= 32'(high)) || (32'(low) > 32'(high))))
        fail($sformatf("register %03x reads %0d, expected %0d to %0d", address, value, low, high));
      return;
    end
    if (address == REG_FAULT_ADDR_LO || address == REG_FAULT_ADDR_HI) begin
      // Candidates: faults from the last clear up to the first one surely after it
      must  = 1'b0;
      may   = 1'b0;
      found = 1'b0;
      low   = -1;
      foreach (fault_records[i]) begin
        if (fault_records[i].cycle < log_clear_request)
          continue;
        if (fault_records[i].cycle <= ack)
          may = 1'b1;
        if (fault_records[i].cycle > log_clear_ack && fault_records[i].cycle + 8 < request)
          must = 1'b1;
        if (fault_records[i].cycle > log_clear_ack && low < 0)
          low = fault_records[i].cycle;
        if (low >= 0 && fault_records[i].cycle > low)
          break;
        if (address == REG_FAULT_ADDR_LO && value == fault_records[i].addr[31:0])
          found = 1'b1;
        if (address == REG_FAULT_ADDR_HI && value[5:0] == fault_records[i].addr[37:32]
            && value[25:16] == fault_records[i].tag && value[30:26] == 0 && value[15:6] == 0)
          found = 1'b1;
      end
      if (address == REG_FAULT_ADDR_HI) begin
        if ((must && !value[31]) || (!may && value[31]))
          fail($sformatf("FAULT_ADDR_HI valid reads %0d", value[31]));
        if (!value[31] && value != 0)
          fail($sformatf("FAULT_ADDR_HI reads %08x without valid", value));
        if (value[31] && !found)
          fail($sformatf("FAULT_ADDR_HI reads %08x, not the first fault (%s)", value, fault_candidates()));
      end else if (must && !found) begin
        fail($sformatf("FAULT_ADDR_LO reads %08x, not the first fault (%s)", value, fault_candidates()));
      end
      return;
    end
    if (address >= REG_ROOT && address < REG_ROOT + 16) begin
      if (value != root_in_use[(address - REG_ROOT) / 2][32 * address[0] +: 32])
        fail($sformatf("ROOT register %03x reads %08x, expected %08x", address, value,
                       root_in_use[(address - REG_ROOT) / 2][32 * address[0] +: 32]));
      return;
    end
    if (!reg_mapped(address)) begin
      if (value != 0)
        fail($sformatf("unmapped register %03x reads %08x", address, value));
      return;
    end
    if (value != shadow[address])
      fail($sformatf("register %03x reads %08x, expected %08x", address, value, shadow[address]));
  endfunction

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit ok;
    reg_access(1'b0, address, '0, value, ok);
    if (!ok)
      return;
    check_read(address, value, reg_request_cycle, reg_ack_cycle);
    if (address == REG_FAULT_ADDR_HI) begin
      log_clear_request = reg_request_cycle;
      log_clear_ack     = reg_ack_cycle;
      while (fault_records.size() > 0 && fault_records[0].cycle < reg_request_cycle)
        void'(fault_records.pop_front());
    end
  endtask

  task automatic reg_check(input bit [11:0] address);
    bit [31:0] value;
    reg_read(address, value);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit        ok;
    int        r;
    reg_access(1'b1, address, value, unused, ok);
    if (!ok)
      return;
    if (address == REG_STATUS) begin
      for (int b = 0; b < 3; b++)
        if (value[b]) begin
          status_set_cycle[b]   = -1;
          status_clear_cycle[b] = reg_ack_cycle;
        end
    end else if (address >= REG_ROOT && address < REG_ROOT + 16) begin
      r = (address - REG_ROOT) / 2;
      if (address[0] == 1'b0)
        shadow[address] = value;
      else
        root_in_use[r] = {value, shadow[address - 1]};
    end else if (reg_write_mask(address) != 0) begin
      shadow[address] = value & reg_write_mask(address);
    end
  endtask

  // Roots change as a whole: both values are possible while the high word is written
  task automatic write_root(int r, mac_t value);
    reg_write(REG_ROOT + 12'(2 * r), value[31:0]);
    predictor.root_begin(r, value);
    reg_write(REG_ROOT + 12'(2 * r + 1), value[63:32]);
    wait_clk(4);
    predictor.root_end(r, value);
  endtask

  // Bases and roots for a tree of the given depth
  task automatic configure(int levels, bit wide = 1'b0);
    wait_quiet();
    memory.levels   = levels;
    memory.mac_base = wide ? WIDE_MAC_BASE : MAC_BASE_ADDR;
    for (int k = 0; k < 12; k++)
      memory.level_base[k] = wide ? wide_level_base(k) : level_base_addr(k);
    reg_write(REG_CONFIG, 32'(levels));
    reg_write(REG_MAC_BASE, 32'(memory.mac_base >> 8));
    for (int k = 0; k < memory.depth(); k++)
      reg_write(REG_LEVEL_BASE + 12'(k), 32'(memory.level_base[k] >> 8));
    for (int r = 0; r < 8; r++)
      write_root(r, memory.root_value(r));
  endtask

  // An honest write of data lines: drain, invalidate the changed metadata, update
  task automatic write_lines(addr_t lines [$]);
    addr_t changed [$];
    bit    roots [8];
    addr_t x;

    // Every read issued before the batch arrives first
    while (source_queue.size() > 0 || line_in_valid)
      @(posedge clk);
    foreach (lines[i]) begin
      x = memory.mac_line(lines[i]);
      if (!(x inside {changed}))
        changed.push_back(x);
      for (int k = 0; k < memory.depth(); k++) begin
        x = memory.counter_line(k, lines[i]);
        if (!(x inside {changed}))
          changed.push_back(x);
      end
      roots[memory.root_index(lines[i])] = 1'b1;
    end
    foreach (changed[i])
      inv_queue.push_back(changed[i]);
    while (inv_queue.size() > 0 || inv_valid)
      @(posedge clk);
    foreach (lines[i])
      memory.write_line(lines[i]);
    for (int r = 0; r < 8; r++)
      if (roots[r])
        write_root(r, memory.root_value(r));
  endtask

  // ==========================================================================
  // TAP driver (tck)
  // ==========================================================================

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input bit [3:0] code, output bit [3:0] captured);
    bit value;
    tap_step(1'b1, 1'b0, value);
    tap_step(1'b1, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], value);
      captured[i] = value;
    end
    tap_step(1'b1, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
  endtask

  task automatic tap_dr(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
    bit value;
    data_out = '0;
    tap_step(1'b1, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end
    tap_step(1'b1, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [3:0] captured;
    tap_ir(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %04b", captured));
  endtask

  task automatic check_idcode(string when);
    bit [127:0] out;
    tap_dr(32, '0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08x %s", out[31:0], when));
  endtask

  // Bypass: one stage, captures zero
  task automatic check_bypass(bit [3:0] code);
    bit [127:0] out;
    bit [127:0] pattern;
    tap_instruction(code);
    pattern = {$urandom, $urandom};
    tap_dr(40, pattern, out);
    if (out[0] != 1'b0 || out[39:1] != pattern[38:0])
      fail($sformatf("instruction %04b is not a one-bit bypass (%010x for %010x)", code, out[39:0], pattern[39:0]));
  endtask

  function automatic void mbist_note_start();
    mbist_started            = 1'b1;
    predictor.fill_uncertain = 1'b1;
  endfunction

  // A return after a test clears every valid bit; after trst_n alone the cache may be kept
  function automatic void mbist_note_return(bit certain = 1'b1);
    mbist_started = 1'b0;
    if (certain)
      predictor.clear_all();
    else
      predictor.unsure_all();
    mbist_fill_settle = cycle + 64;
  endfunction

  task automatic mbist_control(bit start, bit [1:0] groups);
    bit [127:0] out;
    tap_instruction(IR_MBIST_CTRL);
    if (start)
      mbist_note_start();
    tap_dr(3, {groups, start}, out);
    if (!start) begin
      wait_clk(16);
      mbist_note_return();
    end
  endtask

  task automatic mbist_status(output bit [91:0] status);
    bit [127:0] out;
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(92, '0, out);
    status = out[91:0];
  endtask

  // Run March C- to DONE and compare the status with the injected fault
  task automatic mbist_run(bit [1:0] groups, string label);
    bit [91:0] status;
    bit [91:0] expected;
    int        polls;
    mbist_control(1'b1, groups);
    polls = 0;
    do begin
      mbist_status(status);
      polls++;
    end while (!status[0] && polls < 20);
    expected = mbist_expected(groups, sram_faults);
    if (status != expected)
      fail($sformatf("MBIST %s groups %02b: status %023x, expected %023x", label, groups, status, expected));
    $display("MBIST %s groups %02b: DONE %0d PASS %0d FAIL %010b", label, groups, status[0], status[1],
             status[11:2]);
    mbist_control(1'b0, groups);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(int length = 8);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_period * 0.41);
    rst_n = 1'b1;
    wait_engine_ready();
  endtask

  task automatic wait_engine_ready();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while ((release_pending || in_reset) && waited < 64);
    wait_clk(2);
  endtask

  task automatic reset_all();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    trst_n    = 1'b0;
    checks_on = 1'b1;
    #(30.0);
    trst_n = 1'b1;
    #(15.0);
    reg_rst_n = 1'b1;
    #(0.7);
    rst_n = 1'b1;
    wait_engine_ready();
    tap_reset();
  endtask

  // ==========================================================================
  // Common checks
  // ==========================================================================

  task automatic check_counters();
    reg_check(REG_LINES);
    reg_check(REG_FAULTS);
    reg_check(REG_HITS);
    reg_check(REG_MISSES);
    reg_check(REG_STATUS);
  endtask

  task automatic read_fault_log();
    bit [31:0] low;
    bit [31:0] high;
    reg_read(REG_FAULT_ADDR_LO, low);
    reg_read(REG_FAULT_ADDR_HI, high);
  endtask

  // Sequential lines at full rate from a first address
  task automatic stream(addr_t first, int count);
    for (int i = 0; i < count; i++)
      push_line(addr_t'(first + i));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Workload: full-rate stream with every lookup hitting
  // --------------------------------------------------------------------------

  task automatic test_workload();
    addr_t     first;
    int        from;
    int        width;
    longint    span;
    real       rate;
    real       start_ns;
    real       end_ns;
    int        requests_before;
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    int        warm_passes;

    reset_all();
    configure(3);
    first = 38'h200;
    warm_passes = 0;
    do begin
      requests_before = requests_total;
      stream(first, 512);
      wait_quiet();
      warm_passes++;
    end while (requests_total != requests_before && warm_passes < 4);
    $display("workload footprint warm after %0d passes", warm_passes);
    wait_released();

    reg_read(REG_HITS, hits_before);
    requests_before = requests_total;
    out_cycles.delete();
    record_out_cycles = 1'b1;
    ready_probe       = 1'b0;
    for (int pass = 0; pass < 5; pass++)
      stream(first, 512);
    wait_quiet();
    record_out_cycles = 1'b0;

    from  = 300;
    width = 1800;
    span  = out_cycles[from + width] - out_cycles[from];
    rate  = 64.0 * width / (span * clk_period);
    start_ns = 0.3 + clk_period * (out_cycles[from] - 0.5);
    end_ns   = 0.3 + clk_period * (out_cycles[from + width] - 0.5);
    $display("FIGURE forward_gbyte_s %0.3f", rate);
    $display("FIGURE hit_start_ns %0.3f", start_ns);
    $display("FIGURE hit_end_ns %0.3f", end_ns);
    if (rate < 51.2 - 1.0e-6)
      fail($sformatf("forwarding rate %0.3f GB/s below 51.2 GB/s (%0d lines in %0d cycles)", rate, width, span));
    if (requests_total != requests_before)
      fail($sformatf("%0d metadata requests in the all-hit stream", requests_total - requests_before));
    wait_released();
    reg_read(REG_HITS, hits_after);
    if (hits_after - hits_before != 32'd2560)
      fail($sformatf("HITS grew by %0d for 2560 lookups that hit", hits_after - hits_before));
  endtask

  // --------------------------------------------------------------------------
  // Miss stream: MAC and level-0 lines miss, level 1 and above cached
  // --------------------------------------------------------------------------

  task automatic miss_trial(input int latency, output real rate, output int residence);
    addr_t  first;
    longint span;

    core_reset();
    configure(4);
    first       = 38'h200;
    latency_min = 6;
    latency_max = 6;
    for (int i = 0; i < 8; i++)
      push_line(first + 64 * i);
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      inv_queue.push_back(memory.mac_line(first + 64 * i));
      inv_queue.push_back(memory.counter_line(0, first + 64 * i));
    end
    wait_quiet();
    wait_released();

    latency_min         = latency;
    latency_max         = latency;
    residence_max       = 0;
    residence_from_line = accepted_total + 64;
    measure_residence   = 1'b1;
    out_cycles.delete();
    record_out_cycles   = 1'b1;
    stream(first, 512);
    wait_quiet();
    record_out_cycles   = 1'b0;
    measure_residence   = 1'b0;
    span      = out_cycles[448] - out_cycles[64];
    rate      = 64.0 * 384 / (span * clk_period);
    residence = residence_max;
    $display("miss stream: scheduler latency %0d, residence %0d, %0.3f GB/s", latency, residence, rate);
  endtask

  // Lines taken while no response comes back give the queue depth. It is measured
  // because a netlist carries no QUEUE_DEPTH parameter to read.
  task automatic measure_queue_depth(output int depth);
    int previous;
    core_reset();
    configure(4);
    latency_min = 100000;
    latency_max = 100000;
    previous    = accepted_total;
    stream(38'h2000, 96);
    wait_clk(400);
    depth = accepted_total - previous;
    $display("FIGURE queue_depth %0d", depth);
    if (depth < 24 || depth > 48)
      fail($sformatf("%0d lines taken with every response held back, outside the queue depths 24 to 48", depth));
    source_queue.delete();
    core_reset();
    latency_min = 20;
    latency_max = 20;
  endtask

  task automatic test_miss();
    int  queue_depth;
    real rate;
    real rate_beyond;
    int  residence;
    int  stages;
    int  target;
    int  low;
    int  high;
    int  middle;

    reset_all();
    release_delay_min = 1;
    release_delay_max = 3;
    measure_queue_depth(queue_depth);
    miss_trial(8, rate, residence);
    stages = residence - 8;
    target = queue_depth - stages;
    $display("FIGURE miss_engine_cycles %0d", stages);
    if (target < 1) begin
      fail($sformatf("residence %0d at latency 8 leaves no latency for queue depth %0d", residence, queue_depth));
      return;
    end

    // Residence equal to the queue depth: full rate required
    miss_trial(target, rate, residence);
    $display("FIGURE miss_depth_latency_cycles %0d", target);
    $display("FIGURE miss_depth_gbyte_s %0.3f", rate);
    if (residence != queue_depth)
      fail($sformatf("residence %0d at latency %0d, expected the queue depth %0d", residence, target, queue_depth));
    if (rate < 51.2 - 1.0e-6)
      fail($sformatf("miss stream at residence %0d runs at %0.3f GB/s, below full rate", residence, rate));

    // One cycle beyond: the loss is shown
    miss_trial(target + 1, rate_beyond, residence);
    $display("FIGURE miss_beyond_gbyte_s %0.3f", rate_beyond);
    $display("miss stream one cycle beyond the queue depth loses %0.1f%% of full rate",
             100.0 * (51.2 - rate_beyond) / 51.2);

    // Largest latency that sustains full rate
    low  = 1;
    high = queue_depth + 8;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      miss_trial(middle, rate, residence);
      if (rate >= 51.2 - 1.0e-6)
        low = middle;
      else
        high = middle;
    end
    $display("FIGURE sustain_latency_cycles %0d", low);
    if (low < target)
      fail($sformatf("full rate sustained only up to latency %0d, below %0d", low, target));

    // Short latencies, at which a level-0 response can meet its own walk step
    for (int latency = 1; latency < 8; latency++)
      miss_trial(latency, rate, residence);

    failed_fetch_high_slot();
    fill_keeps_recent_way();
  endtask

  // A fill into a full set replaces the way that the LRU bit names and keeps
  // the other (IVE design specification, section 5.3). Two reads of a group
  // leave its MAC line and its level-0 line in their set, the level-0 line
  // filled last, since on a cold walk it can leave the response stage
  // before it resolves and is then filled by the second read. A read of
  // another group then walks through a level-1 line of that set, and its
  // fill must replace the MAC line alone, so a third read of the first group
  // fetches the MAC line again but never the level-0 line.
  task automatic fill_keeps_recent_way();
    addr_t first;
    addr_t walker;
    addr_t mac;
    addr_t kept;
    addr_t intruder;
    longint mark;
    longint last;

    core_reset();
    configure(3);
    latency_min = 20;
    latency_max = 20;
    first    = 38'h108;
    walker   = 38'h840;
    mac      = memory.mac_line(first);
    kept     = memory.counter_line(0, first);
    intruder = memory.counter_line(1, walker);
    if (mac[7:0] != kept[7:0] || intruder[7:0] != kept[7:0]
        || memory.mac_line(walker)[7:0] == kept[7:0] || memory.counter_line(2, walker)[7:0] == kept[7:0]
        || memory.counter_line(1, first)[7:0] == kept[7:0] || memory.counter_line(2, first)[7:0] == kept[7:0])
      fail("fill_keeps_recent_way: the lines do not meet in one set as planned");

    push_line(first);
    wait_directed("first read of the group", 400);
    directed_clear();
    wait_quiet();
    push_line(first + 2);
    wait_directed("second read of the group", 400);
    directed_clear();
    wait_quiet();
    push_line(walker);
    wait_directed("read of the group that walks through the set", 400);
    directed_clear();
    wait_quiet();

    mark = cycle;
    push_line(first + 1);
    wait_directed("third read of the first group", 400);
    directed_clear();
    wait_quiet();
    if (!request_cycle_of.exists(mac) || request_cycle_of[mac] <= mark)
      fail($sformatf("fill_keeps_recent_way: MAC line %010x was not fetched again, so the level-1 line %010x never replaced it",
                     mac, intruder));
    if (request_cycle_of.exists(kept) && request_cycle_of[kept] > mark)
      fail($sformatf("level-0 line %010x, the most recent of its set, was fetched again after one fill of level-1 line %010x into the set",
                     kept, intruder));

    // The same set filled the other way round: the level-1 line first, then
    // the MAC line into the free way, and then the level-0 line, fetched by
    // a read on which the MAC line hits and becomes the most recent. That
    // fill must replace the level-1 line, so the MAC line is never fetched
    // again and a last read of the group makes no request for either line.
    core_reset();
    configure(3);
    push_line(walker);
    wait_directed("read of the group that walks through the set", 400);
    directed_clear();
    wait_quiet();
    push_line(first);
    wait_directed("first read of the group", 400);
    directed_clear();
    wait_quiet();
    mark = cycle;
    push_line(first + 2);
    wait_directed("second read of the group", 400);
    directed_clear();
    wait_quiet();
    last = cycle;
    push_line(first + 4);
    wait_directed("third read of the group", 400);
    directed_clear();
    wait_quiet();
    if (request_cycle_of.exists(mac) && request_cycle_of[mac] > mark)
      fail($sformatf("MAC line %010x, the most recent of its set, was fetched again after the level-0 line %010x was filled into the set",
                     mac, kept));
    if (request_cycle_of.exists(kept) && request_cycle_of[kept] > last)
      fail($sformatf("level-0 line %010x was fetched again by a read after its fill, with only its MAC line beside it",
                     kept));
  endtask

  // A failed fetch on a high slot of the fetch table. Slots are taken lowest
  // first, so slots 0 to 8 are held by fetches at a long latency, and the
  // level-0 line of a group that fails against its root is then fetched on
  // slot 9 in each trial. A failed counter line is never written into the
  // cache, and every read of its group must fault, whether it joins the
  // fetch before, at or after its resolution or fetches the line again (IVE
  // interface specification, section 3.4).
  task automatic failed_fetch_high_slot();
    addr_t  target;
    addr_t  other;
    addr_t  x0;
    int     requests_before;
    int     waited;
    int     slot;
    longint due;

    core_reset();
    configure(1);
    latency_min = 20;
    latency_max = 20;

    // Groups 4 and 5 fail at level 0, and a first read caches their MAC lines
    other  = 38'h20;
    target = 38'h28;
    x0     = memory.counter_line(0, target);
    memory.set_mac(memory.counter_line(0, other), {$urandom, $urandom});
    memory.set_mac(x0, {$urandom, $urandom});
    push_line(other, 1'b0, OUT_FAULT);
    push_line(target, 1'b0, OUT_FAULT);
    wait_directed("first reads of two groups whose level-0 lines fail", 400);
    directed_clear();
    wait_quiet();

    // Groups 0 to 3 take slots 0 to 7, group 4 its level-0 line on slot 8
    latency_min = 1500;
    latency_max = 1500;
    requests_before = requests_total;
    for (int g = 0; g < 4; g++)
      push_line(addr_t'(8 * g + 3));
    push_line(other + 1);
    waited = 0;
    while (requests_total - requests_before < 9 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (requests_total - requests_before != 9)
      fail($sformatf("%0d metadata requests for the lines that hold slots 0 to 8, expected 9",
                     requests_total - requests_before));
    latency_min = 20;
    latency_max = 20;

    for (int offset = -4; offset <= 8; offset += 2) begin
      request_cycle_of.delete(x0);
      push_line(target + 2, 1'b0, OUT_FAULT);
      waited = 0;
      while (!request_cycle_of.exists(x0) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (!request_cycle_of.exists(x0)) begin
        fail($sformatf("no request for the failing level-0 line %010x", x0));
        break;
      end
      slot = -1;
      foreach (slot_busy[s])
        if (slot_busy[s] && slot_addr[s] == x0)
          slot = s;
      if (slot != 9)
        fail($sformatf("failing level-0 line %010x fetched on slot %0d, not on slot 9", x0, slot));
      due = request_cycle_of[x0] + 20 + offset;
      while (cycle < due - 1)
        @(posedge clk);
      push_line(target + 4, 1'b0, OUT_FAULT);
      push_line(target + 6, 1'b0, OUT_FAULT);
      wait_directed($sformatf("reads of a group %0d cycles from the response of its failed level-0 line on slot 9",
                              offset), 400);
      directed_clear();
      wait_clk(24);
      push_line(target + 7, 1'b0, OUT_FAULT);
      wait_directed("read of a group after its level-0 line failed on slot 9", 400);
      directed_clear();
    end
    wait_quiet();

    inv_queue.push_back(x0);
    inv_queue.push_back(memory.counter_line(0, other));
    wait_quiet();
    memory.restore(x0);
    memory.restore(memory.counter_line(0, other));
  endtask

  // --------------------------------------------------------------------------
  // Random traffic with tampering at every level
  // --------------------------------------------------------------------------

  addr_t hot_spots [$];

  function automatic addr_t subtree_base(int r);
    return addr_t'(longint'(r) << (3 * memory.depth()));
  endfunction

  function automatic void tamper_setup();
    int    depth;
    addr_t a;
    addr_t x0;
    addr_t x1;
    int    j;
    int    unsigned old;

    depth = memory.depth();

    // Root 1: a wrong field in a MAC line
    a = subtree_base(1) + 38'h40;
    memory.set_field(memory.mac_line(a), int'(a[2:0]), {$urandom, $urandom});
    hot_spots.push_back(a & ~38'h7);

    // Root 2: a wrong md_rsp_mac on a level-0 line
    a = subtree_base(2) + 38'h80;
    memory.set_mac(memory.counter_line(0, a), {$urandom, $urandom});
    hot_spots.push_back(a);

    // Root 3: a wrong field in a level-1 line
    a = subtree_base(3) + 38'h100;
    memory.set_field(memory.counter_line(1, a), memory.parent_field(0, a), {$urandom, $urandom});
    hot_spots.push_back(a);

    // Root 4: a wrong md_rsp_mac on the top-level line
    a = subtree_base(4);
    memory.set_mac(memory.counter_line(depth - 1, a), {$urandom, $urandom});
    hot_spots.push_back(a + 38'h18);

    // Root 5: a consistent replay of a level-0 and level-1 pair
    a   = subtree_base(5) + 38'h200;
    x0  = memory.counter_line(0, a);
    x1  = memory.counter_line(1, a);
    old = memory.meta_ver(x0) + 1000;
    memory.set_mac(x0, memory.counter_mac_at(0, longint'(a) >> 3, old));
    memory.set_field(x1, memory.parent_field(0, a), memory.counter_mac_at(0, longint'(a) >> 3, old));
    memory.set_mac(x1, memory.counter_mac_at(1, longint'(a) >> 6, memory.meta_ver(x1) + 1000));
    hot_spots.push_back(a);

    // Root 6: a wrong md_rsp_mac at each middle level, one subtree each
    for (int k = 1; k < depth - 1; k++) begin
      a = subtree_base(6) + (addr_t'(k) << (3 * (depth - 1)));
      memory.set_mac(memory.counter_line(k, a), {$urandom, $urandom});
      hot_spots.push_back(a);
    end

    // Roots 0 and 7: honest
    for (int i = 0; i < 4; i++) begin
      hot_spots.push_back(subtree_base(0) + addr_t'($urandom_range(4095)) * 8);
      hot_spots.push_back(subtree_base(7) + addr_t'($urandom_range(4095)) * 8);
    end
  endfunction

  task automatic random_traffic(int count, int honest_writes);
    addr_t a;
    addr_t written [$];
    int    burst;
    int    pushed;
    int    choice;

    pushed = 0;
    while (pushed < count) begin
      // Half of the traffic on the honest spots at the end of the list
      choice = $urandom_range(99);
      if ($urandom_range(1) == 0)
        a = hot_spots[$urandom_range(hot_spots.size() - 1, hot_spots.size() - 8)] + addr_t'($urandom_range(63));
      else
        a = hot_spots[$urandom_range(hot_spots.size() - 1)] + addr_t'($urandom_range(63));
      if (choice < 2)
        a = addr_t'(1) << (3 * memory.depth() + 3) | addr_t'($urandom_range(1023));
      else if (choice < 12)
        a = addr_t'($urandom) & ((addr_t'(1) << (3 * memory.depth() + 3)) - 1);
      burst = $urandom_range(8, 1);
      for (int i = 0; i < burst; i++)
        push_line(a + i, $urandom_range(99) < 3);
      pushed += burst;
      while (source_queue.size() > 24)
        @(posedge clk);
      if (honest_writes > 0 && $urandom_range(299) == 0) begin
        honest_writes--;
        written.delete();
        written.push_back(subtree_base(0) + addr_t'($urandom_range(4095)) * 8 + addr_t'($urandom_range(7)));
        written.push_back(subtree_base(7) + addr_t'($urandom_range(255)));
        write_lines(written);

        // A stray response while no line is in flight, so no request can meet it
        wait_quiet();
        stray_response_id     = $urandom_range(15);
        inject_stray_response = 1'b1;
        wait_clk(4);
      end
    end
  endtask

  // Reads of different top-level subtrees, one a cycle, on a cache emptied by rst_n
  task automatic cold_walks(int count, int latency);
    int requests_before;
    int waited;

    core_reset();
    configure(12, 1'b1);
    latency_min     = latency;
    latency_max     = latency;
    requests_before = requests_total;
    for (int r = 0; r < count; r++)
      push_line((addr_t'(r + 1) << 36) | (addr_t'({$urandom, $urandom}) & 38'h0f_ffff_ffff), 1'b0, OUT_CLEAR);

    // A cold walk at latency 48 resolves in about 150 cycles
    wait_directed($sformatf("%0d cold walks at 12 levels, latency %0d", count, latency), 2000);
    foreach (directed_lines[i])
      if (directed_lines[i].accept_cycle != directed_lines[0].accept_cycle + i)
        fail($sformatf("cold walks: line %0d taken in cycle %0d, not the cycle after line %0d", i,
                       directed_lines[i].accept_cycle, i - 1));
    if (requests_total - requests_before != 13 * count)
      fail($sformatf("%0d cold walks at 12 levels made %0d metadata requests, expected %0d", count,
                     requests_total - requests_before, 13 * count));

    waited = 0;
    while (!line_in_ready && waited < 64) begin
      @(posedge clk);
      waited++;
    end
    if (!line_in_ready)
      fail($sformatf("line_in_ready still low 64 cycles after %0d cold walks resolved", count));
    directed_clear();
    wait_quiet();
    latency_min = 20;
    latency_max = 20;
  endtask

  // A replayed level-0 line under a cached level-1 line. Every read of its
  // group must fault until the line is restored, whether it joins the failed
  // fetch before, at or after its resolution, or fetches the line again.
  task automatic replay_joins();
    addr_t       group;
    addr_t       helper;
    addr_t       x0;
    addr_t       x1;
    addr_t       written [$];
    int unsigned old;
    longint      target;
    int          first;
    int          other;
    int          waited;
    addr_t       neighbours [6];
    bit          cached;

    group       = 38'h2a0;
    x0          = memory.counter_line(0, group);
    x1          = memory.counter_line(1, group);
    latency_min = 20;
    latency_max = 20;

    // An honest write leaves an older level-0 line to replay
    written.push_back(group + 3);
    write_lines(written);
    old = memory.meta_ver(x0) - 1;

    // Level 1 cached through neighbouring groups. A counter line is filled
    // only if it is still held when its chain passes, so a walk may leave it
    // out, and reads go on until one of them finds level 1 in the cache.
    neighbours = '{38'h8, 38'h20, 38'h28, 38'h30, 38'h38, 38'h18};
    cached     = 1'b0;
    foreach (neighbours[i]) begin
      request_cycle_of.delete(x1);
      push_line(group ^ neighbours[i], 1'b0, OUT_CLEAR);
      wait_directed("replay warm-up", 600);
      directed_clear();
      wait_quiet();
      if (!request_cycle_of.exists(x1)) begin
        cached = 1'b1;
        break;
      end
    end
    if (!cached) begin
      fail($sformatf("level-1 line %010x still fetched after %0d reads below it", x1, $size(neighbours)));
      return;
    end
    request_cycle_of.delete(x1);
    memory.replay_level0(x0, old);

    // Joins around the response, alone and with responses right behind it
    for (int behind = 0; behind < 2; behind++)
      for (int offset = -6; offset <= 10; offset++) begin
        first  = (offset + 6) % 8;
        other  = (first + 3 + behind) % 8;
        helper = (group ^ 38'h10) + addr_t'(first);
        request_cycle_of.delete(x0);
        push_line(group + first, 1'b0, OUT_FAULT);
        if (behind)
          push_line(helper, 1'b0, OUT_CLEAR);
        waited = 0;
        while (!request_cycle_of.exists(x0) && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        if (!request_cycle_of.exists(x0)) begin
          fail($sformatf("no request for the replayed level-0 line %010x", x0));
          finish_run();
        end
        target = request_cycle_of[x0] + latency_max + offset;
        while (cycle < target - 1)
          @(posedge clk);
        push_line(group + other, 1'b0, OUT_FAULT);
        push_line(group + first, 1'b0, OUT_FAULT);
        wait_directed($sformatf("replayed level-0 line, reads %0d cycles from its response", offset), 600);
        directed_clear();
        inv_queue.push_back(memory.mac_line(group));
        if (behind) begin
          inv_queue.push_back(memory.mac_line(helper));
          inv_queue.push_back(memory.counter_line(0, helper));
        end
        wait_quiet();
      end
    if (request_cycle_of.exists(x1))
      fail($sformatf("level-1 line %010x fetched again, so the replay did not meet a cached parent", x1));

    // Restored in memory after its invalidate, as a write batch would be
    inv_queue.push_back(x0);
    wait_quiet();
    memory.restore(x0);
    for (int j = 0; j < 8; j++)
      push_line(group + j, 1'b0, OUT_CLEAR);
    wait_directed("group read after the level-0 line was restored", 600);
    directed_clear();
    wait_quiet();
  endtask

  task automatic test_random();
    int levels;
    levels = 3 + seed % 3;
    reset_all();

    // Directed cases first, on a cache emptied by rst_n
    cold_walks(2, 20);
    cold_walks(3, 20);
    cold_walks(2 + seed % 2, $urandom_range(48, 2));
    core_reset();
    configure(levels);
    replay_joins();

    hot_spots.delete();
    tamper_setup();
    latency_min       = 2;
    latency_max       = 48;
    source_valid_pct  = 75;
    ready_pct         = 70;
    credit_pct        = 70;
    release_delay_min = 1;
    release_delay_max = 40;
    ready_probe       = 1'b1;
    fork
      random_traffic(6000, 6);
      begin
        for (int i = 0; i < 12; i++) begin
          wait_clk(600);
          check_counters();
          read_fault_log();
        end
      end
    join
    wait_quiet();
    ready_pct = 100;
    wait_released();
    check_counters();
    read_fault_log();
    read_fault_log();
  endtask

  // --------------------------------------------------------------------------
  // Commit lanes and ID life
  // --------------------------------------------------------------------------

  // Hold a line at the output, release its ID, then let it leave
  task automatic early_release(addr_t a);
    int pid;
    ready_pct = 0;
    wait_clk(2);
    push_line(a);
    pid = -1;
    while (pid < 0) begin
      @(posedge clk);
      if (line_out_valid && forward_queue.size() > 0)
        pid = forward_queue[0].pid;
    end
    release_skip[pid]   = 1'b1;
    forced_release_pid  = pid;
    forced_query_pid    = pid;
    wait_clk(3);
    ready_pct = 100;
    wait_quiet();
    forced_query_pid  = -1;
    release_skip[pid] = 1'b0;
  endtask

  // An early release, and the same ID released again in every cycle from
  // then until after its line has resolved. A second release of an ID whose
  // early release is pending is stray and ignored, and the early release
  // frees the ID at the end of the cycle after its pulse (IVE interface
  // specification, section 3.2). So a release in the cycle of the pulse
  // frees nothing, and a query in the cycle after it still answers done with
  // the line's outcome.
  task automatic early_release_repeated(addr_t a, output int pid);
    ready_pct = 0;
    wait_clk(2);
    push_line(a);
    pid = -1;
    while (pid < 0) begin
      @(posedge clk);
      if (line_out_valid && forward_queue.size() > 0)
        pid = forward_queue[0].pid;
    end
    release_skip[pid]  = 1'b1;
    repeat_release_pid = pid;
    forced_query_pid   = pid;
    wait_clk(3);
    ready_pct = 100;
    wait_quiet();
    repeat_release_pid = -1;
    wait_clk(2);
    forced_query_pid  = -1;
    release_skip[pid] = 1'b0;
  endtask

  // The same for every ID. Lines whose IDs are held back take IDs first,
  // k of them before the line released early, so that the sweep reaches
  // each ID of the table when free IDs are taken in order (any order is
  // allowed, so the count of IDs reached is printed, not checked).
  task automatic early_release_every_id(addr_t first);
    bit reached [64];
    int pid;
    int count;
    foreach (reached[p])
      reached[p] = 1'b0;
    for (int k = 0; k < 64; k++) begin
      wait_released();
      hold_releases = 1'b1;
      stream(first, k);
      wait_quiet();
      early_release_repeated(first + 38'(k % 8), pid);
      reached[pid] = 1'b1;
      hold_releases = 1'b0;
      foreach (held_pids[i]) begin
        release_planned[held_pids[i]] = 1'b1;
        release_due[held_pids[i]]     = cycle + 1 + i;
      end
      held_pids.delete();
    end
    wait_released();
    count = 0;
    foreach (reached[p])
      count += reached[p];
    $display("early release repeated around the pulse on %0d of the 64 IDs", count);
  endtask

  task automatic test_commit();
    addr_t     first;
    bit [31:0] status;
    int        pid;

    reset_all();
    configure(3);
    first = 38'h200;
    stream(first, 64);
    wait_quiet();
    wait_released();

    // Slow release: every ID held, the engine must stall
    release_delay_min = 60;
    release_delay_max = 90;
    for (int pass = 0; pass < 8; pass++)
      stream(first, 64);
    wait_quiet();
    wait_released();

    // Fast reuse with queries on the releasing ID
    release_delay_min = 1;
    release_delay_max = 2;
    for (int pass = 0; pass < 8; pass++)
      stream(first, 64);
    wait_quiet();
    wait_released();

    // Mixed delays with backpressure
    release_delay_min = 1;
    release_delay_max = 70;
    ready_pct         = 60;
    source_valid_pct  = 80;
    for (int pass = 0; pass < 8; pass++)
      stream(first, 64);
    wait_quiet();
    ready_pct        = 100;
    source_valid_pct = 100;
    wait_released();
    reg_check(REG_STATUS);

    // Early releases, on a hit and on a miss
    early_release(first + 3);
    latency_min = 40;
    latency_max = 40;
    early_release(38'h800);
    early_release(38'h900);
    latency_min = 20;
    latency_max = 20;
    wait_released();
    reg_check(REG_STATUS);

    // Releases of an early-released ID in every cycle around its pulse, on
    // a hit for every ID and on a miss
    early_release_every_id(first);
    latency_min = 40;
    latency_max = 40;
    early_release_repeated(38'ha00, pid);
    latency_min = 20;
    latency_max = 20;
    wait_released();
    reg_check(REG_STATUS);

    // Stray release of a free ID and a stray response
    forced_release_pid = 17;
    wait_clk(8);
    stray_response_id     = 5;
    inject_stray_response = 1'b1;
    wait_clk(8);
    reg_read(REG_STATUS, status);
    if (status[2:0] != 3'b111)
      fail($sformatf("STATUS reads %03b after early, stray release and stray response", status[2:0]));
    reg_write(REG_STATUS, 32'h2);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h5);
    reg_read(REG_STATUS, status);
    if (status[2:0] != 3'b000)
      fail($sformatf("STATUS reads %03b after clearing every bit", status[2:0]));

    // Traffic after the errors
    for (int pass = 0; pass < 4; pass++)
      stream(first, 64);
  endtask

  // --------------------------------------------------------------------------
  // Invalidate races
  // --------------------------------------------------------------------------

  // Read a line, then write it with the invalidates offered some cycles later
  task automatic write_after_read(addr_t a, int delay);
    addr_t lines [$];
    int    previous;
    previous = accepted_total;
    push_line(a);
    while (accepted_total == previous)
      @(posedge clk);
    wait_clk(delay);
    lines.push_back(a);
    write_lines(lines);
    push_line(a);
    push_line(a ^ 38'h1);
    wait_quiet();
  endtask

  // One line of each of 256 groups, whose MAC and level-0 lines share the
  // group's set, so reads of the groups fill every set in both ways. A write
  // of one line of each group invalidates both lines of every group, and the
  // next read of each group must fetch both afresh, whichever way held them
  // (IVE interface specification, sections 5 and 6).
  task automatic invalidate_every_set();
    addr_t lines [$];
    addr_t a;
    int    passes;
    int    requests_before;

    latency_min = 20;
    latency_max = 20;
    for (int g = 0; g < 256; g++)
      lines.push_back(addr_t'(8 * g + g % 8));

    // A counter line is cached only if it is still held when its chain
    // passes, so the groups are read until a pass fetches nothing; the few
    // sets that also hold level-1 and level-2 lines keep fetching, and stop
    // the passes at four
    passes = 0;
    do begin
      requests_before = requests_total;
      for (int g = 0; g < 256; g++)
        push_line(addr_t'(8 * g + (g + passes) % 8));
      wait_quiet();
      $display("every set: read pass %0d of 256 groups made %0d metadata requests", passes,
               requests_total - requests_before);
      passes++;
    end while (requests_total != requests_before && passes < 4);
    write_lines(lines);
    foreach (lines[i]) begin
      request_cycle_of.delete(memory.mac_line(lines[i]));
      request_cycle_of.delete(memory.counter_line(0, lines[i]));
    end
    foreach (lines[i])
      push_line(lines[i], 1'b0, OUT_CLEAR);
    wait_directed("reads of 256 groups after their MAC and level-0 lines were invalidated", 20000);
    directed_clear();
    wait_quiet();
    foreach (lines[i]) begin
      a = lines[i];
      if (!request_cycle_of.exists(memory.mac_line(a)) || !request_cycle_of.exists(memory.counter_line(0, a)))
        fail($sformatf("read of %010x after the invalidates of its MAC line %010x and level-0 line %010x (set %02x) fetched %s again",
                       a, memory.mac_line(a), memory.counter_line(0, a), memory.mac_line(a) & 38'hff,
                       request_cycle_of.exists(memory.mac_line(a)) ? "only the MAC line" :
                       request_cycle_of.exists(memory.counter_line(0, a)) ? "only the level-0 line" : "neither"));
    end
  endtask

  // An invalidate keeps line_in_ready low only while it waits, and by its
  // acceptance every earlier line has resolved and left, so no other reason
  // holds the input closed in the next cycle (IVE interface specification,
  // sections 3.1 and 6). Each invalidate is offered at a different point of
  // a stream of hits, and the first with the engine idle, where it is taken
  // in the cycle that it is offered.
  task automatic invalidate_reopens();
    addr_t first;
    int    checks;

    first       = 38'h1c00;
    latency_min = 20;
    latency_max = 20;
    stream(first, 64);
    wait_quiet();

    inv_reopen_watch = 1'b1;
    checks           = inv_reopen_checks;
    for (int gap = 0; gap < 12; gap++) begin
      if (gap == 0) begin
        inv_queue.push_back(memory.counter_line(2, 38'h4_0000 + 38'h200 * gap));
        wait_clk(1);
        stream(first, 24);
      end else begin
        stream(first, 24);
        wait_clk(gap);
        inv_queue.push_back(memory.counter_line(2, 38'h4_0000 + 38'h200 * gap));
      end
      wait_quiet();
    end
    inv_reopen_watch = 1'b0;
    if (inv_reopen_checks - checks != 12)
      fail($sformatf("%0d of 12 invalidates in a stream of hits were checked for the reopened input",
                     inv_reopen_checks - checks));
  endtask

  task automatic test_invalidate();
    addr_t     group;
    addr_t     a;
    addr_t     m;
    longint    request;
    longint    target;
    int        previous;
    int        group_index;
    int        waited;

    reset_all();
    configure(3);
    latency_min = 12;
    latency_max = 12;

    // Read after write of every line of a group, invalidate around fetch, response and fill
    group = 38'h400;
    for (int j = 0; j < 8; j++)
      for (int delay = 0; delay < 24; delay++)
        write_after_read(group + j, delay);

    // A second line looks up around the response of the MAC line
    latency_min = 20;
    latency_max = 20;
    push_line(38'h800);
    wait_quiet();
    for (int offset = -6; offset <= 8; offset++) begin
      group_index = offset + 7;
      a = addr_t'(38'h800 + 8 * group_index);
      m = memory.mac_line(a);
      if (offset % 2 != 0)
        memory.set_field(m, 5, {$urandom, $urandom});
      request_cycle_of.delete(m);
      previous = accepted_total;
      push_line(a);
      waited = 0;
      while (!request_cycle_of.exists(m) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 400) begin
        fail($sformatf("no request for the MAC line %010x", m));
        break;
      end
      request = request_cycle_of[m];
      target  = request + 20 + offset;
      while (cycle < target - 1)
        @(posedge clk);
      push_line(a + 5);
      push_line(a + 6);
      wait_quiet();
    end

    // Invalidates of lines that are not cached, and during a walk
    for (int i = 0; i < 16; i++)
      inv_queue.push_back(memory.counter_line(i % 3, 38'h1000 + 64 * i));
    stream(38'h1000, 64);
    wait_quiet();

    // Every set in both ways
    invalidate_every_set();

    // Single invalidates in a stream of hits
    invalidate_reopens();
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic test_regs();
    bit [11:0] unmapped [$];
    bit [31:0] patterns [4];
    bit [31:0] value;
    mac_t      old_root;
    mac_t      new_root;
    addr_t     x0;

    reset_all();
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    unmapped = '{12'h004, 12'h00f, 12'h01c, 12'h01f, 12'h034, 12'h03f, 12'h042, 12'h050, 12'h0ff, 12'h800,
                 12'hfff};

    // Reset values
    for (int a = 0; a < 12'h042; a++)
      if (reg_mapped(12'(a)))
        reg_check(12'(a));
    foreach (unmapped[i])
      reg_check(unmapped[i]);

    // Read-write registers
    for (int a = 0; a < 12'h020; a++) begin
      if (reg_write_mask(12'(a)) == 0)
        continue;
      foreach (patterns[p]) begin
        reg_write(12'(a), patterns[p] ^ 32'(a));
        reg_check(12'(a));
      end
    end
    for (int r = 0; r < 8; r++)
      foreach (patterns[p]) begin
        reg_write(REG_ROOT + 12'(2 * r), patterns[p] ^ 32'(r));
        reg_write(REG_ROOT + 12'(2 * r + 1), ~patterns[p] ^ 32'(r));
        reg_check(REG_ROOT + 12'(2 * r));
        reg_check(REG_ROOT + 12'(2 * r + 1));
      end

    // Read-only and unmapped registers ignore writes
    reg_write(REG_VERSION, 32'hdead_beef);
    reg_write(REG_LINES, 32'h1234_5678);
    reg_write(REG_FAULT_ADDR_LO, 32'hffff_ffff);
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hffff_ffff);
    reg_check(REG_VERSION);
    reg_check(REG_LINES);
    reg_check(REG_FAULT_ADDR_LO);
    foreach (unmapped[i])
      reg_check(unmapped[i]);

    // The low word of a root waits for its high word
    reg_write(REG_ROOT + 6, 32'h1357_9bdf);
    reg_check(REG_ROOT + 6);
    reg_check(REG_ROOT + 7);
    reg_write(REG_ROOT + 7, 32'h0246_8ace);
    reg_check(REG_ROOT + 6);
    reg_check(REG_ROOT + 7);

    // LEVELS out of range acts as 12. The path of each line is invalidated
    // first, so that its walk misses up to the root.
    configure(12);
    foreach (patterns[p]) begin
      reg_write(REG_CONFIG, p == 0 ? 32'd0 : 32'(12 + p));
      memory.levels = p == 0 ? 0 : 12 + p;
      reg_check(REG_CONFIG);
      inv_queue.push_back(memory.mac_line(38'h8 * p));
      for (int k = 0; k < 12; k++)
        inv_queue.push_back(memory.counter_line(k, 38'h8 * p));
      wait_quiet();
      stream(38'h8 * p, 4);
      wait_quiet();
    end

    // Counters and the fault log with a shallow tree
    core_reset();
    configure(1);
    stream(38'h10, 8);
    push_line(38'h22, 1'b1);
    push_line(38'h23);
    push_line(38'h80);
    wait_quiet();
    check_counters();
    read_fault_log();
    read_fault_log();
    push_line(38'h31, 1'b1);
    wait_quiet();
    read_fault_log();
    read_fault_log();

    // Root update during traffic: a low word alone changes nothing
    x0       = memory.counter_line(0, 38'h10);
    old_root = memory.root_value(2);
    new_root = ~old_root;
    reg_write(REG_ROOT + 4, new_root[31:0]);
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          inv_queue.push_back(x0);
          stream(38'h10, 8);
          wait_clk(40);
        end
      end
      begin
        wait_clk(100);
        reg_check(REG_ROOT + 4);
      end
    join
    wait_quiet();

    // The high word switches the whole root, in mid-traffic
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          inv_queue.push_back(x0);
          stream(38'h10, 8);
          wait_clk(30);
        end
      end
      begin
        wait_clk(60);
        predictor.root_begin(2, new_root);
        reg_write(REG_ROOT + 5, new_root[63:32]);
        wait_clk(4);
        predictor.root_end(2, new_root);
      end
    join
    wait_quiet();

    // Memory that matches the new root passes again
    memory.set_mac(x0, new_root);
    inv_queue.push_back(x0);
    stream(38'h10, 8);
    wait_quiet();
    check_counters();
    read_fault_log();
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  // Every lookup of a footprint after MBIST misses
  task automatic check_refetch(addr_t first, int count);
    int distinct;
    int previous;
    previous   = requests_total;
    distinct = count / 8 * 2 + (count + 63) / 64;
    for (int k = 2; k < memory.depth(); k++)
      distinct += 1;
    stream(first, count);
    wait_quiet();
    if (requests_total - previous < distinct)
      fail($sformatf("%0d metadata requests after MBIST for %0d lines, expected at least %0d",
                     requests_total - previous, count, distinct));
  endtask

  task automatic test_mbist();
    addr_t      first;
    bit [127:0] out;

    reset_all();
    configure(3);
    first = 38'h200;
    stream(first, 256);
    wait_quiet();

    // Lines in flight at the start, lines offered during the test
    latency_min = 900;
    latency_max = 900;
    stream(38'h1000, 16);
    wait_clk(40);
    fork
      mbist_run(2'b11, "both");
      begin
        wait_clk(1200);
        stream(38'h1400, 8);
        mbist_hold = 1'b1;
        wait_clk(2000);
        mbist_hold = 1'b0;
      end
    join
    latency_min = 20;
    latency_max = 20;
    wait_quiet();
    check_refetch(first, 256);

    // One group at a time with the cache warm, and 00 acting as both
    mbist_run(2'b01, "data");
    check_refetch(first, 256);
    mbist_run(2'b10, "tag");
    check_refetch(first, 256);
    mbist_run(2'b00, "default");
    check_refetch(first, 256);

    // MBIST_CTRL captures its own value
    stream(first, 256);
    wait_quiet();
    mbist_control(1'b1, 2'b10);
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(3, 128'b101, out);
    if (out[2:0] != 3'b101)
      fail($sformatf("MBIST_CTRL captures %03b, expected 101", out[2:0]));
    wait_clk(4000);
    mbist_control(1'b0, 2'b10);
    check_refetch(first, 256);

    // trst_n aborts a running test
    mbist_control(1'b1, 2'b11);
    wait_clk(1000);
    #(7.0);
    trst_n = 1'b0;
    #(20.0);
    trst_n = 1'b1;
    mbist_note_return();
    tap_reset();
    check_idcode("after trst_n aborted MBIST");
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(3, '0, out);
    if (out[0] != 1'b0)
      fail($sformatf("MBIST_CTRL reads %03b after trst_n, START still set", out[2:0]));
    check_refetch(first, 256);
    mbist_run(2'b11, "after abort");
    check_refetch(first, 256);

    // START while a full-rate stream of hits keeps the lookup pipeline busy.
    // The engine stops starting lookups and grants the macros once none is
    // in flight (design specification, section 3.6), so the test runs to
    // DONE and the stream goes on after it.
    stream(first, 256);
    wait_quiet();
    for (int pass = 0; pass < 8; pass++)
      stream(first, 256);
    mbist_run(2'b11, "in mid-stream");
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------

  task automatic test_tap();
    bit [3:0] codes [$];
    bit       value;
    int       steps;

    reset_all();
    check_idcode("after trst_n");
    tap_instruction(IR_IDCODE);
    check_idcode("with IDCODE loaded");

    codes = '{4'b1111, 4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1010, 4'b1011,
              4'b1100, 4'b1101, 4'b1110};
    foreach (codes[i])
      check_bypass(codes[i]);
    tap_reset();
    check_idcode("after Test-Logic-Reset");

    // MBIST through the TAP with traffic around it
    configure(3);
    stream(38'h200, 128);
    wait_quiet();
    mbist_run(2'b11, "through the TAP");
    check_refetch(38'h200, 128);

    // trst_n with tck stopped, from random TAP states
    for (int i = 0; i < 6; i++) begin
      steps = $urandom_range(40, 1);
      for (int s = 0; s < steps; s++)
        tap_step($urandom_range(1), $urandom_range(1), value);
      tck_run = 1'b0;
      #(tck_period);
      #(0.1 + $urandom_range(1000) / 100.0);
      trst_n = 1'b0;
      #(20.0);
      trst_n = 1'b1;
      mbist_note_return(1'b0);
      #(3.0 + $urandom_range(1000) / 100.0);
      tck_run = 1'b1;
      stream(38'h200 + 38'h40 * i, 32);
      wait_quiet();
      tap_idle(1);
      check_idcode("after trst_n with tck stopped");
    end

    trst_aborts_without_tck();
  endtask

  // trst_n aborts a running test with tck stopped. The TAP must reset with
  // no tck edge, so START clears and MBIST returns the macros, and lines
  // offered during the test are taken before tck runs again (IVE interface
  // specification, section 9).
  task automatic trst_aborts_without_tck();
    bit [127:0] out;
    int         previous;
    int         waited;

    stream(38'h200, 128);
    wait_quiet();
    mbist_control(1'b1, 2'b11);
    wait_clk(200);
    previous = accepted_total;
    stream(38'h600, 16);
    mbist_hold = 1'b1;
    wait_clk(100);
    if (accepted_total != previous)
      fail("lines taken while MBIST owns the macros, before trst_n");

    // tck stops low, then trst_n for 20 ns
    tck_run = 1'b0;
    #(tck_period);
    #(0.1 + $urandom_range(1000) / 100.0);
    mbist_hold = 1'b0;
    trst_n     = 1'b0;
    #(20.0);
    trst_n = 1'b1;
    mbist_note_return();

    waited = 0;
    while ((source_queue.size() > 0 || line_in_valid) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (source_queue.size() > 0 || line_in_valid)
      fail($sformatf("%0d of 16 lines offered during MBIST still not taken %0d clk cycles after trst_n with tck stopped",
                     16 - (accepted_total - previous), waited));
    else
      $display("trst_n with tck stopped: the lines offered during MBIST taken %0d clk cycles after its release",
               waited);

    // The TAP leaves Test-Logic-Reset on the second tck edge
    tck_run = 1'b1;
    wait_quiet();
    tap_idle(3);
    check_idcode("after trst_n aborted MBIST with tck stopped");
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(3, 128'b110, out);
    if (out[2:0] != 3'b110)
      fail($sformatf("MBIST_CTRL reads %03b after trst_n with tck stopped, expected 110", out[2:0]));
    check_refetch(38'h200, 128);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Every input random with the resets released, then all resets together
  task automatic random_start();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    trst_n    = 1'b1;
    scramble  = 1'b1;
    fork
      repeat (40) begin
        @(posedge reg_clk);
        #(1.0);
        reg_req   = $urandom_range(1);
        reg_we    = $urandom_range(1);
        reg_addr  = 12'($urandom);
        reg_wdata = $urandom;
      end
      repeat (12) begin
        @(negedge tck);
        tms = $urandom_range(1);
        tdi = $urandom_range(1);
      end
    join
    scramble = 1'b0;
    #(0.29);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    trst_n    = 1'b0;
    reg_req   = 1'b0;
    checks_on = 1'b1;
    fork
      begin
        #(20.0);
        trst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk);
        #(0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(1.0);
        reg_rst_n = 1'b1;
      end
    join
    wait_engine_ready();
    tap_reset();
  endtask

  // Length of one register access in clk cycles
  task automatic access_length(output int length);
    longint start;
    start = cycle;
    reg_check(REG_CONFIG);
    length = int'(cycle - start);
  endtask

  // rst_n asserted some clk cycles into a register access
  task automatic core_reset_during_access(bit write, int delay);
    bit [31:0] value;
    bit [31:0] after;
    bit        ok;
    reg_write(REG_CONFIG, 32'd3);
    fork
      reg_access(write, REG_CONFIG, 32'd5, value, ok);
      begin
        while (!reg_req)
          @(posedge clk);
        repeat (delay) @(posedge clk);
        core_reset(8);
      end
    join
    if (!ok)
      fail($sformatf("register access with rst_n after %0d cycles did not complete", delay));
    if (!write && !(value == 32'd3 || value == 32'd1))
      fail($sformatf("CONFIG read across rst_n after %0d cycles returns %0d", delay, value));
    reg_access(1'b0, REG_CONFIG, '0, after, ok);
    if (!(after == 32'd1 || (write && after == 32'd5)))
      fail($sformatf("CONFIG reads %0d after rst_n in an access (%0d cycles in)", after, delay));
  endtask

  // rst_n asserted in one of the first clk cycles after a register write has
  // completed, that is after reg_ack fell. No access is in flight then, so
  // the register holds its reset value after the release and the engine
  // makes no access on its own (IVE interface specification, sections 7.1,
  // 7.2 and 9). The host keeps the fields of the write on the port.
  task automatic core_reset_after_access(int delay);
    bit [31:0] unused;
    bit [31:0] after;
    bit        ok;
    bit        written;
    reg_write(REG_CONFIG, 32'd3);
    written = 1'b0;
    fork
      begin
        reg_access(1'b1, REG_CONFIG, 32'd5, unused, ok);
        written = ok;
      end
      begin
        @(posedge reg_ack);
        @(negedge reg_ack);
        repeat (delay) @(posedge clk);
        core_reset(8);
      end
    join
    if (!written)
      fail($sformatf("register write before rst_n (%0d cycles after its acknowledge fell) did not complete",
                     delay));
    reg_access(1'b0, REG_CONFIG, '0, after, ok);
    if (!ok)
      fail("register read after rst_n did not complete");
    else if (after != reg_reset_value(REG_CONFIG))
      fail($sformatf("CONFIG reads %08x after rst_n asserted %0d cycles after the acknowledge of a completed write fell, expected its reset value %08x",
                     after, delay, reg_reset_value(REG_CONFIG)));
  endtask

  // reg_rst_n asserted some clk cycles into a register access
  task automatic reg_reset_during_access(bit write, int delay);
    bit [31:0] value;
    bit [31:0] after;
    bit        ok;
    reg_write(REG_MAC_BASE, 32'h0000_0aaa);
    fork
      reg_access(write, REG_MAC_BASE, 32'h0000_0555, value, ok);
      begin
        while (!reg_req)
          @(posedge clk);
        repeat (delay) @(posedge clk);
        #(0.21);
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        repeat (4) @(posedge reg_clk);
        #(0.6);
        reg_rst_n = 1'b1;
      end
    join
    reg_access(1'b0, REG_MAC_BASE, '0, after, ok);
    if (!ok)
      fail("register access in the first reg_clk cycle after reg_rst_n did not complete");
    if (!(after == 32'h0aaa || (write && after == 32'h0555)))
      fail($sformatf("MAC_BASE reads %08x after reg_rst_n in an access (%0d cycles in)", after, delay));
    shadow[REG_MAC_BASE] = after;
  endtask

  // trst_n some clk cycles after the Update-DR that starts MBIST
  task automatic trst_during_start(int delay);
    bit [127:0] out;
    bit         value;
    tap_instruction(IR_MBIST_CTRL);
    mbist_note_start();
    tap_step(1'b1, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
    tap_step(1'b0, 1'b1, value);
    tap_step(1'b0, 1'b1, value);
    tap_step(1'b1, 1'b1, value);
    tap_step(1'b1, 1'b0, value);
    fork
      tap_step(1'b0, 1'b0, value);
      begin
        @(negedge tck);
        repeat (delay) @(posedge clk);
        #(0.4);
        trst_n = 1'b0;
        #(20.0);
        trst_n = 1'b1;
      end
    join
    mbist_note_return(1'b0);
    tap_reset();
    stream(38'h200, 16);
    wait_quiet();
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(3, '0, out);
    if (out[0] != 1'b0)
      fail($sformatf("MBIST_CTRL reads %03b after trst_n %0d cycles after the start, START still set", out[2:0],
                     delay));
  endtask

  // rst_n asserted some cycles after an invalidate was taken, with a second
  // invalidate offered across the reset and its release. rst_n clears the
  // engine, the invalidate in progress included (IVE interface
  // specification, section 9), and a transfer offered in the first cycle
  // after a reset ends is taken as usual; nothing is unresolved and MBIST is
  // idle, so the second invalidate is taken in the cycle of the all-ones
  // poison_fault pulse (checked in monitor_clk).
  task automatic core_reset_after_invalidate(int delay);
    addr_t x;
    addr_t y;
    wait_quiet();
    x = memory.mac_line(38'h200 + 38'h8 * delay);
    y = memory.counter_line(0, 38'h200 + 38'h8 * delay);
    inv_queue.push_back(x);
    inv_queue.push_back(y);
    do
      @(negedge clk);
    while (!(inv_valid && inv_ready && inv_addr == x));
    @(posedge clk);
    repeat (delay) @(posedge clk);
    inv_at_pulse = 1'b1;
    core_reset(8);
    if (inv_at_pulse) begin
      fail($sformatf("no all-ones poison_fault pulse after rst_n asserted %0d cycles after an invalidate", delay));
      inv_at_pulse = 1'b0;
    end
    wait_quiet();
  endtask

  // A read raised in the reg_clk cycle in which reg_ack of the read before
  // it fell, just after rst_n asserts. The four-phase handshake sets no gap
  // between transfers (section 7.1), and a register access raised while
  // rst_n is asserted is made after the release, on the reset register file
  // (section 9). So CONFIG reads its reset value, not the data of the read
  // before.
  task automatic back_to_back_read_across_reset(int hold);
    bit [31:0] first_value;
    bit [31:0] second_value;
    int        waited;
    bit        acked;

    reg_write(REG_MAC_BASE, 32'h0000_0aaa);
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;
    @(posedge reg_clk);
    #(1.0);
    reg_we    = 1'b0;
    reg_addr  = REG_MAC_BASE;
    reg_wdata = '0;
    reg_req   = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    first_value = reg_rdata;
    #(1.0);
    reg_req = 1'b0;
    if (reg_ack)
      @(negedge reg_ack);
    acked = 1'b0;
    fork
      core_reset(hold);
      begin
        #(1.0);
        reg_addr = REG_CONFIG;
        reg_req  = 1'b1;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (!reg_ack && waited < 400);
        acked        = reg_ack;
        second_value = reg_rdata;
        #(1.0);
        reg_req = 1'b0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack && waited < 400);
      end
    join
    reg_busy = 1'b0;
    if (first_value != 32'h0000_0aaa)
      fail($sformatf("MAC_BASE reads %08x, expected 00000aaa", first_value));
    if (!acked)
      fail("register read raised as reg_ack of the read before fell, under rst_n, not acknowledged");
    else if (second_value != reg_reset_value(REG_CONFIG))
      fail($sformatf("CONFIG, read from the reg_clk cycle in which reg_ack of a read of MAC_BASE fell, with rst_n asserted just before, reads %08x, expected its reset value %08x",
                     second_value, reg_reset_value(REG_CONFIG)));
  endtask

  task automatic test_resets();
    bit [127:0] scan_out_bits;
    int length;
    int previous;

    random_start();
    configure(3);
    stream(38'h200, 256);
    wait_quiet();

    // rst_n alone in mid-traffic with a line offered as it asserts
    latency_min = 4;
    latency_max = 60;
    ready_pct   = 80;
    stream(38'h200, 400);
    wait_clk(150);
    core_reset(8);
    wait_quiet();
    configure(3);

    // reg_rst_n alone in mid-traffic, during an access
    stream(38'h200, 300);
    fork
      reg_check(REG_LINES);
      begin
        wait_clk(5);
        #(0.13);
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        repeat (4) @(posedge reg_clk);
        #(0.5);
        reg_rst_n = 1'b1;
      end
    join
    for (int a = 12'h001; a < 12'h014; a++)
      if (reg_mapped(12'(a)) && a != REG_STATUS)
        reg_check(12'(a));
    wait_quiet();

    // trst_n alone in mid-traffic, during a scan
    stream(38'h200, 300);
    fork
      tap_dr(32, '0, scan_out_bits);
      begin
        wait_clk(700);
        #(0.9);
        trst_n = 1'b0;
        #(20.0);
        trst_n = 1'b1;
      end
    join
    mbist_note_return(1'b0);
    tap_reset();
    check_idcode("after trst_n in mid-traffic");
    wait_quiet();

    // All three together from mid-traffic
    stream(38'h200, 300);
    wait_clk(100);
    #(0.55);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    trst_n    = 1'b0;
    reg_req   = 1'b0;
    fork
      begin
        #(20.0);
        trst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk);
        #(0.2);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(0.8);
        reg_rst_n = 1'b1;
      end
    join
    mbist_note_return(1'b0);
    wait_engine_ready();
    tap_reset();
    check_idcode("after all resets");
    wait_quiet();
    for (int a = 0; a < 12'h042; a++)
      if (reg_mapped(12'(a)))
        reg_check(12'(a));

    // A register request raised as reg_rst_n asserts is not taken
    latency_min = 20;
    latency_max = 20;
    ready_pct   = 100;
    fork
      reg_check(REG_VERSION);
      begin
        @(posedge reg_clk);
        #(0.8);
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        repeat (4) @(posedge reg_clk);
        #(0.3);
        reg_rst_n = 1'b1;
      end
    join
    reg_check(REG_VERSION);

    // Resets in every cycle of a register transfer
    configure(3);
    access_length(length);
    $display("register access takes %0d clk cycles", length);
    for (int delay = 0; delay <= length + 2; delay++) begin
      core_reset_during_access(delay % 2, delay);
      reg_reset_during_access(delay % 2 == 0, delay);
    end

    // rst_n just after a write has completed
    for (int delay = 0; delay < 4; delay++)
      core_reset_after_access(delay);

    // trst_n in every cycle of the MBIST start
    for (int delay = 0; delay <= 24; delay += 2)
      trst_during_start(delay);

    // A read right behind another, with rst_n asserted between them
    configure(3);
    back_to_back_read_across_reset(24);

    // rst_n in the first cycles after an invalidate was taken
    for (int delay = 0; delay < 4; delay++) begin
      configure(3);
      stream(38'h200, 64);
      wait_quiet();
      core_reset_after_invalidate(delay);
    end

    // rst_n in mid-traffic in scan test mode with scan_en low, where it
    // reaches the core registers through the reset stage of each unit
    configure(3);
    test_mode = 1'b1;
    stream(38'h200, 300);
    wait_clk(120);
    core_reset(8);
    wait_quiet();
    configure(3);
    stream(38'h200, 128);
    wait_quiet();
    test_mode = 1'b0;
    core_reset(8);

    // Traffic after all of it
    configure(3);
    stream(38'h200, 256);
  endtask

  // --------------------------------------------------------------------------
  // Fault storm and rst_n with requests outstanding
  // --------------------------------------------------------------------------

  // MAC lines returned close together while nothing else uses the lookup
  // port, the response of line i in cycle offsets[i] of the burst. A MAC line
  // is written into the cache after it arrives (IVE interface specification,
  // section 3.4; design specification, section 3.2), the response stage holds
  // the last two lines, and fills go before every lookup (design
  // specification, sections 2.1 and 3.2). So each line of the burst is
  // written, and a later read of its group makes no request. The groups have
  // sets of their own, so no fill evicts another.
  task automatic fill_burst(addr_t first, int offsets [$]);
    addr_t  macs [$];
    int     slots [$];
    longint returned [$];
    int     count;
    int     passes;
    int     requests_before;
    int     waited;
    int     busy;
    longint start;

    count = offsets.size();
    for (int i = 0; i < count; i++)
      macs.push_back(memory.mac_line(first + 8 * i));

    // Every group read until a read of all of them makes no request, so that
    // their level-0 lines are cached; then only the MAC lines are dropped
    passes = 0;
    do begin
      requests_before = requests_total;
      for (int i = 0; i < count; i++)
        push_line(first + 8 * i + passes % 8);
      wait_quiet();
      passes++;
    end while (requests_total != requests_before && passes < 6);
    if (requests_total != requests_before) begin
      fail($sformatf("fill burst: reads of %0d groups from %010x still fetch after %0d passes", count, first,
                     passes));
      return;
    end
    foreach (macs[i])
      inv_queue.push_back(macs[i]);
    wait_quiet();

    // One read of each group, with the responses held back until every MAC
    // line has been requested and the lookups are over
    latency_min = 100000;
    latency_max = 100000;
    for (int i = 0; i < count; i++)
      push_line(first + 8 * i + 3);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 0;
      foreach (slot_busy[s])
        busy += slot_busy[s];
    end while (busy < count && waited < 400);
    wait_clk(24);
    slots.delete();
    foreach (slot_busy[s])
      if (slot_busy[s]) begin
        if (!(slot_addr[s] inside {macs}))
          fail($sformatf("fill burst: request for %010x, though only MAC lines were invalidated", slot_addr[s]));
        slots.push_back(s);
      end
    if (slots.size() != count)
      fail($sformatf("fill burst: %0d requests outstanding for %0d MAC line misses", slots.size(), count));

    // The responses at their offsets
    start = cycle + 2;
    foreach (slots[i])
      slot_due[slots[i]] = start + offsets[i];
    latency_min = 20;
    latency_max = 20;
    wait_quiet();

    // A second read of each group finds its MAC line in the cache
    foreach (macs[i]) begin
      returned.push_back(response_cycle.exists(macs[i]) ? response_cycle[macs[i]] : -1);
      request_cycle_of.delete(macs[i]);
    end
    for (int i = 0; i < count; i++)
      push_line(first + 8 * i + 5);
    wait_quiet();
    foreach (macs[i])
      if (request_cycle_of.exists(macs[i]))
        fail($sformatf("MAC line %010x, returned in cycle %0d (cycle %0d of a burst of %0d with the lookup port idle), was not written into the cache (fetched again in cycle %0d)",
                       macs[i], returned[i], offsets[i], count, request_cycle_of[macs[i]]));
  endtask

  // Groups first + 8i read until a read of all of them makes no request, so
  // that every line of their walks is cached; then one metadata line of each
  // group invalidated, and a read of each group with the responses held back
  // until every request has been made. Returns the slot of each group's
  // request. Used by the fill checks below.
  task automatic burst_setup(addr_t first, addr_t lines [$], output int slot_of [$]);
    int count;
    int passes;
    int requests_before;
    int waited;
    int busy;
    int found;

    count = lines.size();
    slot_of.delete();
    passes = 0;
    do begin
      requests_before = requests_total;
      for (int i = 0; i < count; i++)
        push_line(first + 8 * i + passes % 8);
      wait_quiet();
      passes++;
    end while (requests_total != requests_before && passes < 6);
    if (requests_total != requests_before)
      fail($sformatf("fill check: reads of %0d groups from %010x still fetch after %0d passes", count, first, passes));
    foreach (lines[i])
      inv_queue.push_back(lines[i]);
    wait_quiet();

    latency_min = 100000;
    latency_max = 100000;
    for (int i = 0; i < count; i++)
      push_line(first + 8 * i + 3);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 0;
      foreach (slot_busy[s])
        busy += slot_busy[s];
    end while (busy < count && waited < 400);
    wait_clk(24);
    latency_min = 20;
    latency_max = 20;
    foreach (lines[i]) begin
      found = -1;
      foreach (slot_busy[s])
        if (slot_busy[s] && slot_addr[s] == lines[i])
          found = s;
      if (found < 0)
        fail($sformatf("fill check: no request for the invalidated line %010x", lines[i]));
      slot_of.push_back(found);
    end
    busy = 0;
    foreach (slot_busy[s])
      busy += slot_busy[s];
    if (busy != count)
      fail($sformatf("fill check: %0d requests outstanding for %0d invalidated lines", busy, count));
  endtask

  // A second read of each group: a MAC line (level0[i] = 0) must have been
  // written into the cache and is not fetched again. A level-0 line may have
  // been dropped (design specification, section 3.2).
  task automatic burst_check(addr_t first, addr_t lines [$], bit level0 [$], int offsets [$], string label);
    longint returned [$];
    foreach (lines[i]) begin
      returned.push_back(response_cycle.exists(lines[i]) ? response_cycle[lines[i]] : -1);
      request_cycle_of.delete(lines[i]);
    end
    foreach (lines[i])
      push_line(first + 8 * i + 5);
    wait_quiet();
    foreach (lines[i])
      if (!level0[i] && request_cycle_of.exists(lines[i]))
        fail($sformatf("MAC line %010x, returned in cycle %0d (cycle %0d of %s), was not written into the cache (fetched again in cycle %0d)",
                       lines[i], returned[i], offsets[i], label, request_cycle_of[lines[i]]));
  endtask

  // MAC and level-0 lines returned close together with the lookup port
  // idle, the response of group i in cycle offsets[i]. Group i has its MAC
  // line invalidated, or its level-0 line when level0[i] is set, whose walk
  // then ends at the cached level-1 line. A held level-0 line that a newer
  // response displaces is dropped, but every MAC line is written into the
  // cache on arrival (design specification, sections 2.1 and 3.2).
  task automatic fill_mixed(addr_t first, int offsets [$], bit level0 [$]);
    addr_t lines [$];
    int    slot_of [$];
    longint start;
    for (int i = 0; i < offsets.size(); i++)
      lines.push_back(level0[i] ? memory.counter_line(0, first + 8 * i) : memory.mac_line(first + 8 * i));
    burst_setup(first, lines, slot_of);
    start = cycle + 2;
    foreach (slot_of[i])
      if (slot_of[i] >= 0)
        slot_due[slot_of[i]] = start + offsets[i];
    wait_quiet();
    burst_check(first, lines, level0, offsets, $sformatf("a burst of %0d MAC and level-0 lines", offsets.size()));
  endtask

  // MAC lines returned while a stream of hits, each line in a group of its
  // own in sets away from theirs, makes a macro lookup in every cycle. Fills
  // go before new lines (design specification, section 3.2), so each MAC
  // line is written into the cache, and the stream itself fetches nothing.
  // Neither specification bounds how long a lookup waits behind fills, so
  // the stream's rate over the burst is not checked. It only has to finish
  // within the no-progress limit of wait_quiet, with every line resolved as
  // the reference model predicts.
  task automatic fill_under_lookups(addr_t first, int offsets [$], addr_t busy_first, int busy_groups);
    addr_t  lines [$];
    bit     level0 [$];
    int     slot_of [$];
    int     passes;
    int     requests_before;
    int     accepted_before;
    int     last;
    longint start;

    for (int i = 0; i < offsets.size(); i++) begin
      lines.push_back(memory.mac_line(first + 8 * i));
      level0.push_back(1'b0);
    end
    passes = 0;
    do begin
      requests_before = requests_total;
      for (int j = 0; j < busy_groups; j++)
        push_line(busy_first + 8 * j + passes % 8);
      wait_quiet();
      passes++;
    end while (requests_total != requests_before && passes < 6);
    if (requests_total != requests_before)
      fail($sformatf("fill check: reads of %0d groups from %010x still fetch after %0d passes", busy_groups,
                     busy_first, passes));
    burst_setup(first, lines, slot_of);

    // The stream, one group after the other, and the responses once it runs
    requests_before = requests_total;
    accepted_before = accepted_total;
    for (int j = 0; j < 4 * busy_groups; j++)
      push_line(busy_first + 8 * (j % busy_groups) + (j / busy_groups) % 8);
    while (accepted_total < accepted_before + 32)
      @(posedge clk);
    start = cycle + 2;
    last  = 0;
    foreach (slot_of[i]) begin
      if (slot_of[i] >= 0)
        slot_due[slot_of[i]] = start + offsets[i];
      if (offsets[i] > last)
        last = offsets[i];
    end

    // The stream must still be waiting to be taken after the last response,
    // or the burst was not returned under lookups at all
    while (cycle < start + last + 2)
      @(posedge clk);
    if (source_queue.size() == 0)
      fail($sformatf("fill check: the stream of hits ran dry before the last response of the burst (cycle %0d)",
                     cycle));
    wait_quiet();
    if (requests_total != requests_before)
      fail($sformatf("fill check: %0d requests from a stream of hits", requests_total - requests_before));
    burst_check(first, lines, level0, offsets, $sformatf("%0d responses under a stream of lookups", offsets.size()));
  endtask

  // The MAC and level-0 lines of group first, then the MAC line of group
  // first + 8, returned in consecutive cycles while a stream of hits in the
  // set of group first holds that set's fills back. The group busy shares
  // the set and holds both its ways. When the third response arrives, the
  // older held line is a MAC line still waiting for its fill and the newer
  // one an unresolved level-0 line. The level-0 line may be dropped, but
  // both MAC lines must be written into the cache once the stream has passed
  // (design specification, sections 2.1 and 3.2).
  task automatic fill_behind_set_lookups(addr_t first, addr_t busy);
    addr_t  lines [$];
    int     slot_of [$];
    int     passes;
    int     requests_before;
    int     accepted_before;
    int     waited;
    int     outstanding;
    int     found;
    longint start;

    lines = '{memory.mac_line(first), memory.counter_line(0, first), memory.mac_line(first + 8)};
    if (lines[0][7:0] != memory.mac_line(busy)[7:0] || lines[1][7:0] != memory.counter_line(0, busy)[7:0])
      fail($sformatf("fill check: groups %010x and %010x do not share a set", first, busy));

    // Both groups cached along their walks, then the three lines invalidated
    passes = 0;
    do begin
      requests_before = requests_total;
      push_line(first + passes % 8);
      push_line(first + 8 + passes % 8);
      wait_quiet();
      passes++;
    end while (requests_total != requests_before && passes < 6);
    if (requests_total != requests_before)
      fail($sformatf("fill check: reads of groups %010x and %010x still fetch after %0d passes", first, first + 8,
                     passes));
    foreach (lines[i])
      inv_queue.push_back(lines[i]);
    wait_quiet();

    // Group busy takes both ways of the emptied set
    passes = 0;
    do begin
      requests_before = requests_total;
      push_line(busy + passes % 8);
      wait_quiet();
      passes++;
    end while (requests_total != requests_before && passes < 6);
    if (requests_total != requests_before)
      fail($sformatf("fill check: reads of group %010x still fetch after %0d passes", busy, passes));

    // One read of each group, with the responses held back
    latency_min = 100000;
    latency_max = 100000;
    push_line(first + 3);
    push_line(first + 8 + 3);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      outstanding = 0;
      foreach (slot_busy[s])
        outstanding += slot_busy[s];
    end while (outstanding < lines.size() && waited < 400);
    wait_clk(24);
    latency_min = 20;
    latency_max = 20;
    foreach (lines[i]) begin
      found = -1;
      foreach (slot_busy[s])
        if (slot_busy[s] && slot_addr[s] == lines[i])
          found = s;
      if (found < 0)
        fail($sformatf("fill check: no request for the invalidated line %010x", lines[i]));
      slot_of.push_back(found);
    end
    if (outstanding != lines.size())
      fail($sformatf("fill check: %0d requests outstanding for %0d invalidated lines", outstanding, lines.size()));

    // The stream of hits, and the three responses once it runs
    requests_before = requests_total;
    accepted_before = accepted_total;
    for (int j = 0; j < 64; j++)
      push_line(busy + j % 8);
    while (accepted_total < accepted_before + 16)
      @(posedge clk);
    start = cycle + 2;
    foreach (slot_of[i])
      if (slot_of[i] >= 0)
        slot_due[slot_of[i]] = start + i;
    while (cycle < start + lines.size() + 2)
      @(posedge clk);
    if (source_queue.size() == 0)
      fail($sformatf("fill check: the stream of hits in set %02x ran dry before the last response (cycle %0d)",
                     lines[0][7:0], cycle));
    wait_quiet();
    if (requests_total != requests_before)
      fail($sformatf("fill check: %0d requests from a stream of hits", requests_total - requests_before));
    burst_check(first, '{lines[0], lines[2]}, '{1'b0, 1'b0}, '{0, 2},
                $sformatf("a MAC, a level-0 and a MAC line while hits in set %02x held its fills", lines[0][7:0]));
  endtask

  // A MAC line returned into a set that another group fills, while a stream
  // of hits in other sets makes a macro lookup in every cycle. Group other
  // shares the set of group first and holds both its ways, and groups
  // first + 8 and first + 16 have sets of their own. The three MAC lines
  // return in consecutive cycles, so the third pushes the first out of the
  // response stage unless it has been written by then. A fill that replaces
  // a valid line waits only for the lookups of its own set (design
  // specification, section 3.2), and the stream never looks that set up. So
  // each MAC line is written on arrival (IVE interface specification,
  // section 3.4) and is requested once. Nothing is invalidated, since the
  // cache starts cold after a core reset.
  task automatic fill_full_set_under_lookups(addr_t first, addr_t other, addr_t busy_first, int busy_groups);
    addr_t  groups [3];
    addr_t  macs [$];
    addr_t  outside [$];
    int     set_index;
    int     mac_slot [$];
    int     counter_slot [$];
    int     passes;
    int     requests_before;
    int     accepted_before;
    int     waited;
    int     found;
    int     requests;
    longint start;
    longint last;
    longint returned [$];

    core_reset();
    configure(4);
    groups = '{first, first + 8, first + 16};
    foreach (groups[g])
      macs.push_back(memory.mac_line(groups[g]));
    set_index = int'(macs[0][7:0]);

    // Geometry: the MAC and level-0 lines of group other alone share the set
    if (memory.mac_line(other)[7:0] != macs[0][7:0] || memory.counter_line(0, other)[7:0] != macs[0][7:0])
      fail($sformatf("fill full set: group %010x does not share set %02x with group %010x", other, set_index,
                     first));
    outside = '{macs[1], macs[2]};
    for (int k = 1; k < memory.depth(); k++) begin
      outside.push_back(memory.counter_line(k, other));
      foreach (groups[g])
        outside.push_back(memory.counter_line(k, groups[g]));
    end
    for (int j = 0; j < busy_groups; j++) begin
      outside.push_back(memory.mac_line(busy_first + 8 * j));
      for (int k = 0; k < memory.depth(); k++)
        outside.push_back(memory.counter_line(k, busy_first + 8 * j));
    end
    foreach (outside[i])
      if (int'(outside[i][7:0]) == set_index)
        fail($sformatf("fill full set: line %010x falls in set %02x", outside[i], set_index));

    // Group other and the stream's groups cached along their walks
    passes = 0;
    do begin
      requests_before = requests_total;
      push_line(other + passes % 8);
      for (int j = 0; j < busy_groups; j++)
        push_line(busy_first + 8 * j + passes % 8);
      wait_quiet();
      passes++;
    end while (requests_total != requests_before && passes < 6);
    if (requests_total != requests_before)
      fail($sformatf("fill full set: reads of groups %010x and %010x still fetch after %0d passes", other,
                     busy_first, passes));

    // One read of each group, with the responses held back
    request_count.delete();
    latency_min = 100000;
    latency_max = 100000;
    foreach (groups[g])
      push_line(groups[g] + 3);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      found = 0;
      foreach (macs[m])
        found += request_count.exists(macs[m]);
    end while (found < macs.size() && waited < 400);
    wait_clk(24);
    latency_min = 20;
    latency_max = 20;
    foreach (macs[m]) begin
      found = -1;
      foreach (slot_busy[s])
        if (slot_busy[s] && slot_addr[s] == macs[m])
          found = s;
      if (found < 0) begin
        fail($sformatf("fill full set: no request for MAC line %010x on a cold cache", macs[m]));
        return;
      end
      mac_slot.push_back(found);
    end
    foreach (slot_busy[s])
      if (slot_busy[s] && !(slot_addr[s] inside {macs}))
        counter_slot.push_back(s);

    // The stream, then the MAC lines in consecutive cycles and the counter
    // lines after them
    requests_before = requests_total;
    accepted_before = accepted_total;
    for (int j = 0; j < 4 * busy_groups; j++)
      push_line(busy_first + 8 * (j % busy_groups) + (j / busy_groups) % 8);
    while (accepted_total < accepted_before + 32)
      @(posedge clk);
    start = cycle + 2;
    foreach (mac_slot[m])
      slot_due[mac_slot[m]] = start + m;
    foreach (counter_slot[i])
      slot_due[counter_slot[i]] = start + 8 + i;
    last = start + 8 + counter_slot.size();
    while (cycle < last + 2)
      @(posedge clk);
    if (source_queue.size() == 0)
      fail($sformatf("fill full set: the stream of hits ran dry before the last response (cycle %0d)", cycle));
    wait_quiet();
    if (requests_total != requests_before)
      fail($sformatf("fill full set: %0d requests from a stream of hits", requests_total - requests_before));
    foreach (macs[m])
      returned.push_back(response_cycle.exists(macs[m]) ? response_cycle[macs[m]] : -1);

    // A second read of each group
    foreach (groups[g])
      push_line(groups[g] + 5);
    wait_quiet();
    foreach (macs[m]) begin
      requests = request_count.exists(macs[m]) ? request_count[macs[m]] : 0;
      $display("fill full set: MAC line %010x of set %02x returned in cycle %0d, requested %0d times", macs[m],
               macs[m][7:0], returned[m], requests);
      if (requests != 1)
        fail($sformatf("MAC line %010x, returned in cycle %0d (cycle %0d of a burst of three under a lookup of another set in every cycle) into set %02x %s, was requested %0d times, expected once with nothing invalidated",
                       macs[m], returned[m], m, macs[m][7:0],
                       m == 0 ? $sformatf("with both ways held by group %010x", other) : "with a free way",
                       requests));
    end
  endtask

  task automatic test_storm();
    addr_t  first;
    longint span;
    real    rate;
    int     busy;

    reset_all();
    configure(4);
    first = 38'h400;
    memory.set_mac(memory.counter_line(2, first), {$urandom, $urandom});
    out_cycles.delete();
    record_out_cycles = 1'b1;
    for (int pass = 0; pass < 3; pass++)
      stream(first, 512);
    wait_quiet();
    record_out_cycles = 1'b0;
    span = out_cycles[1400] - out_cycles[100];
    rate = 64.0 * 1300 / (span * clk_period);
    $display("FIGURE storm_gbyte_s %0.3f", rate);
    check_counters();
    read_fault_log();
    read_fault_log();

    // rst_n with metadata requests outstanding; the scheduler drops them
    latency_min = 300;
    latency_max = 400;
    stream(38'h2000, 64);
    do begin
      @(posedge clk);
      busy = 0;
      foreach (slot_busy[s])
        busy += slot_busy[s];
    end while (busy < 8);
    core_reset(8);
    latency_min = 10;
    latency_max = 30;
    wait_quiet();
    configure(4);
    stream(38'h2000, 64);
    wait_quiet();
    check_counters();

    // rst_n with every credit held, and none returned until misses wait
    credit_pct = 0;
    core_reset(8);
    configure(4);
    stream(38'h3000, 32);
    wait_clk(300);
    credit_pct = 100;
    wait_quiet();

    // Credits scarce, so that requests wait and a return often meets one
    credit_pct = 10;
    stream(38'h6000, 256);
    wait_quiet();
    credit_pct = 100;
    check_counters();

    // A stray response while one MAC line request is outstanding. Only the
    // MAC lines miss, so each line takes the same single slot, never slot 15.
    stream(38'h7000, 64);
    wait_quiet();
    for (int i = 0; i < 8; i++)
      inv_queue.push_back(memory.mac_line(38'h7000 + 38'h8 * i));
    wait_quiet();
    latency_min = 30;
    latency_max = 30;
    for (int i = 0; i < 8; i++) begin
      push_line(38'h7000 + 38'h8 * i);
      wait_clk(12);
      stray_response_id     = 15;
      inject_stray_response = 1'b1;
      wait_quiet();
    end
    check_counters();

    // MAC lines returned together are all written into the cache: two in
    // consecutive cycles and a third after a gap of one cycle, twice, then
    // eight in consecutive cycles
    fill_burst(38'h7a00, '{0, 1, 3, 10, 11, 13});
    fill_burst(38'h7c00, '{0, 1, 2, 3, 4, 5, 6, 7});
    check_counters();

    // A MAC line, a level-0 line and a MAC line in consecutive cycles: the
    // level-0 line gives way, and both MAC lines are written
    fill_mixed(38'h7d00, '{0, 1, 2}, '{1'b0, 1'b1, 1'b0});

    // MAC lines returned under a lookup in every cycle: pairs two cycles
    // apart, so that a line moves to the older place just before the next
    // response arrives
    fill_under_lookups(38'h7e00, '{0, 5, 7, 12, 14}, 38'h4200, 64);
    check_counters();

    // A MAC line held back by lookups in its own set when a level-0 line and
    // another MAC line follow it: the level-0 line gives way
    fill_behind_set_lookups(38'h7d40, 38'h7540);
    check_counters();

    // A MAC line returned into a full set under lookups of other sets, with
    // two MAC lines behind it: it is written before they push it out
    fill_full_set_under_lookups(38'h0500, 38'h0d00, 38'h4200, 64);
    check_counters();
  endtask

  // Eight MAC lines returned in consecutive cycles, on their own. The storm
  // run makes the same burst among its fill checks.
  task automatic test_fill_burst();
    reset_all();
    configure(4);
    fill_burst(38'h7c00, '{0, 1, 2, 3, 4, 5, 6, 7});
    check_counters();
  endtask

  // Eight MAC lines returned in consecutive cycles under a macro lookup in
  // every cycle. The sign-off build holds twelve runs at most, so this case
  // runs on its own through scripts/bench_case.
  task automatic test_fill_traffic();
    reset_all();
    configure(4);
    fill_under_lookups(38'h7f00, '{0, 1, 2, 3, 4, 5, 6, 7}, 38'h4200, 64);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Fills under lookups of their own set
  // --------------------------------------------------------------------------

  // Lines of the watched set taken, and the requests and responses of its
  // MAC lines, matched by slot
  function automatic void watch_set();
    addr_t x;
    int    found;

    if (md_rsp_valid && set_watch_slot[md_rsp_id] >= 0) begin
      set_responses.push_back(cycle);
      set_response_mac.push_back(set_watch_slot[md_rsp_id]);
      set_watch_slot[md_rsp_id] = -1;
    end
    if (md_req_valid) begin
      found = -1;
      foreach (set_watch_macs[i])
        if (md_req_addr == set_watch_macs[i])
          found = i;
      set_watch_slot[md_req_id] = found;
      if (found >= 0) begin
        set_requests.push_back(cycle);
        set_request_mac.push_back(found);
      end
    end
    if (line_in_valid && line_in_ready) begin
      x = memory.mac_line(line_in_addr);
      if (int'(x[7:0]) == set_watch_index)
        set_accepts.push_back(cycle);
    end
  endfunction

  function automatic int set_taken(longint from, longint to);
    int count;
    count = 0;
    foreach (set_accepts[i])
      if (set_accepts[i] >= from && set_accepts[i] <= to)
        count++;
    return count;
  endfunction

  // Groups first and first + 800h share one set, which holds the MAC and
  // level-0 lines of both. Read in turn, line after line, they miss the last
  // MAC line register, so every line looks the set up in the macros. The
  // level-0 lines return with a wrong MAC and are never written, so the set
  // only ever receives the two MAC lines and no fill can evict one: each is
  // requested once, on its cold miss. Every line faults.
  task automatic fill_same_set(addr_t first, int latency, int count, output int returned_under);
    addr_t  groups [2];
    addr_t  macs [$];
    addr_t  x;
    int     set_index;
    int     stream_taken;
    longint stream_first;
    longint stream_last;
    longint returned [2];
    longint last_return;
    longint requests [2][$];
    string  phase;

    groups = '{first, first + 38'h800};
    foreach (groups[g])
      macs.push_back(memory.mac_line(groups[g]));
    set_index = int'(macs[0][7:0]);
    returned_under = 0;

    // Geometry
    if (macs[1][7:0] != macs[0][7:0])
      fail($sformatf("fill same set: MAC lines %010x and %010x do not share a set", macs[0], macs[1]));
    foreach (groups[g])
      for (int k = 0; k < memory.depth(); k++) begin
        x = memory.counter_line(k, groups[g]);
        if ((k == 0) != (int'(x[7:0]) == set_index))
          fail($sformatf("fill same set: level-%0d line %010x of group %010x %s set %02x", k, x, groups[g],
                         k == 0 ? "is not in" : "falls in", set_index));
      end

    // Level-0 lines that fail their check
    foreach (groups[g]) begin
      x = memory.counter_line(0, groups[g]);
      memory.set_mac(x, memory.line_mac(x) ^ 64'h1);
    end

    // Watch on
    set_watch_index = set_index;
    set_watch_macs  = macs;
    foreach (set_watch_slot[s])
      set_watch_slot[s] = -1;
    set_accepts.delete();
    set_requests.delete();
    set_request_mac.delete();
    set_responses.delete();
    set_response_mac.delete();
    set_watch_on = 1'b1;
    latency_min  = latency;
    latency_max  = latency;

    // Stream of both groups, one line of each in turn
    for (int j = 0; j < count; j++)
      push_line(groups[j % 2] + (j / 2) % 8);
    wait_quiet();
    stream_taken = set_accepts.size();
    stream_first = (stream_taken > 0) ? set_accepts[0] : -1;
    stream_last  = (stream_taken > 0) ? set_accepts[$] : -1;

    // Further reads once the MAC lines have been fetched
    for (int j = 0; j < 64; j++)
      push_line(groups[j % 2] + (j / 2 + 3) % 8);
    wait_quiet();
    set_watch_on = 1'b0;
    latency_min  = 20;
    latency_max  = 20;

    // First response of each MAC line, and every request
    returned    = '{-1, -1};
    last_return = -1;
    foreach (set_responses[i])
      if (returned[set_response_mac[i]] < 0) begin
        returned[set_response_mac[i]] = set_responses[i];
        if (set_responses[i] > last_return)
          last_return = set_responses[i];
      end
    foreach (set_requests[i])
      requests[set_request_mac[i]].push_back(set_requests[i]);

    // The cold misses must meet the stream
    if (stream_last < last_return + 2)
      fail($sformatf("fill same set: the stream of set %02x ran dry before its MAC lines returned (last line taken in cycle %0d, last response in cycle %0d)",
                     set_index, stream_last, last_return));
    foreach (returned[m])
      if (returned[m] >= 0 && set_taken(returned[m], returned[m] + 1) > 0)
        returned_under++;
    $display("fill same set: set %02x, latency %0d: lines of the set taken in %0d of the %0d stream cycles; MAC lines %010x and %010x returned in cycles %0d and %0d with %0d and %0d lines of the set taken in the four cycles from each; %0d MAC line requests",
             set_index, latency, stream_taken, stream_last - stream_first + 1, macs[0], macs[1], returned[0],
             returned[1], set_taken(returned[0], returned[0] + 3), set_taken(returned[1], returned[1] + 3),
             set_requests.size());

    // One request for each MAC line, on its cold miss
    foreach (macs[m]) begin
      if (requests[m].size() == 0)
        fail($sformatf("fill same set: no request for MAC line %010x of set %02x on a cold cache", macs[m],
                       set_index));
      for (int n = 1; n < requests[m].size(); n++) begin
        phase = (requests[m][n] <= stream_last) ? "under the stream" : "by the further reads";
        fail($sformatf("MAC line %010x of set %02x, returned in cycle %0d with %0d lines of its set taken in the four cycles from its response, was not written into the cache (fetched again in cycle %0d, %s), though only the two MAC lines ever enter the set and nothing was invalidated",
                       macs[m], set_index, returned[m], set_taken(returned[m], returned[m] + 3), requests[m][n],
                       phase));
      end
    end
  endtask

  // Four sets, each read by a stream of two groups while its MAC lines
  // return, at scheduler latencies from prompt to the usual one
  task automatic test_fill_same_set();
    int under;
    int total;

    reset_all();
    configure(4);
    total = 0;
    fill_same_set(38'h0540, 2, 384, under);
    total += under;
    fill_same_set(38'h0618, 6, 384, under);
    total += under;
    fill_same_set(38'h1728, 12, 384, under);
    total += under;
    fill_same_set(38'h2e38, 20, 384, under);
    total += under;
    $display("fill same set: %0d of 8 MAC lines returned with a line of their set taken in the response cycle or the next",
             total);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Request order under one credit
  // --------------------------------------------------------------------------

  // Random reads in a region of 2^15 lines at 6 levels, so that most lines
  // miss and walk through shared upper levels, with one credit and every
  // request answered 60 cycles after it. A line may wait for the work ahead
  // of it at its acceptance, at most a full queue and fetch table of walks,
  // (QUEUE_DEPTH + 16) walks of 7 fetches of 63 cycles, but newer lines must
  // not keep passing it (IVE design specification, section 3.3). The depth
  // is a parameter of the build, so it is measured.
  task automatic test_md_starvation();
    int           depth;
    int           bound;
    int           requests_before;
    int           longest;
    int           worst;
    int           passed;
    wait_record_t line;

    reset_all();
    measure_queue_depth(depth);
    bound = (depth + 16) * 7 * 63;

    credit_grant = 1;
    core_reset();
    configure(6);
    latency_min      = 60;
    latency_max      = 60;
    source_valid_pct = 40;
    time_limit_ns    = 2.0e6;
    wait_records.delete();
    record_waits     = 1'b1;
    requests_before  = requests_total;
    for (int i = 0; i < 1500; i++)
      push_line(38'h9_0000 + addr_t'($urandom_range(32767)));
    wait_quiet(1500000);
    record_waits = 1'b0;

    if (wait_records.size() != 1500) begin
      fail($sformatf("md starvation: %0d of 1500 lines resolved", wait_records.size()));
      return;
    end
    longest = -1;
    worst   = 0;
    foreach (wait_records[i])
      if (wait_records[i].resolve - wait_records[i].accept > longest) begin
        longest = int'(wait_records[i].resolve - wait_records[i].accept);
        worst   = i;
      end
    line   = wait_records[worst];
    passed = 0;
    foreach (wait_records[i])
      if (wait_records[i].accept > line.accept && wait_records[i].resolve < line.resolve)
        passed++;
    $display("md starvation: queue depth %0d, 1500 lines, %0d metadata requests on one credit; longest wait %0d cycles, line %010x accepted in cycle %0d, %0d lines accepted after it resolved first; bound %0d cycles",
             depth, requests_total - requests_before, longest, line.addr, line.accept, passed, bound);
    if (requests_total - requests_before < 1500)
      fail($sformatf("md starvation: only %0d metadata requests for 1500 random lines, so the walks did not compete",
                     requests_total - requests_before));
    if (longest > bound)
      fail($sformatf("line %010x accepted in cycle %0d waited %0d cycles to resolve while %0d lines accepted after it resolved first; the work ahead of it, (%0d + 16) walks of 7 fetches of 63 cycles, is %0d cycles",
                     line.addr, line.accept, longest, passed, depth, bound));
    credit_grant = 16;
  endtask

  // --------------------------------------------------------------------------
  // Duplicate responses
  // --------------------------------------------------------------------------

  // The response on the slot of a MAC line or of a level-0 line answered
  // again in the next cycle, with the same data or other data. No request
  // is outstanding on the slot then, so the repeat is ignored and sets
  // STRAY_RESPONSE (IVE interface specification, section 4.2), and a later
  // read of the group resolves as memory says.
  task automatic duplicate_response(bit level0, bit other);
    addr_t     first;
    addr_t     target;
    string     kind;
    string     data;
    string     label;
    bit [31:0] status;
    bit        ok;

    core_reset();
    configure(3);
    first = 38'h0d00;
    if (level0) begin
      kind   = "level-0";
      target = memory.counter_line(0, first);
    end else begin
      kind   = "MAC";
      target = memory.mac_line(first);
    end
    data  = other ? "other" : "the same";
    label = $sformatf("%s line %010x answered again in the next cycle with %s data", kind, target, data);

    duplicate_addr   = target;
    duplicate_other  = other;
    duplicate_cycles = '{-1, -1};
    duplicate_armed  = 1'b1;
    push_line(first + 3, 1'b0, OUT_CLEAR);
    wait_directed(label, 600);
    directed_clear();
    wait_quiet();
    if (duplicate_cycles[0] < 0 || duplicate_cycles[1] != duplicate_cycles[0] + 1) begin
      fail($sformatf("%s: no repeat in the cycle after the response (cycles %0d and %0d)", label, duplicate_cycles[0],
                     duplicate_cycles[1]));
      duplicate_armed = 1'b0;
      return;
    end

    push_line(first, 1'b0, OUT_CLEAR);
    wait_directed($sformatf("%s in cycle %0d, then a read of the group", label, duplicate_cycles[1]), 600);
    directed_clear();
    wait_quiet();

    reg_access(1'b0, REG_STATUS, '0, status, ok);
    if (!ok)
      fail("STATUS read not acknowledged");
    else if (!status[STATUS_STRAY_RESPONSE])
      fail($sformatf("%s (slot %0d, cycles %0d and %0d): STATUS reads %03b, STRAY_RESPONSE not set", label,
                     duplicate_id, duplicate_cycles[0], duplicate_cycles[1], status[2:0]));
    $display("duplicate response: %s on slot %0d in cycles %0d and %0d, STATUS %03b", label, duplicate_id,
             duplicate_cycles[0], duplicate_cycles[1], status[2:0]);
    reg_write(REG_STATUS, 32'h7);
  endtask

  task automatic test_rsp_duplicate();
    reset_all();
    duplicate_response(1'b0, 1'b0);
    duplicate_response(1'b0, 1'b1);
    duplicate_response(1'b1, 1'b0);
    duplicate_response(1'b1, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // MAC line under a stream of its own group
  // --------------------------------------------------------------------------

  // Lines of one group offered in every cycle on a cold cache, for the
  // scheduler latency and 40 cycles more. The group's level-1 to level-3
  // lines fall in other sets than its MAC and level-0 lines, so nothing can
  // evict the MAC line once it is written on arrival (IVE interface
  // specification, section 3.4), and it is requested once.
  task automatic mac_refetch_trial(addr_t group, int latency, output int requests);
    addr_t mac;
    addr_t x;

    core_reset();
    configure(4);
    mac = memory.mac_line(group);
    for (int k = 1; k < 4; k++) begin
      x = memory.counter_line(k, group);
      if (x[7:0] == mac[7:0])
        fail($sformatf("mac refetch: level-%0d line %010x shares set %02x with MAC line %010x", k, x, mac[7:0], mac));
    end
    latency_min = latency;
    latency_max = latency;
    request_count.delete();

    for (int j = 0; j < latency + 200; j++)
      push_line(group + addr_t'(j % 8));
    while (!line_in_valid)
      @(posedge clk);
    wait_clk(latency + 40);

    // The line on offer is held until it is taken, the rest withdrawn
    @(negedge clk);
    while (source_queue.size() > (line_in_valid ? 1 : 0))
      void'(source_queue.pop_back());
    wait_quiet();

    requests = request_count.exists(mac) ? request_count[mac] : 0;
    $display("mac refetch: latency %0d, MAC line %010x requested %0d times", latency, mac, requests);
    if (requests != 1)
      fail($sformatf("MAC line %010x requested %0d times at scheduler latency %0d, with lines of its group offered in every cycle for %0d cycles on a cold cache, expected once",
                     mac, requests, latency, latency + 40));
    latency_min = 20;
    latency_max = 20;
  endtask

  task automatic test_mac_refetch();
    int    requests;
    int    repeated;
    string latencies;

    reset_all();
    repeated  = 0;
    latencies = "";
    for (int latency = 1; latency <= 24; latency++) begin
      mac_refetch_trial(38'h0618, latency, requests);
      if (requests != 1) begin
        repeated++;
        latencies = {latencies, $sformatf(" %0d", latency)};
      end
    end
    $display("mac refetch: MAC line requested other than once at %0d of 24 latencies:%s", repeated, latencies);
  endtask

  // --------------------------------------------------------------------------
  // MAC line fill into a full set
  // --------------------------------------------------------------------------

  function automatic int requests_of(addr_t x);
    return request_count.exists(x) ? request_count[x] : 0;
  endfunction

  // Single lines of a group, each offered once the last has gone quiet,
  // until one makes no request
  task automatic read_until_cached(addr_t group, output int reads, output bit cached);
    int requests_before;
    reads  = 0;
    cached = 1'b0;
    while (!cached && reads < 8) begin
      requests_before = requests_total;
      push_line(group + addr_t'(reads % 8));
      wait_quiet();
      reads++;
      cached = requests_total == requests_before;
    end
  endtask

  // The MAC and level-0 lines of groups 19e0h and 11e0h share one set, and
  // their upper levels lie in other sets. Reads of the first group fill both
  // ways, the MAC line first, because it is requested before the walk's
  // upper levels and the level-0 line is written only once they pass. The
  // MAC line is thus the least recent, and reads that hit both ways leave
  // it so. Lines of the second group offered in 46 cycles miss both ways,
  // so its MAC line must be written on arrival over the first group's MAC
  // line and be requested once (IVE interface specification, sections 3.4
  // and 5).
  //
  // Once the second group's level-0 line passes, it replaces the other way,
  // so a read of the first group must then fetch both of its lines, and the
  // way that the MAC line took no longer shows. The second pass therefore
  // gives that level-0 line a wrong MAC, so that it is never written, and a
  // later read of the first group must fetch its MAC line and hit its
  // level-0 line.
  task automatic fill_full_set_trial(int latency, bit failing_level0, output bit passed);
    addr_t groups [2];
    addr_t resident_mac;
    addr_t resident_level0;
    addr_t incoming_mac;
    addr_t incoming_level0;
    addr_t x;
    int    set_index;
    int    reads;
    int    count;
    int    expected;
    bit    cached;
    string label;

    passed = 1'b0;
    core_reset();
    configure(4);
    groups          = '{38'h19e0, 38'h11e0};
    resident_mac    = memory.mac_line(groups[0]);
    resident_level0 = memory.counter_line(0, groups[0]);
    incoming_mac    = memory.mac_line(groups[1]);
    incoming_level0 = memory.counter_line(0, groups[1]);
    set_index       = int'(incoming_mac[7:0]);
    label = $sformatf("fill full set, latency %0d", latency);
    if (failing_level0)
      label = {label, ", failing level-0 line"};

    // Geometry
    foreach (groups[g])
      for (int k = -1; k < memory.depth(); k++) begin
        x = (k < 0) ? memory.mac_line(groups[g]) : memory.counter_line(k, groups[g]);
        if ((k < 1) != (int'(x[7:0]) == set_index)) begin
          fail($sformatf("%s: line %010x of group %010x %s set %02x", label, x, groups[g],
                         k < 1 ? "is not in" : "falls in", set_index));
          return;
        end
      end

    latency_min = latency;
    latency_max = latency;
    if (failing_level0)
      memory.set_mac(incoming_level0, memory.line_mac(incoming_level0) ^ 64'h1);

    // First group cached
    read_until_cached(groups[0], reads, cached);
    if (!cached) begin
      fail($sformatf("%s: reads of group %010x still make requests after %0d reads", label, groups[0], reads));
      return;
    end

    // Second group offered in 46 cycles
    request_count.delete();
    for (int j = 0; j < 46; j++)
      push_line(groups[1] + addr_t'(j % 8));
    wait_quiet();
    count = requests_of(incoming_mac);
    if (count != 1) begin
      fail($sformatf("%s: MAC line %010x requested %0d times while 46 lines of group %010x were offered, with set %02x held by group %010x, expected once",
                     label, incoming_mac, count, groups[1], set_index, groups[0]));
      return;
    end

    // Second group cached, its MAC line still in place
    if (!failing_level0) begin
      read_until_cached(groups[1], reads, cached);
      count = requests_of(incoming_mac);
      if (count != 1) begin
        fail($sformatf("%s: MAC line %010x requested %0d times by the end of %0d further reads of group %010x, expected once",
                       label, incoming_mac, count, reads, groups[1]));
        return;
      end
      if (!cached) begin
        fail($sformatf("%s: reads of group %010x still make requests after %0d further reads", label, groups[1],
                       reads));
        return;
      end
    end

    // First group read again
    request_count.delete();
    push_line(groups[0] + 5);
    wait_quiet();
    count = requests_of(resident_mac);
    if (count != 1) begin
      fail($sformatf("%s: MAC line %010x, the least recent of set %02x when MAC line %010x was filled, requested %0d times by a later read of its group, expected once",
                     label, resident_mac, set_index, incoming_mac, count));
      return;
    end
    count    = requests_of(resident_level0);
    expected = failing_level0 ? 0 : 1;
    if (count != expected) begin
      fail($sformatf("%s: level-0 line %010x requested %0d times by a later read of its group, expected %0d, since %s",
                     label, resident_level0, count, expected,
                     failing_level0 ? $sformatf("only MAC line %010x entered set %02x", incoming_mac, set_index)
                                    : $sformatf("both ways of set %02x went to group %010x", set_index, groups[1])));
      return;
    end
    $display("%s: MAC line %010x requested once, then %010x and %010x %0d and %0d times by a read of their group",
             label, incoming_mac, resident_mac, resident_level0, requests_of(resident_mac), count);

    memory.restore(incoming_level0);
    latency_min = 20;
    latency_max = 20;
    passed      = 1'b1;
  endtask

  task automatic test_fill_full_set();
    bit passed;

    reset_all();
    for (int latency = 1; latency <= 30; latency++)
      for (int pass = 0; pass < 2; pass++) begin
        fill_full_set_trial(latency, pass == 1, passed);
        if (!passed)
          return;
      end
    $display("fill full set: latencies 1 to 30 passed, with the second group's level-0 line passing and failing");
  endtask

  // --------------------------------------------------------------------------
  // MAC line arrival under lookups of its set
  // --------------------------------------------------------------------------

  // Group 7518h holds both ways of set a3, which group 2518h shares with its
  // MAC and level-0 lines. One read of 2518h and one of group 42f8h walk
  // with every response held back, then lines of the two groups follow in
  // turn, one a cycle from cycle r + start, where r is the cycle of the
  // level-0 line request of 2518h. The MAC line of 2518h and the MAC and
  // level-0 lines of 42f8h return in consecutive cycles, offset cycles
  // after the MAC line request of 42f8h, and the rest of both walks 1 to 12
  // cycles after them. A MAC line is written when it arrives, and only the
  // level-0 line of 2518h follows it into set a3, so both MAC lines must be
  // requested once.
  task automatic fill_arrival_trial(int offset, int start, output int requests [2]);
    addr_t  resident;
    addr_t  groups [2];
    addr_t  walk [$];
    addr_t  x;
    addr_t  y;
    int     set_index;
    int     reads;
    int     offered;
    int     found;
    int     pick;
    int     spread [$];
    bit     cached;
    longint requested [10];
    longint returned [10];
    longint planned [10];
    longint first_request;
    longint arrival;
    longint stream_stop;
    longint last_due;
    longint deadline;
    string  label;
    string  offsets;
    string  taken;
    string  cycles [2];

    requests = '{-1, -1};
    core_reset();
    configure(4);
    resident = 38'h7518;
    groups   = '{38'h2518, 38'h42f8};
    foreach (groups[g])
      for (int k = -1; k < memory.depth(); k++)
        walk.push_back(k < 0 ? memory.mac_line(groups[g]) : memory.counter_line(k, groups[g]));
    set_index = int'(walk[0][7:0]);
    label = $sformatf("fill arrival, offset %0d, stream from r + %0d", offset, start);

    // Geometry
    x = memory.mac_line(resident);
    y = memory.counter_line(0, resident);
    if (int'(x[7:0]) != set_index || int'(y[7:0]) != set_index) begin
      fail($sformatf("%s: MAC line %010x or level-0 line %010x of group %010x is not in set %02x", label, x, y,
                     resident, set_index));
      return;
    end
    foreach (walk[i])
      if ((i < 2) != (int'(walk[i][7:0]) == set_index)) begin
        fail($sformatf("%s: line %010x of group %010x %s set %02x", label, walk[i], groups[i / 5],
                       i < 2 ? "is not in" : "falls in", set_index));
        return;
      end
    if (walk[5][7:0] != walk[6][7:0]) begin
      fail($sformatf("%s: MAC line %010x and level-0 line %010x do not share a set", label, walk[5], walk[6]));
      return;
    end

    // Group 7518h in both ways of set a3
    latency_min = 20;
    latency_max = 20;
    read_until_cached(resident, reads, cached);
    if (!cached) begin
      fail($sformatf("%s: reads of group %010x still make requests after %0d reads", label, resident, reads));
      return;
    end

    // Watch on, every response held back
    set_watch_index = set_index;
    set_watch_macs  = walk;
    foreach (set_watch_slot[s])
      set_watch_slot[s] = -1;
    set_accepts.delete();
    set_requests.delete();
    set_request_mac.delete();
    set_responses.delete();
    set_response_mac.delete();
    set_watch_on = 1'b1;
    request_count.delete();
    latency_min = 100000;
    latency_max = 100000;
    foreach (requested[i]) begin
      requested[i] = -1;
      returned[i]  = -1;
      planned[i]   = -1;
    end
    first_request = -1;
    arrival       = -1;
    stream_stop   = -1;
    last_due      = -1;
    offered       = 0;
    push_line(groups[0] + 3);
    push_line(groups[1] + 3);
    deadline = cycle + 400;

    // Sampled between edges, where the monitor has noted the edge before
    while (cycle < deadline && !(arrival >= 0 && cycle > last_due && cycle > stream_stop)) begin
      @(negedge clk);
      foreach (set_requests[i])
        if (requested[set_request_mac[i]] < 0)
          requested[set_request_mac[i]] = set_requests[i];
      foreach (set_responses[i])
        if (returned[set_response_mac[i]] < 0)
          returned[set_response_mac[i]] = set_responses[i];
      if (first_request < 0 && requested[1] >= 0)
        first_request = requested[1];

      // A line pushed here is taken two edges on
      if (first_request >= 0 && cycle >= first_request + start - 2 && (stream_stop < 0 || cycle <= stream_stop)) begin
        push_line(groups[offered % 2] + addr_t'((offered / 2 + 4) % 8));
        offered++;
      end

      // The plan is made one cycle ahead, on the level-0 line request of group
      // 42f8h, since a due cycle set between edges takes effect two edges on.
      // Its MAC line request follows in the next cycle, checked below.
      if (arrival < 0 && requested[6] >= 0) begin
        arrival    = requested[6] + 1 + offset;
        planned[0] = arrival;
        planned[5] = arrival + 1;
        planned[6] = arrival + 2;
        spread.delete();
        for (int c = 1; c <= 12; c++)
          spread.push_back(c);
        foreach (planned[i])
          if (planned[i] < 0) begin
            pick       = $urandom_range(spread.size() - 1);
            planned[i] = arrival + 4 + spread[pick];
            spread.delete(pick);
          end
        last_due    = arrival + 16;
        stream_stop = arrival + 6;
      end

      // Held slots take their planned cycle, and a line fetched again returns after 20 cycles
      if (arrival >= 0)
        foreach (slot_busy[s])
          if (slot_busy[s] && slot_due[s] > cycle + 50000) begin
            found = -1;
            foreach (walk[i])
              if (walk[i] == slot_addr[s])
                found = i;
            if (found >= 0 && returned[found] < 0)
              slot_due[s] = (planned[found] > cycle) ? planned[found] : cycle + 1;
            else
              slot_due[s] = cycle + 20;
            if (slot_due[s] > last_due)
              last_due = slot_due[s];
          end
    end

    latency_min = 20;
    latency_max = 20;
    foreach (slot_busy[s])
      if (slot_busy[s] && slot_due[s] > cycle + 50000)
        slot_due[s] = cycle + 20;
    if (arrival < 0) begin
      fail($sformatf("%s: no request of level-0 line %010x within 400 cycles of the reads of groups %010x and %010x",
                     label, walk[6], groups[0], groups[1]));
      wait_quiet();
      set_watch_on = 1'b0;
      return;
    end
    wait_quiet();

    // Later reads of both groups
    push_line(groups[0] + 6);
    push_line(groups[1] + 6);
    wait_quiet();
    set_watch_on = 1'b0;

    // Placement
    offsets = "";
    foreach (requested[i])
      offsets = {offsets, $sformatf(" %0d", requested[i] - first_request)};
    taken = "";
    foreach (set_accepts[i])
      if (set_accepts[i] >= first_request + start && set_accepts[i] <= stream_stop + 2)
        taken = {taken, $sformatf(" %0d", set_accepts[i] - first_request)};
    if (requested[5] != requested[6] + 1)
      fail($sformatf("%s: MAC line %010x requested in cycle r + %0d, not in the cycle after level-0 line %010x (r + %0d), so the responses were placed against the wrong cycle",
                     label, walk[5], requested[5] - first_request, walk[6], requested[6] - first_request));
    if (returned[0] != arrival || returned[5] != arrival + 1 || returned[6] != arrival + 2)
      fail($sformatf("%s: MAC line %010x, MAC line %010x and level-0 line %010x returned in cycles %0d, %0d and %0d, not in cycles %0d to %0d as placed",
                     label, walk[0], walk[5], walk[6], returned[0], returned[5], returned[6], arrival,
                     arrival + 2));
    if (set_taken(arrival - 2, arrival) == 0)
      fail($sformatf("%s: no line of group %010x taken in cycles r + %0d to r + %0d (taken in r +%s), so the stream missed the response of MAC line %010x",
                     label, groups[0], arrival - 2 - first_request, arrival - first_request, taken, walk[0]));

    // One request of each MAC line
    foreach (groups[g]) begin
      requests[g] = requests_of(walk[5 * g]);
      cycles[g]   = "";
      foreach (set_requests[i])
        if (set_request_mac[i] == 5 * g)
          cycles[g] = {cycles[g], $sformatf(" %0d", set_requests[i] - first_request)};
    end
    $display("%s: requests in r +%s (MAC, level 0 to 3 of each group, r = %0d), the three responses from r + %0d, lines of group %010x taken in r +%s; requests of MAC line %010x: %0d, of MAC line %010x: %0d",
             label, offsets, first_request, arrival - first_request, groups[0], taken, walk[0], requests[0],
             walk[5], requests[1]);
    foreach (groups[g])
      if (requests[g] != 1)
        fail($sformatf("MAC line %010x of group %010x requested %0d times (cycles r +%s), expected once: it returned in cycle r + %0d, %s, with lines of groups %010x and %010x offered in turn from r + %0d",
                       walk[5 * g], groups[g], requests[g], cycles[g], returned[5 * g] - first_request,
                       g == 0 ? $sformatf("into set %02x held in full by group %010x, ahead of MAC line %010x and level-0 line %010x in the next two cycles",
                                          set_index, resident, walk[5], walk[6])
                              : $sformatf("into set %02x with a free way, between MAC line %010x and level-0 line %010x",
                                          int'(walk[5][7:0]), walk[0], walk[6]),
                       groups[0], groups[1], start));
  endtask

  // The stream starts in r + 14 or r + 15, so that the lines of group 2518h
  // fall on even cycles from r in one trial of an offset and on odd ones in
  // the other.
  task automatic test_fill_arrival_lookup();
    int    requests [2];
    int    repeated [2];
    string trials [2];

    reset_all();
    repeated = '{0, 0};
    trials   = '{"", ""};
    for (int offset = 1; offset <= 8; offset++)
      for (int start = 14; start <= 15; start++) begin
        fill_arrival_trial(offset, start, requests);
        foreach (requests[g])
          if (requests[g] != 1) begin
            repeated[g]++;
            trials[g] = {trials[g], $sformatf(" %0d/%0d", offset, start)};
          end
      end
    $display("fill arrival: MAC line 01000004a3 of group 2518 requested other than once in %0d of 16 trials (offset/start:%s), MAC line 010000085f of group 42f8 in %0d (offset/start:%s)",
             repeated[0], trials[0], repeated[1], trials[1]);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // TAP update edge
  // --------------------------------------------------------------------------

  // MBIST_CTRL scanned from Run-Test/Idle, returning at the falling edge of
  // tck in Update-DR. tck stops low after that edge when asked. tms is low
  // for the rising edge that leaves Update-DR.
  task automatic scan_control_to_update(bit start, bit [1:0] groups, bit stop);
    bit       value;
    bit [2:0] bits;
    bits = {groups, start};
    tap_step(1'b1, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
    for (int i = 0; i < 3; i++)
      tap_step(i == 2, bits[i], value);
    tap_step(1'b1, 1'b0, value);
    if (stop)
      tck_run = 1'b0;
    @(negedge tck);
    tms = 1'b0;
  endtask

  // START and GROUPS are loaded at the falling edge of tck in Update-DR
  // (IEEE 1149.1), and START reaches clk in two or three cycles. The MBIST
  // request and the ready flop add one cycle each, so line_in_ready must read
  // low from the sixth clk edge after the falling edge on, with tck running
  // or stopped. A scan of START = 0 with tck stopped must return the macros.
  localparam int UPDATE_READY_EDGES = 6;

  task automatic update_trial(bit [1:0] groups, bit stop);
    bit [91:0] status;
    bit [91:0] expected;
    string     clock;
    string     label;
    int        fell;
    int        rose;
    int        polls;

    clock = stop ? "stopped" : "running";
    label = $sformatf("MBIST_CTRL scanned with tdi 1, %0d, %0d and tck %s after the falling edge in Update-DR",
                      groups[0], groups[1], clock);
    tap_instruction(IR_MBIST_CTRL);
    mbist_note_start();
    scan_control_to_update(1'b1, groups, stop);
    fell = -1;
    for (int n = 1; n <= 200; n++) begin
      @(posedge clk);
      if (!line_in_ready && fell < 0)
        fell = n;
      if (line_in_ready && fell >= 0) begin
        fail($sformatf("%s: line_in_ready low at clk edge %0d and high again at edge %0d", label, fell, n));
        break;
      end
    end
    $display("tap update edge: %s: line_in_ready low from clk edge %0d", label, fell);
    if (fell < 0)
      fail($sformatf("%s: line_in_ready still high 200 clk cycles later, so MBIST did not start", label));
    else if (fell > UPDATE_READY_EDGES)
      fail($sformatf("%s: line_in_ready low only from clk edge %0d, expected by edge %0d", label, fell,
                     UPDATE_READY_EDGES));
    tck_run = 1'b1;

    // GROUPS as scanned
    polls = 0;
    do begin
      mbist_status(status);
      polls++;
    end while (!status[0] && polls < 20);
    expected = mbist_expected(groups, sram_faults);
    if (status != expected)
      fail($sformatf("%s: status %023x, expected %023x for GROUPS %02b", label, status, expected, groups));

    // START = 0 with tck stopped
    tap_instruction(IR_MBIST_CTRL);
    scan_control_to_update(1'b0, groups, 1'b1);
    rose = -1;
    for (int n = 1; n <= 200 && rose < 0; n++) begin
      @(posedge clk);
      if (line_in_ready)
        rose = n;
    end
    $display("tap update edge: START = 0 with tck stopped: line_in_ready high from clk edge %0d", rose);
    if (rose < 0)
      fail($sformatf("MBIST_CTRL scanned with tdi 0, %0d, %0d and tck stopped after the falling edge in Update-DR: line_in_ready still low 200 clk cycles later, so MBIST kept the macros",
                     groups[0], groups[1]));
    tck_run = 1'b1;
    wait_clk(16);
    mbist_note_return();
  endtask

  task automatic test_tap_update_edge();
    reset_all();
    if (mbist_expected(2'b01, sram_faults) == mbist_expected(2'b11, sram_faults)
        || mbist_expected(2'b10, sram_faults) == mbist_expected(2'b11, sram_faults))
      fail("tap update edge: GROUPS shows in the status only with a fault in a data macro and one in a tag macro");
    update_trial(2'b11, 1'b1);
    update_trial(2'b01, 1'b1);
    update_trial(2'b10, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // MBIST status across a core reset
  // --------------------------------------------------------------------------

  // A scan of MBIST_STATUS with rst_n asserted for 8 clk cycles from lead ns
  // before its Capture-DR edge, which is two and a half tck periods after
  // the falling edge that starts the scan. The reset restarts the test, since
  // START is held on tck. With DONE set the status must be that of a finished
  // test (IVE interface specification, section 8.1; design specification,
  // section 4.2), and the rerun must end with the same result.
  task automatic status_across_reset(real lead, bit [91:0] expected);
    bit [127:0] out;
    bit [91:0]  status;
    int         polls;

    fork
      tap_dr(92, '0, out);
      begin
        @(negedge tck);
        #(2.5 * tck_period - lead);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #(clk_period * 0.41);
        rst_n = 1'b1;
      end
    join
    status = out[91:0];
    $display("mbist status: rst_n %0.0f ns before Capture-DR: DONE %0d PASS %0d FAIL %010b", lead, status[0],
             status[1], status[11:2]);
    if (status[0] && status != expected)
      fail($sformatf("MBIST_STATUS scanned with rst_n asserted %0.0f ns before its Capture-DR edge reads DONE 1, PASS %0d, FAIL %010b (%023x), not the finished test's %023x",
                     lead, status[1], status[11:2], status, expected));

    wait_engine_ready();
    polls = 0;
    do begin
      mbist_status(status);
      polls++;
    end while (!status[0] && polls < 20);
    if (status != expected)
      fail($sformatf("MBIST_STATUS after the test restarted by rst_n %0.0f ns before a Capture-DR edge reads %023x, expected %023x",
                     lead, status, expected));
  endtask

  task automatic test_mbist_status_reset();
    bit [91:0] expected;
    bit [91:0] status;
    int        polls;

    reset_all();
    expected = mbist_expected(2'b11, sram_faults);
    if (expected[1])
      fail("mbist status: no macro fault planted (+sram_stuck), so the test cannot read PASS 0");
    mbist_control(1'b1, 2'b11);
    polls = 0;
    do begin
      mbist_status(status);
      polls++;
    end while (!status[0] && polls < 20);
    if (status != expected)
      fail($sformatf("MBIST_STATUS of the finished test reads %023x, expected %023x", status, expected));
    for (int lead = 5; lead <= 95; lead += 5)
      status_across_reset(real'(lead), expected);
    mbist_control(1'b0, 2'b11);
  endtask

  // --------------------------------------------------------------------------
  // Register read across a core reset
  // --------------------------------------------------------------------------

  // A read of MAC_BASE, after a write of 2aaa5555, with rst_n asserted for 8
  // clk cycles from lead ns after reg_req rises. Returns the read data and the
  // reg_clk edge, counted from the request, at which reg_ack rose. The edge
  // numbered jitter_edge is moved by jitter ns.
  task automatic read_across_reset(real lead, int jitter_edge, real jitter, output bit [31:0] value,
                                   output int ack_edge);
    longint first_edge;
    int     waited;

    reg_write(REG_MAC_BASE, 32'h2aaa_5555);
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;
    @(posedge reg_clk);
    #(1.0);
    first_edge = reg_edges;
    if (jitter != 0.0) begin
      reg_jitter_edge = first_edge + jitter_edge;
      reg_jitter_ns   = jitter;
    end
    reg_we    = 1'b0;
    reg_addr  = REG_MAC_BASE;
    reg_wdata = '0;
    reg_req   = 1'b1;
    value     = '0;
    ack_edge  = -1;
    fork
      begin
        #(lead);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #(clk_period * 0.41);
        rst_n = 1'b1;
      end
      begin
        // Sampled just after each edge, where reg_ack and reg_rdata have taken it
        waited = 0;
        do begin
          @(posedge reg_clk);
          #(0.001);
          waited++;
        end while (!reg_ack && waited < 400);
        if (reg_ack) begin
          ack_edge = int'(reg_edges - first_edge);
          value    = reg_rdata;
        end
      end
    join
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 400);
    reg_busy        = 1'b0;
    reg_jitter_edge = -1;
    reg_jitter_ns   = 0.0;
    wait_engine_ready();
  endtask

  // Each read is made again with the reg_clk edge that took the data moved a
  // clk period earlier and later. The crossing has no synchronizer, so the
  // data must not change at the clk edges on either side of that edge
  // (design specification, section 4.2), and the read returns the value from
  // before the reset or the reset value either way.
  task automatic test_regs_read_reset();
    bit [31:0] value [3];
    int        ack_edge [3];
    real       jitter [3];
    real       lead;
    int        checked;
    int        moved;
    int        unstable;

    reset_all();
    jitter   = '{0.0, -clk_period, clk_period};
    checked  = 0;
    moved    = 0;
    unstable = 0;
    for (int step = 0; step <= 80; step++) begin
      lead = 10.0 + 0.5 * step;
      for (int j = 0; j < 3; j++) begin
        read_across_reset(lead, ack_edge[0], jitter[j], value[j], ack_edge[j]);
        if (ack_edge[j] < 0) begin
          fail($sformatf("MAC_BASE read with rst_n asserted %0.1f ns after reg_req rose not acknowledged", lead));
          break;
        end
        if (value[j] != 32'h2aaa_5555 && value[j] != 32'h0)
          fail($sformatf("MAC_BASE read with rst_n asserted %0.1f ns after reg_req rose returns %08x, neither 2aaa5555 nor its reset value",
                         lead, value[j]));
        if (j == 0)
          continue;
        if (ack_edge[j] != ack_edge[0]) begin
          moved++;
          continue;
        end
        checked++;
        if (value[j] != value[0]) begin
          unstable++;
          fail($sformatf("MAC_BASE read with rst_n asserted %0.1f ns after reg_req rose: reg_ack rose at reg_clk edge %0d with reg_rdata %08x, and %08x with that edge moved %0.3f ns, so the read data changed within a clk period of the edge that took it",
                         lead, ack_edge[0], value[0], value[j], jitter[j]));
        end
      end
    end
    $display("register read across rst_n: 81 reset times, %0d edge moves compared, %0d with other data, %0d where the acknowledge moved",
             checked, unstable, moved);
    if (checked == 0)
      fail("register read across rst_n: no edge move could be compared");
  endtask

  initial begin
    int fault_address;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    init_state();
    if ($value$plusargs("sram_stuck=%s", fault_spec))
      parse_fault(fault_spec, 1'b0);
    if ($value$plusargs("sram_couple=%s", fault_spec))
      parse_fault(fault_spec, 1'b1);
    foreach (sram_faults[f])
      if (march_first_fail(sram_faults[f], fault_address) == -2)
        fail($sformatf("the March C- result of the macro fault in %s depends on the contents before the test",
                       sram_faults[f].name));
    time_limit_ns = 400000.0;
    memory    = new(seed);
    predictor = new(memory);
    tracker   = new();
    shadow_reset();
    rst_n                = 1'b0;
    reg_rst_n            = 1'b0;
    trst_n               = 1'b0;
    line_in_valid        = 1'b0;
    line_in_data         = '0;
    line_in_mac          = '0;
    line_in_tag          = '0;
    line_in_addr         = '0;
    md_req_credit        = 1'b0;
    md_rsp_valid         = 1'b0;
    md_rsp_id            = '0;
    md_rsp_data          = '0;
    md_rsp_mac           = '0;
    line_out_ready       = 1'b1;
    commit_query_valid   = '0;
    commit_query_pid     = '0;
    commit_release_valid = 1'b0;
    commit_release_pid   = '0;
    inv_valid            = 1'b0;
    inv_addr             = '0;
    reg_req              = 1'b0;
    reg_we               = 1'b0;
    reg_addr             = '0;
    reg_wdata            = '0;
    test_mode            = 1'b0;
    scan_en              = 1'b0;
    scan_in              = '0;
    tms                  = 1'b1;
    tdi                  = 1'b0;
    #(0.01);
    // Seeded after time 0, so that the fills of the macro models at time 0
    // never draw from the bench's sequence, in whatever order the simulator
    // runs the initial blocks
    void'($urandom(seed));
    $display("IVE bench: test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload":           test_workload();
      "miss":               test_miss();
      "random":             test_random();
      "commit":             test_commit();
      "invalidate":         test_invalidate();
      "regs":               test_regs();
      "mbist":              test_mbist();
      "tap":                test_tap();
      "resets":             test_resets();
      "storm":              test_storm();
      "fill_burst":         test_fill_burst();
      "fill_traffic":       test_fill_traffic();
      "fill_same_set":      test_fill_same_set();
      "md_starvation":      test_md_starvation();
      "rsp_duplicate":      test_rsp_duplicate();
      "mac_refetch":        test_mac_refetch();
      "fill_full_set":      test_fill_full_set();
      "fill_arrival_lookup": test_fill_arrival_lookup();
      "tap_update_edge":    test_tap_update_edge();
      "mbist_status_reset": test_mbist_status_reset();
      "regs_read_reset":    test_regs_read_reset();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    wait_released();
    check_counters();
    $display("%0d lines taken, %0d resolved faulted, %0d metadata requests", accepted_total, faults_total,
             requests_total);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
