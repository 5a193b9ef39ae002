// Front-end input registers, symbol timebase and lock detection.
module fe_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_port,
  input  logic [9:0]  fe_sample,
  input  logic        fe_valid,
  input  logic        fe_seg_sync,
  input  logic        fe_field_sync,
  input  logic        slice_valid,
  input  logic        slice_sign,
  input  logic [9:0]  slice_sym,
  input  logic [8:0]  slice_seg,
  output logic [3:0]  slot,
  output logic        sym_stb,
  output logic [9:0]  sample,
  output logic [15:0] sym_count,
  output logic        seg_lock,
  output logic [9:0]  in_sym,
  output logic        field_known,
  output logic [8:0]  in_seg,
  output logic        frame_lock,
  output logic        in_parity,
  output logic        lock_pulse,
  output logic        lock_loss_pulse,
  output logic        samples_present
);

  import dmr_pkg::*;

  // PORT REGISTERS
  // Same gating depth as the other port registers, no logic in front.
  logic [9:0] port_sample;
  logic       port_valid;
  logic       port_seg_sync;
  logic       port_field_sync;

  always_ff @(posedge clk_port) begin
    port_sample <= fe_sample;
  end

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_seg_sync <= 1'b0;
      port_field_sync <= 1'b0;
    end else begin
      port_valid <= fe_valid;
      port_seg_sync <= fe_seg_sync;
      port_field_sync <= fe_field_sync;
    end
  end

  // SLOT COUNTER AND SPACING CHECK
  // The first sample after a gap has no spacing to check.
  logic       spacing_error;
  logic [4:0] presence_count;

  assign spacing_error = (presence_count != 5'd0) & (port_valid ? (slot != 4'd10) : (slot == 4'd10));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 4'd0;
    end else if (port_valid || slot == 4'd10) begin
      slot <= 4'd0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  // SYMBOL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_stb <= 1'b0;
      sym_count <= 16'd0;
    end else begin
      sym_stb <= port_valid;
      if (port_valid) sym_count <= sym_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) sample <= port_sample;
  end

  // SAMPLE PRESENCE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      presence_count <= 5'd0;
      samples_present <= 1'b0;
    end else begin
      if (port_valid) presence_count <= 5'd21;
      else if (presence_count != 5'd0) presence_count <= presence_count - 5'd1;
      samples_present <= port_valid | (presence_count != 5'd0);
    end
  end

  // POSITION OF THE NEW SYMBOL
  logic [9:0] sym_next;
  logic [8:0] seg_next;
  logic       segment_start;
  logic       field_start;
  logic       sync_expected_ok;

  assign segment_start = (in_sym == 10'(SEG_SYMBOLS - 1));
  assign sym_next = segment_start ? 10'd0 : in_sym + 10'd1;
  assign seg_next = (in_seg == 9'(FIELD_SEGMENTS - 1)) ? 9'd0 : in_seg + 9'd1;
  assign field_start = segment_start & (seg_next == 9'd0);

  // A field sync flag in the wrong segment counts as a missing sync.
  assign sync_expected_ok = port_seg_sync & (~field_known | (port_field_sync == field_start));

  // LOCK STATE
  logic [1:0] candidates;
  logic       missed;
  logic       lose_lock;
  logic       acquire;
  logic       parity_found;

  assign lose_lock = seg_lock & (spacing_error | (port_valid & segment_start & ~sync_expected_ok & missed));
  assign acquire = port_valid & ~seg_lock & ~spacing_error & port_seg_sync & segment_start & (candidates == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_lock <= 1'b0;
      in_sym <= 10'd0;
      candidates <= 2'd0;
      missed <= 1'b0;
      field_known <= 1'b0;
      in_seg <= 9'd0;
      frame_lock <= 1'b0;
      in_parity <= 1'b0;
      lock_pulse <= 1'b0;
      lock_loss_pulse <= 1'b0;
    end else begin
      lock_pulse <= 1'b0;
      lock_loss_pulse <= lose_lock;

      if (lose_lock) begin
        seg_lock <= 1'b0;
        field_known <= 1'b0;
        frame_lock <= 1'b0;
        candidates <= 2'd0;
        missed <= 1'b0;
      end else if (!seg_lock) begin
        // hunting for three syncs one segment apart
        if (spacing_error) begin
          candidates <= 2'd0;
        end else if (port_valid) begin
          if (port_seg_sync) begin
            in_sym <= 10'd0;
            if (acquire) begin
              seg_lock <= 1'b1;
              candidates <= 2'd0;
              missed <= 1'b0;
              if (port_field_sync) begin
                field_known <= 1'b1;
                in_seg <= 9'd0;
              end
            end else if (candidates != 2'd0 && segment_start) begin
              candidates <= candidates + 2'd1;
            end else begin
              candidates <= 2'd1;
            end
          end else begin
            in_sym <= sym_next;
            if (segment_start) candidates <= 2'd0;
          end
        end
      end else if (port_valid) begin
        // locked: check the sync at every segment start
        in_sym <= sym_next;
        if (segment_start) begin
          missed <= ~sync_expected_ok;
          if (field_known) begin
            in_seg <= seg_next;
          end else if (port_seg_sync && port_field_sync) begin
            field_known <= 1'b1;
            in_seg <= 9'd0;
          end
          if (frame_lock && field_start) in_parity <= ~in_parity;
        end
        if (field_known && !frame_lock && in_seg == 9'd0 && sym_next == 10'(FRAME_LOCK_SYMBOL)) begin
          frame_lock <= 1'b1;
          in_parity <= parity_found;
          lock_pulse <= 1'b1;
        end
      end
    end
  end

  // PARITY CORRELATION
  // The middle PN63 is compared with the first one, which is never
  // inverted, so the parity does not depend on the polarity of slice_sign.
  logic       corr_hit;
  logic       corr_middle;
  logic [5:0] corr_index;
  logic       corr_sign;
  logic signed [7:0] score_first;
  logic signed [7:0] score_middle;
  logic       corr_clear;
  logic       corr_agree;

  assign corr_clear = port_valid & ~field_known & (seg_lock ? segment_start : acquire);
  assign corr_agree = (corr_sign == PN63[corr_index]);
  assign parity_found = score_first[7] ^ score_middle[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_hit <= 1'b0;
    end else begin
      corr_hit <= slice_valid & field_known & ~frame_lock & (slice_seg == 9'd0)
                  & (slice_sym >= 10'(PN63A_FIRST)) & (slice_sym < 10'(PN63C_FIRST));
    end
  end

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      corr_middle <= (slice_sym >= 10'(PN63B_FIRST));
      corr_index <= (slice_sym >= 10'(PN63B_FIRST)) ? 6'(slice_sym - 10'(PN63B_FIRST)) : 6'(slice_sym - 10'(PN63A_FIRST));
      corr_sign <= slice_sign;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_first <= 8'sd0;
      score_middle <= 8'sd0;
    end else if (corr_clear) begin
      score_first <= 8'sd0;
      score_middle <= 8'sd0;
    end else if (corr_hit) begin
      if (corr_middle) score_middle <= corr_agree ? score_middle + 8'sd1 : score_middle - 8'sd1;
      else score_first <= corr_agree ? score_first + 8'sd1 : score_first - 8'sd1;
    end
  end

endmodule
