// Grant resolver
module ubd_grant_resolver
  import ubd_pkg::*;
#(
  parameter int CACHE_ENTRIES = 6,
  parameter int COUNT_BITS = $clog2(CACHE_ENTRIES + 6)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // Ingress
  input  logic                  in_valid,
  input  logic [1:0]            in_count,
  input  logic [255:0]          in_data,
  input  logic [47:0]           in_tag,
  input  logic                  in_first,
  input  logic                  in_last,
  output logic                  in_pop,

  // Configuration commands
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [2:0]            cmd_op,
  input  logic [15:0]           cmd_index,
  input  logic [63:0]           cmd_data,
  input  logic                  init_busy,

  // Pipeline
  input  logic                  adv_x3,
  input  logic [COUNT_BITS-1:0] sequence_pending,

  // Slot allocator
  input  logic                  candidate_valid,
  input  logic [7:0]            candidate_slot,
  output logic                  slot_take,

  // Context engine
  output logic                  ctx_read_valid,
  output logic [7:0]            ctx_read_slot,
  input  context_t              x3_context,
  output logic                  ctx_write_valid,
  output logic [7:0]            ctx_write_slot,
  output context_t              ctx_write_data,

  // Leftover cache
  output logic                  g2_lookup,
  output logic [7:0]            g2_slot,
  output logic                  x3_may_want_way,
  output logic                  x3_wants_way,
  output logic                  x3_new_burst,

  // Header checker
  output logic [63:0]           g2_header,
  input  logic                  g2_header_ok,
  output logic                  x3_seq_request,
  output logic                  x3_seq_may_request,
  output logic [1:0]            x3_seq_kind,
  output logic [11:0]           x3_seq_flow,
  output logic [12:0]           x3_seq_number,
  output logic                  x3_seq_header_ok,
  output logic [13:0]           x3_seq_value,

  // Concatenator
  output logic                  x3_to_m4,
  output logic [255:0]          x3_data,
  output logic [4:0]            x3_offset,
  output logic [5:0]            x3_beat_bytes,
  output logic                  x3_header_strip,
  output logic                  x3_end,
  output logic                  x3_close,
  output logic [7:0]            x3_slot,
  output logic [11:0]           x3_flow,
  output logic                  x3_decode,
  output logic                  x3_header_error,

  // Status
  output logic                  misfit_valid,
  output logic [5:0]            misfit_channel,
  output logic                  rsp_valid,
  output logic [63:0]           rsp_data,
  output logic [95:0]           list_loaded
);

  localparam int N = CACHE_ENTRIES;
  localparam int MACROS = 12;

  // G1 stage

  logic         command_held;
  logic [1:0]   entries_ahead;
  logic [2:0]   command_code;
  logic [11:0]  command_index;
  logic [63:0]  command_data;
  logic         mid_codeword;
  logic         take_command;
  logic         hold_g1;
  logic         adv_g1;
  op_t          command_op;
  op_t          beat_op;

  logic         g1_valid;
  op_t          g1_op;
  logic [255:0] g1_data;
  logic         g1_may_open;
  logic         g1_old_entry;
  logic         g1_reads;
  logic [5:0]   g1_channel;
  logic [3:0]   g1_macro;
  logic [7:0]   g1_address;
  logic [11:0]  g1_key;
  logic         g1_from_c2;
  logic         g1_from_g2;
  logic         g1_forwarded;

  logic [95:0]  list_opened;
  logic         beat_may_open;
  logic         command_old_entry;
  logic         map_end_ahead;
  logic         c2_may_open;
  logic         g2_may_open;
  logic         x3_may_open;

  // Hold one command behind the ingress entries accepted before it, then until a codeword boundary
  assign cmd_ready = !command_held && !init_busy && rst_n;
  assign take_command = command_held && entries_ahead == 2'd0 && !mid_codeword;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_held <= 1'b0;
    end else if (cmd_valid && cmd_ready) begin
      command_held <= 1'b1;
    end else if (take_command && adv_g1) begin
      command_held <= 1'b0;
    end
  end

  // Count the entries still ahead of the held command down as they pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_ahead <= 2'd0;
    end else if (cmd_valid && cmd_ready) begin
      entries_ahead <= in_count - {1'b0, in_pop};
    end else if (in_pop && entries_ahead != 2'd0) begin
      entries_ahead <= entries_ahead - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      command_code <= cmd_op;
      command_index <= cmd_index[11:0];
      command_data <= cmd_data;
    end
  end

  // Put the command key where a codeword tag holds {grant, list, channel}
  always_comb begin
    command_op = '0;
    command_op.command = 1'b1;
    command_op.code = command_code;
    case (command_code)
      CMD_MAP_BEGIN, CMD_MAP_END: begin
        command_op.tag.channel = command_index[6:1];
        command_op.tag.list = command_index[0];
      end
      CMD_MAP_ENTRY, CMD_GRANT_READ: begin
        command_op.tag.channel = command_index[11:6];
        command_op.tag.list = command_index[5];
        command_op.tag.grant = command_index[4:0];
      end
      default: begin
        command_op.tag.grant = command_index[11:7];
        command_op.tag.list = command_index[6];
        command_op.tag.channel = command_index[5:0];
      end
    endcase
  end

  always_comb begin
    beat_op = '0;
    beat_op.first = in_first;
    beat_op.last = in_last;
    beat_op.tag = in_tag;
  end

  assign adv_g1 = adv_x3 && !hold_g1;
  assign in_pop = adv_g1 && !take_command && in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      mid_codeword <= 1'b0;
    end else if (adv_g1) begin
      g1_valid <= take_command || in_valid;
      if (!take_command && in_valid) begin
        mid_codeword <= !in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv_g1) begin
      g1_op <= take_command ? command_op : beat_op;
      g1_may_open <= !take_command && beat_may_open;
      g1_old_entry <= command_old_entry;
    end
  end


  always_ff @(posedge clk) begin
    if (adv_g1) begin
      g1_data <= take_command ? {192'd0, command_data} : in_data;
    end
  end

  // Grant read on a first beat, a MAP entry that may close a burst or a grant read-back
  assign g1_reads = g1_valid && g1_op.tag.channel < CHANNELS &&
                    ((!g1_op.command && g1_op.first) ||
                     (g1_op.command && ((g1_op.code == CMD_MAP_ENTRY && g1_old_entry) || g1_op.code == CMD_GRANT_READ)));
  assign g1_channel = g1_op.tag.channel;
  assign g1_macro = g1_channel[5:2];
  assign g1_address = {g1_channel[1:0], g1_op.tag.list, g1_op.tag.grant};
  assign g1_key = {g1_op.tag.grant, g1_op.tag.list, g1_op.tag.channel};

  // Grant write queue

  logic [N-1:0]        queue_valid;
  logic [N-1:0][11:0]  queue_key;
  logic [N-1:0][3:0]   queue_macro;
  logic [N-1:0][63:0]  queue_data;
  logic [MACROS-1:0][63:0] read_data;
  logic                writeback_valid;
  logic [11:0]         writeback_key;
  grant_t              writeback_data;
  logic [N-1:0]        first_empty;
  logic [COUNT_BITS-1:0] occupancy;

  logic                g1_queued;
  logic                drain_valid;
  logic [11:0]         drain_key;
  logic [63:0]         drain_data;
  logic [3:0]          drain_macro;
  logic [7:0]          drain_address;
  logic                drain_write;
  logic                drain_free;
  logic [N-1:0]        move_preferred;
  logic [N-1:0]        move;
  logic                move_any;
  logic [11:0]         move_key;
  logic [63:0]         move_data;
  logic                drain_match;
  logic [N-1:0]        queue_match;
  logic                live_match;
  logic                writeback_to_drain;
  logic [N-1:0]        writeback_to_queue;

  assign drain_macro = drain_key[5:2];
  assign drain_address = {drain_key[1:0], drain_key[6], drain_key[11:7]};

  // Find a G1 key that already waits in the queue. C2 then takes the queued word, which stays pending
  // until C2 because only the drain slot writes, so G1 leaves its macro to the drain slot.
  always_comb begin
    g1_queued = 1'b0;
    for (int e = 0; e < N; e++) begin
      g1_queued = g1_queued | (queue_valid[e] && queue_key[e] == g1_key);
    end
  end

  // A G1 reader keeps its macro from the drain slot unless a full queue holds G1 or its word is queued or
  // forwarded. Word and address come from the slot's registers, so only the hold, the key compares and the
  // macro decode reach the pins.
  assign g1_forwarded = g1_queued || g1_from_c2 || g1_from_g2;
  assign drain_write = drain_valid && !(g1_reads && drain_macro == g1_macro && !hold_g1 && !g1_forwarded);
  assign drain_free = !drain_valid || drain_write;

  // Grant macros, channel / 4 picks the macro
  for (genvar k = 0; k < MACROS; k++) begin : g_bank
    logic bank_read;
    logic bank_write;
    assign bank_write = drain_write && drain_macro == k[3:0];
    assign bank_read = g1_reads && g1_macro == k[3:0] && !bank_write;
    ubd_grant_ram u_ram (
      .clk        (clk),
      .enable     (bank_read || bank_write),
      .write      (bank_write),
      .address    (bank_write ? drain_address : g1_address),
      .write_data (drain_data),
      .read_data  (read_data[k])
    );
  end

  // Pick the entry that moves into the drain slot, one away from the G1 macro if there is one
  always_comb begin
    for (int e = 0; e < N; e++) begin
      move_preferred[e] = queue_valid[e] && !(g1_reads && queue_macro[e] == g1_macro);
    end
    move = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (queue_valid[e]) begin
        move = '0;
        move[e] = 1'b1;
      end
    end
    for (int e = N - 1; e >= 0; e--) begin
      if (move_preferred[e]) begin
        move = '0;
        move[e] = 1'b1;
      end
    end
    if (!drain_free) begin
      move = '0;
    end
    move_any = |move;
    move_key = '0;
    move_data = '0;
    for (int e = 0; e < N; e++) begin
      move_key = move_key | (move[e] ? queue_key[e] : 12'd0);
      move_data = move_data | (move[e] ? queue_data[e] : 64'd0);
    end
  end

  // Place a write-back where its key already waits, else in the free drain slot, else in a free entry
  always_comb begin
    drain_match = drain_valid && drain_key == writeback_key && !drain_write;
    for (int e = 0; e < N; e++) begin
      queue_match[e] = queue_valid[e] && queue_key[e] == writeback_key;
    end
    live_match = drain_match || |queue_match;
    first_empty = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!queue_valid[e]) begin
        first_empty = '0;
        first_empty[e] = 1'b1;
      end
    end
    writeback_to_drain = writeback_valid &&
                         (drain_match || |(queue_match & move) || (!live_match && drain_free && !move_any));
    for (int e = 0; e < N; e++) begin
      writeback_to_queue[e] = writeback_valid &&
                              ((queue_match[e] && !move[e]) ||
                               (!live_match && !(drain_free && !move_any) && first_empty[e]));
    end
  end

  // Drain slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (writeback_to_drain || move_any) begin
      drain_valid <= 1'b1;
    end else if (drain_write) begin
      drain_valid <= 1'b0;
    end
  end


  always_ff @(posedge clk) begin
    if (writeback_to_drain || move_any) begin
      drain_key <= writeback_to_drain ? writeback_key : move_key;
      drain_data <= writeback_to_drain ? writeback_data : move_data;
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic load;
    assign load = writeback_to_queue[e];
    logic [11:0] key_q;
    logic [63:0] data_q;
    always_ff @(posedge clk) begin
      if (load) begin
        key_q <= writeback_key;
        data_q <= writeback_data;
      end
    end
    assign queue_key[e] = key_q;
    assign queue_macro[e] = key_q[5:2];
    assign queue_data[e] = data_q;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[e] <= 1'b0;
      end else if (load) begin
        queue_valid[e] <= 1'b1;
      end else if (move[e]) begin
        queue_valid[e] <= 1'b0;
      end
    end
  end

  always_comb begin
    occupancy = COUNT_BITS'(drain_valid);
    for (int e = 0; e < N; e++) begin
      occupancy = occupancy + COUNT_BITS'(queue_valid[e]);
    end
  end

  // C2 stage: capture of the grant word

  logic              c2_valid;
  op_t               c2_op;
  logic [255:0]      c2_data;
  logic [MACROS-1:0] c2_bank;
  logic              c2_first;
  logic [11:0]       c2_key;
  logic [63:0]       c2_read;
  logic [N-1:0]      c2_queue_match;
  logic              c2_drain_match;
  logic [63:0]       c2_queue_data;
  grant_t            c2_live;
  grant_t            c2_held;
  grant_t            c2_entry;
  logic              c2_take_g2;
  logic              c2_take_x3;
  grant_t            c2_fresh;

  assign c2_key = {c2_op.tag.grant, c2_op.tag.list, c2_op.tag.channel};

  // Load C2, or a bubble while G1 holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_first <= 1'b0;
      c2_bank <= '0;
    end else begin
      c2_first <= adv_g1;
      if (adv_x3) begin
        c2_valid <= adv_g1 && g1_valid;
        for (int k = 0; k < MACROS; k++) begin
          c2_bank[k] <= adv_g1 && g1_reads && g1_macro == k[3:0];
        end
      end
    end
  end


  always_ff @(posedge clk) begin
    if (adv_g1) begin
      c2_op <= g1_op;
      c2_may_open <= g1_may_open;
      c2_take_g2 <= g1_from_c2;
      c2_take_x3 <= g1_from_g2 && !g1_from_c2;
      c2_data <= g1_data;
    end
  end

  // Grant word: a pending write wins over the macro word
  always_comb begin
    c2_read = '0;
    for (int k = 0; k < MACROS; k++) begin
      c2_read = c2_read | (c2_bank[k] ? read_data[k] : 64'd0);
    end
    for (int e = 0; e < N; e++) begin
      c2_queue_match[e] = queue_valid[e] && queue_key[e] == c2_key;
    end
    c2_drain_match = drain_valid && drain_key == c2_key;
    c2_queue_data = c2_drain_match ? drain_data : 64'd0;
    for (int e = 0; e < N; e++) begin
      c2_queue_data = c2_queue_data | (c2_queue_match[e] ? queue_data[e] : 64'd0);
    end
    c2_live = ((|c2_queue_match || c2_drain_match) && |c2_bank) ? grant_t'(c2_queue_data) : grant_t'(c2_read);
  end

  always_ff @(posedge clk) begin
    if (c2_first) begin
      c2_held <= c2_fresh;
    end
  end

  assign c2_entry = c2_first ? c2_fresh : c2_held;

  // G2 stage

  logic              g2_valid;
  op_t               g2_op;
  logic [255:0]      g2_data;
  grant_t            g2_entry;
  logic              g2_channel_ok;
  logic [6:0]        g2_list;
  logic              g2_loaded;
  logic              g2_opened;
  logic              g2_forward;
  logic [7:0]        g2_slot_pick;
  logic              g2_used_pick;
  logic [12:0]       g2_minislot_offset;
  logic              g2_range_ok;
  logic [11:0]       g2_key;
  logic              g2_reads;

  // X3 stage

  logic         x3_valid;
  op_t          x3_op;
  grant_t       x3_entry;
  logic [7:0]   x3_read_slot;
  logic         x3_lookup;
  logic [7:0]   x3_new_slot;
  logic         x3_new_slot_valid;

  // Word of a C2 reader whose key was in flight one or two stages ahead when it left G1
  assign c2_fresh = c2_take_g2 ? g2_entry : (c2_take_x3 ? x3_entry : c2_live);

  // New slot for a codeword 0 in X3
  assign x3_new_slot = candidate_slot;
  assign x3_new_slot_valid = candidate_valid;
  logic         x3_range_ok;
  logic         x3_loaded;
  logic         x3_opened;
  logic         x3_header_ok;

  logic         x3_first_beat;
  logic         x3_map_entry;
  logic         x3_cw0;
  logic [7:0]   x3_forward_slot;
  logic         x3_forward_used;
  logic         x3_same_list;
  logic         x3_list_update;
  logic [11:0]  x3_key;
  logic [4:0]   x3_bytes_low;
  logic         x3_uncorrectable;
  logic         x3_channel_ok;
  logic         x3_g2_same;
  logic         x3_c2_same;
  logic         writeback_request;

  // Grant key {grant, list, channel}, as in the codeword tag
  assign g2_key = {g2_op.tag.grant, g2_op.tag.list, g2_op.tag.channel};

  // Find a grant reader of the G1 key in C2 or G2. When G1 advances, that reader moves on by one stage, and
  // C2 takes its word from there (patched at the next edge like any C2 word), because a queue entry for the
  // key can only be older. The nearer reader holds the newer word.
  assign g1_from_c2 = |c2_bank && c2_key == g1_key;
  assign g1_from_g2 = g2_reads && g2_key == g1_key;

  // Load G2, taking the write-back of the operation that leaves X3 at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g2_valid <= 1'b0;
      g2_reads <= 1'b0;
    end else if (adv_x3) begin
      g2_valid <= c2_valid;
      g2_reads <= |c2_bank;
    end
  end


  always_ff @(posedge clk) begin
    if (adv_x3) begin
      g2_op <= c2_op;
      g2_may_open <= c2_may_open;
      g2_data <= c2_data;
      g2_entry <= (writeback_request && x3_c2_same) ? writeback_data : c2_entry;
    end
  end

  assign g2_channel_ok = g2_op.tag.channel < CHANNELS;
  assign g2_list = {g2_op.tag.channel, g2_op.tag.list};

  // Fields of the X3 operation
  assign x3_key = {x3_op.tag.grant, x3_op.tag.list, x3_op.tag.channel};
  assign x3_bytes_low = x3_op.tag.bytes[4:0];
  assign x3_uncorrectable = x3_op.tag.status[1];
  assign x3_same_list = {x3_op.tag.channel, x3_op.tag.list} == g2_list;
  assign x3_list_update = x3_valid && x3_op.command && (x3_op.code == CMD_MAP_BEGIN || x3_op.code == CMD_MAP_END) &&
                          x3_same_list;

  // List flags, with the MAP command or the codeword 0 in X3 applied ahead of this operation. A codeword 0 that
  // X3 may accept counts as accepted, since an extra lookup closes nothing.
  always_comb begin
    g2_loaded = g2_channel_ok && list_loaded[g2_list];
    if (x3_list_update) begin
      g2_loaded = x3_op.code == CMD_MAP_END;
    end
  end

  assign g2_opened = (g2_channel_ok && list_opened[g2_list]) || (x3_valid && x3_may_open && x3_same_list);

  // Slot of the grant, forwarded from X3 when X3 holds the same grant
  assign x3_forward_slot = (x3_first_beat && x3_cw0 && !x3_entry.used) ? x3_new_slot : x3_entry.slot;
  assign x3_forward_used = x3_map_entry ? 1'b0 : ((x3_first_beat && x3_cw0) || x3_entry.used);
  assign g2_forward = (x3_first_beat || x3_map_entry) && x3_g2_same;
  assign g2_slot_pick = g2_forward ? x3_forward_slot : g2_entry.slot;
  assign g2_used_pick = g2_forward ? x3_forward_used : g2_entry.used;

  // Read context and leftover of the slot that this operation may continue or close
  assign g2_lookup = g2_valid && g2_opened && g2_used_pick &&
                     ((!g2_op.command && g2_op.first) || (g2_op.command && g2_op.code == CMD_MAP_ENTRY));
  assign g2_slot = g2_slot_pick;
  assign ctx_read_valid = g2_lookup;
  assign ctx_read_slot = g2_slot_pick;

  // Minislot range of the grant
  assign g2_minislot_offset = {1'b0, g2_op.tag.minislot} - {1'b0, g2_entry.first};
  assign g2_range_ok = !g2_minislot_offset[12] && g2_minislot_offset[11:0] < g2_entry.count;

  assign g2_header = g2_data[63:0];

  // Load X3, taking the write-back of the operation that leaves X3 at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x3_valid <= 1'b0;
      x3_lookup <= 1'b0;
      x3_loaded <= 1'b0;
      x3_opened <= 1'b0;
    end else if (adv_x3) begin
      x3_valid <= g2_valid;
      x3_lookup <= g2_lookup;
      x3_loaded <= g2_loaded;
      x3_opened <= g2_opened;
    end
  end


  always_ff @(posedge clk) begin
    if (adv_x3) begin
      x3_op <= g2_op;
      x3_may_open <= g2_may_open;
      x3_entry <= (writeback_request && x3_g2_same) ? writeback_data : g2_entry;
      x3_range_ok <= g2_range_ok;
      x3_header_ok <= g2_header_ok;
      x3_data <= g2_data;
    end
  end

  // Decode the operation and compare the keys of neighbouring stages as they load X3, so that the X3 hold
  // and the write-back patches start from flops. C2 loads only with G1, which advances only with X3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x3_first_beat <= 1'b0;
      x3_map_entry <= 1'b0;
    end else if (adv_x3) begin
      x3_first_beat <= g2_valid && !g2_op.command && g2_op.first;
      x3_map_entry <= g2_valid && g2_op.command && g2_op.code == CMD_MAP_ENTRY;
    end
  end

  always_ff @(posedge clk) begin
    if (adv_x3) begin
      x3_cw0 <= g2_op.tag.index == 10'd0;
      x3_channel_ok <= g2_channel_ok;
      x3_g2_same <= c2_key == g2_key;
      x3_c2_same <= adv_g1 ? g1_key == g2_key : c2_key == g2_key;
    end
  end

  // The context engine and every cache way register the same slot for themselves. Keep this copy apart,
  // because synthesis would merge the equal registers into one net that reaches all of them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (adv_x3) begin
      x3_read_slot <= g2_slot_pick;
    end
  end

  // X3 checks

  logic         channel_ok;
  logic         bytes_ok;
  logic         base_ok;
  logic         burst_open;
  logic         accept0;
  logic         accept_next;
  logic         accept;
  logic         misfit;
  logic         close;
  logic         new_burst_way;
  logic [15:0]  remaining0;
  logic [15:0]  remaining_next;
  logic         ends_now;
  logic [5:0]   last_beat_bytes;
  context_t     context_new;
  grant_t       map_entry;
  logic         fire;

  logic         current_pass;
  logic [4:0]   current_offset;
  logic         current_end;
  logic [7:0]   current_slot;
  logic [11:0]  current_flow;
  logic         current_decode;
  logic         current_header_error;

  logic [4:0]   first_offset;
  logic [7:0]   first_slot;
  logic         first_decode;
  logic         first_header_error;

  assign fire = adv_x3 && x3_valid;
  assign channel_ok = x3_channel_ok;
  assign bytes_ok = x3_op.tag.bytes != 11'd0 && x3_op.tag.bytes <= MAX_CODEWORD_BYTES;
  assign base_ok = channel_ok && bytes_ok && x3_loaded && x3_entry.valid && x3_range_ok;

  // Open burst: its context names this grant and the entry names its slot
  assign burst_open = x3_lookup && x3_opened && x3_entry.used && x3_read_slot == x3_entry.slot &&
                      x3_context.open && x3_context.owner == x3_key;

  assign accept0 = x3_first_beat && x3_cw0 && base_ok && !x3_entry.used && x3_new_slot_valid &&
                   x3_op.tag.bytes >= {6'd0, HEADER_BYTES} && {5'd0, x3_op.tag.bytes} <= x3_entry.bytes;
  assign accept_next = x3_first_beat && !x3_cw0 && base_ok && burst_open &&
                       x3_op.tag.index == x3_context.expected &&
                       {5'd0, x3_op.tag.bytes} <= x3_context.remaining;
  assign accept = accept0 || accept_next;
  assign misfit = x3_first_beat && !accept;

  // A misfit or a MAP entry on an open burst closes it as truncated
  assign close = (misfit || x3_map_entry) && burst_open;

  // Cache way for the slot this operation writes or closes
  assign new_burst_way = x3_first_beat && x3_cw0 && x3_loaded && channel_ok && !x3_entry.used && x3_new_slot_valid;
  assign x3_wants_way = new_burst_way || ((x3_first_beat || x3_map_entry) && burst_open);

  // The same request without the context compare, early enough for the X3 hold
  assign x3_may_want_way = new_burst_way ||
                           ((x3_first_beat || x3_map_entry) && x3_lookup && x3_entry.used && x3_read_slot == x3_entry.slot);
  assign x3_new_burst = new_burst_way;

  assign remaining0 = x3_entry.bytes - {5'd0, x3_op.tag.bytes};
  assign remaining_next = x3_context.remaining - {5'd0, x3_op.tag.bytes};
  assign ends_now = accept0 ? remaining0 == 16'd0 : remaining_next == 16'd0;
  assign last_beat_bytes = (x3_bytes_low == 5'd0) ? 6'd32 : {1'b0, x3_bytes_low};

  // Context update
  always_comb begin
    context_new = x3_context;
    if (accept0) begin
      context_new = '0;
      context_new.owner = x3_key;
      context_new.open = remaining0 != 16'd0;
      context_new.expected = 10'd1;
      context_new.remaining = remaining0;
      context_new.leftover = x3_bytes_low - HEADER_BYTES;
      context_new.decode = x3_uncorrectable;
      context_new.header = !x3_header_ok;
    end else if (accept_next) begin
      context_new.open = remaining_next != 16'd0;
      context_new.expected = x3_op.tag.index + 10'd1;
      context_new.remaining = remaining_next;
      context_new.leftover = x3_context.leftover + x3_bytes_low;
      context_new.decode = x3_context.decode || x3_uncorrectable;
    end else begin
      context_new.open = 1'b0;
    end
  end

  assign ctx_write_valid = fire && (accept || close);
  assign ctx_write_slot = accept0 ? x3_new_slot : x3_read_slot;
  assign ctx_write_data = context_new;

  // Grant write-back: slot and used bit, or the new MAP entry
  always_comb begin
    map_entry = grant_t'(x3_data[63:0]);
    map_entry.spare = 2'd0;
    map_entry.slot = 8'd0;
    map_entry.used = 1'b0;
    map_entry.valid = map_entry.count != 12'd0 && map_entry.bytes >= 16'd9;
  end

  always_comb begin
    writeback_key = x3_key;
    writeback_data = map_entry;
    if (x3_first_beat) begin
      writeback_data = x3_entry;
      writeback_data.used = 1'b1;
      writeback_data.slot = x3_new_slot;
    end
  end

  assign writeback_request = accept0 || (x3_map_entry && channel_ok);
  assign writeback_valid = fire && writeback_request;

  // Take the allocator's candidate when codeword 0 is accepted; the next candidate is already another slot
  assign slot_take = fire && accept0;

  // Remember the codeword for its later beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_pass <= 1'b0;
    end else if (fire && x3_first_beat) begin
      current_pass <= accept;
    end
  end

  assign first_offset = (accept0 ? 5'd24 : x3_context.leftover);
  assign first_slot = accept0 ? x3_new_slot : x3_read_slot;
  assign first_decode = context_new.decode;
  assign first_header_error = context_new.header;


  always_ff @(posedge clk) begin
    if (fire && x3_first_beat) begin
      current_offset <= first_offset;
      current_end <= ends_now;
      current_slot <= first_slot;
      current_flow <= x3_entry.flow;
      current_decode <= first_decode;
      current_header_error <= first_header_error;
    end
  end

  // Operation for M4
  always_comb begin
    x3_to_m4 = accept || close || (x3_valid && !x3_op.command && !x3_op.first && current_pass);
    x3_close = close;
    x3_header_strip = accept0;
    x3_beat_bytes = close ? 6'd0 : (x3_op.last ? last_beat_bytes : 6'd32);
    if (x3_first_beat || x3_map_entry) begin
      x3_offset = first_offset;
      x3_end = x3_op.last && ends_now;
      x3_slot = first_slot;
      x3_flow = x3_entry.flow;
      x3_decode = first_decode;
      x3_header_error = first_header_error;
    end else begin
      x3_offset = current_offset;
      x3_end = x3_op.last && current_end;
      x3_slot = current_slot;
      x3_flow = current_flow;
      x3_decode = current_decode;
      x3_header_error = current_header_error;
    end
  end

  // Sequence table access
  always_comb begin
    x3_seq_request = accept0 || (x3_valid && x3_op.command && (x3_op.code == CMD_SEQ_WRITE || x3_op.code == CMD_SEQ_READ));
    x3_seq_kind = SEQ_CHECK;
    x3_seq_flow = x3_entry.flow;
    if (x3_op.command) begin
      x3_seq_kind = (x3_op.code == CMD_SEQ_WRITE) ? SEQ_WRITE : SEQ_READ;
      x3_seq_flow = x3_key;
    end
  end

  // The same request before the accept decision, for the macro pins and the queue drain
  assign x3_seq_may_request = (x3_first_beat && x3_cw0 && x3_loaded) ||
                              (x3_valid && x3_op.command && (x3_op.code == CMD_SEQ_WRITE || x3_op.code == CMD_SEQ_READ));

  assign x3_seq_number = {x3_data[4:0], x3_data[15:8]};
  assign x3_seq_header_ok = x3_header_ok;
  assign x3_seq_value = {x3_data[15], x3_data[12:0]};

  // List flags. An entry can be used only while its list is opened: an accepted codeword 0 sets the flag,
  // and MAP_END, which follows all 32 entries of its load, clears it. A core reset clears it too, so that
  // entries written before the reset, which can name slots of dropped bursts, are never looked up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_loaded <= '0;
      list_opened <= '0;
    end else if (fire && x3_op.command && channel_ok) begin
      if (x3_op.code == CMD_MAP_BEGIN) begin
        list_loaded[{x3_op.tag.channel, x3_op.tag.list}] <= 1'b0;
      end
      if (x3_op.code == CMD_MAP_END) begin
        list_loaded[{x3_op.tag.channel, x3_op.tag.list}] <= 1'b1;
        list_opened[{x3_op.tag.channel, x3_op.tag.list}] <= 1'b0;
      end
    end else if (fire && accept0) begin
      list_opened[{x3_op.tag.channel, x3_op.tag.list}] <= 1'b1;
    end
  end

  // Mark a codeword 0 that X3 may accept, taking its list as loaded while a MAP_END is ahead of it
  assign map_end_ahead = (g1_valid && g1_op.command && g1_op.code == CMD_MAP_END) ||
                         (c2_valid && c2_op.command && c2_op.code == CMD_MAP_END) ||
                         (g2_valid && g2_op.command && g2_op.code == CMD_MAP_END) ||
                         (x3_valid && x3_op.command && x3_op.code == CMD_MAP_END);
  assign beat_may_open = beat_op.first && beat_op.tag.index == 10'd0 && beat_op.tag.channel < CHANNELS &&
                         beat_op.tag.bytes >= {6'd0, HEADER_BYTES} && beat_op.tag.bytes <= MAX_CODEWORD_BYTES &&
                         (list_loaded[{beat_op.tag.channel, beat_op.tag.list}] || map_end_ahead);

  // A MAP_ENTRY reads its old entry only if the entry can be used, because its list opened a burst since
  // its last complete load or a codeword 0 ahead may open one. The flag is registered so that the list
  // select stays off the macro enables.
  assign command_old_entry = (command_index[11:6] < CHANNELS && list_opened[command_index[11:5]]) ||
                             (g1_valid && g1_may_open && {g1_op.tag.channel, g1_op.tag.list} == command_index[11:5]) ||
                             (c2_valid && c2_may_open && {c2_op.tag.channel, c2_op.tag.list} == command_index[11:5]) ||
                             (g2_valid && g2_may_open && {g2_op.tag.channel, g2_op.tag.list} == command_index[11:5]) ||
                             (x3_valid && x3_may_open && {x3_op.tag.channel, x3_op.tag.list} == command_index[11:5]);

  // Misfit count, grant read-back and the answers to MAP_BEGIN and MAP_END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misfit_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      misfit_valid <= fire && misfit;
      rsp_valid <= fire && x3_op.command &&
                   (x3_op.code == CMD_GRANT_READ || x3_op.code == CMD_MAP_BEGIN || x3_op.code == CMD_MAP_END);
    end
  end


  always_ff @(posedge clk) begin
    if (fire) begin
      misfit_channel <= x3_op.tag.channel;
      rsp_data <= channel_ok ? x3_entry : 64'd0;
    end
  end

  // Write queue admission

  logic g1_grant_writer;
  logic g1_seq_writer;
  logic [COUNT_BITS-1:0] grant_inflight;
  logic [COUNT_BITS-1:0] seq_inflight;

  // A codeword 0 that may be accepted writes both tables, MAP entries the grant table, SEQ writes the
  // sequence table
  assign g1_grant_writer = g1_valid && (g1_may_open || (g1_op.command && g1_op.code == CMD_MAP_ENTRY));
  assign g1_seq_writer = g1_valid && (g1_may_open || (g1_op.command && g1_op.code == CMD_SEQ_WRITE));
  assign grant_inflight = occupancy +
                          COUNT_BITS'(c2_valid && (c2_may_open || (c2_op.command && c2_op.code == CMD_MAP_ENTRY))) +
                          COUNT_BITS'(g2_valid && (g2_may_open || (g2_op.command && g2_op.code == CMD_MAP_ENTRY))) +
                          COUNT_BITS'(x3_valid && (x3_may_open || x3_map_entry));
  assign seq_inflight = sequence_pending +
                        COUNT_BITS'(c2_valid && (c2_may_open || (c2_op.command && c2_op.code == CMD_SEQ_WRITE))) +
                        COUNT_BITS'(g2_valid && (g2_may_open || (g2_op.command && g2_op.code == CMD_SEQ_WRITE))) +
                        COUNT_BITS'(x3_valid && (x3_may_open || (x3_op.command && x3_op.code == CMD_SEQ_WRITE)));

  // Keep a writer in G1 until both write queues have room for it. Each has one place more than
  // CACHE_ENTRIES (the grant drain slot, the extra sequence entry) for the writer in C2.
  assign hold_g1 = (g1_grant_writer && grant_inflight >= COUNT_BITS'(N + 1)) ||
                   (g1_seq_writer && seq_inflight >= COUNT_BITS'(N + 1));

endmodule
