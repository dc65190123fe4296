// Clock-gating share bad case: a flop clocked from another flop's output

module clock_gating_share_bad(clk_core, clk_sched, enable, data, result);
  input clk_core;
  input clk_sched;
  input enable;
  input data;
  output [1:0] result;
  wire gated_clk;
  wire divided_clk;
  wire divided_next;

  ICGx1_ASAP7_75t_R u_gate (
    .CLK(clk_core),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk)
  );
  DFFHQNx1_ASAP7_75t_R u_gated_flop (
    .CLK(gated_clk),
    .D(data),
    .QN(result[0])
  );
  INVx1_ASAP7_75t_R u_toggle (
    .A(divided_clk),
    .Y(divided_next)
  );
  DFFHQNx1_ASAP7_75t_R u_divider (
    .CLK(clk_sched),
    .D(divided_next),
    .QN(divided_clk)
  );
  DFFHQNx1_ASAP7_75t_R u_divided_flop (
    .CLK(divided_clk),
    .D(data),
    .QN(result[1])
  );
endmodule
