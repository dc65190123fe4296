// Qeshm-UBD top-level testbench

`timescale 1ns/1ps

interface ubd_tb_if;
  logic clk_core = 0;
  logic clk_sched = 0;
endinterface

// Class methods, unlike module tasks, are not expanded at every call site by Verilator,
// so the scoreboard, stimulus and runs live in one object. It writes the port values into
// its own members and the module copies them, because writes through a virtual interface
// can keep Verilator's NBA region from converging.
class ubd_bench;

  localparam int CACHE_ENTRIES = 4;
  localparam real SCHED_PERIOD = 1.25;
  localparam real SCHED_PHASE = 0.2;

  virtual ubd_tb_if vif;

  // port values: o_ driven by the bench, i_ sampled from the design
  logic o_rst_core_n = 0;
  logic o_rst_sched_n = 0;
  logic [255:0] o_cw_tdata = 0;
  logic [31:0] o_cw_tkeep = 0;
  logic o_cw_tlast = 0;
  logic [47:0] o_cw_tuser = 0;
  logic o_cw_tvalid = 0;
  logic o_burst_tready = 1;
  logic [63:0] o_cfg_s_tdata = 0;
  logic o_cfg_s_tlast = 0;
  logic o_cfg_s_tvalid = 0;
  logic o_cfg_m_tready = 1;
  logic i_cw_tready = 0;
  logic [255:0] i_burst_tdata = 0;
  logic [31:0] i_burst_tkeep = 0;
  logic i_burst_tlast = 0;
  logic [7:0] i_burst_tid = 0;
  logic [15:0] i_burst_tuser = 0;
  logic i_burst_tvalid = 0;
  logic i_cfg_s_tready = 0;
  logic [63:0] i_cfg_m_tdata = 0;
  logic i_cfg_m_tlast = 0;
  logic i_cfg_m_tvalid = 0;
  event rst_ev;

  // run state
  string test_name = "none";
  string phase = "start";
  bit failed = 0;
  real period_core = 1.0;
  int seed = 1;
  longint cyc_core = 0;
  longint cyc_sched = 0;

  typedef struct {
    logic [47:0] tag;
    int nbytes;
    int gap;
    int kind;
  } cw_t;
  typedef logic [64:0] beat_q_t[$];

  cw_t cw_db[int];
  byte unsigned cw_data[int][$];
  int cw_q[$];
  int next_cw = 0;
  longint cw_accept_cycle[int];
  beat_q_t pkt_beats[int];
  int pending_writes[$];
  int misfits_seen = 0;
  int accepted_cws = 0;
  int malformed_seen = 0;
  int probe_burst = -1;
  bit latency_armed = 0;
  bit eng_on = 0;
  bit eng_pause = 0;
  int map_headers_seen = 0;
  int reads_accepted = 0;

  function new(virtual ubd_tb_if bus, real period);
    vif = bus;
    period_core = period;
  endfunction

  function void fail(input string msg);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s [test %s, phase %s, %0.3f ns, core cycle %0d]", msg, test_name, phase, $realtime,
             cyc_core);
    $finish;
  endfunction

  function void note(input string what);
    phase = what;
    $display("[%0.1f ns] %s: %s", $realtime, test_name, what);
  endfunction

  `include "ubd_tb_model.svh"
  `include "ubd_tb_ports.svh"
  `include "ubd_tb_traffic.svh"
  `include "ubd_tb_tests.svh"

  task run();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model_init();
    $display("[0.0 ns] %s: seed %0d, clk_core %0.3f ns, clk_sched %0.3f ns", test_name, seed, period_core,
             SCHED_PERIOD);
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "interleave":   test_interleave();
      "misfit":       test_misfit();
      "header":       test_header();
      "backpressure": test_backpressure();
      "mapload":      test_mapload();
      "review":       test_review();
      "reset_core":   test_reset_core();
      "reset_sched":  test_reset_sched();
      "reset_both":   test_reset_both();
      "mixed":        test_mixed();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

endclass

module qeshm_ubd_tb;

  ubd_tb_if bus ();
  ubd_bench bench;
  real period_core = 1.0;

  // ports
  logic rst_core_n = 0;
  logic rst_sched_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;
  logic [255:0] cw_tdata = 0;
  logic [31:0] cw_tkeep = 0;
  logic cw_tlast = 0;
  logic [47:0] cw_tuser = 0;
  logic cw_tvalid = 0;
  logic cw_tready;
  logic [255:0] burst_tdata;
  logic [31:0] burst_tkeep;
  logic burst_tlast;
  logic [7:0] burst_tid;
  logic [15:0] burst_tuser;
  logic burst_tvalid;
  logic burst_tready = 1;
  logic [63:0] cfg_s_tdata = 0;
  logic cfg_s_tlast = 0;
  logic cfg_s_tvalid = 0;
  logic cfg_s_tready;
  logic [63:0] cfg_m_tdata;
  logic cfg_m_tlast;
  logic cfg_m_tvalid;
  logic cfg_m_tready = 1;

  qeshm_ubd dut (
    .clk_core     (bus.clk_core),
    .clk_sched    (bus.clk_sched),
    .rst_core_n   (rst_core_n),
    .rst_sched_n  (rst_sched_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cw_tdata     (cw_tdata),
    .cw_tkeep     (cw_tkeep),
    .cw_tlast     (cw_tlast),
    .cw_tuser     (cw_tuser),
    .cw_tvalid    (cw_tvalid),
    .cw_tready    (cw_tready),
    .burst_tdata  (burst_tdata),
    .burst_tkeep  (burst_tkeep),
    .burst_tlast  (burst_tlast),
    .burst_tid    (burst_tid),
    .burst_tuser  (burst_tuser),
    .burst_tvalid (burst_tvalid),
    .burst_tready (burst_tready),
    .cfg_s_tdata  (cfg_s_tdata),
    .cfg_s_tlast  (cfg_s_tlast),
    .cfg_s_tvalid (cfg_s_tvalid),
    .cfg_s_tready (cfg_s_tready),
    .cfg_m_tdata  (cfg_m_tdata),
    .cfg_m_tlast  (cfg_m_tlast),
    .cfg_m_tvalid (cfg_m_tvalid),
    .cfg_m_tready (cfg_m_tready)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_core))
      period_core = 1.0;
    forever #(period_core / 2.0) bus.clk_core = ~bus.clk_core;
  end

  initial begin
    #(ubd_bench::SCHED_PHASE);
    forever #(ubd_bench::SCHED_PERIOD / 2.0) bus.clk_sched = ~bus.clk_sched;
  end

  // Copy the design's outputs into the bench
  function automatic void sample();
    bench.i_cw_tready = cw_tready;
    bench.i_burst_tdata = burst_tdata;
    bench.i_burst_tkeep = burst_tkeep;
    bench.i_burst_tlast = burst_tlast;
    bench.i_burst_tid = burst_tid;
    bench.i_burst_tuser = burst_tuser;
    bench.i_burst_tvalid = burst_tvalid;
    bench.i_cfg_s_tready = cfg_s_tready;
    bench.i_cfg_m_tdata = cfg_m_tdata;
    bench.i_cfg_m_tlast = cfg_m_tlast;
    bench.i_cfg_m_tvalid = cfg_m_tvalid;
  endfunction

  // drivers on falling edges, monitors on rising edges
  always @(negedge bus.clk_core) begin
    if (bench != null) begin
      sample();
      bench.core_negedge();
      cw_tdata <= bench.o_cw_tdata;
      cw_tkeep <= bench.o_cw_tkeep;
      cw_tlast <= bench.o_cw_tlast;
      cw_tuser <= bench.o_cw_tuser;
      cw_tvalid <= bench.o_cw_tvalid;
      burst_tready <= bench.o_burst_tready;
    end
  end

  always @(negedge bus.clk_core) begin
    #(period_core / 4.0);
    if (bench != null) begin
      sample();
      bench.core_mid();
    end
  end

  always @(posedge bus.clk_core) begin
    if (bench != null) begin
      sample();
      bench.core_posedge();
    end
  end

  always @(negedge bus.clk_sched) begin
    if (bench != null) begin
      sample();
      bench.sched_negedge();
      cfg_s_tdata <= bench.o_cfg_s_tdata;
      cfg_s_tlast <= bench.o_cfg_s_tlast;
      cfg_s_tvalid <= bench.o_cfg_s_tvalid;
      cfg_m_tready <= bench.o_cfg_m_tready;
    end
  end

  always @(posedge bus.clk_sched) begin
    if (bench != null) begin
      sample();
      bench.sched_posedge();
    end
  end

  // resets change between clock edges, whenever the bench asks
  initial begin
    wait (bench != null);
    forever begin
      @(bench.rst_ev);
      sample();
      rst_core_n = bench.o_rst_core_n;
      rst_sched_n = bench.o_rst_sched_n;
    end
  end

  initial begin
    #0.001;
    bench = new(bus, period_core);
    bench.run();
  end

  // Watchdog. The misfit run gets 4 ms, because its counter floods alone take about 1.7 ms.
  initial begin
    string test;
    real limit_ns;
    limit_ns = 2_000_000.0;
    if ($value$plusargs("test=%s", test) && test == "misfit")
      limit_ns = 4_000_000.0;
    #(limit_ns);
    if (bench != null)
      bench.fail($sformatf("watchdog: run exceeded %0.0f ms of simulated time", limit_ns / 1_000_000.0));
    else
      $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
