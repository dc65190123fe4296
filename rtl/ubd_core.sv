// Burst demultiplexer core pipeline
module ubd_core
  import ubd_pkg::*;
#(
  parameter int CACHE_ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [255:0] cw_tdata,
  input  logic         cw_tlast,
  input  logic [47:0]  cw_tuser,
  input  logic         cw_tvalid,
  output logic         cw_tready,
  output logic [255:0] burst_tdata,
  output logic [31:0]  burst_tkeep,
  output logic         burst_tlast,
  output logic [7:0]   burst_tid,
  output logic [15:0]  burst_tuser,
  output logic         burst_tvalid,
  input  logic         burst_tready,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [2:0]   cmd_op,
  input  logic [15:0]  cmd_index,
  input  logic [63:0]  cmd_data,
  output logic         rsp_valid,
  output logic [63:0]  rsp_data,
  output logic         misfit_valid,
  output logic [5:0]   misfit_channel,
  output logic [8:0]   free_slots,
  output logic [95:0]  list_loaded,
  output logic         init_busy
);

  localparam int COUNT_BITS = $clog2(CACHE_ENTRIES + 6);

  // Pipeline control
  logic stall_all;
  logic hold_m4;
  logic hold_x3;
  logic adv_m4;
  logic adv_x3;

  // The pipeline moves in lock step; X3 and M4 holds insert bubbles behind them
  assign adv_m4 = !stall_all && !hold_m4;
  assign adv_x3 = adv_m4 && !hold_x3;

  // Ingress
  logic         head_valid;
  logic [1:0]   head_count;
  logic [255:0] head_data;
  logic [47:0]  head_tag;
  logic         head_first;
  logic         head_last;
  logic         head_pop;

  ubd_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .cw_tdata   (cw_tdata),
    .cw_tlast   (cw_tlast),
    .cw_tuser   (cw_tuser),
    .cw_tvalid  (cw_tvalid),
    .cw_tready  (cw_tready),
    .init_busy  (init_busy),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_count (head_count),
    .head_data  (head_data),
    .head_tag   (head_tag),
    .head_first (head_first),
    .head_last  (head_last)
  );

  // Grant resolver
  logic                  candidate_valid;
  logic [7:0]            candidate_slot;
  logic                  slot_take;
  logic                  ctx_read_valid;
  logic [7:0]            ctx_read_slot;
  context_t              x3_context;
  logic                  ctx_write_valid;
  logic [7:0]            ctx_write_slot;
  context_t              ctx_write_data;
  logic                  g2_lookup;
  logic [7:0]            g2_slot;
  logic                  x3_may_want_way;
  logic                  x3_wants_way;
  logic                  x3_new_burst;
  logic [63:0]           g2_header;
  logic                  g2_header_ok;
  logic                  x3_seq_request;
  logic                  x3_seq_may_request;
  logic [1:0]            x3_seq_kind;
  logic [11:0]           x3_seq_flow;
  logic [12:0]           x3_seq_number;
  logic                  x3_seq_header_ok;
  logic [13:0]           x3_seq_value;
  logic [COUNT_BITS-1:0] sequence_pending;
  logic                  x3_to_m4;
  logic [255:0]          x3_data;
  logic [4:0]            x3_offset;
  logic [5:0]            x3_beat_bytes;
  logic                  x3_header_strip;
  logic                  x3_end;
  logic                  x3_close;
  logic [7:0]            x3_slot;
  logic [11:0]           x3_flow;
  logic                  x3_decode;
  logic                  x3_header_error;
  logic                  grant_rsp_valid;
  logic [63:0]           grant_rsp_data;

  ubd_grant_resolver #(
    .CACHE_ENTRIES (CACHE_ENTRIES),
    .COUNT_BITS    (COUNT_BITS)
  ) u_grant_resolver (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .in_valid          (head_valid),
    .in_count          (head_count),
    .in_data           (head_data),
    .in_tag            (head_tag),
    .in_first          (head_first),
    .in_last           (head_last),
    .in_pop            (head_pop),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_index         (cmd_index),
    .cmd_data          (cmd_data),
    .init_busy         (init_busy),
    .adv_x3            (adv_x3),
    .sequence_pending  (sequence_pending),
    .candidate_valid   (candidate_valid),
    .candidate_slot    (candidate_slot),
    .slot_take         (slot_take),
    .ctx_read_valid    (ctx_read_valid),
    .ctx_read_slot     (ctx_read_slot),
    .x3_context        (x3_context),
    .ctx_write_valid   (ctx_write_valid),
    .ctx_write_slot    (ctx_write_slot),
    .ctx_write_data    (ctx_write_data),
    .g2_lookup         (g2_lookup),
    .g2_slot           (g2_slot),
    .x3_may_want_way   (x3_may_want_way),
    .x3_wants_way      (x3_wants_way),
    .x3_new_burst      (x3_new_burst),
    .g2_header         (g2_header),
    .g2_header_ok      (g2_header_ok),
    .x3_seq_request    (x3_seq_request),
    .x3_seq_may_request (x3_seq_may_request),
    .x3_seq_kind       (x3_seq_kind),
    .x3_seq_flow       (x3_seq_flow),
    .x3_seq_number     (x3_seq_number),
    .x3_seq_header_ok  (x3_seq_header_ok),
    .x3_seq_value      (x3_seq_value),
    .x3_to_m4          (x3_to_m4),
    .x3_data           (x3_data),
    .x3_offset         (x3_offset),
    .x3_beat_bytes     (x3_beat_bytes),
    .x3_header_strip   (x3_header_strip),
    .x3_end            (x3_end),
    .x3_close          (x3_close),
    .x3_slot           (x3_slot),
    .x3_flow           (x3_flow),
    .x3_decode         (x3_decode),
    .x3_header_error   (x3_header_error),
    .misfit_valid      (misfit_valid),
    .misfit_channel    (misfit_channel),
    .rsp_valid         (grant_rsp_valid),
    .rsp_data          (grant_rsp_data),
    .list_loaded       (list_loaded)
  );

  // Slot allocator
  logic       free_valid;
  logic [7:0] free_slot;

  ubd_slot_allocator u_slot_allocator (
    .clk             (clk),
    .rst_n           (rst_n),
    .take            (slot_take),
    .candidate_valid (candidate_valid),
    .candidate_slot  (candidate_slot),
    .release_valid   (free_valid),
    .release_slot    (free_slot),
    .free_slots      (free_slots)
  );

  // Context engine
  ubd_context_engine u_context_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .adv_x3      (adv_x3),
    .read_valid  (ctx_read_valid),
    .read_slot   (ctx_read_slot),
    .x3_context  (x3_context),
    .write_valid (ctx_write_valid),
    .write_slot  (ctx_write_slot),
    .write_data  (ctx_write_data)
  );

  // Leftover cache
  logic [248:0] carry;
  logic         carry_write;
  logic [248:0] new_carry;
  logic         release_way;

  ubd_leftover_cache #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_leftover_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .adv_x3       (adv_x3),
    .adv_m4       (adv_m4),
    .g2_lookup    (g2_lookup),
    .g2_slot      (g2_slot),
    .x3_may_want_way (x3_may_want_way),
    .x3_wants_way (x3_wants_way),
    .x3_new_burst (x3_new_burst),
    .x3_new_slot  (candidate_slot),
    .x3_to_m4     (x3_to_m4),
    .hold_x3      (hold_x3),
    .m4_carry     (carry),
    .m4_write     (carry_write),
    .m4_new_carry (new_carry),
    .m4_release   (release_way)
  );

  // Header checker
  logic        sequence_error;
  logic        seq_rsp_valid;
  logic [63:0] seq_rsp_data;

  ubd_header_checker #(
    .CACHE_ENTRIES (CACHE_ENTRIES),
    .COUNT_BITS    (COUNT_BITS)
  ) u_header_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .stall_all      (stall_all),
    .adv_x3         (adv_x3),
    .adv_m4         (adv_m4),
    .g2_header      (g2_header),
    .g2_header_ok   (g2_header_ok),
    .x3_request     (x3_seq_request),
    .x3_may_request (x3_seq_may_request),
    .x3_kind        (x3_seq_kind),
    .x3_flow        (x3_seq_flow),
    .x3_number      (x3_seq_number),
    .x3_header_ok   (x3_seq_header_ok),
    .x3_value       (x3_seq_value),
    .sequence_error (sequence_error),
    .rsp_valid      (seq_rsp_valid),
    .rsp_data       (seq_rsp_data),
    .pending        (sequence_pending),
    .init_busy      (init_busy)
  );

  // Concatenator
  logic         word_valid;
  logic [255:0] word_data;
  logic [5:0]   word_count;
  logic         word_last;
  logic [7:0]   word_slot;
  logic [15:0]  word_user;

  ubd_concatenator u_concatenator (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .stall_all       (stall_all),
    .adv_x3          (adv_x3),
    .adv_m4          (adv_m4),
    .x3_to_m4        (x3_to_m4),
    .x3_data         (x3_data),
    .x3_offset       (x3_offset),
    .x3_beat_bytes   (x3_beat_bytes),
    .x3_header_strip (x3_header_strip),
    .x3_end          (x3_end),
    .x3_close        (x3_close),
    .x3_slot         (x3_slot),
    .x3_flow         (x3_flow),
    .x3_decode       (x3_decode),
    .x3_header_error (x3_header_error),
    .carry           (carry),
    .carry_write     (carry_write),
    .new_carry       (new_carry),
    .release_way     (release_way),
    .sequence_error  (sequence_error),
    .out_valid       (word_valid),
    .out_data        (word_data),
    .out_count       (word_count),
    .out_last        (word_last),
    .out_slot        (word_slot),
    .out_user        (word_user),
    .hold_m4         (hold_m4),
    .free_valid      (free_valid),
    .free_slot       (free_slot)
  );

  // Egress
  ubd_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .in_valid     (word_valid),
    .in_data      (word_data),
    .in_count     (word_count),
    .in_last      (word_last),
    .in_slot      (word_slot),
    .in_user      (word_user),
    .stall_all    (stall_all),
    .burst_tdata  (burst_tdata),
    .burst_tkeep  (burst_tkeep),
    .burst_tlast  (burst_tlast),
    .burst_tid    (burst_tid),
    .burst_tuser  (burst_tuser),
    .burst_tvalid (burst_tvalid),
    .burst_tready (burst_tready)
  );

  // Responses never overlap, since one read command is outstanding at a time
  assign rsp_valid = grant_rsp_valid || seq_rsp_valid;
  assign rsp_data = grant_rsp_valid ? grant_rsp_data : seq_rsp_data;

endmodule
