// Configuration port, scheduler clock half

module ubd_config_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        any_rst_n,

  input  logic [63:0] cfg_s_tdata,
  input  logic        cfg_s_tlast,
  input  logic        cfg_s_tvalid,
  output logic        cfg_s_tready,

  output logic [63:0] cfg_m_tdata,
  output logic        cfg_m_tlast,
  output logic        cfg_m_tvalid,
  input  logic        cfg_m_tready,

  output logic        request_valid,
  output logic [64:0] request_data,
  input  logic        request_full,

  input  logic [64:0] response_data,
  input  logic        response_empty,
  output logic        response_pop
);

  localparam logic [7:0] OPCODE_ABORT = 8'h8F;

  logic        request_open;
  logic        request_drop;
  logic        request_accept;

  logic        response_valid;
  logic [63:0] response_beat;
  logic        response_last;
  logic        response_open;
  logic [7:0]  response_tag;
  logic        response_cut;
  logic        response_accept;
  logic        response_load;
  logic        abort_load;

  // Request side
  assign cfg_s_tready = any_rst_n & (request_drop | ~request_full);
  assign request_accept = cfg_s_tvalid & cfg_s_tready;
  assign request_valid = request_accept & ~request_drop;
  assign request_data = {cfg_s_tlast, cfg_s_tdata};

  // Track the open request packet across a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_open <= 1'b0;
      request_drop <= 1'b0;
    end else begin
      if (request_accept) begin
        request_open <= ~cfg_s_tlast;
      end

      // Drop the rest of a packet that the core reset cut
      if (!any_rst_n && request_open) begin
        request_drop <= 1'b1;
      end else if (request_accept && cfg_s_tlast) begin
        request_drop <= 1'b0;
      end
    end
  end

  // Response side
  assign response_accept = response_valid & cfg_m_tready;
  assign response_load = any_rst_n & ~response_cut & ~response_empty & (~response_valid | cfg_m_tready);
  assign abort_load = any_rst_n & response_cut & ~response_valid & response_open;
  assign response_pop = response_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_beat <= '0;
      response_last <= 1'b0;
      response_open <= 1'b0;
      response_tag <= '0;
      response_cut <= 1'b0;
    end else begin
      // Output register
      if (response_load) begin
        response_valid <= 1'b1;
        response_beat <= response_data[63:0];
        response_last <= response_data[64];
      end else if (abort_load) begin
        response_valid <= 1'b1;
        response_beat <= {OPCODE_ABORT, response_tag, 48'h0};
        response_last <= 1'b1;
      end else if (response_accept) begin
        response_valid <= 1'b0;
      end

      // Packet state and tag of the open response
      if (response_accept) begin
        response_open <= ~response_last;
      end
      if (response_accept && !response_open) begin
        response_tag <= response_beat[55:48];
      end

      // Finish the held beat, then end the cut packet with an abort beat
      if (!any_rst_n) begin
        response_cut <= 1'b1;
      end else if (!response_valid) begin
        response_cut <= 1'b0;
      end
    end
  end

  // Keep a held beat through a core reset, but show nothing in a scheduler reset
  assign cfg_m_tvalid = response_valid & rst_n;
  assign cfg_m_tdata = response_beat;
  assign cfg_m_tlast = response_last;

endmodule
