// Quotient and remainder of an 8-bit value divided by eleven.
module eq_div11 (
  input  logic [7:0] value,
  output logic [4:0] quotient,
  output logic [3:0] remainder
);

  // THERMOMETER OF MULTIPLES
  logic [47:0] at_least;                // entries above 23 stay zero

  always_comb begin
    at_least = '0;
    for (int i = 0; i < 24; i++) begin
      at_least[i] = value >= 8'(11 * i);
    end
  end

  // BINARY QUOTIENT
  always_comb begin
    quotient = '0;
    for (int k = 0; k < 5; k++) begin
      for (int m = 0; ((2 * m + 1) << k) < 24; m++) begin
        quotient[k] = quotient[k] | (at_least[(2 * m + 1) << k] & ~at_least[(2 * m + 2) << k]);
      end
    end
  end

  // REMAINDER FROM THE LOW BITS
  assign remainder = value[3:0] - 4'(quotient * 5'd11);

endmodule
