// Saturating misfit counter

module ubd_misfit_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] count
);

  // A clear that meets an increment keeps the increment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'h0, increment};
    end else if (increment && count != 16'hFFFF) begin
      count <= count + 16'h1;
    end
  end

endmodule
