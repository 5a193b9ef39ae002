// Shared constants and sequence generators of the regenerative data path.
package dmr_pkg;

  // FRAMING
  localparam int SLOTS = 11;
  localparam int SEG_SYMBOLS = 832;
  localparam int DATA_SYMBOLS = 828;
  localparam int FIELD_SEGMENTS = 313;
  localparam int DATA_SEGMENTS = 312;
  localparam int FIELD_BYTES = 64584;
  localparam int CODEWORD_BYTES = 207;
  localparam int BRANCHES = 52;
  localparam int OUT_DELAY_SEGS = 54;
  localparam int CODEWORD_PHASE = 51;
  localparam int START_DATA_SEGMENT_STEP = 4;

  // FIELD SYNC LAYOUT (symbol positions inside segment 0)
  localparam int PN511_FIRST = 4;
  localparam int PN63A_FIRST = 515;
  localparam int PN63B_FIRST = 578;
  localparam int PN63C_FIRST = 641;
  localparam int MODE_FIRST = 704;
  localparam int RESERVED_FIRST = 728;
  localparam int PRECODE_FIRST = 820;
  localparam int FRAME_LOCK_SYMBOL = 700;

  // SEQUENCES
  // A/53 sends each sequence from the register's last stage, so the preload comes out backwards first
  // (PN511 starts 0000 0001 0111 1111, PN63 starts 1110 0100 1011).
  // Bit i (0 first) of the PN511 sequence.
  function automatic bit pn511_bit(input int index);
    bit [8:0] state;
    bit result;
    state = 9'b010000000;
    result = 1'b0;
    for (int i = 0; i <= index; i++) begin
      result = state[0];
      state = {state[7] ^ state[6] ^ state[4] ^ state[3] ^ state[1] ^ state[0], state[8:1]};
    end
    return result;
  endfunction

  // Bit i (0 first) of the PN63 sequence.
  function automatic bit pn63_bit(input int index);
    bit [5:0] state;
    bit result;
    state = 6'b100111;
    result = 1'b0;
    for (int i = 0; i <= index; i++) begin
      result = state[0];
      state = {state[1] ^ state[0], state[5:1]};
    end
    return result;
  endfunction

  // Whole sequences as constants, bit i at index i
  function automatic bit [510:0] pn511_table();
    bit [510:0] table_bits;
    for (int i = 0; i < 511; i++) table_bits[i] = pn511_bit(i);
    return table_bits;
  endfunction

  function automatic bit [62:0] pn63_table();
    bit [62:0] table_bits;
    for (int i = 0; i < 63; i++) table_bits[i] = pn63_bit(i);
    return table_bits;
  endfunction

  localparam bit [510:0] PN511 = pn511_table();
  localparam bit [62:0] PN63 = pn63_table();
  localparam bit [23:0] MODE_BITS = 24'b0000_1111_0101_1010_0101_1010;

  // Known level (v) of field sync symbol position (4..819), reserved part included, precode excluded.
  function automatic int field_sync_level(input int position, input bit parity);
    int v;
    if (position < PN63A_FIRST) v = pn511_bit(position - PN511_FIRST) ? 5 : -5;
    else if (position < PN63B_FIRST) v = pn63_bit(position - PN63A_FIRST) ? 5 : -5;
    else if (position < PN63C_FIRST) v = (pn63_bit(position - PN63B_FIRST) ^ parity) ? 5 : -5;
    else if (position < MODE_FIRST) v = pn63_bit(position - PN63C_FIRST) ? 5 : -5;
    else if (position < RESERVED_FIRST) v = MODE_BITS[23 - (position - MODE_FIRST)] ? 5 : -5;
    else v = ((position - RESERVED_FIRST) % 2 == 0) ? 5 : -5;
    return v;
  endfunction

  // Segment sync levels
  function automatic int segment_sync_level(input int position);
    return (position == 0 || position == 3) ? 5 : -5;
  endfunction

  // Trellis encoder of symbol k in data segment s
  function automatic int encoder_of(input int k, input int s);
    return (k + 4 * (s % 3)) % 12;
  endfunction

endpackage
