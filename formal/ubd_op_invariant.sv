// Operation invariants of the grant resolver

module ubd_op_invariant
  import ubd_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic g1_valid,
  input op_t  g1_op,
  input logic c2_valid,
  input op_t  c2_op,
  input logic g2_valid,
  input op_t  g2_op,
  input logic x3_valid,
  input op_t  x3_op,
  input logic g2_defined,
  input logic g2_used_pick,
  input logic g2_lookup
);

  logic started = 1'b0;

  // Start from a reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Check that no valid operation is both a command and a first beat
  always_ff @(posedge clk) begin
    if (started) begin
      g1_command_not_first: assert (!(g1_valid && g1_op.command && g1_op.first));
      c2_command_not_first: assert (!(c2_valid && c2_op.command && c2_op.first));
      g2_command_not_first: assert (!(g2_valid && g2_op.command && g2_op.first));
      x3_command_not_first: assert (!(x3_valid && x3_op.command && x3_op.first));
    end
  end

  // Check the lookup with the command term of a first beat dropped
  always_ff @(posedge clk) begin
    if (started) begin
      lookup_without_command_term: assert (g2_lookup == (g2_valid && g2_defined && g2_used_pick &&
                                                         (g2_op.first || (g2_op.command && g2_op.code == CMD_MAP_ENTRY))));
    end
  end

  // A claim that is false, since first beats pass G2. The proof must fail on it.
`ifdef BROKEN_INVARIANT
  always_ff @(posedge clk) begin
    if (started) begin
      g2_no_first_beat: assert (!(g2_valid && g2_op.first));
    end
  end
`endif

endmodule

bind ubd_grant_resolver ubd_op_invariant u_op_invariant (
  .clk          (clk),
  .rst_n        (rst_n),
  .g1_valid     (g1_valid),
  .g1_op        (g1_op),
  .c2_valid     (c2_valid),
  .c2_op        (c2_op),
  .g2_valid     (g2_valid),
  .g2_op        (g2_op),
  .x3_valid     (x3_valid),
  .x3_op        (x3_op),
  .g2_defined   (g2_defined),
  .g2_used_pick (g2_used_pick),
  .g2_lookup    (g2_lookup)
);
