// Burst egress buffer
module ubd_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_count,
  input  logic         in_last,
  input  logic [7:0]   in_slot,
  input  logic [15:0]  in_user,
  output logic         stall_all,
  output logic [255:0] burst_tdata,
  output logic [31:0]  burst_tkeep,
  output logic         burst_tlast,
  output logic [7:0]   burst_tid,
  output logic [15:0]  burst_tuser,
  output logic         burst_tvalid,
  input  logic         burst_tready
);

  localparam int WORD_BITS = 256 + 32 + 1 + 8 + 16;

  logic                 h5_valid;
  logic [WORD_BITS-1:0] h5_word;
  logic [31:0]          keep;
  logic                 h5_clk;
  logic [1:0]           count;
  logic                 head_valid;
  logic                 push;
  logic                 pop;
  logic                 load_head;
  logic                 load_tail;
  logic [WORD_BITS-1:0] head_q;
  logic [WORD_BITS-1:0] tail_q;

  // Stop the pipeline only when H5 holds a word that cannot move on
  assign stall_all = h5_valid && count == 2'd2;

  // Byte enables from the byte count
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keep[i] = i < int'(in_count);
    end
  end

  // H5 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h5_valid <= 1'b0;
    end else if (!stall_all) begin
      h5_valid <= in_valid;
    end
  end

  ubd_clock_gate u_h5_gate (
    .clk         (clk),
    .enable      (!stall_all && in_valid),
    .test_enable (scan_mode),
    .gated_clk   (h5_clk)
  );

  always_ff @(posedge h5_clk) begin
    h5_word <= {in_user, in_slot, in_last, keep, in_data};
  end

  // E6 skid buffer
  assign push = h5_valid && count != 2'd2;
  assign pop = head_valid && burst_tready;
  assign load_head = (push && (count == 2'd0 || (count == 2'd1 && pop))) || (pop && count == 2'd2);
  assign load_tail = push && ((count == 2'd1 && !pop) || (count == 2'd2 && pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      if (push && !pop) begin
        count <= count + 2'd1;
        head_valid <= 1'b1;
      end else if (pop && !push) begin
        count <= count - 2'd1;
        head_valid <= count == 2'd2;
      end
    end
  end



  always_ff @(posedge clk) begin
    if (load_head) begin
      head_q <= (count == 2'd2) ? tail_q : h5_word;
    end
  end

  always_ff @(posedge clk) begin
    if (load_tail) begin
      tail_q <= h5_word;
    end
  end

  assign burst_tdata = head_q[255:0];
  assign burst_tkeep = head_q[287:256];
  // Qualify tlast with the valid, so that it is never unknown after reset
  assign burst_tlast = head_q[288] && head_valid;
  assign burst_tid = head_q[296:289];
  assign burst_tuser = head_q[312:297];
  assign burst_tvalid = head_valid && rst_n;

endmodule
