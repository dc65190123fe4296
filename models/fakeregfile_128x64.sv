// Simulation model of fakeregfile_128x64

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write port with bit mask; an unknown enable or address corrupts every word
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port; reading the word written at the same edge gives X
  always @(posedge rclk) begin
    if (ren_in !== 1'b0 && (ren_in !== 1'b1 || ^raddr_in === 1'bx)) begin
      rdata_out <= 'x;
    end else if (ren_in && wen_in !== 1'b0 && (waddr_in == raddr_in) !== 1'b0) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
