// Product of a signed value and the level weight 8*level-23, by shift and add.
module eq_level_mult #(
  parameter int WIDTH = 16
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic [2:0]              level,
  output logic signed [WIDTH+6:0] product
);

  // level - 3 = 4*high + low, high in -1..1, low in -1..2
  logic high_negative;
  logic high_positive;
  logic low_negative;
  logic low_one;
  logic low_two;

  always_comb begin
    high_negative = 1'b0;
    high_positive = 1'b0;
    low_negative = 1'b0;
    low_one = 1'b0;
    low_two = 1'b0;
    case (level)
      3'd0: begin
        high_negative = 1'b1;
        low_one = 1'b1;
      end
      3'd1: begin
        high_negative = 1'b1;
        low_two = 1'b1;
      end
      3'd2: low_negative = 1'b1;
      3'd3: ;
      3'd4: low_one = 1'b1;
      3'd5: low_two = 1'b1;
      3'd6: begin
        high_positive = 1'b1;
        low_negative = 1'b1;
      end
      default: high_positive = 1'b1;
    endcase
  end

  // PARTIAL PRODUCTS
  // A negative term is the complement of the shifted value, so both corrections land on bit 0.
  logic signed [WIDTH+6:0] wide;
  logic signed [WIDTH+6:0] high_term;
  logic signed [WIDTH+6:0] low_term;
  logic [WIDTH+6:0]        correction;

  assign wide = (WIDTH + 7)'(value);

  always_comb begin
    high_term = '0;
    if (high_positive) high_term = wide <<< 5;
    if (high_negative) high_term = ~(wide <<< 5);
    low_term = '0;
    if (low_one) low_term = wide <<< 3;
    if (low_two) low_term = wide <<< 4;
    if (low_negative) low_term = ~(wide <<< 3);
  end

  assign correction = (WIDTH + 7)'(high_negative | low_negative);
  assign product = high_term + low_term + wide + $signed(correction);

endmodule
