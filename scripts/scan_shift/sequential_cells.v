// Sequential cell models for the scan shift simulation

`timescale 1ns/1ps

// The netlist's clock tree has no delay in simulation, so every flop drives its output 20 ps after
// the edge. Without it a flop on a longer branch of the tree could take its neighbour's new value.

// SDFH: scan flop with an inverting output
module scan_flop_model (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  reg clock_last;

  // Capture on a clean rising edge, lose the state on an edge through X or Z
  always @(CLK) begin
    if (clock_last === 1'b0 && CLK === 1'b1) begin
      QN <= #0.020 ~(SE ? SI : D);
    end else if ((clock_last === 1'b0 && CLK !== 1'b0) || (clock_last !== 1'b1 && CLK === 1'b1)) begin
      QN <= #0.020 1'bx;
    end
    clock_last = CLK;
  end

endmodule

// DFFHQN: flop with an inverting output
module flop_model (
  output reg QN,
  input      D,
  input      CLK
);

  reg clock_last;

  always @(CLK) begin
    if (clock_last === 1'b0 && CLK === 1'b1) begin
      QN <= #0.020 ~D;
    end else if ((clock_last === 1'b0 && CLK !== 1'b0) || (clock_last !== 1'b1 && CLK === 1'b1)) begin
      QN <= #0.020 1'bx;
    end
    clock_last = CLK;
  end

endmodule

// DFFASRHQN: flop with asynchronous set and reset; SETN wins when both are low, as in the kit's Liberty
module set_reset_flop_model (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (SETN !== 1'b1) begin
      QN <= #0.020 SETN === 1'b0 ? 1'b0 : 1'bx;
    end else if (RESETN !== 1'b1) begin
      QN <= #0.020 RESETN === 1'b0 ? 1'b1 : 1'bx;
    end else begin
      QN <= #0.020 ~D;
    end
  end

endmodule

// ICG: latch open while the clock is low, then an AND with the clock
module clock_gate_model (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
