// Burst context engine
module ubd_context_engine
  import ubd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       adv_x3,
  input  logic       read_valid,
  input  logic [7:0] read_slot,
  output context_t   x3_context,
  input  logic       write_valid,
  input  logic [7:0] write_slot,
  input  context_t   write_data
);

  logic        pending_valid;
  logic [7:0]  pending_slot;
  context_t    pending_data;
  logic [3:0]  x3_first;
  logic        x3_read;
  logic [7:0]  x3_slot;
  logic        forward_valid;
  context_t    forward_data;
  context_t    held_data;
  context_t    live_data;
  logic [1:0][63:0] read_data;

  // Register the update, then write it in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      pending_slot <= write_slot;
      pending_data <= write_data;
    end
  end

  // Context macros, slot[7] picks the macro
  for (genvar k = 0; k < 2; k++) begin : g_bank
    ubd_context_ram u_ram (
      .clk           (clk),
      .read_enable   (read_valid && read_slot[7] == k[0]),
      .read_address  (read_slot[6:0]),
      .read_data     (read_data[k]),
      .write_enable  (pending_valid && pending_slot[7] == k[0]),
      .write_address (pending_slot[6:0]),
      .write_data    (pending_data)
    );
  end

  // Capture the update that the read of the same slot cannot see
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x3_read <= 1'b0;
    end else if (adv_x3) begin
      x3_read <= read_valid;
    end
  end

  // Flag the first X3 cycle once for each 16 bits of the word. The copies are kept apart, because one flop
  // would drive every select and hold enable, and the cache's equal flag with them (R15: 430 ps of buffering).
  for (genvar c = 0; c < 4; c++) begin : g_first
    logic first_q;
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_q <= 1'b0;
      end else begin
        first_q <= adv_x3;
      end
    end
    assign x3_first[c] = first_q;
  end


  always_ff @(posedge clk) begin
    if (adv_x3) begin
      forward_valid <= pending_valid && pending_slot == read_slot;
      forward_data <= pending_data;
    end
  end

  // Keep this copy of the X3 slot apart from the grant resolver's and the cache's
  (* keep *)
  always_ff @(posedge clk) begin
    if (adv_x3) begin
      x3_slot <= read_slot;
    end
  end

  // Take the newest of pending update, forwarded update and macro word
  always_comb begin
    if (!x3_read) begin
      live_data = '0;
    end else if (pending_valid && pending_slot == x3_slot) begin
      live_data = pending_data;
    end else if (forward_valid) begin
      live_data = forward_data;
    end else begin
      live_data = read_data[x3_slot[7]];
    end
  end

  // Hold the word while the operation waits in X3
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (x3_first[i / 16]) begin
        held_data[i] <= live_data[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      x3_context[i] = x3_first[i / 16] ? live_data[i] : held_data[i];
    end
  end

endmodule
