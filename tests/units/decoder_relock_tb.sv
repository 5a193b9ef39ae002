// Trellis write-backs and slicer errors across a lock loss and relock, at several feedback tap counts.
module decoder_relock_tb;

  import dmr_pkg::*;

  localparam real PERIOD_NS = 8.4459;
  localparam int RESET_CYCLES = 12;
  localparam int INSTANCES = 6;
  localparam int TAPS [INSTANCES] = '{64, 65, 66, 96, 100, 160};
  localparam int FFE_TAPS = 32;
  localparam int FIRST_SEGMENT = FIELD_SEGMENTS - 4;         // segment 309 of field 0
  localparam int FIRST_POSITION = 500;
  localparam int DROP_SEGMENT = FIELD_SEGMENTS + 4;          // data segment 3 of field 1, the lock field
  localparam int DROP_POSITION = 400;
  localparam int LAST_SEGMENT = 2 * FIELD_SEGMENTS + 4;      // data segment 3 of field 2, the relock field
  localparam int FIRST_SYMBOL = FIRST_SEGMENT * SEG_SYMBOLS + FIRST_POSITION;
  localparam int DROP_SYMBOL = DROP_SEGMENT * SEG_SYMBOLS + DROP_POSITION;
  localparam int BASE_SYMBOL = FIRST_SEGMENT * SEG_SYMBOLS;
  localparam int END_SYMBOL = (LAST_SEGMENT + 1) * SEG_SYMBOLS;
  localparam int ECHO_DELAY = 20;
  localparam real ECHO_GAIN = 0.03;
  localparam int STEP_FFE = 10;              // STEP reset value
  localparam int STEP_DFE = 10;
  localparam int STEP_TRAIN = 8;
  localparam int MIN_CHECKS = 1000;
  localparam int IDLE_CYCLES = 200;

  // CLOCKS AND PORTS
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic [9:0]  fe_sample;
  logic        fe_valid;
  logic        fe_seg_sync;
  logic        fe_field_sync;
  logic [11:0] fe_error [INSTANCES];
  logic        fe_error_valid [INSTANCES];
  logic [11:0] uc_sample [INSTANCES];
  logic        uc_valid [INSTANCES];
  logic        s_axi_awready [INSTANCES];
  logic        s_axi_wready [INSTANCES];
  logic [1:0]  s_axi_bresp [INSTANCES];
  logic        s_axi_bvalid [INSTANCES];
  logic        s_axi_arready [INSTANCES];
  logic [31:0] s_axi_rdata [INSTANCES];
  logic [1:0]  s_axi_rresp [INSTANCES];
  logic        s_axi_rvalid [INSTANCES];
  logic [15:0] scan_out [INSTANCES];
  logic        mbist_done [INSTANCES];
  logic        mbist_fail [INSTANCES];

  for (genvar unit = 0; unit < INSTANCES; unit++) begin : g_dut
    dmr_top #(
      .DFE_TAPS(TAPS[unit])
    ) dut (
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
      .s_axi_awaddr(12'd0),
      .s_axi_awvalid(1'b0),
      .s_axi_awready(s_axi_awready[unit]),
      .s_axi_wdata(32'd0),
      .s_axi_wstrb(4'd0),
      .s_axi_wvalid(1'b0),
      .s_axi_wready(s_axi_wready[unit]),
      .s_axi_bresp(s_axi_bresp[unit]),
      .s_axi_bvalid(s_axi_bvalid[unit]),
      .s_axi_bready(1'b1),
      .s_axi_araddr(12'd0),
      .s_axi_arvalid(1'b0),
      .s_axi_arready(s_axi_arready[unit]),
      .s_axi_rdata(s_axi_rdata[unit]),
      .s_axi_rresp(s_axi_rresp[unit]),
      .s_axi_rvalid(s_axi_rvalid[unit]),
      .s_axi_rready(1'b1),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(16'd0),
      .scan_out(scan_out[unit]),
      .mbist_en(1'b0),
      .mbist_done(mbist_done[unit]),
      .mbist_fail(mbist_fail[unit])
    );
  end

  // aclk runs at half the rate of clk, with its edges on rising edges of clk
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0 * 1ns);
      aclk = ~aclk;
      clk = 1'b1;
      #(PERIOD_NS / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  // Inputs change on falling edges of clk. At the falling edge after rising edge N, clk_edges is N and an
  // input set there is taken at edge N + 1.
  int clk_edges = 0;

  always @(posedge clk) clk_edges++;

  int errors = 0;

  function automatic void fail(input string text, input bit shown = 1'b1);
    errors++;
    if (shown) $display("ERROR at edge %0d: %s", clk_edges, text);
  endfunction

  // STATION
  // Level index L = 0 to 7 (v = 2L - 7) of every station symbol from the start of segment 309 of field 0.
  // The field parity is the field number modulo 2, so the lock field inverts its middle PN63.
  int station_level [];

  function automatic int field_of(input int symbol);
    return symbol / (FIELD_SEGMENTS * SEG_SYMBOLS);
  endfunction

  function automatic int segment_of(input int symbol);
    return (symbol / SEG_SYMBOLS) % FIELD_SEGMENTS;
  endfunction

  function automatic int position_of(input int symbol);
    return symbol % SEG_SYMBOLS;
  endfunction

  function automatic bit data_symbol(input int symbol);
    return segment_of(symbol) != 0 && position_of(symbol) >= 4;
  endfunction

  function automatic int sent_level(input int symbol);
    return station_level[symbol - BASE_SYMBOL];
  endfunction

  function automatic string place(input int symbol);
    if (segment_of(symbol) == 0)
      return $sformatf("field %0d sync segment position %0d", field_of(symbol), position_of(symbol));
    return $sformatf("field %0d data segment %0d position %0d", field_of(symbol), segment_of(symbol) - 1,
                     position_of(symbol));
  endfunction

  function automatic void build_station();
    bit [2:0] state [12];
    foreach (state[e]) state[e] = 3'($urandom_range(7));
    station_level = new[END_SYMBOL - BASE_SYMBOL];
    for (int symbol = BASE_SYMBOL; symbol < END_SYMBOL; symbol++) begin
      int position;
      int segment;
      int v;
      position = position_of(symbol);
      segment = segment_of(symbol);
      if (position < 4) begin
        v = segment_sync_level(position);
      end else if (segment == 0 && position < PRECODE_FIRST) begin
        v = field_sync_level(position, bit'(field_of(symbol) % 2));
      end else if (segment == 0) begin
        v = 2 * sent_level(symbol - SEG_SYMBOLS) - 7;
      end else begin
        int e;
        bit x2;
        bit x1;
        bit z2;
        e = encoder_of(position - 4, segment - 1);
        x2 = 1'($urandom_range(1));
        x1 = 1'($urandom_range(1));
        z2 = x2 ^ state[e][2];
        v = 2 * (4 * int'(z2) + 2 * int'(x1) + int'(state[e][0])) - 7;
        state[e] = {z2, state[e][0], x1 ^ state[e][1]};
      end
      station_level[symbol - BASE_SYMBOL] = (v + 7) / 2;
    end
  endfunction

  // FRONT END
  // Sample g carries station symbol FIRST_SYMBOL + g, one later from the missing fe_valid on, because the
  // front end loses the symbol whose valid it skips. Its slot counts as a period without a sample.
  int samples;
  int gap_sample;
  int sample_symbol [];
  int sample_value [];
  int sample_period [];
  bit seg_locked [];                         // segment lock holds for this sample
  bit known [];                              // reference level known, so the training step applies
  bit position_known [];                     // sliced with the frame position known
  int lock_sample [2];                       // sample that declares frame lock

  function automatic int nominal(input int index);
    return 8 * (8 * index - 23);
  endfunction

  function automatic void build_samples();
    int syncs;
    int last_sync;
    bit locked;
    bit field_found;
    bit parity_known;
    int locks;
    samples = END_SYMBOL - FIRST_SYMBOL - 1;
    gap_sample = DROP_SYMBOL - FIRST_SYMBOL;
    sample_symbol = new[samples];
    sample_value = new[samples];
    sample_period = new[samples];
    seg_locked = new[samples];
    known = new[samples];
    position_known = new[samples];
    for (int g = 0; g < samples; g++) begin
      real sum;
      int value;
      sample_symbol[g] = FIRST_SYMBOL + g + int'(g >= gap_sample);
      sample_period[g] = g + int'(g >= gap_sample);
      sum = real'(nominal(sent_level(sample_symbol[g])))
            + ECHO_GAIN * real'(nominal(sent_level(sample_symbol[g] - ECHO_DELAY)))
            + real'(int'($urandom_range(2000)) - 1000) / 1000.0;
      value = int'($floor(sum + 0.5));
      sample_value[g] = value > 511 ? 511 : (value < -512 ? -512 : value);
    end

    // Segment lock at the third sync 832 samples after the one before, lost at the missing fe_valid. The
    // frame position is known from a field sync under segment lock, the parity from position 700 on.
    syncs = 0;
    last_sync = -1;
    locked = 1'b0;
    field_found = 1'b0;
    parity_known = 1'b0;
    locks = 0;
    for (int g = 0; g < samples; g++) begin
      int symbol;
      int position;
      bit middle;
      symbol = sample_symbol[g];
      position = position_of(symbol);
      if (g == gap_sample) begin
        locked = 1'b0;
        field_found = 1'b0;
        parity_known = 1'b0;
        syncs = 0;
      end
      if (position == 0 && !locked) begin
        syncs = (syncs > 0 && g - last_sync == SEG_SYMBOLS) ? syncs + 1 : 1;
        last_sync = g;
        if (syncs == 3) locked = 1'b1;
      end
      if (locked && position == 0 && segment_of(symbol) == 0) field_found = 1'b1;
      middle = position >= PN63B_FIRST && position < PN63C_FIRST;
      seg_locked[g] = locked;
      position_known[g] = field_found;
      known[g] = (locked && position < 4)
                 || (field_found && segment_of(symbol) == 0 && position >= PN511_FIRST && position < MODE_FIRST
                     && (parity_known || !middle));
      if (field_found && segment_of(symbol) == 0 && position == FRAME_LOCK_SYMBOL && !parity_known) begin
        if (locks < 2) lock_sample[locks] = g;
        locks++;
        parity_known = 1'b1;
      end
    end
    if (locks != 2) fail($sformatf("stimulus: %0d frame locks planned instead of 2", locks));
  endfunction

  // REFERENCE
  // The sums, slicer, error and updates of the specification, section Equalizer arithmetic, with the
  // pairing of section Gaps in the input, and every history entry at the level sent. The first sample
  // after reset is not equalized, so equalizer symbol i is sample i + 1. Taps whose read meets the update
  // in one slot see the errors one period later, so those taps and the others are brought up to date
  // separately.
  function automatic int saturate(input longint value, input longint low, input longint high);
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  class eq_reference;
    int taps;
    int symbols;
    int error [];                            // per sample
    int slicer_misses;
    int ffe [FFE_TAPS];
    int dfe [];
    int error_of [];                         // per equalizer symbol
    int normal_done;
    int late_done;

    function new(input int feedback_taps);
      taps = feedback_taps;
      symbols = samples - 1;
      error = new[samples];
      error_of = new[symbols];
      dfe = new[taps];
      foreach (ffe[k]) ffe[k] = k == 0 ? 32'h0040_0000 : 0;
      foreach (dfe[k]) dfe[k] = 0;
      normal_done = -1;
      late_done = -1;
      slicer_misses = 0;
    endfunction

    function int x(input int i);
      return i < 0 ? 0 : sample_value[i + 1];
    endfunction

    function int history(input int i);
      return i < 0 ? 3 : sent_level(sample_symbol[i + 1]);
    endfunction

    function int period(input int i);
      return sample_period[i + 1];
    endfunction

    // the slot of the missing fe_valid, and every period after the last sample
    function bit empty(input int p);
      return p == sample_period[gap_sample] - 1 || p > sample_period[samples - 1];
    endfunction

    function int seen(input int i, input int lag);
      int m;
      m = i - 1;
      while (m >= 0 && period(m) > period(i) - 3 - lag) m--;
      return m;
    endfunction

    function bit ffe_lag(input int k);
      return k % 11 == 9 || k % 11 == 10;
    endfunction

    function bit dfe_lag(input int k);
      return k % 11 == 10 || k % 11 == 0;
    endfunction

    function void update(input int m, input bit lag);
      int e;
      int step;
      int behind;
      longint aligned;
      longint scaled;
      e = error_of[m];
      behind = int'(empty(period(m) + 1));
      step = known[m + 1] ? STEP_TRAIN : STEP_FFE;
      for (int k = 0; k < FFE_TAPS; k++) begin
        if (ffe_lag(k) != lag) continue;
        aligned = (longint'(e) * x(m - k - behind) * 512) >>> step;
        ffe[k] = saturate(longint'(ffe[k]) - ((aligned + 1) >>> 1), -32'sh0080_0000, 32'h007F_FFFF);
      end
      step = known[m + 1] ? STEP_TRAIN : STEP_DFE;
      scaled = saturate(longint'(e) <<< (15 - step), -262144, 262143);
      for (int k = 1; k <= taps; k++) begin
        int offset;
        if (dfe_lag(k) != lag) continue;
        offset = behind + ((k % 11 == 10) ? int'(empty(period(m) + 2)) : 0);
        dfe[k - 1] = saturate(longint'(dfe[k - 1]) + ((scaled * (8 * history(m - k - offset) - 23) + 8) >>> 4),
                              -32'sh0080_0000, 32'h007F_FFFF);
      end
    endfunction

    function void run();
      longint sum;
      int q;
      int decision;
      int target;
      int seen_normal;
      int seen_late;
      for (int i = 0; i < symbols; i++) begin
        seen_normal = seen(i, 0);
        seen_late = seen(i, 1);
        while (normal_done < seen_normal) begin
          normal_done++;
          update(normal_done, 1'b0);
        end
        while (late_done < seen_late) begin
          late_done++;
          update(late_done, 1'b1);
        end
        sum = 13856;
        for (int k = 0; k < FFE_TAPS; k++) sum += (longint'(ffe[k] >>> 8) * x(i - k)) >>> 8;
        for (int k = 1; k <= taps; k++) sum -= (longint'(dfe[k - 1] >>> 8) * (8 * history(i - k) - 23)) >>> 5;
        q = int'(signed'(sum[19:0])) >>> 6;
        decision = q < 0 ? 0 : (q > 511 ? 7 : q >>> 6);
        if (decision != history(i)) slicer_misses++;
        target = known[i + 1] ? history(i) : decision;
        error_of[i] = saturate(q - 64 * target - 32, -2048, 2047);
        error[i + 1] = error_of[i];
      end
    endfunction
  endclass

  eq_reference model [INSTANCES];

  // SENT SAMPLES BY EDGE AND TAG
  // The tag of sample g is its sample count, g + 1, modulo 2^16.
  int sample_at_edge [int];
  int tag_sample [65536];
  int taken_sample = -1;
  int taken_edge = -1;

  // LOCK MONITOR
  // Frame lock must rise one edge after the port takes the sample at position 700 of each planned lock.
  int locks [INSTANCES];

  for (genvar unit = 0; unit < INSTANCES; unit++) begin : g_lock
    logic frame_lock_last = 1'b0;

    always @(negedge clk) begin
      logic frame_lock;
      frame_lock = g_dut[unit].dut.frame_lock;
      if (rst_n === 1'b1 && frame_lock === 1'b1 && frame_lock_last !== 1'b1) begin
        if (locks[unit] >= 2 || taken_sample != lock_sample[locks[unit]] || clk_edges != taken_edge + 1)
          fail($sformatf("%0d taps: frame lock %0d rises one edge after sample %0d (%s) was taken %0d edges ago",
                         TAPS[unit], locks[unit] + 1, taken_sample, place(sample_symbol[taken_sample]),
                         clk_edges - taken_edge));
        else
          $display("NOTE: %0d taps: frame lock %0d at %s", TAPS[unit], locks[unit] + 1,
                   place(sample_symbol[taken_sample]));
        locks[unit]++;
      end
      frame_lock_last = frame_lock;
    end
  end

  // SLICER AND WRITE-BACK MONITOR
  // eq_valid comes 6 edges after the edge that takes the sample, with the slicer's own decision, which the
  // history takes unless the level is known. Every trellis_dec write-back is compared with the level sent
  // and with that decision, counted by the number of frame locks so far.
  int slicer_level [INSTANCES][65536];
  int slicer_checks [INSTANCES];
  int slicer_misses [INSTANCES];
  int tag_misses [INSTANCES];
  int fix_checks [INSTANCES][3];
  int fix_sent_misses [INSTANCES][3];
  int fix_slicer_misses [INSTANCES][3];
  int fix_other [INSTANCES];
  int fix_unknown [INSTANCES];

  for (genvar unit = 0; unit < INSTANCES; unit++) begin : g_fix
    logic        fix_valid_last = 1'b0;
    logic [15:0] fix_tag_last = '0;

    always @(negedge clk) begin
      logic        fix_valid;
      logic [15:0] fix_tag;
      int          fix_level;
      int          g;
      int          symbol;
      int          phase;
      if (rst_n === 1'b1 && g_dut[unit].dut.eq_valid === 1'b1) begin
        g = sample_at_edge.exists(clk_edges - 6) ? sample_at_edge[clk_edges - 6] : -1;
        if (g < 0 || g_dut[unit].dut.eq_tag !== 16'(g + 1)) begin
          tag_misses[unit]++;
          fail($sformatf("%0d taps: eq_valid with tag %0d, sample %0d taken 6 edges earlier", TAPS[unit],
                         g_dut[unit].dut.eq_tag, g), tag_misses[unit] <= 5);
        end else begin
          slicer_level[unit][g_dut[unit].dut.eq_tag] = int'(g_dut[unit].dut.eq_level);
          slicer_checks[unit]++;
          if (int'(g_dut[unit].dut.eq_level) != sent_level(sample_symbol[g])) begin
            slicer_misses[unit]++;
            fail($sformatf("%0d taps: slicer decides %0d at %s, level %0d sent", TAPS[unit], g_dut[unit].dut.eq_level,
                           place(sample_symbol[g]), sent_level(sample_symbol[g])), slicer_misses[unit] <= 5);
          end
        end
      end

      fix_valid = g_dut[unit].dut.u_trellis.fix_valid;
      fix_tag = g_dut[unit].dut.u_trellis.fix_tag;
      fix_level = int'(g_dut[unit].dut.u_trellis.fix_level);
      if (rst_n === 1'b1 && fix_valid === 1'b1 && (fix_valid_last !== 1'b1 || fix_tag !== fix_tag_last)) begin
        g = tag_sample[fix_tag];
        phase = locks[unit] > 2 ? 2 : locks[unit];
        if (g < 0) begin
          fail($sformatf("%0d taps: write-back with tag %0d of no sample sent", TAPS[unit], fix_tag));
        end else begin
          symbol = sample_symbol[g];
          fix_checks[unit][phase]++;
          if (!data_symbol(symbol)) begin
            fix_other[unit]++;
            fail($sformatf("%0d taps: write-back of %s, not a data symbol", TAPS[unit], place(symbol)),
                 fix_other[unit] <= 5);
          end
          if (!position_known[g]) begin
            fix_unknown[unit]++;
            fail($sformatf("%0d taps: write-back of %s, sliced without the frame position", TAPS[unit], place(symbol)),
                 fix_unknown[unit] <= 5);
          end
          if (fix_level != sent_level(symbol)) begin
            fix_sent_misses[unit][phase]++;
            fail($sformatf("%0d taps, lock %0d: write-back level %0d at %s, level %0d sent", TAPS[unit], phase,
                           fix_level, place(symbol), sent_level(symbol)), fix_sent_misses[unit][phase] <= 8);
          end
          if (fix_level != slicer_level[unit][fix_tag]) begin
            fix_slicer_misses[unit][phase]++;
            fail($sformatf("%0d taps, lock %0d: write-back level %0d at %s, slicer decided %0d", TAPS[unit], phase,
                           fix_level, place(symbol), slicer_level[unit][fix_tag]), fix_slicer_misses[unit][phase] <= 8);
          end
        end
      end
      fix_valid_last = fix_valid;
      fix_tag_last = fix_tag;
    end
  end

  // SLICER ERROR MONITOR
  // fe_error is loaded 6 edges after the edge that takes the sample's fe_valid, and only under segment lock.
  int error_checks [INSTANCES][3];
  int error_misses [INSTANCES][3];
  int valid_misses [INSTANCES];
  int first_miss [INSTANCES];

  always @(negedge clk) begin
    int g;
    g = sample_at_edge.exists(clk_edges - 6) ? sample_at_edge[clk_edges - 6] : -1;
    for (int unit = 0; unit < INSTANCES; unit++) begin
      int phase;
      if (rst_n !== 1'b1 || model[unit] == null) continue;
      phase = locks[unit] > 2 ? 2 : locks[unit];
      if (g >= 0 && fe_error_valid[unit] !== (seg_locked[g] && g > 0)) begin
        valid_misses[unit]++;
        fail($sformatf("%0d taps: fe_error_valid %b at %s, segment lock %b", TAPS[unit], fe_error_valid[unit],
                       place(sample_symbol[g]), seg_locked[g]), valid_misses[unit] <= 5);
      end else if (g < 0 && fe_error_valid[unit] !== 1'b0) begin
        valid_misses[unit]++;
        fail($sformatf("%0d taps: fe_error_valid without a sample 6 edges earlier", TAPS[unit]), valid_misses[unit] <= 5);
      end
      if (g > 0 && fe_error_valid[unit] === 1'b1) begin
        error_checks[unit][phase]++;
        if (int'(signed'(fe_error[unit])) != model[unit].error[g]) begin
          error_misses[unit][phase]++;
          if (first_miss[unit] < 0) first_miss[unit] = g;
          fail($sformatf("%0d taps, lock %0d: fe_error %0d at %s, reference %0d", TAPS[unit], phase,
                         int'(signed'(fe_error[unit])), place(sample_symbol[g]), model[unit].error[g]),
               error_misses[unit][phase] <= 8);
        end
      end
    end
    if (sample_at_edge.exists(clk_edges - 7)) sample_at_edge.delete(clk_edges - 7);
  end

  // RUN
  task automatic send_samples();
    for (int g = 0; g < samples; g++) begin
      int symbol;
      symbol = sample_symbol[g];
      if (g == gap_sample) repeat (11) @(negedge clk);
      @(negedge clk);
      fe_valid = 1'b1;
      fe_sample = 10'(sample_value[g]);
      fe_seg_sync = position_of(symbol) == 0;
      fe_field_sync = position_of(symbol) == 0 && segment_of(symbol) == 0;
      sample_at_edge[clk_edges + 1] = g;
      tag_sample[(g + 1) % 65536] = g;
      taken_sample = g;
      taken_edge = clk_edges + 1;
      @(negedge clk);
      fe_valid = 1'b0;
      fe_seg_sync = 1'b0;
      fe_field_sync = 1'b0;
      repeat (9) @(negedge clk);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    fe_sample = 10'd0;
    fe_valid = 1'b0;
    fe_seg_sync = 1'b0;
    fe_field_sync = 1'b0;
    foreach (tag_sample[tag]) tag_sample[tag] = -1;
    for (int unit = 0; unit < INSTANCES; unit++) begin
      model[unit] = null;
      locks[unit] = 0;
      slicer_checks[unit] = 0;
      slicer_misses[unit] = 0;
      tag_misses[unit] = 0;
      fix_other[unit] = 0;
      fix_unknown[unit] = 0;
      valid_misses[unit] = 0;
      first_miss[unit] = -1;
      for (int phase = 0; phase < 3; phase++) begin
        fix_checks[unit][phase] = 0;
        fix_sent_misses[unit][phase] = 0;
        fix_slicer_misses[unit][phase] = 0;
        error_checks[unit][phase] = 0;
        error_misses[unit][phase] = 0;
      end
    end
    void'($urandom(11));
    build_station();
    build_samples();
    for (int unit = 0; unit < INSTANCES; unit++) begin
      eq_reference built;
      built = new(TAPS[unit]);
      built.run();
      if (built.slicer_misses != 0)
        fail($sformatf("%0d taps: the reference slicer misses %0d levels sent, so the channel is not clean",
                       TAPS[unit], built.slicer_misses));
      model[unit] = built;
    end
    $display("NOTE: %0d samples from %s, fe_valid missing before %s", samples, place(sample_symbol[0]),
             place(sample_symbol[gap_sample]));

    repeat (2 * RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (40) @(negedge clk);
    send_samples();
    repeat (IDLE_CYCLES) @(negedge clk);

    // REPORT
    for (int unit = 0; unit < INSTANCES; unit++) begin
      $display("NOTE: %0d taps: %0d slicer decisions, %0d differ from the level sent", TAPS[unit], slicer_checks[unit],
               slicer_misses[unit]);
      $display("NOTE: %0d taps, before frame lock: %0d write-backs, %0d slicer errors compared, %0d off the reference",
               TAPS[unit], fix_checks[unit][0], error_checks[unit][0], error_misses[unit][0]);
      for (int phase = 1; phase < 3; phase++)
        $display("NOTE: %0d taps, from frame lock %0d: %0d write-backs checked, %0d differ from the level sent, %0d from the slicer, %0d slicer errors compared, %0d off the reference",
                 TAPS[unit], phase, fix_checks[unit][phase], fix_sent_misses[unit][phase],
                 fix_slicer_misses[unit][phase], error_checks[unit][phase], error_misses[unit][phase]);
      $display("NOTE: %0d taps: %0d write-backs of other than data symbols, %0d of symbols sliced without the frame position",
               TAPS[unit], fix_other[unit], fix_unknown[unit]);
      if (first_miss[unit] >= 0)
        $display("NOTE: %0d taps: first fe_error off the reference at %s", TAPS[unit],
                 place(sample_symbol[first_miss[unit]]));
      if (locks[unit] != 2) fail($sformatf("%0d taps: %0d frame locks instead of 2", TAPS[unit], locks[unit]));
      for (int phase = 1; phase < 3; phase++) begin
        if (fix_checks[unit][phase] < MIN_CHECKS || error_checks[unit][phase] < MIN_CHECKS)
          fail($sformatf("%0d taps: after lock %0d only %0d write-backs and %0d slicer errors were checked",
                         TAPS[unit], phase, fix_checks[unit][phase], error_checks[unit][phase]));
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
    $finish;
  end

endmodule
