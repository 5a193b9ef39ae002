// Multiplication by a constant element of GF(256).
module rs_gf_scale #(
  parameter logic [7:0] FACTOR = 8'h01
) (
  input  logic [7:0] value,
  output logic [7:0] product
);

  for (genvar j = 0; j < 8; j++) begin : g_bit
    localparam logic [7:0] ROW = rs_gf_pkg::scale_row(FACTOR, 3'(j));
    assign product[j] = ^(value & ROW);
  end

endmodule
