// Trellis encoder of the output frame with segment and field sync insertion.
module tcm_enc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_stb,
  input  logic [9:0]  out_sym,
  input  logic [8:0]  out_seg,
  input  logic        out_parity,
  input  logic        frame_lock,
  input  logic [3:0]  slot,
  input  logic        lock_pulse,
  input  logic        ob_valid,
  input  logic [7:0]  ob_data,
  input  logic        refilled,
  input  logic        export_valid,
  input  logic [35:0] export_state,
  input  logic        mem_valid,
  input  logic [35:0] enc_state_preload,
  input  logic        force_mute,
  output logic        ob_req,
  output logic        ob_restart,
  output logic [15:0] ob_start_u,
  output logic        sym_valid,
  output logic [5:0]  sym_value,
  output logic        started,
  output logic        muted,
  output logic        state_loaded,
  output logic [3:0]  mismatch_inc,
  output logic        active
);

  // Symbol values are 4 v + 5 in six bits: 8 z - 23 for level index z, 25 and -15 for +5 and -5.
  localparam logic [5:0] VALUE_LEVEL_ZERO = 6'd41;
  localparam logic [5:0] VALUE_PLUS_FIVE = 6'd25;
  localparam logic [5:0] VALUE_MINUS_FIVE = 6'd49;

  // NEXT POSITION
  // Each symbol is prepared during the period before its own out_stb.
  logic [9:0] next_sym;
  logic [8:0] next_seg;
  logic next_parity;
  logic [4:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sym <= '0;
      next_seg <= '0;
      next_parity <= 1'b0;
    end else if (out_stb) begin
      if (out_sym == 10'(dmr_pkg::SEG_SYMBOLS - 1)) begin
        next_sym <= '0;
        next_seg <= (out_seg == 9'(dmr_pkg::FIELD_SEGMENTS - 1)) ? 9'd0 : out_seg + 9'd1;
        next_parity <= out_parity ^ (out_seg == 9'(dmr_pkg::FIELD_SEGMENTS - 1));
      end else begin
        next_sym <= out_sym + 10'd1;
        next_seg <= out_seg;
        next_parity <= out_parity;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:1], out_stb};
    end
  end

  // START PLAN
  // The start segment is the first data segment with an index divisible by 4 that begins at
  // least one segment after the input field sync, measured at the first out_stb after lock.
  logic lock_seen;
  logic [1:0] plan;
  logic planned;
  logic running;
  logic [9:0] rounded_index;
  logic [8:0] start_index;
  logic [8:0] start_seg;
  logic [15:0] product_high;
  logic [15:0] product_low;

  assign rounded_index = (10'(out_seg) + 10'd3) & 10'h3fc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_seen <= 1'b0;
      plan <= '0;
      planned <= 1'b0;
      start_index <= '0;
      start_seg <= '0;
      product_high <= '0;
      product_low <= '0;
      ob_restart <= 1'b0;
      ob_start_u <= '0;
    end else if (!frame_lock) begin
      lock_seen <= 1'b0;
      plan <= '0;
      planned <= 1'b0;
      ob_restart <= 1'b0;
    end else begin
      ob_restart <= 1'b0;
      plan <= {plan[0], 1'b0};
      if (lock_pulse && !planned) begin
        lock_seen <= 1'b1;
      end else if (lock_seen && out_stb) begin
        lock_seen <= 1'b0;
        plan[0] <= 1'b1;
        start_index <= (rounded_index > 10'(dmr_pkg::DATA_SEGMENTS - 1)) ? 9'd0 : rounded_index[8:0];
      end
      if (plan[0]) begin
        product_high <= (16'(start_index) << 7) + (16'(start_index) << 6);
        product_low <= (16'(start_index) << 3) + (16'(start_index) << 2) + (16'(start_index) << 1) + 16'(start_index);
        start_seg <= start_index + 9'd1;
      end
      if (plan[1]) begin
        ob_start_u <= product_high + product_low;
        ob_restart <= 1'b1;
        planned <= 1'b1;
      end
    end
  end

  // LABELS
  logic position_data;
  logic [3:0] position_stream;
  logic position_first_round;
  logic position_group_first;
  logic position_field_last;
  logic position_segment_last;
  logic start_hit;
  logic go;
  logic preload;

  /* verilator lint_off PINCONNECTEMPTY */
  trellis_position u_position (
    .clk(clk),
    .rst_n(rst_n),
    .load(stage[1]),
    .seg(next_seg),
    .sym(next_sym),
    .data(position_data),
    .stream(position_stream),
    .first_round(position_first_round),
    .second_round(),
    .late_round(),
    .field_first(),
    .field_last(position_field_last),
    .group_first(position_group_first),
    .segment_first(),
    .segment_last(position_segment_last),
    .precode()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign start_hit = planned && (next_seg == start_seg) && (next_sym == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      go <= 1'b0;
      preload <= 1'b0;
    end else if (!frame_lock) begin
      running <= 1'b0;
      go <= 1'b0;
      preload <= 1'b0;
    end else begin
      preload <= 1'b0;
      if (stage[1]) begin
        go <= running || start_hit;
        if (start_hit && !running) begin
          running <= 1'b1;
          preload <= mem_valid;
        end
      end
    end
  end

  logic [3:0] stream;
  logic encode;
  logic phase_restart;
  logic field_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= '0;
      encode <= 1'b0;
      phase_restart <= 1'b0;
      field_end <= 1'b0;
    end else if (stage[2]) begin
      stream <= position_stream;
      encode <= position_data && go;
      phase_restart <= position_first_round && position_group_first;
      field_end <= position_field_last && position_segment_last && go;
    end
  end

  // SYNC LEVELS
  logic sync_positive;
  logic precode;
  logic [3:0] precode_index;

  tcm_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .load_index(stage[1]),
    .load_level(stage[2]),
    .sym(next_sym),
    .sync_segment(next_seg == 9'd0),
    .parity(next_parity),
    .sync_positive(sync_positive),
    .precode(precode),
    .precode_index(precode_index)
  );

  // BYTE STAGING
  logic pop;
  logic [7:0] head;
  logic staging_empty;
  logic staging_active;

  tcm_staging u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .fill(planned),
    .slot(slot),
    .ob_valid(ob_valid),
    .ob_data(ob_data),
    .pop(pop),
    .ob_req(ob_req),
    .head(head),
    .empty(staging_empty),
    .active(staging_active)
  );

  // ENCODERS
  logic [35:0] export_kept;
  logic export_present;
  logic [2:0] level;
  logic coder_active;

  tcm_coder u_coder (
    .clk(clk),
    .rst_n(rst_n),
    .clear(!frame_lock),
    .step(stage[3] && encode),
    .stream(stream),
    .phase_restart(phase_restart),
    .head(head),
    .preload(preload),
    .preload_state(enc_state_preload),
    .check(stage[4] && field_end),
    .export_present(export_present),
    .export_kept(export_kept),
    .pop(pop),
    .level(level),
    .state_loaded(state_loaded),
    .mismatch_inc(mismatch_inc),
    .active(coder_active)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      export_present <= 1'b0;
    end else if (!frame_lock) begin
      export_present <= 1'b0;
    end else if (export_valid) begin
      export_present <= 1'b1;
    end else if (stage[4] && field_end) begin
      export_present <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (export_valid) begin
      export_kept <= export_state;
    end
  end

  // PRECODE COPY
  logic [11:0][2:0] recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 12; i++) recent[i] <= '0;
    end else if (stage[4] && encode) begin
      for (int i = 0; i < 11; i++) recent[i] <= recent[i + 1];
      recent[11] <= level;
    end
  end

  // SYMBOL VALUE
  logic [5:0] ready_value;
  logic ready_go;
  logic [2:0] copied_level;

  assign copied_level = recent[precode_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_value <= '0;
      ready_go <= 1'b0;
    end else if (stage[4]) begin
      ready_go <= go;
      if (encode) begin
        ready_value <= {level, 3'b000} + VALUE_LEVEL_ZERO;
      end else if (precode) begin
        ready_value <= {copied_level, 3'b000} + VALUE_LEVEL_ZERO;
      end else begin
        ready_value <= sync_positive ? VALUE_PLUS_FIVE : VALUE_MINUS_FIVE;
      end
    end
  end

  // OUTPUT
  // The mute follows the start in the same cycle as the first started symbol.
  logic started_next;

  assign started_next = frame_lock && (started || (out_stb && ready_go));

  // Without a preload the output stays muted after the first state load until the next field's first data
  // segment begins, because the load comes after the last data symbol of the field, and the field sync's
  // precode symbols repeat data symbols that were encoded before it.
  logic settled;
  logic settled_next;

  assign settled_next = frame_lock && (settled || (out_stb && state_loaded && out_seg == 9'd1 && out_sym == 10'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) settled <= 1'b0;
    else settled <= settled_next;
  end

  logic muted_next;

  assign muted_next = force_mute || !started_next || (!mem_valid && !(refilled && settled_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_value <= '0;
      started <= 1'b0;
      muted <= 1'b1;
    end else begin
      sym_valid <= out_stb;
      started <= started_next;
      muted <= muted_next;
      if (!frame_lock) begin
        sym_value <= '0;
      end else if (out_stb) begin
        sym_value <= ready_go ? ready_value : 6'd0;
      end
    end
  end

  // CLOCK REQUEST
  // High in every cycle at whose end a register can change. The output flags have no enable and follow
  // the lock and the control bits, so they ask for the clock whenever their next value differs.
  assign active = out_stb | (|stage) | sym_valid | lock_pulse | export_valid | preload | (|plan) | ob_restart |
                  (!frame_lock & (lock_seen | planned | running | go | export_present | (|sym_value))) |
                  (settled != settled_next) | (started != started_next) | (muted != muted_next) |
                  staging_active | coder_active;

  // CHECKS
  staging_never_empty : assert property (@(posedge clk)
    !(pop && staging_empty));

endmodule
