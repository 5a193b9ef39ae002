// Forney error values of the roots found by the Chien search, kept in a list of ten.
module rs_forney (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            root_valid,
  input  logic [7:0]      root_position,
  input  logic [7:0]      odd_sum,
  input  logic [7:0]      evaluator_sum,
  output logic [9:0][7:0] error_position,
  output logic [9:0][7:0] error_value,
  output logic            active
);

  // INVERSE STAGE
  // With the first root at alpha^0 the value is Omega(x) / (x Lambda'(x)) = Omega(x) / Lambda_odd(x).
  logic       inverse_valid;
  logic [7:0] odd_inverse;
  logic [7:0] inverse;
  logic [7:0] inverse_evaluator;
  logic [7:0] inverse_position;

  rs_gf_inv u_inv (
    .value(odd_sum),
    .inverse(odd_inverse)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) inverse_valid <= 1'b0;
    else inverse_valid <= root_valid;
  end

  always_ff @(posedge clk) begin
    if (root_valid) begin
      inverse <= odd_inverse;
      inverse_evaluator <= evaluator_sum;
      inverse_position <= root_position;
    end
  end

  // PRODUCT AND LIST
  logic [7:0] value;
  logic [3:0] count;

  rs_gf_mul u_value_mul (
    .a(inverse_evaluator),
    .b(inverse),
    .product(value)
  );

  always_ff @(posedge clk) begin
    if (clear) count <= 4'd0;
    else if (inverse_valid && count != 4'd15) count <= count + 4'd1;
  end

  for (genvar n = 0; n < 10; n++) begin : g_entry
    always_ff @(posedge clk) begin
      if (inverse_valid && count == 4'(n)) begin
        error_position[n] <= inverse_position;
        error_value[n] <= value;
      end
    end
  end

  // CLOCK REQUEST
  assign active = clear | root_valid | inverse_valid;

endmodule
