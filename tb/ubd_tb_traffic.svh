// Stimulus helpers and random traffic

typedef struct {
  int first;
  int count;
  int bytes;
  int flow;
  int ncw;
  int state;
} plan_t;

localparam int PLAN_UNUSED = 0;
localparam int PLAN_ACTIVE = 1;
localparam int PLAN_DONE = 2;
localparam int PLAN_INVALID = 3;

localparam int LIST_READY = 0;
localparam int LIST_LOADING = 1;
localparam int LIST_CLOSING = 2;
localparam int LIST_STALE = 3;

plan_t plan[int];
int_q_t plan_len[int];

// engine state
bit eng_reload = 1;
int eng_lists[$];
int eng_list_state[int];
int eng_list_tag[int];
int list_queued[int];
int list_unused[int];
int list_active[int];
int eng_active[$];
int eng_next[int];
int eng_max_open = CACHE_ENTRIES;
int eng_new_pct = 30;
int eng_gap_pct = 0;
int eng_misfit_pct = 0;
int eng_bad_status_pct = 2;
int eng_bad_hcs_pct = 0;
int eng_bad_seq_pct = 0;
int eng_invalid_pct = 0;
int eng_len_mode = 0;
int eng_ncw_min = 1;
int eng_ncw_max = 4;
int eng_flows[$];
int gen_seq[4096];
bit gen_seq_set[4096];
logic [47:0] zombie_tags[$];

function int grant_key(input int ch, input int lst, input int g);
  return ch * 64 + lst * 32 + g;
endfunction

function logic [47:0] make_tag(input int ch, input int lst, input int g, input int k, input int ms,
                                         input int n, input int st);
  logic [47:0] t;
  t = 0;
  t[5:0] = ch;
  t[6] = lst;
  t[11:7] = g;
  t[21:12] = k;
  t[33:22] = ms;
  t[44:34] = n;
  t[46:45] = st;
  t[47] = $urandom;
  return t;
endfunction

function byte_q_t rand_bytes(input int n);
  byte_q_t q;
  for (int i = 0; i < n; i++)
    q.push_back($urandom);
  return q;
endfunction

// Segment header with a right or a broken HCS
function byte_q_t header_bytes(input int seq, input bit good);
  byte_q_t h;
  logic [15:0] hcs;
  h.push_back({2'($urandom), 1'($urandom), 5'(seq >> 8)});
  h.push_back(8'(seq));
  for (int i = 0; i < 4; i++)
    h.push_back($urandom);
  hcs = crc_x25(h);
  if (!good)
    hcs = hcs ^ (16'd1 << $urandom_range(15, 0));
  h.push_back(hcs[7:0]);
  h.push_back(hcs[15:8]);
  return h;
endfunction

function int push_cw_data(input logic [47:0] tag, input byte_q_t data, input int gap, input int kind);
  int id;
  id = next_cw;
  next_cw = next_cw + 1;
  cw_db[id].tag = tag;
  cw_db[id].nbytes = tag[44:34];
  cw_db[id].gap = gap;
  cw_db[id].kind = kind;
  cw_data[id] = data;
  cw_q.push_back(id);
  if (tag[5:0] < 48) begin
    if (!list_queued.exists(tag[5:0] * 2 + tag[6]))
      list_queued[tag[5:0] * 2 + tag[6]] = 0;
    list_queued[tag[5:0] * 2 + tag[6]] = list_queued[tag[5:0] * 2 + tag[6]] + 1;
  end
  return id;
endfunction

// Codeword with random bytes, or a segment header first when it is codeword 0
function int push_cw(input int ch, input int lst, input int g, input int k, input int ms, input int n,
                               input int st, input int gap, input int seq, input bit hcs_good);
  byte_q_t d;
  byte_q_t h;
  if (k == 0 && n >= 8) begin
    h = header_bytes(seq, hcs_good);
    d = rand_bytes(n - 8);
    d = {h, d};
  end else begin
    d = rand_bytes(n);
  end
  return push_cw_data(make_tag(ch, lst, g, k, ms, n, st), d, gap, KIND_NORMAL);
endfunction

function void eng_cw_accepted(input int id);
  logic [47:0] t;
  t = cw_db[id].tag;
  if (t[5:0] < 48 && list_queued.exists(t[5:0] * 2 + t[6]))
    list_queued[t[5:0] * 2 + t[6]] = list_queued[t[5:0] * 2 + t[6]] - 1;
endfunction

// Configuration packets
function int push_pkt(input beat_q_t beats);
  int id;
  id = next_pkt;
  next_pkt = next_pkt + 1;
  pkt_beats[id] = beats;
  pkt_q.push_back(id);
  return id;
endfunction

function void push_write(input int addr, input logic [31:0] data);
  beat_q_t b;
  logic [63:0] w;
  w = {8'h02, 8'($urandom), 16'(addr), data};
  b.push_back({1'b1, w});
  void'(push_pkt(b));
endfunction

function int push_read(input int addr, input int count);
  beat_q_t b;
  logic [63:0] w;
  int tag;
  tag = next_tag % 256;
  next_tag = next_tag + 1;
  w = {$urandom, $urandom};
  w[63:56] = 8'h03;
  w[55:48] = tag;
  w[47:32] = addr;
  w[4:0] = count - 1;
  b.push_back({1'b1, w});
  void'(push_pkt(b));
  resp_done[tag] = 0;
  resp_lost[tag] = 0;
  return tag;
endfunction

// MAP load of 33 beats, or of a wrong length when beats is not 33
function void push_map(input int ch, input int lst, input logic [63:0] entries[32], input int beats);
  beat_q_t b;
  logic [63:0] w;
  w = {$urandom, $urandom};
  w[63:56] = 8'h01;
  w[53:48] = ch;
  w[47] = lst;
  b.push_back({beats == 1, w});
  for (int i = 1; i < beats; i++) begin
    w = entries[(i - 1) % 32];
    w[63:52] = $urandom;
    b.push_back({i == beats - 1, w});
  end
  void'(push_pkt(b));
endfunction

function logic [63:0] plan_entry(input int key);
  logic [63:0] e;
  e = 0;
  e[11:0] = plan[key].first;
  e[23:12] = plan[key].count;
  e[39:24] = plan[key].bytes;
  e[51:40] = plan[key].flow;
  return e;
endfunction

function int rand_len(input int mode);
  int r;
  r = $urandom_range(99, 0);
  if (mode == 1) begin
    if (r < 50)
      return $urandom_range(32, 1);
    if (r < 85)
      return $urandom_range(96, 33);
    return $urandom_range(1800, 97);
  end
  if (r < 20)
    return $urandom_range(32, 1);
  if (r < 30)
    return $urandom_range(64, 33);
  if (r < 55)
    return $urandom_range(600, 65);
  return $urandom_range(1800, 601);
endfunction

// Planned bursts for every grant of a list
function void plan_list(input int ch, input int lst);
  int key;
  int ncw;
  int n;
  int L;
  L = ch * 2 + lst;
  list_unused[L] = 0;
  list_active[L] = 0;
  for (int g = 0; g < 32; g++) begin
    key = grant_key(ch, lst, g);
    plan[key].first = $urandom_range(3000, 0);
    plan[key].count = $urandom_range(1000, 1);
    plan[key].flow = eng_flows[$urandom_range(eng_flows.size() - 1, 0)];
    plan[key].state = PLAN_UNUSED;
    ncw = $urandom_range(eng_ncw_max, eng_ncw_min);
    plan[key].ncw = ncw;
    plan_len[key] = {};
    plan[key].bytes = 0;
    for (int k = 0; k < ncw; k++) begin
      n = rand_len(eng_len_mode);
      if (k == 0 && n < 8)
        n = n + 8;
      if (ncw == 1 && n < 9)
        n = 9;
      plan_len[key].push_back(n);
      plan[key].bytes = plan[key].bytes + n;
    end
    if ($urandom_range(99, 0) < eng_invalid_pct) begin
      plan[key].state = PLAN_INVALID;
      if ($urandom_range(1, 0))
        plan[key].count = 0;
      else
        plan[key].bytes = $urandom_range(8, 0);
    end else begin
      list_unused[L] = list_unused[L] + 1;
    end
  end
endfunction

function int load_list(input int ch, input int lst);
  logic [63:0] e[32];
  int L;
  int tag;
  plan_list(ch, lst);
  for (int g = 0; g < 32; g++)
    e[g] = plan_entry(grant_key(ch, lst, g));
  push_map(ch, lst, e, 33);
  tag = push_read(16'h0004 + (ch * 2 + lst) / 32, 1);
  L = ch * 2 + lst;
  eng_list_state[L] = LIST_LOADING;
  eng_list_tag[L] = tag;
  return tag;
endfunction

function void eng_add_list(input int ch, input int lst);
  eng_lists.push_back(ch * 2 + lst);
  eng_list_state[ch * 2 + lst] = LIST_STALE;
endfunction

// Codeword k of a planned burst
function int eng_push_planned(input int key, input int k);
  int ch, lst, g, ms, n, st, seq, flow, r;
  bit good;
  ch = key / 64;
  lst = (key / 32) % 2;
  g = key % 32;
  ms = plan[key].first + $urandom_range(plan[key].count - 1, 0);
  n = plan_len[key][k];
  r = $urandom_range(99, 0);
  st = (r < eng_bad_status_pct) ? $urandom_range(3, 2) : ((r < 25) ? 1 : 0);
  seq = 0;
  good = 1;
  if (k == 0) begin
    flow = plan[key].flow;
    if (!gen_seq_set[flow]) begin
      gen_seq[flow] = $urandom_range(8191, 0);
      gen_seq_set[flow] = 1;
    end
    seq = gen_seq[flow];
    if ($urandom_range(99, 0) < eng_bad_seq_pct)
      seq = (seq + $urandom_range(200, 1)) % 8192;
    good = $urandom_range(99, 0) >= eng_bad_hcs_pct;
    if (good)
      gen_seq[flow] = (seq + 1) % 8192;
  end
  return push_cw(ch, lst, g, k, ms, n, st, ($urandom_range(99, 0) < eng_gap_pct) ? $urandom_range(3, 1) : 0,
                 seq, good);
endfunction

function void eng_retire(input int idx);
  int key;
  key = eng_active[idx];
  plan[key].state = PLAN_DONE;
  list_active[key / 32] = list_active[key / 32] - 1;
  eng_active.delete(idx);
endfunction

function int eng_sent_bytes(input int key);
  int s;
  s = 0;
  for (int k = 0; k < eng_next[key]; k++)
    s = s + plan_len[key][k];
  return s;
endfunction

// Codewords that break one fit rule each
function void eng_push_misfit();
  int kind, idx, key, ch, lst, g, k, n, ms, L;
  bit found;
  kind = $urandom_range(9, 0);
  if (eng_active.size() == 0 && (kind == 1 || kind == 3 || kind == 4 || kind == 8))
    kind = 0;
  idx = (eng_active.size() > 0) ? $urandom_range(eng_active.size() - 1, 0) : 0;
  key = (eng_active.size() > 0) ? eng_active[idx] : 0;
  case (kind)
    1: begin
      void'(push_cw(key / 64, (key / 32) % 2, key % 32, eng_next[key], plan[key].first,
                    $urandom_range(2047, 1801), 0, 0, 0, 1));
      eng_retire(idx);
    end
    3: begin
      ms = ($urandom_range(1, 0) && plan[key].first > 0) ? plan[key].first - 1 : plan[key].first + plan[key].count;
      void'(push_cw(key / 64, (key / 32) % 2, key % 32, eng_next[key], ms, $urandom_range(64, 1), 0, 0, 0, 1));
      eng_retire(idx);
    end
    4: begin
      n = plan[key].bytes - eng_sent_bytes(key) + $urandom_range(40, 1);
      if (n > 1800)
        n = 1800;
      if (eng_sent_bytes(key) + n <= plan[key].bytes)
        void'(push_cw(key / 64, (key / 32) % 2, key % 32, eng_next[key] + 1, plan[key].first, 20, 0, 0, 0, 1));
      else
        void'(push_cw(key / 64, (key / 32) % 2, key % 32, eng_next[key], plan[key].first, n, 0, 0, 0, 1));
      eng_retire(idx);
    end
    6: begin
      if (eng_active.size() > 0 && $urandom_range(1, 0)) begin
        void'(push_cw(key / 64, (key / 32) % 2, key % 32, 0, plan[key].first, $urandom_range(100, 8), 0, 0, 0, 1));
        eng_retire(idx);
      end else begin
        found = 0;
        foreach (plan[kk]) begin
          if (!found && plan[kk].state == PLAN_DONE && eng_list_state.exists(kk / 32) && eng_list_state[kk / 32] == LIST_READY) begin
            void'(push_cw(kk / 64, (kk / 32) % 2, kk % 32, 0, plan[kk].first, $urandom_range(100, 8), 0, 0, 0, 1));
            found = 1;
          end
        end
      end
    end
    8: begin
      void'(push_cw(key / 64, (key / 32) % 2, key % 32, eng_next[key] + 1, plan[key].first, 10, 0, 0, 0, 1));
      eng_retire(idx);
    end
    2, 5, 7, 9: begin
      found = 0;
      foreach (eng_lists[i]) begin
        L = eng_lists[i];
        if (!found && eng_list_state[L] == LIST_READY && $urandom_range(2, 0) == 0) begin
          g = $urandom_range(31, 0);
          key = grant_key(L / 2, L % 2, g);
          if (kind == 2) begin
            void'(push_cw(47, 1, g, 0, 5, $urandom_range(90, 8), 0, 0, 0, 1));
            found = 1;
          end else if (kind == 5 && plan[key].state == PLAN_UNUSED) begin
            void'(push_cw(L / 2, L % 2, g, 0, plan[key].first, $urandom_range(7, 1), 0, 0, 0, 1));
            found = 1;
          end else if (kind == 7 && plan[key].state == PLAN_UNUSED) begin
            void'(push_cw(L / 2, L % 2, g, $urandom_range(3, 1), plan[key].first, 30, 0, 0, 0, 1));
            found = 1;
          end else if (kind == 9 && (plan[key].state == PLAN_DONE || plan[key].state == PLAN_INVALID)) begin
            void'(push_cw(L / 2, L % 2, g, $urandom_range(4, 1), plan[key].first, 30, 0, 0, 0, 1));
            found = 1;
          end
        end
      end
      if (!found)
        void'(push_cw($urandom_range(63, 48), $urandom_range(1, 0), $urandom_range(31, 0), 0, 0,
                      $urandom_range(200, 1), 0, 0, 0, 1));
    end
    default: begin
      void'(push_cw($urandom_range(63, 48), $urandom_range(1, 0), $urandom_range(31, 0), $urandom_range(3, 0),
                    $urandom_range(4095, 0), $urandom_range(200, 1), $urandom_range(3, 0), 0, 0, 1));
    end
  endcase
endfunction

// One engine decision, made from the ingress driver when its queue runs low
function void eng_step();
  int L;
  int cand[$];
  int g0;
  int key;
  int idx;
  int k;
  bit can_new;
  if (eng_pause)
    return;
  foreach (eng_lists[i]) begin
    L = eng_lists[i];
    if (eng_list_state[L] == LIST_LOADING) begin
      if (resp_done[eng_list_tag[L]])
        eng_list_state[L] = LIST_READY;
      else if (resp_lost[eng_list_tag[L]])
        eng_list_state[L] = LIST_STALE;
    end
    if (eng_reload && eng_list_state[L] == LIST_READY && list_unused[L] == 0 && list_active[L] == 0 &&
        list_queued[L] == 0)
      void'(load_list(L / 2, L % 2));
    if (eng_list_state[L] == LIST_READY && list_unused[L] > 0)
      cand.push_back(L);
  end
  can_new = eng_active.size() < eng_max_open && cand.size() > 0;
  if (!can_new && eng_active.size() == 0)
    return;
  if (eng_misfit_pct > 0 && $urandom_range(99, 0) < eng_misfit_pct) begin
    eng_push_misfit();
    return;
  end
  if (can_new && (eng_active.size() == 0 || $urandom_range(99, 0) < eng_new_pct)) begin
    L = cand[$urandom_range(cand.size() - 1, 0)];
    g0 = $urandom_range(31, 0);
    for (int i = 0; i < 32; i++) begin
      key = grant_key(L / 2, L % 2, (g0 + i) % 32);
      if (plan[key].state == PLAN_UNUSED) begin
        plan[key].state = PLAN_ACTIVE;
        list_unused[L] = list_unused[L] - 1;
        eng_next[key] = 1;
        void'(eng_push_planned(key, 0));
        if (plan[key].ncw == 1) begin
          plan[key].state = PLAN_DONE;
        end else begin
          eng_active.push_back(key);
          list_active[L] = list_active[L] + 1;
        end
        break;
      end
    end
  end else begin
    idx = $urandom_range(eng_active.size() - 1, 0);
    key = eng_active[idx];
    k = eng_next[key];
    void'(eng_push_planned(key, k));
    eng_next[key] = k + 1;
    if (k + 1 == plan[key].ncw)
      eng_retire(idx);
  end
endfunction

// Open bursts become stale codewords that the decoder still sends after a core reset
function void eng_core_reset();
  int key;
  foreach (eng_active[i]) begin
    key = eng_active[i];
    zombie_tags.push_back(make_tag(key / 64, (key / 32) % 2, key % 32, eng_next[key], plan[key].first,
                                   plan_len[key][eng_next[key]], 0));
    plan[key].state = PLAN_DONE;
  end
  eng_active = {};
  foreach (eng_lists[i]) begin
    eng_list_state[eng_lists[i]] = LIST_STALE;
    list_active[eng_lists[i]] = 0;
  end
  for (int f = 0; f < 4096; f++)
    gen_seq_set[f] = 0;
endfunction

function void eng_push_zombies();
  logic [47:0] t;
  while (zombie_tags.size() > 0) begin
    t = zombie_tags.pop_front();
    void'(push_cw_data(t, rand_bytes(t[44:34]), 0, KIND_NORMAL));
  end
endfunction

// Waits, each with its own limit
task wait_resp(input int tag);
  int n;
  n = 0;
  while (!resp_done[tag] && !resp_lost[tag]) begin
    @(posedge vif.clk_sched);
    n = n + 1;
    if (n > 20000) begin
      fail($sformatf("no response to the read with tag %0d", tag));
      return;
    end
  end
endtask

task wait_core(input int cycles);
  repeat (cycles) @(posedge vif.clk_core);
endtask

task wait_sched(input int cycles);
  repeat (cycles) @(posedge vif.clk_sched);
endtask

task wait_cfg_idle();
  int n;
  n = 0;
  while (pkt_q.size() > 0 || cs_cur >= 0) begin
    @(posedge vif.clk_sched);
    n = n + 1;
    if (n > 40000) begin
      fail("configuration requests not accepted");
      return;
    end
  end
endtask

// Ingress idle and every complete word out
task drain(input string why);
  int n;
  int idle;
  n = 0;
  idle = 0;
  eng_pause = 1;
  while (idle < 40) begin
    @(posedge vif.clk_core);
    n = n + 1;
    if (cw_q.size() == 0 && in_cur < 0 && words_pending() == 0 && !o_cw_tvalid)
      idle = idle + 1;
    else
      idle = 0;
    if (n > 60000) begin
      fail($sformatf("drain for %s timed out: %0d codewords queued, words pending:%s", why, cw_q.size(),
                     pending_report()));
      return;
    end
  end
endtask

task quiet_begin(input string why);
  drain(why);
  quiet_mode = 1;
endtask

task quiet_end();
  quiet_mode = 0;
  eng_pause = 0;
endtask

task read_now(input int addr, input int count, output int tag);
  tag = push_read(addr, count);
  wait_resp(tag);
endtask

// Quiet read-back of every register kind
task check_registers(input string why);
  int tag;
  int L;
  quiet_begin(why);
  read_now(16'h0000, 7, tag);
  read_now(16'h0100, 24, tag);
  read_now(16'h0118, 24, tag);
  foreach (eng_lists[i]) begin
    L = eng_lists[i];
    if (eng_list_state[L] == LIST_READY) begin
      read_now(16'h4000 + 64 * L, 32, tag);
      read_now(16'h4020 + 64 * L, 32, tag);
    end
  end
  foreach (eng_flows[i])
    read_now(16'h1000 + eng_flows[i], 1, tag);
  quiet_end();
endtask

task load_lists_now(input int lists[$]);
  int tags[$];
  foreach (lists[i]) begin
    if (!eng_list_state.exists(lists[i]))
      eng_add_list(lists[i] / 2, lists[i] % 2);
    tags.push_back(load_list(lists[i] / 2, lists[i] % 2));
  end
  foreach (tags[i])
    wait_resp(tags[i]);
  foreach (lists[i])
    if (resp_done[eng_list_tag[lists[i]]])
      eng_list_state[lists[i]] = LIST_READY;
endtask

task reload_engine_lists();
  int lists[$];
  foreach (eng_lists[i])
    if (eng_list_state[eng_lists[i]] != LIST_READY)
      lists.push_back(eng_lists[i]);
  load_lists_now(lists);
endtask

// Run the engine until a number of ingress beats were accepted
task run_traffic(input longint beats, input string why);
  longint start;
  longint t0;
  start = beats_accepted;
  t0 = cyc_core;
  eng_on = 1;
  eng_pause = 0;
  while (beats_accepted - start < beats) begin
    @(posedge vif.clk_core);
    if (cyc_core - t0 > 20 * beats + 20000) begin
      fail($sformatf("traffic for %s stuck: %0d of %0d beats accepted", why, beats_accepted - start, beats));
      return;
    end
  end
endtask
