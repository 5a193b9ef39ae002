// Regenerative data path of the on-channel repeater.
module dmr_top #(
  parameter int DFE_TAPS = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [9:0]  fe_sample,
  input  logic        fe_valid,
  input  logic        fe_seg_sync,
  input  logic        fe_field_sync,
  output logic [11:0] fe_error,
  output logic        fe_error_valid,

  output logic [11:0] uc_sample,
  output logic        uc_valid,

  input  logic        aclk,
  input  logic        aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // RESETS
  logic core_req;
  logic core_rst_n;
  logic axi_req;
  logic axi_req_next;
  logic axi_rst_n;
  logic core_hold;
  logic bist_change;
  logic macro_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic core_req_next;
  logic axi_hold;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .req(core_req),
    .req_next(core_req_next),
    .hold(core_hold),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk(aclk),
    .rst_n_in(aresetn),
    .test_mode(test_mode),
    .req(axi_req),
    .req_next(axi_req_next),
    .hold(axi_hold),
    .rst_n_out(axi_rst_n)
  );

  // POWER-UP HOLD
  // The SRAM clock gates stay shut from power-up until the first reset has acted, since the flops that
  // drive the macros start in random states. The hold asserts with rst_n and releases two edges after it.
  logic macro_ready;

  sync_bit u_macro_ready (
    .clk(clk),
    .rst_n(rst_n),
    .level(1'b1),
    .synchronized(macro_ready)
  );

  // The macro clocks are also held at the edge at which A_BIST_EN changes and at the edge after it,
  // where the macro allows no access. An access of a unit lost there goes to a memory whose contents
  // are stale after BIST anyway.
  logic bist_change_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) bist_change_last <= 1'b0;
    else bist_change_last <= bist_change;
  end

  assign macro_hold = core_hold | bist_change | bist_change_last | !macro_ready;

  // BIST REQUEST
  // mbist_en can change while the clocks run, so it passes one synchronizer on the free-running clock,
  // and the BIST sequencer and the gate enables both take its output.
  logic mbist_request;

  sync_bit u_mbist_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .level(mbist_en),
    .synchronized(mbist_request)
  );

  // The sequencer takes a rise of the request only once it is one free-running edge old. From idle its
  // clock gate opens that edge later anyway; while an earlier run still holds the gate open, this keeps
  // a new request as many edges from its run as one from idle.
  logic mbist_request_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) mbist_request_last <= 1'b0;
    else mbist_request_last <= mbist_request;
  end

  // CLOCK GATES
  logic clk_port_first;
  logic clk_port;
  logic clk_eq;
  logic clk_adapt;
  logic clk_trellis;
  logic clk_trellis_store;
  logic clk_history;
  logic clk_deint;
  logic clk_rs;
  logic clk_intlv;
  logic clk_tcm;
  logic clk_rrc;
  logic clk_mbist;
  logic eq_enable;
  logic trellis_enable;
  logic trellis_store_enable;
  logic history_enable;
  logic deint_enable;
  logic rs_enable;
  logic intlv_enable;
  logic tcm_enable;
  logic rrc_enable;
  logic mbist_enable;

  // The port registers are always clocked, through two open gates so that
  // their clock depth matches the gated units.
  clock_gate u_gate_port_first (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gclk(clk_port_first)
  );

  clock_gate u_gate_port (
    .clk(clk_port_first),
    .enable(1'b1),
    .test_enable(scan_en),
    .gclk(clk_port)
  );

  clock_gate u_gate_eq (
    .clk(clk),
    .enable(eq_enable),
    .test_enable(scan_en),
    .gclk(clk_eq)
  );

  // The equalizer's update path has a gate of its own, which a freeze closes.
  logic adapt_open;
  logic history_active;
  logic trellis_store_active;
  logic adapt_enable;

  clock_gate u_gate_adapt (
    .clk(clk),
    .enable(adapt_enable),
    .test_enable(scan_en),
    .gclk(clk_adapt)
  );

  clock_gate u_gate_history (
    .clk(clk),
    .enable(history_enable),
    .test_enable(scan_en),
    .gclk(clk_history)
  );

  clock_gate u_gate_trellis (
    .clk(clk),
    .enable(trellis_enable),
    .test_enable(scan_en),
    .gclk(clk_trellis)
  );

  clock_gate u_gate_trellis_store (
    .clk(clk),
    .enable(trellis_store_enable),
    .test_enable(scan_en),
    .gclk(clk_trellis_store)
  );

  clock_gate u_gate_deint (
    .clk(clk),
    .enable(deint_enable),
    .test_enable(scan_en),
    .gclk(clk_deint)
  );

  clock_gate u_gate_rs (
    .clk(clk),
    .enable(rs_enable),
    .test_enable(scan_en),
    .gclk(clk_rs)
  );

  clock_gate u_gate_intlv (
    .clk(clk),
    .enable(intlv_enable),
    .test_enable(scan_en),
    .gclk(clk_intlv)
  );

  clock_gate u_gate_tcm (
    .clk(clk),
    .enable(tcm_enable),
    .test_enable(scan_en),
    .gclk(clk_tcm)
  );

  clock_gate u_gate_rrc (
    .clk(clk),
    .enable(rrc_enable),
    .test_enable(scan_en),
    .gclk(clk_rrc)
  );

  clock_gate u_gate_mbist (
    .clk(clk),
    .enable(mbist_enable),
    .test_enable(scan_en),
    .gclk(clk_mbist)
  );

  // FRONT END INTERFACE
  logic [3:0]  slot;
  logic        sym_stb;
  logic [9:0]  sample;
  logic [15:0] sym_count;
  logic        seg_lock;
  logic [9:0]  in_sym;
  logic        field_known;
  logic [8:0]  in_seg;
  logic        frame_lock;
  logic        in_parity;
  logic        lock_pulse;
  logic        lock_loss_pulse;
  logic        samples_present;
  logic        slice_valid;
  logic        slice_sign;
  logic [9:0]  slice_sym;
  logic [8:0]  slice_seg;

  fe_if u_fe_if (
    .clk(clk),
    .rst_n(core_rst_n),
    .clk_port(clk_port),
    .fe_sample(fe_sample),
    .fe_valid(fe_valid),
    .fe_seg_sync(fe_seg_sync),
    .fe_field_sync(fe_field_sync),
    .slice_valid(slice_valid),
    .slice_sign(slice_sign),
    .slice_sym(slice_sym),
    .slice_seg(slice_seg),
    .slot(slot),
    .sym_stb(sym_stb),
    .sample(sample),
    .sym_count(sym_count),
    .seg_lock(seg_lock),
    .in_sym(in_sym),
    .field_known(field_known),
    .in_seg(in_seg),
    .frame_lock(frame_lock),
    .in_parity(in_parity),
    .lock_pulse(lock_pulse),
    .lock_loss_pulse(lock_loss_pulse),
    .samples_present(samples_present)
  );

  // OUTPUT TIMEBASE
  logic       out_stb;
  logic [9:0] out_sym;
  logic [8:0] out_seg;
  logic       out_parity;
  logic       uc_slot_a;
  logic       uc_slot_b;

  timebase u_timebase (
    .clk(clk),
    .rst_n(core_rst_n),
    .slot(slot),
    .sym_stb(sym_stb),
    .in_sym(in_sym),
    .in_seg(in_seg),
    .in_parity(in_parity),
    .frame_lock(frame_lock),
    .out_stb(out_stb),
    .out_sym(out_sym),
    .out_seg(out_seg),
    .out_parity(out_parity),
    .uc_slot_a(uc_slot_a),
    .uc_slot_b(uc_slot_b)
  );

  // EQUALIZER
  logic        adapt_freeze;
  logic        train_enable;
  logic [3:0]  ffe_step;
  logic [3:0]  dfe_step;
  logic [3:0]  train_step;
  logic        fix_valid;
  logic [15:0] fix_tag;
  logic [2:0]  fix_level;
  logic        coef_rd_req;
  logic [7:0]  coef_rd_index;
  logic        coef_rd_ack;
  logic [23:0] coef_rd_data;
  logic [23:0] mse;
  logic        eq_valid;
  logic [11:0] eq_soft;
  logic [2:0]  eq_level;
  logic [15:0] eq_tag;
  logic [9:0]  eq_sym;
  logic [8:0]  eq_seg;

  eq_top #(
    .DFE_TAPS(DFE_TAPS)
  ) u_eq (
    .clk(clk_eq),
    .clk_hist(clk_history),
    .clk_adapt(clk_adapt),
    .rst_n(core_rst_n),
    .sym_stb(sym_stb),
    .slot(slot),
    .sample(sample),
    .sym_count(sym_count),
    .in_sym(in_sym),
    .in_seg(in_seg),
    .seg_lock(seg_lock),
    .field_known(field_known),
    .in_parity(in_parity),
    .adapt_freeze(adapt_freeze),
    .train_enable(train_enable),
    .ffe_step(ffe_step),
    .dfe_step(dfe_step),
    .train_step(train_step),
    .fix_valid(fix_valid),
    .fix_tag(fix_tag),
    .fix_level(fix_level),
    .coef_rd_req(coef_rd_req),
    .coef_rd_index(coef_rd_index),
    .clk_port(clk_port),
    .port_clear(~seg_lock),
    .eq_valid(eq_valid),
    .eq_soft(eq_soft),
    .eq_level(eq_level),
    .eq_tag(eq_tag),
    .eq_sym(eq_sym),
    .eq_seg(eq_seg),
    .slice_valid(slice_valid),
    .slice_sign(slice_sign),
    .slice_sym(slice_sym),
    .slice_seg(slice_seg),
    .fe_error(fe_error),
    .fe_error_valid(fe_error_valid),
    .coef_rd_ack(coef_rd_ack),
    .coef_rd_data(coef_rd_data),
    .mse(mse),
    .adapt_open(adapt_open),
    .history_active(history_active)
  );

  // TRELLIS DECODER
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [15:0] byte_index;
  logic        export_valid;
  logic [35:0] export_state;

  trellis_dec u_trellis (
    .clk(clk_trellis),
    .clk_store(clk_trellis_store),
    .rst_n(core_rst_n),
    .eq_valid(eq_valid),
    .eq_soft(eq_soft),
    .eq_level(eq_level),
    .eq_tag(eq_tag),
    .eq_sym(eq_sym),
    .eq_seg(eq_seg),
    .field_known(field_known),
    .frame_lock(frame_lock),
    .fix_valid(fix_valid),
    .fix_tag(fix_tag),
    .fix_level(fix_level),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_index(byte_index),
    .export_valid(export_valid),
    .export_state(export_state),
    .store_active(trellis_store_active)
  );

  // MEMORY BIST BUS
  logic              mbist_on;
  logic              bist_active;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [15:0]       bist_din;
  logic [5:0][15:0]  deint_bist_dout;
  logic [15:0]       rs_bist_dout;
  logic [5:0][15:0]  intlv_bist_dout;
  logic              bist_done;
  logic              bist_fail;
  logic [12:0]       bist_fail_map;

  // DEINTERLEAVER
  logic        dint_valid;
  logic [7:0]  dint_data;
  logic [15:0] dint_index;
  logic        deint_active;

  deint u_deint (
    .clk(clk_deint),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .macro_hold(macro_hold),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_index(byte_index),
    .lock_pulse(lock_pulse),
    .frame_lock(frame_lock),
    .bist_active(bist_active),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dint_valid(dint_valid),
    .dint_data(dint_data),
    .dint_index(dint_index),
    .bist_dout(deint_bist_dout),
    .active(deint_active)
  );

  // REED-SOLOMON DECODER
  logic        cwb_rd_req;
  logic [8:0]  cwb_rd_cw;
  logic [7:0]  cwb_rd_pos;
  logic        cwb_rd_valid;
  logic [7:0]  cwb_rd_data;
  logic [3:0]  corrected_inc;
  logic        uncorrectable_inc;
  logic        decoded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        rs_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rs_active;

  rs_dec u_rs (
    .clk(clk_rs),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .macro_hold(macro_hold),
    .dint_valid(dint_valid),
    .dint_data(dint_data),
    .dint_index(dint_index),
    .lock_pulse(lock_pulse),
    .frame_lock(frame_lock),
    .cwb_rd_req(cwb_rd_req),
    .cwb_rd_cw(cwb_rd_cw),
    .cwb_rd_pos(cwb_rd_pos),
    .slot(slot),
    .bist_active(bist_active),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .cwb_rd_valid(cwb_rd_valid),
    .cwb_rd_data(cwb_rd_data),
    .corrected_inc(corrected_inc),
    .uncorrectable_inc(uncorrectable_inc),
    .decoded(decoded),
    .busy(rs_busy),
    .bist_dout(rs_bist_dout),
    .active(rs_active)
  );

  // INTERLEAVER
  logic        ob_restart;
  logic [15:0] ob_start_u;
  logic        ob_req;
  logic        ob_valid;
  logic [7:0]  ob_data;
  logic        refilled;
  logic        intlv_active;

  intlv u_intlv (
    .clk(clk_intlv),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .macro_hold(macro_hold),
    .slot(slot),
    .ob_restart(ob_restart),
    .ob_start_u(ob_start_u),
    .ob_req(ob_req),
    .cwb_rd_valid(cwb_rd_valid),
    .cwb_rd_data(cwb_rd_data),
    .bist_active(bist_active),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .ob_valid(ob_valid),
    .ob_data(ob_data),
    .cwb_rd_req(cwb_rd_req),
    .cwb_rd_cw(cwb_rd_cw),
    .cwb_rd_pos(cwb_rd_pos),
    .refilled(refilled),
    .bist_dout(intlv_bist_dout),
    .active(intlv_active)
  );

  // TRELLIS ENCODER
  logic        mem_valid;
  logic [35:0] enc_state_preload;
  logic        force_mute;
  logic        sym_valid;
  logic [5:0]  sym_value;
  logic        started;
  logic        muted;
  logic        state_loaded;
  logic [3:0]  mismatch_inc;
  logic        tcm_active;

  tcm_enc u_tcm (
    .clk(clk_tcm),
    .rst_n(core_rst_n),
    .out_stb(out_stb),
    .out_sym(out_sym),
    .out_seg(out_seg),
    .out_parity(out_parity),
    .frame_lock(frame_lock),
    .slot(slot),
    .lock_pulse(lock_pulse),
    .ob_valid(ob_valid),
    .ob_data(ob_data),
    .refilled(refilled),
    .export_valid(export_valid),
    .export_state(export_state),
    .mem_valid(mem_valid),
    .enc_state_preload(enc_state_preload),
    .force_mute(force_mute),
    .ob_req(ob_req),
    .ob_restart(ob_restart),
    .ob_start_u(ob_start_u),
    .sym_valid(sym_valid),
    .sym_value(sym_value),
    .started(started),
    .muted(muted),
    .state_loaded(state_loaded),
    .mismatch_inc(mismatch_inc),
    .active(tcm_active)
  );

  // PULSE SHAPING
  // The output is muted whenever frame lock is missing, also while the
  // encoder clock is stopped, and while the quality mute holds.
  logic output_mute;
  logic quality_mute;

  assign output_mute = muted | ~frame_lock | quality_mute;

  rrc u_rrc (
    .clk(clk_rrc),
    .rst_n(core_rst_n),
    .clk_port(clk_port),
    .sym_valid(sym_valid),
    .sym_value(sym_value),
    .mute(output_mute),
    .uc_slot_a(uc_slot_a),
    .uc_slot_b(uc_slot_b),
    .uc_sample(uc_sample),
    .uc_valid(uc_valid)
  );

  // MEMORY BIST
  mbist u_mbist (
    .clk(clk_mbist),
    .rst_n(core_rst_n),
    .mbist_request(mbist_request),
    .mbist_request_last(mbist_request_last),
    .bist_dout({intlv_bist_dout, rs_bist_dout, deint_bist_dout}),
    .mbist_on(mbist_on),
    .bist_active(bist_active),
    .bist_change(bist_change),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .done(bist_done),
    .fail(bist_fail),
    .fail_map(bist_fail_map)
  );

  always_ff @(posedge clk_port or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

  // GATE ENABLES
  logic coef_wake;

  gate_ctrl u_gate_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .samples_present(samples_present),
    .seg_lock(seg_lock),
    .field_known(field_known),
    .frame_lock(frame_lock),
    .started(started),
    .coef_wake(coef_wake),
    .mbist_request(mbist_request),
    .mbist_on(mbist_on),
    .deint_active(deint_active),
    .rs_active(rs_active),
    .intlv_active(intlv_active),
    .tcm_active(tcm_active),
    .adapt_open(adapt_open),
    .history_active(history_active),
    .trellis_store_active(trellis_store_active),
    .eq_enable(eq_enable),
    .adapt_enable(adapt_enable),
    .history_enable(history_enable),
    .trellis_enable(trellis_enable),
    .trellis_store_enable(trellis_store_enable),
    .deint_enable(deint_enable),
    .rs_enable(rs_enable),
    .intlv_enable(intlv_enable),
    .tcm_enable(tcm_enable),
    .rrc_enable(rrc_enable),
    .mbist_enable(mbist_enable)
  );

  // CONTROL
  logic        wr_toggle;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic        rd_toggle;
  logic [11:0] rd_addr;
  logic        wr_ack;
  logic        rd_ack;
  logic [31:0] rd_data;

  ctrl_axi u_ctrl_axi (
    .clk(aclk),
    .rst_n(axi_rst_n),
    .axi_req(axi_req),
    .axi_req_next(axi_req_next),
    .core_req(core_req),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .wr_toggle(wr_toggle),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_strb(wr_strb),
    .rd_toggle(rd_toggle),
    .rd_addr(rd_addr),
    .wr_ack(wr_ack),
    .rd_ack(rd_ack),
    .rd_data(rd_data)
  );

  ctrl_regs #(
    .DFE_TAPS(DFE_TAPS)
  ) u_ctrl_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .core_req(core_req),
    .axi_req(axi_req),
    .wr_toggle(wr_toggle),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_strb(wr_strb),
    .rd_toggle(rd_toggle),
    .rd_addr(rd_addr),
    .wr_ack(wr_ack),
    .rd_ack(rd_ack),
    .rd_data(rd_data),
    .seg_lock(seg_lock),
    .frame_lock(frame_lock),
    .in_parity(in_parity),
    .muted(output_mute),
    .state_loaded(state_loaded),
    .started(started),
    .mbist_done(bist_done),
    .mbist_fail(bist_fail),
    .mbist_fail_map(bist_fail_map),
    .corrected_inc(corrected_inc),
    .uncorrectable_inc(uncorrectable_inc),
    .decoded(decoded),
    .mismatch_inc(mismatch_inc),
    .lock_loss_pulse(lock_loss_pulse),
    .mse(mse),
    .coef_wake(coef_wake),
    .coef_rd_req(coef_rd_req),
    .coef_rd_index(coef_rd_index),
    .coef_rd_ack(coef_rd_ack),
    .coef_rd_data(coef_rd_data),
    .adapt_freeze(adapt_freeze),
    .mem_valid(mem_valid),
    .force_mute(force_mute),
    .quality_mute(quality_mute),
    .train_enable(train_enable),
    .ffe_step(ffe_step),
    .dfe_step(dfe_step),
    .train_step(train_step),
    .enc_state_preload(enc_state_preload)
  );

endmodule
