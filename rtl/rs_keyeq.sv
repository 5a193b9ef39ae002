// Inversionless Berlekamp-Massey solver with the error evaluator and the Chien term scaling.
module rs_keyeq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             cancel,
  input  logic [19:0][7:0] syndromes,
  input  logic             chien_step,
  output logic             done,
  output logic [4:0]       length,
  output logic [10:0][7:0] locator,
  output logic [9:0][7:0]  evaluator,
  output logic             active
);

  typedef enum logic [1:0] {
    IDLE,
    SOLVE,
    EVALUATE
  } phase_t;

  phase_t     phase;
  logic [3:0] step;         // 0..12 inside a round
  logic [4:0] round;        // iteration r while solving, coefficient j while evaluating
  logic       issue;
  logic       round_end;
  logic [3:0] index;        // 10 - step, kept as its own counter for the read multiplexers
  logic       grow;

  logic [19:0][7:0] syndrome;
  logic [7:0] lambda [11];
  logic [7:0] aux [10];     // B(x) while solving, Omega(x) afterwards
  logic [7:0] gamma;
  logic [7:0] delta;

  // ROUND CONTROL
  // Coefficients are issued from 10 down to 0 so that B(x) can be shifted in place. A round takes 13 steps
  // because the last product is accumulated two steps after its issue, and the next round needs that sum.
  assign issue = (phase != IDLE) && (step <= 4'd10);
  assign round_end = (phase != IDLE) && (step == 4'd12);

  // length grows when the discrepancy is nonzero and 2L <= r
  assign grow = (delta != 8'h00) && ({length, 1'b0} <= {1'b0, round});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= 4'd0;
      index <= 4'd10;
      round <= 5'd0;
      done <= 1'b0;
    end
    else if (cancel) begin
      phase <= IDLE;
      done <= 1'b0;
    end
    else begin
      done <= round_end && (phase == EVALUATE) && (round == 5'd9);
      if (start) begin
        phase <= SOLVE;
        step <= 4'd0;
        index <= 4'd10;
        round <= 5'd0;
      end
      else if (round_end) begin
        step <= 4'd0;
        index <= 4'd10;
        if (phase == SOLVE && round == 5'd19) begin
          phase <= EVALUATE;
          round <= 5'd0;
        end
        else if (phase == EVALUATE && round == 5'd9) begin
          phase <= IDLE;
        end
        else begin
          round <= round + 5'd1;
        end
      end
      else if (phase != IDLE) begin
        step <= step + 4'd1;
        index <= index - 4'd1;
      end
    end
  end

  // LAMBDA UPDATE
  logic [7:0] lambda_read;
  logic [7:0] previous_read;
  logic [7:0] gamma_product;
  logic [7:0] delta_product;
  logic [5:0] syndrome_base;

  assign lambda_read = lambda[index];
  assign previous_read = (index == 4'd0) ? 8'h00 : aux[index - 4'd1];
  assign syndrome_base = (phase == SOLVE) ? 6'(round) + 6'd1 : 6'(round);

  rs_gf_mul u_gamma_mul (
    .a(gamma),
    .b(lambda_read),
    .product(gamma_product)
  );

  rs_gf_mul u_delta_mul (
    .a(delta),
    .b(previous_read),
    .product(delta_product)
  );

  // DISCREPANCY PRODUCT
  logic       stage1_valid;
  logic [3:0] stage1_index;
  logic [7:0] stage1_value;
  logic [5:0] stage1_syndrome;
  logic [7:0] syndrome_read;
  logic [7:0] stage1_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage1_valid <= 1'b0;
    else stage1_valid <= issue && !cancel;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_index <= index;
      stage1_value <= (phase == EVALUATE) ? lambda_read : gamma_product ^ delta_product;
      stage1_syndrome <= syndrome_base - 6'(index);
    end
  end

  // Indices below zero wrap to 54..63 and read as zero.
  assign syndrome_read = (stage1_syndrome < 6'd20) ? syndrome[stage1_syndrome[4:0]] : 8'h00;

  rs_gf_mul u_syndrome_mul (
    .a(stage1_value),
    .b(syndrome_read),
    .product(stage1_product)
  );

  // ACCUMULATE
  logic       stage2_valid;
  logic [7:0] stage2_product;
  logic [7:0] accumulator;
  logic [7:0] sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage2_valid <= 1'b0;
    else stage2_valid <= stage1_valid && !cancel;
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) stage2_product <= stage1_product;
  end

  assign sum = accumulator ^ stage2_product;

  always_ff @(posedge clk) begin
    if (start) accumulator <= 8'h00;
    else if (stage2_valid) accumulator <= round_end ? 8'h00 : sum;
  end

  // ITERATION STATE
  always_ff @(posedge clk) begin
    if (start) begin
      gamma <= 8'h01;
      delta <= syndromes[0];
      length <= 5'd0;
    end
    else if (round_end && phase == SOLVE) begin
      delta <= sum;
      if (grow) begin
        gamma <= delta;
        length <= round + 5'd1 - length;
      end
    end
  end

  // SYNDROME COPY
  for (genvar j = 0; j < 20; j++) begin : g_syndrome
    always_ff @(posedge clk) begin
      if (start) syndrome[j] <= syndromes[j];
    end
  end

  // POLYNOMIALS
  // Outside a solve the Chien step scales term k by alpha^-k for the next position.
  logic [10:0][7:0] lambda_scaled;
  logic [9:0][7:0]  aux_scaled;

  assign lambda_scaled[0] = lambda[0];
  assign aux_scaled[0] = aux[0];

  for (genvar k = 1; k < 11; k++) begin : g_lambda_scale
    rs_gf_scale #(
      .FACTOR(rs_gf_pkg::alpha_power(-k))
    ) u_scale (
      .value(lambda[k]),
      .product(lambda_scaled[k])
    );
  end

  for (genvar k = 1; k < 10; k++) begin : g_aux_scale
    rs_gf_scale #(
      .FACTOR(rs_gf_pkg::alpha_power(-k))
    ) u_scale (
      .value(aux[k]),
      .product(aux_scaled[k])
    );
  end

  for (genvar k = 0; k < 11; k++) begin : g_lambda
    always_ff @(posedge clk) begin
      if (start) lambda[k] <= (k == 0) ? 8'h01 : 8'h00;
      else if (phase == SOLVE && stage1_valid && stage1_index == 4'(k)) lambda[k] <= stage1_value;
      else if (chien_step && k != 0) lambda[k] <= lambda_scaled[k];
    end

    assign locator[k] = lambda[k];
  end

  // The top coefficient of B(x) only ever feeds lambda 11, so it is not kept.
  for (genvar k = 0; k < 10; k++) begin : g_aux
    always_ff @(posedge clk) begin
      if (start) aux[k] <= (k == 0) ? 8'h01 : 8'h00;
      else if (phase == SOLVE && issue && index == 4'(k)) aux[k] <= grow ? lambda_read : previous_read;
      else if (phase == EVALUATE && round_end && round == 5'(k)) aux[k] <= sum;
      else if (chien_step && k != 0) aux[k] <= aux_scaled[k];
    end

    assign evaluator[k] = aux[k];
  end

  // CLOCK REQUEST
  assign active = start | (phase != IDLE) | done | stage1_valid | stage2_valid | chien_step;

endmodule
