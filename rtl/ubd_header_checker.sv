// Segment header checker
module ubd_header_checker
  import ubd_pkg::*;
#(
  parameter int CACHE_ENTRIES = 6,
  parameter int COUNT_BITS = $clog2(CACHE_ENTRIES + 6)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  stall_all,
  input  logic                  adv_x3,
  input  logic                  adv_m4,

  // Header check of the G2 beat
  input  logic [63:0]           g2_header,
  output logic                  g2_header_ok,

  // Sequence table access from X3
  input  logic                  x3_request,
  input  logic                  x3_may_request,
  input  logic [1:0]            x3_kind,
  input  logic [11:0]           x3_flow,
  input  logic [12:0]           x3_number,
  input  logic                  x3_header_ok,
  input  logic [13:0]           x3_value,

  // Results in M4
  output logic                  sequence_error,
  output logic                  rsp_valid,
  output logic [63:0]           rsp_data,
  output logic [COUNT_BITS-1:0] pending,
  output logic                  init_busy
);

  localparam int N = CACHE_ENTRIES + 1;

  logic [N-1:0]     queue_valid;
  logic [N-1:0][8:0]   queue_word;
  logic [N-1:0]        queue_bank;
  logic [N-1:0][127:0] queue_data;

  logic             m4_valid;
  logic             m4_first;
  logic [1:0]       m4_kind;
  logic [11:0]      m4_flow;
  logic [12:0]      m4_number;
  logic             m4_header_ok;
  logic [13:0]      m4_value;

  logic [7:0]       init_address;
  logic             read_now;
  logic [1:0][127:0]   read_data;
  logic [N-1:0]     match;
  logic [127:0]     match_data;
  logic [127:0]     live_word;
  logic [127:0]     held_word;
  logic [127:0]     base_word;
  logic [127:0]     new_word;
  logic [15:0]      lane;
  logic [15:0]      lane_match;
  logic [15:0]      lane_live;
  logic [15:0]      new_lane;
  logic             fire;
  logic             update;
  logic [N-1:0]     drain_candidate;
  logic [N-1:0]     drain;
  logic             drain_any;
  logic [8:0]       drain_word;
  logic [127:0]     drain_data;
  logic [N-1:0]     coalesce;
  logic [N-1:0]     first_empty;
  logic [COUNT_BITS-1:0] occupancy;

  // HCS over bytes 0 to 5, sent as byte 6 low and byte 7 high
  assign g2_header_ok = header_crc(g2_header[47:0]) == g2_header[63:48];

  // Clear the table after reset, both macros at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_address <= 8'd0;
    end else if (init_busy) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  // The word is used from the cycle in which the operation moves from X3 to M4. The macro is read in every
  // cycle that X3 holds an operation that may read it, so that neither the accept decision nor the
  // pipeline enable reaches the macro pins.
  assign read_now = x3_request && adv_x3;

  // Drain one queued word to a macro that X3 is not about to read
  always_comb begin
    for (int e = 0; e < N; e++) begin
      drain_candidate[e] = queue_valid[e] && !init_busy && !(x3_may_request && queue_bank[e] == x3_flow[11]);
    end
    drain = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (drain_candidate[e]) begin
        drain = '0;
        drain[e] = 1'b1;
      end
    end
    drain_any = |drain_candidate;
    drain_word = '0;
    drain_data = '0;
    for (int e = 0; e < N; e++) begin
      drain_word = drain_word | (drain[e] ? queue_word[e] : 9'd0);
      drain_data = drain_data | (drain[e] ? queue_data[e] : 128'd0);
    end
  end

  // Sequence macros, flow[11] picks the macro
  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic bank_read;
    logic bank_write;
    assign bank_read = x3_may_request && x3_flow[11] == k[0];
    assign bank_write = init_busy || (drain_any && drain_word[8] == k[0]);
    ubd_sequence_ram u_ram (
      .clk        (clk),
      .enable     (bank_read || bank_write),
      .write      (bank_write),
      .address    (init_busy ? init_address : (bank_read ? x3_flow[10:3] : drain_word[7:0])),
      .write_data (init_busy ? 128'd0 : drain_data),
      .read_data  (read_data[k])
    );
  end

  // M4 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m4_valid <= 1'b0;
      m4_first <= 1'b0;
    end else begin
      m4_first <= adv_m4;
      if (adv_m4) begin
        m4_valid <= read_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv_m4) begin
      m4_kind <= x3_kind;
      m4_flow <= x3_flow;
      m4_number <= x3_number;
      m4_header_ok <= x3_header_ok;
      m4_value <= x3_value;
    end
  end

  // Merge the read word with a pending word of the same address
  always_comb begin
    for (int e = 0; e < N; e++) begin
      match[e] = queue_valid[e] && queue_word[e] == m4_flow[11:3];
    end
    match_data = '0;
    for (int e = 0; e < N; e++) begin
      match_data = match_data | (match[e] ? queue_data[e] : 128'd0);
    end
    live_word = (|match) ? match_data : read_data[m4_flow[11]];
  end

  logic held_clk;
  ubd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (m4_first),
    .test_enable (scan_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= live_word;
  end

  assign base_word = m4_first ? live_word : held_word;

  // Pick the flow's lane from each source ahead of the match and first-cycle selects, which come late.
  // The select is a function, because Icarus refuses a part select of an array word in one expression.
  function automatic logic [15:0] flow_lane(input logic [127:0] word, input logic [2:0] index);
    return word[16 * index +: 16];
  endfunction

  always_comb begin
    lane_match = '0;
    for (int e = 0; e < N; e++) begin
      lane_match = lane_match | (match[e] ? flow_lane(queue_data[e], m4_flow[2:0]) : 16'd0);
    end
    lane_live = (|match) ? lane_match : flow_lane(read_data[m4_flow[11]], m4_flow[2:0]);
  end

  assign lane = m4_first ? lane_live : flow_lane(held_word, m4_flow[2:0]);

  // Check and update the flow's lane
  assign sequence_error = m4_valid && m4_kind == SEQ_CHECK && m4_header_ok && lane[15] && lane[12:0] != m4_number;
  assign update = (m4_kind == SEQ_CHECK && m4_header_ok) || m4_kind == SEQ_WRITE;
  assign new_lane = (m4_kind == SEQ_WRITE) ? {m4_value[13], 2'd0, m4_value[12:0]} : {3'b100, m4_number + 13'd1};

  always_comb begin
    new_word = base_word;
    for (int lane = 0; lane < 8; lane++) begin
      if (m4_flow[2:0] == 3'(lane)) begin
        new_word[16 * lane +: 16] = new_lane;
      end
    end
  end

  assign fire = m4_valid && !stall_all;

  // Queue the new word, replacing a pending word of the same address
  always_comb begin
    for (int e = 0; e < N; e++) begin
      coalesce[e] = match[e] && !drain[e];
    end
    first_empty = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!queue_valid[e]) begin
        first_empty = '0;
        first_empty[e] = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic load;
    assign load = fire && update && (coalesce[e] || (!(|coalesce) && first_empty[e]));
    logic [8:0]   word_q;
    logic [127:0] data_q;
    always_ff @(posedge clk) begin
      if (load) begin
        word_q <= m4_flow[11:3];
        data_q <= new_word;
      end
    end
    assign queue_word[e] = word_q;
    assign queue_bank[e] = word_q[8];
    assign queue_data[e] = data_q;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[e] <= 1'b0;
      end else if (load) begin
        queue_valid[e] <= 1'b1;
      end else if (drain[e]) begin
        queue_valid[e] <= 1'b0;
      end
    end
  end

  // Pending writes, counting the one in M4
  always_comb begin
    occupancy = '0;
    for (int e = 0; e < N; e++) begin
      occupancy = occupancy + COUNT_BITS'(queue_valid[e]);
    end
    pending = occupancy + COUNT_BITS'(m4_valid && m4_kind != SEQ_READ);
  end

  // Read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= fire && m4_kind == SEQ_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && m4_kind == SEQ_READ) begin
      rsp_data <= {48'd0, lane};
    end
  end

endmodule
