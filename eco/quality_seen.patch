--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -368,13 +368,28 @@
     end
   end
 
+  // QUALITY SEEN
+  // STATUS.QUALITY_SEEN reads 1 while the quality mute holds, and from then on until a write of
+  // CTRL.CLEAR_COUNTERS = 1 that finds the mute clear. The held copy takes the mute at every edge of the
+  // counter gate, and the mute changes only at those edges, so a span of the mute is always held before it
+  // ends; a clear opens the gate too.
+  logic quality_held;
+  logic quality_seen;
+
+  always_ff @(posedge clk_counter or negedge rst_n) begin
+    if (!rst_n) quality_held <= 1'b0;
+    else quality_held <= quality_mute | (quality_held & ~clear_counters);
+  end
+
+  assign quality_seen = quality_held | quality_mute;
+
   // READ MULTIPLEXER
   always_comb begin
     case (address)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value = {28'd0, train_enable, force_mute, mem_valid, adapt_freeze};
       ADDR_STEP: read_value = {20'd0, train_step, dfe_step, ffe_step};
-      ADDR_STATUS: read_value = {23'd0, quality_mute, started, mbist_fail, mbist_done, state_loaded, muted, in_parity, frame_lock, seg_lock};
+      ADDR_STATUS: read_value = {22'd0, quality_seen, quality_mute, started, mbist_fail, mbist_done, state_loaded, muted, in_parity, frame_lock, seg_lock};
       ADDR_RS_CORRECTED: read_value = rs_corrected;
       ADDR_RS_UNCORRECTABLE: read_value = rs_uncorrectable;
       ADDR_ENC_MISMATCH: read_value = enc_mismatch;
--- a/tb/dmr_model_pkg.sv
+++ b/tb/dmr_model_pkg.sv
@@ -55,6 +55,7 @@
   localparam int STATUS_MBIST_FAIL = 6;
   localparam int STATUS_OUTPUT_STARTED = 7;
   localparam int STATUS_QUALITY_MUTE = 8;
+  localparam int STATUS_QUALITY_SEEN = 9;
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
