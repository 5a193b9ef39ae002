// Decoder of the 12 interleaved trellis codes with level feedback, byte output and state export.
module trellis_dec (
  input  logic        clk,
  input  logic        clk_store,
  input  logic        rst_n,
  input  logic        eq_valid,
  input  logic [11:0] eq_soft,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  eq_level,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] eq_tag,
  input  logic [9:0]  eq_sym,
  input  logic [8:0]  eq_seg,
  input  logic        field_known,
  input  logic        frame_lock,
  output logic        fix_valid,
  output logic [15:0] fix_tag,
  output logic [2:0]  fix_level,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [15:0] byte_index,
  output logic        export_valid,
  output logic [35:0] export_state,
  output logic        store_active
);

  localparam int STREAMS = 12;

  // SYMBOL CAPTURE
  // Every stage register loads once per symbol and holds for the 11 cycles of the schedule.
  logic [11:0] soft_value;
  logic [15:0] tag;
  logic known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_value <= '0;
      tag <= '0;
      known <= 1'b0;
    end else if (eq_valid) begin
      soft_value <= eq_soft;
      tag <= eq_tag;
      known <= field_known;
    end
  end

  // SCHEDULE
  // Step 1 follows eq_valid, steps 2 and later run for data symbols, and for a precode symbol
  // whose stream has no labelled history yet.
    logic [9:1] stage;
  logic position_data;
  logic position_precode;
  logic [3:0] position_stream;
  logic [STREAMS-1:0] stream_tracked;
  logic [STREAMS-1:0][1:0] known_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage[1] <= eq_valid;
      stage[2] <= stage[1] && (position_data || (position_precode && !stream_tracked[position_stream]));
      stage[9:3] <= stage[8:2];
    end
  end

  // LABELS
  logic position_first_round;
  logic position_second_round;
  logic position_late_round;
  logic position_field_first;
  logic position_field_last;
  logic position_segment_first;

  /* verilator lint_off PINCONNECTEMPTY */
  trellis_position u_position (
    .clk(clk),
    .rst_n(rst_n),
    .load(eq_valid),
    .seg(eq_seg),
    .sym(eq_sym),
    .data(position_data),
    .stream(position_stream),
    .first_round(position_first_round),
    .second_round(position_second_round),
    .late_round(position_late_round),
    .field_first(position_field_first),
    .field_last(position_field_last),
    .group_first(),
    .segment_first(position_segment_first),
    .segment_last(),
    .precode(position_precode)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [3:0] stream;
  logic phase_restart;
  logic field_start;
  logic long_gap;
  logic field_gap;
  logic export_capture;
  logic export_last;
  logic field_end_segment;
  logic precode_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= '0;
      phase_restart <= 1'b0;
      field_start <= 1'b0;
      long_gap <= 1'b0;
      field_gap <= 1'b0;
      export_capture <= 1'b0;
      export_last <= 1'b0;
      field_end_segment <= 1'b0;
      precode_step <= 1'b0;
    end else if (stage[1]) begin
      stream <= position_stream;
      phase_restart <= position_field_first && position_first_round;
      field_start <= position_field_first && position_segment_first;
      long_gap <= position_late_round;
      field_gap <= position_field_first && position_first_round;
      export_capture <= position_field_first && position_second_round;
      export_last <= position_field_first && position_second_round && (position_stream == 4'd11);
      field_end_segment <= position_field_last;
      precode_step <= position_precode;
    end
  end

  // DECODER
  // A stream without labelled history restarts from equal metrics. At the first field sync after
  // labels become valid, its precode symbol is decoded as one extra step, which recovers the
  // precoder bit for its first data symbol.
  logic fresh;
  logic [2:0] decided_level;
  logic [1:0] decided_dibit;
  logic [2:0] decided_state;

  trellis_acs u_acs (
    .clk(clk),
    .clk_store(clk_store),
    .rst_n(rst_n),
    .stage(stage[8:1]),
    .soft_value(soft_value),
    .stream(stream),
    .fresh(fresh),
    .decided_level(decided_level),
    .decided_dibit(decided_dibit),
    .decided_state(decided_state)
  );

  assign fresh = !stream_tracked[stream];

  // LOCK LOSS
  // Steps run only while the frame position is known, so no step clears the streams' flags after a
  // lock loss. They are cleared on the store clock once frame lock has dropped, and every stream
  // restarts from equal metrics with its precode step at the next lock, as at the first.
  logic forget;

  assign forget = !frame_lock && ((|stream_tracked) || (|known_history));

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < STREAMS; e++) stream_tracked[e] <= 1'b0;
    end else if (!frame_lock) begin
      for (int e = 0; e < STREAMS; e++) stream_tracked[e] <= 1'b0;
    end else if (stage[2]) begin
      stream_tracked[stream] <= known;
    end
  end

  // FEEDBACK TAG
  // The decided symbol lies two steps back. A step follows its predecessor by 12 symbols, by 24
  // for the four streams that move behind a segment sync, and by 832 more across the field sync.
  logic [STREAMS-1:0][1:0] gap_history;
  logic feedback_ok;
  logic [1:0] long_count;
  logic [1:0] field_count;
  logic [15:0] tag_offset;
  logic [15:0] decided_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_ok <= 1'b0;
      long_count <= '0;
      field_count <= '0;
    end else if (stage[2]) begin
      feedback_ok <= known && (known_history[stream] == 2'b11);
      long_count <= 2'(gap_history[stream][0]) + 2'(long_gap);
      field_count <= 2'(gap_history[stream][1]) + 2'(field_gap);
    end
  end

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < STREAMS; e++) begin
        known_history[e] <= '0;
        gap_history[e] <= '0;
      end
    end else if (!frame_lock) begin
      for (int e = 0; e < STREAMS; e++) known_history[e] <= '0;
    end else if (stage[2]) begin
      known_history[stream] <= {known_history[stream][0], known && !precode_step};
      gap_history[stream] <= {field_gap, long_gap};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_offset <= '0;
    end else if (stage[3]) begin
      tag_offset <= 16'd24 + 16'(long_count) * 16'd12 + 16'(field_count) * 16'(dmr_pkg::SEG_SYMBOLS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_tag <= '0;
    end else if (stage[4]) begin
      decided_tag <= tag - tag_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_valid <= 1'b0;
      fix_tag <= '0;
      fix_level <= '0;
    end else begin
      fix_valid <= stage[9] && feedback_ok;
      if (stage[9]) begin
        fix_tag <= decided_tag;
        fix_level <= decided_level;
      end
    end
  end

  // BYTES
  logic bytes_clear_pending;

  trellis_bytes u_bytes (
    .clk(clk),
    .clk_store(clk_store),
    .rst_n(rst_n),
    .frame_lock(frame_lock),
    .label(stage[2] && !precode_step),
    .stream(stream),
    .phase_restart(phase_restart),
    .field_start(field_start),
    .decide(stage[9] && !precode_step),
    .dibit(decided_dibit),
    .release_slot(stage[5]),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_index(byte_index),
    .clear_pending(bytes_clear_pending)
  );

  // STATE EXPORT
  // The last step of data segment 311 is decided at the stream's second step of the next field.
  logic export_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      export_armed <= 1'b0;
      export_valid <= 1'b0;
    end else begin
      export_valid <= 1'b0;
      if (!frame_lock) begin
        export_armed <= 1'b0;
      end else if (stage[2] && field_end_segment) begin
        export_armed <= 1'b1;
      end else if (stage[9] && export_last) begin
        export_armed <= 1'b0;
        export_valid <= export_armed;
      end
    end
  end

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      export_state <= '0;
    end else if (stage[9] && export_capture) begin
      export_state[3 * stream +: 3] <= decided_state;
    end
  end

  // STORE CLOCK REQUEST
  // The store side loads in steps 2, 5 and 9 only, and on the clears after a lock loss.
  assign store_active = stage[2] | stage[5] | stage[9] | forget | bytes_clear_pending;

  // CHECKS
  bytes_in_order : assert property (@(posedge clk)
    !byte_valid || (byte_index == 16'd0) || (byte_index == $past(byte_index) + 16'd1));

  index_in_field : assert property (@(posedge clk)
    !byte_valid || (byte_index < 16'(dmr_pkg::FIELD_BYTES)));

endmodule
