module tb_local_path #(
  parameter int DESTINATIONS = 64
);

  import local_path_tb_pkg::*;

  localparam int ENTRIES = 64;
  localparam int RANDOM_ENTRIES = 6;
  localparam int DRAIN_LIMIT = 6000;
  localparam int PHASE_K = 3;
  localparam int BUDGETS[5] = '{0, 1, 2, 4, 16};

  typedef struct {
    longint at;
    logic [7:0] dest;
    int unsigned id;
    bit exact;
  } stage_plan_t;

  typedef struct {
    longint at;
    bit write;
    int index;
    entry_t value;
    bit exact;
    int unsigned serial;
  } cfg_plan_t;

  typedef struct {
    longint issued;
    longint done;
    entry_t value;
  } entry_write_t;

  typedef struct {
    longint at;
    logic [7:0] dest;
    string label;
    string admission_cycle;
  } expect_t;

  // plusargs
  string test;
  string case_filter;
  bit keep_going;
  bit slot_checks;
  bit verbose;
  int random_cycles;

  logic clk;
  logic rst_n;
  logic run;
  flit_t stage_flit;
  logic stage_valid;
  logic stage_credit;
  logic [5:0] phase_index;
  logic phase_start;
  logic phase_last;
  logic phase_closing;
  logic cfg_valid;
  logic cfg_write;
  logic [5:0] cfg_index;
  logic [20:0] cfg_wdata;
  logic cfg_done;
  logic [20:0] cfg_rdata;
  logic local_valid;
  flit_t local_flit;
  logic local_take;

  local_path #(
    .DESTINATIONS (DESTINATIONS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .run          (run),
    .stage_flit   (stage_flit),
    .stage_valid  (stage_valid),
    .stage_credit (stage_credit),
    .phase_index  (phase_index),
    .phase_start  (phase_start),
    .phase_last   (phase_last),
    .phase_closing(phase_closing),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_index    (cfg_index),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .local_valid  (local_valid),
    .local_flit   (local_flit),
    .local_take   (local_take)
  );

  longint cycle;
  event stepped;
  bit monitoring;

  // outputs sampled late in the previous cycle, after the inputs of that cycle were applied
  bit credit_seen;
  bit done_seen;
  logic [20:0] rdata_seen;
  logic offer_valid;
  flit_t offer_flit;

  // what the test asks for, from the next cycle on
  bit reset_request;
  bit run_request;
  int phase_length;
  int phase_count;
  int take_percent;
  longint take_hold_until;
  int stage_percent;
  logic [7:0] stage_dests[$];

  // phase sequencer as seen at the partition pins
  bit sequencer_running;
  int sequencer_cycle;
  int sequencer_active;
  int sequencer_index;
  bit sequencer_start;
  bit sequencer_last;
  bit sequencer_closing;

  bit rst_before;
  bit run_before;

  // flits
  int unsigned next_id;
  flit_state_t flit_state[int unsigned];
  logic [7:0] flit_dest[int unsigned];
  string flit_label[int unsigned];
  longint flit_staged[int unsigned];
  longint flit_sent[int unsigned];
  int unsigned queue[256][$];
  stage_plan_t stage_plan[$];
  int credits;
  longint released;
  longint sent_total;

  // configuration bus
  cfg_plan_t cfg_plan[$];
  cfg_plan_t cfg_current;
  bit cfg_busy;
  longint cfg_issued_at;
  int unsigned cfg_serial;
  int unsigned cfg_settled;
  logic [20:0] cfg_result;
  entry_write_t history[ENTRIES][$];

  // the phase that admission sees
  bit phase_open;
  int open_index;
  longint open_start;
  longint window_mark;
  entry_t candidates[$];
  bit candidate_alive[$];
  int phase_sends;
  logic [7:0] phase_dest;
  string closed_reason;

  // first offers of a phase
  expect_t expectations[$];
  int offer_delay[4];

  // results
  string case_name;
  bit case_chosen;
  longint reference;
  bit case_failed;
  int cases;
  int cases_failed;
  bit failed;
  string first_failure;

  function automatic void fail(string reason);
    string text;
    text = $sformatf("%s: %s (cycle %0d", case_name, reason, cycle);
    if (reference >= 0) text = {text, ", ", relative(cycle, reference)};
    text = {text, ")"};
    if (!failed) first_failure = text;
    failed = 1'b1;
    if (keep_going) begin
      if (!case_failed || verbose) $display("CASE FAIL %s", text);
      case_failed = 1'b1;
      return;
    end
    $display("BENCH FAIL %s", text);
    $error("local_path unit bench failed");
    $finish;
  endfunction

  function automatic string flit_name(int unsigned id);
    if (flit_label.exists(id)) return $sformatf("%s (id %0d)", flit_label[id], id);
    return $sformatf("%0d of %s", id, dest_name(flit_dest[id]));
  endfunction

  function automatic string at_text(longint at);
    if (reference >= 0) return $sformatf("%0d (%s)", at, relative(at, reference));
    return $sformatf("%0d", at);
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (queue[d]) count += queue[d].size();
    return count;
  endfunction

  // planning from the test

  function automatic int unsigned stage_at(longint at, logic [7:0] dest, string label = "", bit exact = 1'b1);
    stage_plan_t plan;
    int position;
    plan.at = at;
    plan.dest = dest;
    plan.id = next_id++;
    plan.exact = exact;
    flit_state[plan.id] = PLANNED;
    flit_dest[plan.id] = dest;
    if (label != "") flit_label[plan.id] = label;
    position = stage_plan.size();
    while (position > 0 && stage_plan[position - 1].at > at) position--;
    stage_plan.insert(position, plan);
    return plan.id;
  endfunction

  function automatic int unsigned plan_cfg(longint at, bit write, int index, entry_t value, bit exact = 1'b0);
    cfg_plan_t plan;
    int position;
    plan.at = at;
    plan.write = write;
    plan.index = index;
    plan.value = value;
    plan.exact = exact;
    plan.serial = ++cfg_serial;
    position = cfg_plan.size();
    while (position > 0 && cfg_plan[position - 1].at > at) position--;
    cfg_plan.insert(position, plan);
    return plan.serial;
  endfunction

  function automatic void expect_offer(longint at, logic [7:0] dest, string label, string admission_cycle = "first");
    expect_t item;
    item.at = at;
    item.dest = dest;
    item.label = label;
    item.admission_cycle = admission_cycle;
    expectations.push_back(item);
  endfunction

  // reference model of the phase rule

  function automatic bit consistent(entry_t value);
    if (phase_sends == 0) return 1'b1;
    return value.enable && value.dest == phase_dest && (value.budget == 0 || phase_sends <= int'(value.budget));
  endfunction

  function automatic void add_candidate(entry_t value);
    candidates.push_back(value);
    candidate_alive.push_back(consistent(value));
  endfunction

  function automatic bit phase_allows(logic [7:0] dest);
    foreach (candidates[i])
      if (candidate_alive[i] && candidates[i].enable && candidates[i].dest == dest &&
          (candidates[i].budget == 0 || phase_sends < int'(candidates[i].budget)))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string candidate_text();
    string text;
    text = "";
    foreach (candidates[i])
      if (candidate_alive[i]) text = {text, (text == "") ? "" : " or ", entry_name(candidates[i])};
    return (text == "") ? "none consistent" : text;
  endfunction

  // An entry write is certain only once it is done before the lookup window opens. Until then the old value
  // stays a candidate beside every newer one, because a lookup may have read either.
  function automatic void open_phase(int index);
    entry_t earlier;
    longint window;
    window = window_mark;
    window_mark = cycle - 2;
    phase_open = 1'b1;
    open_index = index;
    open_start = cycle;
    phase_sends = 0;
    phase_dest = '0;
    candidates.delete();
    candidate_alive.delete();
    earlier = '0;
    for (int i = 0; i < history[index].size(); i++)
      if (history[index][i].done < window) earlier = history[index][i].value;
    add_candidate(earlier);
    for (int i = 0; i < history[index].size(); i++)
      if (history[index][i].done >= window) add_candidate(history[index][i].value);
  endfunction

  function automatic void close_phase(string reason);
    phase_open = 1'b0;
    closed_reason = reason;
  endfunction

  function automatic void flush();
    foreach (queue[d]) begin
      for (int i = 0; i < queue[d].size(); i++) flit_state[queue[d][i]] = LOST;
      queue[d].delete();
    end
    foreach (stage_plan[i]) flit_state[stage_plan[i].id] = LOST;
    stage_plan.delete();
    cfg_plan.delete();
    cfg_busy = 1'b0;
    cfg_settled = cfg_serial;
    foreach (history[i]) history[i].delete();
    expectations.delete();
    close_phase("core reset");
    window_mark = cycle;
    credits = STAGE_SLOTS;
    released = cycle + 1;
  endfunction

  // one cycle, driven and judged at the falling edge

  function automatic void check_offer();
    int unsigned id;
    logic [7:0] dest;
    if (!local_valid) return;
    if (!phase_open) begin
      fail($sformatf("local_valid high with no phase open (%s)", closed_reason));
      return;
    end
    id = local_flit[63:32];
    if (!flit_state.exists(id) || flit_state[id] == PLANNED) begin
      fail($sformatf("local_valid high without a queued flit (id %0d, header %h)", id, local_flit[15:0]));
      return;
    end
    if (local_flit !== make_flit(id, flit_dest[id])) begin
      fail($sformatf("flit %s offered with damaged contents", flit_name(id)));
      return;
    end
    if (flit_state[id] == SENT) begin
      fail($sformatf("flit %s offered again, sent in cycle %s", flit_name(id), at_text(flit_sent[id])));
      return;
    end
    if (flit_state[id] == LOST) begin
      fail($sformatf("flit %s offered after the core reset that cleared it", flit_name(id)));
      return;
    end
    dest = flit_dest[id];
    if (queue[dest][0] != id) begin
      fail($sformatf("flit %s offered ahead of %s, staged before it", flit_name(id), flit_name(queue[dest][0])));
      return;
    end
    if (!phase_allows(dest))
      fail($sformatf("flit %s offered in phase %0d (started %s) whose entry is %s, after %0d sends",
                     flit_name(id), open_index, at_text(open_start), candidate_text(), phase_sends));
  endfunction

  function automatic void record_take();
    int unsigned id;
    logic [7:0] dest;
    id = local_flit[63:32];
    if (!flit_state.exists(id) || flit_state[id] != QUEUED) return;
    dest = flit_dest[id];
    for (int i = 0; i < queue[dest].size(); i++)
      if (queue[dest][i] == id) begin
        queue[dest].delete(i);
        break;
      end
    flit_state[id] = SENT;
    flit_sent[id] = cycle;
    sent_total++;
    phase_sends++;
    phase_dest = dest;
    foreach (candidates[i]) candidate_alive[i] = candidate_alive[i] && consistent(candidates[i]);
  endfunction

  function automatic void drive_stage(int unsigned id);
    stage_valid = 1'b1;
    stage_flit = make_flit(id, flit_dest[id]);
    flit_state[id] = QUEUED;
    flit_staged[id] = cycle;
    queue[flit_dest[id]].push_back(id);
    credits--;
  endfunction

  function automatic void stage_step();
    stage_plan_t plan;
    int unsigned id;
    stage_valid = 1'b0;
    if (cycle < released + 2 || credits == 0) begin
      if (stage_plan.size() > 0 && stage_plan[0].exact && stage_plan[0].at == cycle)
        fail($sformatf("testbench: no staging credit for flit %s", flit_name(stage_plan[0].id)));
      return;
    end
    if (stage_plan.size() > 0 && stage_plan[0].at <= cycle) begin
      plan = stage_plan.pop_front();
      if (plan.exact && plan.at != cycle)
        fail($sformatf("testbench: flit %s planned for cycle %s", flit_name(plan.id), at_text(plan.at)));
      drive_stage(plan.id);
    end else if (stage_percent > 0 && stage_dests.size() > 0 && $urandom_range(99) < stage_percent) begin
      id = next_id++;
      flit_dest[id] = stage_dests[$urandom_range(stage_dests.size() - 1)];
      drive_stage(id);
    end
  endfunction

  function automatic void cfg_step();
    cfg_valid = 1'b0;
    if (done_seen) begin
      if (!cfg_busy) begin
        fail("cfg_done without a request");
      end else begin
        if (cfg_current.write) history[cfg_current.index][$].done = cycle - 1;
        else cfg_result = rdata_seen;
        cfg_busy = 1'b0;
        cfg_settled = cfg_current.serial;
      end
    end
    if (cfg_busy) begin
      if (cycle - cfg_issued_at > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_done for entry %0d in %0d cycles", cfg_current.index, CFG_TIMEOUT));
        cfg_busy = 1'b0;
        cfg_settled = cfg_current.serial;
      end
      return;
    end
    if (cfg_plan.size() == 0 || cfg_plan[0].at > cycle) return;
    cfg_current = cfg_plan.pop_front();
    if (cfg_current.exact && cfg_current.at != cycle)
      fail($sformatf("testbench: write of entry %0d planned for cycle %s", cfg_current.index, at_text(cfg_current.at)));
    cfg_valid = 1'b1;
    cfg_write = cfg_current.write;
    cfg_index = 6'(cfg_current.index);
    cfg_wdata = cfg_current.value;
    cfg_busy = 1'b1;
    cfg_issued_at = cycle;
    if (cfg_current.write) begin
      history[cfg_current.index].push_back('{issued: cycle, done: NEVER, value: cfg_current.value});
      if (phase_open && open_index == cfg_current.index) add_candidate(cfg_current.value);
    end
  endfunction

  function automatic void expect_step();
    bit seen;
    int delay;
    for (int i = expectations.size() - 1; i >= 0; i--) begin
      if (cycle < expectations[i].at) continue;
      seen = local_valid && local_flit[7:0] == expectations[i].dest;
      delay = int'(cycle - expectations[i].at);
      if (seen || delay >= 6) begin
        if (expectations[i].admission_cycle == "first") offer_delay[(delay > 3) ? 3 : delay]++;
        if (verbose) $display("offer of %s at %s", expectations[i].label, relative(cycle, expectations[i].at - 1));
        expectations.delete(i);
      end else if (delay == 0 && slot_checks) begin
        fail($sformatf("slot: %s not offered in the %s admission cycle of its phase", expectations[i].label,
                       expectations[i].admission_cycle));
      end
    end
  endfunction

  // phase_last reaches the partition a cycle after the index that it describes
  function automatic void sequencer_step();
    int following;
    sequencer_last = rst_n && sequencer_index + 1 >= phase_count;
    if (!rst_n) begin
      sequencer_running = 1'b0;
      sequencer_cycle = 0;
      sequencer_active = 64;
      sequencer_index = 0;
      sequencer_start = 1'b0;
      sequencer_closing = 1'b0;
    end else if (!run) begin
      sequencer_running = 1'b0;
      sequencer_index = 0;
      sequencer_start = 1'b0;
      sequencer_closing = 1'b0;
    end else if (!sequencer_running || sequencer_cycle == sequencer_active) begin
      following = sequencer_index + 1;
      sequencer_index = !sequencer_running ? 0 : (following >= phase_count) ? 0 : following;
      sequencer_running = 1'b1;
      sequencer_cycle = 1;
      sequencer_active = phase_length;
      sequencer_start = 1'b1;
      sequencer_closing = phase_length <= 8;
    end else begin
      sequencer_closing = sequencer_cycle >= sequencer_active - 8;
      sequencer_cycle++;
      sequencer_start = 1'b0;
    end
  endfunction

  function automatic void step();
    rst_n = !reset_request;
    run = run_request && !reset_request;
    phase_start = sequencer_start;
    phase_index = 6'(sequencer_index);
    phase_last = sequencer_last;
    phase_closing = sequencer_closing;

    if (!rst_n) begin
      if (monitoring && !rst_before && local_valid !== 1'b0) fail("local_valid not cleared by the core reset");
      monitoring = 1'b1;
      local_take = 1'b0;
      stage_valid = 1'b0;
      cfg_valid = 1'b0;
      flush();
      credit_seen = 1'b0;
      done_seen = 1'b0;
      sequencer_step();
      rst_before = 1'b0;
      run_before = 1'b0;
      return;
    end

    if ($isunknown(local_valid)) fail("local_valid unknown");

    // credit of the previous cycle
    if (credit_seen) begin
      credits++;
      if (credits > STAGE_SLOTS) fail("stage_credit returned with every staging slot free");
    end

    // offer and take
    check_offer();
    local_take = local_valid && phase_open && cycle >= take_hold_until && $urandom_range(99) < take_percent;
    if (local_take) record_take();
    offer_valid = local_valid;
    offer_flit = local_flit;

    stage_step();
    cfg_step();
    expect_step();

    // admission phase of the next cycle
    if (!run) begin
      if (run_before) window_mark = cycle - 2;
      if (phase_open) close_phase("RUN clear");
    end else if (phase_start) begin
      open_phase(int'(phase_index));
    end
    sequencer_step();
    rst_before = 1'b1;
    run_before = run;
  endfunction

  initial begin
    clk = 1'b0;
    forever #0.588ns clk = ~clk;
  end

  always @(posedge clk) cycle++;

  // Outputs that may follow this cycle's inputs are sampled just before the rising edge. The offer must
  // not move once the take is driven, because admission decides from registered inputs alone.
  function automatic void sample_late();
    if (!rst_n) return;
    if ($isunknown({stage_credit, cfg_done}))
      fail($sformatf("output unknown: stage_credit %b cfg_done %b", stage_credit, cfg_done));
    credit_seen = stage_credit;
    done_seen = cfg_done;
    rdata_seen = cfg_rdata;
    if (local_valid !== offer_valid || (offer_valid && local_flit !== offer_flit))
      fail("local_valid or local_flit changed with the inputs of the same cycle");
  endfunction

  always @(negedge clk) begin
    step();
    ->stepped;
    #0.5ns;
    sample_late();
  end

  // waiting in the test

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_until(longint at);
    while (cycle < at) @(stepped);
  endtask

  // returns after cycle at - 1, so that a request set next is seen in cycle at
  task automatic before_cycle(longint at);
    if (cycle >= at) fail($sformatf("testbench: cycle %s already passed", at_text(at)));
    wait_until(at - 1);
  endtask

  task automatic wait_phase(int index, output longint start);
    longint limit;
    limit = cycle + 4000;
    do @(stepped); while (!(phase_start && int'(phase_index) == index) && cycle < limit);
    if (cycle >= limit) fail($sformatf("testbench: phase %0d never started", index));
    start = cycle;
  endtask

  task automatic settle_cfg(int unsigned serial);
    while (cfg_settled < serial) @(stepped);
  endtask

  task automatic write_entry(int index, entry_t value);
    settle_cfg(plan_cfg(0, 1'b1, index, value));
  endtask

  task automatic read_entry(int index, output entry_t value);
    settle_cfg(plan_cfg(0, 1'b0, index, '0));
    value = cfg_result;
  endtask

  task automatic write_entries(entry_t values[$]);
    foreach (values[i]) write_entry(i, values[i]);
  endtask

  task automatic reset_core(int length);
    reset_request = 1'b1;
    run_request = 1'b0;
    wait_cycles(length);
    reset_request = 1'b0;
    wait_cycles(2);
  endtask

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  task automatic begin_case(string name);
    case_chosen = case_filter == "" || contains(name, case_filter);
    if (!case_chosen) return;
    case_name = name;
    case_failed = 1'b0;
    reference = -1;
    cases++;
    take_percent = 100;
    take_hold_until = 0;
    stage_percent = 0;
    stage_dests.delete();
    reset_core(6);
    phase_length = PHASE_LEN_MIN;
    phase_count = ENTRIES;
  endtask

  function automatic entry_t idle();
    return make_entry(DEST_E, 1'b1, 0);
  endfunction

  // Directed cases keep the phase count at 64 and act from phase 3 on.
  task automatic start_phases(int length, entry_t values[$]);
    write_entries(values);
    phase_length = length;
    phase_count = ENTRIES;
    run_request = 1'b1;
  endtask

  // drain, then a quiet check
  task automatic drain();
    logic [7:0] dests[$];
    int count;
    int unsigned oldest;
    longint limit;
    stage_percent = 0;
    take_percent = 100;
    take_hold_until = 0;
    limit = cycle + 200;
    while (stage_plan.size() > 0 && cycle < limit) @(stepped);
    foreach (queue[d]) if (queue[d].size() > 0) dests.push_back(8'(d));
    if (dests.size() == 0) dests.push_back(DEST_A);
    count = (dests.size() < 2) ? 2 : dests.size();
    for (int i = 0; i < count; i++) write_entry(i, make_entry(dests[i % dests.size()], 1'b1, 0));
    phase_count = count;
    run_request = 1'b1;
    limit = cycle + DRAIN_LIMIT;
    while (outstanding() > 0 && cycle < limit) @(stepped);
    if (outstanding() > 0) begin
      oldest = '1;
      foreach (queue[d]) if (queue[d].size() > 0 && queue[d][0] < oldest) oldest = queue[d][0];
      fail($sformatf("drain: %0d flits never sent, the first %s staged in cycle %s", outstanding(),
                     flit_name(oldest), at_text(flit_staged[oldest])));
    end
    wait_cycles(2 * count * phase_length + 8);
  endtask

  task automatic end_case();
    drain();
    if (case_failed) cases_failed++;
    else if (verbose) $display("CASE PASS %s", case_name);
    reference = -1;
    expectations.delete();
  endtask

  // write and read back every entry
  task automatic test_table();
    entry_t values[ENTRIES];
    entry_t value;
    begin_case("table");
    if (!case_chosen) return;
    foreach (values[i]) begin
      values[i] = entry_t'(21'($urandom));
      write_entry(i, values[i]);
    end
    foreach (values[i]) begin
      read_entry(i, value);
      if (value !== values[i]) fail($sformatf("entry %0d reads %h, written %h", i, value, values[i]));
    end
    foreach (values[i]) write_entry(i, '0);
    end_case();
  endtask

  // read of the old destination at the change
  // With phases of 8 the next head read takes cycle 6 = P-2, so an enqueue of A in P-2 only happens with the
  // longer phase.
  task automatic case_return_read();
    string modes[3] = '{"A idle", "A8 taken in P-1", "A8 taken in P"};
    int lengths[2] = '{8, 10};
    longint start;
    longint p;
    foreach (lengths[l]) foreach (BUDGETS[b]) for (int mode = 0; mode < 3; mode++)
      for (int offset = -6; offset <= 2; offset++) begin
      begin_case($sformatf("late read of A, phases of %0d, B budget %0d, %s, A9 staged in %s", lengths[l], BUDGETS[b],
                           modes[mode], relative(offset, 0)));
      if (!case_chosen) continue;
      start_phases(lengths[l], '{idle(), idle(), idle(), make_entry(DEST_A, 1'b1, 0),
                                 make_entry(DEST_B, 1'b1, BUDGETS[b]), make_entry(DEST_C, 1'b1, 0)});
      wait_phase(PHASE_K - 1, start);
      void'(stage_at(start + 1, DEST_B, "B1"));
      wait_phase(PHASE_K, start);
      p = start + lengths[l];
      reference = p;
      if (mode > 0) begin
        void'(stage_at(start + 1, DEST_A, "A8"));
        take_hold_until = (mode == 1) ? p - 1 : p;
      end
      void'(stage_at(p + offset, DEST_A, "A9"));
      if (offset >= -2) expect_offer(p + 1, DEST_B, "B1");
      wait_until(p + 2 * lengths[l]);
      end_case();
    end
  endtask

  // enqueues to the next destination near the change
  // B sends two flits in phases 0 and 1 first, so that its stale link words name slots already used.
  task automatic case_next_enqueue();
    int lengths[2] = '{8, 10};
    string name;
    longint start;
    longint p;
    foreach (lengths[l]) foreach (BUDGETS[b]) for (int variant = 0; variant < 5; variant++)
      for (int offset = -7; offset <= 2; offset++) for (int gap = 1; gap <= 2; gap++) begin
      if (variant != 2 && gap == 2) continue;
      if (variant == 2 && (offset < -6 || offset > 1)) continue;
      case (variant)
        0: name = $sformatf("B1 held, B2 staged in %s", relative(offset, 0));
        1: name = $sformatf("B1 held, B2 and B3 staged from %s", relative(offset, 0));
        2: name = $sformatf("B empty, B1 staged in %s, B2 %0d later", relative(offset, 0), gap);
        3: name = $sformatf("B1 to B3 queued, B4 staged in %s", relative(offset, 0));
        default: name = $sformatf("B1 to B3 queued, B4 and B5 staged from %s", relative(offset, 0));
      endcase
      begin_case($sformatf("enqueue to B, phases of %0d, B budget %0d, %s", lengths[l], BUDGETS[b], name));
      if (!case_chosen) continue;
      start_phases(lengths[l], '{make_entry(DEST_B, 1'b1, 0), make_entry(DEST_B, 1'b1, 0), idle(),
                                 make_entry(DEST_A, 1'b1, 0), make_entry(DEST_B, 1'b1, BUDGETS[b]),
                                 make_entry(DEST_C, 1'b1, 0)});
      wait_phase(0, start);
      void'(stage_at(start + 1, DEST_B, "B0a", 1'b0));
      void'(stage_at(start + 2, DEST_B, "B0b", 1'b0));
      if (variant != 2) begin
        wait_phase(PHASE_K - 1, start);
        void'(stage_at(start + 1, DEST_B, "B1"));
        if (variant > 2) begin
          void'(stage_at(start + 2, DEST_B, "B2"));
          void'(stage_at(start + 3, DEST_B, "B3"));
        end
      end
      wait_phase(PHASE_K, start);
      p = start + lengths[l];
      reference = p;
      case (variant)
        0, 1: begin
          void'(stage_at(p + offset, DEST_B, "B2"));
          if (variant == 1) void'(stage_at(p + offset + 1, DEST_B, "B3"));
          expect_offer(p + 1, DEST_B, "B1");
        end
        2: begin
          void'(stage_at(p + offset, DEST_B, "B1"));
          void'(stage_at(p + offset + gap, DEST_B, "B2"));
        end
        default: begin
          void'(stage_at(p + offset, DEST_B, "B4"));
          if (variant == 4) void'(stage_at(p + offset + 1, DEST_B, "B5"));
          expect_offer(p + 1, DEST_B, "B1");
        end
      endcase
      wait_until(p + 3 * lengths[l]);
      end_case();
    end
  endtask

  // second flit of a phase, read behind the next head at the change
  // B2 is enqueued after the next head read of P-2, so it is read behind B1 in the phase_start cycle.
  task automatic case_second_offer();
    longint start;
    longint p;
    begin_case("second offer of B, B1 held, B2 staged in P-2");
    if (!case_chosen) return;
    start_phases(PHASE_LEN_MIN, '{idle(), idle(), idle(), make_entry(DEST_A, 1'b1, 0), make_entry(DEST_B, 1'b1, 0),
                                  make_entry(DEST_C, 1'b1, 0)});
    wait_phase(PHASE_K - 1, start);
    void'(stage_at(start + 1, DEST_B, "B1"));
    wait_phase(PHASE_K, start);
    p = start + PHASE_LEN_MIN;
    reference = p;
    void'(stage_at(p - 2, DEST_B, "B2"));
    expect_offer(p + 1, DEST_B, "B1");
    expect_offer(p + 2, DEST_B, "B2", "second");
    wait_until(p + 2 * PHASE_LEN_MIN);
    end_case();
  endtask

  // budget of the next phase
  task automatic case_budget_next();
    int budgets[5] = '{1, 2, 4, 16, 0};
    int counts[3] = '{2, 3, 5};
    longint start;
    foreach (budgets[b]) foreach (counts[n]) begin
      begin_case($sformatf("budget of B, B budget %0d, %0d flits of B queued", budgets[b], counts[n]));
      if (!case_chosen) continue;
      start_phases(PHASE_LEN_MIN, '{idle(), idle(), idle(), make_entry(DEST_A, 1'b1, 0),
                                    make_entry(DEST_B, 1'b1, budgets[b]), make_entry(DEST_C, 1'b1, 0),
                                    make_entry(DEST_D, 1'b1, 0)});
      wait_phase(PHASE_K - 1, start);
      for (int i = 0; i < counts[n]; i++) void'(stage_at(start + 1 + i, DEST_B, $sformatf("B%0d", i + 1), 1'b0));
      wait_phase(PHASE_K, start);
      void'(stage_at(start + 1, DEST_C, "C1", 1'b0));
      void'(stage_at(start + 2, DEST_C, "C2", 1'b0));
      wait_phase(PHASE_K + 1, start);
      reference = start;
      expect_offer(start + 1, DEST_B, "B1");
      expect_offer(start + PHASE_LEN_MIN + 1, DEST_C, "C1");
      wait_until(start + 3 * PHASE_LEN_MIN);
      end_case();
    end
  endtask

  // disabled next phase
  task automatic case_disabled_next();
    int budgets[3] = '{1, 2, 4};
    entry_t entries[$];
    string name;
    longint start;
    for (int variant = 0; variant < 3; variant++) for (int b = 0; b < 5; b++) begin
      if (variant == 1 && b >= 3) continue;
      case (variant)
        0: begin
          name = $sformatf("disabled next phase, B disabled, then C budget %0d", BUDGETS[b]);
          entries = '{make_entry(DEST_A, 1'b1, 0), make_entry(DEST_B, 1'b0, 0), make_entry(DEST_C, 1'b1, BUDGETS[b])};
        end
        1: begin
          name = $sformatf("disabled next phase, A budget %0d carried into A disabled, then C", budgets[b]);
          entries = '{make_entry(DEST_A, 1'b1, budgets[b]), make_entry(DEST_A, 1'b0, 0), make_entry(DEST_C, 1'b1, 0)};
        end
        default: begin
          name = $sformatf("disabled next phase, B disabled, then B budget %0d", BUDGETS[b]);
          entries = '{make_entry(DEST_A, 1'b1, 0), make_entry(DEST_B, 1'b0, 0), make_entry(DEST_B, 1'b1, BUDGETS[b])};
        end
      endcase
      begin_case(name);
      if (!case_chosen) continue;
      start_phases(PHASE_LEN_MIN, '{idle(), idle(), idle(), entries[0], entries[1], entries[2],
                                    make_entry(DEST_D, 1'b1, 0)});
      if (variant == 1) begin
        wait_phase(PHASE_K - 2, start);
        for (int i = 0; i < 6; i++) void'(stage_at(start + 1 + i, DEST_A, $sformatf("A%0d", i + 1), 1'b0));
      end else begin
        wait_phase(PHASE_K - 1, start);
        for (int i = 0; i < 3; i++) void'(stage_at(start + 1 + i, DEST_B, $sformatf("B%0d", i + 1), 1'b0));
      end
      wait_phase(PHASE_K, start);
      if (variant != 2) begin
        void'(stage_at(start + 1, DEST_C, "C1", 1'b0));
        void'(stage_at(start + 2, DEST_C, "C2", 1'b0));
      end
      wait_phase(PHASE_K + 1, start);
      reference = start;
      expect_offer(start + PHASE_LEN_MIN + 1, (variant == 2) ? DEST_B : DEST_C, (variant == 2) ? "B1" : "C1");
      wait_until(start + 3 * PHASE_LEN_MIN);
      end_case();
    end
  endtask

  // carry-over with a smaller budget
  task automatic case_carry_budget();
    int first[9] = '{4, 2, 1, 4, 16, 0, 4, 2, 1};
    int second[9] = '{1, 1, 1, 2, 1, 1, 0, 2, 2};
    longint start;
    foreach (first[i]) begin
      begin_case($sformatf("carry-over budget, A budget %0d then %0d", first[i], second[i]));
      if (!case_chosen) continue;
      start_phases(PHASE_LEN_MIN, '{idle(), idle(), idle(), make_entry(DEST_A, 1'b1, first[i]),
                                    make_entry(DEST_A, 1'b1, second[i]), make_entry(DEST_C, 1'b1, 0),
                                    make_entry(DEST_D, 1'b1, 0)});
      wait_phase(PHASE_K - 2, start);
      for (int n = 0; n < 8; n++) void'(stage_at(start + 1 + n, DEST_A, $sformatf("A%0d", n + 1), 1'b0));
      wait_phase(PHASE_K, start);
      void'(stage_at(start + 1, DEST_C, "C1", 1'b0));
      void'(stage_at(start + 2, DEST_C, "C2", 1'b0));
      wait_phase(PHASE_K + 1, start);
      reference = start;
      expect_offer(start + PHASE_LEN_MIN + 1, DEST_C, "C1");
      wait_until(start + 3 * PHASE_LEN_MIN);
      end_case();
    end
  endtask

  // enqueues at a carry-over
  task automatic case_carry_enqueue();
    int budgets[4] = '{0, 1, 2, 4};
    int held[2] = '{0, 3};
    longint start;
    longint p;
    foreach (budgets[b]) foreach (held[h]) for (int offset = -6; offset <= 2; offset++) begin
      begin_case($sformatf("enqueue at a carry-over, %0d flits of A held, A budget 1 then %0d, A8 and A9 staged from %s",
                           held[h], budgets[b], relative(offset, 0)));
      if (!case_chosen) continue;
      start_phases(PHASE_LEN_MIN, '{idle(), idle(), idle(), make_entry(DEST_A, 1'b1, 1),
                                    make_entry(DEST_A, 1'b1, budgets[b]), make_entry(DEST_C, 1'b1, 0)});
      wait_phase(PHASE_K - 1, start);
      for (int i = 0; i < held[h]; i++) void'(stage_at(start + 1 + i, DEST_A, $sformatf("A%0d", i + 1), 1'b0));
      wait_phase(PHASE_K, start);
      p = start + PHASE_LEN_MIN;
      reference = p;
      void'(stage_at(p + offset, DEST_A, "A8"));
      void'(stage_at(p + offset + 1, DEST_A, "A9"));
      wait_until(p + 3 * PHASE_LEN_MIN);
      end_case();
    end
  endtask

  // entry writes near the change
  task automatic case_rewrite();
    entry_t next_values[5];
    entry_t later_values[3];
    int lengths[2] = '{8, 12};
    int depths[2] = '{2, 5};
    longint start;
    longint p;
    next_values = '{make_entry(DEST_C, 1'b1, 0), make_entry(DEST_B, 1'b0, 0), make_entry(DEST_B, 1'b1, 1),
                    make_entry(DEST_A, 1'b1, 0), make_entry(DEST_D, 1'b1, 0)};
    later_values = '{make_entry(DEST_B, 1'b1, 0), make_entry(DEST_D, 1'b1, 0), make_entry(DEST_C, 1'b0, 0)};
    for (int target = 1; target <= 2; target++) foreach (depths[d]) foreach (lengths[l]) foreach (next_values[v]) begin
      if (target == 2 && (l > 0 || v >= 3)) continue;
      for (int offset = (target == 1) ? 2 - lengths[l] : -4; offset <= 2; offset++) begin
        entry_t value;
        value = (target == 1) ? next_values[v] : later_values[v];
        begin_case($sformatf("entry write, phases of %0d, %0d flits of B, entry k+%0d written with %s in %s",
                             lengths[l], depths[d], target, entry_name(value), relative(offset, 0)));
        if (!case_chosen) continue;
        start_phases(lengths[l], '{idle(), idle(), idle(), make_entry(DEST_A, 1'b1, 0), make_entry(DEST_B, 1'b1, 0),
                                   make_entry(DEST_C, 1'b1, 0)});
        wait_phase(PHASE_K - 1, start);
        for (int i = 0; i < depths[d]; i++) void'(stage_at(start + 1 + i, DEST_B, $sformatf("B%0d", i + 1), 1'b0));
        void'(stage_at(start + 1 + depths[d], DEST_D, "D1", 1'b0));
        wait_phase(PHASE_K, start);
        p = start + lengths[l];
        reference = p;
        void'(stage_at(start + 1, DEST_C, "C1", 1'b0));
        void'(plan_cfg(p + offset, 1'b1, PHASE_K + target, value, 1'b1));
        wait_until(p + 3 * lengths[l]);
        end_case();
      end
    end
  endtask

  // RUN cleared near the change
  // RUN stays clear for at least 2 cycles. A one-cycle clear that lands on phase_start cannot come from the
  // register bridge, and both designs then open the phase a cycle early.
  task automatic case_run_toggle();
    int gaps[4] = '{2, 3, 12, 40};
    longint start;
    longint p;
    for (int change = 0; change < 2; change++) for (int offset = -4; offset <= 2; offset++) foreach (gaps[g]) begin
      begin_case($sformatf("RUN toggle, RUN clear for %0d cycles from %s at the change to %s", gaps[g],
                           relative(offset, 0), (change == 0) ? "phase 4" : "phase 0"));
      if (!case_chosen) continue;
      if (change == 0) begin
        start_phases(PHASE_LEN_MIN, '{idle(), idle(), idle(), make_entry(DEST_A, 1'b1, 0), make_entry(DEST_B, 1'b1, 0),
                                      make_entry(DEST_C, 1'b1, 0)});
        wait_phase(PHASE_K - 1, start);
        void'(stage_at(start + 1, DEST_B, "B1", 1'b0));
        void'(stage_at(start + 2, DEST_B, "B2", 1'b0));
        wait_phase(PHASE_K, start);
        void'(stage_at(start + 1, DEST_A, "A1", 1'b0));
      end else begin
        write_entry(ENTRIES - 1, make_entry(DEST_C, 1'b1, 0));
        start_phases(PHASE_LEN_MIN, '{make_entry(DEST_A, 1'b1, 0), make_entry(DEST_B, 1'b1, 0), idle()});
        wait_phase(ENTRIES - 2, start);
        void'(stage_at(start + 1, DEST_A, "A1", 1'b0));
        void'(stage_at(start + 2, DEST_A, "A2", 1'b0));
        wait_phase(ENTRIES - 1, start);
        void'(stage_at(start + 1, DEST_C, "C1", 1'b0));
      end
      p = start + PHASE_LEN_MIN;
      reference = p;
      before_cycle(p + offset);
      run_request = 1'b0;
      wait_cycles(gaps[g]);
      run_request = 1'b1;
      wait_cycles(4 * PHASE_LEN_MIN);
      end_case();
    end
  endtask

  // core reset near the change
  task automatic case_reset();
    int lengths[2] = '{4, 9};
    longint start;
    longint p;
    for (int offset = -4; offset <= 2; offset++) foreach (lengths[l]) begin
      begin_case($sformatf("core reset, %0d cycles from %s", lengths[l], relative(offset, 0)));
      if (!case_chosen) continue;
      start_phases(PHASE_LEN_MIN, '{idle(), idle(), idle(), make_entry(DEST_A, 1'b1, 0), make_entry(DEST_B, 1'b1, 0),
                                    make_entry(DEST_C, 1'b1, 0)});
      wait_phase(PHASE_K - 1, start);
      void'(stage_at(start + 1, DEST_B, "B1", 1'b0));
      void'(stage_at(start + 2, DEST_B, "B2", 1'b0));
      wait_phase(PHASE_K, start);
      void'(stage_at(start + 1, DEST_A, "A1", 1'b0));
      p = start + PHASE_LEN_MIN;
      reference = p;
      before_cycle(p + offset);
      reset_core(lengths[l]);
      void'(stage_at(cycle + 3, DEST_B, "B3", 1'b0));
      void'(stage_at(cycle + 4, DEST_A, "A2", 1'b0));
      void'(stage_at(cycle + 5, DEST_C, "C1", 1'b0));
      void'(stage_at(cycle + 6, DEST_B, "B4", 1'b0));
      start_phases(PHASE_LEN_MIN, '{idle(), make_entry(DEST_A, 1'b1, 0), make_entry(DEST_B, 1'b1, 0),
                                    make_entry(DEST_C, 1'b1, 0)});
      wait_cycles(6 * PHASE_LEN_MIN);
      end_case();
    end
  endtask

  // phase count changed near the change
  task automatic case_phase_count();
    longint start;
    longint p;
    for (int grow = 0; grow < 2; grow++) for (int offset = -4; offset <= 1; offset++) begin
      begin_case($sformatf("phase count change, %s in %s", grow ? "5 to 64" : "64 to 5", relative(offset, 0)));
      if (!case_chosen) continue;
      start_phases(PHASE_LEN_MIN, '{idle(), idle(), idle(), make_entry(DEST_A, 1'b1, 0), make_entry(DEST_B, 1'b1, 0),
                                    make_entry(DEST_C, 1'b1, 0), make_entry(DEST_D, 1'b1, 0)});
      if (grow) phase_count = PHASE_K + 2;
      wait_phase(PHASE_K - 1, start);
      void'(stage_at(start + 1, DEST_B, "B1", 1'b0));
      void'(stage_at(start + 2, DEST_B, "B2", 1'b0));
      wait_phase(PHASE_K, start);
      void'(stage_at(start + 1, DEST_C, "C1", 1'b0));
      void'(stage_at(start + 2, DEST_C, "C2", 1'b0));
      void'(stage_at(start + 3, DEST_A, "A1", 1'b0));
      void'(stage_at(start + 4, DEST_E, "E1", 1'b0));
      wait_phase(PHASE_K + 1, start);
      p = start + PHASE_LEN_MIN;
      reference = p;
      before_cycle(p + offset);
      phase_count = grow ? ENTRIES : PHASE_K + 2;
      wait_cycles(4 * PHASE_LEN_MIN);
      end_case();
    end
  endtask

  function automatic entry_t random_entry(logic [7:0] pool[$]);
    int budgets[7] = '{0, 0, 1, 2, 3, 4, 16};
    logic [7:0] dest;
    dest = ($urandom_range(99) < 85) ? stage_dests[$urandom_range(stage_dests.size() - 1)]
                                     : pool[$urandom_range(pool.size() - 1)];
    return make_entry(dest, $urandom_range(99) < 85, budgets[$urandom_range(6)]);
  endfunction

  // constrained-random run
  task automatic test_random();
    logic [7:0] pool[$] = '{DEST_A, DEST_B, DEST_C, DEST_D, DEST_E};
    int stage_levels[4] = '{25, 50, 80, 100};
    int take_levels[4] = '{50, 75, 90, 100};
    longint finish;
    longint segment;
    int choice;
    pool.shuffle();
    begin_case("random");
    if (!case_chosen) return;
    phase_length = $urandom_range(PHASE_LEN_MIN, 12);
    phase_count = $urandom_range(2, 5);
    for (int i = 0; i < 3; i++) stage_dests.push_back(pool[i]);
    for (int i = 0; i < RANDOM_ENTRIES; i++) write_entry(i, random_entry(pool));
    $display("random: destinations %s %s %s, phases of %0d, %0d phases", dest_name(stage_dests[0]),
             dest_name(stage_dests[1]), dest_name(stage_dests[2]), phase_length, phase_count);
    run_request = 1'b1;
    finish = cycle + random_cycles;
    while (cycle < finish) begin
      stage_percent = stage_levels[$urandom_range(3)];
      take_percent = take_levels[$urandom_range(3)];
      segment = cycle + $urandom_range(100, 400);
      while (cycle < segment) begin
        wait_cycles($urandom_range(3, 30));
        choice = $urandom_range(999);
        if (choice < 450) begin
          if (cfg_plan.size() < 2) void'(plan_cfg(0, 1'b1, $urandom_range(RANDOM_ENTRIES - 1), random_entry(pool)));
        end else if (choice < 550) begin
          take_hold_until = cycle + $urandom_range(1, 20);
        end else if (choice < 620) begin
          run_request = 1'b0;
          wait_cycles($urandom_range(2, 25));
          run_request = 1'b1;
        end else if (choice < 660) begin
          phase_length = $urandom_range(PHASE_LEN_MIN, 12);
        end else if (choice < 700) begin
          phase_count = $urandom_range(1, RANDOM_ENTRIES);
        end else if (choice < 704) begin
          reset_core($urandom_range(4, 9));
          for (int i = 0; i < RANDOM_ENTRIES; i++) write_entry(i, random_entry(pool));
          run_request = 1'b1;
        end
      end
    end
    end_case();
    $display("FIGURE random_flits_sent %0d", sent_total);
  endtask

  // queue rule at this count
  function automatic int index_bits();
    int bits;
    bits = 0;
    while ((1 << bits) < DESTINATIONS) bits++;
    return bits;
  endfunction

  function automatic int column_bits();
    return (index_bits() + 1) / 2;
  endfunction

  function automatic bit has_queue(logic [7:0] dest);
    int columns;
    int rows;
    columns = 1 << column_bits();
    rows = 1 << (index_bits() - column_bits());
    return int'(dest[3:0]) < columns && int'(dest[7:4]) < rows &&
           int'(dest[7:4]) * columns + int'(dest[3:0]) < DESTINATIONS;
  endfunction

  // the destination named by the low coordinate bits alone
  function automatic logic [7:0] low_bits_dest(logic [7:0] dest);
    logic [3:0] x;
    logic [3:0] y;
    x = dest[3:0] & 4'((1 << column_bits()) - 1);
    y = dest[7:4] & 4'((1 << (index_bits() - column_bits())) - 1);
    return {y, x};
  endfunction

  // every coordinate pair in an entry, four rounds of 64 phases
  // Each round queues flits for the destinations its entries name and for the queues that the low bits of the
  // others name. A pair is often followed by one with the same low bits, so that a phase without a queue meets
  // the phase of the queue it would alias, in both orders. Host flits keep arriving during the pass, but only
  // for queues whose last phase of the pass is over, so that each phase can be held to an exact count.
  task automatic test_entry_range();
    int budgets[4] = '{0, 1, 2, 3};
    int length = 16;
    logic [7:0] pairs[$];
    logic [7:0] order[$];
    bit placed[256];
    logic [7:0] dest;
    entry_t values[ENTRIES];
    int wanted[256];
    int last_phase[256];
    logic [7:0] finished[$];
    int depth;
    int queued[ENTRIES];
    longint marks[ENTRIES + 1];
    longint start;
    longint limit;
    int sends;
    int expected;
    int served;
    int unserved;
    int exposed;
    int arrivals;
    begin_case($sformatf("entry range, %0d queues", DESTINATIONS));
    if (!case_chosen) return;

    // order of the pairs
    for (int p = 0; p < 256; p++) pairs.push_back(8'(p));
    pairs.shuffle();
    while (pairs.size() > 0) begin
      dest = pairs.pop_front();
      if (placed[dest]) continue;
      order.push_back(dest);
      placed[dest] = 1'b1;
      if ($urandom_range(1) == 0) continue;
      foreach (pairs[j])
        if (!placed[pairs[j]] && low_bits_dest(pairs[j]) == low_bits_dest(dest)) begin
          order.push_back(pairs[j]);
          placed[pairs[j]] = 1'b1;
          break;
        end
    end

    for (int round = 0; round < 4; round++) begin
      run_request = 1'b0;
      wait_cycles(4);

      // entries and the flits they could reach
      foreach (wanted[d]) wanted[d] = 0;
      foreach (values[i]) begin
        values[i] = make_entry(order[ENTRIES * round + i], 1'b1, budgets[$urandom_range(3)]);
        write_entry(i, values[i]);
        dest = values[i].dest;
        depth = (values[i].budget == 0) ? 2 : (values[i].budget < 3) ? int'(values[i].budget) + 1 : 3;
        if (!has_queue(dest)) begin
          dest = low_bits_dest(dest);
          depth = 2;
        end
        if (has_queue(dest) && wanted[dest] < depth) wanted[dest] = depth;
      end
      foreach (wanted[d])
        for (int n = queue[d].size(); n < wanted[d]; n++) void'(stage_at(cycle + 1, 8'(d), "", 1'b0));
      limit = cycle + 2000;
      while (stage_plan.size() > 0 && cycle < limit) @(stepped);
      if (stage_plan.size() > 0) fail($sformatf("testbench: %0d flits never staged", stage_plan.size()));
      wait_cycles(16);
      foreach (last_phase[d]) last_phase[d] = -1;
      foreach (values[k]) last_phase[low_bits_dest(values[k].dest)] = k;

      // one pass through the table
      phase_length = length;
      phase_count = ENTRIES;
      run_request = 1'b1;
      for (int k = 0; k <= ENTRIES; k++) begin
        wait_phase(k % ENTRIES, start);
        marks[k] = sent_total;
        if (k == ENTRIES) continue;
        queued[k] = queue[values[k].dest].size();
        if (has_queue(values[k].dest)) served++;
        else unserved++;
        if (!has_queue(values[k].dest) && queue[low_bits_dest(values[k].dest)].size() > 0) exposed++;

        // arrivals for queues already served
        finished.delete();
        foreach (last_phase[d])
          if (has_queue(8'(d)) && last_phase[d] >= 0 && last_phase[d] < k) finished.push_back(8'(d));
        for (int n = 0; n < 2; n++)
          if (finished.size() > 0 && outstanding() + stage_plan.size() < 200) begin
            void'(stage_at(cycle + $urandom_range(1, length), finished[$urandom_range(finished.size() - 1)], "", 1'b0));
            arrivals++;
          end
      end
      run_request = 1'b0;

      // flits sent in each phase
      foreach (values[k]) begin
        sends = int'(marks[k + 1] - marks[k]);
        if (!has_queue(values[k].dest)) expected = 0;
        else if (values[k].budget == 0 || queued[k] < int'(values[k].budget)) expected = queued[k];
        else expected = int'(values[k].budget);
        if (sends != expected)
          fail($sformatf("round %0d, phase %0d of entry %s%s sent %0d flits with %0d queued, %0d expected", round, k,
                         entry_name(values[k]), has_queue(values[k].dest) ? "" : " without a queue", sends, queued[k],
                         expected));
      end
      drain();
    end
    end_case();
    $display("FIGURE entry_range phases with a queue %0d, without %0d, of which %0d met flits under their low bits",
             served, unserved, exposed);
    $display("FIGURE entry_range flits arriving during a pass %0d", arrivals);
  endtask

  // a late phase start costs that phase alone
  // The rewrite of entry k+1 near the end of phase k repeats its lookup, which may then miss the start of k+1.
  // Phases k+2 and k+3 must still offer their first flit in the first admission cycle.
  task automatic case_late_start();
    int lengths[3] = '{8, 9, 12};
    longint start;
    longint p;
    foreach (lengths[l]) for (int offset = -7; offset <= 1; offset++) begin
      begin_case($sformatf("late start, phases of %0d, entry k+1 rewritten in %s", lengths[l], relative(offset, 0)));
      if (!case_chosen) continue;
      start_phases(lengths[l], '{idle(), idle(), idle(), make_entry(DEST_A, 1'b1, 2), make_entry(DEST_B, 1'b1, 2),
                                 make_entry(DEST_A, 1'b1, 2), make_entry(DEST_B, 1'b1, 2), make_entry(DEST_C, 1'b1, 0)});
      wait_phase(PHASE_K - 2, start);
      for (int i = 0; i < 4; i++) begin
        void'(stage_at(start + 1 + 2 * i, DEST_A, $sformatf("A%0d", i + 1), 1'b0));
        void'(stage_at(start + 2 + 2 * i, DEST_B, $sformatf("B%0d", i + 1), 1'b0));
      end
      wait_phase(PHASE_K, start);
      p = start + lengths[l];
      reference = p;
      void'(plan_cfg(p + offset, 1'b1, PHASE_K + 1, make_entry(DEST_B, 1'b1, 2), 1'b1));
      expect_offer(p + lengths[l] + 1, DEST_A, "first A of phase k+2");
      expect_offer(p + 2 * lengths[l] + 1, DEST_B, "first B of phase k+3");
      wait_until(p + 4 * lengths[l]);
      end_case();
    end
  endtask

  // short rounds from their first wrap on
  // Phase 0 follows the last phase from the first round on, and after a PHASE_COUNT change early in a phase,
  // so every phase offers its first flit in the first admission cycle. A round of one phase carries A over,
  // and is not lowered, since a count change that moves the next phase repeats its lookup.
  task automatic case_short_round();
    int lengths[2] = '{8, 10};
    longint start;
    foreach (lengths[l]) for (int count = 1; count <= 6; count++) for (int change = 0; change < 2; change++) begin
      int rounds;
      if (count == 1 && change) continue;
      begin_case($sformatf("short round, phases of %0d, %0d phases%s", lengths[l], count,
                           change ? ", then 3 from the third round" : ""));
      if (!case_chosen) continue;
      write_entries('{make_entry(DEST_A, 1'b1, 2), make_entry(DEST_B, 1'b1, 2), make_entry(DEST_A, 1'b1, 2),
                      make_entry(DEST_B, 1'b1, 2), make_entry(DEST_A, 1'b1, 2), make_entry(DEST_B, 1'b1, 2)});
      for (int i = 0; i < 32; i++) begin
        void'(stage_at(cycle + 2 + 2 * i, DEST_A, $sformatf("A%0d", i + 1), 1'b0));
        void'(stage_at(cycle + 3 + 2 * i, DEST_B, $sformatf("B%0d", i + 1), 1'b0));
      end
      wait_cycles(160);
      phase_length = lengths[l];
      phase_count = count;
      run_request = 1'b1;
      rounds = 0;
      for (int phase = 0; phase < 4 * count; phase++) begin
        int index;
        do @(stepped); while (!phase_start);
        start = cycle;
        index = int'(phase_index);
        if (index == 0) rounds++;
        if (phase > 0)
          expect_offer(start + 1, (index % 2 == 0) ? DEST_A : DEST_B, $sformatf("phase %0d of round %0d", index, rounds));
        if (change && rounds == 3 && index == 0) begin
          wait_cycles(2);
          phase_count = 3;
        end
      end
      wait_cycles(2 * lengths[l]);
      end_case();
    end
  endtask

  task automatic run_directed();
    test_table();
    case_return_read();
    case_next_enqueue();
    case_second_offer();
    case_budget_next();
    case_disabled_next();
    case_carry_budget();
    case_carry_enqueue();
    case_rewrite();
    case_run_toggle();
    case_reset();
    case_phase_count();
    case_late_start();
    case_short_round();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "all";
    if (!$value$plusargs("random_cycles=%d", random_cycles)) random_cycles = 40000;
    if (!$value$plusargs("case=%s", case_filter)) case_filter = "";
    keep_going = $test$plusargs("keep_going");
    slot_checks = $test$plusargs("slots");
    verbose = $test$plusargs("verbose");

    rst_n = 1'b0;
    run = 1'b0;
    stage_valid = 1'b0;
    stage_flit = '0;
    phase_start = 1'b0;
    phase_index = '0;
    phase_last = 1'b0;
    phase_closing = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_index = '0;
    cfg_wdata = '0;
    local_take = 1'b0;
    reset_request = 1'b1;
    run_request = 1'b0;
    phase_length = PHASE_LEN_MIN;
    phase_count = 1;
    take_percent = 100;
    stage_percent = 0;
    next_id = 1;
    reference = -1;
    case_name = "power-on";
    closed_reason = "before the first phase";

    wait_cycles(8);
    $display("test %s, slot checks %s", test, slot_checks ? "on" : "off");
    case (test)
      "all": begin
        run_directed();
        test_random();
        test_entry_range();
      end
      "directed": run_directed();
      "table": test_table();
      "return_read": case_return_read();
      "next_enqueue": case_next_enqueue();
      "second_offer": case_second_offer();
      "budget_next": case_budget_next();
      "late_start": case_late_start();
      "short_round": case_short_round();
      "disabled_next": case_disabled_next();
      "carry_budget": case_carry_budget();
      "carry_enqueue": case_carry_enqueue();
      "rewrite": case_rewrite();
      "run_toggle": case_run_toggle();
      "reset": case_reset();
      "phase_count": case_phase_count();
      "random": test_random();
      "entry_range": test_entry_range();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("FIGURE cases %0d failed %0d", cases, cases_failed);
    $display("FIGURE first_offer_delay 0:%0d 1:%0d 2:%0d later:%0d", offer_delay[0], offer_delay[1], offer_delay[2],
             offer_delay[3]);
    $display("FIGURE cycles %0d", cycle);
    if (failed) begin
      $display("BENCH FAIL %s", first_failure);
      $error("local_path unit bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
