// Runs

// Plan helpers for directed bursts
function void set_plan(input int key, input int flow, input int lens[$]);
  plan[key].first = 100 + 90 * (key % 32);
  plan[key].count = 60;
  plan[key].flow = flow;
  plan[key].ncw = lens.size();
  plan[key].state = PLAN_UNUSED;
  plan_len[key] = lens;
  plan[key].bytes = 0;
  foreach (lens[i])
    plan[key].bytes = plan[key].bytes + lens[i];
endfunction

function int push_list_map(input int ch, input int lst);
  logic [63:0] e[32];
  for (int g = 0; g < 32; g++)
    e[g] = plan_entry(grant_key(ch, lst, g));
  push_map(ch, lst, e, 33);
  return push_read(16'h0004 + (ch * 2 + lst) / 32, 1);
endfunction

task load_planned(input int ch, input int lst);
  int tag;
  tag = push_list_map(ch, lst);
  wait_resp(tag);
endtask

function void push_burst(input int key);
  for (int k = 0; k < plan[key].ncw; k++)
    void'(eng_push_planned(key, k));
  plan[key].state = PLAN_DONE;
endfunction

function void flows_range(input int first, input int count);
  eng_flows = {};
  for (int f = first; f < first + count; f++)
    eng_flows.push_back(f);
endfunction

task start_run();
  note("both resets held for the minimum 16 clk_sched cycles");
  status_clearing = 1;
  #(SCHED_PHASE + SCHED_PERIOD / 2.0 + 0.137 + 16 * SCHED_PERIOD);
  release_resets(1, 1);
  wait_clear();
endtask

task wait_clear();
  int n;
  n = 0;
  while (clear_wait) begin
    @(posedge vif.clk_core);
    n = n + 1;
    if (n > 2000) begin
      fail("cw_tready never rose after the core reset");
      return;
    end
  end
endtask

task finish_run();
  if (!failed) begin
    note($sformatf("done: %0d codewords accepted, %0d misfits, %0d bursts and %0d words checked, %0d responses, %0d aborts, %0d malformed packets",
                   accepted_cws, misfits_seen, bursts_done, words_checked, responses_checked, aborts_seen, malformed_seen));
    $display("BENCH PASS");
  end
  $finish;
endtask

// Ingress idle and every complete word out, without the long settle of a drain
task settle(input string why);
  int n;
  n = 0;
  while (cw_q.size() > 0 || in_cur >= 0 || words_pending() > 0) begin
    @(posedge vif.clk_core);
    n = n + 1;
    if (n > 20000) begin
      fail($sformatf("%s: words pending:%s", why, pending_report()));
      return;
    end
  end
  wait_core(12);
endtask

// Stall accounting over a window. Credits of events just before the window stay, since their stall
// can fall inside it.
task measure_begin();
  measuring = 1;
  stall_cycles = 0;
  stall_excess = 0;
  measure_beats = 0;
  measure_ends_base = burst_ends;
  measure_cmds_base = cmd_credits_made;
endtask

function int measure_excess();
  measuring = 0;
  return stall_excess;
endfunction

task expect_no_excess(input string what);
  int excess;
  int ends;
  int commands;
  excess = measure_excess();
  ends = burst_ends - measure_ends_base;
  commands = cmd_credits_made - measure_cmds_base;
  note($sformatf("%s: %0d beats, %0d stall cycles, %0d burst ends, %0d core commands, %0d excess", what, measure_beats,
                 stall_cycles, ends, commands, excess));
  if (excess > 0)
    fail($sformatf("%s: cw_tready low for %0d cycles with cw_tvalid high, allowed %0d (%0d core commands, %0d burst ends), %0d stall cycles beyond one per burst end and one per core command",
                   what, stall_cycles, ends + commands, commands, ends, excess));
endtask

// Stall count of a window that starts with the ingress idle, held to the stated cost itself and to the credits
task expect_stall_cost(input string what);
  int ends;
  int commands;
  ends = burst_ends - measure_ends_base;
  commands = cmd_credits_made - measure_cmds_base;
  if (stall_cycles > ends + commands)
    fail($sformatf("%s: cw_tready low for %0d cycles with cw_tvalid high, allowed %0d (%0d core commands, %0d burst ends)",
                   what, stall_cycles, ends + commands, commands, ends));
  expect_no_excess(what);
endtask

// Idle ingress, with the command credits of earlier requests lapsed
task quiet_window(input string what);
  drain(what);
  wait_core(70);
endtask

function void eng_setup(input int max_open, input int ncw_min, input int ncw_max, input int len_mode);
  eng_max_open = max_open;
  eng_ncw_min = ncw_min;
  eng_ncw_max = ncw_max;
  eng_len_mode = len_mode;
endfunction

function void eng_abandon_list(input int L);
  int i;
  i = 0;
  while (i < eng_active.size()) begin
    if (eng_active[i] / 32 == L)
      eng_retire(i);
    else
      i = i + 1;
  end
  eng_list_state[L] = LIST_CLOSING;
endfunction

// Finish every burst the engine has open
function void eng_finish_active();
  int key;
  while (eng_active.size() > 0) begin
    key = eng_active[0];
    while (eng_next[key] < plan[key].ncw) begin
      void'(eng_push_planned(key, eng_next[key]));
      eng_next[key] = eng_next[key] + 1;
    end
    eng_retire(0);
  end
endfunction

task wait_accepted(input int id, input int limit, input string what);
  int n;
  n = 0;
  while (!cw_accept_cycle.exists(id)) begin
    @(posedge vif.clk_core);
    n = n + 1;
    if (n > limit) begin
      fail($sformatf("%s: codeword not accepted within %0d cycles", what, limit));
      return;
    end
  end
endtask

task wait_core_until(input longint cycle);
  while (cyc_core < cycle)
    @(posedge vif.clk_core);
endtask

// Every grant of a list with the same minislots and flow, and one codeword of 300 to 900 bytes
function void plan_wide(input int ch, input int lst, input int first, input int count, input int flow);
  int key;
  plan_list(ch, lst);
  for (int g = 0; g < 32; g++) begin
    key = grant_key(ch, lst, g);
    plan[key].first = first;
    plan[key].count = count;
    plan[key].flow = flow;
    plan[key].state = PLAN_UNUSED;
    plan_lens(key, '{$urandom_range(900, 300)});
  end
endfunction

function void plan_lens(input int key, input int lens[$]);
  plan[key].ncw = lens.size();
  plan_len[key] = lens;
  plan[key].bytes = 0;
  foreach (lens[i])
    plan[key].bytes = plan[key].bytes + lens[i];
endfunction

function void list_entries(input int ch, input int lst, output logic [63:0] e[32]);
  for (int g = 0; g < 32; g++)
    e[g] = plan_entry(grant_key(ch, lst, g));
endfunction

// Egress backpressure behind a long codeword. burst_tready falls in the cycle in which the first beat of the
// codeword queued behind it is accepted, and stays low for hold cycles, so that codeword's beats wait in the
// ingress buffer. An earlier fall could let a design close the ingress before that beat.
task hold_behind(input int long_id, input int id, input int hold, input string what);
  int beats;
  beats = (cw_db[long_id].nbytes + 31) / 32;
  bp_trigger_cw = long_id;
  bp_offset = beats;
  bp_len = hold;
  wait_accepted(id, 400, what);
  if (!failed && cw_accept_cycle[id] != cw_accept_cycle[long_id] + beats)
    fail($sformatf("bench error: %s: codeword accepted %0d cycles after the long codeword's first beat, not %0d",
                   what, cw_accept_cycle[id] - cw_accept_cycle[long_id], beats));
  note($sformatf("%s: first beat accepted in cycle %0d, burst_tready low from cycle %0d to %0d", what,
                 cw_accept_cycle[id], bp_lo, bp_hi));
endtask

// Wait for the last word of a burst of the model
task wait_burst_out(input int b, input int limit, input string what);
  int n;
  n = 0;
  while (bursts.exists(b) && !failed) begin
    @(posedge vif.clk_core);
    n = n + 1;
    if (n > limit) begin
      fail($sformatf("%s: burst of channel %0d list %0d grant %0d has %0d of %0d words out %0d cycles later",
                     what, bursts[b].ch, bursts[b].lst, bursts[b].grant, bursts[b].words_out, stamps[b].size(), limit));
      return;
    end
  end
endtask

// Workload
task test_workload();
  int lists[$];
  int tag;
  int excess;
  start_run();
  lists = '{2 * 2 + 0, 9 * 2 + 1, 17 * 2 + 0, 26 * 2 + 1, 35 * 2 + 0, 44 * 2 + 1};
  flows_range(96, 28);
  eng_setup(CACHE_ENTRIES, 1, 5, 0);
  eng_new_pct = 35;
  eng_bad_status_pct = 2;
  note("load six lists in six grant macros");
  load_lists_now(lists);
  note($sformatf("sustained traffic with at most %0d bursts open", CACHE_ENTRIES));
  measure_begin();
  run_traffic(3000, "workload");
  tag = push_read(16'h0000, 7);
  run_traffic(3000, "workload");
  eng_on = 0;
  drain("workload");
  excess = measure_excess();
  $display("FIGURE excess_stall_cycles %0d", excess);
  note($sformatf("%0d beats in %0d cycles, %0d stall cycles, %0d burst ends, %0d core commands", measure_beats, cyc_core,
                 stall_cycles, burst_ends - measure_ends_base, cmd_credits_made - measure_cmds_base));
  if (excess > 0)
    fail($sformatf("%0d ingress stall cycles beyond one per burst end and one per core command", excess));
  check_registers("workload read-back");
endtask

// Latency
task test_latency();
  int lists[$];
  int sizes[$];
  int key;
  int n;
  int L;
  int lens[$];
  start_run();
  lists = '{0 * 2 + 0, 13 * 2 + 1, 25 * 2 + 0, 38 * 2 + 1, 47 * 2 + 0};
  flows_range(500, 20);
  eng_setup(1, 1, 3, 0);
  sizes = '{40, 41, 47, 56, 63, 64, 65, 72, 100, 1800, 1799, 200, 500, 1000, 95, 96, 97, 128, 129, 300};
  note("uncontended bursts, codeword 0 of 40 to 1800 bytes");
  latency_armed = 1;
  for (int round = 0; round < 2; round++) begin
    foreach (lists[i]) begin
      L = lists[i];
      plan_list(L / 2, L % 2);
      for (int g = 0; g < 32; g++) begin
        key = grant_key(L / 2, L % 2, g);
        lens = {};
        n = (g < sizes.size()) ? sizes[g] : $urandom_range(1800, 40);
        lens.push_back(n);
        for (int k = 1; k < $urandom_range(3, 1); k++)
          lens.push_back($urandom_range(1800, 1));
        set_plan(key, eng_flows[$urandom_range(eng_flows.size() - 1, 0)], lens);
      end
      load_planned(L / 2, L % 2);
    end
    foreach (lists[i]) begin
      L = lists[i];
      for (int g = round; g < 32; g += 2) begin
        settle("latency");
        wait_core($urandom_range(12, 0));
        push_burst(grant_key(L / 2, L % 2, g));
      end
    end
  end
  drain("latency");
  $display("FIGURE first_word_latency_cycles %0d", latency_worst);
  note($sformatf("%0d bursts timed, worst first-word latency %0d cycles", latency_count, latency_worst));
  if (latency_count < 50)
    fail($sformatf("only %0d bursts were timed", latency_count));
  if (latency_worst > 10)
    fail($sformatf("first word left %0d cycles after codeword 0, limit 10", latency_worst));
  latency_armed = 0;
endtask

// Interleave beyond the cache (R5)
task test_interleave();
  int lists[$];
  int lens[$];
  int key;
  int order[$];
  int nb;
  int variant;
  int ch;
  start_run();
  lists = '{1 * 2 + 0, 5 * 2 + 1, 10 * 2 + 0, 15 * 2 + 1, 19 * 2 + 0, 30 * 2 + 1, 40 * 2 + 0, 46 * 2 + 1};
  flows_range(700, 40);
  eng_setup(8, 2, 10, 1);
  eng_new_pct = 25;
  load_lists_now(lists);
  note("random interleave of 8 bursts");
  run_traffic(2500, "interleave of 8");
  drain("interleave of 8");
  eng_finish_active();
  drain("interleave of 8");

  // R5: every codeword end evicts the entry that the next codeword needs
  eng_on = 0;
  for (int nbi = 0; nbi < 3; nbi++) begin
    nb = (nbi == 0) ? CACHE_ENTRIES + 1 : ((nbi == 1) ? CACHE_ENTRIES + 2 : 10);
    for (variant = 0; variant < 6; variant++) begin
      note($sformatf("R5 round robin of %0d bursts beyond the cache, pattern %0d", nb, variant));
      ch = 22 + variant % 2;
      plan_list(ch, 0);
      for (int b = 0; b < nb; b++) begin
        lens = {};
        for (int k = 0; k < 7; k++) begin
          case (variant / 2)
            0: lens.push_back(k == 0 ? $urandom_range(32, 8) : $urandom_range(32, 1));
            1: lens.push_back($urandom_range(64, 33));
            default: lens.push_back(k == 0 ? $urandom_range(96, 8) : $urandom_range(96, 1));
          endcase
        end
        set_plan(grant_key(ch, 0, b), 700 + b, lens);
      end
      load_planned(ch, 0);
      eng_gap_pct = (variant % 2) ? 30 : 0;
      for (int k = 0; k < 7; k++) begin
        order = {};
        for (int b = 0; b < nb; b++)
          order.push_back((k % 3 == 2) ? nb - 1 - b : b);
        foreach (order[i])
          void'(eng_push_planned(grant_key(ch, 0, order[i]), k));
      end
      drain("R5 round robin");
    end
  end
  eng_gap_pct = 0;

  // Counterexamples of the cache model, one more burst than the cache holds
  order = {};
  for (int b = 0; b <= CACHE_ENTRIES; b++)
    order.push_back(b);
  order.push_back(0);
  cache_case("cache case 1, A evicted while A1 is in G2", 24, order);
  order.insert(CACHE_ENTRIES + 1, 1);
  cache_case("cache case 2, A1's fill read waits for A's drain", 25, order);

  note("random interleave of up to 40 bursts");
  eng_on = 1;
  eng_max_open = 40;
  eng_new_pct = 60;
  run_traffic(3000, "interleave of 40");
  eng_on = 0;
  drain("interleave of 40");
  eng_finish_active();
  check_registers("interleave read-back");
endtask

// One-beat codewords back to back in the given order of bursts (0 is A), then the rest of every burst.
// Every codeword but a burst's last leaves a leftover, so an evicted way always holds bytes.
task cache_case(input string name, input int ch, input int order[$]);
  int lens[$];
  int ids[$];
  int sent[int];
  int burst_ids[$];
  int key;
  int n;
  int payload;
  int misfits_before;
  note(name);
  drain(name);

  // Plan three one-beat codewords a burst
  plan_list(ch, 0);
  for (int b = 0; b <= CACHE_ENTRIES; b++) begin
    lens = {};
    payload = 0;
    for (int k = 0; k < 3; k++) begin
      n = (k == 0) ? $urandom_range(32, 9) : $urandom_range(32, 1);
      while (k == 1 && (payload + n) % 32 == 0)
        n = $urandom_range(32, 1);
      lens.push_back(n);
      payload = payload + ((k == 0) ? n - 8 : n);
    end
    set_plan(grant_key(ch, 0, b), 730 + b, lens);
    sent[b] = 0;
  end
  load_planned(ch, 0);

  // Send the case back to back
  misfits_before = misfits_seen;
  foreach (order[i]) begin
    key = grant_key(ch, 0, order[i]);
    ids.push_back(eng_push_planned(key, sent[order[i]]));
    sent[order[i]] = sent[order[i]] + 1;
  end
  wait_accepted(ids[ids.size() - 1], 200, name);
  for (int i = 1; i < ids.size(); i++)
    if (cw_accept_cycle[ids[i]] != cw_accept_cycle[ids[i - 1]] + 1)
      fail($sformatf("%s: codeword %0d accepted %0d cycles after the one before, so the case was not reached", name,
                     i, cw_accept_cycle[ids[i]] - cw_accept_cycle[ids[i - 1]]));
  for (int b = 0; b <= CACHE_ENTRIES; b++)
    burst_ids.push_back(gtab[ch][0][b].last_burst);
  wait_core(20);

  // Finish every burst
  for (int b = 0; b <= CACHE_ENTRIES; b++)
    for (int k = sent[b]; k < 3; k++)
      void'(eng_push_planned(grant_key(ch, 0, b), k));
  drain(name);
  if (misfits_seen != misfits_before)
    fail($sformatf("%s: %0d codewords were misfits", name, misfits_seen - misfits_before));
  foreach (burst_ids[b])
    if (burst_ids[b] < 0 || bursts.exists(burst_ids[b]))
      fail($sformatf("%s: burst %c did not leave whole", name, 8'h41 + b));
endtask

// Misfits and slot exhaustion
task test_misfit();
  int lists[$];
  int xlists[$];
  int lens[$];
  int tag;
  int id;
  int key;
  int L;
  int victim;
  int lst;
  int clears[$];
  start_run();
  clears = '{16'h0107, 16'h0128, 16'h0003};
  lists = '{4 * 2 + 0, 11 * 2 + 1, 18 * 2 + 0, 29 * 2 + 1, 36 * 2 + 0, 45 * 2 + 0};
  flows_range(900, 30);
  eng_setup(CACHE_ENTRIES, 1, 5, 1);
  eng_misfit_pct = 15;
  eng_invalid_pct = 10;
  load_lists_now(lists);
  note("random misfits of every kind, with truncation of open bursts");
  run_traffic(3000, "misfits");
  eng_on = 0;
  drain("misfits");
  eng_misfit_pct = 0;
  eng_finish_active();
  check_registers("misfit counters");

  note("a misfit on every channel, then clears of single counters");
  eng_on = 0;
  drain("before counter clears");
  for (int c = 0; c < 48; c++) begin
    lst = list_loaded[c][1] ? 0 : 1;
    if (list_loaded[c][lst] || list_window[c][lst])
      continue;
    for (int i = 0; i <= c % 3; i++)
      void'(push_cw_data(make_tag(c, lst, 7, 1, 0, 10, 0), rand_bytes(10), 0, KIND_NORMAL));
  end
  void'(push_cw_data(make_tag(52, 0, 7, 1, 0, 10, 0), rand_bytes(10), 0, KIND_NORMAL));
  quiet_begin("single counter clears");
  foreach (clears[i]) begin
    push_write(clears[i], $urandom);
    read_now(16'h0100, 32, tag);
    read_now(16'h0120, 16, tag);
    read_now(16'h0003, 1, tag);
  end
  quiet_end();

  note("misfit counters clear on write");
  quiet_begin("counter clear");
  for (int c = 0; c < 48; c++)
    push_write(16'h0100 + c, $urandom);
  push_write(16'h0003, $urandom);
  read_now(16'h0100, 32, tag);
  read_now(16'h0120, 16, tag);
  read_now(16'h0003, 1, tag);
  quiet_end();

  // slot exhaustion on eight lists that the engine does not use
  eng_on = 0;
  drain("before exhaustion");
  if (open_count != 0)
    fail($sformatf("bench error: %0d bursts still open before slot exhaustion", open_count));
  xlists = '{6 * 2 + 1, 7 * 2 + 1, 8 * 2 + 1, 12 * 2 + 0, 20 * 2 + 1, 24 * 2 + 0, 31 * 2 + 0, 42 * 2 + 1, 43 * 2 + 0};
  foreach (xlists[i]) begin
    L = xlists[i];
    plan_list(L / 2, L % 2);
    for (int g = 0; g < 32; g++) begin
      lens = '{24, 20};
      set_plan(grant_key(L / 2, L % 2, g), 900 + (g % 30), lens);
    end
    load_planned(L / 2, L % 2);
  end
  note("open all 256 slots with one-beat codeword 0s");
  for (int i = 0; i < 8; i++)
    for (int g = 0; g < 32; g++)
      void'(eng_push_planned(grant_key(xlists[i] / 2, xlists[i] % 2, g), 0));
  drain("256 bursts open");
  quiet_begin("all slots open");
  read_now(16'h0002, 1, tag);
  quiet_end();
  if (open_count != 256)
    fail($sformatf("bench error: %0d bursts open, expected 256", open_count));

  note("codeword 0 with every slot taken is a misfit and does not wait");
  L = xlists[8];
  id = eng_push_planned(grant_key(L / 2, L % 2, 0), 0);
  wait_accepted(id, 200, "codeword 0 without a free slot");
  for (int g = 1; g < 12; g++)
    id = eng_push_planned(grant_key(L / 2, L % 2, g), 0);
  wait_accepted(id, 400, "codeword 0s without a free slot");
  drain("misfits at exhaustion");

  note("one slot freed, then a duplicate codeword 0 right before a good one");
  victim = grant_key(xlists[3] / 2, xlists[3] % 2, 5);
  void'(eng_push_planned(victim, 1));
  drain("one burst ended");
  quiet_begin("one slot free");
  read_now(16'h0002, 1, tag);
  quiet_end();
  void'(eng_push_planned(victim, 0));
  void'(eng_push_planned(grant_key(L / 2, L % 2, 20), 0));
  void'(eng_push_planned(grant_key(L / 2, L % 2, 21), 0));
  drain("slot reuse");
  quiet_begin("slots full again");
  read_now(16'h0002, 1, tag);
  read_now(16'h0100 + L / 2, 1, tag);
  quiet_end();

  note("close all 256 bursts");
  for (int i = 0; i < 8; i++)
    for (int g = 0; g < 32; g++)
      if (grant_key(xlists[i] / 2, xlists[i] % 2, g) != victim)
        void'(eng_push_planned(grant_key(xlists[i] / 2, xlists[i] % 2, g), 1));
  void'(eng_push_planned(grant_key(L / 2, L % 2, 20), 1));
  drain("all bursts closed");
  quiet_begin("all slots free");
  read_now(16'h0000, 7, tag);
  read_now(16'h0100, 32, tag);
  read_now(16'h0120, 16, tag);
  quiet_end();
  if (open_count != 0)
    fail($sformatf("bench error: %0d bursts open at the end", open_count));

  note("MISFIT_OTHER saturates at 0xFFFF");
  for (int i = 0; i < 65540; i++) begin
    while (cw_q.size() > 16)
      @(posedge vif.clk_core);
    void'(push_cw_data(make_tag(48 + i % 16, i % 2, i % 32, i % 4, i % 4096, 1 + i % 32, i % 4), rand_bytes(1 + i % 32),
                       0, KIND_NORMAL));
  end
  drain("saturation");
  quiet_begin("saturated counter");
  read_now(16'h0003, 1, tag);
  quiet_end();

  counter_top_bits();
endtask

// Top bits of the channel counters. A counter only shows its bit 15 after 32,768 misfits, so two counters run
// on to saturation and the others stop just past bit 15, which keeps the run near 1.6 million cycles.
task counter_top_bits();
  int saturating[$];
  int others[$];
  int tag;
  saturating = '{12, 38};
  for (int c = 0; c < 48; c++)
    if (!(c inside {saturating}))
      others.push_back(c);

  note("clear every channel counter");
  drain("before counter floods");
  quiet_begin("counters cleared");
  for (int c = 0; c < 48; c++)
    push_write(16'h0100 + c, $urandom);
  read_now(16'h0100, 32, tag);
  read_now(16'h0120, 16, tag);
  quiet_end();

  note("channels 12 and 38 carry into bits 14 and 15, then saturate at 0xFFFF");
  misfit_flood(saturating, 16385);
  expect_counters(saturating, 16'h4001);
  misfit_flood(saturating, 16385);
  expect_counters(saturating, 16'h8002);
  misfit_flood(saturating, 32770);
  expect_counters(saturating, 16'hFFFF);

  note("a write clears a saturated counter");
  quiet_begin("clear of saturated counters");
  foreach (saturating[i])
    push_write(16'h0100 + saturating[i], $urandom);
  read_now(16'h0100, 32, tag);
  read_now(16'h0120, 16, tag);
  quiet_end();
  misfit_flood(saturating, 3);
  expect_counters(saturating, 3);

  note("every other channel counter carries into bits 14 and 15");
  misfit_flood(others, 16385);
  expect_counters(others, 16'h4001);
  misfit_flood(others, 16385);
  expect_counters(others, 16'h8002);
endtask

// One-beat misfits back to back on the unloaded list of each channel, the channels in turn
task misfit_flood(input int channels[$], input int count);
  int lists[$];
  int ids[$];
  int c;
  longint start_cycle;
  longint start_beats;
  foreach (channels[i]) begin
    c = channels[i];
    if (list_loaded[c][0] && list_loaded[c][1])
      fail($sformatf("bench error: channel %0d has no unloaded list for misfits", c));
    lists.push_back(list_loaded[c][1] ? 0 : 1);
  end
  start_cycle = cyc_core;
  start_beats = beats_accepted;
  for (int i = 0; i < count * channels.size(); i++) begin
    while (cw_q.size() > 16)
      @(posedge vif.clk_core);
    c = i % channels.size();
    ids.push_back(push_cw_data(make_tag(channels[c], lists[c], i % 32, i % 4, i % 4096, 1 + i % 32, i % 4),
                               rand_bytes(1 + i % 32), 0, KIND_NORMAL));

    // Drop codewords that have left, to keep the tables small
    while (ids.size() > 0 && cw_accept_cycle.exists(ids[0]) && ids[0] != in_cur) begin
      cw_db.delete(ids[0]);
      cw_accept_cycle.delete(ids[0]);
      void'(ids.pop_front());
    end
  end
  drain("misfit flood");
  foreach (ids[i]) begin
    cw_db.delete(ids[i]);
    cw_accept_cycle.delete(ids[i]);
  end
  note($sformatf("%0d misfits on %0d channels accepted in %0d cycles", beats_accepted - start_beats, channels.size(),
                 cyc_core - start_cycle));
endtask

// Quiet read of every channel counter, with the model's value of the given ones held to a figure
task expect_counters(input int channels[$], input int value);
  int tag;
  quiet_begin("counter read");
  foreach (channels[i])
    if (!misfit_known[channels[i]] || misfit_count[channels[i]] != value)
      fail($sformatf("bench error: model holds %0d misfits on channel %0d, expected %0d", misfit_count[channels[i]],
                     channels[i], value));
  read_now(16'h0100, 32, tag);
  read_now(16'h0120, 16, tag);
  quiet_end();
  note($sformatf("counters of %0d channels read %h", channels.size(), 16'(value)));
endtask

// Header CRC, sequence and decode failures
task test_header();
  int lists[$];
  byte_q_t ascii;
  int tag;
  int L;
  int key;
  int lens[$];
  int vals[8];
  int f;
  int seq;
  start_run();
  note("HCS of the bench against the ITU-T X.25 check value");
  ascii = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
  if (crc_x25(ascii) != 16'h906E)
    fail($sformatf("bench error: CRC of 123456789 is %h, not 906E", crc_x25(ascii)));
  lists = '{3 * 2 + 1, 14 * 2 + 0, 27 * 2 + 1, 39 * 2 + 0};
  eng_flows = '{200, 201, 202, 203, 208, 209, 210, 211, 4095, 0};
  eng_setup(CACHE_ENTRIES, 1, 3, 0);
  eng_bad_hcs_pct = 15;
  eng_bad_seq_pct = 15;
  eng_bad_status_pct = 15;
  load_lists_now(lists);
  note("random header, sequence and decode errors");
  run_traffic(3000, "header errors");
  eng_on = 0;
  drain("header errors");
  eng_finish_active();
  check_registers("sequence table");

  note("SEQ writes, then bursts against the written values");
  eng_on = 0;
  drain("before SEQ writes");
  vals = '{8191, 0, 4096, 77, 1234, 8190, 5, 3000};
  for (int i = 0; i < 8; i++)
    push_write(16'h1000 + 300 + i, (i == 3 ? 32'h0000_0000 : 32'h0000_8000) | vals[i] | 32'hFFFF_6000);
  wait_cfg_idle();
  wait_core(120);
  quiet_begin("SEQ read-back");
  read_now(16'h1000 + 300, 8, tag);
  quiet_end();
  L = 33 * 2 + 0;
  plan_list(L / 2, L % 2);
  for (int g = 0; g < 32; g++) begin
    lens = '{$urandom_range(60, 9)};
    set_plan(grant_key(L / 2, L % 2, g), 300 + g % 8, lens);
  end
  load_planned(L / 2, L % 2);
  for (int g = 0; g < 32; g++) begin
    f = 300 + g % 8;
    seq = (vals[g % 8] + g / 8) % 8192;
    if (g == 9 || g == 20)
      seq = (seq + 5) % 8192;
    key = grant_key(L / 2, L % 2, g);
    void'(push_cw(L / 2, L % 2, g, 0, plan[key].first, plan_len[key][0], (g == 12) ? 2 : 0, 0, seq, g != 11));
    if (g % 8 == 7)
      drain("SEQ bursts");
  end
  drain("SEQ bursts");
  quiet_begin("SEQ after bursts");
  read_now(16'h1000 + 300, 8, tag);
  read_now(16'h1000 + 200, 12, tag);
  quiet_end();

  seq_order_cases();
endtask

// A SEQ write or read accepted 111 cycles after a codeword 0 of its flow comes after that codeword, also while the
// codeword's beats wait in the ingress buffer
task seq_order_cases();
  int ch;
  int lst;
  int flow;
  int long_id;
  int id;
  int tag;
  int requests;
  string what;
  ch = 0;
  lst = 0;
  flow = 3000;
  eng_on = 0;
  for (int c = 0; c < 2; c++) begin
    what = (c == 0) ? "SEQ write behind a codeword 0 of its flow" : "SEQ read behind a codeword 0 of its flow";
    note(what);
    drain(what);
    push_write(16'h1000 + flow, 32'h0000_804D);
    wait_cfg_idle();
    wait_core(120);
    plan_wide(ch, lst, 0, 4095, flow);
    plan_lens(grant_key(ch, lst, 0), '{878});
    plan_lens(grant_key(ch, lst, 1), '{40, 100});
    load_planned(ch, lst);

    // Codeword 0 of grant 0 sets the entry, and grant 1's waits in the ingress buffer
    long_id = push_cw(ch, lst, 0, 0, 10, 878, 0, 0, 6829, 1);
    id = push_cw(ch, lst, 1, 0, 10, 40, 0, 0, 500, 1);
    hold_behind(long_id, id, 2000, what);
    wait_core_until(cw_accept_cycle[id] + 111);
    requests = cfg_request;
    if (c == 0)
      push_write(16'h1000 + flow, 32'h0000_0000);
    else
      tag = push_read(16'h1000 + flow, 1);
    while (cfg_request == requests)
      @(posedge vif.clk_sched);
    note($sformatf("%s: request accepted %0d cycles after the codeword's first beat", what,
                   request_core - cw_accept_cycle[id]));
    if (request_core - cw_accept_cycle[id] <= 100)
      fail($sformatf("bench error: %s: request only %0d cycles after the codeword", what,
                     request_core - cw_accept_cycle[id]));

    // Rest of grant 1 once burst_tready is back
    wait_core_until(bp_hi);
    void'(push_cw(ch, lst, 1, 1, 10, 100, 0, 0, 0, 1));
    if (c == 1)
      wait_resp(tag);
    drain(what);
    quiet_begin($sformatf("%s, outcome", what));
    read_now(16'h1000 + flow, 1, tag);
    quiet_end();
  end
endtask

// Egress backpressure (R6)
task test_backpressure();
  int lists[$];
  int lens[$];
  int key;
  int L;
  int ids[$];
  int g;
  longint count_before;
  start_run();
  lists = '{7 * 2 + 0, 16 * 2 + 1, 28 * 2 + 0, 41 * 2 + 1};
  flows_range(1100, 20);
  eng_setup(CACHE_ENTRIES, 2, 4, 0);
  load_lists_now(lists);

  note("R6 burst_tready low in every cycle offset from a codeword's first beat");
  g = 0;
  L = 0;
  for (int trig = 0; trig < 3; trig++) begin
    for (int len = 1; len <= 5; len += 2) begin
      for (int d = 0; d <= 20; d++) begin
        if (g == 0) begin
          plan_list(lists[L] / 2, lists[L] % 2);
          for (int gg = 0; gg < 32; gg++) begin
            lens = '{100, 70, $urandom_range(64, 1)};
            set_plan(grant_key(lists[L] / 2, lists[L] % 2, gg), 1100 + gg % 20, lens);
          end
          load_planned(lists[L] / 2, lists[L] % 2);
        end
        key = grant_key(lists[L] / 2, lists[L] % 2, g);
        drain("R6 setup");
        ids = {};
        for (int k = 0; k < 3; k++)
          ids.push_back(eng_push_planned(key, k));
        bp_trigger_cw = ids[trig];
        bp_offset = d;
        bp_len = len;
        drain("R6 offset");
        g = g + 1;
        if (g == 32) begin
          g = 0;
          L = (L + 1) % lists.size();
        end
      end
    end
  end
  bp_lo = 0;
  bp_hi = 0;

  note("random egress backpressure with interleaved traffic");
  drain("before random backpressure");
  foreach (lists[i])
    eng_list_state[lists[i]] = LIST_STALE;
  reload_engine_lists();
  for (int r = 0; r < 3; r++) begin
    eg_ready_pct = (r == 0) ? 20 : ((r == 1) ? 50 : 85);
    run_traffic(1200, "random backpressure");
  end
  eg_ready_pct = 100;

  note("long backpressure stops the pipeline, then ingress");
  for (int r = 0; r < 3; r++) begin
    eg_force_low = 1;
    wait_core(150);
    count_before = beats_accepted;
    wait_core(150);
    if (beats_accepted != count_before)
      fail($sformatf("%0d ingress beats accepted after 150 cycles of burst_tready low", beats_accepted - count_before));
    if (!o_cw_tvalid)
      fail("bench error: no ingress traffic during the long backpressure");
    eg_force_low = 0;
    run_traffic(300, "after backpressure");
  end
  eng_on = 0;
  drain("backpressure");
  eng_finish_active();
  check_registers("backpressure read-back");
endtask

// MAP loads during traffic, read-back and malformed packets (R3)
task test_mapload();
  logic [63:0] e[32];
  int lists[$];
  int L;
  int tag;
  int t2;
  int lens[$];
  int key;
  int n;
  start_run();
  lists = '{1 * 2 + 1, 8 * 2 + 0, 15 * 2 + 0, 23 * 2 + 1, 34 * 2 + 1, 47 * 2 + 1};
  flows_range(1300, 24);
  eng_setup(CACHE_ENTRIES, 2, 6, 0);
  load_lists_now(lists);
  note("MAP loads during traffic, closing open bursts");
  eng_on = 1;
  for (int r = 0; r < 8; r++) begin
    run_traffic(400, "traffic between MAP loads");
    L = lists[$urandom_range(lists.size() - 1, 0)];
    if (eng_list_state[L] != LIST_READY)
      continue;
    eng_abandon_list(L);
    n = 0;
    while (list_queued[L] > 0) begin
      @(posedge vif.clk_core);
      n = n + 1;
      if (n > 20000)
        fail("bench error: codewords of a closing list never left");
    end
    note($sformatf("MAP load of channel %0d list %0d with %0d bursts open", L / 2, L % 2, list_open_bursts(L)));
    plan_list(L / 2, L % 2);
    for (int g = 0; g < 32; g++)
      e[g] = plan_entry(grant_key(L / 2, L % 2, g));
    push_map(L / 2, L % 2, e, 33);
    t2 = push_read(16'h4000 + 64 * L, 32);
    eng_list_tag[L] = push_read(16'h0004 + L / 32, 1);
    eng_list_state[L] = LIST_LOADING;
  end
  run_traffic(400, "traffic after MAP loads");
  eng_on = 0;
  drain("MAP loads");
  eng_finish_active();
  check_registers("read-back after MAP loads");

  note("read-back of every register kind and unlisted addresses");
  eng_on = 0;
  quiet_begin("read-back");
  read_now(16'h0000, 32, tag);
  read_now(16'h00F0, 32, tag);
  read_now(16'h0FF0, 32, tag);
  read_now(16'h3FF0, 32, tag);
  read_now(16'h57F0, 32, tag);
  read_now(16'hFFE0, 32, tag);
  read_now(16'h2000, 1, tag);
  read_now(16'h1FFF, 1, tag);

  note("writes to read-only and unlisted addresses are ignored");
  push_write(16'h0000, 0);
  push_write(16'h0002, 5);
  push_write(16'h0004, 0);
  push_write(16'h0005, 32'hFFFF_FFFF);
  push_write(16'h4000 + 64 * lists[0], 0);
  push_write(16'h4001 + 64 * lists[0], 32'hFFFF_FFFF);
  push_write(16'h0007, 1);
  push_write(16'h0130, 1);
  push_write(16'h2000, 1);
  push_write(16'hFFFF, 1);
  read_now(16'h0000, 7, tag);
  read_now(16'h4000 + 64 * lists[0], 4, tag);
  read_now(16'h0007, 1, tag);
  read_now(16'h0130, 1, tag);
  read_now(16'h2000, 1, tag);

  note("MAP loads for channels 48 to 63 change nothing and are not malformed");
  begin
    logic [63:0] e[32];
    for (int g = 0; g < 32; g++)
      e[g] = plan_entry(grant_key(lists[0] / 2, lists[0] % 2, g));
    push_map(50, 0, e, 33);
    push_map(63, 1, e, 33);
  end
  read_now(16'h0001, 6, tag);
  read_now(16'h4000 + 64 * lists[0], 32, tag);

  note("read responses held back on cfg_m until the response FIFO fills");
  cm_force_low = 1;
  tag = push_read(16'h0000, 32);
  t2 = push_read(16'h4000 + 64 * lists[1], 32);
  void'(push_read(16'h0100, 32));
  wait_sched(200);
  cm_force_low = 0;
  cm_ready_pct = 20;
  read_now(16'h0003, 1, tag);
  cm_ready_pct = 100;

  note("malformed packets set STATUS[0] and change nothing");
  begin
    beat_q_t b;
    logic [63:0] w;
    logic [63:0] e[32];
    w = {8'h00, 56'h0};
    b = '{{1'b1, w}};
    void'(push_pkt(b));
    w = {8'h7F, 56'h12345};
    b = '{{1'b0, w}, {1'b0, w}, {1'b1, w}};
    void'(push_pkt(b));
    w = {8'h83, 56'h0};
    b = '{{1'b1, w}};
    void'(push_pkt(b));
    w = {8'h02, 8'h00, 16'h1000 + 16'd1300, 32'h0000_8123};
    b = '{{1'b0, w}, {1'b1, w}};
    void'(push_pkt(b));
    w = {8'h03, 8'hEE, 16'h0000, 32'h0000_0003};
    b = '{{1'b0, w}, {1'b1, w}};
    void'(push_pkt(b));
    for (int g = 0; g < 32; g++)
      e[g] = plan_entry(grant_key(lists[1] / 2, lists[1] % 2, g));
    push_map(lists[1] / 2, lists[1] % 2, e, 10);
    push_map(lists[2] / 2, lists[2] % 2, e, 34);
    push_map(lists[3] / 2, lists[3] % 2, e, 1);
    push_map(60, 1, e, 12);
  end
  read_now(16'h0001, 6, tag);
  read_now(16'h1000 + 1300, 1, tag);
  push_write(16'h0001, 32'hFFFF_FFFE);
  read_now(16'h0001, 1, tag);
  push_write(16'h0001, 32'h0000_0001);
  read_now(16'h0001, 1, tag);
  quiet_end();
  eng_list_state[lists[1]] = LIST_STALE;
  eng_list_state[lists[2]] = LIST_STALE;
  eng_list_state[lists[3]] = LIST_STALE;
  reload_engine_lists();

  map_order_cases();
  test_r3();
  map_length_cases();
endtask

// A MAP load accepted 112 cycles after codeword k of a grant, while the codeword's beats wait in the ingress
// buffer behind burst_tready. The codeword is checked against the old entry, and the load closes its burst.
task map_behind_codeword(input string what, input int ch, input int lst, input int long_key, input int key,
                         input int k);
  logic [63:0] e[32];
  int long_lens[$];
  int long_id;
  int id;
  int b;
  int tag;
  int headers;
  long_lens = plan_len[long_key];
  long_id = eng_push_planned(long_key, 0);
  plan[long_key].state = PLAN_DONE;
  id = eng_push_planned(key, k);
  hold_behind(long_id, id, 2000, what);
  b = gtab[ch][lst][key % 32].open_burst;
  if (b < 0)
    fail($sformatf("bench error: %s: the codeword opened no burst in the model", what));
  wait_core_until(cw_accept_cycle[id] + 111);

  // Load the same list again with burst_tready still low
  plan_wide(ch, lst, 0, 4095, plan[key].flow);
  plan_lens(long_key, long_lens);
  plan_lens(key, '{40, 100, 200});
  list_entries(ch, lst, e);
  headers = map_headers_seen;
  push_map(ch, lst, e, 33);
  tag = push_read(16'h0004 + (ch * 2 + lst) / 32, 1);
  while (map_headers_seen == headers)
    @(posedge vif.clk_sched);
  note($sformatf("%s: MAP load header accepted %0d cycles after the codeword's first beat", what,
                 map_hdr_core - cw_accept_cycle[id]));
  if (map_hdr_core - cw_accept_cycle[id] <= 100)
    fail($sformatf("bench error: %s: MAP load header only %0d cycles after the codeword", what,
                   map_hdr_core - cw_accept_cycle[id]));

  // burst_tready rises, and the burst leaves with its truncated last word
  wait_resp(tag);
  wait_burst_out(b, 300, what);

  // The next codeword finds the new entry unused
  void'(eng_push_planned(key, k + 1));
  settle(what);
endtask

// MAP loads behind codewords that the ingress buffer holds
task map_order_cases();
  logic [63:0] e[32];
  int ch;
  int lst;
  int key;
  int id;
  int tag;
  int headers;
  int misfits;
  ch = 0;
  lst = 0;
  eng_on = 0;
  drain("MAP load order cases");

  note("MAP load accepted 112 cycles after a codeword 0 held in the ingress buffer");
  plan_wide(ch, lst, 0, 4095, 3000);
  plan_lens(grant_key(ch, lst, 0), '{878});
  plan_lens(grant_key(ch, lst, 1), '{40, 100, 200});
  load_planned(ch, lst);
  map_behind_codeword("MAP load behind a codeword 0", ch, lst, grant_key(ch, lst, 0), grant_key(ch, lst, 1), 0);

  note("MAP load accepted 112 cycles after a codeword 1 held in the ingress buffer");
  void'(eng_push_planned(grant_key(ch, lst, 1), 0));
  settle("codeword 0 before the held codeword 1");
  map_behind_codeword("MAP load behind a codeword 1", ch, lst, grant_key(ch, lst, 0), grant_key(ch, lst, 1), 1);
  quiet_begin("MAP load order outcome");
  read_now(16'h0100 + ch, 1, tag);
  read_now(16'h4000 + 128 * ch + 64 * lst, 4, tag);
  quiet_end();

  // Misfits on the list's grant macro keep the load's entries waiting while its codeword 0 arrives
  ch = 3;
  plan_wide(2, 0, 0, 100, 1666);
  load_planned(2, 0);
  for (int extra = 0; extra < 2; extra++) begin
    misfits = CACHE_ENTRIES - 1 + extra;
    note($sformatf("codeword 0 behind %0d misfits on its grant macro while a MAP load of its list arrives", misfits));
    plan_wide(ch, lst, 0, 100, 1667);
    load_planned(ch, lst);
    drain("MAP load still arriving");
    plan_wide(ch, lst, 2000, 100, 1667);
    key = grant_key(ch, lst, 3);
    plan_lens(key, '{28, 111, 200});
    list_entries(ch, lst, e);
    headers = map_headers_seen;
    push_map(ch, lst, e, 33);
    tag = push_read(16'h0004 + (ch * 2 + lst) / 32, 1);
    while (map_headers_seen == headers)
      @(posedge vif.clk_core);
    wait_core_until(map_hdr_core + 13);
    for (int i = 0; i < misfits; i++)
      void'(push_cw(ch - i % 2, 0, 20 + i, 2, 50, $urandom_range(32, 1), 0, 0, 0, 1));
    id = push_cw(ch, lst, 3, 0, 2057, 28, 0, 1, $urandom_range(8191, 0), 1);
    wait_accepted(id, 100, "codeword 0 during the MAP load");
    wait_resp(tag);
    note($sformatf("codeword 0 behind %0d misfits accepted %0d cycles after the MAP load header and %0d before its last beat",
                   misfits, cw_accept_cycle[id] - map_hdr_core, map_last_core - cw_accept_cycle[id]));
    void'(push_cw(ch, lst, 3, 1, 2060, 111, 0, 0, 0, 1));
    settle("codeword 1 after the MAP load");
    quiet_begin("MAP load still arriving, outcome");
    read_now(16'h0102, 2, tag);
    read_now(16'h4000 + 128 * ch + 64 * lst + 6, 2, tag);
    quiet_end();
  end
endtask

function int list_open_bursts(input int L);
  int n;
  n = 0;
  for (int g = 0; g < 32; g++)
    if (gtab[L / 2][L % 2][g].open_burst >= 0)
      n = n + 1;
  return n;
endfunction

// R3: a codeword meets a MAP load on its grant, over the whole window
task test_r3();
  int ch;
  int lst;
  int gsel;
  int dmax;
  int key;
  int lens[$];
  int probe;
  int tag;
  int count_before;
  int headers;
  int flow;
  int b;
  int got;
  int took_old;
  int was_misfit;
  logic [63:0] e[32];
  ch = 21;
  lst = 1;
  flow = 3000;
  eng_on = 0;
  for (int gi = 0; gi < 2; gi++) begin
    gsel = (gi == 0) ? 0 : 31;
    dmax = (gi == 0) ? 16 : 48;
    note($sformatf("R3 MAP load aimed at grant %0d while its codeword is in flight", gsel));
    took_old = 0;
    was_misfit = 0;
    for (int d = -3; d <= dmax; d++) begin
      phase = $sformatf("R3 grant %0d offset %0d", gsel, d);
      drain("R3 setup");
      plan_list(ch, lst);
      key = grant_key(ch, lst, gsel);
      lens = '{100, 200};
      set_plan(key, flow, lens);
      plan[key].first = 100;
      plan[key].count = 50;
      load_planned(ch, lst);
      for (int g = 0; g < 32; g++)
        e[g] = plan_entry(grant_key(ch, lst, g));
      e[gsel][11:0] = 2000;
      e[gsel][23:12] = 10;
      e[gsel][39:24] = 500;
      e[gsel][51:40] = flow + 1;
      count_before = misfit_count[ch];
      headers = map_headers_seen;
      if (d < 0) begin
        probe = push_cw(ch, lst, gsel, 0, 120, 100, 0, 0, $urandom_range(8191, 0), 1);
        wait_accepted(probe, 100, "R3 probe");
        wait_core(-d - 1);
        push_map(ch, lst, e, 33);
      end else begin
        push_map(ch, lst, e, 33);
        while (map_headers_seen == headers)
          @(negedge vif.clk_core);
        repeat (d) @(negedge vif.clk_core);
        probe = push_cw_data(make_tag(ch, lst, gsel, 0, 120, 100, 0),
                             {header_bytes($urandom_range(8191, 0), 1), rand_bytes(92)}, 0, KIND_PROBE);
        probe_burst = -1;
        wait_accepted(probe, 100, "R3 probe");
      end
      b = probe_burst;
      tag = push_read(16'h0004 + (ch * 2 + lst) / 32, 1);
      wait_resp(tag);
      drain("R3 window");
      wait_core(60);
      quiet_begin("R3 outcome");
      if (!misfit_known[ch]) begin
        read_now(16'h0100 + ch, 1, tag);
        got = resp_vals[tag][0];
        if (got == count_before) begin
          took_old = took_old + 1;
          if (b < 0 || bursts[b].words_out != stamps[b].size())
            fail($sformatf("R3 offset %0d: codeword not counted as a misfit, yet its truncated burst did not leave", d));
        end else if (got == count_before + 1) begin
          was_misfit = was_misfit + 1;
          if (b >= 0 && bursts[b].words_out != 0)
            fail($sformatf("R3 offset %0d: codeword counted as a misfit, yet its burst left", d));
        end else begin
          fail($sformatf("R3 offset %0d: MISFIT[%0d] went from %0d to %0d", d, ch, count_before, got));
        end
        misfit_count[ch] = got;
        misfit_known[ch] = 1;
        if (b >= 0) begin
          bursts.delete(b);
          pay.delete(b);
          stamps.delete(b);
        end
        seq_set_known[flow] = 0;
      end else begin
        read_now(16'h0100 + ch, 1, tag);
      end
      read_now(16'h4000 + 128 * ch + 64 * lst + 2 * gsel, 2, tag);
      quiet_end();
      plan[key].first = 2000;
      plan[key].count = 10;
      plan[key].flow = flow + 1;
      plan_len[key] = '{500};
      plan[key].ncw = 1;
      plan[key].bytes = 500;
      void'(eng_push_planned(key, 0));
      drain("R3 new entry");
      flow = flow + 2;
    end
    note($sformatf("R3 grant %0d: inside the window %0d codewords took the old entry and %0d were misfits",
                   gsel, took_old, was_misfit));
  end
endtask

// Every queued codeword in, and no ingress beat for 9 cycles
task wait_ingress_idle(input string what);
  int n;
  n = 0;
  while ((cw_q.size() > 0 || in_cur >= 0 || cyc_core - last_beat_core <= 8) && !failed) begin
    @(posedge vif.clk_core);
    n = n + 1;
    if (n > 2000) begin
      fail($sformatf("%s: codewords still arriving after %0d cycles", what, n));
      return;
    end
  end
endtask

// MAP loads that cfg_s_tlast ends on the header or on the first entry, each followed in the next clk_sched cycle by
// a read of LOADED: with the ingress idle, behind a 57-beat codeword of another channel, and with the egress buffer
// full. The read must find the list unloaded, although the load's MAP_BEGIN can still wait in the core.
task map_length_cases();
  eng_on = 0;
  drain("MAP length cases");
  plan_list(10, 0);
  for (int g = 0; g < 32; g++)
    plan_lens(grant_key(10, 0, g), (g < 16) ? '{1800} : '{200});
  load_planned(10, 0);
  for (int condition = 0; condition < 3; condition++)
    for (int fault_beat = 0; fault_beat < 2; fault_beat++)
      map_length_case(fault_beat, condition);
endtask

task map_length_case(input int fault_beat, input int condition);
  logic [63:0] e[32];
  string what;
  string where;
  int id;
  int tag;
  int reads;
  int n;
  longint rise;
  longint answer;
  if (condition == 0)
    where = "ingress idle";
  else if (condition == 1)
    where = "behind a 57-beat codeword";
  else
    where = "egress buffer full";
  what = $sformatf("MAP load of channel 12 list 1 ended by cfg_s_tlast on beat %0d, %s", fault_beat, where);
  note(what);
  drain(what);

  // Load the list whole and read it back as loaded
  plan_list(12, 1);
  load_planned(12, 1);
  plan_list(12, 1);
  list_entries(12, 1, e);

  // Codeword of channel 10 still coming in, or words held back by burst_tready
  if (condition == 1) begin
    id = eng_push_planned(grant_key(10, 0, fault_beat), 0);
    wait_accepted(id, 100, what);
  end else if (condition == 2) begin
    eg_force_low = 1;
    id = eng_push_planned(grant_key(10, 0, 16 + fault_beat), 0);
    wait_ingress_idle(what);
    if (words_pending() < 3)
      fail($sformatf("bench error: %s: only %0d words wait for burst_tready", what, words_pending()));
  end

  // Faulty load with the read right behind it
  reads = reads_accepted;
  push_map(12, 1, e, fault_beat + 1);
  tag = push_read(16'h0004 + (12 * 2 + 1) / 32, 1);
  n = 0;
  while (reads_accepted == reads && !failed) begin
    @(posedge vif.clk_sched);
    n = n + 1;
    if (n > 200)
      fail($sformatf("%s: read not accepted", what));
  end
  if (cyc_sched != map_last_sched + 1)
    fail($sformatf("bench error: %s: read accepted %0d clk_sched cycles after the load's last beat", what,
                   cyc_sched - map_last_sched));
  if (condition == 1 && in_cur != id)
    fail($sformatf("bench error: %s: the codeword was in before the read arrived", what));

  // burst_tready rises 100 cycles after the read arrived
  if (condition == 2) begin
    answer = -1;
    for (int i = 0; i < 100; i++) begin
      @(posedge vif.clk_core);
      if (answer < 0 && resp_done[tag])
        answer = cyc_core;
    end
    rise = cyc_core;
    eg_force_low = 0;
  end
  wait_resp(tag);
  if (condition == 2) begin
    if (answer < 0)
      answer = cyc_core;
    if (answer < rise)
      note($sformatf("%s: LOADED read %h, answered %0d cycles before burst_tready rose", what, resp_vals[tag][0],
                     rise - answer));
    else
      note($sformatf("%s: LOADED read %h, answered %0d cycles after burst_tready rose", what, resp_vals[tag][0],
                     answer - rise));
  end else
    note($sformatf("%s: LOADED read %h", what, resp_vals[tag][0]));
  drain(what);
endtask

// Directed cases of the design reviews
task test_review();
  int la;
  int lb;
  int ga;
  int gb;
  int lens[$];
  int key;
  int tag;
  int flows[$];
  int f;
  int seqs[int];
  int chans[$];
  int lsts[$];
  start_run();
  eng_on = 0;
  eng_bad_status_pct = 0;
  flows_range(1500, 16);

  // R1: slot reserved for back-to-back codeword 0s
  note("R1 back-to-back one- and two-beat bursts from reset");
  la = 3 * 2 + 0;
  lb = 30 * 2 + 1;
  plan_list(la / 2, la % 2);
  plan_list(lb / 2, lb % 2);
  for (int g = 0; g < 32; g++) begin
    lens = '{$urandom_range(64, 9)};
    set_plan(grant_key(la / 2, la % 2, g), 1500 + g % 16, lens);
    lens = '{$urandom_range(64, 9)};
    set_plan(grant_key(lb / 2, lb % 2, g), 1500 + (g + 5) % 16, lens);
  end
  load_planned(la / 2, la % 2);
  load_planned(lb / 2, lb % 2);
  measure_begin();
  for (int g = 0; g < 32; g++) begin
    void'(eng_push_planned(grant_key(la / 2, la % 2, g), 0));
    void'(eng_push_planned(grant_key(lb / 2, lb % 2, 31 - g), 0));
  end
  drain("R1");
  expect_no_excess("R1");
  quiet_begin("R1 slots");
  read_now(16'h0002, 1, tag);
  quiet_end();

  // R4: slot forwarded to the next codeword
  note("R4 one-beat codeword 0, then codeword 1 on the next cycle");
  plan_list(la / 2, la % 2);
  plan_list(lb / 2, lb % 2);
  for (int g = 0; g < 32; g++) begin
    case (g % 4)
      0: lens = '{$urandom_range(32, 8), $urandom_range(1800, 100)};
      1: lens = '{$urandom_range(32, 8), $urandom_range(32, 1), $urandom_range(32, 1)};
      2: lens = '{$urandom_range(64, 33), $urandom_range(1800, 1)};
      default: lens = '{$urandom_range(32, 8), $urandom_range(64, 33), $urandom_range(600, 1)};
    endcase
    set_plan(grant_key(la / 2, la % 2, g), 1500 + g % 16, lens);
    lens = '{$urandom_range(32, 8), $urandom_range(32, 1)};
    set_plan(grant_key(lb / 2, lb % 2, g), 1500 + (g + 3) % 16, lens);
  end
  load_planned(la / 2, la % 2);
  load_planned(lb / 2, lb % 2);
  measure_begin();
  for (int g = 0; g < 32; g++)
    push_burst(grant_key(la / 2, la % 2, g));
  for (int g = 0; g < 32; g += 2) begin
    void'(eng_push_planned(grant_key(lb / 2, lb % 2, g), 0));
    void'(eng_push_planned(grant_key(lb / 2, lb % 2, g + 1), 0));
    void'(eng_push_planned(grant_key(lb / 2, lb % 2, g), 1));
    void'(eng_push_planned(grant_key(lb / 2, lb % 2, g + 1), 1));
  end
  drain("R4");
  expect_no_excess("R4");

  // Second review case 2: write-back queue with as many open bursts as the cache holds
  note($sformatf("second review case 2: %0d bursts in one grant macro, codeword 0s then codeword 1s", CACHE_ENTRIES));
  chans = '{0, 1, 2, 3, 0, 1, 2};
  lsts = '{0, 0, 1, 0, 1, 1, 0};
  for (int i = 0; i < CACHE_ENTRIES; i++)
    plan_list(chans[i], lsts[i]);
  for (int rep = 0; rep < 4; rep++) begin
    for (int i = 0; i < CACHE_ENTRIES; i++) begin
      key = grant_key(chans[i], lsts[i], 4 * rep + i);
      lens = '{$urandom_range(32, 8), $urandom_range(32, 1), $urandom_range(32, 1)};
      set_plan(key, 8 + i, lens);
    end
  end
  for (int i = 0; i < CACHE_ENTRIES; i++)
    load_planned(chans[i], lsts[i]);
  measure_begin();
  for (int rep = 0; rep < 4; rep++) begin
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < CACHE_ENTRIES; i++)
        void'(eng_push_planned(grant_key(chans[i], lsts[i], 4 * rep + i), k));
  end
  drain("case 2");
  expect_no_excess("case 2");
  quiet_begin("case 2 counters");
  read_now(16'h0100, 4, tag);
  read_now(16'h1008, CACHE_ENTRIES, tag);
  quiet_end();

  // Grant write queue filled by codeword 0s that keep G1 on one grant macro
  note("sixteen one-beat codeword 0s back to back on one grant macro, then their codeword 1s");
  for (int i = 0; i < 4; i++) begin
    plan_list(chans[i], lsts[i]);
    for (int g = 16; g < 20; g++) begin
      lens = '{$urandom_range(32, 8), $urandom_range(32, 1)};
      set_plan(grant_key(chans[i], lsts[i], g), 12 + i, lens);
    end
    load_planned(chans[i], lsts[i]);
  end
  for (int k = 0; k < 2; k++)
    for (int g = 16; g < 20; g++)
      for (int i = 0; i < 4; i++)
        void'(eng_push_planned(grant_key(chans[i], lsts[i], g), k));
  drain("queue fill");
  quiet_begin("queue fill entries");
  for (int i = 0; i < 4; i++)
    read_now(16'h4000 + 128 * chans[i] + 64 * lsts[i] + 32, 8, tag);
  quiet_end();

  // Sequence write queue filled by codeword 0s of flows in different words of both macros
  note("back-to-back codeword 0s of twelve flows in twelve words of both sequence macros");
  plan_list(la / 2, la % 2);
  plan_list(lb / 2, lb % 2);
  for (int g = 0; g < 32; g++) begin
    lens = '{$urandom_range(32, 9)};
    set_plan(grant_key(la / 2, la % 2, g), 1000 + 8 * (g % 6), lens);
    lens = '{$urandom_range(32, 9)};
    set_plan(grant_key(lb / 2, lb % 2, g), 3000 + 8 * ((g + 3) % 6), lens);
  end
  load_planned(la / 2, la % 2);
  load_planned(lb / 2, lb % 2);
  // Set every flow first, so that a lost update shows as a wrong expected number
  for (int g = 0; g < 6; g++) begin
    void'(eng_push_planned(grant_key(la / 2, la % 2, g), 0));
    void'(eng_push_planned(grant_key(lb / 2, lb % 2, g), 0));
  end
  drain("sequence flows set");
  // Runs of random length from each macro, so that the queue holds words of both while one drains
  ga = 6;
  gb = 6;
  while (ga < 32 || gb < 32) begin
    if (gb == 32 || (ga < 32 && $urandom_range(99, 0) < 65)) begin
      void'(eng_push_planned(grant_key(la / 2, la % 2, ga), 0));
      ga = ga + 1;
    end else begin
      void'(eng_push_planned(grant_key(lb / 2, lb % 2, gb), 0));
      gb = gb + 1;
    end
  end
  drain("sequence queue");
  quiet_begin("sequence queue words");
  for (int i = 0; i < 6; i++) begin
    read_now(16'h1000 + 1000 + 8 * i, 1, tag);
    read_now(16'h1000 + 3000 + 8 * i, 1, tag);
  end
  quiet_end();

  // R2: sequence word shared by flows
  note("R2 flows sharing one sequence word, with SEQ writes in between");
  plan_list(la / 2, la % 2);
  plan_list(lb / 2, lb % 2);
  flows = '{40, 41, 40, 42, 41, 40, 43, 40, 40, 41, 42, 43, 48, 40, 49, 41};
  for (int g = 0; g < 32; g++) begin
    lens = '{$urandom_range(32, 9)};
    set_plan(grant_key(la / 2, la % 2, g), flows[g % 16], lens);
    lens = '{$urandom_range(32, 9)};
    set_plan(grant_key(lb / 2, lb % 2, g), (g < 16) ? flows[(g + 7) % 16] : 44 + g % 4, lens);
  end
  load_planned(la / 2, la % 2);
  load_planned(lb / 2, lb % 2);
  for (f = 40; f < 56; f++)
    seqs[f] = $urandom_range(8191, 0);
  for (int g = 0; g < 32; g++) begin
    key = grant_key(la / 2, la % 2, g);
    f = plan[key].flow;
    void'(push_cw(la / 2, la % 2, g, 0, plan[key].first, plan_len[key][0], 0, 0,
                  (g == 13) ? (seqs[f] + 9) % 8192 : seqs[f], g != 21));
    if (g != 21)
      seqs[f] = ((g == 13) ? seqs[f] + 10 : seqs[f] + 1) % 8192;
    if (g == 6) begin
      for (int i = 0; i < 4; i++)
        push_write(16'h1000 + 44 + i, 32'h8000 | seqs[44 + i]);
    end
  end
  for (int g = 0; g < 16; g++) begin
    key = grant_key(lb / 2, lb % 2, g);
    f = plan[key].flow;
    void'(push_cw(lb / 2, lb % 2, g, 0, plan[key].first, plan_len[key][0], 0, 0, seqs[f], 1));
    seqs[f] = (seqs[f] + 1) % 8192;
  end
  wait_cfg_idle();
  drain("R2 first bursts");
  wait_core(120);
  for (int g = 16; g < 32; g++) begin
    key = grant_key(lb / 2, lb % 2, g);
    f = plan[key].flow;
    void'(push_cw(lb / 2, lb % 2, g, 0, plan[key].first, plan_len[key][0], 0, 0,
                  (g == 30) ? (seqs[f] + 1) % 8192 : seqs[f], 1));
    seqs[f] = ((g == 30) ? seqs[f] + 2 : seqs[f] + 1) % 8192;
  end
  drain("R2 second bursts");
  quiet_begin("R2 sequence table");
  read_now(16'h1000 + 40, 16, tag);
  quiet_end();

  // R9: duplicate codeword 0
  note("R9 duplicate codeword 0 during and after its burst");
  plan_list(la / 2, la % 2);
  for (int g = 0; g < 32; g++) begin
    lens = '{40, 30, 30};
    set_plan(grant_key(la / 2, la % 2, g), 1500 + g % 16, lens);
  end
  load_planned(la / 2, la % 2);
  for (int g = 0; g < 16; g++) begin
    key = grant_key(la / 2, la % 2, g);
    void'(eng_push_planned(key, 0));
    void'(eng_push_planned(key, 0));
    void'(eng_push_planned(key, 1));
  end
  for (int g = 16; g < 32; g++) begin
    key = grant_key(la / 2, la % 2, g);
    push_burst(key);
    void'(eng_push_planned(key, 0));
  end
  drain("R9");
  quiet_begin("R9 slots and counters");
  read_now(16'h0002, 1, tag);
  read_now(16'h0100 + la / 2, 1, tag);
  read_now(16'h4000 + 64 * la, 32, tag);
  read_now(16'h4020 + 64 * la, 32, tag);
  quiet_end();

  // Second review case 5: empty truncation word
  note("second review case 5: truncation with no leftover bytes");
  plan_list(lb / 2, lb % 2);
  for (int g = 0; g < 32; g++) begin
    case (g % 4)
      0: lens = '{40, 60, 100};
      1: lens = '{8, 100};
      2: lens = '{72, 64, 264};
      default: lens = '{40, 200};
    endcase
    set_plan(grant_key(lb / 2, lb % 2, g), 1500 + g % 16, lens);
  end
  load_planned(lb / 2, lb % 2);
  for (int g = 0; g < 24; g++) begin
    key = grant_key(lb / 2, lb % 2, g);
    case (g % 4)
      0: begin
        void'(eng_push_planned(key, 0));
        void'(push_cw(lb / 2, lb % 2, g, 2, plan[key].first, 30, 0, 0, 0, 1));
      end
      1: begin
        void'(eng_push_planned(key, 0));
        void'(push_cw(lb / 2, lb % 2, g, 0, plan[key].first, 30, 0, 0, 0, 1));
      end
      2: begin
        void'(eng_push_planned(key, 0));
        void'(eng_push_planned(key, 1));
      end
      default: begin
        void'(eng_push_planned(key, 0));
        void'(push_cw(lb / 2, lb % 2, g, 1, plan[key].first + plan[key].count, 20, 0, 0, 0, 1));
      end
    endcase
  end
  drain("case 5 misfits");
  // Second review case 5 by MAP load
  note("second review case 5: MAP load closes bursts that hold no leftover bytes");
  tag = push_list_map(lb / 2, lb % 2);
  wait_resp(tag);
  drain("case 5 MAP load");
  quiet_begin("case 5 slots");
  read_now(16'h0002, 1, tag);
  quiet_end();

  stall_cost_cases();
endtask

// One-beat codeword 1 to 5 misfits on unused grants of loaded lists, taken in turn
function void push_grant_misfit(input int lists[$], input int n);
  int L;
  L = lists[n % lists.size()];
  void'(push_cw(L / 2, L % 2, $urandom_range(31, 0), $urandom_range(5, 2), 0, $urandom_range(32, 1), 0, 0, 0, 1));
endfunction

// One-beat codeword 0 misfits on channels 48 to 63 and on unloaded lists
function void push_channel_misfit(input int lists[$], input int n);
  int L;
  if (n % 2 == 0) begin
    void'(push_cw($urandom_range(63, 48), $urandom_range(1, 0), $urandom_range(31, 0), 0, 0, $urandom_range(32, 1), 0, 0,
                  0, 1));
  end else begin
    L = lists[(n / 2) % lists.size()];
    void'(push_cw(L / 2, L % 2, $urandom_range(31, 0), 0, 0, $urandom_range(32, 1), 0, 0, 0, 1));
  end
endfunction

// A MAP load sent at full rate while one-beat misfits arrive in every cycle
task map_beside_misfits(input string what, input int ch, input int lst, input int misfit_lists[$]);
  logic [63:0] e[32];
  int tag;
  int n;
  int limit;
  note(what);
  plan_list(ch, lst);
  list_entries(ch, lst, e);
  quiet_window(what);
  measure_begin();
  for (n = 0; n < 8; n++)
    push_grant_misfit(misfit_lists, n);
  push_map(ch, lst, e, 33);
  tag = push_read(16'h0004 + (ch * 2 + lst) / 32, 1);
  limit = 0;
  while (!resp_done[tag] && !failed) begin
    while (cw_q.size() < 4) begin
      push_grant_misfit(misfit_lists, n);
      n = n + 1;
    end
    @(posedge vif.clk_core);
    limit = limit + 1;
    if (limit > 2000)
      fail($sformatf("%s: no response to the read behind the MAP load", what));
  end
  drain(what);
  expect_stall_cost(what);
endtask

// Ingress stalls against the stated cost of configuration commands
task stall_cost_cases();
  logic [63:0] e[32];
  int lists[$];
  int lens[$];
  int open_keys[$];
  int sent[int];
  int next_grant;
  int key;
  int idx;
  int tag;
  int n;
  int flow;
  int limit;
  int misfit_lists[$];
  eng_on = 0;
  drain("stall cost cases");

  // MAP load beside misfits on its own grant macro, and on another one
  lists = '{9 * 2 + 0, 9 * 2 + 1, 8 * 2 + 0, 10 * 2 + 0, 11 * 2 + 1, 20 * 2 + 0};
  foreach (lists[i]) begin
    plan_list(lists[i] / 2, lists[i] % 2);
    load_planned(lists[i] / 2, lists[i] % 2);
  end
  map_beside_misfits("MAP load of channel 9 list 0 beside misfits on list 1", 9, 0, '{9 * 2 + 1});
  map_beside_misfits("MAP load of channel 9 list 0 beside misfits on channels 8, 10 and 11", 9, 0,
                     '{8 * 2 + 0, 10 * 2 + 0, 11 * 2 + 1});
  map_beside_misfits("MAP load of channel 9 list 0 beside misfits on another grant macro", 9, 0, '{20 * 2 + 0});

  // MAP load beside three open bursts of 9 to 120 bytes on the next channel
  note("MAP load of channel 13 list 1 beside three short bursts at a time on channel 12 list 0");
  drain("short bursts");
  plan_list(12, 0);
  for (int g = 0; g < 32; g++) begin
    lens = '{$urandom_range(40, 9)};
    for (int k = $urandom_range(3, 2); k > 0; k--)
      lens.push_back($urandom_range(26, 1));
    plan_lens(grant_key(12, 0, g), lens);
  end
  load_planned(12, 0);
  plan_list(13, 1);
  load_planned(13, 1);
  plan_list(13, 1);
  list_entries(13, 1, e);
  quiet_window("short bursts");
  next_grant = 0;
  while (open_keys.size() < 3) begin
    open_keys.push_back(grant_key(12, 0, next_grant));
    sent[grant_key(12, 0, next_grant)] = 0;
    next_grant = next_grant + 1;
  end
  measure_begin();
  idx = 0;
  n = 0;
  tag = -1;
  while (open_keys.size() > 0 && !failed) begin
    if (n == 4) begin
      push_map(13, 1, e, 33);
      tag = push_read(16'h0004 + (13 * 2 + 1) / 32, 1);
    end
    while (cw_q.size() >= 4)
      @(posedge vif.clk_core);
    idx = idx % open_keys.size();
    key = open_keys[idx];
    void'(eng_push_planned(key, sent[key]));
    sent[key] = sent[key] + 1;
    n = n + 1;
    if (sent[key] == plan[key].ncw) begin
      open_keys.delete(idx);
      if (next_grant < 32) begin
        open_keys.insert(idx, grant_key(12, 0, next_grant));
        sent[grant_key(12, 0, next_grant)] = 0;
        next_grant = next_grant + 1;
      end
    end else begin
      idx = idx + 1;
    end
  end
  if (!resp_done[tag])
    note("the short bursts ended before the MAP load was answered");
  wait_resp(tag);
  drain("short bursts");
  expect_stall_cost("MAP load beside three short bursts");

  // SEQ writes back to back to one sequence macro beside codeword 0 misfits
  note("twenty SEQ writes back to back beside codeword 0 misfits in every cycle");
  quiet_window("SEQ writes");
  for (int L = 80; L < 96; L++)
    if (!list_loaded[L / 2][L % 2] && !list_window[L / 2][L % 2])
      misfit_lists.push_back(L);
  measure_begin();
  for (n = 0; n < 8; n++)
    push_channel_misfit(misfit_lists, n);
  for (int i = 0; i < 20; i++) begin
    flow = 3700 + 9 * i;
    push_write(16'h1000 + flow, 32'h8000 | $urandom_range(8191, 0));
  end
  tag = push_read(16'h0000, 1);
  limit = 0;
  while (!resp_done[tag] && !failed) begin
    while (cw_q.size() < 4) begin
      push_channel_misfit(misfit_lists, n);
      n = n + 1;
    end
    @(posedge vif.clk_core);
    limit = limit + 1;
    if (limit > 2000)
      fail("no response to the read behind the SEQ writes");
  end
  drain("SEQ writes");
  expect_stall_cost("twenty SEQ writes beside codeword 0 misfits");
  quiet_begin("SEQ writes read back");
  for (int i = 0; i < 20; i++)
    read_now(16'h1000 + 3700 + 9 * i, 1, tag);
  quiet_end();
endtask

// Core reset alone (R7, R8, second review case 4)
task test_reset_core();
  logic [47:0] ztag;
  int lists[$];
  int tag;
  int t2;
  int id;
  int lx;
  int reads;
  int lens[$];
  int tags[$];
  start_run();
  lists = '{2 * 2 + 1, 12 * 2 + 0, 21 * 2 + 1, 32 * 2 + 0, 44 * 2 + 0};
  flows_range(1700, 20);
  eng_setup(CACHE_ENTRIES, 2, 6, 0);
  load_lists_now(lists);

  // R8: core reset in mid-traffic
  note("R8 core reset in mid-traffic, the decoder going on");
  for (int r = 0; r < 2; r++) begin
    run_traffic($urandom_range(1200, 300), "before core reset");
    tag = push_read(16'h0000, 7);
    wait_sched($urandom_range(12, 0));
    pulse_resets(1, 0, 16 + r * $urandom_range(20, 0));
    note("decoder sends the rest of the old bursts into the unloaded lists");
    eng_on = 0;
    for (int i = zombie_tags.size() / 2; i > 0; i--) begin
      ztag = zombie_tags.pop_front();
      void'(push_cw_data(ztag, rand_bytes(ztag[44:34]), 0, KIND_NORMAL));
    end
    wait_clear();
    drain("after core reset");
    quiet_begin("registers after core reset");
    read_now(16'h0000, 7, tag);
    read_now(16'h0100, 48, tag);
    read_now(16'h1000 + 1700, 20, tag);
    quiet_end();
    note("reload the lists, then stale codewords of the dropped bursts");
    reload_engine_lists();
    eng_push_zombies();
    drain("stale codewords");
    quiet_begin("registers after reload");
    read_now(16'h0000, 7, tag);
    read_now(16'h0100, 48, tag);
    quiet_end();
    eng_on = 1;
  end
  run_traffic(800, "after reloads");
  eng_on = 0;
  drain("after reloads");
  eng_finish_active();
  drain("after reloads");

  // Second review case 4: packet framing across a core reset
  note("case 4: core reset with cfg_s idle, then a MAP load and a codeword in the first cycle after it");
  lx = 40 * 2 + 0;
  fork
    pulse_resets(1, 0, 16);
    begin
      wait (!o_rst_core_n);
      id = push_cw(45, 0, 3, 0, 10, 50, 0, 0, 0, 1);
      plan_list(lx / 2, lx % 2);
      tag = push_list_map(lx / 2, lx % 2);
    end
  join
  wait_accepted(id, 400, "first codeword after the core reset");
  wait_resp(tag);
  wait_clear();
  push_burst(grant_key(lx / 2, lx % 2, 0));
  drain("case 4");
  reload_engine_lists();

  // R7: core reset across a MAP load
  note("R7 core reset in every phase of a MAP load");
  for (int o = 0; o < 44; o++) begin
    phase = $sformatf("R7 core reset %0d clk_sched cycles into a MAP load", o);
    drain("R7 MAP load");
    reads = map_headers_seen;
    plan_list(lx / 2, lx % 2);
    void'(push_list_map(lx / 2, lx % 2));
    while (map_headers_seen == reads)
      @(posedge vif.clk_sched);
    wait_sched(o);
    pulse_resets(1, 0, 16);
    read_now(16'h0004, 3, tag);
    wait_clear();
    plan_list(lx / 2, lx % 2);
    load_planned(lx / 2, lx % 2);
    push_burst(grant_key(lx / 2, lx % 2, o % 32));
  end
  drain("R7 MAP load");

  // Second review case 4: response cut by a core reset
  note("second review case 4: core reset in every phase of a read response, with and without a held beat");
  for (int o = 0; o < 56; o++) begin
    phase = $sformatf("core reset %0d clk_sched cycles into a read, held beat %0d", o % 28, o / 28);
    reads = reads_accepted;
    tag = push_read(16'h0000, 8);
    cm_force_low = o / 28;
    while (reads_accepted == reads)
      @(posedge vif.clk_sched);
    wait_sched(o % 28);
    pulse_resets(1, 0, 16);
    wait_sched(3);
    cm_force_low = 0;
    read_now(16'h0000, 1, t2);
    wait_clear();
  end
  if (aborts_seen == 0)
    fail("no response was cut by a core reset, so the abort beat was never checked");

  // Stale entries after a core reset: a list is not defined again until its own full load
  note("a burst open on every list, a core reset, two lists reloaded, then codeword 1s into the others");
  drain("before open bursts on every list");
  flows_range(1720, 8);
  for (int n = 0; n < 96; n++) begin
    plan_list(n / 2, n % 2);
    lens = '{$urandom_range(32, 8), $urandom_range(200, 1)};
    set_plan(grant_key(n / 2, n % 2, 9), 1720 + n % 8, lens);
    tags.push_back(push_list_map(n / 2, n % 2));
  end
  foreach (tags[i])
    wait_resp(tags[i]);
  for (int n = 0; n < 96; n++)
    void'(eng_push_planned(grant_key(n / 2, n % 2, 9), 0));
  drain("bursts open on every list");
  pulse_resets(1, 0, 16);
  wait_clear();
  for (int n = 94; n < 96; n++) begin
    plan_list(n / 2, n % 2);
    load_planned(n / 2, n % 2);
  end
  for (int n = 0; n < 94; n++)
    void'(eng_push_planned(grant_key(n / 2, n % 2, 9), 1));
  drain("codeword 1s into unloaded lists");
  quiet_begin("counters after stale codewords");
  read_now(16'h0000, 7, tag);
  read_now(16'h0100, 48, tag);
  quiet_end();
endtask

// Scheduler reset alone (R7)
task test_reset_sched();
  int lists[$];
  int tag;
  int t2;
  int lx;
  int reads;
  int v;
  start_run();
  lists = '{5 * 2 + 0, 13 * 2 + 1, 26 * 2 + 0, 37 * 2 + 1};
  flows_range(1900, 20);
  eng_setup(CACHE_ENTRIES, 1, 5, 0);
  load_lists_now(lists);

  note("scheduler reset in mid-traffic, ingress going on at full rate");
  for (int r = 0; r < 3; r++) begin
    run_traffic($urandom_range(600, 200), "before scheduler reset");
    measure_begin();
    push_write(16'h1000 + 3500 + r, 32'h8000 | r);
    tag = push_read(16'h0000, 16);
    plan_list(18, 1);
    void'(push_list_map(18, 1));
    wait_sched($urandom_range(40, 0));
    fork
      pulse_resets(0, 1, 16 + $urandom_range(8, 0));
      run_traffic(300, "during scheduler reset");
    join
    tag = push_read(16'h0000, 7);
    run_traffic(300, "after scheduler reset");
    expect_no_excess("ingress across a scheduler reset");
    wait_resp(tag);
    quiet_begin("registers after scheduler reset");
    read_now(16'h1000 + 3500 + r, 1, tag);
    v = resp_vals[tag][0];
    if (seq_alt_valid[3500 + r]) begin
      if (v != (32'h8000 | r) && !(v[31:16] == 0 && v[14:13] == 0 && v[15] == 0))
        fail($sformatf("SEQ[%0d] after a write cut by the scheduler reset reads %h, neither old nor new", 3500 + r, v));
      seq_alt_valid[3500 + r] = 0;
      seq_set[3500 + r] = v[15];
      seq_val[3500 + r] = v[12:0];
      seq_val_known[3500 + r] = 1;
    end
    read_now(16'h0000, 7, tag);
    read_now(16'h0100, 48, tag);
    quiet_end();
    reload_engine_lists();
  end
  eng_on = 0;
  drain("scheduler resets");
  eng_finish_active();
  drain("scheduler resets");
  check_registers("read-back after scheduler resets");

  // R7: scheduler reset across a MAP load
  note("R7 scheduler reset in every phase of a MAP load");
  lx = 18 * 2 + 1;
  plan_list(lx / 2, lx % 2);
  load_planned(lx / 2, lx % 2);
  for (int o = 0; o < 44; o++) begin
    phase = $sformatf("R7 scheduler reset %0d clk_sched cycles into a MAP load", o);
    reads = map_headers_seen;
    void'(push_list_map(lx / 2, lx % 2));
    while (map_headers_seen == reads)
      @(posedge vif.clk_sched);
    wait_sched(o);
    fork
      pulse_resets(0, 1, 16);
      begin
        wait (!o_rst_sched_n);
        tag = push_read(16'h0004, 3);
      end
    join
    wait_resp(tag);
    read_now(16'h4000 + 64 * lx, 32, t2);
    plan_list(lx / 2, lx % 2);
    load_planned(lx / 2, lx % 2);
    read_now(16'h4000 + 64 * lx, 32, t2);
    push_burst(grant_key(lx / 2, lx % 2, o % 32));
    drain("R7 scheduler MAP load");
  end

  // R7: scheduler reset across a read response
  note("R7 scheduler reset in every phase of a read response");
  for (int o = 0; o < 28; o++) begin
    phase = $sformatf("scheduler reset %0d clk_sched cycles into a read", o);
    reads = reads_accepted;
    tag = push_read(16'h0100, 8);
    cm_force_low = o % 2;
    while (reads_accepted == reads)
      @(posedge vif.clk_sched);
    wait_sched(o / 2);
    fork
      pulse_resets(0, 1, 16);
      begin
        wait (!o_rst_sched_n);
        cm_force_low = 0;
        t2 = push_read(16'h0000, 2);
      end
    join
    wait_resp(t2);
    if (resp_done[tag] && resp_lost[tag])
      fail("bench error: read both answered and lost");
  end

  sched_reset_map_begin();
endtask

// A scheduler reset 130 ns after the header of a MAP load of channel 12 list 1, while burst_tready holds the load's
// MAP_BEGIN in the core and bursts are open on channels 10 to 13. Every read of LOADED after the reset must find the
// list unloaded, also the one in the first cycle after the reset ends.
task sched_reset_map_begin();
  logic [63:0] e[32];
  int keys[$];
  int tags[$];
  int headers;
  int reads;
  int beats;
  int n;
  int first;
  int second;
  int tag;
  real header_ns;
  real read_ns;
  string what;
  what = "scheduler reset while the core holds a MAP_BEGIN";
  note("bursts on channels 10 to 13 with burst_tready falling now and then");
  eng_on = 0;
  drain(what);

  // Every list of channels 10 to 13, with bursts planned on five of them
  for (int L = 20; L < 28; L++)
    plan_list(L / 2, L % 2);
  keys = '{grant_key(10, 0, 4), grant_key(11, 1, 9), grant_key(12, 0, 17), grant_key(13, 1, 30), grant_key(12, 1, 2)};
  foreach (keys[i]) begin
    if (i == 4)
      plan_lens(keys[i], '{$urandom_range(300, 40), $urandom_range(300, 1)});
    else
      plan_lens(keys[i], '{$urandom_range(300, 40), $urandom_range(300, 1), 192, $urandom_range(300, 1),
                           $urandom_range(300, 1)});
  end
  for (int L = 20; L < 28; L++)
    tags.push_back(push_list_map(L / 2, L % 2));
  foreach (tags[i])
    wait_resp(tags[i]);
  eg_ready_pct = 70;
  for (int k = 0; k < 2; k++)
    foreach (keys[i])
      void'(eng_push_planned(keys[i], k));
  wait_ingress_idle(what);
  eg_ready_pct = 100;
  settle(what);

  // Stop the pipeline with more words than the egress buffer holds
  note("burst_tready low until the egress buffer is full");
  eg_force_low = 1;
  void'(eng_push_planned(keys[0], 2));
  wait_ingress_idle(what);
  if (words_pending() < 3)
    fail($sformatf("bench error: %s: only %0d words wait for burst_tready", what, words_pending()));

  // MAP load of the list whose burst has ended, then more codewords of the open bursts behind its header
  note("MAP load of channel 12 list 1 with the pipeline stopped");
  plan_list(12, 1);
  list_entries(12, 1, e);
  headers = map_headers_seen;
  push_map(12, 1, e, 33);
  while (map_headers_seen == headers)
    @(posedge vif.clk_sched);
  header_ns = $realtime;
  wait_sched(8);
  if (!map_hdr_reached)
    fail($sformatf("bench error: %s: the model cannot tell that the header reached the core", what));
  for (int i = 1; i < 4; i++)
    void'(eng_push_planned(keys[i], 2));

  // Scheduler reset 130 ns after the header beat, and a read of LOADED in the first cycle after it
  #(header_ns + 129.0 - $realtime);
  if (map_ch != 12)
    fail($sformatf("bench error: %s: the load's last beat was accepted before the reset", what));
  beats = cs_pbeat;
  reads = reads_accepted;
  fork
    pulse_resets(0, 1, 16);
    begin
      wait (!o_rst_sched_n);
      note($sformatf("rst_sched_n falls %0.1f ns after the header beat, %0d of the load's beats accepted",
                     $realtime - header_ns, beats));
      first = push_read(16'h0004 + (12 * 2 + 1) / 32, 1);
    end
  join
  n = 0;
  while (reads_accepted == reads && !failed) begin
    @(posedge vif.clk_sched);
    n = n + 1;
    if (n > 200)
      fail($sformatf("%s: read after the reset not accepted", what));
  end
  read_ns = $realtime;

  // burst_tready rises, and a second read comes 140 ns after the first
  wait_core(40);
  eg_force_low = 0;
  #(read_ns + 140.0 - $realtime);
  second = push_read(16'h0004 + (12 * 2 + 1) / 32, 1);
  wait_resp(first);
  wait_resp(second);
  note($sformatf("LOADED after the reset reads %h, then %h", resp_vals[first][0], resp_vals[second][0]));

  // Finish the open bursts, read once more, and load the list again
  for (int i = 0; i < 4; i++)
    for (int k = 3; k < 5; k++)
      void'(eng_push_planned(keys[i], k));
  drain(what);
  quiet_begin(what);
  read_now(16'h0004 + (12 * 2 + 1) / 32, 1, tag);
  quiet_end();
  plan_list(12, 1);
  load_planned(12, 1);
endtask

// Both resets, minimum length, random start, every cycle of a crossing
task test_reset_both();
  int lists[$];
  int tag;
  int t2;
  int lx;
  int reads;
  start_run();
  lists = '{0 * 2 + 1, 9 * 2 + 0, 20 * 2 + 1, 31 * 2 + 0, 46 * 2 + 0};
  flows_range(2100, 20);
  eng_setup(CACHE_ENTRIES, 1, 5, 0);
  load_lists_now(lists);

  note("both resets at the minimum length in mid-traffic");
  for (int r = 0; r < 3; r++) begin
    run_traffic($urandom_range(900, 200), "before both resets");
    tag = push_read(16'h0000, 16);
    wait_sched($urandom_range(30, 0));
    pulse_resets(1, 1, 16);
    tag = push_read(16'h0000, 7);
    wait_resp(tag);
    wait_clear();
    drain("after both resets");
    eng_push_zombies();
    drain("stale codewords");
    quiet_begin("registers after both resets");
    read_now(16'h0000, 7, tag);
    read_now(16'h0100, 48, tag);
    read_now(16'h1000 + 2100, 20, tag);
    quiet_end();
    reload_engine_lists();
  end

  note("overlapping resets: core first, then scheduler, and the reverse");
  for (int r = 0; r < 2; r++) begin
    run_traffic(300, "before overlapping resets");
    tag = push_read(16'h0000, 16);
    wait_sched(5);
    @(negedge vif.clk_sched);
    #0.137;
    assert_resets(r == 0, r == 1);
    #(7 * SCHED_PERIOD);
    assert_resets(r == 1, r == 0);
    #(16 * SCHED_PERIOD);
    release_resets(r == 0, r == 1);
    #(9 * SCHED_PERIOD);
    release_resets(r == 1, r == 0);
    tag = push_read(16'h0000, 7);
    wait_resp(tag);
    wait_clear();
    drain("after overlapping resets");
    eng_push_zombies();
    drain("stale codewords");
    reload_engine_lists();
  end
  drain("overlapping resets");
  eng_on = 0;

  note("both resets in every cycle of a register read crossing the clocks");
  for (int o = 0; o < 28; o++) begin
    phase = $sformatf("both resets %0d clk_sched cycles into a read", o);
    reads = reads_accepted;
    tag = push_read(16'h0000, 4);
    while (reads_accepted == reads)
      @(posedge vif.clk_sched);
    wait_sched(o);
    pulse_resets(1, 1, 16);
    read_now(16'h0000, 7, t2);
    wait_clear();
  end

  note("both resets in every cycle of a MAP load crossing the clocks");
  lx = 11 * 2 + 1;
  for (int o = 0; o < 44; o++) begin
    phase = $sformatf("both resets %0d clk_sched cycles into a MAP load", o);
    reads = map_headers_seen;
    plan_list(lx / 2, lx % 2);
    void'(push_list_map(lx / 2, lx % 2));
    while (map_headers_seen == reads)
      @(posedge vif.clk_sched);
    wait_sched(o);
    pulse_resets(1, 1, 16);
    read_now(16'h0004, 3, tag);
    wait_clear();
    plan_list(lx / 2, lx % 2);
    load_planned(lx / 2, lx % 2);
    push_burst(grant_key(lx / 2, lx % 2, o % 32));
    drain("both resets MAP load");
  end
endtask

// Everything at once
task test_mixed();
  int lists[$];
  int L;
  int tag;
  int n;
  start_run();
  lists = '{0 * 2 + 0, 6 * 2 + 1, 11 * 2 + 1, 17 * 2 + 0, 24 * 2 + 1, 30 * 2 + 0, 39 * 2 + 1, 43 * 2 + 1};
  flows_range(2300, 12);
  eng_setup(10, 1, 8, 1);
  eng_new_pct = 40;
  eng_misfit_pct = 6;
  eng_bad_hcs_pct = 5;
  eng_bad_seq_pct = 5;
  eng_bad_status_pct = 5;
  eng_invalid_pct = 5;
  eng_gap_pct = 10;
  eg_ready_pct = 70;
  cm_ready_pct = 60;
  cs_gap_pct = 20;
  in_keep_junk = 1;
  load_lists_now(lists);
  note("mixed traffic with backpressure, misfits, header errors and MAP loads");
  for (int r = 0; r < 6; r++) begin
    run_traffic(700, "mixed");
    L = lists[$urandom_range(lists.size() - 1, 0)];
    if (eng_list_state[L] == LIST_READY) begin
      eng_abandon_list(L);
      n = 0;
      while (list_queued[L] > 0 && n < 20000) begin
        @(posedge vif.clk_core);
        n = n + 1;
      end
      tag = load_list(L / 2, L % 2);
    end
    tag = push_read(16'h0000, 32);
    if (r == 3) begin
      note("scheduler reset during mixed traffic");
      pulse_resets(0, 1, 16);
      reload_engine_lists();
    end
  end
  eng_on = 0;
  drain("mixed");
  eng_misfit_pct = 0;
  eng_finish_active();
  eg_ready_pct = 100;
  check_registers("mixed read-back");
endtask
