// Coefficient reads with a front-end restart at every point of their wait.
module coef_restart_tb;

  localparam real PERIOD_NS = 8.4459;
  localparam int RESET_CYCLES = 12;
  localparam int FFE_TAPS = 32;
  localparam int DFE_TAPS = 64;
  localparam int COEFFICIENTS = FFE_TAPS + DFE_TAPS;
  localparam int SEG_SYMBOLS = 832;
  localparam int TRAIN_SYMBOLS = 2400;
  localparam int FIRST_POSITION = 400;
  localparam int IDLE_CYCLES = 30;           // more than 22, so that every restart sets the slot counter
  localparam int LATENCY_LIMIT = 40;         // aclk cycles
  localparam int RESTART_LAST = 20;          // clk edges after the AR handshake
  localparam int SWEEP [10] = '{0, 4, 9, 20, 31, 32, 41, 42, 52, 95};   // readback index, DFE tap k at 31 + k

  // CLOCKS AND PORTS
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic [9:0]  fe_sample;
  logic        fe_valid;
  logic        fe_seg_sync;
  logic [11:0] fe_error;
  logic        fe_error_valid;
  logic [11:0] uc_sample;
  logic        uc_valid;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [15:0] scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  dmr_top #(
    .DFE_TAPS(DFE_TAPS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_sample(fe_sample),
    .fe_valid(fe_valid),
    .fe_seg_sync(fe_seg_sync),
    .fe_field_sync(1'b0),
    .fe_error(fe_error),
    .fe_error_valid(fe_error_valid),
    .uc_sample(uc_sample),
    .uc_valid(uc_valid),
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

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

  // CHANNEL
  // Random 8-level symbols with the segment sync pattern, through a main path and three echoes.
  localparam int ECHO_DELAY [3] = '{3, 17, 40};
  localparam real ECHO_GAIN [3] = '{0.1, -0.06, 0.04};

  int symbol_level [];                       // v = -7 to 7, odd
  int sent;                                  // symbols sent since reset
  int last_sample_edge = -1000;

  function automatic int channel_sample(input int g);
    real sum;
    int value;
    sum = real'(32 * symbol_level[g] + 40);
    foreach (ECHO_DELAY[i]) if (g >= ECHO_DELAY[i]) sum += ECHO_GAIN[i] * real'(32 * symbol_level[g - ECHO_DELAY[i]] + 40);
    value = int'($floor(sum + 0.5));
    return value > 511 ? 511 : (value < -512 ? -512 : value);
  endfunction

  task automatic send_samples(input int count);
    int position;
    repeat (count) begin
      position = (FIRST_POSITION + sent) % SEG_SYMBOLS;
      @(negedge clk);
      fe_valid = 1'b1;
      fe_seg_sync = position == 0;
      fe_sample = 10'(channel_sample(sent));
      last_sample_edge = clk_edges + 1;
      sent++;
      @(negedge clk);
      fe_valid = 1'b0;
      fe_seg_sync = 1'b0;
      repeat (9) @(negedge clk);
    end
  endtask

  // One sample after an idle stretch, which the equalizer does not take.
  task automatic restart();
    @(negedge clk);
    fe_valid = 1'b1;
    fe_sample = 10'($urandom);
    last_sample_edge = clk_edges + 1;
    @(negedge clk);
    fe_valid = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  // REGISTER READ
  // The address goes out in the low phase of aclk, so ARREADY (high while idle) takes it at the next aclk
  // edge. A restart edge of -1 sends no sample. The latency counts aclk edges from the AR handshake to the
  // one that raised RVALID.
  function automatic logic [11:0] coefficient_address(input int index);
    return index < FFE_TAPS ? 12'(12'h100 + 4 * index) : 12'(12'h400 + 4 * (index - FFE_TAPS));
  endfunction

  function automatic string coefficient_name(input int index);
    return index < FFE_TAPS ? $sformatf("FFE_COEF %0d", index) : $sformatf("DFE_COEF %0d", index - FFE_TAPS + 1);
  endfunction

  int worst_latency = 0;

  task automatic read_coefficient(input int index, input int restart_edge, output logic [31:0] value,
                                  output logic [1:0] response, output int latency);
    int ar_edge;
    bit answered;
    while (aclk !== 1'b0 || s_axi_arready !== 1'b1) @(negedge clk);
    s_axi_araddr = coefficient_address(index);
    s_axi_arvalid = 1'b1;
    ar_edge = clk_edges + 1;
    answered = 1'b0;
    latency = -1;
    while (!answered || clk_edges < restart_edge + 1) begin
      fe_valid = clk_edges + 1 == restart_edge;
      if (fe_valid) begin
        fe_sample = 10'($urandom);
        last_sample_edge = restart_edge;
      end
      if (clk_edges >= ar_edge) s_axi_arvalid = 1'b0;
      if (!answered && aclk === 1'b0 && clk_edges > ar_edge && s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        value = s_axi_rdata;
        response = s_axi_rresp;
        latency = (clk_edges - 1 - ar_edge) / 2;
      end
      if (!answered && clk_edges > ar_edge + 4 * LATENCY_LIMIT) begin
        fail($sformatf("no RVALID within %0d aclk cycles of the read of %s", 2 * LATENCY_LIMIT, coefficient_name(index)));
        answered = 1'b1;
        value = 32'hxxxx_xxxx;
        response = 2'bxx;
      end
      @(negedge clk);
    end
    fe_valid = 1'b0;
  endtask

  // Read alone, after the front end has been idle long enough.
  task automatic read_alone(input int index, output logic [31:0] value);
    logic [1:0] response;
    int latency;
    read_coefficient(index, -1, value, response, latency);
    if (response !== 2'b00) fail($sformatf("%s read alone answered %b", coefficient_name(index), response));
    if (latency > worst_latency) worst_latency = latency;
  endtask

  logic [31:0] snapshot [COEFFICIENTS];

  task automatic read_all(input string when, input bit compare);
    logic [31:0] value;
    int changed;
    changed = 0;
    for (int index = 0; index < COEFFICIENTS; index++) begin
      read_alone(index, value);
      if (compare && value !== snapshot[index]) begin
        changed++;
        fail($sformatf("%s %s reads 0x%08h, 0x%08h before the restarts", when, coefficient_name(index), value,
                       snapshot[index]), changed <= 12);
      end
      if (!compare) snapshot[index] = value;
    end
    if (compare) $display("NOTE: %0d of %0d coefficients changed %s", changed, COEFFICIENTS, when);
  endtask

  // CASES
  initial begin
    logic [31:0] value;
    logic [1:0]  response;
    int latency;
    int restart_edge;
    int reads;
    int wrong_reads;
    int changes;
    logic [31:0] earlier;
    logic [31:0] later;
    int nonzero;
    rst_n = 1'b0;
    aresetn = 1'b0;
    fe_sample = 10'd0;
    fe_valid = 1'b0;
    fe_seg_sync = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arvalid = 1'b0;
    sent = 0;
    void'($urandom(5));
    symbol_level = new[TRAIN_SYMBOLS];
    for (int g = 0; g < TRAIN_SYMBOLS; g++) begin
      int position;
      position = (FIRST_POSITION + g) % SEG_SYMBOLS;
      if (position < 4) symbol_level[g] = (position == 0 || position == 3) ? 5 : -5;
      else symbol_level[g] = 2 * int'($urandom_range(7)) - 7;
    end
    idle(2 * RESET_CYCLES);
    rst_n = 1'b1;
    aresetn = 1'b1;
    idle(40);

    // adaptation, then one sample that lands the updates left waiting
    send_samples(TRAIN_SYMBOLS);
    idle(IDLE_CYCLES + 20);
    restart();
    idle(IDLE_CYCLES + 20);
    read_all("", 1'b0);
    nonzero = 0;
    for (int index = 1; index < COEFFICIENTS; index++) if (snapshot[index] != 32'd0) nonzero++;
    $display("NOTE: %0d samples sent, %0d of %0d coefficients other than FFE_COEF 0 are not 0", sent, nonzero,
             COEFFICIENTS - 1);
    if (nonzero < COEFFICIENTS / 2) fail("the equalizer did not adapt, so the reads below prove little");

    // A restart at every edge of the wait, at every phase of the slot counter against the AR handshake.
    // Each read in flight is compared with the same coefficient read alone just before and just after it.
    reads = 0;
    wrong_reads = 0;
    changes = 0;
    foreach (SWEEP[i]) begin
      read_alone(SWEEP[i], earlier);
      if (earlier !== snapshot[SWEEP[i]])
        fail($sformatf("%s reads 0x%08h alone, 0x%08h before the restarts", coefficient_name(SWEEP[i]), earlier,
                       snapshot[SWEEP[i]]));
      for (int phase = 0; phase < 11; phase++) begin
        for (int offset = 0; offset <= RESTART_LAST; offset++) begin
          while (clk_edges < last_sample_edge + IDLE_CYCLES || aclk !== 1'b0
                 || (clk_edges + 1 - last_sample_edge) % 11 != phase) @(negedge clk);
          restart_edge = clk_edges + 1 + offset;
          read_coefficient(SWEEP[i], restart_edge, value, response, latency);
          reads++;
          if (latency > worst_latency) worst_latency = latency;
          if (response !== 2'b00 || value !== earlier || latency > LATENCY_LIMIT) begin
            wrong_reads++;
            fail($sformatf("%s, restart %0d edges after AR at slot phase %0d: 0x%08h resp %b after %0d aclk cycles, 0x%08h alone",
                           coefficient_name(SWEEP[i]), offset, phase, value, response, latency, earlier), wrong_reads <= 12);
          end
          idle(IDLE_CYCLES);
          read_alone(SWEEP[i], later);
          if (later !== earlier) begin
            changes++;
            fail($sformatf("%s changed from 0x%08h to 0x%08h across a restart %0d edges after AR at slot phase %0d",
                           coefficient_name(SWEEP[i]), earlier, later, offset, phase), changes <= 12);
          end
          earlier = later;
        end

        // the same restart with no read in flight
        while (clk_edges < last_sample_edge + IDLE_CYCLES) @(negedge clk);
        restart();
        idle(IDLE_CYCLES);
        read_alone(SWEEP[i], later);
        if (later !== earlier) begin
          changes++;
          fail($sformatf("%s changed from 0x%08h to 0x%08h across a restart with no read in flight",
                         coefficient_name(SWEEP[i]), earlier, later));
        end
        earlier = later;
      end
    end
    $display("NOTE: %0d reads with a restart in flight, %0d wrong, %0d changed the coefficient", reads, wrong_reads,
             changes);
    read_all("across the restarts", 1'b1);

    $display("NOTE: worst coefficient read latency %0d aclk cycles", worst_latency);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
    $finish;
  end

endmodule
