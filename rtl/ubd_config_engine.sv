// Configuration engine

module ubd_config_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [64:0] request_data,
  input  logic        request_empty,
  output logic        request_pop,

  output logic        response_valid,
  output logic [64:0] response_data,
  input  logic        response_full,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [2:0]  cmd_op,
  output logic [15:0] cmd_index,
  output logic [63:0] cmd_data,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,

  input  logic        misfit_valid,
  input  logic [5:0]  misfit_channel,
  input  logic [8:0]  free_slots,
  input  logic [95:0] list_loaded,
  input  logic        init_busy
);

  localparam logic [7:0] OPCODE_MAP_LOAD = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_READ = 8'h03;
  localparam logic [7:0] OPCODE_READ_HEADER = 8'h83;
  localparam logic [7:0] OPCODE_READ_DATA = 8'h84;

  localparam logic [2:0] OP_MAP_BEGIN = 3'd0;
  localparam logic [2:0] OP_MAP_ENTRY = 3'd1;
  localparam logic [2:0] OP_MAP_END = 3'd2;
  localparam logic [2:0] OP_SEQ_WRITE = 3'd3;
  localparam logic [2:0] OP_SEQ_READ = 3'd4;
  localparam logic [2:0] OP_GRANT_READ = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    DISCARD,
    MAP_LOAD,
    MAP_FINISH,
    READ_HEADER,
    READ_ITEM,
    READ_WAIT,
    READ_PUSH
  } state_t;

  state_t      state;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_take;
  logic [7:0]  beat_opcode;
  logic [15:0] beat_address;
  logic        beat_sequence;

  logic        command_pending;
  logic        command_accept;
  logic        read_outstanding;

  logic [5:0]  map_channel;
  logic        map_list;
  logic [4:0]  map_grant;
  logic        map_target;

  logic [7:0]  read_tag;
  logic [15:0] read_address;
  logic [4:0]  read_count;
  logic [4:0]  read_remaining;
  logic        read_sequence;
  logic        read_grant;
  logic        item_local;
  logic [31:0] item_value;
  logic [31:0] register_value;

  logic        write_valid;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic        malformed;

  // Request beat register
  assign request_pop = ~beat_valid & ~request_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_last <= 1'b0;
    end else if (request_pop) begin
      beat_valid <= 1'b1;
      beat_data <= request_data[63:0];
      beat_last <= request_data[64];
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  assign beat_opcode = beat_data[63:56];
  assign beat_address = beat_data[47:32];
  assign beat_sequence = beat_address[15:12] == 4'h1;

  // Address classes of the register being read
  assign read_sequence = read_address[15:12] == 4'h1;
  assign read_grant = read_address[15:13] == 3'b010 && read_address[12:11] != 2'b11;

  // Hold commands while a core read is outstanding, so a response left over from a scheduler reset is never taken for a later read.
  // MAP_BEGIN and MAP_END answer too, once they have changed the list's loaded flag, so the next packet sees what the MAP load
  // left, also a load that its length or a scheduler reset ended before its MAP_END.
  assign cmd_valid = command_pending & ~read_outstanding;
  assign command_accept = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_outstanding <= 1'b0;
    end else if (command_accept && (cmd_op == OP_SEQ_READ || cmd_op == OP_GRANT_READ || cmd_op == OP_MAP_BEGIN ||
                                    cmd_op == OP_MAP_END)) begin
      read_outstanding <= 1'b1;
    end else if (rsp_valid) begin
      read_outstanding <= 1'b0;
    end
  end

  // Consume a beat in the states that take one
  always_comb begin
    beat_take = 1'b0;
    case (state)
      IDLE: beat_take = beat_valid & ~command_pending & ~read_outstanding;
      DISCARD: beat_take = beat_valid;
      MAP_LOAD: beat_take = beat_valid & ~command_pending;
      default: beat_take = 1'b0;
    endcase
  end

  // Response beats
  always_comb begin
    response_valid = 1'b0;
    response_data = {1'b0, OPCODE_READ_DATA, 8'h00, read_address, item_local ? register_value : item_value};
    if (state == READ_HEADER) begin
      response_valid = ~response_full;
      response_data = {1'b0, OPCODE_READ_HEADER, read_tag, read_address, 27'h0, read_count};
    end else if (state == READ_PUSH) begin
      response_valid = ~response_full;
      response_data[64] = read_remaining == 5'd0;
    end
  end

  // Packet parser, MAP loader and read sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      command_pending <= 1'b0;
      cmd_op <= OP_MAP_BEGIN;
      cmd_index <= '0;
      cmd_data <= '0;
      map_channel <= '0;
      map_list <= 1'b0;
      map_grant <= '0;
      map_target <= 1'b0;
      read_tag <= '0;
      read_address <= '0;
      read_count <= '0;
      read_remaining <= '0;
      item_local <= 1'b0;
      item_value <= '0;
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      malformed <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      malformed <= 1'b0;
      if (command_accept) begin
        command_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (beat_take) begin
            case (beat_opcode)
              OPCODE_MAP_LOAD: begin
                // Unload the list even for a short load, which must leave it unloaded
                map_channel <= beat_data[53:48];
                map_list <= beat_data[47];
                map_grant <= '0;
                map_target <= beat_data[53:48] < 6'd48;
                if (beat_data[53:48] < 6'd48) begin
                  command_pending <= 1'b1;
                  cmd_op <= OP_MAP_BEGIN;
                  cmd_index <= {9'h0, beat_data[53:47]};
                  cmd_data <= '0;
                end
                if (beat_last) begin
                  malformed <= 1'b1;
                end else begin
                  state <= MAP_LOAD;
                end
              end

              OPCODE_WRITE: begin
                if (!beat_last) begin
                  malformed <= 1'b1;
                  state <= DISCARD;
                end else if (beat_sequence) begin
                  command_pending <= 1'b1;
                  cmd_op <= OP_SEQ_WRITE;
                  cmd_index <= {4'h0, beat_address[11:0]};
                  cmd_data <= {48'h0, beat_data[15], 2'b00, beat_data[12:0]};
                end else begin
                  write_valid <= 1'b1;
                  write_address <= beat_address;
                  write_data <= beat_data[31:0];
                end
              end

              OPCODE_READ: begin
                if (!beat_last) begin
                  malformed <= 1'b1;
                  state <= DISCARD;
                end else begin
                  read_tag <= beat_data[55:48];
                  read_address <= beat_address;
                  read_count <= beat_data[4:0];
                  read_remaining <= beat_data[4:0];
                  state <= READ_HEADER;
                end
              end

              default: begin
                malformed <= 1'b1;
                if (!beat_last) begin
                  state <= DISCARD;
                end
              end
            endcase
          end
        end

        DISCARD: begin
          if (beat_take && beat_last) begin
            state <= IDLE;
          end
        end

        MAP_LOAD: begin
          if (beat_take) begin
            // End the load exactly at entry 31, and discard a faulty beat with the rest of its packet
            if (beat_last != (map_grant == 5'd31)) begin
              malformed <= 1'b1;
              if (beat_last) begin
                state <= IDLE;
              end else begin
                state <= DISCARD;
              end
            end else begin
              if (map_target) begin
                command_pending <= 1'b1;
                cmd_op <= OP_MAP_ENTRY;
                cmd_index <= {4'h0, map_channel, map_list, map_grant};
                cmd_data <= {12'h0, beat_data[51:0]};
              end
              map_grant <= map_grant + 5'd1;
              if (beat_last) begin
                state <= MAP_FINISH;
              end
            end
          end
        end

        MAP_FINISH: begin
          if (!command_pending) begin
            if (map_target) begin
              command_pending <= 1'b1;
              cmd_op <= OP_MAP_END;
              cmd_index <= {9'h0, map_channel, map_list};
              cmd_data <= '0;
            end
            state <= IDLE;
          end
        end

        READ_HEADER: begin
          if (!response_full) begin
            state <= READ_ITEM;
          end
        end

        READ_ITEM: begin
          if (read_sequence || read_grant) begin
            if (!command_pending) begin
              command_pending <= 1'b1;
              cmd_op <= read_sequence ? OP_SEQ_READ : OP_GRANT_READ;
              cmd_index <= read_sequence ? {4'h0, read_address[11:0]} : {4'h0, read_address[12:1]};
              cmd_data <= '0;
              state <= READ_WAIT;
            end
          end else begin
            // The register file presents this address in the next cycle
            item_local <= 1'b1;
            state <= READ_PUSH;
          end
        end

        READ_WAIT: begin
          if (rsp_valid && !command_pending) begin
            item_local <= 1'b0;
            if (read_sequence) begin
              item_value <= {16'h0, rsp_data[15], 2'b00, rsp_data[12:0]};
            end else if (read_address[0]) begin
              item_value <= rsp_data[63:32];
            end else begin
              item_value <= rsp_data[31:0];
            end
            state <= READ_PUSH;
          end
        end

        READ_PUSH: begin
          if (!response_full) begin
            if (read_remaining == 5'd0) begin
              state <= IDLE;
            end else begin
              read_address <= read_address + 16'h1;
              read_remaining <= read_remaining - 5'd1;
              state <= READ_ITEM;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Register file, kept through a scheduler reset
  ubd_config_registers u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .malformed      (malformed),
    .read_address   (read_address),
    .read_data      (register_value),
    .misfit_valid   (misfit_valid),
    .misfit_channel (misfit_channel),
    .free_slots     (free_slots),
    .list_loaded    (list_loaded),
    .init_busy      (init_busy)
  );

endmodule
