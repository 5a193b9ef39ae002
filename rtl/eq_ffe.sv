// Feed-forward section of 32 taps in three lanes.
module eq_ffe (
  input  logic               clk,
  input  logic               clk_hist,
  input  logic               clk_adapt,
  input  logic               rst_n,
  input  logic [10:0]        slot_hot,
  input  logic [10:0]        hist_hot,
  input  logic               sym_stb,
  input  logic [9:0]         sample,
  input  logic [11:0]        slice_error,
  input  logic               slice_error_valid,
  input  logic               slice_known,
  input  logic [3:0]         ffe_step,
  input  logic [3:0]         train_step,
  input  logic               adapt_freeze,
  output logic               update_pending,
  output logic signed [19:0] ffe_sum,
  output logic [2:0][23:0]   coef_data
);

  localparam int LANES = 3;

  // ERROR FOR THE UPDATES
  // Taken at slot 1, so that slots 0 and 1 still use the error of the symbol before.
  logic [11:0] error;
  logic [3:0]  error_step;
  logic        error_valid;
  logic [3:0]  product_step;
  logic        product_valid;

  always_ff @(posedge clk_adapt or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      error_step <= '0;
      error_valid <= 1'b0;
    end else if (slot_hot[1] && (error_valid || !adapt_freeze)) begin
      error <= slice_error;
      error_step <= slice_known ? train_step : ffe_step;
      error_valid <= slice_error_valid && !adapt_freeze;
    end
  end

  always_ff @(posedge clk_adapt or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= error_valid;
    end
  end

  always_ff @(posedge clk_adapt or negedge rst_n) begin
    if (!rst_n) begin
      product_step <= '0;
    end else if (error_valid) begin
      product_step <= error_step;
    end
  end

  assign update_pending = error_valid | product_valid;

  // LANES
  logic [LANES-1:0][9:0]         hist_data;
  logic [LANES-1:0][9:0]         operand;
  logic [LANES-1:0][9:0]         prev_data;
  logic [LANES-1:0][9:0]         next_operand;
  logic [LANES-1:0][9:0]         update_operand;
  logic signed [LANES-1:0][17:0] product;
  logic [LANES-1:0][9:0]         outgoing;        // samples that left each lane in slot 0

  // The update of tap 9 of a lane takes the sample that left the lane in slot 0 from this register, not
  // from the next lane's filter operand, because a coefficient read that clocks the lanes while the
  // samples have stopped overwrites the operands before the waiting update comes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outgoing <= '0;
    end else if (slot_hot[0]) begin
      outgoing <= hist_data;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    if (l == 0) begin : g_first
      assign prev_data[l] = sample;
    end else begin : g_chain
      assign prev_data[l] = hist_data[l-1];
    end

    if (l == LANES - 1) begin : g_last
      assign next_operand[l] = outgoing[l];
    end else begin : g_inner
      assign next_operand[l] = operand[l+1];
    end

    // taps 10 and 9 of a lane pair their error with the next lane's sample
    assign update_operand[l] = slot_hot[0] ? next_operand[l] : (slot_hot[1] ? outgoing[l] : operand[l]);

    eq_ffe_lane #(
      .LANE(l)
    ) u_lane (
      .clk           (clk),
      .clk_hist      (clk_hist),
      .clk_adapt     (clk_adapt),
      .rst_n         (rst_n),
      .slot_hot      (slot_hot),
      .hist_hot      (hist_hot),
      .shift_en      (slot_hot[0] && sym_stb),
      .prev_data     (prev_data[l]),
      .hist_data     (hist_data[l]),
      .operand       (operand[l]),
      .update_operand(update_operand[l]),
      .error         (error),
      .update_en     (error_valid),
      .write_en      (product_valid && !adapt_freeze),
      .step          (product_step),
      .product       (product[l]),
      .coef_data     (coef_data[l])
    );
  end

  // PARTIAL SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe_sum <= '0;
    end else begin
      ffe_sum <= 20'($signed(product[0])) + 20'($signed(product[1])) + 20'($signed(product[2]));
    end
  end

endmodule
