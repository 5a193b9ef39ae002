// Adaptive decision-feedback equalizer with its schedule and coefficient readback.
module eq_top #(
  parameter int DFE_TAPS = 96
) (
  input  logic        clk,
  input  logic        clk_hist,
  input  logic        clk_adapt,
  input  logic        rst_n,
  input  logic        sym_stb,
  input  logic [3:0]  slot,
  input  logic [9:0]  sample,
  input  logic [15:0] sym_count,
  input  logic [9:0]  in_sym,
  input  logic [8:0]  in_seg,
  input  logic        seg_lock,
  input  logic        field_known,
  input  logic        in_parity,
  input  logic        adapt_freeze,
  input  logic        train_enable,
  input  logic [3:0]  ffe_step,
  input  logic [3:0]  dfe_step,
  input  logic [3:0]  train_step,
  input  logic        fix_valid,
  input  logic [15:0] fix_tag,
  input  logic [2:0]  fix_level,
  input  logic        coef_rd_req,
  input  logic [7:0]  coef_rd_index,
  input  logic        clk_port,
  input  logic        port_clear,
  output logic        eq_valid,
  output logic [11:0] eq_soft,
  output logic [2:0]  eq_level,
  output logic [15:0] eq_tag,
  output logic [9:0]  eq_sym,
  output logic [8:0]  eq_seg,
  output logic        slice_valid,
  output logic        slice_sign,
  output logic [9:0]  slice_sym,
  output logic [8:0]  slice_seg,
  output logic [11:0] fe_error,
  output logic        fe_error_valid,
  output logic        coef_rd_ack,
  output logic [23:0] coef_rd_data,
  output logic [23:0] mse,
  output logic        adapt_open,
  output logic        history_active
);

  localparam int DFE_LANES = (DFE_TAPS + 10) / 11;
  localparam int GROUPS = (DFE_LANES + 3) / 4;
  localparam int FFE_LANES = 3;
  localparam int LANES = FFE_LANES + DFE_LANES;

  // SCHEDULE
  // History entries are addressed by symbol tag modulo 11. A feed-forward lane reads tag + 1 + slot, a
  // feedback lane reads the same sequence one cycle later and one tag older.
  logic [3:0]  tag_index;
  logic        period_live;
  logic [4:0]  ffe_index_wide;
  logic [3:0]  ffe_index;
  logic [3:0]  dfe_base;
  logic [4:0]  dfe_index_wide;
  logic [3:0]  dfe_index;
  logic [10:0] slot_hot;
  logic [10:0] ffe_hot;
  logic [10:0] dfe_hot;
  logic [10:0] tag_hot;

  // SAMPLE AFTER AN IDLE STRETCH
  // The first sample after the eq gate has closed stays out of the equalizer, also when a coefficient
  // read holds the gate open over its slot 0. quiet counts the edges since the end of the last sample's
  // slot 0. It reaches 22 at the last edge that the gate's presence window passes and holds there, so
  // that window and this count must change together. A new sample shows as a change of the low bit of
  // the sample count, also when the closed gate hid its slot 0, and the slot then gives the edges
  // already gone since.
  logic [4:0] quiet;
  logic       count_seen;
  logic       new_sample;
  logic       stopped;
  logic       sample_taken;

  assign new_sample = sym_count[0] != count_seen;
  assign stopped = quiet == 5'd22;
  assign sample_taken = sym_stb && !stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 5'd22;
      count_seen <= 1'b0;
    end else begin
      count_seen <= sym_count[0];
      if (new_sample) begin
        quiet <= 5'(slot);
      end else if (!stopped) begin
        quiet <= quiet + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_index <= '0;
    end else if (sample_taken) begin
      tag_index <= (tag_index == 4'd10) ? 4'd0 : tag_index + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_live <= 1'b0;
    end else if (slot == 4'd0) begin
      period_live <= sample_taken;
    end
  end

  assign ffe_index_wide = 5'(tag_index) + 5'(slot) + 5'd1;
  assign ffe_index = (ffe_index_wide >= 5'd11) ? 4'(ffe_index_wide - 5'd11) : ffe_index_wide[3:0];
  assign dfe_base = (tag_index == 4'd0) ? 4'd10 : tag_index - 4'd1;
  assign dfe_index_wide = 5'(dfe_base) + ((slot == 4'd1) ? 5'd0 : 5'(slot));
  assign dfe_index = (dfe_index_wide >= 5'd11) ? 4'(dfe_index_wide - 5'd11) : dfe_index_wide[3:0];

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      slot_hot[i] = slot == 4'(i);
      ffe_hot[i] = ffe_index == 4'(i);
      dfe_hot[i] = dfe_index == 4'(i);
      tag_hot[i] = tag_index == 4'(i);
    end
  end

  // ADAPTATION CLOCK
  // While frozen, the update registers keep their clock until both sections have cleared their valid
  // flags, so that nothing stale is written when adaptation resumes. With the flags clear and the freeze
  // set, no update register can change.
  logic ffe_pending;
  logic dfe_pending;
  logic dfe_history_load;

  assign adapt_open = !adapt_freeze || ffe_pending || dfe_pending;

  // SECTIONS
  logic signed [19:0]             ffe_sum;
  logic signed [GROUPS-1:0][19:0] dfe_sum;
  logic [FFE_LANES-1:0][23:0]     ffe_coef;
  logic [DFE_LANES-1:0][23:0]     dfe_coef;
  logic                           decision_we;
  logic [2:0]                     decision_level;
  logic [11:0]                    slice_error;
  logic                           slice_error_valid;
  logic                           slice_known;

  eq_ffe u_ffe (
    .clk              (clk),
    .clk_hist         (clk_hist),
    .clk_adapt        (clk_adapt),
    .rst_n            (rst_n),
    .slot_hot         (slot_hot),
    .hist_hot         (ffe_hot),
    .sym_stb          (sample_taken),
    .sample           (sample),
    .slice_error      (slice_error),
    .slice_error_valid(slice_error_valid),
    .slice_known      (slice_known),
    .ffe_step         (ffe_step),
    .train_step       (train_step),
    .adapt_freeze     (adapt_freeze),
    .update_pending   (ffe_pending),
    .ffe_sum          (ffe_sum),
    .coef_data        (ffe_coef)
  );

  eq_dfe #(
    .DFE_TAPS(DFE_TAPS)
  ) u_dfe (
    .clk              (clk),
    .clk_hist         (clk_hist),
    .clk_adapt        (clk_adapt),
    .rst_n            (rst_n),
    .slot_hot         (slot_hot),
    .hist_hot         (dfe_hot),
    .decision_hot     (tag_hot),
    .tag_index        (tag_index),
    .period_live      (period_live),
    .decision_we      (decision_we),
    .decision_level   (decision_level),
    .slice_error      (slice_error),
    .slice_error_valid(slice_error_valid),
    .slice_known      (slice_known),
    .dfe_step         (dfe_step),
    .train_step       (train_step),
    .adapt_freeze     (adapt_freeze),
    .update_pending   (dfe_pending),
    .sym_count        (sym_count),
    .fix_valid        (fix_valid),
    .fix_tag          (fix_tag),
    .fix_level        (fix_level),
    .dfe_sum          (dfe_sum),
    .coef_data        (dfe_coef),
    .history_load     (dfe_history_load)
  );

  // HISTORY CLOCK REQUEST
  assign history_active = (slot_hot[0] && sample_taken) || dfe_history_load;

  eq_slice #(
    .GROUPS(GROUPS)
  ) u_slice (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot             (slot),
    .period_live      (period_live),
    .ffe_sum          (ffe_sum),
    .dfe_sum          (dfe_sum),
    .in_sym           (in_sym),
    .in_seg           (in_seg),
    .seg_lock         (seg_lock),
    .field_known      (field_known),
    .in_parity        (in_parity),
    .train_enable     (train_enable),
    .clk_port         (clk_port),
    .port_clear       (port_clear),
    .decision_we      (decision_we),
    .decision_level   (decision_level),
    .slice_error      (slice_error),
    .slice_error_valid(slice_error_valid),
    .slice_known      (slice_known),
    .eq_valid         (eq_valid),
    .eq_soft          (eq_soft),
    .eq_level         (eq_level),
    .fe_error         (fe_error),
    .fe_error_valid   (fe_error_valid),
    .mse              (mse)
  );

  // SYMBOL OUTPUTS
  // The frame position and tag from the front end hold until the next symbol, past eq_valid.
  assign eq_tag = sym_count;
  assign eq_sym = in_sym;
  assign eq_seg = in_seg;
  assign slice_valid = eq_valid;
  assign slice_sign = eq_level[2];
  assign slice_sym = in_sym;
  assign slice_seg = in_seg;

  // COEFFICIENT READBACK
  // The request is decoded into a lane and the slot at which that lane's read port shows the coefficient.
  logic       read_dfe;
  logic [7:0] read_offset;
  logic [4:0] read_quotient;
  logic [3:0] read_remainder;
  logic [3:0] read_position;
  logic       read_pending;
  logic [4:0] read_lane;
  logic [3:0] read_slot;
  logic [23:0] read_data;

  assign read_dfe = coef_rd_index >= 8'd32;
  assign read_offset = read_dfe ? {coef_rd_index[7:5] - 3'd1, coef_rd_index[4:0]} : coef_rd_index;

  eq_div11 u_read_div (
    .value    (read_offset),
    .quotient (read_quotient),
    .remainder(read_remainder)
  );

  always_comb begin
    if (read_dfe) begin
      read_position = (read_remainder == 4'd0) ? 4'd1 : 4'(4'd12 - read_remainder);
    end else begin
      read_position = (read_remainder == 4'd0) ? 4'd0 : 4'(4'd11 - read_remainder);
    end
    if (read_position == 4'd11) begin
      read_position = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (coef_rd_req) begin
      read_pending <= 1'b1;
    end else if (slot == read_slot) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_rd_req) begin
      read_lane <= read_dfe ? read_quotient + 5'(FFE_LANES) : read_quotient;
      read_slot <= read_position;
    end
  end

  always_comb begin
    read_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (l < FFE_LANES) begin
        read_data = read_data | (ffe_coef[l % FFE_LANES] & {24{read_lane == 5'(l)}});
      end else begin
        read_data = read_data | (dfe_coef[(l + DFE_LANES - FFE_LANES) % DFE_LANES] & {24{read_lane == 5'(l)}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rd_ack <= 1'b0;
    end else begin
      coef_rd_ack <= read_pending && !coef_rd_req && slot == read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && !coef_rd_req && slot == read_slot) begin
      coef_rd_data <= read_data;
    end
  end

endmodule
