// Port drivers, monitors and resets

typedef struct {
  int tag;
  int addr;
  int count;
  int request;
  logic [31:0] vals[32];
  logic [31:0] masks[32];
  bit windows[96];
} resp_t;

// ingress driver state
int in_cur = -1;
int in_beat = 0;
int in_nbeats = 0;
int in_gap = 0;
bit in_accepted = 0;
bit in_hold = 0;
bit in_abandon = 0;
bit in_keep_junk = 0;
bit in_shown = 0;
bit mid_ready = 0;
bit core_reset_event = 0;

// egress ready control
int eg_ready_pct = 100;
bit eg_force_low = 0;
longint bp_lo = 0;
longint bp_hi = 0;
int bp_trigger_cw = -1;
int bp_offset = 0;
int bp_len = 0;
logic [255:0] eg_prev_data;
logic [31:0] eg_prev_keep;
logic eg_prev_last;
logic [7:0] eg_prev_id;
logic [15:0] eg_prev_user;
bit eg_prev_wait = 0;

// stall accounting
bit measuring = 0;
longint stall_cycles = 0;
longint stall_excess = 0;
int measure_ends_base = 0;
int measure_cmds_base = 0;
longint measure_beats = 0;
longint core_release_cycle = 0;
bit clear_wait = 0;
bit clear_check = 1;

// configuration request driver state
int cs_cur = -1;
int cs_beat = 0;
bit cs_accepted = 0;
bit cs_abandon = 0;
int cs_gap_pct = 0;
bit cs_show = 0;
int pkt_q[$];
int next_pkt = 0;

// configuration request parser model
int cs_pbeat = 0;
int cs_op = 0;
bit cs_discard = 0;
bit cs_bad = 0;
longint map_hdr_sched = 0;
longint map_hdr_core = 0;
int map_request = 0;
bit map_after_read = 0;
int map_quiet_cycles = 0;
bit map_hdr_reached = 0;
bit last_request_read = 1;
longint last_beat_core = -1000;
longint request_core = 0;
longint map_last_core = 0;
longint map_last_sched = 0;

// response checker state
resp_t rq[$];
int rx_beat = 0;
bit abort_now = 0;
int abort_tag = 0;
bit cut_after_held = 0;
bit held_flag = 0;
logic [64:0] held_beat;
int cm_ready_pct = 100;
bit cm_force_low = 0;
logic [63:0] cm_prev_data;
logic cm_prev_last;
bit cm_prev_wait = 0;
bit sched_reset_event = 0;
bit core_reset_sched_event = 0;
int next_tag = 0;
logic [31:0] resp_vals[int][$];
bit resp_done[int];
bit resp_lost[int];
int responses_checked = 0;
int aborts_seen = 0;

// Codeword beat with the junk that fills bytes past its length
function void present_beat();
  int id;
  int n;
  int base;
  logic [255:0] d;
  logic [31:0] k;
  id = in_cur;
  n = cw_db[id].nbytes;
  base = 32 * in_beat;
  for (int i = 0; i < 32; i++) begin
    if (base + i < n)
      d[8*i +: 8] = cw_data[id][base + i];
    else
      d[8*i +: 8] = $urandom;
  end
  k = (n - base >= 32) ? 32'hFFFF_FFFF : ((32'd1 << (n - base)) - 1);
  if (in_keep_junk)
    k = $urandom;
  o_cw_tdata = d;
  o_cw_tkeep = k;
  o_cw_tuser = cw_db[id].tag;
  o_cw_tlast = (in_beat == in_nbeats - 1);
  o_cw_tvalid = 1;
endfunction

// Ingress driver, away from the active edge
function void core_negedge();
  if (in_accepted) begin
    in_accepted = 0;
    in_beat = in_beat + 1;
    if (in_beat == in_nbeats) begin
      cw_data.delete(in_cur);
      in_cur = -1;
      o_cw_tvalid = 0;
    end else begin
      present_beat();
    end
  end
  if (in_abandon) begin
    in_abandon = 0;
    if (in_cur >= 0 && in_beat > 0) begin
      cw_data.delete(in_cur);
      in_cur = -1;
      o_cw_tvalid = 0;
    end
  end
  if (eng_on && !in_hold && cw_q.size() < 3)
    eng_step();
  if (in_cur < 0 && !in_hold && cw_q.size() > 0) begin
    in_cur = cw_q.pop_front();
    in_beat = 0;
    in_nbeats = (cw_db[in_cur].nbytes + 31) / 32;
    in_gap = cw_db[in_cur].gap;
    in_shown = 0;
  end
  if (in_cur >= 0 && in_beat == 0 && !in_shown) begin
    if (in_gap > 0) begin
      in_gap = in_gap - 1;
      o_cw_tvalid = 0;
    end else begin
      present_beat();
      in_shown = 1;
    end
  end
  if (bp_trigger_cw >= 0 && in_cur == bp_trigger_cw && in_beat == 0 && in_shown && i_cw_tready && o_rst_core_n) begin
    bp_lo = cyc_core + 1 + bp_offset;
    bp_hi = bp_lo + bp_len;
    bp_trigger_cw = -1;
  end
  o_burst_tready = !eg_force_low && !(cyc_core + 1 >= bp_lo && cyc_core + 1 < bp_hi) &&
                  ($urandom_range(99, 0) < eg_ready_pct);
endfunction

function void core_mid();
  mid_ready = i_cw_tready;
  core_reset_event = 0;
endfunction

// Ingress and egress monitors
function void core_posedge();
  cyc_core = cyc_core + 1;
  // Judge from the second edge on: a reset held low since time 0 gives no event, so the
  // synchronizers clear on the first edge and the power-up state is still visible there
  if (!o_rst_core_n) begin
    if (i_cw_tready && cyc_core > 1)
      fail("cw_tready high while rst_core_n is low");
    if (i_burst_tvalid && cyc_core > 1)
      fail("burst_tvalid high while rst_core_n is low");
  end else if (!core_reset_event && i_cw_tready != mid_ready) begin
    fail("cw_tready changed between clock edges, so it is not driven from a flop");
  end
  if (o_rst_core_n && clear_wait) begin
    if (i_cw_tready) begin
      clear_wait = 0;
      status_clearing = 0;
    end else if (clear_check && cyc_core - core_release_cycle > 300) begin
      fail($sformatf("cw_tready still low %0d cycles after rst_core_n rose", cyc_core - core_release_cycle));
    end
  end
  if (measuring && o_rst_core_n && o_cw_tvalid && !i_cw_tready) begin
    stall_cycles = stall_cycles + 1;
    if (!take_credit())
      stall_excess = stall_excess + 1;
  end
  if (measuring && o_cw_tvalid && i_cw_tready)
    measure_beats = measure_beats + 1;
  if (o_cw_tvalid && i_cw_tready) begin
    if (in_cur < 0)
      fail("bench error: ingress beat accepted with no codeword presented");
    if (in_beat == 0) begin
      model_codeword(in_cur);
      eng_cw_accepted(in_cur);
      cw_accept_cycle[in_cur] = cyc_core;
    end
    beats_accepted = beats_accepted + 1;
    last_beat_core = cyc_core;
    in_accepted = 1;
  end
  if (eg_prev_wait && o_rst_core_n && !core_reset_event) begin
    if (!i_burst_tvalid)
      fail("burst_tvalid dropped before its word was accepted");
    else if (i_burst_tdata != eg_prev_data || i_burst_tkeep != eg_prev_keep || i_burst_tlast != eg_prev_last ||
             i_burst_tid != eg_prev_id || i_burst_tuser != eg_prev_user)
      fail($sformatf("egress word changed while burst_tready was low: tid %0d -> %0d, keep %h -> %h",
                     eg_prev_id, i_burst_tid, eg_prev_keep, i_burst_tkeep));
  end
  eg_prev_wait = i_burst_tvalid && !o_burst_tready && o_rst_core_n;
  eg_prev_data = i_burst_tdata;
  eg_prev_keep = i_burst_tkeep;
  eg_prev_last = i_burst_tlast;
  eg_prev_id = i_burst_tid;
  eg_prev_user = i_burst_tuser;
  if (i_burst_tvalid && o_burst_tready && o_rst_core_n)
    egress_word(i_burst_tid, i_burst_tdata, i_burst_tkeep, i_burst_tlast, i_burst_tuser);
endfunction

// Configuration request driver
function void sched_negedge();
  if (cs_accepted) begin
    cs_accepted = 0;
    cs_beat = cs_beat + 1;
    cs_show = 1;
    if (cs_beat == pkt_beats[cs_cur].size()) begin
      pkt_beats.delete(cs_cur);
      cs_cur = -1;
    end
  end
  if (cs_abandon) begin
    cs_abandon = 0;
    if (cs_cur >= 0)
      pkt_beats.delete(cs_cur);
    cs_cur = -1;
  end
  if (cs_cur < 0 && pkt_q.size() > 0 && o_rst_sched_n) begin
    cs_cur = pkt_q.pop_front();
    cs_beat = 0;
    cs_show = 1;
  end
  if (!o_rst_sched_n || cs_cur < 0) begin
    o_cfg_s_tvalid = 0;
  end else if (cs_show) begin
    if ($urandom_range(99, 0) < cs_gap_pct) begin
      o_cfg_s_tvalid = 0;
    end else begin
      o_cfg_s_tdata = pkt_beats[cs_cur][cs_beat][63:0];
      o_cfg_s_tlast = pkt_beats[cs_cur][cs_beat][64];
      o_cfg_s_tvalid = 1;
      cs_show = 0;
    end
  end
  o_cfg_m_tready = o_rst_sched_n && !cm_force_low && ($urandom_range(99, 0) < cm_ready_pct);
endfunction

// Configuration monitors
function void sched_posedge();
  bit was_held;
  cyc_sched = cyc_sched + 1;
  if ((!o_rst_core_n || !o_rst_sched_n) && i_cfg_s_tready && cyc_sched > 1)
    fail("cfg_s_tready high while a reset is low");
  if (o_cfg_s_tvalid && i_cfg_s_tready && o_rst_sched_n) begin
    cfg_accept(o_cfg_s_tdata, o_cfg_s_tlast);
    cs_accepted = 1;
  end

  // Quiet cycles behind a MAP load's header
  if (map_ch >= 0 && !map_hdr_reached && cyc_sched > map_hdr_sched) begin
    if (map_after_read && (rq.size() == 0 || rq[0].request > map_request) && cyc_core - last_beat_core > 8)
      map_quiet_cycles = map_quiet_cycles + 1;
    else
      map_quiet_cycles = 0;
    map_hdr_reached = map_quiet_cycles >= 7;
  end
  was_held = held_flag;
  if (held_flag) begin
    if (!i_cfg_m_tvalid || {i_cfg_m_tlast, i_cfg_m_tdata} != held_beat)
      fail("cfg_m beat presented at a core reset did not stay until accepted");
    if (i_cfg_m_tvalid && o_cfg_m_tready)
      held_flag = 0;
  end
  if (o_rst_sched_n && !sched_reset_event) begin
    if (cm_prev_wait && !core_reset_sched_event) begin
      if (!i_cfg_m_tvalid)
        fail("cfg_m_tvalid dropped before its beat was accepted");
      else if (i_cfg_m_tdata != cm_prev_data || i_cfg_m_tlast != cm_prev_last)
        fail($sformatf("cfg_m beat changed while cfg_m_tready was low: %h -> %h", cm_prev_data, i_cfg_m_tdata));
    end
    if ((!o_rst_core_n || core_reset_sched_event) && i_cfg_m_tvalid && !cm_prev_wait && !was_held)
      fail("a cfg_m beat started while rst_core_n was low");
    if (i_cfg_m_tvalid && o_cfg_m_tready)
      cfg_m_beat(i_cfg_m_tdata, i_cfg_m_tlast);
  end
  cm_prev_wait = i_cfg_m_tvalid && !o_cfg_m_tready && o_rst_sched_n;
  cm_prev_data = i_cfg_m_tdata;
  cm_prev_last = i_cfg_m_tlast;
  sched_reset_event = 0;
  core_reset_sched_event = 0;
endfunction

// Request effects, in acceptance order
function void cfg_accept(input logic [63:0] data, input logic last);
  int op;
  if (cs_discard) begin
    if (last)
      cs_discard = 0;
    return;
  end
  if (cs_pbeat == 0) begin
    op = data[63:56];
    cs_op = op;
    cs_bad = 0;
    cfg_request = cfg_request + 1;
    request_core = cyc_core;
    if (op == 1) begin
      map_headers_seen = map_headers_seen + 1;
      map_ch = data[53:48];
      map_lst = data[47];
      map_hdr_sched = cyc_sched;
      map_hdr_core = cyc_core;
      map_request = cfg_request;
      map_after_read = last_request_read;
      map_quiet_cycles = 0;
      map_hdr_reached = 0;
      if (map_ch < 48) begin
        map_header(map_ch, map_lst);
        add_cmd_credits(1);
      end
    end else if (op == 2) begin
      if (last) begin
        reg_write(data[47:32], data[31:0]);
        if (data[47:44] == 4'h1)
          add_cmd_credits(1);
      end
    end else if (op == 3) begin
      reads_accepted = reads_accepted + 1;
      if (last) begin
        expect_read(data[55:48], data[47:32], data[4:0] + 1);
        add_cmd_credits(core_reads(data[47:32], data[4:0] + 1));
      end
    end
    last_request_read = op == 3 && last;
  end else if (cs_op == 1) begin
    if (cs_pbeat <= 32)
      map_entries[cs_pbeat - 1] = data;
    // Count the entry, and the end of the load on beat 32, unless the beat shows a length fault
    if (map_ch >= 0 && map_ch < 48 && cs_pbeat <= 32 && last == (cs_pbeat == 32))
      add_cmd_credits((cs_pbeat == 32) ? 2 : 1);
  end
  cs_pbeat = cs_pbeat + 1;
  if (last) begin
    if (cs_op == 1) begin
      map_last_core = cyc_core;
      map_last_sched = cyc_sched;
    end
    if (cs_op == 1 && cs_pbeat == 33) begin
      if (map_ch >= 0 && map_ch < 48)
        map_complete(map_ch, map_lst);
    end else if (!((cs_op == 2 || cs_op == 3) && cs_pbeat == 1)) begin
      status_malformed = 1;
      malformed_seen = malformed_seen + 1;
    end
    map_ch = -1;
    cs_pbeat = 0;
  end
endfunction

function void expect_read(input int tag, input int addr, input int count);
  resp_t r;
  r.tag = tag;
  r.addr = addr;
  r.count = count;
  r.request = cfg_request;
  for (int i = 0; i < 32; i++) begin
    r.vals[i] = 0;
    r.masks[i] = 0;
    if (i < count)
      reg_model((addr + i) % 65536, r.vals[i], r.masks[i]);
  end
  for (int n = 0; n < 96; n++)
    r.windows[n] = list_window[n / 2][n % 2];
  rq.push_back(r);
  resp_vals[tag] = {};
endfunction

// Addresses of a read that the core pipeline serves
function int core_reads(input int addr, input int count);
  int n;
  int a;
  n = 0;
  for (int i = 0; i < count; i++) begin
    a = (addr + i) % 65536;
    if ((a >= 16'h1000 && a <= 16'h1FFF) || (a >= 16'h4000 && a <= 16'h57FF))
      n = n + 1;
  end
  return n;
endfunction

function void response_done(input resp_t r);
  resp_done[r.tag] = 1;
  responses_checked = responses_checked + 1;
  for (int n = 0; n < 96; n++)
    if (r.windows[n])
      list_window[n / 2][n % 2] = 0;
  pending_writes = {};
endfunction

function void cfg_m_beat(input logic [63:0] data, input logic last);
  resp_t r;
  int i;
  if (abort_now) begin
    if (data[63:56] != 8'h8F || data[55:48] != abort_tag[7:0] || !last)
      fail($sformatf("expected abort beat for tag %0d after a core reset, got %h last %0d", abort_tag, data, last));
    abort_now = 0;
    aborts_seen = aborts_seen + 1;
    if (rq.size() > 0) begin
      resp_lost[rq[0].tag] = 1;
      void'(rq.pop_front());
    end
    rx_beat = 0;
    return;
  end
  if (rq.size() == 0) begin
    fail($sformatf("unexpected cfg_m beat %h last %0d", data, last));
    return;
  end
  r = rq[0];
  if (rx_beat == 0) begin
    // Every command before this read has left the parser, and the last of them waits at most one codeword.
    limit_cmd_credits(r.request - 1, cyc_core + 64);
    if (data[63:56] != 8'h83 || data[55:48] != r.tag[7:0] || data[47:32] != r.addr[15:0] || data[4:0] != r.count - 1 || last)
      fail($sformatf("response header expected tag %0d address %h count %0d, got %h last %0d",
                     r.tag, r.addr, r.count, data, last));
  end else begin
    i = rx_beat - 1;
    if (data[63:56] != 8'h84 || data[47:32] != (r.addr + i) % 65536)
      fail($sformatf("response data beat %0d of tag %0d expected address %h, got %h", i, r.tag, (r.addr + i) % 65536, data));
    if (((data[31:0] ^ r.vals[i]) & r.masks[i]) != 0)
      fail($sformatf("register %h (tag %0d) expected %h under mask %h, got %h",
                     (r.addr + i) % 65536, r.tag, r.vals[i], r.masks[i], data[31:0]));
    if (last != (i == r.count - 1))
      fail($sformatf("response of tag %0d has tlast %0d on data beat %0d of %0d", r.tag, last, i, r.count));
    resp_vals[r.tag].push_back(data[31:0]);
  end
  rx_beat = rx_beat + 1;
  if (rx_beat == r.count + 1) begin
    // A read served by the core has passed X3 behind every earlier command
    if (core_reads(r.addr, r.count) > 0)
      limit_cmd_credits(r.request, cyc_core + 4);
    response_done(r);
    void'(rq.pop_front());
    rx_beat = 0;
  end
  if (cut_after_held) begin
    cut_after_held = 0;
    if (rx_beat != 0) begin
      abort_now = 1;
      abort_tag = r.tag;
    end
  end
endfunction

// Reset effects seen from the configuration side
function void cfg_core_reset();
  resp_t head;
  if (!o_rst_sched_n)
    return;
  if (cs_pbeat > 0)
    cs_discard = 1;
  cs_pbeat = 0;
  cs_op = 0;
  if (rq.size() > 0 && (i_cfg_m_tvalid || rx_beat > 0 || abort_now)) begin
    head = rq[0];
    while (rq.size() > 1) begin
      resp_lost[rq[rq.size() - 1].tag] = 1;
      void'(rq.pop_back());
    end
    if (i_cfg_m_tvalid && !abort_now) begin
      cut_after_held = 1;
      held_flag = 1;
      held_beat = {i_cfg_m_tlast, i_cfg_m_tdata};
    end else begin
      abort_now = 1;
      abort_tag = head.tag;
    end
  end else begin
    foreach (rq[i])
      resp_lost[rq[i].tag] = 1;
    rq = {};
    rx_beat = 0;
  end
  pending_writes = {};
endfunction

function void cfg_sched_reset();
  foreach (rq[i])
    resp_lost[rq[i].tag] = 1;
  rq = {};
  rx_beat = 0;
  abort_now = 0;
  cut_after_held = 0;
  held_flag = 0;
  cs_pbeat = 0;
  cs_op = 0;
  cs_discard = 0;
  cs_abandon = 1;
  cm_prev_wait = 0;
  foreach (pending_writes[i]) begin
    if (pending_writes[i] == 1)
      status_known = 0;
    else if (pending_writes[i] == 3)
      misfit_known[48] = 0;
    else if (pending_writes[i] >= 16'h0100 && pending_writes[i] <= 16'h012F)
      misfit_known[pending_writes[i] - 16'h0100] = 0;
    else if (pending_writes[i] >= 16'h1000)
      seq_alt_valid[pending_writes[i] - 16'h1000] = 1;
  end
  pending_writes = {};
  // Lists whose MAP load had not been read back. The header has surely reached the core after 7 clk_sched
  // cycles in which no codeword was in flight and the request ahead of it was a read already answered, since a
  // codeword or an unfinished request can keep the parser from taking it. Codewords that arrive after those
  // cycles wait behind the header.
  for (int n = 0; n < 96; n++) begin
    if (list_window[n / 2][n % 2]) begin
      list_window[n / 2][n % 2] = 0;
      list_known[n / 2][n % 2] = 0;
      list_strict_unloaded[n / 2][n % 2] = (map_ch == n / 2) && (map_lst == n % 2) && map_hdr_reached;
      for (int g = 0; g < 32; g++)
        gtab[n / 2][n % 2][g].known = 0;
    end
  end
  map_ch = -1;
endfunction

// Resets, asserted between clock edges
task assert_resets(input bit core, input bit sched);
  if (core) begin
    o_rst_core_n = 0;
    core_reset_event = 1;
    core_reset_sched_event = 1;
    in_abandon = 1;
    eg_prev_wait = 0;
    clear_wait = 0;
    model_core_reset();
    cfg_core_reset();
    eng_core_reset();
  end
  if (sched) begin
    o_rst_sched_n = 0;
    sched_reset_event = 1;
    cfg_sched_reset();
  end
  ->rst_ev;
endtask

task release_resets(input bit core, input bit sched);
  if (core) begin
    o_rst_core_n = 1;
    core_reset_event = 1;
    core_release_cycle = cyc_core;
    clear_wait = 1;
  end
  if (sched) begin
    o_rst_sched_n = 1;
    sched_reset_event = 1;
  end
  ->rst_ev;
endtask

// Pulse resets for a number of clk_sched cycles, starting clear of both clocks' edges
task pulse_resets(input bit core, input bit sched, input int sched_cycles);
  @(negedge vif.clk_sched);
  #0.137;
  assert_resets(core, sched);
  #(sched_cycles * SCHED_PERIOD);
  release_resets(core, sched);
endtask
