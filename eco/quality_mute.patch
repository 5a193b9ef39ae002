diff --git a/rtl/ctrl_regs.sv b/rtl/ctrl_regs.sv
index 9bb83d5..92f708b 100644
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -29,6 +29,7 @@ module ctrl_regs #(
   input  logic [12:0] mbist_fail_map,
   input  logic [3:0]  corrected_inc,
   input  logic        uncorrectable_inc,
+  input  logic        decoded,
   input  logic [3:0]  mismatch_inc,
   input  logic        lock_loss_pulse,
   input  logic [23:0] mse,
@@ -42,6 +43,7 @@ module ctrl_regs #(
   output logic        adapt_freeze,
   output logic        mem_valid,
   output logic        force_mute,
+  output logic        quality_mute,
   output logic        train_enable,
   output logic [3:0]  ffe_step,
   output logic [3:0]  dfe_step,
@@ -63,6 +65,7 @@ module ctrl_regs #(
   localparam logic [11:0] ADDR_ENC_STATE_LO = 12'h024;
   localparam logic [11:0] ADDR_ENC_STATE_HI = 12'h028;
   localparam logic [11:0] ADDR_MSE = 12'h02C;
+  localparam logic [11:0] ADDR_QUALITY = 12'h034;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -105,11 +108,12 @@ module ctrl_regs #(
   logic       uncorrectable_step;
   logic [3:0] mismatch_step;
   logic       lock_loss_step;
+  logic       quality_change;
 
   assign transfer_enable = ~act | (state != IDLE) | (wr_toggle != wr_ack) | (rd_toggle != rd_ack) | coef_rd_req;
   assign config_enable = write_now;
   assign counter_enable = clear_counters | (corrected_step != 4'd0) | uncorrectable_step | (mismatch_step != 4'd0)
-                        | lock_loss_step;
+                        | lock_loss_step | quality_change;
 
   clock_gate u_gate_transfer (
     .clk(clk),
@@ -314,13 +318,63 @@ module ctrl_regs #(
     end
   end
 
+  // QUALITY MUTE
+  // The run counts uncorrectable codewords while the quality mute is clear and decoded ones while it is
+  // set. Decoded codewords arrive as toggles of the decoder's flag, uncorrectable ones as its pulse, both
+  // one cycle ahead of the counters.
+  logic [7:0] run_limit;
+  logic [7:0] run_count;
+  logic       decoded_last;
+  logic       decoded_seen;
+  logic       limit_write;
+  logic       run_outcome;
+  logic       other_outcome;
+
+  assign limit_write = write_now & (address == ADDR_QUALITY) & strobe[0];
+  assign decoded_seen = decoded != decoded_last;
+  assign run_outcome = quality_mute ? decoded_seen : uncorrectable_inc;
+  assign other_outcome = quality_mute ? uncorrectable_inc : decoded_seen;
+  assign quality_change = limit_write | decoded_seen | uncorrectable_inc
+                        | (~frame_lock & (quality_mute | (run_count != 8'd0)));
+
+  always_ff @(posedge clk_config or negedge rst_n) begin
+    if (!rst_n) run_limit <= 8'd0;
+    else if (limit_write) run_limit <= data[7:0];
+  end
+
+  // A write of the limit restarts the run, and lock loss or a limit of 0 also clears the mute.
+  always_ff @(posedge clk_counter or negedge rst_n) begin
+    if (!rst_n) begin
+      decoded_last <= 1'b0;
+      run_count <= 8'd0;
+      quality_mute <= 1'b0;
+    end else begin
+      decoded_last <= decoded;
+      if (!frame_lock || limit_write) begin
+        run_count <= 8'd0;
+        if (!frame_lock || data[7:0] == 8'd0) quality_mute <= 1'b0;
+      end else if (run_limit != 8'd0) begin
+        if (run_outcome) begin
+          if (run_count == run_limit - 8'd1) begin
+            run_count <= 8'd0;
+            quality_mute <= ~quality_mute;
+          end else begin
+            run_count <= run_count + 8'd1;
+          end
+        end else if (other_outcome) begin
+          run_count <= 8'd0;
+        end
+      end
+    end
+  end
+
   // READ MULTIPLEXER
   always_comb begin
     case (address)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value = {28'd0, train_enable, force_mute, mem_valid, adapt_freeze};
       ADDR_STEP: read_value = {20'd0, train_step, dfe_step, ffe_step};
-      ADDR_STATUS: read_value = {24'd0, started, mbist_fail, mbist_done, state_loaded, muted, in_parity, frame_lock, seg_lock};
+      ADDR_STATUS: read_value = {23'd0, quality_mute, started, mbist_fail, mbist_done, state_loaded, muted, in_parity, frame_lock, seg_lock};
       ADDR_RS_CORRECTED: read_value = rs_corrected;
       ADDR_RS_UNCORRECTABLE: read_value = rs_uncorrectable;
       ADDR_ENC_MISMATCH: read_value = enc_mismatch;
@@ -329,6 +383,7 @@ module ctrl_regs #(
       ADDR_ENC_STATE_LO: read_value = enc_state_preload[31:0];
       ADDR_ENC_STATE_HI: read_value = {28'd0, enc_state_preload[35:32]};
       ADDR_MSE: read_value = {8'd0, mse};
+      ADDR_QUALITY: read_value = {24'd0, run_limit};
       default: read_value = 32'd0;
     endcase
   end
@@ -337,4 +392,7 @@ module ctrl_regs #(
   // Nothing is written while either domain is in reset.
   assert property (@(posedge clk) !((core_req || axi_req) && write_now));
 
+  // Codeword results are thousands of cycles apart, so the two kinds never meet in one cycle.
+  assert property (@(posedge clk) disable iff (!rst_n) !(decoded_seen && uncorrectable_inc));
+
 endmodule
diff --git a/rtl/dmr_top.sv b/rtl/dmr_top.sv
index 644f049..0ede14f 100644
--- a/rtl/dmr_top.sv
+++ b/rtl/dmr_top.sv
@@ -431,6 +431,7 @@ module dmr_top #(
   logic [7:0]  cwb_rd_data;
   logic [3:0]  corrected_inc;
   logic        uncorrectable_inc;
+  logic        decoded;
   /* verilator lint_off UNUSEDSIGNAL */
   logic        rs_busy;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -460,6 +461,7 @@ module dmr_top #(
     .cwb_rd_data(cwb_rd_data),
     .corrected_inc(corrected_inc),
     .uncorrectable_inc(uncorrectable_inc),
+    .decoded(decoded),
     .busy(rs_busy),
     .bist_dout(rs_bist_dout),
     .active(rs_active)
@@ -545,10 +547,11 @@ module dmr_top #(
 
   // PULSE SHAPING
   // The output is muted whenever frame lock is missing, also while the
-  // encoder clock is stopped.
+  // encoder clock is stopped, and while the quality mute holds.
   logic output_mute;
+  logic quality_mute;
 
-  assign output_mute = muted | ~frame_lock;
+  assign output_mute = muted | ~frame_lock | quality_mute;
 
   rrc u_rrc (
     .clk(clk_rrc),
@@ -699,6 +702,7 @@ module dmr_top #(
     .mbist_fail_map(bist_fail_map),
     .corrected_inc(corrected_inc),
     .uncorrectable_inc(uncorrectable_inc),
+    .decoded(decoded),
     .mismatch_inc(mismatch_inc),
     .lock_loss_pulse(lock_loss_pulse),
     .mse(mse),
@@ -710,6 +714,7 @@ module dmr_top #(
     .adapt_freeze(adapt_freeze),
     .mem_valid(mem_valid),
     .force_mute(force_mute),
+    .quality_mute(quality_mute),
     .train_enable(train_enable),
     .ffe_step(ffe_step),
     .dfe_step(dfe_step),
diff --git a/rtl/rs_dec.sv b/rtl/rs_dec.sv
index c270f3f..b34660d 100644
--- a/rtl/rs_dec.sv
+++ b/rtl/rs_dec.sv
@@ -23,6 +23,7 @@ module rs_dec (
   output logic [7:0]  cwb_rd_data,
   output logic [3:0]  corrected_inc,
   output logic        uncorrectable_inc,
+  output logic        decoded,
   output logic        busy,
   output logic [15:0] bist_dout,
   output logic        active
@@ -245,6 +246,13 @@ module rs_dec (
     end
   end
 
+  // One toggle per codeword that decodes, clean or corrected. A toggle needs no clock to return to 0,
+  // so the unit's clock request stays as it is.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) decoded <= 1'b0;
+    else decoded <= decoded ^ ((((check && !nonzero) || finish)) && !cancel);
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) busy <= 1'b0;
     else if (cancel) busy <= 1'b0;
