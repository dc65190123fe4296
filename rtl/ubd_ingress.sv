// Codeword ingress buffer
module ubd_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [255:0] cw_tdata,
  input  logic         cw_tlast,
  input  logic [47:0]  cw_tuser,
  input  logic         cw_tvalid,
  output logic         cw_tready,
  input  logic         init_busy,
  input  logic         pop,
  output logic         head_valid,
  output logic [1:0]   head_count,
  output logic [255:0] head_data,
  output logic [47:0]  head_tag,
  output logic         head_first,
  output logic         head_last
);

  localparam int ENTRY_BITS = 256 + 48 + 2;

  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  ready_q;
  logic                  expect_first;
  logic                  push;
  logic                  write_slot;
  logic                  read_slot;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] slot_q [2];
  logic [ENTRY_BITS-1:0] head_q;

  assign push = cw_tvalid & ready_q;
  assign incoming = {expect_first, cw_tlast, cw_tuser, cw_tdata};

  // Count entries
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready_q <= 1'b0;
      expect_first <= 1'b1;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= !init_busy && count_next != 2'd2;
      if (push) begin
        expect_first <= cw_tlast;
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // Two slots written in turn and read in turn. A pop only moves the read pointer, so the pipeline's
  // advance reaches one flop instead of the load enables of both entries.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (push && write_slot == s[0]) begin
        slot_q[s] <= incoming;
      end
    end
  end

  assign head_q = read_slot ? slot_q[1] : slot_q[0];
  assign cw_tready = ready_q & rst_n;
  assign head_valid = count != 2'd0;
  assign head_count = count;
  assign head_data = head_q[255:0];
  assign head_tag = head_q[303:256];
  assign head_last = head_q[304];
  assign head_first = head_q[305];

endmodule
