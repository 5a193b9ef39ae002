// Decision-feedback lane of up to eleven taps over a 3-bit level history.
module eq_dfe_lane #(
  parameter int TAPS = 11
) (
  input  logic               clk,
  input  logic               clk_hist,         // decision history, clocked only on its loads
  input  logic               clk_adapt,        // update path, stopped while adaptation is frozen
  input  logic               rst_n,
  input  logic [10:0]        slot_hot,
  input  logic [10:0]        hist_hot,
  input  logic               load_en,          // transfer from the previous lane, or the slicer's decision
  input  logic [10:0]        load_hot,
  input  logic [2:0]         load_level,
  input  logic               fix_en,
  input  logic [10:0]        fix_hot,
  input  logic [2:0]         fix_level,
  output logic [2:0]         hist_level,
  input  logic [2:0]         read_level,       // own level, or the next lane's where that holds the entry
  input  logic [2:0]         update_level,     // own or next lane's level for the update
  input  logic signed [18:0] error_scaled,
  input  logic               level_en,
  input  logic               update_en,
  input  logic               write_en,
  output logic signed [16:0] product,
  output logic [23:0]        coef_data
);

  localparam logic [2:0] RESET_LEVEL = 3'd3;   // smallest weight, +8 sample units

  // The coefficient read at slot s belongs to tap (13 - s) mod 11, where 0 stands for 11.
  function automatic bit tap_present(input int position);
    int tap;
    tap = (13 - position) % 11;
    if (tap == 0) tap = 11;
    return tap <= TAPS;
  endfunction

  // HISTORY READ
  logic [10:0][2:0] hist_word;

  always_comb begin
    hist_level = '0;
    for (int i = 0; i < 11; i++) begin
      hist_level = hist_level | (hist_word[i] & {3{hist_hot[i]}});
    end
  end

  // HISTORY REGISTER FILE
  // A trellis decision wins over a transfer or a slicer decision to the same entry.
  // The write data is held at zero outside its strobes, as in the feed-forward lanes.
  (* keep *) logic [2:0] fix_input;
  (* keep *) logic [2:0] load_input;

  assign fix_input = fix_level & {3{fix_en}};
  assign load_input = load_level & {3{load_en}};

  for (genvar i = 0; i < 11; i++) begin : g_hist
    always_ff @(posedge clk_hist or negedge rst_n) begin
      if (!rst_n) begin
        hist_word[i] <= RESET_LEVEL;
      end else if (fix_en && fix_hot[i]) begin
        hist_word[i] <= fix_input;
      end else if (load_en && load_hot[i]) begin
        hist_word[i] <= load_input;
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

  // FILTER PRODUCT
  logic signed [22:0] filter_full;

  eq_level_mult #(
    .WIDTH(16)
  ) u_filter_mult (
    .value  ($signed(coef_data[23:8])),
    .level  (read_level),
    .product(filter_full)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= 17'(filter_full >>> 5);
    end
  end

  // UPDATE PRODUCT
  // The scaled error carries 2^(15 - step), so the weight 8 of a level and the 2^8 alignment leave a shift by 4.
  logic [2:0]         level_operand;
  logic signed [25:0] update_full;
  logic signed [20:0] update_delta;

  always_ff @(posedge clk_adapt or negedge rst_n) begin
    if (!rst_n) begin
      level_operand <= RESET_LEVEL;
    end else if (level_en) begin
      level_operand <= update_level;
    end
  end

  eq_level_mult #(
    .WIDTH(19)
  ) u_update_mult (
    .value  (error_scaled),
    .level  (level_operand),
    .product(update_full)
  );

  always_ff @(posedge clk_adapt or negedge rst_n) begin
    if (!rst_n) begin
      update_delta <= '0;
    end else if (update_en) begin
      update_delta <= 21'((update_full + 26'sd8) >>> 4);
    end
  end

  // COEFFICIENT UPDATE
  logic signed [24:0] updated;
  logic [23:0]        coef_next;

  assign updated = 25'($signed(coef_data)) + 25'(update_delta);

  always_comb begin
    if (updated[24] != updated[23]) begin
      coef_next = updated[24] ? 24'h80_0000 : 24'h7f_ffff;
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
          value <= '0;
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
