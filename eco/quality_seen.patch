--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -368,13 +368,28 @@
     end
   end
 
+  // QUALITY SEEN
+  // STATUS.QUALITY_SEEN reads 1 while the quality mute holds, and from then on until a clear of the
+  // counters at an edge before which the mute was clear. The held copy takes the mute at every edge of the
+  // counter gate, and the mute changes only at those edges, so a span of the mute is always held before it
+  // ends. A clear opens the gate too.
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
 
--- a/tb/dmr_tb.sv
+++ b/tb/dmr_tb.sv
@@ -241,6 +241,12 @@
   int quality_clear_lo [$];       // and its clearing edge in clear_lo..clear_hi
   int quality_clear_hi [$];
   int quality_silent [$];         // samples of the model silenced by the span
+  bit quality_seen;               // QUALITY_SEEN after its latest change
+  bit quality_seen_before;        // and before it
+  int quality_seen_lo;            // that change lies at an edge in seen_lo..seen_hi
+  int quality_seen_hi;
+  int quality_seen_reads;         // STATUS reads checked, and those of them that expect 1
+  int quality_seen_ones;
 
   // GATE EDGES STATE
   int freeze_set [$];             // cycles whose edge writes CTRL.ADAPT_FREEZE to 1
@@ -519,12 +525,12 @@
     seen = -1;
     due = symbol_cycle(segment * SEG_SYMBOLS + FRAME_LOCK_SYMBOL);
     wait_until(symbol_cycle(segment * SEG_SYMBOLS) - 400);
-    u_axi.read(REG_STATUS, value);
+    read_status(value);
     if (value[STATUS_SEG_LOCK] !== 1'b1) bench_error("STATUS.SEG_LOCK not set after three segment syncs");
     if (value[STATUS_FRAME_LOCK] !== 1'b0) bench_error("STATUS.FRAME_LOCK set before the field sync");
     wait_until(due - 300);
     while (seen < 0 && cycle < due + LOCK_WINDOW + 100) begin
-      u_axi.read(REG_STATUS, value);
+      read_status(value);
       if (value[STATUS_FRAME_LOCK] === 1'b1) begin
         seen = cycle;
         if (value[STATUS_FIELD_PARITY] !== parity)
@@ -593,6 +599,7 @@
       quality_clear_lo.push_back(MAX_CYCLES);
       quality_clear_hi.push_back(MAX_CYCLES);
       quality_silent.push_back(0);
+      seen_changed(1'b1, cycle, quality_window_end);
     end
     else quality_clear(cycle, quality_window_end);
     if (failed) kind = "uncorrectable";
@@ -629,9 +636,71 @@
     quality_run = 0;
     quality_segment = -1;
     quality_window_end = -1;
-    if (core_reset) quality_limit = 0;
+    if (core_reset) begin
+      quality_limit = 0;
+      seen_changed(1'b0, change, change);
+    end
   endfunction
 
+  function automatic void seen_changed(input bit value, input int from, input int to);
+    if (value == quality_seen) return;
+    quality_seen_before = quality_seen;
+    quality_seen = value;
+    quality_seen_lo = from;
+    quality_seen_hi = to;
+  endfunction
+
+  // CLEAR_COUNTERS taken at an edge in from..to keeps QUALITY_SEEN only when a span of the mute holds
+  // at that edge, sets or clears there. The bench keeps the clear away from the edges of a span.
+  function automatic void quality_counters_cleared(input int from, input int to);
+    bit held;
+    held = 1'b0;
+    foreach (quality_set_lo[i]) begin
+      if (to < quality_set_lo[i] || from > quality_clear_hi[i]) continue;
+      if (from < quality_set_hi[i] || to > quality_clear_lo[i]) begin
+        bench_error($sformatf("bench: CLEAR_COUNTERS over cycles %0d..%0d may meet an edge of quality mute %0d", from, to, i));
+        return;
+      end
+      held = 1'b1;
+    end
+    if (held) $display("NOTE: CLEAR_COUNTERS over cycles %0d..%0d, QUALITY_SEEN kept by the mute", from, to);
+    else begin
+      $display("NOTE: CLEAR_COUNTERS over cycles %0d..%0d, QUALITY_SEEN expected 0", from, to);
+      seen_changed(1'b0, from, to);
+    end
+  endfunction
+
+  // A read samples both quality bits in one cycle, so while QUALITY_SEEN is set by the mute the two
+  // bits read alike. Across a clear either value is allowed.
+  function automatic void check_quality_seen(input bit [31:0] value, input int from);
+    bit expected;
+    if (value[STATUS_QUALITY_MUTE] === 1'b1 && value[STATUS_QUALITY_SEEN] !== 1'b1)
+      bench_error($sformatf("STATUS.QUALITY_SEEN is 0 at cycle %0d while QUALITY_MUTE reads 1", cycle));
+    if (from > quality_seen_hi) expected = quality_seen;
+    else if (cycle < quality_seen_lo) expected = quality_seen_before;
+    else if (quality_seen) expected = value[STATUS_QUALITY_MUTE];
+    else return;
+    quality_seen_reads++;
+    if (expected) quality_seen_ones++;
+    if (value[STATUS_QUALITY_SEEN] !== expected)
+      bench_error($sformatf("STATUS.QUALITY_SEEN is %b over cycles %0d..%0d, expected %b", value[STATUS_QUALITY_SEEN], from, cycle, expected));
+  endfunction
+
+  task automatic read_status(output bit [31:0] value);
+    int from;
+    from = cycle;
+    u_axi.read(REG_STATUS, value);
+    check_quality_seen(value, from);
+  endtask
+
+  // The register takes the clear before the write response, so the next read must see it.
+  task automatic clear_counters(input bit [31:0] value);
+    int from;
+    from = cycle;
+    u_axi.write(REG_CTRL, value | (32'd1 << CTRL_CLEAR_COUNTERS));
+    quality_counters_cleared(from, cycle - 1);
+  endtask
+
   // Expected sample under the quality mute. It acts from the edge after it sets, and after it clears
   // a sample carries again once its newest symbol reached the filter later than that edge. Where an
   // edge is known only to a window, the sample shows on which side of it it lies and narrows the window.
@@ -684,7 +753,7 @@
   // MUTED must follow QUALITY_MUTE, so no other mute may hold.
   task automatic check_quality_status(input string when);
     bit [31:0] value;
-    u_axi.read(REG_STATUS, value);
+    read_status(value);
     if (value[STATUS_QUALITY_MUTE] !== quality_on || value[STATUS_MUTED] !== quality_on)
       bench_error($sformatf("%s: STATUS.QUALITY_MUTE %b and MUTED %b, expected both %b", when, value[STATUS_QUALITY_MUTE], value[STATUS_MUTED], quality_on));
   endtask
@@ -702,7 +771,7 @@
     seen = 0;
     while (seen < 2 && cycle <= limit + 100) begin
       from = cycle;
-      u_axi.read(REG_STATUS, value);
+      read_status(value);
       if (value[STATUS_MUTED] !== value[STATUS_QUALITY_MUTE])
         bench_error($sformatf("STATUS.MUTED %b differs from QUALITY_MUTE %b at cycle %0d", value[STATUS_MUTED], value[STATUS_QUALITY_MUTE], cycle));
       if (value[STATUS_QUALITY_MUTE] === setting) begin
@@ -813,7 +882,7 @@
     u_axi.expect_read(REG_ENC_STATE_LO, 32'hCAFE_F00D);
 
     // counter clear reads back 0
-    u_axi.write(REG_CTRL, CTRL_RESET | (32'd1 << CTRL_CLEAR_COUNTERS));
+    clear_counters(CTRL_RESET);
     u_axi.expect_read(REG_CTRL, CTRL_RESET);
     u_axi.write(REG_CTRL, 32'hFFFF_FEF0);
     u_axi.expect_read(REG_CTRL, 32'd0);
@@ -1019,7 +1088,7 @@
   task automatic check_started(input int segment, input bit muted_expected);
     bit [31:0] value;
     wait_until(symbol_cycle(segment * SEG_SYMBOLS + START_SYMBOLS) + 1500);
-    u_axi.read(REG_STATUS, value);
+    read_status(value);
     if (value[STATUS_OUTPUT_STARTED] !== 1'b1) bench_error("STATUS.OUTPUT_STARTED not set two segments after the field sync");
     if (value[STATUS_MUTED] !== muted_expected) bench_error($sformatf("STATUS.MUTED is %b after the output start, expected %b", value[STATUS_MUTED], muted_expected));
     if (value[STATUS_FRAME_LOCK] !== 1'b1) bench_error("STATUS.FRAME_LOCK dropped");
@@ -1108,7 +1177,7 @@
     if (preload && test != "no_preload") check_rs_counters(LOCK_SEGMENT);
     u_axi.expect_read(REG_ENC_MISMATCH, 32'd0);
     u_axi.expect_read(REG_LOCK_LOSS, 32'd0);
-    u_axi.read(REG_STATUS, value);
+    read_status(value);
     $display("NOTE: STATUS 0x%02h at the end", value[7:0]);
     if (value[STATUS_FRAME_LOCK] !== 1'b1) bench_error("STATUS.FRAME_LOCK not set at the end");
     if (value[STATUS_FIELD_PARITY] !== lock_parity) bench_error("STATUS.FIELD_PARITY changed during the field");
@@ -1123,7 +1192,7 @@
       if (real'(value[23:0]) > MSE_LIMIT * MSE_SCALE) bench_error($sformatf("MSE %0d above the limit %0.0f", value[23:0], MSE_LIMIT * MSE_SCALE));
       if (mse_bench > 4.0 && (real'(value[23:0]) < 0.5 * MSE_SCALE * mse_bench || real'(value[23:0]) > 2.0 * MSE_SCALE * mse_bench))
         bench_error($sformatf("MSE %0d disagrees with %0.0f times the fe_error port average %0.1f", value[23:0], MSE_SCALE, mse_bench));
-      u_axi.write(REG_CTRL, ctrl_value | (32'd1 << CTRL_CLEAR_COUNTERS));
+      clear_counters(ctrl_value);
       u_axi.read(REG_RS_CORRECTED, value);
       if (value > 32'd10) bench_error($sformatf("RS_CORRECTED %0d after CLEAR_COUNTERS", value));
       u_axi.expect_read(REG_RS_UNCORRECTABLE, 32'd0);
@@ -1140,7 +1209,7 @@
     last_byte_at = codeword_end(LOCK_SEGMENT, cut_codeword);
     if (slot_cycle(drop_slot) <= last_byte_at || slot_cycle(drop_slot) >= last_byte_at + EARLIEST_COUNT)
       bench_error($sformatf("bench: the dropped sample does not fall between the last byte of codeword %0d and its count", START_DATA_SEGMENT + 1 + cut_codeword));
-    u_axi.write(REG_CTRL, ctrl_value | (32'd1 << CTRL_CLEAR_COUNTERS));
+    clear_counters(ctrl_value);
     u_axi.expect_read(REG_CTRL, ctrl_value);
     if (cycle >= last_byte_at) bench_error("bench: counters cleared after the last byte of the cut codeword");
 
@@ -1152,7 +1221,7 @@
     $display("NOTE: fe_valid dropped at cycle %0d, %0d cycles after the last byte of codeword %0d", mute_from, mute_from - last_byte_at,
              START_DATA_SEGMENT + 1 + cut_codeword);
     wait_until(slot_cycle(drop_slot) + 600);
-    u_axi.read(REG_STATUS, value);
+    read_status(value);
     if (value[STATUS_FRAME_LOCK] !== 1'b0 || value[STATUS_SEG_LOCK] !== 1'b0) bench_error($sformatf("lock still held after a dropped fe_valid (STATUS 0x%03h)", value[8:0]));
     u_axi.expect_read(REG_LOCK_LOSS, 32'd1);
 
@@ -1294,7 +1363,7 @@
 
     // The last write before the glitch below clears the counters, and it leaves the write toggle at 1.
     if (u_axi.b_taken % 2 == 1) u_axi.write(REG_STEP, STEP_RESET);
-    u_axi.write(REG_CTRL, ctrl_value | (32'd1 << CTRL_CLEAR_COUNTERS));
+    clear_counters(ctrl_value);
     u_axi.expect_read(REG_CTRL, ctrl_value);
 
     // codeword 261 is uncorrectable and sets the quality mute with N = 1
@@ -1314,7 +1383,7 @@
     // it set without lock. Every later read must find it clear.
     lock_gone = 0;
     while (lock_gone < 3 && cycle < mute_from + 500) begin
-      u_axi.read(REG_STATUS, value);
+      read_status(value);
       if (value[STATUS_FRAME_LOCK] === 1'b1 && value[STATUS_QUALITY_MUTE] !== 1'b1)
         bench_error($sformatf("STATUS.QUALITY_MUTE clear at cycle %0d while frame lock still holds", cycle));
       if (value[STATUS_FRAME_LOCK] !== 1'b1) lock_gone++;
@@ -1323,7 +1392,7 @@
     end
     if (lock_gone < 3) bench_error("frame lock did not fall after the dropped fe_valid");
     wait_until(slot_cycle(drop_slot) + 600);
-    u_axi.read(REG_STATUS, value);
+    read_status(value);
     if (value[STATUS_FRAME_LOCK] !== 1'b0 || value[STATUS_SEG_LOCK] !== 1'b0) bench_error($sformatf("lock still held after a dropped fe_valid (STATUS 0x%02h)", value[7:0]));
     if (value[STATUS_QUALITY_MUTE] !== 1'b0 || value[STATUS_MUTED] !== 1'b1)
       bench_error($sformatf("STATUS 0x%03h after the lock loss: QUALITY_MUTE must be clear and MUTED set", value[8:0]));
@@ -1465,7 +1534,7 @@
     read_coefficients(words);
     check_coefficient_reset(words, "after rst_n", 4096);
     wait_until(end_cycle - 200);
-    u_axi.read(REG_STATUS, value);
+    read_status(value);
     if (value[STATUS_FRAME_LOCK] !== 1'b0) bench_error("reset_core: frame lock without a field sync after the reset");
   endtask
 
@@ -1517,6 +1586,10 @@
     u_axi.expect_read(REG_LOCK_LOSS, 32'd0);
     check_quality_status("after aresetn");
 
+    // A clear while the mute holds keeps QUALITY_SEEN, and one after the mute cleared takes it to 0.
+    clear_counters(ctrl_value);
+    check_quality_status("after CLEAR_COUNTERS with the mute set");
+
     // Codewords 263 to 265 decode. Writing the same N after the first of them restarts the run, so the
     // mute clears at the third. A write without WSTRB[0] before the third changes neither N nor the run.
     follow_results(2);
@@ -1525,8 +1598,10 @@
     write_quality(32'hFFFF_FF00, 4'b1110);
     u_axi.expect_read(REG_QUALITY, 32'd2);
     follow_results(4);
+    clear_counters(ctrl_value);
+    check_quality_status("after CLEAR_COUNTERS with the mute clear");
     wait_until(end_cycle - 200);
-    u_axi.read(REG_STATUS, value);
+    read_status(value);
     if (value[STATUS_FRAME_LOCK] !== 1'b1) bench_error("reset_axi: frame lock lost over an aresetn");
   endtask
 
@@ -1541,7 +1616,7 @@
     check_coefficient_reset(words, "idle");
     for (int k = 9; k <= 96; k++) u_axi.expect_read(REG_DFE_COEF + 12'(4 * (k - 1)), 32'd0);
     u_axi.expect_read(REG_DFE_COEF + 12'(4 * 96), 32'd0);
-    u_axi.read(REG_STATUS, value);
+    read_status(value);
     if (value[STATUS_SEG_LOCK] !== 1'b0 || value[STATUS_FRAME_LOCK] !== 1'b0) bench_error("idle: lock without samples");
   endtask
 
@@ -1572,7 +1647,7 @@
     repeat (20) @(negedge clk);
     if (mbist_done !== 1'b1) bench_error("mbist_done did not hold");
     if (mbist_fail !== (failing != 13'd0)) bench_error($sformatf("mbist_fail is %b, expected %b", mbist_fail, failing != 13'd0));
-    u_axi.read(REG_STATUS, value);
+    read_status(value);
     if (value[STATUS_MBIST_DONE] !== 1'b1) bench_error("STATUS.MBIST_DONE not set");
     if (value[STATUS_MBIST_FAIL] !== (failing != 13'd0)) bench_error("STATUS.MBIST_FAIL wrong");
     u_axi.expect_read(REG_MBIST_FAIL_MAP, {19'd0, failing});
@@ -1824,6 +1899,7 @@
         bench_error($sformatf("quality mute %0d: an edge is not placed within a symbol", i));
       if (quality_silent[i] == 0) bench_error($sformatf("quality mute %0d silenced no sample", i));
     end
+    $display("NOTE: QUALITY_SEEN checked on %0d STATUS reads, %0d of them expecting 1", quality_seen_reads, quality_seen_ones);
 
     // slicer error
     if (traffic) begin
@@ -1944,6 +2020,12 @@
     quality_codeword = 0;
     quality_due = MAX_CYCLES;
     quality_window_end = -1;
+    quality_seen = 1'b0;
+    quality_seen_before = 1'b0;
+    quality_seen_lo = -1;
+    quality_seen_hi = -1;
+    quality_seen_reads = 0;
+    quality_seen_ones = 0;
     marker_slot = -1;
     drop_slot = -1;
     for (int i = 0; i < sram_preload_pkg::MACROS; i++) begin
--- a/tests/units/ctrl_regs_tb.sv
+++ b/tests/units/ctrl_regs_tb.sv
@@ -17,9 +17,11 @@
   localparam logic [31:0] CLEAR_COUNTERS = 32'h0000_0100;
   localparam int STATUS_FRAME_LOCK = 1;
   localparam int STATUS_QUALITY_MUTE = 8;
+  localparam int STATUS_QUALITY_SEEN = 9;
   localparam int RUN_LIMITS [5] = '{1, 2, 3, 254, 255};
   localparam int CLEAR_LIMITS [4] = '{2, 3, 254, 255};
   localparam int SET_LIMITS [2] = '{2, 3};
+  localparam int IDLE_RESULTS = 300;     // uncorrectable codewords under N = 0, more than any run
 
   localparam bit BAD = 1'b1;             // uncorrectable codeword
   localparam bit GOOD = 1'b0;            // clean or corrected codeword
@@ -134,28 +136,40 @@
   logic [3:0]  pending_strobe;
   int          mismatches;
   int          compared;
+  bit          seen_model;
+  bit          seen_at_edge;            // seen_model in the cycle before the latest rising edge
+  int          clears_at_set;           // clears taken at the edge at which the mute sets
+  int          clears_at_clear;
+  int          seen_compared;
+  int          seen_mismatches;
 
   always @(posedge clk) begin
     rst_sampled = rst_n;
     lock_sampled = frame_lock;
     bad_sampled = uncorrectable_inc;
     decoded_sampled = decoded;
+    seen_at_edge = seen_model;
   end
 
   always @(negedge clk) begin
     bit good;
     bit limit_write;
+    bit clear_write;
+    bit mute_before;
     if (!rst_n || !rst_sampled) begin
       limit_model = 0;
       run_model = 0;
       mute_model = 1'b0;
       decoded_model = 1'b0;
       ack_model = 1'b0;
+      seen_model = 1'b0;
     end else begin
       good = decoded_sampled != decoded_model;
       decoded_model = decoded_sampled;
       limit_write = wr_ack != ack_model && pending_addr == ADDR_QUALITY && pending_strobe[0];
+      clear_write = wr_ack != ack_model && pending_addr == ADDR_CTRL && pending_strobe[1] && pending_data[8];
       ack_model = wr_ack;
+      mute_before = mute_model;
 
       if (!lock_sampled) begin
         run_model = 0;
@@ -174,6 +188,12 @@
       end
       if (limit_write) limit_model = int'(pending_data[7:0]);
 
+      // A clear keeps QUALITY_SEEN only if the mute held in the cycle before the edge or sets at it.
+      if (clear_write) seen_model = mute_before;
+      seen_model = seen_model || mute_model;
+      if (clear_write && mute_model && !mute_before) clears_at_set++;
+      if (clear_write && !mute_model && mute_before) clears_at_clear++;
+
       compared++;
       if (quality_mute !== mute_model) begin
         mismatches++;
@@ -218,6 +238,15 @@
       read_edges++;
     end while (rd_ack != rd_toggle);
     value = rd_data;
+
+    // every STATUS read against the reference of the cycle that it sampled
+    if (address == ADDR_STATUS) begin
+      seen_compared++;
+      if (value[STATUS_QUALITY_SEEN] !== seen_at_edge) begin
+        seen_mismatches++;
+        fail($sformatf("STATUS 0x%08h, QUALITY_SEEN reference %b", value, seen_at_edge));
+      end
+    end
   endtask
 
   task automatic set_limit(input int limit);
@@ -278,6 +307,18 @@
     expect_status(expected, what);
   endtask
 
+  task automatic check_seen(input logic [31:0] status, input bit mute, input bit seen, input string what);
+    checks++;
+    if (status[STATUS_QUALITY_MUTE] !== mute || status[STATUS_QUALITY_SEEN] !== seen)
+      fail($sformatf("%s: STATUS 0x%08h, expected QUALITY_MUTE %b and QUALITY_SEEN %b", what, status, mute, seen));
+  endtask
+
+  task automatic expect_seen(input bit mute, input bit seen, input string what);
+    logic [31:0] status;
+    read_register(ADDR_STATUS, status);
+    check_seen(status, mute, seen, what);
+  endtask
+
   // CASE FRAME
   string case_name;
   int errors_before;
@@ -674,12 +715,194 @@
     end_case();
   endtask
 
+  // QUALITY SEEN
+  // A STATUS read timed to sample the cycle after the edge that takes the result. With one_cycle a
+  // result of the other kind follows at the next edge, which gives a mute of one cycle, closer than a
+  // decoder delivers results, and the read samples that cycle.
+  task automatic status_at_result(input bit bad, input bit one_cycle, output logic [31:0] status);
+    fork
+      read_register(ADDR_STATUS, status);
+      begin
+        @(negedge clk);
+        repeat (read_latency - 2) @(negedge clk);
+        result_now(bad);
+        if (one_cycle) result_now(!bad);
+      end
+    join
+  endtask
+
+  // A clear timed to land at the edge that takes the result.
+  task automatic clear_at_result(input bit bad);
+    fork
+      write_register(ADDR_CTRL, CLEAR_COUNTERS, 4'b0010);
+      begin
+        @(negedge clk);
+        repeat (write_latency - 1) @(negedge clk);
+        result_now(bad);
+      end
+    join
+  endtask
+
+  task automatic clear_seen();
+    write_register(ADDR_CTRL, CLEAR_COUNTERS | CTRL_RESET, 4'b0011);
+  endtask
+
+  task automatic quality_seen();
+    logic [31:0] status;
+    int sets_before;
+    int clears_before;
+    begin_case("quality_seen");
+    if (read_latency < 2) fail("bench: read latency below 2 edges");
+    if (write_latency < 1) fail("bench: no write latency measured");
+
+    // clear while the mute is clear
+    expect_seen(1'b0, 1'b1, "after the earlier cases");
+    clear_seen();
+    expect_seen(1'b0, 1'b0, "clear while the mute is clear");
+    expect_register(ADDR_RS_UNCORRECTABLE, 32'd0, "counter after the clear");
+
+    // short spans at N = 1
+    set_limit(1);
+    status_at_result(BAD, 1'b0, status);
+    check_seen(status, 1'b1, 1'b1, "first cycle of the mute");
+    repeat (3) expect_seen(1'b1, 1'b1, "while the mute holds");
+    status_at_result(GOOD, 1'b0, status);
+    check_seen(status, 1'b0, 1'b1, "first cycle after the mute, N 1");
+    results(GOOD, 3);
+    expect_seen(1'b0, 1'b1, "decoded codewords after the mute, N 1");
+    clear_seen();
+    expect_seen(1'b0, 1'b0, "clear after a span at N 1");
+    status_at_result(BAD, 1'b1, status);
+    check_seen(status, 1'b1, 1'b1, "the one cycle of a mute of one cycle");
+    expect_seen(1'b0, 1'b1, "after a mute of one cycle");
+    clear_seen();
+
+    // N = 0 written while the mute holds
+    result(BAD);
+    expect_seen(1'b1, 1'b1, "set before the write of 0");
+    set_limit(0);
+    expect_seen(1'b0, 1'b1, "after a write of N = 0");
+    results(BAD, 5);
+    expect_seen(1'b0, 1'b1, "uncorrectable under the written N = 0");
+    clear_seen();
+    expect_seen(1'b0, 1'b0, "clear under the written N = 0");
+
+    // clear while the mute holds, then after it cleared
+    set_limit(2);
+    results(BAD, 2);
+    clear_seen();
+    expect_register(ADDR_RS_UNCORRECTABLE, 32'd0, "counter after a clear while the mute holds");
+    expect_seen(1'b1, 1'b1, "clear while the mute holds");
+    result(GOOD);
+    clear_seen();
+    expect_seen(1'b1, 1'b1, "second clear while the mute holds");
+    result(GOOD);
+    expect_seen(1'b0, 1'b1, "mute cleared after the clears");
+    clear_seen();
+    expect_seen(1'b0, 1'b0, "clear after the mute cleared");
+
+    // writes that do not clear
+    results(BAD, 2);
+    results(GOOD, 2);
+    expect_seen(1'b0, 1'b1, "span before the writes that do not clear");
+    write_register(ADDR_CTRL, CLEAR_COUNTERS | CTRL_RESET, 4'b1101);
+    expect_seen(1'b0, 1'b1, "CLEAR_COUNTERS without WSTRB[1]");
+    expect_register(ADDR_RS_UNCORRECTABLE, 32'd2, "counter after CLEAR_COUNTERS without WSTRB[1]");
+    write_register(ADDR_CTRL, CTRL_RESET, 4'b0011);
+    expect_seen(1'b0, 1'b1, "CTRL written with CLEAR_COUNTERS = 0");
+    write_register(ADDR_CTRL, ~CLEAR_COUNTERS, 4'b1111);
+    expect_seen(1'b0, 1'b1, "CTRL written with every bit but CLEAR_COUNTERS");
+    write_register(ADDR_CTRL, CTRL_RESET, 4'b0001);
+    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL restored");
+    set_limit(2);
+    expect_seen(1'b0, 1'b1, "QUALITY written with N 2");
+    expect_register(ADDR_RS_UNCORRECTABLE, 32'd2, "counter after the writes that do not clear");
+    clear_seen();
+    expect_seen(1'b0, 1'b0, "clear after the writes that do not clear");
+
+    // clear at the edge at which the mute sets, with QUALITY_SEEN 1 from an earlier span
+    results(BAD, 2);
+    results(GOOD, 2);
+    result(BAD);
+    repeat (20) @(negedge clk);
+    sets_before = clears_at_set;
+    clear_at_result(BAD);
+    expect_seen(1'b1, 1'b1, "clear at the setting edge");
+    if (clears_at_set != sets_before + 1) fail("bench: the clear did not meet the setting edge");
+    expect_register(ADDR_RS_UNCORRECTABLE, 32'd1, "setting result counted after the clear at its edge");
+    results(GOOD, 2);
+    expect_seen(1'b0, 1'b1, "mute cleared after a clear at its setting edge");
+    clear_seen();
+    expect_seen(1'b0, 1'b0, "clear after a span that set at a clear");
+
+    // clear at the edge at which the mute clears
+    results(BAD, 2);
+    result(GOOD);
+    repeat (20) @(negedge clk);
+    clears_before = clears_at_clear;
+    clear_at_result(GOOD);
+    expect_seen(1'b0, 1'b1, "clear at the clearing edge");
+    if (clears_at_clear != clears_before + 1) fail("bench: the clear did not meet the clearing edge");
+    results(GOOD, 2);
+    expect_seen(1'b0, 1'b1, "decoded codewords after a clear at the clearing edge");
+    clear_seen();
+    expect_seen(1'b0, 1'b0, "clear after a clear at the clearing edge");
+
+    // lock loss clears the mute but not QUALITY_SEEN
+    results(BAD, 2);
+    repeat (15) @(negedge clk);
+    frame_lock <= 1'b0;
+    @(negedge clk);
+    expect_mute(1'b0, "first edge with frame lock low");
+    expect_seen(1'b0, 1'b1, "after the lock loss");
+    results(BAD, 3);
+    expect_seen(1'b0, 1'b1, "uncorrectable without frame lock");
+    clear_seen();
+    expect_seen(1'b0, 1'b0, "clear without frame lock");
+    frame_lock <= 1'b1;
+    results(BAD, 2);
+    results(GOOD, 2);
+    expect_seen(1'b0, 1'b1, "span after the relock");
+    end_case();
+  endtask
+
+  // Core reset with QUALITY_SEEN set, then N = 0 from reset with no write of QUALITY.
+  task automatic seen_reset();
+    begin_case("seen_reset");
+    expect_seen(1'b0, 1'b1, "before the reset");
+    @(negedge clk);
+    rst_n <= 1'b0;
+    decoded <= 1'b0;
+    wr_toggle <= 1'b0;
+    rd_toggle <= 1'b0;
+    repeat (RESET_CYCLES) @(negedge clk);
+    rst_n <= 1'b1;
+    repeat (2) @(negedge clk);
+
+    expect_seen(1'b0, 1'b0, "after core reset");
+    expect_register(ADDR_QUALITY, 32'd0, "QUALITY after core reset");
+    results(BAD, IDLE_RESULTS);
+    expect_seen(1'b0, 1'b0, $sformatf("%0d uncorrectable under N = 0 from reset", IDLE_RESULTS));
+    alternate(GOOD, 20);
+    frame_lock <= 1'b0;
+    results(BAD, 3);
+    frame_lock <= 1'b1;
+    results(BAD, 20);
+    expect_seen(1'b0, 1'b0, "results and a lock loss under N = 0 from reset");
+    expect_register(ADDR_RS_UNCORRECTABLE, 32'(IDLE_RESULTS + 33), "counter under N = 0 from reset");
+    end_case();
+  endtask
+
   initial begin
     int seed;
     errors = 0;
     checks = 0;
     mismatches = 0;
     compared = 0;
+    seen_compared = 0;
+    seen_mismatches = 0;
+    clears_at_set = 0;
+    clears_at_clear = 0;
     if (!$value$plusargs("seed=%d", seed)) seed = 11;
     void'($urandom(seed));
 
@@ -707,6 +930,7 @@
     write_latency = write_edges;
     read_latency = read_edges;
     $display("NOTE: write acknowledged %0d edges and read %0d edges after the toggle", write_latency, read_latency);
+    expect_seen(1'b0, 1'b0, "from reset");
 
     foreach (RUN_LIMITS[i]) run_lengths(RUN_LIMITS[i]);
     alternating();
@@ -716,10 +940,14 @@
     clear_counters();
     ctrl_mute();
     no_stale_count();
+    quality_seen();
     reset_clears();
+    seen_reset();
 
     $display("NOTE: %0d explicit checks, %0d cycles compared with the reference, %0d mismatches", checks, compared,
              mismatches);
+    $display("NOTE: %0d STATUS reads compared with the QUALITY_SEEN reference, %0d mismatches", seen_compared,
+             seen_mismatches);
     if (errors == 0) $display("BENCH PASS");
     else begin
       $display("NOTE: %0d checks failed", errors);
