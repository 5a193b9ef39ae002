module tcm_enc_tb;

  import dmr_pkg::*;

  // TIMELINE
  // Field 0 is the field in which frame lock rises. Exports describe the end of their own field and
  // reach tcm_enc at EXPORT_SEGMENT of it, as trellis_dec delivers them 54 segments ahead of the output.
  localparam int FIELDS = 4;
  localparam int FIRST_SEGMENT = 255;
  localparam int LOCK_SEGMENT = 259;
  localparam int LOCK_SYMBOL = 700;
  localparam int START_SEGMENT = 261;
  localparam int START_BYTE = 260 * CODEWORD_BYTES;
  localparam int EXPORT_SEGMENT = 262;
  localparam int EXPORT_SYMBOL = 100;
  localparam int STREAMS = 12;
  localparam int NONE = -1;

  // CLOCK AND PORTS
  logic        clk;
  logic        rst_n;
  logic        out_stb;
  logic [9:0]  out_sym;
  logic [8:0]  out_seg;
  logic        out_parity;
  logic        frame_lock;
  logic [3:0]  slot;
  logic        lock_pulse;
  logic        ob_valid;
  logic [7:0]  ob_data;
  logic        refilled;
  logic        export_valid;
  logic [35:0] export_state;
  logic        mem_valid;
  logic [35:0] enc_state_preload;
  logic        force_mute;
  logic        ob_req;
  logic        ob_restart;
  logic [15:0] ob_start_u;
  logic        sym_valid;
  logic [5:0]  sym_value;
  logic        started;
  logic        muted;
  logic        state_loaded;
  logic [3:0]  mismatch_inc;

  tcm_enc dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .mismatch_inc(mismatch_inc)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  int errors;
  int cycle;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // BYTE STREAM
  // Interleaved byte u of a field, the same for the transmitter and the interleaver model.
  function automatic bit [7:0] stream_byte(input int field, input int u);
    bit [31:0] x;
    x = 32'(u) * 32'd2654435761 + 32'(field) * 32'd40503 + 32'd12345;
    x = x ^ (x >> 13);
    x = x * 32'h5BD1_E995;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  function automatic bit [5:0] code_of(input int v);
    return 6'(4 * v + 5);
  endfunction

  // TRANSMITTER AND EXPECTED ENCODER
  // The transmitter's encoders give the main station's symbols. The expected encoders follow
  // tcm_enc: they start from the preload or are unknown, take the first export at a field end
  // and afterwards reload a stream whose difference repeats at two field ends in a row.
  class stream_model;
    bit [2:0] true_state [STREAMS];
    bit [2:0] coder_state [STREAMS];
    bit [2:0] last_difference [STREAMS];
    bit [1:0] phase [STREAMS];
    bit [7:0] current [STREAMS];
    int recent [STREAMS];               // output level index of the last 12 data symbols, NONE if unknown
    int byte_u;
    int byte_field;
    bit running;
    bit loaded;
    bit use_preload;
    bit [35:0] preload_state;
    bit [35:0] field_end [FIELDS];
    bit export_given [FIELDS];
    bit [35:0] export_value [FIELDS];
    int pulse [FIELDS];                 // expected mismatch_inc at the field end, 0 for none
    int last_true_levels [STREAMS];     // main station's levels of the last 12 data symbols
    int last_stream;
    bit last_data;

    function new(input bit [35:0] start, input bit preload_on, input bit [35:0] preload);
      use_preload = preload_on;
      preload_state = preload;
      running = 1'b0;
      loaded = 1'b0;
      byte_u = START_BYTE;
      byte_field = 0;
      for (int e = 0; e < STREAMS; e++) begin
        true_state[e] = start[3 * e +: 3];
        coder_state[e] = '0;
        last_difference[e] = '0;
        phase[e] = '0;
        current[e] = '0;
        recent[e] = NONE;
      end
      for (int f = 0; f < FIELDS; f++) begin
        field_end[f] = '0;
        export_given[f] = 1'b0;
        export_value[f] = '0;
        pulse[f] = 0;
      end
    endfunction

    function bit [35:0] packed_true();
      bit [35:0] value;
      for (int e = 0; e < STREAMS; e++) value[3 * e +: 3] = true_state[e];
      return value;
    endfunction

    // State check at the output's end of data segment 311 of field f.
    function void field_end_check(input int f);
      bit [35:0] kept;
      bit [2:0] difference;
      int count;
      field_end[f] = packed_true();
      if (!export_given[f]) return;
      kept = export_value[f];
      if (!loaded) begin
        loaded = 1'b1;
        for (int e = 0; e < STREAMS; e++) begin
          coder_state[e] = kept[3 * e +: 3];
          last_difference[e] = '0;
        end
        return;
      end
      count = 0;
      for (int e = 0; e < STREAMS; e++) begin
        difference = coder_state[e] ^ kept[3 * e +: 3];
        if (difference != 3'd0) count++;
        if (difference == last_difference[e]) coder_state[e] = kept[3 * e +: 3];
        last_difference[e] = difference;
      end
      pulse[f] = count;
    endfunction

    // Expected sym_value of one output position; known is 0 where the expected encoder is unknown.
    function void emit(input int f, input int seg, input int sym, input bit parity, output bit [5:0] value, output bit known,
                       output bit [5:0] true_value);
      last_data = 1'b0;
      last_stream = NONE;
      known = 1'b1;
      if (!running) begin
        if (f == 0 && seg == START_SEGMENT && sym == 0) begin
          running = 1'b1;
          if (use_preload) begin
            loaded = 1'b1;
            for (int e = 0; e < STREAMS; e++) coder_state[e] = preload_state[3 * e +: 3];
          end
        end
        else begin
          value = '0;
          true_value = '0;
          return;
        end
      end
      if (sym < PN511_FIRST) begin
        value = code_of(segment_sync_level(sym));
        true_value = value;
      end
      else if (seg == 0 && sym < PRECODE_FIRST) begin
        value = code_of(field_sync_level(sym, parity));
        true_value = value;
      end
      else if (seg == 0) begin
        known = recent[sym - PRECODE_FIRST] != NONE;
        value = known ? code_of(2 * recent[sym - PRECODE_FIRST] - 7) : '0;
        true_value = code_of(last_true_levels[sym - PRECODE_FIRST]);
      end
      else begin
        int k;
        int s;
        int e;
        bit x2;
        bit x1;
        int z;
        int z_true;
        k = sym - PN511_FIRST;
        s = seg - 1;
        e = encoder_of(k, s);
        if (k < STREAMS && s % 4 == 0) phase[e] = '0;
        if (phase[e] == 2'd0) begin
          current[e] = stream_byte(byte_field, byte_u);
          byte_u++;
          if (byte_u == FIELD_BYTES) begin
            byte_u = 0;
            byte_field++;
          end
        end
        x2 = current[e][7 - 2 * phase[e]];
        x1 = current[e][6 - 2 * phase[e]];
        phase[e] = phase[e] + 2'd1;
        z_true = 4 * (x2 ^ true_state[e][2]) + 2 * x1 + true_state[e][0];
        true_state[e] = {x2 ^ true_state[e][2], true_state[e][0], x1 ^ true_state[e][1]};
        z = 4 * (x2 ^ coder_state[e][2]) + 2 * x1 + coder_state[e][0];
        coder_state[e] = {x2 ^ coder_state[e][2], coder_state[e][0], x1 ^ coder_state[e][1]};
        known = loaded;
        value = code_of(2 * z - 7);
        true_value = code_of(2 * z_true - 7);
        last_data = 1'b1;
        last_stream = e;
        if (s == DATA_SEGMENTS - 1 && k >= DATA_SYMBOLS - STREAMS) begin
          recent[k - (DATA_SYMBOLS - STREAMS)] = loaded ? z : NONE;
          last_true_levels[k - (DATA_SYMBOLS - STREAMS)] = 2 * z_true - 7;
        end
        if (s == DATA_SEGMENTS - 1 && k == DATA_SYMBOLS - 1 && f < FIELDS) field_end_check(f);
      end
    endfunction
  endclass

  // CASE SETTINGS
  string case_name;
  bit case_mem_valid;
  bit case_parity;
  bit [35:0] preload_error;
  bit export_given [FIELDS];
  bit [35:0] export_error [FIELDS];
  int refill_segment;                   // absolute output segment from which refilled is high, NONE for never
  int mute_from;                        // CTRL.MUTE window in absolute segments
  int mute_to;
  int valid_from;                       // a late MEM_VALID window in absolute segments
  int valid_to;
  int last_segment;

  // RUN STATE
  stream_model reference;
  stream_model model;
  int ob_delay;
  int ob_u;
  int ob_field;
  int last_request;
  int restarts;
  bit stb_before;
  bit [5:0] expected_value;
  bit expected_known;
  bit [5:0] expected_true;
  bit expected_data;
  int expected_stream;
  bit expected_started;
  bit expected_muted;
  bit settled;
  bit expected_loaded;
  int pulse_seen [FIELDS];
  bit pulse_before;
  int position_field;
  int position_seg;
  int position_sym;
  int checked;
  int silent;
  int unmuted_wrong;
  int stream_wrong [FIELDS][STREAMS];   // data symbols of a stream and field that differ from the main station's
  int first_unmuted_segment;

  // OUTPUT CHECKS
  // Seen at the falling edge after the rising edge that registered them.
  task automatic check_outputs();
    if (sym_valid !== stb_before) fail($sformatf("sym_valid %b one cycle after out_stb %b", sym_valid, stb_before));

    // mismatch pulses: one cycle wide, between the last two data symbols of a field
    if (mismatch_inc !== 4'd0) begin
      if (pulse_before) fail("mismatch_inc longer than one cycle");
      else if (position_seg != DATA_SEGMENTS || position_sym != SEG_SYMBOLS - 2 || position_field >= FIELDS)
        fail($sformatf("mismatch_inc %0d at output segment %0d symbol %0d, not at a field end", mismatch_inc, position_seg, position_sym));
      else begin
        pulse_seen[position_field] = int'(mismatch_inc);
      end
    end
    pulse_before = mismatch_inc !== 4'd0;

    if (ob_restart === 1'b1) begin
      restarts++;
      if (ob_start_u !== 16'(START_BYTE)) fail($sformatf("ob_start_u %0d, expected %0d", ob_start_u, START_BYTE));
      if (position_field != 0 || position_seg >= START_SEGMENT) fail("ob_restart not between the lock and the start segment");
      ob_u = START_BYTE;
      ob_field = 0;
    end
    if (ob_req === 1'b1) begin
      if (slot != 4'd10) fail("ob_req not on slot 0");
      if (cycle - last_request < 11) fail($sformatf("ob_req %0d cycles after the last one", cycle - last_request));
      if (restarts == 0) fail("ob_req before ob_restart");
      last_request = cycle;
      ob_delay = $urandom_range(10, 1) + 1;
    end

    if (sym_valid === 1'b1) begin
      if (started !== expected_started) fail($sformatf("started %b, expected %b", started, expected_started));
      if (muted !== expected_muted)
        fail($sformatf("muted %b, expected %b at field %0d segment %0d symbol %0d", muted, expected_muted, position_field, position_seg, position_sym));
      if (state_loaded !== expected_loaded) fail($sformatf("state_loaded %b, expected %b", state_loaded, expected_loaded));
      if (expected_known && sym_value !== expected_value) begin
        fail($sformatf("sym_value %0d, expected %0d at field %0d segment %0d symbol %0d", $signed(sym_value), $signed(expected_value),
                       position_field, position_seg, position_sym));
      end
      if (expected_known) checked++;
      if (muted === 1'b1 && expected_started) silent++;
      if (muted === 1'b0 && sym_value !== expected_true) begin
        unmuted_wrong++;
        if (unmuted_wrong <= 3)
          $display("NOTE: %s: unmuted symbol differs from the main station's at field %0d segment %0d symbol %0d", case_name,
                   position_field, position_seg, position_sym);
      end
      if (muted === 1'b0 && first_unmuted_segment == NONE) first_unmuted_segment = 313 * position_field + position_seg;
      if (expected_data && sym_value !== expected_true && position_field < FIELDS) stream_wrong[position_field][expected_stream]++;
    end
  endtask

  // INPUT DRIVE
  task automatic drive(input int absolute_segment, input int sym, input int slot_now);
    int field;
    int seg;
    bit parity;
    field = absolute_segment / FIELD_SEGMENTS;
    seg = absolute_segment % FIELD_SEGMENTS;
    parity = case_parity ^ field[0];

    slot <= 4'(slot_now);
    lock_pulse <= 1'b0;
    export_valid <= 1'b0;
    export_state <= 36'({$urandom, $urandom});
    out_stb <= 1'b0;
    ob_valid <= 1'b0;
    ob_data <= $urandom;

    // interleaver answers
    if (ob_delay > 0) begin
      ob_delay--;
      if (ob_delay == 0) begin
        ob_valid <= 1'b1;
        ob_data <= stream_byte(ob_field, ob_u);
        ob_u++;
        if (ob_u == FIELD_BYTES) begin
          ob_u = 0;
          ob_field++;
        end
      end
    end

    // lock, refill, exports and register bits
    if (field == 0 && seg == LOCK_SEGMENT && sym == LOCK_SYMBOL && slot_now == 3) begin
      frame_lock <= 1'b1;
      lock_pulse <= 1'b1;
    end
    if (slot_now == 0 && sym == 0) begin
      refilled <= refill_segment != NONE && absolute_segment >= refill_segment;
      force_mute <= absolute_segment >= mute_from && absolute_segment < mute_to;
      mem_valid <= case_mem_valid || (absolute_segment >= valid_from && absolute_segment < valid_to);
    end
    if (seg == EXPORT_SEGMENT && sym == EXPORT_SYMBOL && slot_now == 2 + field && field < FIELDS && export_given[field]) begin
      export_valid <= 1'b1;
      export_state <= reference.field_end[field] ^ export_error[field];
    end

    // output position
    if (slot_now == 1) begin
      out_stb <= 1'b1;
      out_sym <= 10'(sym);
      out_seg <= 9'(seg);
      out_parity <= parity;
    end
  endtask

  // Expectations of the symbol given at this out_stb, with the register bits it meets.
  task automatic expect_symbol(input int absolute_segment, input int sym);
    int field;
    int seg;
    bit parity;
    bit refilled_now;
    bit mute_now;
    bit valid_now;
    field = absolute_segment / FIELD_SEGMENTS;
    seg = absolute_segment % FIELD_SEGMENTS;
    parity = case_parity ^ field[0];
    model.emit(field, seg, sym, parity, expected_value, expected_known, expected_true);
    if (!frame_lock) begin
      expected_value = '0;
      expected_known = 1'b1;
    end
    expected_data = model.last_data;
    expected_stream = model.last_stream;
    expected_started = model.running;
    expected_loaded = model.loaded;
    refilled_now = refill_segment != NONE && absolute_segment >= refill_segment;
    mute_now = absolute_segment >= mute_from && absolute_segment < mute_to;
    valid_now = case_mem_valid || (absolute_segment >= valid_from && absolute_segment < valid_to);
    if (!frame_lock || !model.loaded) settled = 1'b0;
    else if (seg == 1 && sym == 0) settled = 1'b1;
    expected_muted = mute_now || !model.running || !(valid_now || (refilled_now && settled));
    position_field = field;
    position_seg = seg;
    position_sym = sym;
  endtask

  // ONE CASE
  task automatic run_case();
    bit [35:0] start_state;
    int errors_before;
    errors_before = errors;
    start_state = 36'({$urandom, $urandom});
    reference = new(start_state, case_mem_valid, start_state ^ preload_error);
    model = new(start_state, case_mem_valid, start_state ^ preload_error);
    for (int f = 0; f < FIELDS; f++) begin
      reference.export_given[f] = 1'b0;
      model.export_given[f] = export_given[f];
    end

    // the transmitter's field ends, needed before the exports are due
    for (int a = FIRST_SEGMENT; a <= last_segment; a++) begin
      for (int sym = 0; sym < SEG_SYMBOLS; sym++) begin
        bit [5:0] value;
        bit known;
        bit [5:0] true_value;
        reference.emit(a / FIELD_SEGMENTS, a % FIELD_SEGMENTS, sym, case_parity ^ 1'(a / FIELD_SEGMENTS), value, known, true_value);
      end
    end
    for (int f = 0; f < FIELDS; f++) model.export_value[f] = reference.field_end[f] ^ export_error[f];

    // reset
    rst_n <= 1'b0;
    frame_lock <= 1'b0;
    lock_pulse <= 1'b0;
    out_stb <= 1'b0;
    out_sym <= '0;
    out_seg <= '0;
    out_parity <= 1'b0;
    slot <= '0;
    ob_valid <= 1'b0;
    ob_data <= '0;
    refilled <= 1'b0;
    export_valid <= 1'b0;
    export_state <= '0;
    mem_valid <= case_mem_valid;
    enc_state_preload <= start_state ^ preload_error;
    force_mute <= 1'b0;
    ob_delay = 0;
    ob_u = 0;
    ob_field = 0;
    last_request = -100;
    restarts = 0;
    stb_before = 1'b0;
    pulse_before = 1'b0;
    checked = 0;
    silent = 0;
    unmuted_wrong = 0;
    first_unmuted_segment = NONE;
    position_field = 0;
    position_seg = FIRST_SEGMENT;
    position_sym = 0;
    for (int f = 0; f < FIELDS; f++) begin
      pulse_seen[f] = 0;
      for (int e = 0; e < STREAMS; e++) stream_wrong[f][e] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    // output frame, one cycle at each falling edge
    for (int a = FIRST_SEGMENT; a <= last_segment; a++) begin
      for (int sym = 0; sym < SEG_SYMBOLS; sym++) begin
        for (int slot_now = 0; slot_now < SLOTS; slot_now++) begin
          @(negedge clk);
          check_outputs();
          drive(a, sym, slot_now);
          stb_before = slot_now == 1;
          if (slot_now == 1) begin
            #1;
            expect_symbol(a, sym);
          end
        end
      end
    end
    repeat (2) @(negedge clk);

    // summary
    for (int f = 0; f < FIELDS; f++) begin
      if (pulse_seen[f] != model.pulse[f])
        fail($sformatf("%s: mismatch_inc %0d at the end of field %0d, expected %0d", case_name, pulse_seen[f], f, model.pulse[f]));
    end
    if (restarts != 1) fail($sformatf("%s: %0d ob_restart pulses, expected 1", case_name, restarts));
    $display("NOTE: %s: %0d symbols checked, %0d muted after the start, first unmuted symbol in absolute segment %0d, mismatch_inc %0d %0d %0d %0d",
             case_name, checked, silent, first_unmuted_segment, pulse_seen[0], pulse_seen[1], pulse_seen[2], pulse_seen[3]);
    $display("NOTE: %s: %0d unmuted symbols differ from the main station's", case_name, unmuted_wrong);
    if (errors == errors_before) $display("NOTE: %s passed", case_name);
    else $display("NOTE: %s failed", case_name);
  endtask

  // CASES
  initial begin
    int seed;
    errors = 0;
    rst_n = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    void'($urandom(seed));

    // S1: a preload error in two streams; one repeats and is repaired at the second comparison, the
    // other meets a different export error there and is kept. A correct stream ignores a single bad export.
    case_name = "repair";
    case_mem_valid = 1'b1;
    case_parity = 1'b0;
    preload_error = '0;
    preload_error[3 * 5 +: 3] = 3'b010;
    preload_error[3 * 9 +: 3] = 3'b100;
    for (int f = 0; f < FIELDS; f++) begin
      export_given[f] = f > 0;
      export_error[f] = '0;
    end
    export_error[2][3 * 9 +: 3] = 3'b001;
    export_error[2][3 * 2 +: 3] = 3'b011;
    refill_segment = NONE;
    mute_from = 270;
    mute_to = 273;
    valid_from = NONE;
    valid_to = NONE;
    last_segment = 3 * FIELD_SEGMENTS + 2;
    run_case();
    if (model.pulse[1] != 2 || model.pulse[2] != 3) fail("repair: the case does not compare as planned");
    if (stream_wrong[2][5] == 0 || stream_wrong[3][5] != 0) fail($sformatf("repair: stream 5 wrong on %0d symbols of field 2 and %0d of field 3, expected some and none", stream_wrong[2][5], stream_wrong[3][5]));
    if (stream_wrong[3][9] == 0) fail("repair: stream 9 was reloaded although its difference changed");
    if (stream_wrong[3][2] != 0) fail("repair: stream 2 was reloaded from a single bad export");
    for (int e = 0; e < STREAMS; e++) begin
      if (e != 9 && stream_wrong[3][e] != 0) fail($sformatf("repair: stream %0d wrong on %0d symbols of field 3", e, stream_wrong[3][e]));
    end

    // S2 and S3: no preload. The first export comes for field 1, so the output stays muted through the
    // field 0 end although the interleaver has refilled. The state is loaded at the field 1 end, and the
    // output unmutes at the next field's first data segment, after the field sync's precode symbols.
    case_name = "first_load";
    case_mem_valid = 1'b0;
    case_parity = 1'b1;
    preload_error = 36'({$urandom, $urandom});
    for (int f = 0; f < FIELDS; f++) begin
      export_given[f] = f == 1;
      export_error[f] = '0;
    end
    refill_segment = FIELD_SEGMENTS;
    mute_from = NONE;
    mute_to = NONE;
    valid_from = NONE;
    valid_to = NONE;
    last_segment = 2 * FIELD_SEGMENTS + 2;
    run_case();
    if (first_unmuted_segment != 2 * FIELD_SEGMENTS + 1) fail("first_load: the output did not unmute at the first data segment after the first state load");
    if (unmuted_wrong != 0) fail("first_load: an unmuted symbol differs from the main station's");

    // S3: the state is loaded at the field 1 end but the interleaver refills only later; a short
    // MEM_VALID window unmutes before that.
    case_name = "late_refill";
    case_mem_valid = 1'b0;
    case_parity = 1'b0;
    preload_error = 36'({$urandom, $urandom});
    for (int f = 0; f < FIELDS; f++) begin
      export_given[f] = f == 1;
      export_error[f] = '0;
    end
    refill_segment = 2 * FIELD_SEGMENTS + 20;
    mute_from = NONE;
    mute_to = NONE;
    valid_from = FIELD_SEGMENTS + 150;
    valid_to = FIELD_SEGMENTS + 152;
    last_segment = 2 * FIELD_SEGMENTS + 24;
    run_case();

    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  // cycle count
  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

endmodule
