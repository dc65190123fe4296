// Configuration register file

module ubd_config_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [15:0] write_address,
  input  logic [31:0] write_data,
  input  logic        malformed,

  input  logic [15:0] read_address,
  output logic [31:0] read_data,

  input  logic        misfit_valid,
  input  logic [5:0]  misfit_channel,
  input  logic [8:0]  free_slots,
  input  logic [95:0] list_loaded,
  input  logic        init_busy
);

  localparam int CHANNELS = 48;
  localparam logic [31:0] ID_VALUE = 32'h5542_0001;

  logic                misfit_pending;
  logic [5:0]          misfit_index;
  logic [CHANNELS:0]   counter_increment;
  logic [CHANNELS:0]   counter_clear;
  logic [15:0]         counter_value [CHANNELS+1];
  logic                counter_write;
  logic [5:0]          write_index;
  logic                malformed_seen;
  logic                counter_read;
  logic [5:0]          read_index;
  logic [31:0]         read_value;

  // Register misfit pulses, folding channels 48 to 63 onto one counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misfit_pending <= 1'b0;
      misfit_index <= '0;
    end else begin
      misfit_pending <= misfit_valid;
      misfit_index <= misfit_channel < 6'(CHANNELS) ? misfit_channel : 6'(CHANNELS);
    end
  end

  // Decode writes to MISFIT_OTHER and MISFIT
  always_comb begin
    counter_write = 1'b0;
    write_index = 6'(CHANNELS);
    if (write_address == 16'h0003) begin
      counter_write = write_valid;
    end else if (write_address[15:6] == 10'h004 && write_address[5:0] < 6'(CHANNELS)) begin
      counter_write = write_valid;
      write_index = write_address[5:0];
    end
  end

  // Misfit counters
  for (genvar i = 0; i <= CHANNELS; i++) begin : g_counter
    assign counter_increment[i] = misfit_pending && misfit_index == 6'(i);
    assign counter_clear[i] = counter_write && write_index == 6'(i);

    ubd_misfit_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (counter_increment[i]),
      .clear     (counter_clear[i]),
      .count     (counter_value[i])
    );
  end

  // Malformed flag, write one to clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_seen <= 1'b0;
    end else if (malformed) begin
      malformed_seen <= 1'b1;
    end else if (write_valid && write_address == 16'h0001 && write_data[0]) begin
      malformed_seen <= 1'b0;
    end
  end

  // Select the read value
  always_comb begin
    counter_read = 1'b0;
    read_index = 6'(CHANNELS);
    if (read_address == 16'h0003) begin
      counter_read = 1'b1;
    end else if (read_address[15:6] == 10'h004 && read_address[5:0] < 6'(CHANNELS)) begin
      counter_read = 1'b1;
      read_index = read_address[5:0];
    end
  end

  always_comb begin
    read_value = '0;
    if (counter_read) begin
      read_value = {16'h0, counter_value[read_index]};
    end else begin
      case (read_address)
        16'h0000: read_value = ID_VALUE;
        16'h0001: read_value = {30'h0, init_busy, malformed_seen};
        16'h0002: read_value = {23'h0, free_slots};
        16'h0004: read_value = list_loaded[31:0];
        16'h0005: read_value = list_loaded[63:32];
        16'h0006: read_value = list_loaded[95:64];
        default: read_value = '0;
      endcase
    end
  end

  // Register the read, so a read meeting an increment returns the count before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
