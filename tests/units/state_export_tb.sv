// The first field end after lock, seen at the ports of two dmr_top instances that take the same clean
// signal: the lock field's state export loads the encoder of a start that was not preloaded, and is
// compared with the encoder of a preloaded start whose ENC_STATE is wrong in three streams.
//
// The run goes from 2,800 symbols ahead of the lock field sync (F0) until the output has carried three
// data segments of the field after the lock field, about 3.43 million cycles. Both instances get the
// memory images of a receiver that ran up to F0, so that every byte that reaches the output is known.
// What is checked (dmr_top specification, sections Start-up and mute, State export, load and repair and
// Output shaping; dmr_top interface, sections Upconverter output and Registers):
//
// - Not preloaded (instance N, CTRL.MEM_VALID clear): every uc_sample is 0 until sample A whose newest
//   symbol is symbol 0 of the next field's first data segment; from there on uc_sample equals the
//   filter output of the symbols the encoder sent, which are those of an encoder that started from
//   state 0 up to the last data symbol of the lock field (and in the next field sync's 12 precode
//   symbols), and those of the station from there on. STATUS.STATE_LOADED is 0 some 2,000 cycles
//   before the output passes the lock field's data segment 311 and 1 some 2,000 cycles after it;
//   STATUS.MUTED is 1 until the next field's first data segment and 0 after it. A load is not a
//   comparison, so ENC_MISMATCH stays 0.
// - Preloaded with a wrong state (instance P): uc_sample equals the filter output of an encoder that
//   starts at the start segment from the written ENC_STATE. ENC_MISMATCH is 0 before the output passes
//   the lock field's data segment 311 and 3 (the streams written wrong) after it. A difference seen once
//   is not repaired, so the wrong streams stay wrong.
// - Both: every uc_valid lies on the A or B slot of the fixed output latency, FRAME_LOCK holds and
//   LOCK_LOSS stays 0.
//
// A state export that never comes leaves N muted and P's ENC_MISMATCH at 0 (sign-off's planted fault
// export_never_armed).
module state_export_tb;

  import dmr_pkg::*;
  import dmr_model_pkg::*;

  // TIMELINE
  // Global symbols count from the start of the transmitter's field 0; F0 is the sync of field 1.
  localparam int LOCK_SEGMENT = FIELD_SEGMENTS;
  localparam int NEXT_SEGMENT = 2 * FIELD_SEGMENTS;                      // sync of field 2, after the lock field
  localparam int LEAD = 2800;
  localparam int FIRST_SYMBOL = LOCK_SEGMENT * SEG_SYMBOLS - LEAD;
  localparam int START_SEGMENT = LOCK_SEGMENT - START_LEAD_SEGMENTS;   // data segment 260 of field 0
  localparam int START_SYMBOL = START_SEGMENT * SEG_SYMBOLS;
  localparam int CHECK_SYMBOL = NEXT_SEGMENT * SEG_SYMBOLS - 1;          // last data symbol of data segment 311
  localparam int UNMUTE_SYMBOL = (NEXT_SEGMENT + 1) * SEG_SYMBOLS;      // symbol 0 of data segment 0 of field 2
  localparam int LAST_OUT_SYMBOL = (NEXT_SEGMENT + 4) * SEG_SYMBOLS - 1;
  localparam int LAST_SYMBOL = LAST_OUT_SYMBOL + DELAY_SYMBOLS;
  localparam int MODEL_SEGMENTS = NEXT_SEGMENT + OUT_DELAY_SEGS + 8;
  localparam int OUT_SEGMENTS = NEXT_SEGMENT + 5 - START_SEGMENT;
  localparam int RESET_END = 24;
  localparam int FIRST_SLOT = 40;
  localparam int FIRST_SAMPLE = FIRST_SLOT + 1;
  localparam int SLOTS = LAST_SYMBOL - FIRST_SYMBOL + 1;
  localparam int END_CYCLE = FIRST_SAMPLE + 11 * SLOTS + 200;
  localparam int FEED_SLOTS = SLOTS + 2 * SEG_SYMBOLS;                   // the input runs on while the end is read
  localparam int OUTPUT_LATENCY = 5;          // sample A 494,208 + 5 cycles after the input symbol's fe_valid edge
  localparam int REGISTER_MARGIN = 2000;
  localparam int WRONG_STREAMS = 3;

  localparam int INSTANCES = 2;
  localparam int N = 0;                       // not preloaded
  localparam int P = 1;                       // preloaded, ENC_STATE wrong in WRONG_STREAMS streams
  localparam string NAME [INSTANCES] = '{"N (not preloaded)", "P (preloaded, three streams wrong)"};

  // CLOCKS AND PORTS
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  int          cycle;
  logic [9:0]  fe_sample;
  logic        fe_valid;
  logic        fe_seg_sync;
  logic        fe_field_sync;
  logic [11:0] fe_error [INSTANCES];
  logic        fe_error_valid [INSTANCES];
  logic [11:0] uc_sample [INSTANCES];
  logic        uc_valid [INSTANCES];
  logic [11:0] s_axi_awaddr [INSTANCES];
  logic        s_axi_awvalid [INSTANCES];
  logic        s_axi_awready [INSTANCES];
  logic [31:0] s_axi_wdata [INSTANCES];
  logic [3:0]  s_axi_wstrb [INSTANCES];
  logic        s_axi_wvalid [INSTANCES];
  logic        s_axi_wready [INSTANCES];
  logic [1:0]  s_axi_bresp [INSTANCES];
  logic        s_axi_bvalid [INSTANCES];
  logic        s_axi_bready [INSTANCES];
  logic [11:0] s_axi_araddr [INSTANCES];
  logic        s_axi_arvalid [INSTANCES];
  logic        s_axi_arready [INSTANCES];
  logic [31:0] s_axi_rdata [INSTANCES];
  logic [1:0]  s_axi_rresp [INSTANCES];
  logic        s_axi_rvalid [INSTANCES];
  logic        s_axi_rready [INSTANCES];
  logic [15:0] scan_out [INSTANCES];
  logic        mbist_done [INSTANCES];
  logic        mbist_fail [INSTANCES];

  for (genvar unit = 0; unit < INSTANCES; unit++) begin : g_unit
    dmr_top dut (
      .clk(clk),
      .rst_n(rst_n),
      .fe_sample(fe_sample),
      .fe_valid(fe_valid),
      .fe_seg_sync(fe_seg_sync),
      .fe_field_sync(fe_field_sync),
      .fe_error(fe_error[unit]),
      .fe_error_valid(fe_error_valid[unit]),
      .uc_sample(uc_sample[unit]),
      .uc_valid(uc_valid[unit]),
      .aclk(aclk),
      .aresetn(aresetn),
      .s_axi_awaddr(s_axi_awaddr[unit]),
      .s_axi_awvalid(s_axi_awvalid[unit]),
      .s_axi_awready(s_axi_awready[unit]),
      .s_axi_wdata(s_axi_wdata[unit]),
      .s_axi_wstrb(s_axi_wstrb[unit]),
      .s_axi_wvalid(s_axi_wvalid[unit]),
      .s_axi_wready(s_axi_wready[unit]),
      .s_axi_bresp(s_axi_bresp[unit]),
      .s_axi_bvalid(s_axi_bvalid[unit]),
      .s_axi_bready(s_axi_bready[unit]),
      .s_axi_araddr(s_axi_araddr[unit]),
      .s_axi_arvalid(s_axi_arvalid[unit]),
      .s_axi_arready(s_axi_arready[unit]),
      .s_axi_rdata(s_axi_rdata[unit]),
      .s_axi_rresp(s_axi_rresp[unit]),
      .s_axi_rvalid(s_axi_rvalid[unit]),
      .s_axi_rready(s_axi_rready[unit]),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(16'd0),
      .scan_out(scan_out[unit]),
      .mbist_en(1'b0),
      .mbist_done(mbist_done[unit]),
      .mbist_fail(mbist_fail[unit])
    );

    axi_lite_master u_axi (
      .clk(clk),
      .aclk(aclk),
      .quiet(1'b0),
      .flush(1'b0),
      .awaddr(s_axi_awaddr[unit]),
      .awvalid(s_axi_awvalid[unit]),
      .awready(s_axi_awready[unit]),
      .wdata(s_axi_wdata[unit]),
      .wstrb(s_axi_wstrb[unit]),
      .wvalid(s_axi_wvalid[unit]),
      .wready(s_axi_wready[unit]),
      .bresp(s_axi_bresp[unit]),
      .bvalid(s_axi_bvalid[unit]),
      .bready(s_axi_bready[unit]),
      .araddr(s_axi_araddr[unit]),
      .arvalid(s_axi_arvalid[unit]),
      .arready(s_axi_arready[unit]),
      .rdata(s_axi_rdata[unit]),
      .rresp(s_axi_rresp[unit]),
      .rvalid(s_axi_rvalid[unit]),
      .rready(s_axi_rready[unit])
    );
  end

  // aclk toggles on every clk rise; cycle counts rising edges of clk.
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    forever begin
      #(8.4459 / 2.0 * 1ns);
      cycle = cycle + 1;
      bench_cycle = cycle;
      aclk = ~aclk;
      clk = 1'b1;
      #(8.4459 / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  task automatic wait_until(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  function automatic void fail(input string text);
    bench_error(text);
  endfunction

  // Rising edge that takes the fe_valid of input symbol s, and the negedge cycle at which sample A of
  // output symbol s leaves.
  function automatic int take_cycle(input int s);
    return FIRST_SAMPLE + 11 * (s - FIRST_SYMBOL);
  endfunction

  function automatic int out_cycle(input int s);
    return take_cycle(s + DELAY_SYMBOLS) + OUTPUT_LATENCY;
  endfunction

  // MODEL
  dmr_model model;
  bit [35:0] true_start;
  bit [35:0] wrong_start;
  byte signed sent [INSTANCES][];             // symbols each encoder sends, from START_SYMBOL
  int expected [INSTANCES][2][];              // sample A and B of each output symbol, from START_SYMBOL
  int wrong_count;

  // Symbols of each instance's encoder: P from the wrong start state throughout; N from state 0 up to
  // the lock field's end, then from the state the export carries, the station's own.
  function automatic void build_expected();
    framer bank [INSTANCES];
    bank[N] = new();
    bank[N].load_state(36'd0);
    bank[P] = new();
    bank[P].load_state(wrong_start);
    for (int unit = 0; unit < INSTANCES; unit++) begin
      byte signed levels [];
      levels = new[OUT_SEGMENTS * SEG_SYMBOLS];
      bank[unit].byte_index = START_DATA_SEGMENT * CODEWORD_BYTES;
      for (int i = 0; i < OUT_SEGMENTS; i++) begin
        model.frame_segment(bank[unit], START_SEGMENT + i, 1, levels, i * SEG_SYMBOLS);
        if (unit == N && START_SEGMENT + i == NEXT_SEGMENT) bank[unit].load_state(model.state_at[NEXT_SEGMENT]);
      end
      sent[unit] = levels;
      expected[unit][0] = new[OUT_SEGMENTS * SEG_SYMBOLS];
      expected[unit][1] = new[OUT_SEGMENTS * SEG_SYMBOLS];
      for (int n = 0; n < OUT_SEGMENTS * SEG_SYMBOLS; n++) begin
        int acc_a;
        int acc_b;
        acc_a = 0;
        acc_b = 0;
        for (int i = 0; i <= 24 && i <= n; i++) begin
          int s;
          s = 4 * int'(sent[unit][n - i]) + 5;
          acc_a += RRC_COEF[2 * i] * s;
          if (i <= 23) acc_b += RRC_COEF[2 * i + 1] * s;
        end
        expected[unit][0][n] = model.rrc_round(acc_a);
        expected[unit][1][n] = model.rrc_round(acc_b);
      end
    end
    if (!bank[P].at_byte_boundary() || !bank[N].at_byte_boundary()) fail("bench: encoder model not at a byte boundary");
  endfunction

  // A check of the model itself: the station's bytes re-encoded from the station's state at the start
  // segment give the station's symbols, and N's symbols after the load are the station's.
  function automatic void check_model();
    framer replay;
    byte signed replay_level [];
    int differences;
    int after_load;
    replay = new();
    replay.load_state(true_start);
    replay.byte_index = START_DATA_SEGMENT * CODEWORD_BYTES;
    replay_level = new[OUT_SEGMENTS * SEG_SYMBOLS];
    for (int i = 0; i < OUT_SEGMENTS; i++) model.frame_segment(replay, START_SEGMENT + i, 0, replay_level, i * SEG_SYMBOLS);
    differences = 0;
    after_load = 0;
    for (int n = 0; n < OUT_SEGMENTS * SEG_SYMBOLS; n++) begin
      if (replay_level[n] != model.level[START_SYMBOL + n]) differences++;
      if (START_SYMBOL + n >= UNMUTE_SYMBOL && sent[N][n] != model.level[START_SYMBOL + n]) after_load++;
    end
    if (differences != 0) fail($sformatf("bench: the station's bytes re-encoded differ from its symbols in %0d places", differences));
    if (after_load != 0) fail($sformatf("bench: N's loaded encoder differs from the station in %0d symbols", after_load));
    differences = 0;
    for (int n = (NEXT_SEGMENT - START_SEGMENT) * SEG_SYMBOLS - 12; n < (NEXT_SEGMENT - START_SEGMENT) * SEG_SYMBOLS; n++)
      if (sent[N][n] != model.level[START_SYMBOL + n]) differences++;
    $display("NOTE: N's last 12 data symbols of the lock field differ from the station's in %0d places", differences);
    if (differences == 0) fail("bench: N's unloaded symbols equal the station's, so the precode symbols test nothing");
  endfunction

  // FRONT END
  bit feeding;

  always @(negedge clk) begin
    int offset;
    int s;
    fe_valid <= 1'b0;
    fe_seg_sync <= 1'b0;
    fe_field_sync <= 1'b0;
    fe_sample <= 10'd0;
    offset = cycle - FIRST_SLOT;
    if (feeding && offset >= 0 && offset % 11 == 0 && offset / 11 < FEED_SLOTS) begin
      s = FIRST_SYMBOL + offset / 11;
      fe_valid <= 1'b1;
      fe_sample <= 10'(model.channel_sample(s));
      fe_seg_sync <= (s % SEG_SYMBOLS) == 0;
      fe_field_sync <= (s % FIELD_SYMBOLS) == 0;
    end
  end

  // OUTPUT MONITOR
  // Every uc_valid from a few cycles after the first sample on lies on an A or B slot of the fixed
  // latency, and its value is the expected one: 0 ahead of the start symbol, and for N ahead of the
  // unmute symbol.
  int compared [INSTANCES];
  int nonzero [INSTANCES];
  int mismatches [INSTANCES];
  int off_slot [INSTANCES];

  for (genvar unit = 0; unit < INSTANCES; unit++) begin : g_monitor
    always @(negedge clk) begin
      int offset;
      int phase;
      int s;
      int value;
      int want;
      if (feeding && cycle > FIRST_SAMPLE + 24 && uc_valid[unit] === 1'b1) begin
        offset = cycle - OUTPUT_LATENCY - FIRST_SAMPLE;
        phase = offset % 11;
        if (offset < 0 || (phase != 0 && phase != 5)) begin
          off_slot[unit]++;
          if (off_slot[unit] <= 3) fail($sformatf("%s: uc_valid %0d cycles off its symbol slot", NAME[unit], phase));
        end
        else begin
          s = FIRST_SYMBOL + (offset - phase) / 11 - DELAY_SYMBOLS;
          value = int'(signed'(uc_sample[unit]));
          // Past the compared stretch the input runs on only while the end is read.
          if (s <= LAST_OUT_SYMBOL) begin
            if (s < START_SYMBOL || (unit == N && s < UNMUTE_SYMBOL)) want = 0;
            else want = expected[unit][phase == 5][s - START_SYMBOL];
            if (value != want) begin
              mismatches[unit]++;
              if (mismatches[unit] <= 5)
                fail($sformatf("%s: uc_sample %s of output field %0d segment %0d symbol %0d is %0d, expected %0d",
                               NAME[unit], phase == 5 ? "B" : "A", s / FIELD_SYMBOLS, (s % FIELD_SYMBOLS) / SEG_SYMBOLS,
                               s % SEG_SYMBOLS, value, want));
            end
            compared[unit]++;
            if (value != 0) nonzero[unit]++;
          end
        end
      end
    end
  end

  // REGISTERS
  task automatic read_status(input int unit, output bit [31:0] value);
    if (unit == N) g_unit[N].u_axi.read(REG_STATUS, value);
    else g_unit[P].u_axi.read(REG_STATUS, value);
  endtask

  task automatic expect_read(input int unit, input bit [11:0] address, input bit [31:0] want, input string what);
    bit [31:0] value;
    if (unit == N) g_unit[N].u_axi.read(address, value);
    else g_unit[P].u_axi.read(address, value);
    if (value !== want) fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", NAME[unit], what, value, want));
  endtask

  task automatic expect_status(input int unit, input bit loaded, input bit muted, input string when);
    bit [31:0] value;
    read_status(unit, value);
    $display("NOTE: %s: STATUS 0x%03h %s", NAME[unit], value[11:0], when);
    if (value[STATUS_FRAME_LOCK] !== 1'b1) fail($sformatf("%s: STATUS.FRAME_LOCK not set %s", NAME[unit], when));
    if (value[STATUS_OUTPUT_STARTED] !== 1'b1) fail($sformatf("%s: STATUS.OUTPUT_STARTED not set %s", NAME[unit], when));
    if (value[STATUS_STATE_LOADED] !== loaded)
      fail($sformatf("%s: STATUS.STATE_LOADED is %b %s, expected %b", NAME[unit], value[STATUS_STATE_LOADED], when, loaded));
    if (value[STATUS_MUTED] !== muted)
      fail($sformatf("%s: STATUS.MUTED is %b %s, expected %b", NAME[unit], value[STATUS_MUTED], when, muted));
  endtask

  // WATCHDOG
  initial begin
    wait_until(END_CYCLE + 20000);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    feeding = 1'b0;
    bench_errors = 0;
    for (int unit = 0; unit < INSTANCES; unit++) begin
      compared[unit] = 0;
      nonzero[unit] = 0;
      mismatches[unit] = 0;
      off_slot[unit] = 0;
    end

    // station, memory images and expected output
    model = new(MODEL_SEGMENTS, 1'b0, LOCK_SEGMENT, 64'h5747_E0A7);
    model.set_budget(0);
    model.build();
    model.set_channel(1'b0, 0.0);
    model.write_preload(LOCK_SEGMENT);
    model.check_preload(LOCK_SEGMENT, 12000);
    for (int i = 0; i < sram_preload_pkg::MACROS; i++) begin
      sram_preload_pkg::load_request[i] = 1'b1;
      sram_preload_pkg::stuck_mask[i] = 16'd0;
      sram_preload_pkg::stuck_value[i] = 16'd0;
    end
    true_start = model.state_at[START_SEGMENT];
    wrong_start = true_start ^ {3'b110, 9'd0, 3'b001, 12'd0, 3'b100, 6'd0};   // streams 11, 7 and 2
    wrong_count = 0;
    for (int e = 0; e < 12; e++) if (wrong_start[3 * e +: 3] != true_start[3 * e +: 3]) wrong_count++;
    if (wrong_count != WRONG_STREAMS) fail("bench: the wrong start state does not differ in three streams");
    build_expected();
    check_model();
    $display("NOTE: %0d fe_valid slots, F0 taken at cycle %0d, lock field end at the output at cycle %0d, unmute of N at cycle %0d, run ends at cycle %0d",
             SLOTS, take_cycle(LOCK_SEGMENT * SEG_SYMBOLS), out_cycle(CHECK_SYMBOL), out_cycle(UNMUTE_SYMBOL), END_CYCLE);
    $display("NOTE: station state at the start segment 0x%09h, P's ENC_STATE 0x%09h", true_start, wrong_start);

    // reset, then N not preloaded and P preloaded with the wrong state
    wait_until(RESET_END);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_until(RESET_END + 8);
    feeding = 1'b1;
    fork
      begin
        g_unit[N].u_axi.write(REG_CTRL, 32'd1 << CTRL_TRAIN_ENABLE);
        expect_read(N, REG_CTRL, 32'd1 << CTRL_TRAIN_ENABLE, "CTRL");
      end
      begin
        g_unit[P].u_axi.write(REG_ENC_STATE_LO, wrong_start[31:0]);
        g_unit[P].u_axi.write(REG_ENC_STATE_HI, {28'd0, wrong_start[35:32]});
        g_unit[P].u_axi.write(REG_CTRL, (32'd1 << CTRL_TRAIN_ENABLE) | (32'd1 << CTRL_MEM_VALID));
        expect_read(P, REG_CTRL, (32'd1 << CTRL_TRAIN_ENABLE) | (32'd1 << CTRL_MEM_VALID), "CTRL");
      end
    join
    if (cycle >= take_cycle(LOCK_SEGMENT * SEG_SYMBOLS)) fail("bench: the set-up ran past F0");

    // after the output start
    wait_until(out_cycle(START_SYMBOL) + REGISTER_MARGIN);
    expect_status(N, 1'b0, 1'b1, "after the output start");
    expect_status(P, 1'b1, 1'b0, "after the output start");

    // the lock field's end at the output
    wait_until(out_cycle(CHECK_SYMBOL) - REGISTER_MARGIN);
    expect_status(N, 1'b0, 1'b1, "before the output passes the lock field's data segment 311");
    expect_status(P, 1'b1, 1'b0, "before the output passes the lock field's data segment 311");
    expect_read(N, REG_ENC_MISMATCH, 32'd0, "ENC_MISMATCH before the lock field's end");
    expect_read(P, REG_ENC_MISMATCH, 32'd0, "ENC_MISMATCH before the lock field's end");
    wait_until(out_cycle(CHECK_SYMBOL) + REGISTER_MARGIN);
    expect_status(N, 1'b1, 1'b1, "after the output passed the lock field's data segment 311");
    expect_status(P, 1'b1, 1'b0, "after the output passed the lock field's data segment 311");
    expect_read(N, REG_ENC_MISMATCH, 32'd0, "ENC_MISMATCH after a load");
    expect_read(P, REG_ENC_MISMATCH, WRONG_STREAMS, "ENC_MISMATCH after the comparison");

    // the unmute of N
    wait_until(out_cycle(UNMUTE_SYMBOL) + REGISTER_MARGIN);
    expect_status(N, 1'b1, 1'b0, "in the next field's first data segment");
    expect_status(P, 1'b1, 1'b0, "in the next field's first data segment");

    // end of run
    wait_until(END_CYCLE);
    for (int unit = 0; unit < INSTANCES; unit++) begin
      expect_read(unit, REG_LOCK_LOSS, 32'd0, "LOCK_LOSS at the end");
      expect_read(unit, REG_ENC_MISMATCH, unit == P ? WRONG_STREAMS : 0, "ENC_MISMATCH at the end");
      $display("NOTE: %s: %0d uc samples compared, %0d of them not 0, %0d differ, %0d off their slot",
               NAME[unit], compared[unit], nonzero[unit], mismatches[unit], off_slot[unit]);
      if (mismatches[unit] > 0) fail($sformatf("%s: %0d uc samples differ from the model", NAME[unit], mismatches[unit]));
      if (off_slot[unit] > 0) fail($sformatf("%s: %0d uc_valid off their slots", NAME[unit], off_slot[unit]));
    end
    // Some filter outputs are 0 by chance; nine in ten of the compared ones are not.
    if (nonzero[N] < 9 * (2 * (LAST_OUT_SYMBOL + 1 - UNMUTE_SYMBOL)) / 10) fail("N: too few non-zero samples after the unmute");
    if (nonzero[P] < 9 * (2 * (LAST_OUT_SYMBOL + 1 - START_SYMBOL)) / 10) fail("P: too few non-zero samples after the output start");
    $display("FIGURE cycles %0d", cycle);
    if (bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
