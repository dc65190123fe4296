// Reference state and scoreboard

typedef byte unsigned byte_q_t[$];
typedef int int_q_t[$];

localparam int OPEN = 0;
localparam int ENDED = 1;
localparam int TRUNC = 2;

localparam int KIND_NORMAL = 0;
localparam int KIND_PROBE = 1;

typedef struct {
  int first;
  int count;
  int bytes;
  int flow;
  bit valid;
  bit used;
  bit known;
  int open_burst;
  int last_burst;
  bit slot_known;
  int slot;
} grant_t;

typedef struct {
  longint opens;
  longint expires;
  int request;
} cmd_credit_t;

typedef struct {
  int ch;
  int lst;
  int grant;
  int flow;
  int grant_bytes;
  int so_far;
  int next_index;
  int state;
  bit f_decode;
  bit f_header;
  bit f_seq;
  int tid;
  int words_out;
  bit optional;
  longint cw0_cycle;
  bit timed;
} burst_t;

// grant lists
grant_t gtab[48][2][32];
grant_t gbackup[48][2][32];
bit list_loaded[48][2];
bit list_known[48][2];
bit list_window[48][2];
bit list_backup[48][2];
bit list_strict_unloaded[48][2];

// sequence table
bit seq_set[4096];
int seq_val[4096];
bit seq_set_known[4096];
bit seq_val_known[4096];
bit seq_alt_valid[4096];
bit seq_alt_set[4096];
int seq_alt_val[4096];
longint seq_last_write[4096];
longint seq_last_cw0[4096];

// counters and status
int misfit_count[49];
bit misfit_known[49];
bit status_malformed = 0;
bit status_known = 1;
bit status_clearing = 0;

// bursts
burst_t bursts[int];
byte_q_t pay[int];
int_q_t stamps[int];
int next_burst = 0;
int tid_burst[256];
int open_count = 0;
int held_count = 0;
int burst_ends = 0;
longint credit_from[$];
longint credit_to[$];
cmd_credit_t cmd_credits[$];
int cmd_credits_made = 0;
int cfg_request = 0;
longint beats_accepted = 0;
longint last_stamp = -1;
int words_checked = 0;
int bursts_done = 0;
int latency_worst = 0;
int latency_count = 0;
bit quiet_mode = 0;

// MAP load being received
int map_ch = -1;
int map_lst = 0;
logic [63:0] map_entries[32];

// CRC-16 of ITU-T X.25, least significant bit first
function logic [15:0] crc_x25(input byte_q_t data);
  logic [15:0] crc;
  crc = 16'hFFFF;
  foreach (data[i]) begin
    crc = crc ^ {8'h00, data[i]};
    for (int j = 0; j < 8; j++) begin
      if (crc[0])
        crc = (crc >> 1) ^ 16'h8408;
      else
        crc = crc >> 1;
    end
  end
  return ~crc;
endfunction

function void model_init();
  for (int c = 0; c < 48; c++) begin
    for (int l = 0; l < 2; l++) begin
      list_loaded[c][l] = 0;
      list_known[c][l] = 1;
      list_window[c][l] = 0;
      list_backup[c][l] = 0;
      list_strict_unloaded[c][l] = 0;
      for (int g = 0; g < 32; g++) begin
        gtab[c][l][g] = '{default: 0};
        gtab[c][l][g].open_burst = -1;
        gtab[c][l][g].last_burst = -1;
      end
    end
  end
  for (int f = 0; f < 4096; f++) begin
    seq_set[f] = 0;
    seq_val[f] = 0;
    seq_set_known[f] = 1;
    seq_val_known[f] = 0;
    seq_alt_valid[f] = 0;
    seq_alt_set[f] = 0;
    seq_alt_val[f] = 0;
    seq_last_write[f] = -100000;
    seq_last_cw0[f] = -100000;
  end
  for (int i = 0; i < 49; i++) begin
    misfit_count[i] = 0;
    misfit_known[i] = 1;
  end
  for (int t = 0; t < 256; t++)
    tid_burst[t] = -1;
  status_malformed = 0;
  status_known = 1;
endfunction

function void count_misfit(input int ch);
  int i;
  i = (ch < 48) ? ch : 48;
  if (misfit_count[i] < 16'hFFFF)
    misfit_count[i] = misfit_count[i] + 1;
endfunction

// A burst end excuses one stall cycle, taken within 16 cycles of its last beat
function void add_credit(input longint from);
  credit_from.push_back(from);
  credit_to.push_back(from + 16);
endfunction

// A configuration command excuses one stall cycle from the acceptance of its request beat. Its credit is
// given a deadline once a later response shows that the command has left the command buffer.
function void add_cmd_credits(input int count);
  cmd_credit_t c;
  c.opens = cyc_core;
  c.expires = 64'h7FFF_FFFF_FFFF_FFFF;
  c.request = cfg_request;
  for (int i = 0; i < count; i++)
    cmd_credits.push_back(c);
  cmd_credits_made = cmd_credits_made + count;
endfunction

function void limit_cmd_credits(input int last_request, input longint expires);
  int i;
  i = 0;
  while (i < cmd_credits.size()) begin
    if (cmd_credits[i].request <= last_request && cmd_credits[i].expires > expires)
      cmd_credits[i].expires = expires;
    if (cmd_credits[i].expires < cyc_core)
      cmd_credits.delete(i);
    else
      i = i + 1;
  end
endfunction

// Take the open credit that expires first
function bit take_credit();
  int pick;
  int i;
  while (credit_to.size() > 0 && credit_to[0] < cyc_core) begin
    void'(credit_from.pop_front());
    void'(credit_to.pop_front());
  end
  i = 0;
  while (i < cmd_credits.size()) begin
    if (cmd_credits[i].expires < cyc_core)
      cmd_credits.delete(i);
    else
      i = i + 1;
  end
  pick = -1;
  foreach (cmd_credits[j])
    if (cmd_credits[j].opens <= cyc_core && (pick < 0 || cmd_credits[j].expires < cmd_credits[pick].expires))
      pick = j;
  if (credit_from.size() > 0 && credit_from[0] <= cyc_core && (pick < 0 || credit_to[0] <= cmd_credits[pick].expires)) begin
    void'(credit_from.pop_front());
    void'(credit_to.pop_front());
    return 1;
  end
  if (pick < 0)
    return 0;
  cmd_credits.delete(pick);
  return 1;
endfunction

// Close a burst as truncated, keeping its bytes
function void burst_truncate(input int b);
  if (bursts[b].state != OPEN)
    return;
  bursts[b].state = TRUNC;
  stamps[b].push_back(-1);
  gtab[bursts[b].ch][bursts[b].lst][bursts[b].grant].open_burst = -1;
  open_count = open_count - 1;
  burst_ends = burst_ends + 1;
  add_credit(cyc_core);
endfunction

// Drop every burst without a last word
function void drop_all_bursts();
  int ids[$];
  foreach (bursts[b])
    ids.push_back(b);
  foreach (ids[i]) begin
    bursts.delete(ids[i]);
    pay.delete(ids[i]);
    stamps.delete(ids[i]);
  end
  for (int t = 0; t < 256; t++)
    tid_burst[t] = -1;
  open_count = 0;
  held_count = 0;
endfunction

function void model_core_reset();
  drop_all_bursts();
  for (int c = 0; c < 48; c++) begin
    for (int l = 0; l < 2; l++) begin
      list_loaded[c][l] = 0;
      list_known[c][l] = 1;
      list_window[c][l] = 0;
      list_backup[c][l] = 0;
      list_strict_unloaded[c][l] = 0;
      for (int g = 0; g < 32; g++) begin
        gtab[c][l][g].known = 0;
        gtab[c][l][g].open_burst = -1;
        gtab[c][l][g].last_burst = -1;
        gtab[c][l][g].slot_known = 0;
      end
    end
  end
  for (int f = 0; f < 4096; f++) begin
    seq_set[f] = 0;
    seq_set_known[f] = 1;
    seq_val_known[f] = 0;
    seq_alt_valid[f] = 0;
  end
  for (int i = 0; i < 49; i++) begin
    misfit_count[i] = 0;
    misfit_known[i] = 1;
  end
  status_malformed = 0;
  status_known = 1;
  status_clearing = 1;
  map_ch = -1;
endfunction

// Append codeword bytes to a burst with the ingress beat that completes each word
function void burst_append(input int b, input int id, input int from, input longint first_beat);
  int n;
  int p;
  n = cw_data[id].size();
  for (int q = from; q < n; q++) begin
    pay[b].push_back(cw_data[id][q]);
    p = pay[b].size();
    if (p % 32 == 0)
      stamps[b].push_back(first_beat + q / 32);
  end
  bursts[b].so_far = bursts[b].so_far + n;
  if (bursts[b].so_far == bursts[b].grant_bytes) begin
    if (pay[b].size() % 32 != 0)
      stamps[b].push_back(first_beat + (n - 1) / 32);
    bursts[b].state = ENDED;
    gtab[bursts[b].ch][bursts[b].lst][bursts[b].grant].open_burst = -1;
    open_count = open_count - 1;
    burst_ends = burst_ends + 1;
    add_credit(cyc_core + (n - 1) / 32);
  end
endfunction

function void header_check(input int b, input int id);
  byte_q_t hdr;
  logic [15:0] hcs;
  logic [15:0] got;
  int flow;
  int seq;
  for (int i = 0; i < 6; i++)
    hdr.push_back(cw_data[id][i]);
  hcs = crc_x25(hdr);
  got = {cw_data[id][7], cw_data[id][6]};
  flow = bursts[b].flow;
  seq = {cw_data[id][0][4:0], cw_data[id][1]};
  if (cyc_core - seq_last_write[flow] < 110)
    fail($sformatf("bench error: codeword 0 of flow %0d within 110 cycles of its SEQ write", flow));
  seq_last_cw0[flow] = cyc_core;
  if (!seq_set_known[flow] || seq_alt_valid[flow] || (seq_set[flow] && !seq_val_known[flow]))
    fail($sformatf("bench error: flow %0d used while its SEQ entry is unknown", flow));
  if (hcs != got) begin
    bursts[b].f_header = 1;
  end else begin
    if (seq_set[flow] && seq != seq_val[flow])
      bursts[b].f_seq = 1;
    seq_set[flow] = 1;
    seq_val[flow] = (seq + 1) % 8192;
    seq_val_known[flow] = 1;
  end
endfunction

// Decide fit or misfit when a codeword's first beat is accepted
function void model_codeword(input int id);
  logic [47:0] tag;
  int ch, lst, g, k, ms, n, st;
  bit fit;
  int b;
  int so_far;
  grant_t e;
  tag = cw_db[id].tag;
  ch = tag[5:0];
  lst = tag[6];
  g = tag[11:7];
  k = tag[21:12];
  ms = tag[33:22];
  n = tag[44:34];
  st = tag[46:45];
  if (ch < 48 && list_window[ch][lst]) begin
    if (cw_db[id].kind == KIND_PROBE) begin
      probe_in_window(id);
      return;
    end
    if (old_entry_may_fit(id))
      fail($sformatf("bench error: codeword on channel %0d list %0d during its MAP load window", ch, lst));

    // A misfit against the old entry and against the unloaded list alike
    count_misfit(ch);
    misfits_seen = misfits_seen + 1;
    return;
  end
  if (ch < 48 && !list_known[ch][lst])
    fail($sformatf("bench error: codeword on channel %0d list %0d whose loaded flag is unknown", ch, lst));
  fit = 1;
  if (ch >= 48 || n < 1 || n > 1800) begin
    fit = 0;
  end else begin
    e = gtab[ch][lst][g];
    if (!list_loaded[ch][lst] || !e.valid) begin
      fit = 0;
    end else begin
      if (!e.known)
        fail($sformatf("bench error: loaded entry %0d/%0d/%0d unknown", ch, lst, g));
      if (ms < e.first || ms >= e.first + e.count)
        fit = 0;
      so_far = 0;
      if (k > 0 && e.open_burst >= 0)
        so_far = bursts[e.open_burst].so_far;
      if (so_far + n > e.bytes)
        fit = 0;
      if (k == 0) begin
        if (e.used || n < 8)
          fit = 0;
        if (fit && held_count >= 256) begin
          if (open_count >= 256)
            fit = 0;
          else
            fail("bench error: codeword 0 while a slot may or may not be free");
        end
      end else begin
        if (!e.used || e.open_burst < 0)
          fit = 0;
        else if (k != bursts[e.open_burst].next_index)
          fit = 0;
      end
    end
  end
  if (!fit) begin
    count_misfit(ch);
    misfits_seen = misfits_seen + 1;
    if (ch < 48 && gtab[ch][lst][g].open_burst >= 0)
      burst_truncate(gtab[ch][lst][g].open_burst);
    return;
  end
  accepted_cws = accepted_cws + 1;
  if (k == 0) begin
    b = next_burst;
    next_burst = next_burst + 1;
    bursts[b] = '{default: 0};
    bursts[b].ch = ch;
    bursts[b].lst = lst;
    bursts[b].grant = g;
    bursts[b].flow = gtab[ch][lst][g].flow;
    bursts[b].grant_bytes = gtab[ch][lst][g].bytes;
    bursts[b].next_index = 1;
    bursts[b].state = OPEN;
    bursts[b].tid = -1;
    bursts[b].cw0_cycle = cyc_core;
    bursts[b].timed = (n >= 40) && latency_armed;
    pay[b] = {};
    stamps[b] = {};
    gtab[ch][lst][g].used = 1;
    gtab[ch][lst][g].open_burst = b;
    gtab[ch][lst][g].last_burst = b;
    gtab[ch][lst][g].slot_known = 0;
    open_count = open_count + 1;
    held_count = held_count + 1;
    header_check(b, id);
    if (st >= 2)
      bursts[b].f_decode = 1;
    burst_append(b, id, 8, beats_accepted);
  end else begin
    b = gtab[ch][lst][g].open_burst;
    bursts[b].next_index = k + 1;
    if (st >= 2)
      bursts[b].f_decode = 1;
    burst_append(b, id, 0, beats_accepted);
  end
endfunction

// Whether a codeword inside a MAP load's window could fit the entry that the load replaces
function bit old_entry_may_fit(input int id);
  logic [47:0] tag;
  int ch, lst, g, k, ms, n;
  int b;
  grant_t e;
  tag = cw_db[id].tag;
  ch = tag[5:0];
  lst = tag[6];
  g = tag[11:7];
  k = tag[21:12];
  ms = tag[33:22];
  n = tag[44:34];
  e = gbackup[ch][lst][g];
  if (!list_backup[ch][lst] || !e.valid || n < 1 || n > 1800 || ms < e.first || ms >= e.first + e.count)
    return 0;
  if (k == 0)
    return !e.used && n >= 8 && n <= e.bytes;
  if (!e.used || e.open_burst < 0)
    return 0;
  b = e.open_burst;
  if (!bursts.exists(b))
    return 1;
  return k == bursts[b].next_index && bursts[b].so_far + n <= e.bytes;
endfunction

// A probe codeword met a MAP load inside its window: it may have been checked
// against the old entry or be a misfit, so it opens an optional burst.
function void probe_in_window(input int id);
  logic [47:0] tag;
  int ch, lst, g, n, ms;
  int b;
  grant_t e;
  tag = cw_db[id].tag;
  ch = tag[5:0];
  lst = tag[6];
  g = tag[11:7];
  ms = tag[33:22];
  n = tag[44:34];
  misfit_known[ch] = 0;
  probe_burst = -1;
  if (!list_backup[ch][lst])
    return;
  e = gbackup[ch][lst][g];
  if (tag[21:12] != 0 || !e.valid || e.used || n < 8 || n >= e.bytes || ms < e.first || ms >= e.first + e.count)
    return;
  b = next_burst;
  next_burst = next_burst + 1;
  bursts[b] = '{default: 0};
  bursts[b].ch = ch;
  bursts[b].lst = lst;
  bursts[b].grant = g;
  bursts[b].flow = e.flow;
  bursts[b].grant_bytes = e.bytes;
  bursts[b].state = OPEN;
  bursts[b].tid = -1;
  bursts[b].optional = 1;
  pay[b] = {};
  stamps[b] = {};
  for (int q = 8; q < n; q++) begin
    pay[b].push_back(cw_data[id][q]);
    if (pay[b].size() % 32 == 0)
      stamps[b].push_back(beats_accepted + q / 32);
  end
  bursts[b].so_far = n;
  bursts[b].state = TRUNC;
  stamps[b].push_back(-1);
  probe_burst = b;
endfunction

// Egress word against the burst its slot names
function int bind_tid(input int tid, input logic [255:0] data, input logic [31:0] keep,
                                input logic last, input logic [15:0] user);
  string s;
  int shown;
  foreach (bursts[b]) begin
    if (bursts[b].tid < 0 && bursts[b].words_out == 0 && stamps[b].size() > 0) begin
      if (word_matches(b, 0, data, keep, last, user) == "")
        return b;
    end
  end
  s = $sformatf("egress word on tid %0d matches no burst without a slot: keep %h last %0d user %h data %h",
                tid, keep, last, user, data);
  shown = 0;
  foreach (bursts[b]) begin
    if (bursts[b].tid < 0 && bursts[b].words_out == 0 && stamps[b].size() > 0 && shown < 4) begin
      s = {s, $sformatf("; burst %0d (ch %0d list %0d grant %0d): %s", b, bursts[b].ch, bursts[b].lst,
                        bursts[b].grant, word_matches(b, 0, data, keep, last, user))};
      shown = shown + 1;
    end
  end
  fail(s);
  return -1;
endfunction

function string word_matches(input int b, input int w, input logic [255:0] data,
                                       input logic [31:0] keep, input logic last, input logic [15:0] user);
  int len;
  int lo;
  int cnt;
  bit is_last;
  logic [31:0] exp_keep;
  logic [15:0] exp_user;
  len = pay[b].size();
  lo = 32 * w;
  cnt = len - lo;
  if (cnt > 32)
    cnt = 32;
  is_last = (bursts[b].state != OPEN) && (w == stamps[b].size() - 1);
  if (bursts[b].state == TRUNC && is_last)
    cnt = len - lo;
  exp_keep = (cnt >= 32) ? 32'hFFFF_FFFF : ((32'd1 << cnt) - 1);
  exp_user = {4'd0, bursts[b].flow[11:0]};
  if (is_last)
    exp_user[15:12] = {bursts[b].state == TRUNC, bursts[b].f_seq, bursts[b].f_header, bursts[b].f_decode};
  if (keep != exp_keep)
    return $sformatf("word %0d tkeep expected %h got %h", w, exp_keep, keep);
  if (last != is_last)
    return $sformatf("word %0d tlast expected %0d got %0d", w, is_last, last);
  if (user != exp_user)
    return $sformatf("word %0d tuser expected %h got %h", w, exp_user, user);
  for (int i = 0; i < cnt; i++) begin
    if (data[8*i +: 8] != pay[b][lo + i])
      return $sformatf("word %0d byte %0d expected %h got %h", w, i, pay[b][lo + i], data[8*i +: 8]);
  end
  return "";
endfunction

function void egress_word(input int tid, input logic [255:0] data, input logic [31:0] keep,
                                    input logic last, input logic [15:0] user);
  int b;
  int w;
  longint st;
  string err;
  b = tid_burst[tid];
  if (b < 0) begin
    b = bind_tid(tid, data, keep, last, user);
    if (b < 0)
      return;
    bursts[b].tid = tid;
    tid_burst[tid] = b;
    if (gtab[bursts[b].ch][bursts[b].lst][bursts[b].grant].last_burst == b) begin
      gtab[bursts[b].ch][bursts[b].lst][bursts[b].grant].slot_known = 1;
      gtab[bursts[b].ch][bursts[b].lst][bursts[b].grant].slot = tid;
    end
    if (bursts[b].timed) begin
      if (cyc_core - bursts[b].cw0_cycle > latency_worst)
        latency_worst = cyc_core - bursts[b].cw0_cycle;
      latency_count = latency_count + 1;
    end
  end
  w = bursts[b].words_out;
  if (w >= stamps[b].size()) begin
    fail($sformatf("egress word %0d of burst %0d (tid %0d) before its bytes were accepted: keep %h last %0d",
                   w, b, tid, keep, last));
    return;
  end
  err = word_matches(b, w, data, keep, last, user);
  if (err != "") begin
    fail($sformatf("burst %0d (ch %0d list %0d grant %0d flow %0d, tid %0d): %s", b, bursts[b].ch, bursts[b].lst,
                   bursts[b].grant, bursts[b].flow, tid, err));
    return;
  end
  st = stamps[b][w];
  if (st >= 0) begin
    if (st >= beats_accepted)
      fail($sformatf("burst %0d word %0d left before the ingress beat %0d that completes it", b, w, st));
    if (st < last_stamp)
      fail($sformatf("burst %0d word %0d (completed by beat %0d) left after a word completed by beat %0d",
                     b, w, st, last_stamp));
    last_stamp = st;
  end
  bursts[b].words_out = w + 1;
  words_checked = words_checked + 1;
  if (last) begin
    tid_burst[tid] = -1;
    bursts_done = bursts_done + 1;
    if (!bursts[b].optional)
      held_count = held_count - 1;
    if (!bursts[b].optional) begin
      bursts.delete(b);
      pay.delete(b);
      stamps.delete(b);
    end
  end
endfunction

// Words that are complete but have not left
function int words_pending();
  int n;
  n = 0;
  foreach (bursts[b]) begin
    if (!bursts[b].optional)
      n = n + stamps[b].size() - bursts[b].words_out;
  end
  return n;
endfunction

function string pending_report();
  string s;
  int shown;
  s = "";
  shown = 0;
  foreach (bursts[b]) begin
    if (!bursts[b].optional && stamps[b].size() > bursts[b].words_out && shown < 6) begin
      s = {s, $sformatf(" burst %0d (ch %0d list %0d grant %0d state %0d tid %0d) has %0d of %0d words out;",
                        b, bursts[b].ch, bursts[b].lst, bursts[b].grant, bursts[b].state, bursts[b].tid,
                        bursts[b].words_out, stamps[b].size())};
      shown = shown + 1;
    end
  end
  return s;
endfunction

// Configuration request effects, in the order packets are accepted
function logic [63:0] entry_bits(input grant_t e);
  logic [63:0] v;
  v = 0;
  v[11:0] = e.first;
  v[23:12] = e.count;
  v[39:24] = e.bytes;
  v[51:40] = e.flow;
  v[52] = e.valid;
  v[53] = e.used;
  v[61:54] = e.slot;
  return v;
endfunction

function void map_header(input int ch, input int lst);
  for (int g = 0; g < 32; g++) begin
    gbackup[ch][lst][g] = gtab[ch][lst][g];
    if (gtab[ch][lst][g].open_burst >= 0)
      burst_truncate(gtab[ch][lst][g].open_burst);
    gtab[ch][lst][g].known = 0;
    gtab[ch][lst][g].last_burst = -1;
    gtab[ch][lst][g].slot_known = 0;
  end
  list_backup[ch][lst] = list_loaded[ch][lst];
  list_loaded[ch][lst] = 0;
  list_known[ch][lst] = 1;
  list_window[ch][lst] = 1;
  list_strict_unloaded[ch][lst] = 0;
endfunction

function void map_complete(input int ch, input int lst);
  for (int g = 0; g < 32; g++) begin
    gtab[ch][lst][g].first = map_entries[g][11:0];
    gtab[ch][lst][g].count = map_entries[g][23:12];
    gtab[ch][lst][g].bytes = map_entries[g][39:24];
    gtab[ch][lst][g].flow = map_entries[g][51:40];
    gtab[ch][lst][g].valid = (map_entries[g][23:12] != 0) && (map_entries[g][39:24] >= 9);
    gtab[ch][lst][g].used = 0;
    gtab[ch][lst][g].known = 1;
    gtab[ch][lst][g].open_burst = -1;
    gtab[ch][lst][g].last_burst = -1;
    gtab[ch][lst][g].slot_known = 0;
  end
  list_loaded[ch][lst] = 1;
endfunction

function void reg_write(input int addr, input logic [31:0] data);
  if (addr == 16'h0001) begin
    if (data[0]) begin
      status_malformed = 0;
      status_known = 1;
      pending_writes.push_back(addr);
    end
  end else if (addr == 16'h0003) begin
    misfit_count[48] = 0;
    misfit_known[48] = 1;
    pending_writes.push_back(addr);
  end else if (addr >= 16'h0100 && addr <= 16'h012F) begin
    misfit_count[addr - 16'h0100] = 0;
    misfit_known[addr - 16'h0100] = 1;
    pending_writes.push_back(addr);
  end else if (addr >= 16'h1000 && addr <= 16'h1FFF) begin
    if (cyc_core - seq_last_cw0[addr - 16'h1000] < 110)
      fail($sformatf("bench error: SEQ write of flow %0d within 110 cycles of its codeword 0", addr - 16'h1000));
    seq_last_write[addr - 16'h1000] = cyc_core;
    seq_alt_set[addr - 16'h1000] = seq_set[addr - 16'h1000];
    seq_alt_val[addr - 16'h1000] = seq_val[addr - 16'h1000];
    seq_set[addr - 16'h1000] = data[15];
    seq_val[addr - 16'h1000] = data[12:0];
    seq_set_known[addr - 16'h1000] = 1;
    seq_val_known[addr - 16'h1000] = 1;
    pending_writes.push_back(addr);
  end
endfunction

// Expected register value and the bits that are checked
function void reg_model(input int addr, output logic [31:0] val, output logic [31:0] mask);
  int off, ch, lst, g, n, f;
  logic [63:0] e;
  logic [63:0] m;
  val = 0;
  mask = 32'hFFFF_FFFF;
  if (addr == 16'h0000) begin
    val = 32'h5542_0001;
  end else if (addr == 16'h0001) begin
    val[0] = status_malformed;
    if (!status_known)
      mask[0] = 0;
    if (status_clearing)
      mask[1] = 0;
  end else if (addr == 16'h0002) begin
    val = 256 - open_count;
    if (!quiet_mode)
      mask = 0;
  end else if (addr == 16'h0003) begin
    val = misfit_count[48];
    if (!quiet_mode || !misfit_known[48])
      mask = 0;
  end else if (addr >= 16'h0004 && addr <= 16'h0006) begin
    for (int i = 0; i < 32; i++) begin
      n = 32 * (addr - 4) + i;
      val[i] = list_loaded[n / 2][n % 2];
      if (!list_known[n / 2][n % 2])
        mask[i] = list_strict_unloaded[n / 2][n % 2];
    end
  end else if (addr >= 16'h0100 && addr <= 16'h012F) begin
    val = misfit_count[addr - 16'h0100];
    if (!quiet_mode || !misfit_known[addr - 16'h0100])
      mask = 0;
  end else if (addr >= 16'h1000 && addr <= 16'h1FFF) begin
    f = addr - 16'h1000;
    val[15] = seq_set[f];
    val[12:0] = seq_val[f];
    mask = 32'hFFFF_6000;
    if (seq_set_known[f] && !seq_alt_valid[f])
      mask[15] = 1;
    if (seq_val_known[f] && !seq_alt_valid[f])
      mask[12:0] = 13'h1FFF;
  end else if (addr >= 16'h4000 && addr <= 16'h57FF) begin
    off = addr - 16'h4000;
    ch = off / 128;
    lst = (off % 128) / 64;
    g = (off % 64) / 2;
    e = entry_bits(gtab[ch][lst][g]);
    m = 64'h003F_FFFF_FFFF_FFFF;
    if (gtab[ch][lst][g].used && gtab[ch][lst][g].slot_known)
      m[61:54] = 8'hFF;
    if (!gtab[ch][lst][g].known || (!quiet_mode && gtab[ch][lst][g].open_burst >= 0))
      m = 0;
    if (!quiet_mode && !list_window[ch][lst])
      m[53] = 0;
    val = (off % 2) ? e[63:32] : e[31:0];
    mask = (off % 2) ? m[63:32] : m[31:0];
  end
endfunction
