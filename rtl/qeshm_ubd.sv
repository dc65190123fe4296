// Qeshm-UBD top

module qeshm_ubd #(
  parameter int CACHE_ENTRIES = 4
) (
  input  logic         clk_core,
  input  logic         clk_sched,
  input  logic         rst_core_n,
  input  logic         rst_sched_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [255:0] cw_tdata,
  input  logic [31:0]  cw_tkeep,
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

  input  logic [63:0]  cfg_s_tdata,
  input  logic         cfg_s_tlast,
  input  logic         cfg_s_tvalid,
  output logic         cfg_s_tready,

  output logic [63:0]  cfg_m_tdata,
  output logic         cfg_m_tlast,
  output logic         cfg_m_tvalid,
  input  logic         cfg_m_tready
);

  logic        any_rst_n;
  logic        core_rst_n;
  logic        core_any_rst_n;
  logic        sched_rst_n;
  logic        sched_any_rst_n;

  logic        request_write;
  logic [64:0] request_write_data;
  logic        request_full;
  logic [64:0] request_read_data;
  logic        request_empty;
  logic        request_pop;

  logic        response_write;
  logic [64:0] response_write_data;
  logic        response_full;
  logic [64:0] response_read_data;
  logic        response_empty;
  logic        response_pop;

  logic        cmd_valid;
  logic        cmd_ready;
  logic [2:0]  cmd_op;
  logic [15:0] cmd_index;
  logic [63:0] cmd_data;
  logic        rsp_valid;
  logic [63:0] rsp_data;
  logic        misfit_valid;
  logic [5:0]  misfit_channel;
  logic [8:0]  free_slots;
  logic [95:0] list_loaded;
  logic        init_busy;
  logic        core_cw_tready;
  logic        core_burst_tvalid;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset synchronizers: the core alone, the scheduler alone, and either in each domain
  assign any_rst_n = rst_core_n & rst_sched_n;

  ubd_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  ubd_reset_sync u_core_any_reset (
    .clk        (clk_core),
    .rst_n      (any_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_any_rst_n)
  );

  ubd_reset_sync u_sched_reset (
    .clk        (clk_sched),
    .rst_n      (rst_sched_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (sched_rst_n)
  );

  ubd_reset_sync u_sched_any_reset (
    .clk        (clk_sched),
    .rst_n      (any_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (sched_any_rst_n)
  );

  // Scheduler side of the configuration path
  ubd_config_port u_config_port (
    .clk            (clk_sched),
    .rst_n          (sched_rst_n),
    .any_rst_n      (sched_any_rst_n),
    .cfg_s_tdata    (cfg_s_tdata),
    .cfg_s_tlast    (cfg_s_tlast),
    .cfg_s_tvalid   (cfg_s_tvalid),
    .cfg_s_tready   (cfg_s_tready),
    .cfg_m_tdata    (cfg_m_tdata),
    .cfg_m_tlast    (cfg_m_tlast),
    .cfg_m_tvalid   (cfg_m_tvalid),
    .cfg_m_tready   (cfg_m_tready),
    .request_valid  (request_write),
    .request_data   (request_write_data),
    .request_full   (request_full),
    .response_data  (response_read_data),
    .response_empty (response_empty),
    .response_pop   (response_pop)
  );

  // Clock-domain crossings
  ubd_async_fifo #(
    .WIDTH      (65),
    .ADDR_WIDTH (4)
  ) u_request_fifo (
    .scan_mode   (scan_mode),
    .write_clk   (clk_sched),
    .write_rst_n (sched_any_rst_n),
    .write_valid (request_write),
    .write_data  (request_write_data),
    .write_full  (request_full),
    .read_clk    (clk_core),
    .read_rst_n  (core_any_rst_n),
    .read_pop    (request_pop),
    .read_data   (request_read_data),
    .read_empty  (request_empty)
  );

  ubd_async_fifo #(
    .WIDTH      (65),
    .ADDR_WIDTH (4)
  ) u_response_fifo (
    .scan_mode   (scan_mode),
    .write_clk   (clk_core),
    .write_rst_n (core_any_rst_n),
    .write_valid (response_write),
    .write_data  (response_write_data),
    .write_full  (response_full),
    .read_clk    (clk_sched),
    .read_rst_n  (sched_any_rst_n),
    .read_pop    (response_pop),
    .read_data   (response_read_data),
    .read_empty  (response_empty)
  );

  // Configuration engine
  ubd_config_engine u_config_engine (
    .clk            (clk_core),
    .rst_n          (core_any_rst_n),
    .core_rst_n     (core_rst_n),
    .request_data   (request_read_data),
    .request_empty  (request_empty),
    .request_pop    (request_pop),
    .response_valid (response_write),
    .response_data  (response_write_data),
    .response_full  (response_full),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_index      (cmd_index),
    .cmd_data       (cmd_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .misfit_valid   (misfit_valid),
    .misfit_channel (misfit_channel),
    .free_slots     (free_slots),
    .list_loaded    (list_loaded),
    .init_busy      (init_busy)
  );

  // Codeword pipeline
  ubd_core #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_core (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .cw_tdata       (cw_tdata),
    .cw_tlast       (cw_tlast),
    .cw_tuser       (cw_tuser),
    .cw_tvalid      (cw_tvalid),
    .cw_tready      (core_cw_tready),
    .burst_tdata    (burst_tdata),
    .burst_tkeep    (burst_tkeep),
    .burst_tlast    (burst_tlast),
    .burst_tid      (burst_tid),
    .burst_tuser    (burst_tuser),
    .burst_tvalid   (core_burst_tvalid),
    .burst_tready   (burst_tready),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_index      (cmd_index),
    .cmd_data       (cmd_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .misfit_valid   (misfit_valid),
    .misfit_channel (misfit_channel),
    .free_slots     (free_slots),
    .list_loaded    (list_loaded),
    .init_busy      (init_busy)
  );

  // Close the codeword ports from the moment the core reset is asserted
  assign cw_tready = core_cw_tready & core_rst_n;
  assign burst_tvalid = core_burst_tvalid & core_rst_n;

endmodule
