// Chien search over the 207 positions, one position per cycle.
module rs_chien (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             cancel,
  input  logic [10:0][7:0] locator,
  input  logic [9:0][7:0]  evaluator,
  output logic             step,
  output logic             root_valid,
  output logic [7:0]       root_position,
  output logic [7:0]       odd_sum,
  output logic [7:0]       evaluator_sum,
  output logic [3:0]       root_count,
  output logic             done,
  output logic             active
);

  // POSITION COUNTER
  // The terms start at x = alpha^0, which is the last byte of the codeword (position 206).
  logic       running;
  logic [7:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else if (cancel) running <= 1'b0;
    else if (start) running <= 1'b1;
    else if (position == 8'd0) running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) position <= 8'd206;
    else if (running) position <= position - 8'd1;
  end

  assign step = running;

  // SUMS
  logic [7:0] even_terms;
  logic [7:0] odd_terms;
  logic [7:0] evaluator_terms;
  logic [7:0] locator_sum;
  logic       sum_valid;
  logic       sum_last;

  always_comb begin
    even_terms = 8'h00;
    odd_terms = 8'h00;
    evaluator_terms = 8'h00;
    for (int k = 0; k < 11; k++) begin
      if (k % 2 == 0) even_terms = even_terms ^ locator[k];
      else odd_terms = odd_terms ^ locator[k];
    end
    for (int k = 0; k < 10; k++) evaluator_terms = evaluator_terms ^ evaluator[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end
    else begin
      sum_valid <= running && !cancel;
      sum_last <= running && !cancel && position == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      locator_sum <= even_terms ^ odd_terms;
      odd_sum <= odd_terms;
      evaluator_sum <= evaluator_terms;
      root_position <= position;
    end
  end

  // ROOTS
  assign root_valid = sum_valid && (locator_sum == 8'h00);

  always_ff @(posedge clk) begin
    if (start) root_count <= 4'd0;
    else if (root_valid && root_count != 4'd15) root_count <= root_count + 4'd1;
  end

  // The error list is complete two cycles after the last position.
  logic last_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delayed <= 1'b0;
      done <= 1'b0;
    end
    else begin
      last_delayed <= sum_last && !cancel;
      done <= last_delayed && !cancel;
    end
  end

  // CLOCK REQUEST
  assign active = start | running | sum_valid | sum_last | last_delayed | done;

endmodule
