// Burst slot allocator
module ubd_slot_allocator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  output logic       candidate_valid,
  output logic [7:0] candidate_slot,
  input  logic       release_valid,
  input  logic [7:0] release_slot,
  output logic [8:0] free_slots
);

  logic [255:0] free_map;
  logic [255:0] search_map;
  logic         found;
  logic [7:0]   found_slot;
  logic [8:0]   free_count;

  // Search without the current candidate, so a taken candidate has a successor
  always_comb begin
    search_map = free_map;
    if (candidate_valid) begin
      search_map[candidate_slot] = 1'b0;
    end
  end

  // Find the lowest free slot with a balanced tree
  always_comb begin
    logic [255:0] level_valid;
    logic [7:0]   level_index [256];
    level_valid = search_map;
    for (int i = 0; i < 256; i++) begin
      level_index[i] = 8'd0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int node = 0; node < 128; node++) begin
        if (node < (128 >> level)) begin
          if (level_valid[2 * node]) begin
            level_index[node] = level_index[2 * node];
          end else begin
            level_index[node] = level_index[2 * node + 1] | (8'd1 << level);
          end
          level_valid[node] = level_valid[2 * node] | level_valid[2 * node + 1];
        end
      end
    end
    found = level_valid[0];
    found_slot = level_index[0];
  end

  // Keep one candidate a cycle ahead of the grant resolver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_slot <= 8'd0;
    end else if (take || !candidate_valid) begin
      candidate_valid <= found;
      candidate_slot <= found_slot;
    end
  end

  // Update the free map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {256{1'b1}};
    end else begin
      if (take) begin
        free_map[candidate_slot] <= 1'b0;
      end
      if (release_valid) begin
        free_map[release_slot] <= 1'b1;
      end
    end
  end

  // Count free slots a cycle after the events, off the pipeline's enable path
  logic take_q;
  logic release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      take_q <= take;
      release_q <= release_valid;
    end
  end

  always_comb begin
    free_count = free_slots;
    if (take_q) begin
      free_count = free_count - 9'd1;
    end
    if (release_q) begin
      free_count = free_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 9'd256;
    end else begin
      free_slots <= free_count;
    end
  end

endmodule
