// Constants and table builders of the Reed-Solomon decoder over GF(256).
package rs_gf_pkg;

  // x^8 + x^4 + x^3 + x^2 + 1 without the x^8 term
  localparam logic [7:0] FIELD_POLY_LOW = 8'h1D;

  // FIELD ARITHMETIC
  // Used at elaboration only, hardware goes through rs_gf_mul and rs_gf_scale.
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_POLY_LOW : 8'h00);
    end
    return product;
  endfunction

  // alpha to any integer power, alpha = 0x02
  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) reduced = reduced + 255;
    value = 8'h01;
    for (int i = 0; i < reduced; i++) value = gf_mul(value, 8'h02);
    return value;
  endfunction

  // TABLES
  // Inverse of every element, entry v at bits [8v+7:8v], zero maps to zero.
  function automatic logic [2047:0] inverse_table();
    logic [2047:0] table_bits;
    logic [7:0] powers [255];
    powers[0] = 8'h01;
    for (int e = 1; e < 255; e++) powers[e] = gf_mul(powers[e - 1], 8'h02);
    table_bits = '0;
    for (int e = 0; e < 255; e++) table_bits[8*powers[e] +: 8] = powers[(255 - e) % 255];
    return table_bits;
  endfunction

  // Bit j of factor * value is the parity of value & scale_row(factor, j).
  function automatic logic [7:0] scale_row(input logic [7:0] factor, input logic [2:0] bit_index);
    logic [7:0] row;
    logic [7:0] column;
    for (int i = 0; i < 8; i++) begin
      column = gf_mul(factor, 8'(1 << i));
      row[i] = column[bit_index];
    end
    return row;
  endfunction

  // Bit j of a * b is the parity of the partial products a[i] & b[k] (at bit 8i+k) masked by product_mask(j).
  function automatic logic [63:0] product_mask(input logic [2:0] bit_index);
    logic [63:0] mask;
    logic [7:0] term;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        term = gf_mul(8'(1 << i), 8'(1 << k));
        mask[8*i + k] = term[bit_index];
      end
    end
    return mask;
  endfunction

endpackage
