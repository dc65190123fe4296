// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  real          period = 5.0;
  int           cycles = 0;
  string        pattern_file;
  string        trace_file;
  int           trace;

  logic         shift_clk;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [7:0]   pattern [MAX_CYCLES];

  wire  [255:0] burst_tdata;
  wire  [31:0]  burst_tkeep;
  wire          burst_tlast;
  wire  [7:0]   burst_tid;
  wire  [15:0]  burst_tuser;
  wire          burst_tvalid;
  wire          cw_tready;
  wire          cfg_s_tready;
  wire  [63:0]  cfg_m_tdata;
  wire          cfg_m_tlast;
  wire          cfg_m_tvalid;

  // Both clocks run from the tester's shift clock, and the resets are held off
  qeshm_ubd dut (
    .clk_core     (shift_clk),
    .clk_sched    (shift_clk),
    .rst_core_n   (1'b1),
    .rst_sched_n  (1'b1),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cw_tdata     (256'd0),
    .cw_tkeep     (32'd0),
    .cw_tlast     (1'b0),
    .cw_tuser     (48'd0),
    .cw_tvalid    (1'b0),
    .cw_tready    (cw_tready),
    .burst_tdata  (burst_tdata),
    .burst_tkeep  (burst_tkeep),
    .burst_tlast  (burst_tlast),
    .burst_tid    (burst_tid),
    .burst_tuser  (burst_tuser),
    .burst_tvalid (burst_tvalid),
    .burst_tready (1'b1),
    .cfg_s_tdata  (64'd0),
    .cfg_s_tlast  (1'b0),
    .cfg_s_tvalid (1'b0),
    .cfg_s_tready (cfg_s_tready),
    .cfg_m_tdata  (cfg_m_tdata),
    .cfg_m_tlast  (cfg_m_tlast),
    .cfg_m_tvalid (cfg_m_tvalid),
    .cfg_m_tready (1'b1)
  );

  // Shift the pattern in, one bit per chain and cycle, and record every scan output after each edge
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: FAIL missing +patterns, +trace or +cycles");
      $finish;
    end
    void'($value$plusargs("period=%f", period));
    if (cycles >= MAX_CYCLES) begin
      $display("scan_shift: FAIL %0d cycles are more than the testbench holds", cycles);
      $finish;
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    $display("scan_shift: shifting %0d cycles at %0.2f ns, scan_mode and scan_en high", cycles, period);
    $fflush;

    // Start the clock low after time 0, so that every flop model sees its first edge as a clean one
    #(period / 4) shift_clk = 1'b0;
    scan_in = pattern[0];
    #(period / 4);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      #(period / 2) shift_clk = 1'b1;
      #(period / 2) shift_clk = 1'b0;
      $fdisplay(trace, "%0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      if (cycle % 250 == 0) begin
        $display("scan_shift: %0d of %0d cycles", cycle, cycles);
        $fflush;
      end
    end

    $fclose(trace);
    $display("scan_shift: finished");
    $finish;
  end

endmodule
