// Enables of the level-1 clock gates.
module gate_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic samples_present,
  input  logic seg_lock,
  input  logic field_known,
  input  logic frame_lock,
  input  logic started,
  input  logic coef_wake,
  input  logic mbist_request,
  input  logic mbist_on,
  input  logic deint_active,
  input  logic rs_active,
  input  logic intlv_active,
  input  logic tcm_active,
  input  logic adapt_open,
  input  logic history_active,
  input  logic trellis_store_active,
  output logic eq_enable,
  output logic adapt_enable,
  output logic history_enable,
  output logic trellis_enable,
  output logic trellis_store_enable,
  output logic deint_enable,
  output logic rs_enable,
  output logic intlv_enable,
  output logic tcm_enable,
  output logic rrc_enable,
  output logic mbist_enable
);

  logic [3:0] frame_lock_last;
  logic locked;
  logic deint_window;
  logic rs_window;
  logic intlv_window;
  logic tcm_window;
  logic adapt_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) frame_lock_last <= 4'd0;
    else frame_lock_last <= {frame_lock_last[2:0], frame_lock};
  end

  // Units behind frame lock are clocked from the field sync on, so that
  // they see lock_pulse in the cycle in which frame lock rises. They keep
  // their clock four cycles after lock drops, which clears their outputs
  // and drains the SRAM requests already issued.
  assign locked = field_known | frame_lock | (|frame_lock_last);

  // ENABLE REGISTERS
  // The rrc runs from frame lock on, not only from the output start, so
  // that the zero symbols sent before the start flush its history.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_enable <= 1'b0;
      adapt_window <= 1'b0;
      trellis_enable <= 1'b0;
      deint_window <= 1'b0;
      rs_window <= 1'b0;
      intlv_window <= 1'b0;
      tcm_window <= 1'b0;
      rrc_enable <= 1'b0;
      mbist_enable <= 1'b0;
    end else begin
      eq_enable <= samples_present | seg_lock | coef_wake | mbist_on;
      adapt_window <= samples_present | seg_lock | mbist_on;
      trellis_enable <= locked | mbist_on;
      deint_window <= locked | mbist_on;
      rs_window <= locked | mbist_on;
      intlv_window <= locked | mbist_on;
      tcm_window <= locked | mbist_on;
      rrc_enable <= locked | started | mbist_on;
      mbist_enable <= mbist_request | mbist_on;
    end
  end

  // EQUALIZER UPDATE PATH
  // A coefficient read opens the eq gate but not this one, so that updates left pending when the
  // samples stopped cannot write while the read runs in an arbitrary slot.
  assign adapt_enable = adapt_window & adapt_open;

  // STORE SIDES
  // The equalizer's histories and the trellis decoder's stores load in a few steps of each symbol, and
  // their units ask for the clock in those cycles only.
  assign history_enable = eq_enable & history_active;
  assign trellis_store_enable = trellis_enable & trellis_store_active;

  // BYTE-RATE UNITS
  // Inside their window these units are clocked only in cycles in which they ask for it. Their requests
  // come from flops and go straight into the gates, whose latches hold them through the high phase.
  assign deint_enable = deint_window & deint_active;
  assign rs_enable = rs_window & rs_active;
  assign intlv_enable = intlv_window & intlv_active;
  assign tcm_enable = tcm_window & tcm_active;

endmodule
