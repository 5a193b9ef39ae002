// Equalizer across gaps in the input, at 64 and 160 feedback taps, against a reference of the arithmetic.
module eq_gap_tb;

  localparam real PERIOD_NS = 8.4459;
  localparam int RESET_CYCLES = 12;
  localparam int INSTANCES = 2;
  localparam int TAPS [INSTANCES] = '{64, 160};
  localparam int FFE_TAPS = 32;
  localparam int MAX_COEFFICIENTS = FFE_TAPS + 160;
  localparam int SEG_SYMBOLS = 832;
  localparam int FIRST_POSITION = 400;
  localparam int MAX_SAMPLES = 4900;
  localparam int IDLE_CYCLES = 120;
  localparam int STEP_FFE = 10;              // STEP reset value
  localparam int STEP_DFE = 10;
  localparam int STEP_TRAIN = 8;

  // CLOCKS AND PORTS
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic [9:0]  fe_sample;
  logic        fe_valid;
  logic        fe_seg_sync;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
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
      .fe_field_sync(1'b0),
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
      .s_axi_araddr(s_axi_araddr),
      .s_axi_arvalid(s_axi_arvalid),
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

  // HISTORY CLOCK
  // The history's gated clock pulses only at edges whose gate enable was high in the low phase before,
  // so a history gate that stays open shows here even though no history register changes.
  for (genvar unit = 0; unit < INSTANCES; unit++) begin : g_history_gate
    logic enable_low_phase;

    always @(negedge clk) enable_low_phase <= g_dut[unit].dut.history_enable;

    always @(posedge g_dut[unit].dut.clk_history) begin
      if (!enable_low_phase && rst_n) fail($sformatf("%0d taps: history clock pulse with its gate enable low", TAPS[unit]));
    end
  end

  // STIMULUS
  // Random 8-level symbols with the segment sync pattern, through a main path, three echoes and some noise.
  // Sample g is sent in period g, or g + 1 from the missing fe_valid on. The last sample before each gap
  // is pushed, so that its error and with it the updates that the gap misaligns are large.
  localparam int ECHO_DELAY [3] = '{3, 17, 40};
  localparam real ECHO_GAIN [3] = '{0.1, -0.06, 0.04};
  localparam int PUSH = 26;

  int  samples;
  int  gap_sample;                           // one fe_valid missing ahead of this sample, or -1
  int  level [MAX_SAMPLES];                  // index L = 0 to 7, sample value 8 (8L - 23)
  int  sample [MAX_SAMPLES];
  bit  seg_sync [MAX_SAMPLES];
  int  period [MAX_SAMPLES];
  bit  seg_locked [MAX_SAMPLES];             // segment lock holds for this sample
  bit  known [MAX_SAMPLES];

  function automatic int nominal(input int index);
    return 8 * (8 * index - 23);
  endfunction

  function automatic void build_stimulus(input int count, input int gap);
    int syncs;
    int last_sync;
    bit locked;
    samples = count;
    gap_sample = gap;
    for (int g = 0; g < samples; g++) begin
      int position;
      position = (FIRST_POSITION + g) % SEG_SYMBOLS;
      seg_sync[g] = position == 0;
      if (position < 4) level[g] = (position == 0 || position == 3) ? 6 : 1;
      else level[g] = int'($urandom_range(7));
      period[g] = (gap < 0 || g < gap) ? g : g + 1;
    end
    for (int g = 0; g < samples; g++) begin
      real sum;
      int value;
      sum = real'(nominal(level[g]));
      foreach (ECHO_DELAY[i]) if (g >= ECHO_DELAY[i]) sum += ECHO_GAIN[i] * real'(nominal(level[g - ECHO_DELAY[i]]));
      for (int draw = 0; draw < 4; draw++) sum += real'(int'($urandom_range(8)) - 4);
      value = int'($floor(sum + 0.5));
      if (g == gap - 1 || g == samples - 1) value += PUSH;
      sample[g] = value > 511 ? 511 : (value < -512 ? -512 : value);
    end

    // Segment lock at the third sync 832 samples after the one before, dropped at the missing fe_valid.
    syncs = 0;
    last_sync = -1;
    locked = 1'b0;
    for (int g = 0; g < samples; g++) begin
      if (g == gap) begin
        locked = 1'b0;
        syncs = 0;
      end
      if (seg_sync[g] && !locked) begin
        syncs = (syncs > 0 && g - last_sync == SEG_SYMBOLS) ? syncs + 1 : 1;
        last_sync = g;
        if (syncs == 3) locked = 1'b1;
      end
      seg_locked[g] = locked;
      known[g] = locked && (FIRST_POSITION + g) % SEG_SYMBOLS < 4;
    end
  endfunction

  // REFERENCE
  // The sums, slicer, error and updates of the specification, section Equalizer arithmetic, with the
  // pairing of section Gaps in the input. The first sample after reset is not equalized, so equalizer
  // symbol i is sample i + 1. A period is empty when it holds no stored sample, which includes the sample
  // that ends an idle stretch. The update with e(i) reads both histories one position short when period
  // P(i) + 1 is empty, and the feedback taps with k mod 11 = 10 one position further when P(i) + 2 is empty
  // too. The filter of the symbol in period p sees the updates of the errors from periods up to p - 3, or
  // p - 4 on the taps whose read meets the update in one slot.
  function automatic int saturate(input longint value, input longint low, input longint high);
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  class eq_reference;
    int taps;
    int symbols;
    int error [];
    int decision [];
    int ffe_trace [FFE_TAPS][];              // tap k after the updates with errors 0 to m, at index m + 1
    int dfe_trace [][];                      // tap k at index k - 1
    bit occupied [];                         // period holds a stored sample

    function new(input int feedback_taps);
      taps = feedback_taps;
      symbols = samples - 1;
      error = new[symbols];
      decision = new[symbols];
      dfe_trace = new[taps];
      occupied = new[symbol_period(symbols - 1) + 1];
      for (int i = 0; i < symbols; i++) occupied[symbol_period(i)] = 1'b1;
      for (int k = 0; k < FFE_TAPS; k++) begin
        ffe_trace[k] = new[symbols + 1];
        ffe_trace[k][0] = k == 0 ? 32'h0040_0000 : 0;
      end
      for (int k = 0; k < taps; k++) begin
        dfe_trace[k] = new[symbols + 1];
        dfe_trace[k][0] = 0;
      end
    endfunction

    function int x(input int i);
      return i < 0 ? 0 : sample[i + 1];
    endfunction

    function int history(input int i);
      return i < 0 ? 3 : decision[i];
    endfunction

    function int symbol_period(input int i);
      return period[i + 1];
    endfunction

    function bit empty(input int p);
      return p >= occupied.size() || !occupied[p];
    endfunction

    // last error index that the filter of symbol i sees
    function int seen(input int i, input int lag);
      int m;
      m = i - 1;
      while (m >= 0 && symbol_period(m) > symbol_period(i) - 3 - lag) m--;
      return m;
    endfunction

    function bit ffe_lag(input int k);
      return k % 11 == 9 || k % 11 == 10;
    endfunction

    function bit dfe_lag(input int k);
      return k % 11 == 10 || k % 11 == 0;
    endfunction

    function void run();
      longint sum;
      int q;
      int reference;
      int e;
      int step;
      int short;
      int seen_normal;
      int seen_late;
      longint aligned;
      longint scaled;
      for (int i = 0; i < symbols; i++) begin
        seen_normal = seen(i, 0);
        seen_late = seen(i, 1);
        sum = 13856;
        for (int k = 0; k < FFE_TAPS; k++)
          sum += (longint'(ffe_trace[k][(ffe_lag(k) ? seen_late : seen_normal) + 1] >>> 8) * x(i - k)) >>> 8;
        for (int k = 1; k <= taps; k++)
          sum -= (longint'(dfe_trace[k - 1][(dfe_lag(k) ? seen_late : seen_normal) + 1] >>> 8) * (8 * history(i - k) - 23)) >>> 5;
        q = int'(signed'(sum[19:0])) >>> 6;
        decision[i] = q < 0 ? 0 : (q > 511 ? 7 : q >>> 6);
        if (known[i + 1]) decision[i] = level[i + 1];
        reference = decision[i];
        e = saturate(q - 64 * reference - 32, -2048, 2047);
        error[i] = e;

        short = int'(empty(symbol_period(i) + 1));
        step = known[i + 1] ? STEP_TRAIN : STEP_FFE;
        for (int k = 0; k < FFE_TAPS; k++) begin
          aligned = (longint'(e) * x(i - k - short) * 512) >>> step;
          ffe_trace[k][i + 1] = saturate(longint'(ffe_trace[k][i]) - ((aligned + 1) >>> 1), -32'sh0080_0000, 32'h007F_FFFF);
        end
        step = known[i + 1] ? STEP_TRAIN : STEP_DFE;
        scaled = saturate(longint'(e) <<< (15 - step), -262144, 262143);
        for (int k = 1; k <= taps; k++) begin
          int offset;
          offset = short + ((k % 11 == 10) ? int'(empty(symbol_period(i) + 2)) : 0);
          dfe_trace[k - 1][i + 1] = saturate(longint'(dfe_trace[k - 1][i])
                                             + ((scaled * (8 * history(i - k - offset) - 23) + 8) >>> 4),
                                             -32'sh0080_0000, 32'h007F_FFFF);
        end
      end
    endfunction

    // Readback index: FFE taps 0 to 31, then DFE taps 1 to taps. Before the sample that ends the stretch,
    // the updates with the last error that wait for the gate are still missing.
    function bit waiting(input int index);
      if (index < FFE_TAPS) return index % 11 == 9 || index % 11 == 10;
      return (index - FFE_TAPS + 1) % 11 inside {0, 1, 10};
    endfunction

    function int coefficient(input int index, input bit landed);
      int m;
      m = (landed || !waiting(index)) ? symbols : symbols - 1;
      if (index < FFE_TAPS) return ffe_trace[index][m];
      return dfe_trace[index - FFE_TAPS][m];
    endfunction
  endclass

  eq_reference model [INSTANCES];

  // SLICER ERROR MONITOR
  // fe_error is loaded 6 edges after the edge that takes the sample's fe_valid.
  int sample_at_edge [int];
  int error_checks [INSTANCES];
  int error_misses [INSTANCES];
  int valid_misses [INSTANCES];
  int gap_errors [INSTANCES];                // compared errors from the missing fe_valid on

  always @(negedge clk) begin
    for (int unit = 0; unit < INSTANCES; unit++) begin
      int g;
      g = sample_at_edge.exists(clk_edges - 6) ? sample_at_edge[clk_edges - 6] : -1;
      if (rst_n !== 1'b1 || model[unit] == null) continue;
      if (g >= 0 && fe_error_valid[unit] !== (seg_locked[g] && g > 0)) begin
        valid_misses[unit]++;
        fail($sformatf("%0d taps: fe_error_valid %b for sample %0d, segment lock %b", TAPS[unit], fe_error_valid[unit],
                       g, seg_locked[g]), valid_misses[unit] <= 5);
      end
      else if (g < 0 && fe_error_valid[unit] !== 1'b0) begin
        valid_misses[unit]++;
        fail($sformatf("%0d taps: fe_error_valid without a sample 6 edges earlier", TAPS[unit]), valid_misses[unit] <= 5);
      end
      if (g > 0 && fe_error_valid[unit] === 1'b1) begin
        error_checks[unit]++;
        if (gap_sample >= 0 && g >= gap_sample) gap_errors[unit]++;
        if (int'(signed'(fe_error[unit])) != model[unit].error[g - 1]) begin
          error_misses[unit]++;
          fail($sformatf("%0d taps: fe_error %0d for sample %0d (%s the missing fe_valid), reference %0d", TAPS[unit],
                         int'(signed'(fe_error[unit])), g, (gap_sample >= 0 && g >= gap_sample) ? "after" : "before",
                         model[unit].error[g - 1]),
               error_misses[unit] <= 8);
        end
      end
    end
  end

  // REGISTER READ
  // Both instances take the same address in the low phase of aclk, when ARREADY is high.
  function automatic string coefficient_name(input int index);
    return index < FFE_TAPS ? $sformatf("FFE_COEF %0d", index) : $sformatf("DFE_COEF %0d", index - FFE_TAPS + 1);
  endfunction

  task automatic read_both(input int index, output logic [31:0] value [INSTANCES], output logic [1:0] response [INSTANCES]);
    int ar_edge;
    bit answered [INSTANCES];
    while (aclk !== 1'b0 || s_axi_arready[0] !== 1'b1 || s_axi_arready[1] !== 1'b1) @(negedge clk);
    s_axi_araddr = index < FFE_TAPS ? 12'(12'h100 + 4 * index) : 12'(12'h400 + 4 * (index - FFE_TAPS));
    s_axi_arvalid = 1'b1;
    ar_edge = clk_edges + 1;
    answered = '{1'b0, 1'b0};
    value = '{32'hxxxx_xxxx, 32'hxxxx_xxxx};
    response = '{2'bxx, 2'bxx};
    while (!answered[0] || !answered[1]) begin
      @(negedge clk);
      if (clk_edges >= ar_edge) s_axi_arvalid = 1'b0;
      for (int unit = 0; unit < INSTANCES; unit++) begin
        if (!answered[unit] && aclk === 1'b0 && clk_edges > ar_edge && s_axi_rvalid[unit] === 1'b1) begin
          answered[unit] = 1'b1;
          value[unit] = s_axi_rdata[unit];
          response[unit] = s_axi_rresp[unit];
        end
      end
      if (clk_edges > ar_edge + 200) begin
        fail($sformatf("no answer to the read of %s", coefficient_name(index)));
        answered = '{1'b1, 1'b1};
      end
    end
  endtask

  // Every coefficient of both instances against its reference.
  task automatic check_coefficients(input string when, input bit landed);
    logic [31:0] value [INSTANCES];
    logic [1:0]  response [INSTANCES];
    int expected;
    int misses [INSTANCES];
    misses = '{0, 0};
    for (int index = 0; index < MAX_COEFFICIENTS; index++) begin
      read_both(index, value, response);
      for (int unit = 0; unit < INSTANCES; unit++) begin
        if (index >= FFE_TAPS + TAPS[unit]) continue;
        expected = model[unit].coefficient(index, landed);
        if (response[unit] !== 2'b00 || value[unit] !== 32'(expected)) begin
          misses[unit]++;
          fail($sformatf("%0d taps, %s: %s reads 0x%08h resp %b, reference 0x%08h", TAPS[unit], when,
                         coefficient_name(index), value[unit], response[unit], 32'(expected)), misses[unit] <= 12);
        end
      end
    end
    for (int unit = 0; unit < INSTANCES; unit++)
      $display("NOTE: %0d taps, %s: %0d of %0d coefficients differ from the reference", TAPS[unit], when, misses[unit],
               FFE_TAPS + TAPS[unit]);
  endtask

  // CASES
  // Each run starts from a core reset, adapts with segment lock and no frame lock, and ends with the front
  // end stopped and then one sample that ends the idle stretch. A run with a gap expects segment lock
  // again before it ends.
  task automatic run(input string name, input int count, input int gap);
    int nonzero;
    @(negedge clk);
    rst_n = 1'b0;
    model = '{null, null};
    sample_at_edge.delete();
    error_checks = '{0, 0};
    error_misses = '{0, 0};
    valid_misses = '{0, 0};
    gap_errors = '{0, 0};
    build_stimulus(count, gap);
    for (int unit = 0; unit < INSTANCES; unit++) begin
      eq_reference reference;
      reference = new(TAPS[unit]);
      reference.run();
      model[unit] = reference;
    end
    repeat (2 * RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);

    for (int g = 0; g < samples; g++) begin
      if (g == gap) repeat (11) @(negedge clk);
      @(negedge clk);
      fe_valid = 1'b1;
      fe_sample = 10'(sample[g]);
      fe_seg_sync = seg_sync[g];
      sample_at_edge[clk_edges + 1] = g;
      @(negedge clk);
      fe_valid = 1'b0;
      fe_seg_sync = 1'b0;
      repeat (9) @(negedge clk);
    end
    repeat (IDLE_CYCLES) @(negedge clk);
    for (int unit = 0; unit < INSTANCES; unit++) begin
      $display("NOTE: %s, %0d taps: %0d slicer errors compared, %0d after the missing fe_valid, %0d differ", name,
               TAPS[unit], error_checks[unit], gap_errors[unit], error_misses[unit]);
      nonzero = 0;
      for (int k = 1; k <= TAPS[unit]; k++) if (model[unit].dfe_trace[k - 1][model[unit].symbols] != 0) nonzero++;
      if (error_checks[unit] < 150 || (gap >= 0 && count - gap > 1000 && gap_errors[unit] < 100) || nonzero < TAPS[unit] / 2)
        fail($sformatf("%s, %0d taps: the run compared too little (%0d errors, %0d after the gap, %0d feedback taps adapted)",
                       name, TAPS[unit], error_checks[unit], gap_errors[unit], nonzero));
    end

    // stopped, with the updates that wait for the gate still missing
    check_coefficients({name, ", front end stopped"}, 1'b0);

    // one sample ends the idle stretch and lands them, then the front end stops again
    @(negedge clk);
    fe_valid = 1'b1;
    fe_sample = 10'd100;
    @(negedge clk);
    fe_valid = 1'b0;
    repeat (IDLE_CYCLES) @(negedge clk);
    check_coefficients({name, ", one sample after the stretch"}, 1'b1);
  endtask

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    fe_sample = 10'd0;
    fe_valid = 1'b0;
    fe_seg_sync = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arvalid = 1'b0;
    void'($urandom(3));
    repeat (2 * RESET_CYCLES) @(negedge clk);
    aresetn = 1'b1;

    // The stretch alone, then one missing fe_valid followed by a single sample, so that the misaligned
    // updates are the only difference, and last a missing fe_valid in a long run, up to segment lock again.
    run("stop", 2400, -1);
    run("one missing fe_valid, then stop", 2402, 2401);
    run("one missing fe_valid, then relock", MAX_SAMPLES, 2300);

    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
    $finish;
  end

endmodule
