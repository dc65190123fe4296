// Asynchronous FIFO

module ubd_async_fifo #(
  parameter int WIDTH = 65,
  parameter int ADDR_WIDTH = 4
) (
  input  logic             scan_mode,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [ADDR_WIDTH:0] write_binary;
  logic [ADDR_WIDTH:0] write_binary_next;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] write_gray_next;
  logic [ADDR_WIDTH:0] write_gray_synced;
  logic                write_push;
  logic                full;

  logic [ADDR_WIDTH:0] read_binary;
  logic [ADDR_WIDTH:0] read_binary_next;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_gray_next;
  logic [ADDR_WIDTH:0] read_gray_synced;
  logic [ADDR_WIDTH:0] read_gray_wrapped;
  logic                read_taken;
  logic                empty;

  logic [WIDTH-1:0]    word_values [DEPTH];
  logic [DEPTH-1:0]    word_clk;

  // Write pointer
  assign write_push = write_valid & ~full;
  assign write_binary_next = write_binary + {{ADDR_WIDTH{1'b0}}, write_push};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  // Compare against the read pointer one lap behind
  assign read_gray_wrapped = {~read_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_synced[ADDR_WIDTH-2:0]};

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= write_gray_next == read_gray_wrapped;
    end
  end

  assign write_full = full;

  // Storage words, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    ubd_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_push && write_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i)),
      .test_enable (scan_mode),
      .gated_clk   (word_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge word_clk[i]) begin
      word <= write_data;
    end

    assign word_values[i] = word;
  end

  // Cross the pointers
  ubd_sync #(
    .WIDTH (ADDR_WIDTH + 1)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  ubd_sync #(
    .WIDTH (ADDR_WIDTH + 1)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  // Read pointer
  assign read_taken = read_pop & ~empty;
  assign read_binary_next = read_binary + {{ADDR_WIDTH{1'b0}}, read_taken};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  // Register empty against the synchronized write pointer, so a word is read only after its pointer has crossed
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      empty <= read_gray_next == write_gray_synced;
    end
  end

  assign read_empty = empty;
  assign read_data = word_values[read_binary[ADDR_WIDTH-1:0]];

endmodule
