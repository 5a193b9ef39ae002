// Decision-feedback section: lanes of eleven taps, trellis overwrite and partial sums.
module eq_dfe #(
  parameter int DFE_TAPS = 96,
  parameter int LANES = (DFE_TAPS + 10) / 11,
  parameter int GROUPS = (LANES + 3) / 4
) (
  input  logic                          clk,
  input  logic                          clk_hist,
  input  logic                          clk_adapt,
  input  logic                          rst_n,
  input  logic [10:0]                   slot_hot,
  input  logic [10:0]                   hist_hot,
  input  logic [10:0]                   decision_hot,
  input  logic [3:0]                    tag_index,
  input  logic                          period_live,
  input  logic                          decision_we,
  input  logic [2:0]                    decision_level,
  input  logic [11:0]                   slice_error,
  input  logic                          slice_error_valid,
  input  logic                          slice_known,
  input  logic [3:0]                    dfe_step,
  input  logic [3:0]                    train_step,
  input  logic                          adapt_freeze,
  output logic                          update_pending,
  input  logic [15:0]                   sym_count,
  input  logic                          fix_valid,
  input  logic [15:0]                   fix_tag,
  input  logic [2:0]                    fix_level,
  output logic signed [GROUPS-1:0][19:0] dfe_sum,
  output logic [LANES-1:0][23:0]        coef_data,
  output logic                          history_load
);

  localparam int LAST_TAPS = DFE_TAPS - 11 * (LANES - 1);
  localparam int TAIL = (LAST_TAPS >= 10) ? 3 : 1;
  localparam int SPAN = 11 * LANES;

  // SCALED ERROR FOR THE UPDATES
  // Taken at slot 2, one slot after the feed-forward error, because these lanes read one cycle later.
  logic [3:0]         step;
  logic signed [26:0] shifted;
  logic signed [18:0] error_scaled;
  logic               error_valid;
  logic               delta_valid;

  assign step = slice_known ? train_step : dfe_step;
  assign shifted = 27'($signed(slice_error)) <<< (4'd15 - step);

  always_ff @(posedge clk_adapt or negedge rst_n) begin
    if (!rst_n) begin
      error_scaled <= '0;
      error_valid <= 1'b0;
    end else if (slot_hot[2] && (error_valid || !adapt_freeze)) begin
      if (shifted > 27'sd262143) begin
        error_scaled <= 19'sd262143;
      end else if (shifted < -27'sd262144) begin
        error_scaled <= -19'sd262144;
      end else begin
        error_scaled <= 19'(shifted);
      end
      error_valid <= slice_error_valid && !adapt_freeze;
    end
  end

  always_ff @(posedge clk_adapt or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= error_valid;
    end
  end

  assign update_pending = error_valid | delta_valid;

  // TRELLIS OVERWRITE, STAGE 1: AGE OF THE SYMBOL
  logic [15:0] fix_age_full;
  logic        fix_age_valid;
  logic [7:0]  fix_age;
  logic [2:0]  fix_age_level;

  assign fix_age_full = sym_count - fix_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_age_valid <= 1'b0;
    end else begin
      fix_age_valid <= fix_valid && (fix_age_full <= 16'(SPAN));
    end
  end

  always_ff @(posedge clk) begin
    if (fix_valid) begin
      fix_age <= fix_age_full[7:0];
      fix_age_level <= fix_level;
    end
  end

  // STAGE 2: LANE AND ENTRY
  logic [4:0] fix_quotient;
  logic [3:0] fix_remainder;
  logic       fix_entry_valid;
  logic [4:0] fix_lane;
  logic [3:0] fix_rem;
  logic [3:0] fix_base;
  logic [2:0] fix_entry_level;

  eq_div11 u_fix_div (
    .value    (fix_age),
    .quotient (fix_quotient),
    .remainder(fix_remainder)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_entry_valid <= 1'b0;
    end else begin
      fix_entry_valid <= fix_age_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fix_age_valid) begin
      fix_lane <= fix_quotient;
      fix_rem <= fix_remainder;
      fix_base <= tag_index;
      fix_entry_level <= fix_age_level;
    end
  end

  // STAGE 3: WRITE
  // The age grows by one if a symbol arrived since stage 2, and the entry sits one lane further once this
  // symbol's transfer (slot 2) has run.
  logic       fix_advanced;
  logic       transfer_done;
  logic       fix_carry;
  logic [4:0] fix_target;
  logic [4:0] fix_index_wide;
  logic [3:0] fix_index;
  logic [10:0] fix_hot;

  assign fix_advanced = tag_index != fix_base;
  assign transfer_done = !(slot_hot[1] && period_live);
  assign fix_carry = (fix_rem == 4'd10 && (fix_advanced || transfer_done)) || (fix_rem == 4'd9 && fix_advanced && transfer_done);
  assign fix_target = fix_lane + 5'(fix_carry);
  assign fix_index_wide = {1'b0, fix_base} - {1'b0, fix_rem};
  assign fix_index = fix_index_wide[4] ? fix_index_wide[3:0] + 4'd11 : fix_index_wide[3:0];

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      fix_hot[i] = fix_index == 4'(i);
    end
  end

  // LANES
  logic [LANES-1:0][2:0]         hist_level;
  logic [LANES-1:0][2:0]         next_level;
  logic [LANES-1:0][2:0]         read_level;
  logic [LANES-1:0][2:0]         update_level;
  logic                          borrow;
  logic signed [LANES-1:0][16:0] product;
  logic                          transfer_en;
  logic [2:0]                    tail_newest;      // entries that left the last lane, for its taps 9 to 11
  logic [2:0]                    tail_near;
  logic [2:0]                    tail_far;

  assign transfer_en = slot_hot[2] && period_live;

  // In a period without a sample no transfer runs in slot 2, and the entry that lanes 1 and up show there
  // has already been overwritten by the transfer of the period before. The entry they need has moved on
  // to the next lane or the tail, so the filter and the update take it from there.
  assign borrow = slot_hot[2] && !period_live;
  assign history_load = transfer_en || decision_we || fix_entry_valid;

  if (LAST_TAPS >= 9) begin : g_tail
    logic [TAIL-1:0][2:0] tail;

    always_ff @(posedge clk_hist or negedge rst_n) begin
      if (!rst_n) begin
        tail <= {TAIL{3'd3}};
      end else if (transfer_en) begin
        for (int i = TAIL - 1; i > 0; i--) begin
          tail[i] <= tail[i-1];
        end
        tail[0] <= hist_level[LANES-1];
      end
    end

    // The tail moves with the transfers, one slot after the tag in a period with a sample. In slot 1 of a
    // period without a sample neither has moved, so the entry for tap 10 sits one place further down.
    assign tail_newest = tail[0];
    assign tail_near = period_live ? tail[(TAIL > 1) ? 1 : 0] : tail[TAIL-1];
    assign tail_far = tail[TAIL-1];
  end else begin : g_no_tail
    assign tail_newest = 3'd3;
    assign tail_near = 3'd3;
    assign tail_far = 3'd3;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int TAPS = (l == LANES - 1) ? LAST_TAPS : 11;

    if (l == LANES - 1) begin : g_last
      assign next_level[l] = slot_hot[0] ? tail_far : (slot_hot[1] ? tail_near : tail_newest);
    end else begin : g_inner
      assign next_level[l] = hist_level[l+1];
    end

    if (l == 0) begin : g_own
      assign read_level[l] = hist_level[l];
    end else begin : g_borrow
      assign read_level[l] = borrow ? next_level[l] : hist_level[l];
    end

    // taps 10 and 11 of a lane pair their error with the next lane's level
    assign update_level[l] = (slot_hot[0] || slot_hot[1]) ? next_level[l] : read_level[l];

    if (l == 0) begin : g_first
      eq_dfe_lane #(
        .TAPS(TAPS)
      ) u_lane (
        .clk         (clk),
        .clk_hist    (clk_hist),
        .clk_adapt   (clk_adapt),
        .rst_n       (rst_n),
        .slot_hot    (slot_hot),
        .hist_hot    (hist_hot),
        .load_en     (decision_we),
        .load_hot    (decision_hot),
        .load_level  (decision_level),
        .fix_en      (fix_entry_valid && fix_target == 5'(l)),
        .fix_hot     (fix_hot),
        .fix_level   (fix_entry_level),
        .hist_level  (hist_level[l]),
        .read_level  (read_level[l]),
        .update_level(update_level[l]),
        .error_scaled(error_scaled),
        .level_en    (!adapt_freeze || error_valid),
        .update_en   (error_valid),
        .write_en    (delta_valid && !adapt_freeze),
        .product     (product[l]),
        .coef_data   (coef_data[l])
      );
    end else begin : g_chain
      eq_dfe_lane #(
        .TAPS(TAPS)
      ) u_lane (
        .clk         (clk),
        .clk_hist    (clk_hist),
        .clk_adapt   (clk_adapt),
        .rst_n       (rst_n),
        .slot_hot    (slot_hot),
        .hist_hot    (hist_hot),
        .load_en     (transfer_en),
        .load_hot    (hist_hot),
        .load_level  (hist_level[l-1]),
        .fix_en      (fix_entry_valid && fix_target == 5'(l)),
        .fix_hot     (fix_hot),
        .fix_level   (fix_entry_level),
        .hist_level  (hist_level[l]),
        .read_level  (read_level[l]),
        .update_level(update_level[l]),
        .error_scaled(error_scaled),
        .level_en    (!adapt_freeze || error_valid),
        .update_en   (error_valid),
        .write_en    (delta_valid && !adapt_freeze),
        .product     (product[l]),
        .coef_data   (coef_data[l])
      );
    end
  end

  // PARTIAL SUMS
  // Group g adds lanes g, g + GROUPS, g + 2*GROUPS and so on.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic signed [19:0] group_sum;

    always_comb begin
      group_sum = '0;
      for (int l = g; l < LANES; l += GROUPS) begin
        group_sum = group_sum + 20'($signed(product[l]));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dfe_sum[g] <= '0;
      end else begin
        dfe_sum[g] <= group_sum;
      end
    end
  end

  // DECISION LOOP
  // The first feedback tap of a symbol reads the decision that the slicer wrote for the symbol before, 8 cycles
  // earlier, so the decision enters the next symbol's filter within one symbol period.
  assert property (@(posedge clk) !(slot_hot[1] && period_live && $past(decision_we, 8))
                   || (hist_level[0] == $past(decision_level, 8)));

endmodule
