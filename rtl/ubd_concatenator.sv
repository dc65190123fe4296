// Burst concatenator
module ubd_concatenator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         stall_all,
  input  logic         adv_x3,
  input  logic         adv_m4,

  // Operation leaving X3
  input  logic         x3_to_m4,
  input  logic [255:0] x3_data,
  input  logic [4:0]   x3_offset,
  input  logic [5:0]   x3_beat_bytes,
  input  logic         x3_header_strip,
  input  logic         x3_end,
  input  logic         x3_close,
  input  logic [7:0]   x3_slot,
  input  logic [11:0]  x3_flow,
  input  logic         x3_decode,
  input  logic         x3_header_error,

  // Leftover cache and sequence check
  input  logic [248:0] carry,
  output logic         carry_write,
  output logic [248:0] new_carry,
  output logic         release_way,
  input  logic         sequence_error,

  // Word to egress
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [5:0]   out_count,
  output logic         out_last,
  output logic [7:0]   out_slot,
  output logic [15:0]  out_user,

  output logic         hold_m4,
  output logic         free_valid,
  output logic [7:0]   free_slot
);

  // Controls derived in X3
  logic [5:0]   total;
  logic         wrap;
  logic [4:0]   next_offset;
  logic [31:0]  below_offset;
  logic [31:0]  out_from_carry_d;
  logic [31:0]  keep_carry_d;
  logic         emit_d;
  logic [5:0]   count_d;
  logic         last_d;
  logic         two_words_d;

  // M4 registers
  logic         m4_valid;
  logic [255:0] m4_data;
  logic [4:0]   m4_offset;
  logic [31:0]  m4_out_from_carry;
  logic [31:0]  m4_keep_carry;
  logic         m4_emit;
  logic [5:0]   m4_count;
  logic         m4_last;
  logic         m4_two_words;
  logic [4:0]   m4_tail_count;
  logic         m4_strip;
  logic         m4_close;
  logic         m4_end;
  logic [7:0]   m4_slot;
  logic [11:0]  m4_flow;
  logic         m4_decode;
  logic         m4_header_error;
  logic         m4_tail;

  logic [255:0] rotated;
  logic         sequence_flag;
  logic         word_last;

  assign total = {1'b0, x3_offset} + x3_beat_bytes;
  assign wrap = total[5];
  assign next_offset = total[4:0];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      below_offset[p] = p < int'(x3_offset);
    end
  end

  // Byte selects: carry bytes sit below the offset, rotated beat bytes above
  assign out_from_carry_d = x3_header_strip ? 32'd0 : below_offset;
  assign keep_carry_d = wrap ? 32'd0 : below_offset;

  // Word emitted in the first cycle of the operation
  always_comb begin
    emit_d = wrap;
    count_d = 6'd32;
    last_d = 1'b0;
    two_words_d = 1'b0;
    if (x3_close) begin
      emit_d = 1'b1;
      count_d = {1'b0, x3_offset};
      last_d = 1'b1;
    end else if (x3_header_strip) begin
      emit_d = x3_end;
      count_d = {1'b0, next_offset};
      last_d = x3_end;
    end else if (x3_end) begin
      emit_d = 1'b1;
      if (!wrap) begin
        count_d = total;
        last_d = 1'b1;
      end else if (next_offset == 5'd0) begin
        last_d = 1'b1;
      end else begin
        two_words_d = 1'b1;
      end
    end
  end

  // Load M4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m4_valid <= 1'b0;
    end else if (adv_m4) begin
      m4_valid <= adv_x3 && x3_to_m4;
    end
  end

  always_ff @(posedge clk) begin
    if (adv_m4) begin
      m4_offset <= x3_offset;
      m4_out_from_carry <= out_from_carry_d;
      m4_keep_carry <= keep_carry_d;
      m4_emit <= emit_d;
      m4_count <= count_d;
      m4_last <= last_d;
      m4_two_words <= two_words_d;
      m4_tail_count <= next_offset;
      m4_strip <= x3_header_strip;
      m4_close <= x3_close;
      m4_end <= x3_end || x3_close;
      m4_slot <= x3_slot;
      m4_flow <= x3_flow;
      m4_decode <= x3_decode;
      m4_header_error <= x3_header_error;
    end
  end


  always_ff @(posedge clk) begin
    if (adv_m4 && adv_x3 && x3_to_m4) begin
      m4_data <= x3_data;
    end
  end

  // Second cycle of a burst end that leaves a full word and a tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m4_tail <= 1'b0;
    end else if (!stall_all) begin
      m4_tail <= m4_valid && m4_two_words && !m4_tail;
    end
  end

  assign hold_m4 = m4_valid && m4_two_words && !m4_tail;

  // Rotate the beat by the offset in five byte-mux levels
  logic [255:0] rotate_level [6];

  assign rotate_level[0] = m4_data;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int SHIFT = 8 << level;
    assign rotate_level[level + 1] = m4_offset[level] ?
                                     {rotate_level[level][255-SHIFT:0], rotate_level[level][255:256-SHIFT]} :
                                     rotate_level[level];
  end

  assign rotated = rotate_level[5];

  // Merge with the carry
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      if (p < 31 && m4_out_from_carry[p] && !m4_tail) begin
        out_data[8 * p +: 8] = carry[8 * p +: 8];
      end else begin
        out_data[8 * p +: 8] = rotated[8 * p +: 8];
      end
    end
    for (int p = 0; p < 31; p++) begin
      if (m4_keep_carry[p]) begin
        new_carry[8 * p +: 8] = carry[8 * p +: 8];
      end else begin
        new_carry[8 * p +: 8] = rotated[8 * p +: 8];
      end
    end
    new_carry[248] = sequence_flag;
  end

  assign sequence_flag = m4_strip ? sequence_error : carry[248];

  // Carry update, way release and slot free
  assign carry_write = m4_valid && !m4_close && !m4_tail && !stall_all;
  assign release_way = m4_valid && m4_end && !hold_m4 && !stall_all;
  assign free_valid = release_way;
  assign free_slot = m4_slot;

  // Word to egress
  assign word_last = m4_tail || m4_last;
  assign out_valid = m4_valid && (m4_tail || m4_emit);
  assign out_count = m4_tail ? {1'b0, m4_tail_count} : m4_count;
  assign out_last = word_last;
  assign out_slot = m4_slot;
  assign out_user = {word_last && m4_close,
                     word_last && sequence_flag,
                     word_last && m4_header_error,
                     word_last && m4_decode,
                     m4_flow};

endmodule
