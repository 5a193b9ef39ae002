// Equalizer output: final sum, 8-level slicer, reference symbols, error and its mean square.
module eq_slice #(
  parameter int GROUPS = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [3:0]                    slot,
  input  logic                          period_live,
  input  logic signed [19:0]            ffe_sum,
  input  logic signed [GROUPS-1:0][19:0] dfe_sum,
  input  logic [9:0]                    in_sym,
  input  logic [8:0]                    in_seg,
  input  logic                          seg_lock,
  input  logic                          field_known,
  input  logic                          in_parity,
  input  logic                          train_enable,
  input  logic                          clk_port,
  input  logic                          port_clear,
  output logic                          decision_we,
  output logic [2:0]                    decision_level,
  output logic [11:0]                   slice_error,
  output logic                          slice_error_valid,
  output logic                          slice_known,
  output logic                          eq_valid,
  output logic [11:0]                   eq_soft,
  output logic [2:0]                    eq_level,
  output logic [11:0]                   fe_error,
  output logic                          fe_error_valid,
  output logic [23:0]                   mse
);

  // Field sync level per symbol position, 1 for +5, middle PN63 not inverted, padded to the index range.
  function automatic bit [1023:0] field_sync_table();
    bit [1023:0] table_bits;
    table_bits = '0;
    for (int i = 0; i < 511; i++) begin
      table_bits[dmr_pkg::PN511_FIRST + i] = dmr_pkg::PN511[i];
    end
    for (int i = 0; i < 63; i++) begin
      table_bits[dmr_pkg::PN63A_FIRST + i] = dmr_pkg::PN63[i];
      table_bits[dmr_pkg::PN63B_FIRST + i] = dmr_pkg::PN63[i];
      table_bits[dmr_pkg::PN63C_FIRST + i] = dmr_pkg::PN63[i];
    end
    return table_bits;
  endfunction

  localparam bit [1023:0] FIELD_SYNC_POSITIVE = field_sync_table();

  // The sum carries y + 216.5 in 1/64 sample units, so that its integer part slices by bit selection and
  // rounds the error to the nearest sample unit.
  localparam logic signed [19:0] OFFSET = 20'sd13856;

  // SCHEDULE
  logic slot_reference;
  logic slot_slice;
  logic slot_square;
  logic slot_average;

  assign slot_reference = slot == 4'd3;
  assign slot_slice = slot == 4'd4;
  assign slot_square = slot == 4'd5;
  assign slot_average = slot == 4'd6;

  // FINAL SUM
  logic signed [19:0] dfe_total;
  logic signed [19:0] sum;

  always_comb begin
    dfe_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      dfe_total = dfe_total + $signed(dfe_sum[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= OFFSET;
    end else begin
      sum <= (slot_slice ? OFFSET : sum) + ffe_sum - dfe_total;
    end
  end

  // REFERENCE SYMBOL
  logic parity_known;
  logic ref_known;
  logic ref_positive;
  logic segment_sync;
  logic field_sync;
  logic middle_pn63;

  assign segment_sync = seg_lock && in_sym < 10'd4;
  assign middle_pn63 = in_sym >= 10'(dmr_pkg::PN63B_FIRST) && in_sym < 10'(dmr_pkg::PN63C_FIRST);
  assign field_sync = field_known && train_enable && in_seg == 9'd0 && in_sym >= 10'(dmr_pkg::PN511_FIRST)
                      && in_sym < 10'(dmr_pkg::MODE_FIRST) && (parity_known || !middle_pn63);

  // Frame lock and the field parity are declared at symbol 700 of the field sync segment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_known <= 1'b0;
    end else if (!field_known) begin
      parity_known <= 1'b0;
    end else if (slot_reference && period_live && in_seg == 9'd0 && in_sym == 10'(dmr_pkg::FRAME_LOCK_SYMBOL)) begin
      parity_known <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_known <= 1'b0;
      ref_positive <= 1'b0;
    end else if (slot_reference) begin
      ref_known <= segment_sync || field_sync;
      if (segment_sync) begin
        ref_positive <= in_sym[1:0] == 2'd0 || in_sym[1:0] == 2'd3;
      end else begin
        ref_positive <= FIELD_SYNC_POSITIVE[in_sym] ^ (middle_pn63 && in_parity);
      end
    end
  end

  // SLICER
  logic signed [13:0] level_code;
  logic [2:0]         decision;
  logic signed [14:0] error_full;
  logic [11:0]        error_sat;
  logic signed [14:0] soft_full;
  logic [11:0]        soft_sat;
  logic               fire;

  assign level_code = sum[19:6];
  assign fire = slot_slice && period_live;

  always_comb begin
    if (level_code < 0) begin
      decision = 3'd0;
    end else if (level_code > 14'sd511) begin
      decision = 3'd7;
    end else begin
      decision = 3'(level_code >>> 6);
    end
  end

  assign decision_level = ref_known ? (ref_positive ? 3'd6 : 3'd1) : decision;
  assign decision_we = fire;
  assign error_full = 15'(level_code) - 15'({decision_level, 6'd32});
  assign soft_full = 15'(level_code) - 15'sd216;

  always_comb begin
    if (error_full > 15'sd2047) begin
      error_sat = 12'h7ff;
    end else if (error_full < -15'sd2048) begin
      error_sat = 12'h800;
    end else begin
      error_sat = 12'(error_full);
    end
    if (soft_full > 15'sd2047) begin
      soft_sat = 12'h7ff;
    end else if (soft_full < -15'sd2048) begin
      soft_sat = 12'h800;
    end else begin
      soft_sat = 12'(soft_full);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      eq_soft <= soft_sat;
      eq_level <= decision;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_error <= '0;
      slice_error_valid <= 1'b0;
      slice_known <= 1'b0;
    end else if (slot_slice) begin
      slice_error_valid <= period_live;
      if (period_live) begin
        slice_error <= error_sat;
        slice_known <= ref_known;
      end
    end
  end

  // ERROR PORT
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      fe_error <= '0;
      fe_error_valid <= 1'b0;
    end else if (port_clear) begin
      fe_error <= '0;
      fe_error_valid <= 1'b0;
    end else begin
      fe_error_valid <= fire;
      if (fire) begin
        fe_error <= error_sat;
      end
    end
  end

  // MEAN SQUARE
  // Errors beyond 255 sample units count as 65535, and the average is kept 256 times larger.
  logic        error_small;
  logic [16:0] square_full;
  logic [15:0] square;

  assign error_small = slice_error[11:8] == {4{slice_error[8]}};
  assign square_full = 17'($signed(slice_error[8:0]) * $signed(slice_error[8:0]));

  always_ff @(posedge clk) begin
    if (slot_square && slice_error_valid) begin
      square <= (error_small && !square_full[16]) ? square_full[15:0] : 16'hffff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mse <= '0;
    end else if (slot_average && slice_error_valid) begin
      mse <= mse - 24'(mse >> 8) + 24'(square);
    end
  end

endmodule
