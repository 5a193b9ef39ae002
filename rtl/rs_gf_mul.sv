// GF(256) multiplier as one balanced parity tree per product bit.
module rs_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [63:0] partial;

  for (genvar i = 0; i < 8; i++) begin : g_row
    assign partial[8*i +: 8] = {8{a[i]}} & b;
  end

  for (genvar j = 0; j < 8; j++) begin : g_bit
    localparam logic [63:0] MASK = rs_gf_pkg::product_mask(3'(j));
    assign product[j] = ^(partial & MASK);
  end

endmodule
