// Four-state reset testbench

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real SCHED_PERIOD = 1.25;
  localparam real SCHED_PHASE = 0.3;
  localparam real ASSERT_AT = 2.3;

  // The shortest reset that Qeshm-UBD interface, section Resets, allows
  localparam real RESET_LENGTH = 16 * SCHED_PERIOD;

  logic         clk_core = 1'b0;
  logic         clk_sched = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_sched_n = 1'b1;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  logic [255:0] cw_tdata = '0;
  logic [31:0]  cw_tkeep = '0;
  logic         cw_tlast = 1'b0;
  logic [47:0]  cw_tuser = '0;
  logic         cw_tvalid = 1'b0;
  wire          cw_tready;

  wire  [255:0] burst_tdata;
  wire  [31:0]  burst_tkeep;
  wire          burst_tlast;
  wire  [7:0]   burst_tid;
  wire  [15:0]  burst_tuser;
  wire          burst_tvalid;
  logic         burst_tready = 1'b1;

  logic [63:0]  cfg_s_tdata = '0;
  logic         cfg_s_tlast = 1'b0;
  logic         cfg_s_tvalid = 1'b0;
  wire          cfg_s_tready;

  wire  [63:0]  cfg_m_tdata;
  wire          cfg_m_tlast;
  wire          cfg_m_tvalid;
  logic         cfg_m_tready = 1'b1;

  qeshm_ubd dut (.*);

  // Output table: name, clock (0 clk_core, 1 clk_sched, 2 both), kind (0 control, 1 data under its valid)
  localparam int OUTPUTS = 14;
  string names [OUTPUTS] = '{"cw_tready", "burst_tvalid", "burst_tlast", "burst_tdata", "burst_tkeep",
                             "burst_tid", "burst_tuser", "cfg_s_tready", "cfg_m_tvalid", "cfg_m_tlast",
                             "cfg_m_tdata", "scan_out[6:0]", "scan_out[7]", "in reset: ready and valid"};
  int clock_of [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 0, 1, 2};
  int kind_of [OUTPUTS] = '{0, 0, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 0};
  int checked [OUTPUTS];
  int faults [OUTPUTS];
  int first_fault [OUTPUTS];

  int cycles = 400;
  bit released = 1'b0;
  int core_edges = 0;
  int sched_edges = 0;
  int core_reset_edges = 0;
  int sched_reset_edges = 0;
  int ready_cycle = -1;

  // Drive both clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(SCHED_PHASE);
    forever #(SCHED_PERIOD / 2) clk_sched = ~clk_sched;
  end

  // Record one sample of one output
  function automatic void sample(int index, bit is_fault, bit qualified, int edge_number);
    if (kind_of[index] == 1 && !qualified) begin
      return;
    end
    checked[index]++;
    if (is_fault) begin
      if (faults[index] == 0) begin
        first_fault[index] = edge_number;
        $display("reset_check: %s fails at %s edge %0d (%0.3f ns)", names[index],
                 clock_of[index] == 0 ? "clk_core" : (clock_of[index] == 1 ? "clk_sched" : "clock"),
                 edge_number, $realtime);
      end
      faults[index]++;
    end
  endfunction

  // Check the core outputs at each clk_core edge
  always @(posedge clk_core) begin
    if (released) begin
      core_edges++;
      sample(0, $isunknown(cw_tready), 1'b1, core_edges);
      sample(1, $isunknown(burst_tvalid), 1'b1, core_edges);
      sample(2, $isunknown(burst_tlast), 1'b1, core_edges);
      sample(3, $isunknown(burst_tdata), burst_tvalid === 1'b1, core_edges);
      sample(4, $isunknown(burst_tkeep), burst_tvalid === 1'b1, core_edges);
      sample(5, $isunknown(burst_tid), burst_tvalid === 1'b1, core_edges);
      sample(6, $isunknown(burst_tuser), burst_tvalid === 1'b1, core_edges);
      sample(11, $isunknown(scan_out[6:0]), 1'b1, core_edges);
      if (ready_cycle < 0 && cw_tready === 1'b1) begin
        ready_cycle = core_edges;
        $display("reset_check: cw_tready rises at clk_core edge %0d after release", core_edges);
      end
    end else if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 2) begin
        sample(13, cw_tready !== 1'b0 || burst_tvalid !== 1'b0, 1'b1, -core_reset_edges);
      end
    end
  end

  // Check the scheduler outputs at each clk_sched edge
  always @(posedge clk_sched) begin
    if (released) begin
      sched_edges++;
      sample(7, $isunknown(cfg_s_tready), 1'b1, sched_edges);
      sample(8, $isunknown(cfg_m_tvalid), 1'b1, sched_edges);
      sample(9, $isunknown(cfg_m_tlast), 1'b1, sched_edges);
      sample(10, $isunknown(cfg_m_tdata), cfg_m_tvalid === 1'b1, sched_edges);
      sample(12, $isunknown(scan_out[7]), 1'b1, sched_edges);
    end else if (!rst_sched_n) begin
      sched_reset_edges++;
      if (sched_reset_edges >= 2) begin
        sample(13, cfg_s_tready !== 1'b0 || cfg_m_tvalid !== 1'b0, 1'b1, -sched_reset_edges);
      end
    end
  end

  // Reset from the unknown state, then watch the idle outputs
  initial begin
    int failures;

    void'($value$plusargs("cycles=%d", cycles));
    for (int i = 0; i < OUTPUTS; i++) begin
      checked[i] = 0;
      faults[i] = 0;
      first_fault[i] = 0;
    end

    #(ASSERT_AT);
    rst_core_n = 1'b0;
    rst_sched_n = 1'b0;
    $display("reset_check: both resets asserted at %0.3f ns with both clocks running, scan_mode and scan_en low",
             $realtime);

    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_sched_n = 1'b1;
    released = 1'b1;
    $display("reset_check: both resets released at %0.3f ns after %0.2f ns, inputs idle", $realtime, RESET_LENGTH);

    repeat (cycles) @(posedge clk_core);
    #0.01;
    $display("reset_check: %0d clk_core and %0d clk_sched edges checked after release", core_edges, sched_edges);

    // Report each output
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("result: %-26s %-9s %-7s edges %4d faults %4d first %0d", names[i],
               clock_of[i] == 0 ? "clk_core" : (clock_of[i] == 1 ? "clk_sched" : "both"),
               kind_of[i] == 0 ? "control" : "data", checked[i], faults[i], first_fault[i]);
      if (faults[i] != 0) begin
        failures++;
      end
    end
    $display("result: cw_tready_rise %0d", ready_cycle);
    $display("reset_check: %0d outputs failed", failures);
    $finish;
  end

endmodule
