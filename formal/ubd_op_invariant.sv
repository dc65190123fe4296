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
  input logic g2_opened,
  input logic g2_used_pick,
  input logic g2_lookup,
  input logic in_valid,
  input logic [1:0] in_count,
  input logic in_pop,
  input logic [1:0] entries_ahead,
  input logic fire,
  input logic accept0,
  input logic x3_may_open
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

  // Model the ingress buffer: up to two entries, which leave only by a pop
  logic       reset_before;
  logic [1:0] count_before;
  logic       pop_before;

  always_ff @(posedge clk) begin
    reset_before <= !rst_n;
    count_before <= in_count;
    pop_before <= in_pop;
  end

  always_comb begin
    assume (in_valid == (in_count != 2'd0));
    assume (in_count != 2'd3);
    if (started && reset_before) begin
      assume (in_count == 2'd0);
    end
    if (started && !reset_before) begin
      assume (in_count >= count_before - {1'b0, pop_before});
    end
  end

  // Check that a held command waits only for entries that are still in the buffer
  always_ff @(posedge clk) begin
    if (started) begin
      command_waits_for_entries: assert (entries_ahead <= in_count);
    end
  end

  // Check that the write queue admission counted every codeword 0 that X3 accepts
  always_ff @(posedge clk) begin
    if (started) begin
      accepted_writer_counted: assert (!(fire && accept0) || x3_may_open);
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
      lookup_without_command_term: assert (g2_lookup == (g2_valid && g2_opened && g2_used_pick &&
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
  .g2_opened    (g2_opened),
  .g2_used_pick (g2_used_pick),
  .g2_lookup    (g2_lookup),
  .in_valid     (in_valid),
  .in_count     (in_count),
  .in_pop       (in_pop),
  .entries_ahead (entries_ahead),
  .fire         (fire),
  .accept0      (accept0),
  .x3_may_open  (x3_may_open)
);
