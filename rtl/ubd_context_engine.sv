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
  logic        x3_first;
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
      x3_first <= 1'b0;
      x3_read <= 1'b0;
    end else begin
      x3_first <= adv_x3;
      if (adv_x3) begin
        x3_read <= read_valid;
      end
    end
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
    if (x3_first) begin
      held_data <= live_data;
    end
  end

  assign x3_context = x3_first ? live_data : held_data;

endmodule
