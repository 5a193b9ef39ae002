// Syndrome accumulators of the codeword being received, one Horner step per byte.
module rs_syndrome (
  input  logic             clk,
  input  logic             byte_valid,
  input  logic             byte_first,
  input  logic [7:0]       byte_data,
  output logic [19:0][7:0] syndromes
);

  // S_j = r(alpha^j), bytes arrive highest degree first
  for (genvar j = 0; j < 20; j++) begin : g_syndrome
    logic [7:0] value;
    logic [7:0] scaled;

    rs_gf_scale #(
      .FACTOR(rs_gf_pkg::alpha_power(j))
    ) u_scale (
      .value(value),
      .product(scaled)
    );

    always_ff @(posedge clk) begin
      if (byte_valid) value <= (byte_first ? 8'h00 : scaled) ^ byte_data;
    end

    assign syndromes[j] = value;
  end

endmodule
