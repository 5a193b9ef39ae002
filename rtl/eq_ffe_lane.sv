// Feed-forward lane of eleven taps with one filter and one update multiplier.
module eq_ffe_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               clk_hist,         // sample history, clocked only on its loads
  input  logic               clk_adapt,        // update path, stopped while adaptation is frozen
  input  logic               rst_n,
  input  logic [10:0]        slot_hot,
  input  logic [10:0]        hist_hot,
  input  logic               shift_en,
  input  logic [9:0]         prev_data,        // previous lane's history read, or the new sample
  output logic [9:0]         hist_data,
  output logic [9:0]         operand,
  input  logic [9:0]         update_operand,   // own or next lane's sample operand
  input  logic [11:0]        error,
  input  logic               update_en,
  input  logic               write_en,
  input  logic [3:0]         step,
  output logic signed [17:0] product,
  output logic [23:0]        coef_data
);

  localparam int TAPS = 32;
  localparam logic [23:0] UNITY = 24'h40_0000;

  // The coefficient read at slot s belongs to tap-slot (11 - s) mod 11.
  function automatic bit tap_present(input int position);
    return 11 * LANE + ((11 - position) % 11) < TAPS;
  endfunction

  // HISTORY READ
  logic [10:0][9:0] hist_word;
  logic [9:0] lane_data;

  always_comb begin
    hist_data = '0;
    for (int i = 0; i < 11; i++) begin
      hist_data = hist_data | (hist_word[i] & {10{hist_hot[i]}});
    end
  end

  assign lane_data = slot_hot[0] ? prev_data : hist_data;

  // HISTORY REGISTER FILE
  // The write data is held at zero outside the shift, so that the words' inputs stay still while the
  // read multiplexer turns. The keep stops synthesis from moving the AND behind the enable multiplexers.
  (* keep *) logic [9:0] hist_input;

  assign hist_input = lane_data & {10{shift_en}};

  for (genvar i = 0; i < 11; i++) begin : g_hist
    always_ff @(posedge clk_hist or negedge rst_n) begin
      if (!rst_n) begin
        hist_word[i] <= '0;
      end else if (shift_en && hist_hot[i]) begin
        hist_word[i] <= hist_input;
      end
    end
  end

  // COEFFICIENT READ
  logic [23:0] coef_word [11];

  always_comb begin
    coef_data = '0;
    for (int i = 0; i < 11; i++) begin
      coef_data = coef_data | (coef_word[i] & {24{slot_hot[i]}});
    end
  end

  // FILTER MULTIPLIER
  logic [15:0]        coef_operand;
  logic signed [25:0] filter_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      coef_operand <= '0;
    end else begin
      operand <= lane_data;
      coef_operand <= coef_data[23:8];
    end
  end

  assign filter_full = $signed(coef_operand) * $signed(operand);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= 18'(filter_full >>> 8);
    end
  end

  // UPDATE MULTIPLIER
  // The sample operand is held at zero while no update is due, so that the multiplier stays still
  // while adaptation is frozen and the filter operands go on changing. The keep stops synthesis from
  // moving the zeroing behind the multiplier.
  (* keep *) logic [9:0] update_input;
  logic signed [21:0] update_full;
  logic signed [21:0] update_product;

  assign update_input = update_operand & {10{update_en}};
  assign update_full = $signed(error) * $signed(update_input);

  always_ff @(posedge clk_adapt or negedge rst_n) begin
    if (!rst_n) begin
      update_product <= '0;
    end else if (update_en) begin
      update_product <= update_full;
    end
  end

  // COEFFICIENT UPDATE
  // The product is weighted by 2^(8 - step) with one guard bit for rounding.
  logic signed [30:0] aligned;
  logic signed [31:0] updated;
  logic [23:0]        coef_next;

  assign aligned = $signed({update_product, 9'b0}) >>> step;
  assign updated = 32'($signed(coef_data)) - 32'(aligned >>> 1) - 32'({1'b0, aligned[0]});

  always_comb begin
    if (updated > 32'sh7f_ffff) begin
      coef_next = 24'h7f_ffff;
    end else if (updated < -32'sh80_0000) begin
      coef_next = 24'h80_0000;
    end else begin
      coef_next = updated[23:0];
    end
  end

  // COEFFICIENT REGISTER FILE
  for (genvar i = 0; i < 11; i++) begin : g_coef
    if (tap_present(i)) begin : g_tap
      logic [23:0] value;
      always_ff @(posedge clk_adapt or negedge rst_n) begin
        if (!rst_n) begin
          value <= (LANE == 0 && i == 0) ? UNITY : 24'h0;
        end else if (write_en && slot_hot[i]) begin
          value <= coef_next;
        end
      end
      assign coef_word[i] = value;
    end else begin : g_absent
      assign coef_word[i] = '0;
    end
  end

endmodule
