// Encoder label and segment flags of a frame position, one register stage.
module trellis_position (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [8:0] seg,
  input  logic [9:0] sym,
  output logic       data,          // data symbol
  output logic [3:0] stream,        // encoder index
  output logic       first_round,   // data symbol 0..11
  output logic       second_round,  // data symbol 12..23
  output logic       late_round,    // data symbol 8..11
  output logic       field_first,   // data segment 0
  output logic       field_last,    // data segment 311
  output logic       group_first,   // data segment index multiple of 4
  output logic       segment_first, // data symbol 0
  output logic       segment_last,  // data symbol 827
  output logic       precode        // precode symbol of the field sync segment
);

  // DIGIT SUMS
  // 4 is 1 modulo 3, so a sum of base-4 digits keeps the residue.
  logic [3:0] sym_digits;
  logic [3:0] seg_digits;
  logic [3:0] sym_digits_q;
  logic [3:0] seg_digits_q;
  logic [1:0] sym_low_q;

  assign sym_digits = 4'(sym[1:0]) + 4'(sym[3:2]) + 4'(sym[5:4]) + 4'(sym[7:6]) + 4'(sym[9:8]);
  assign seg_digits = 4'(seg[1:0]) + 4'(seg[3:2]) + 4'(seg[5:4]) + 4'(seg[7:6]) + 4'(seg[8]);

  // FLAGS
  logic [9:0] flags_d;
  logic [9:0] flags_q;

  assign flags_d[0] = (seg != 9'd0) && (sym[9:2] != 8'd0);
  assign flags_d[1] = (sym[9:4] == 6'd0);
  assign flags_d[2] = (sym >= 10'd16) && (sym < 10'd28);
  assign flags_d[3] = (sym[9:2] == 8'd3);
  assign flags_d[4] = (seg == 9'd1);
  assign flags_d[5] = (seg == 9'd312);
  assign flags_d[6] = (seg[1:0] == 2'd1);
  assign flags_d[7] = (sym == 10'd4);
  assign flags_d[8] = (sym == 10'd831);
  assign flags_d[9] = (seg == 9'd0) && (sym >= 10'd820);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_digits_q <= '0;
      seg_digits_q <= '0;
      sym_low_q <= '0;
      flags_q <= '0;
    end else if (load) begin
      sym_digits_q <= sym_digits;
      seg_digits_q <= seg_digits;
      sym_low_q <= sym[1:0];
      flags_q <= flags_d;
    end
  end

  assign data = flags_q[0];
  assign first_round = flags_q[1];
  assign second_round = flags_q[2];
  assign late_round = flags_q[3];
  assign field_first = flags_q[4];
  assign field_last = flags_q[5];
  assign group_first = flags_q[6];
  assign segment_first = flags_q[7];
  assign segment_last = flags_q[8];
  assign precode = flags_q[9];

  // RESIDUES
  function automatic logic [1:0] mod3(input logic [3:0] value);
    logic [1:0] result;
    case (value)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: result = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: result = 2'd1;
      default: result = 2'd2;
    endcase
    return result;
  endfunction

  // The encoder index is (sym - 4 + 4 * ((seg - 1) mod 3)) mod 12, so its residue
  // modulo 4 is sym mod 4 and its residue modulo 3 is (sym + seg + 1) mod 3. Segment 0
  // gives the encoders of data segment 311, whose symbols the precode part repeats.
  logic [1:0] sym_mod3;
  logic [1:0] seg_mod3;
  logic [3:0] residue_sum;
  logic [1:0] stream_mod3;

  assign sym_mod3 = mod3(sym_digits_q);
  assign seg_mod3 = mod3(seg_digits_q);
  assign residue_sum = 4'(sym_mod3) + 4'(seg_mod3) + 4'd1;
  assign stream_mod3 = mod3(residue_sum);

  always_comb begin
    case ({sym_low_q, stream_mod3})
      4'b00_00: stream = 4'd0;
      4'b00_01: stream = 4'd4;
      4'b00_10: stream = 4'd8;
      4'b01_00: stream = 4'd9;
      4'b01_01: stream = 4'd1;
      4'b01_10: stream = 4'd5;
      4'b10_00: stream = 4'd6;
      4'b10_01: stream = 4'd10;
      4'b10_10: stream = 4'd2;
      4'b11_00: stream = 4'd3;
      4'b11_01: stream = 4'd7;
      4'b11_10: stream = 4'd11;
      default: stream = 4'd0;
    endcase
  end

endmodule
