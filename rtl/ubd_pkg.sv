// Core types and constants
package ubd_pkg;

  // Configuration command codes
  localparam logic [2:0] CMD_MAP_BEGIN = 3'd0;
  localparam logic [2:0] CMD_MAP_ENTRY = 3'd1;
  localparam logic [2:0] CMD_MAP_END = 3'd2;
  localparam logic [2:0] CMD_SEQ_WRITE = 3'd3;
  localparam logic [2:0] CMD_SEQ_READ = 3'd4;
  localparam logic [2:0] CMD_GRANT_READ = 3'd5;

  // Sequence table operations
  localparam logic [1:0] SEQ_CHECK = 2'd0;
  localparam logic [1:0] SEQ_WRITE = 2'd1;
  localparam logic [1:0] SEQ_READ = 2'd2;

  localparam logic [5:0] CHANNELS = 6'd48;
  localparam logic [10:0] MAX_CODEWORD_BYTES = 11'd1800;
  localparam logic [4:0] HEADER_BYTES = 5'd8;

  // Codeword tag on cw_tuser
  typedef struct packed {
    logic        reserved;
    logic [1:0]  status;
    logic [10:0] bytes;
    logic [11:0] minislot;
    logic [9:0]  index;
    logic [4:0]  grant;
    logic        list;
    logic [5:0]  channel;
  } tag_t;

  // Grant entry, also the MAP entry format
  typedef struct packed {
    logic [1:0]  spare;
    logic [7:0]  slot;
    logic        used;
    logic        valid;
    logic [11:0] flow;
    logic [15:0] bytes;
    logic [11:0] count;
    logic [11:0] first;
  } grant_t;

  // Burst context, one word per slot
  typedef struct packed {
    logic [17:0] spare;
    logic        header;
    logic        decode;
    logic [4:0]  leftover;
    logic [15:0] remaining;
    logic [9:0]  expected;
    logic        open;
    logic [11:0] owner;
  } context_t;

  // Pipeline operation ahead of the concatenator
  typedef struct packed {
    logic        command;
    logic [2:0]  code;
    logic        first;
    logic        last;
    tag_t        tag;
  } op_t;

  // CRC-16 of ITU-T X.25, bytes taken least significant bit first
  function automatic logic [15:0] header_crc(input logic [47:0] header);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 0; i < 48; i++) begin
      feedback = crc[0] ^ header[i];
      crc = crc >> 1;
      if (feedback) begin
        crc = crc ^ 16'h8408;
      end
    end
    return ~crc;
  endfunction

endpackage
