// Leftover cache
module ubd_leftover_cache #(
  parameter int CACHE_ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         adv_x3,
  input  logic         adv_m4,
  input  logic         g2_lookup,
  input  logic [7:0]   g2_slot,
  input  logic         x3_may_want_way,
  input  logic         x3_wants_way,
  input  logic         x3_new_burst,
  input  logic [7:0]   x3_new_slot,
  input  logic         x3_to_m4,
  output logic         hold_x3,
  output logic [248:0] m4_carry,
  input  logic         m4_write,
  input  logic [248:0] m4_new_carry,
  input  logic         m4_release
);

  localparam int N = CACHE_ENTRIES;
  localparam int WORD_BITS = 249;

  logic [N-1:0]         way_valid;
  logic [N-1:0][7:0]    way_tag;
  logic [N-1:0][WORD_BITS-1:0] way_data;
  logic [N*N-1:0]       older;
  logic [N-1:0]         current_way;
  logic [N-1:0]         m4_way;
  logic                 m4_uses;

  logic                 evict_valid;
  logic [7:0]           evict_slot;
  logic [WORD_BITS-1:0] evict_data;
  logic                 evict_drain;

  logic                 g2_hit;
  logic                 read_request;
  logic                 read_conflict;
  logic [3:0][255:0]    read_data;
  logic                 x3_first;
  logic [7:0]           fill_first;
  logic                 x3_read;
  logic [1:0]           x3_read_bank;
  logic [WORD_BITS-1:0] fill_live;
  logic [WORD_BITS-1:0] fill_held;
  logic [WORD_BITS-1:0] fill;
  logic [N-1:0][7:0]    way_slot;
  logic [N-1:0][7:0]    way_read_slot;
  logic [7:0]           evict_lookup_slot;

  logic [N-1:0]         hit_way;
  logic [N-1:0]         release_way;
  logic [N-1:0]         free_way;
  logic [N-1:0]         first_free;
  logic [N-1:0]         victim_candidate;
  logic [N-1:0]         victim;
  logic [N-1:0]         chosen_way;
  logic                 hit;
  logic                 any_free;
  logic                 evict;
  logic                 fire;
  logic                 allocate;
  logic [7:0]           victim_tag;
  logic [WORD_BITS-1:0] victim_data;

  // Look up the G2 slot and read its macro word on a miss
  always_comb begin
    g2_hit = 1'b0;
    for (int w = 0; w < N; w++) begin
      g2_hit = g2_hit | (way_valid[w] && way_tag[w] == g2_slot);
    end
  end

  // Read on every cycle that G2 holds a miss, whether the pipeline advances or not, so that the macro pins
  // see only G2's registers. A read that the pipeline does not take is harmless. The read yields to an
  // eviction waiting for the same macro, and X3 holds for that cycle instead.
  assign read_conflict = evict_valid && g2_slot[7:6] == evict_slot[7:6];
  assign read_request = g2_lookup && !g2_hit && !read_conflict;

  // Drain the eviction buffer as soon as it holds a word
  assign evict_drain = evict_valid;

  // Leftover macros, slot[7:6] picks the macro
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic bank_read;
    logic bank_write;
    assign bank_read = read_request && g2_slot[7:6] == k[1:0];
    assign bank_write = evict_drain && evict_slot[7:6] == k[1:0];
    ubd_leftover_ram u_ram (
      .clk        (clk),
      .enable     (bank_read || bank_write),
      .write      (bank_write),
      .address    (bank_read ? g2_slot[5:0] : evict_slot[5:0]),
      .write_data ({7'd0, evict_data}),
      .read_data  (read_data[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x3_first <= 1'b0;
      x3_read <= 1'b0;
    end else begin
      x3_first <= adv_x3;
      if (adv_x3) begin
        x3_read <= read_request;
      end
    end
  end

  // Flag the first X3 cycle again for each 32 bits of the fill select, kept apart for the same reason as
  // the slot copies below
  for (genvar c = 0; c < 8; c++) begin : g_first
    logic first_q;
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_q <= 1'b0;
      end else begin
        first_q <= adv_x3;
      end
    end
    assign fill_first[c] = first_q;
  end


  // Register the X3 slot once per way and once for the eviction buffer. The copies are kept apart, because
  // synthesis would otherwise merge them with the other X3 slot registers into one net of several hundred loads.
  for (genvar w = 0; w < N; w++) begin : g_slot
    logic [7:0] read_slot_q;
    (* keep *)
    always_ff @(posedge clk) begin
      if (adv_x3) begin
        read_slot_q <= g2_slot;
      end
    end
    assign way_read_slot[w] = read_slot_q;
    assign way_slot[w] = x3_new_burst ? x3_new_slot : read_slot_q;
  end

  logic [7:0] evict_read_slot;
  (* keep *)
  always_ff @(posedge clk) begin
    if (adv_x3) begin
      evict_read_slot <= g2_slot;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (adv_x3) begin
      x3_read_bank <= g2_slot[7:6];
    end
  end

  assign evict_lookup_slot = x3_new_burst ? x3_new_slot : evict_read_slot;

  // Take the fill from the eviction buffer if the slot went there, else from the read
  always_comb begin
    logic [255:0] bank_data;
    bank_data = read_data[x3_read_bank];
    if (evict_valid && evict_slot == evict_lookup_slot) begin
      fill_live = evict_data;
    end else if (x3_read) begin
      fill_live = bank_data[WORD_BITS-1:0];
    end else begin
      fill_live = '0;
    end
  end

  logic fill_clk;
  ubd_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (x3_first),
    .test_enable (scan_mode),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_held <= fill_live;
  end

  always_comb begin
    for (int i = 0; i < WORD_BITS; i++) begin
      fill[i] = fill_first[i / 32] ? fill_live[i] : fill_held[i];
    end
  end

  // Match, free and victim ways for the X3 slot
  always_comb begin
    for (int w = 0; w < N; w++) begin
      hit_way[w] = way_valid[w] && (x3_new_burst ? way_tag[w] == x3_new_slot : way_tag[w] == way_read_slot[w]);
    end
  end

  assign hit = |hit_way;
  assign release_way = m4_release ? m4_way : '0;
  assign free_way = ~way_valid | release_way;
  assign any_free = |free_way;

  always_comb begin
    first_free = '0;
    for (int w = N - 1; w >= 0; w--) begin
      if (free_way[w]) begin
        first_free = '0;
        first_free[w] = 1'b1;
      end
    end
  end

  // Evict the least recently used way that no M4 operation holds
  assign victim_candidate = way_valid & ~(m4_uses ? m4_way : '0);

  always_comb begin
    for (int w = 0; w < N; w++) begin
      victim[w] = victim_candidate[w];
      for (int j = 0; j < N; j++) begin
        if (j != w && victim_candidate[j] && !older[w * N + j]) begin
          victim[w] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    victim_tag = '0;
    victim_data = '0;
    for (int w = 0; w < N; w++) begin
      victim_tag = victim_tag | (victim[w] ? way_tag[w] : 8'd0);
      victim_data = victim_data | (victim[w] ? way_data[w] : '0);
    end
  end

  assign evict = !hit && !any_free;
  assign chosen_way = hit ? hit_way : (any_free ? first_free : victim);

  // Wait while the eviction buffer still holds the previous victim, or while it drains into the macro that
  // G2 must read
  assign hold_x3 = (x3_may_want_way && evict && evict_valid) || (g2_lookup && !g2_hit && read_conflict);
  assign fire = adv_x3 && x3_wants_way;
  assign allocate = fire && !hit;

  // Tags and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_valid <= '0;
    end else begin
      for (int w = 0; w < N; w++) begin
        if (allocate && chosen_way[w]) begin
          way_valid[w] <= 1'b1;
        end else if (release_way[w]) begin
          way_valid[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < N; w++) begin
      if (allocate && chosen_way[w]) begin
        way_tag[w] <= way_slot[w];
      end
    end
  end

  // Age matrix: bit i * N + j set when way i was used before way j
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        for (int j = 0; j < N; j++) begin
          older[i * N + j] <= i < j;
        end
      end
    end else if (fire) begin
      for (int i = 0; i < N; i++) begin
        for (int j = 0; j < N; j++) begin
          if (chosen_way[i]) begin
            older[i * N + j] <= 1'b0;
          end else if (chosen_way[j]) begin
            older[i * N + j] <= 1'b1;
          end
        end
      end
    end
  end

  // Way data: a fill on allocation, else the M4 carry
  for (genvar w = 0; w < N; w++) begin : g_way
    logic load_fill;
    logic load_carry;
    assign load_fill = allocate && chosen_way[w];
    assign load_carry = m4_write && m4_way[w];
    logic [WORD_BITS-1:0] data_q;
    always_ff @(posedge clk) begin
      if (load_fill || load_carry) begin
        data_q <= load_fill ? fill : m4_new_carry;
      end
    end
    assign way_data[w] = data_q;
  end

  // Eviction buffer

  always_ff @(posedge clk) begin
    if (allocate && evict) begin
      evict_slot <= victim_tag;
      evict_data <= victim_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
    end else if (allocate && evict) begin
      evict_valid <= 1'b1;
    end else if (evict_drain) begin
      evict_valid <= 1'b0;
    end
  end

  // Way of the codeword in M4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_way <= '0;
      m4_uses <= 1'b0;
      m4_way <= '0;
    end else begin
      if (fire) begin
        current_way <= chosen_way;
      end
      if (adv_m4) begin
        m4_uses <= adv_x3 && x3_to_m4;
        m4_way <= x3_wants_way ? chosen_way : current_way;
      end
    end
  end

  always_comb begin
    m4_carry = '0;
    for (int w = 0; w < N; w++) begin
      m4_carry = m4_carry | (m4_way[w] ? way_data[w] : '0);
    end
  end

endmodule
