// Output frame position and upconverter sample cadence.
module timebase (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] slot,
  input  logic       sym_stb,
  input  logic [9:0] in_sym,
  input  logic [8:0] in_seg,
  input  logic       in_parity,
  input  logic       frame_lock,
  output logic       out_stb,
  output logic [9:0] out_sym,
  output logic [8:0] out_seg,
  output logic       out_parity,
  output logic       uc_slot_a,
  output logic       uc_slot_b
);

  import dmr_pkg::*;

  // OUTPUT FRAME
  // The output frame trails the input by a whole number of segments, and a
  // position before the input field start belongs to the previous field.
  logic       wraps;
  logic [8:0] seg_behind;

  assign wraps = (in_seg < 9'(OUT_DELAY_SEGS));
  assign seg_behind = wraps ? in_seg + 9'(FIELD_SEGMENTS - OUT_DELAY_SEGS) : in_seg - 9'(OUT_DELAY_SEGS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_stb <= 1'b0;
    end else begin
      out_stb <= sym_stb;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sym <= 10'd0;
      out_seg <= 9'd0;
      out_parity <= 1'b0;
    end else if (sym_stb && frame_lock) begin
      out_sym <= in_sym;
      out_seg <= seg_behind;
      out_parity <= in_parity ^ wraps;
    end
  end

  // SAMPLE CADENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uc_slot_a <= 1'b0;
      uc_slot_b <= 1'b0;
    end else begin
      uc_slot_a <= (slot == 4'd2);
      uc_slot_b <= (slot == 4'd7);
    end
  end

endmodule
