// Latency bound of coefficient reads with a front-end restart at every point of their wait.
module eq_read_bound_tb;

  localparam real PERIOD_NS = 8.4459;
  localparam int RESET_CYCLES = 12;
  localparam int FFE_TAPS = 32;
  localparam int DFE_TAPS = 64;
  localparam int COEFFICIENTS = FFE_TAPS + DFE_TAPS;
  localparam int TRAIN_SAMPLES = 600;
  localparam int IDLE_CYCLES = 30;           // more than 22, so that every restart sets the slot counter
  localparam int RESTART_LAST = 30;          // clk edges after the AR handshake
  localparam int BOUND = 16;                 // aclk cycles from AR to RVALID, one more with a write first
  localparam logic [11:0] ADDR_UNMAPPED = 12'h030;

  // CLOCKS AND PORTS
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic [9:0]  fe_sample;
  logic        fe_valid;
  logic [11:0] fe_error;
  logic        fe_error_valid;
  logic [11:0] uc_sample;
  logic        uc_valid;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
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
    .fe_seg_sync(1'b0),
    .fe_field_sync(1'b0),
    .fe_error(fe_error),
    .fe_error_valid(fe_error_valid),
    .uc_sample(uc_sample),
    .uc_valid(uc_valid),
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awaddr(ADDR_UNMAPPED),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'hffff_ffff),
    .s_axi_wstrb(4'hf),
    .s_axi_wvalid(s_axi_wvalid),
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

  // Inputs change on falling edges of clk and are taken at the next rising edge.
  int clk_edges = 0;
  int aclk_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge aclk) aclk_edges++;

  int errors = 0;

  function automatic void fail(input string text, input bit shown = 1'b1);
    errors++;
    if (shown) $display("ERROR at edge %0d: %s", clk_edges, text);
  endfunction

  // STIMULUS
  // Random 8-level symbols through a main path and two echoes, so that both sections adapt.
  int history [40];

  function automatic int channel_sample();
    int level;
    real value;
    level = int'($urandom_range(7));
    for (int i = 39; i > 0; i--) history[i] = history[i-1];
    history[0] = 8 * (8 * level - 23);
    value = real'(history[0]) + 0.12 * real'(history[5]) - 0.07 * real'(history[23]) + real'(int'($urandom_range(6)) - 3);
    return int'($floor(value + 0.5));
  endfunction

  task automatic send_samples(input int count);
    repeat (count) begin
      @(negedge clk);
      fe_valid = 1'b1;
      fe_sample = 10'(channel_sample());
      @(negedge clk);
      fe_valid = 1'b0;
      repeat (9) @(negedge clk);
    end
  endtask

  // REGISTER READ
  // The request goes out in the low phase of aclk, so the next aclk edge takes it. A write to an unmapped
  // address can go out with it, which the register file serves first. A restart edge of -1 sends no
  // sample. The latency counts aclk edges from the AR handshake to the edge that raises RVALID.
  function automatic logic [11:0] coefficient_address(input int index);
    return index < FFE_TAPS ? 12'(12'h100 + 4 * index) : 12'(12'h400 + 4 * (index - FFE_TAPS));
  endfunction

  function automatic string coefficient_name(input int index);
    return index < FFE_TAPS ? $sformatf("FFE_COEF %0d", index) : $sformatf("DFE_COEF %0d", index - FFE_TAPS + 1);
  endfunction

  task automatic read_coefficient(input int index, input bit with_write, input int restart_offset,
                                  output logic [31:0] value, output logic [1:0] response, output int latency);
    int ar_clk;
    int ar_aclk;
    int restart_edge;
    bit answered;
    bit written;
    while (aclk !== 1'b0 || s_axi_arready !== 1'b1 || s_axi_awready !== 1'b1) @(negedge clk);
    s_axi_araddr = coefficient_address(index);
    s_axi_arvalid = 1'b1;
    s_axi_awvalid = with_write;
    s_axi_wvalid = with_write;
    ar_clk = clk_edges + 1;
    ar_aclk = aclk_edges + 1;
    restart_edge = restart_offset < 0 ? -1 : ar_clk + restart_offset;
    answered = 1'b0;
    written = !with_write;
    latency = -1;
    while (!answered || !written || clk_edges < restart_edge + 1) begin
      fe_valid = clk_edges + 1 == restart_edge;
      if (fe_valid) fe_sample = 10'($urandom);
      if (clk_edges >= ar_clk) begin
        s_axi_arvalid = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (!answered && aclk === 1'b0 && clk_edges > ar_clk && s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        value = s_axi_rdata;
        response = s_axi_rresp;
        latency = aclk_edges - ar_aclk;
      end
      if (!written && aclk === 1'b0 && clk_edges > ar_clk && s_axi_bvalid === 1'b1) written = 1'b1;
      if (clk_edges > ar_clk + 400) begin
        fail($sformatf("no answer within 200 aclk cycles to the read of %s", coefficient_name(index)));
        answered = 1'b1;
        written = 1'b1;
        value = 32'hxxxx_xxxx;
        response = 2'bxx;
      end
      @(negedge clk);
    end
    fe_valid = 1'b0;
  endtask

  logic [31:0] alone [COEFFICIENTS];

  task automatic read_all(input bit compare);
    logic [31:0] value;
    logic [1:0]  response;
    int latency;
    int changed;
    changed = 0;
    for (int index = 0; index < COEFFICIENTS; index++) begin
      read_coefficient(index, 1'b0, -1, value, response, latency);
      if (response !== 2'b00 || latency < 6 || latency > 11)
        fail($sformatf("%s read alone: response %b after %0d aclk cycles", coefficient_name(index), response, latency));
      if (compare && value !== alone[index]) begin
        changed++;
        fail($sformatf("%s reads 0x%08h after the sweep, 0x%08h before", coefficient_name(index), value, alone[index]),
             changed <= 12);
      end
      if (!compare) alone[index] = value;
    end
  endtask

  // SWEEP
  // Every read slot of both sections, every restart edge up to RESTART_LAST and every slot of the free
  // running counter in the AR cycle, each read with and without a write taken in that cycle.
  localparam int SWEEP [22] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42};

  initial begin
    logic [31:0] value;
    logic [1:0]  response;
    int latency;
    int worst [2];
    int best [2];
    int nonzero;
    int wrong;

    rst_n = 1'b0;
    aresetn = 1'b0;
    fe_sample = 10'd0;
    fe_valid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    history = '{default: 0};
    void'($urandom(7));
    repeat (2 * RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (40) @(negedge clk);

    // adapt, stop, and land the waiting updates with one sample
    send_samples(TRAIN_SAMPLES);
    repeat (IDLE_CYCLES) @(negedge clk);
    send_samples(1);
    repeat (IDLE_CYCLES) @(negedge clk);
    read_all(1'b0);
    nonzero = 0;
    foreach (alone[i]) if (alone[i] != 32'd0) nonzero++;
    if (nonzero < COEFFICIENTS / 2) fail($sformatf("only %0d coefficients adapted, so the sweep proves little", nonzero));

    worst = '{0, 0};
    best = '{1000, 1000};
    wrong = 0;
    foreach (SWEEP[i]) begin
      for (int phase = 0; phase < 11; phase++) begin
        for (int offset = 0; offset <= RESTART_LAST; offset++) begin
          for (int with_write = 0; with_write < 2; with_write++) begin
            repeat (IDLE_CYCLES) @(negedge clk);
            while (dut.slot !== 4'(phase) || aclk !== 1'b0) @(negedge clk);
            read_coefficient(SWEEP[i], bit'(with_write), offset, value, response, latency);
            if (latency > worst[with_write]) worst[with_write] = latency;
            if (latency < best[with_write]) best[with_write] = latency;
            if (response !== 2'b00 || value !== alone[SWEEP[i]] || latency > BOUND + with_write) begin
              wrong++;
              fail($sformatf("%s, restart %0d edges after AR, slot phase %0d, %s: 0x%08h response %b after %0d aclk cycles, 0x%08h alone",
                             coefficient_name(SWEEP[i]), offset, phase, with_write ? "write first" : "no write", value,
                             response, latency, alone[SWEEP[i]]), wrong <= 12);
            end
          end
        end
      end
    end
    $display("NOTE: RVALID %0d to %0d aclk cycles after AR, %0d to %0d with a write taken in the AR cycle",
             best[0], worst[0], best[1], worst[1]);
    $display("FIGURE coefficient_read_worst_aclk_cycles %0d", worst[0]);
    $display("FIGURE coefficient_read_worst_aclk_cycles_write_first %0d", worst[1]);

    // the restarts during the reads changed no coefficient
    repeat (IDLE_CYCLES) @(negedge clk);
    read_all(1'b1);

    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
    $finish;
  end

endmodule
