// GF(256) inverse by table, zero maps to zero.
module rs_gf_inv (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  localparam logic [2047:0] TABLE = rs_gf_pkg::inverse_table();

  assign inverse = TABLE[8*value +: 8];

endmodule
