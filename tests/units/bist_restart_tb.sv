// Memory BIST stopped by a short fall of mbist_en and requested again, over fall lengths and positions.
module bist_restart_tb;

  localparam real PERIOD_NS = 8.4459;
  localparam int RESET_CYCLES = 12;
  localparam int DONE_EDGE = 10251;              // edges after the first one that samples mbist_en high
  localparam int MACROS = 13;
  localparam int WORDS = 512;
  localparam int MARCH_OPS = 10 * WORDS;         // one background
  localparam int LOW_LAST = 16;
  localparam int LONG_LOWS [3] = '{24, 48, 200};
  localparam int FALLS [4] = '{40, 2600, 5300, DONE_EDGE - 4};   // first low sample after the first high one
  localparam int SHOWN = 12;
  localparam int RING = 16384;                   // BIST accesses kept per macro, more than a run's edges

  // CLOCKS AND PORTS
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;
  logic [11:0] fe_error;
  logic        fe_error_valid;
  logic [11:0] uc_sample;
  logic        uc_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [15:0] scan_out;

  dmr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_sample(10'd0),
    .fe_valid(1'b0),
    .fe_seg_sync(1'b0),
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
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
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
  // input set there is first sampled at edge N + 1.
  int clk_edges = 0;

  always @(posedge clk) clk_edges++;

  task automatic wait_edge(input int target);
    while (clk_edges < target) @(negedge clk);
  endtask

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 4 * SHOWN) $display("ERROR at edge %0d: %s", clk_edges, text);
  endfunction

  // MACRO MODEL ERRORS
  // The simulator stops at the first $error by default. The limit is raised so that the bench sees every
  // report of the macro model and counts them itself.
  function automatic int model_errors();
`ifdef VERILATOR
    return $c32("Verilated::threadContextp()->errorCount()");
`else
    return 0;
`endif
  endfunction

  initial begin
`ifdef VERILATOR
    $c("Verilated::threadContextp()->errorLimit(1000000);");
`endif
  end

  // MACRO PINS
  // deint 0 to 5, codeword buffer 6, intlv 7 to 12
  logic [MACROS-1:0] macro_clock;
  logic [MACROS-1:0] bist_enable;
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] bist_select;
  logic [MACROS-1:0] bist_write;
  logic [MACROS-1:0] bist_read;
  logic [8:0]        bist_address [MACROS];

  for (genvar i = 0; i < 6; i++) begin : g_deint_pins
    assign macro_clock[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_CLK;
    assign bist_enable[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_BIST_EN;
    assign macro_enable[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_MEN;
    assign bist_select[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_BIST_MEN;
    assign bist_write[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_BIST_WEN;
    assign bist_read[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_BIST_REN;
    assign bist_address[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_BIST_ADDR;
  end

  assign macro_clock[6] = dut.u_rs.u_cwbuf.u_macro.A_CLK;
  assign bist_enable[6] = dut.u_rs.u_cwbuf.u_macro.A_BIST_EN;
  assign macro_enable[6] = dut.u_rs.u_cwbuf.u_macro.A_MEN;
  assign bist_select[6] = dut.u_rs.u_cwbuf.u_macro.A_BIST_MEN;
  assign bist_write[6] = dut.u_rs.u_cwbuf.u_macro.A_BIST_WEN;
  assign bist_read[6] = dut.u_rs.u_cwbuf.u_macro.A_BIST_REN;
  assign bist_address[6] = dut.u_rs.u_cwbuf.u_macro.A_BIST_ADDR;

  for (genvar i = 0; i < 6; i++) begin : g_intlv_pins
    assign macro_clock[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_CLK;
    assign bist_enable[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_BIST_EN;
    assign macro_enable[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_MEN;
    assign bist_select[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_BIST_MEN;
    assign bist_write[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_BIST_WEN;
    assign bist_read[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_BIST_REN;
    assign bist_address[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_BIST_ADDR;
  end

  // MACRO WATCH
  // An access is taken where the macro takes it, at an edge of its clock with A_BIST_MEN or A_MEN set as
  // A_BIST_EN selects, and booked at the next falling edge of clk. An access at the edge at which
  // A_BIST_EN changes or at the one after it breaks the macro's rule.
  typedef struct packed {
    int         at;
    logic       write;
    logic       read;
    logic [8:0] address;
  } access_t;

  // The BIST accesses are kept in a fixed ring per macro. An array of queues made the simulator copy it on
  // every push, which slowed the bench a thousandfold.
  access_t     bist_ops [MACROS][RING];
  int          op_count [MACROS];
  int          adjacent [MACROS];
  bit          taken [MACROS];
  bit          taken_bist [MACROS];
  access_t     taken_op [MACROS];
  logic        enable_before [MACROS];
  bit          changed_before [MACROS];

  for (genvar i = 0; i < MACROS; i++) begin : g_watch
    always @(posedge macro_clock[i]) begin
      if (bist_enable[i] === 1'b1) begin
        if (bist_select[i] === 1'b1) begin
          taken[i] = 1'b1;
          taken_bist[i] = 1'b1;
          taken_op[i] = '{at: 0, write: bist_write[i], read: bist_read[i], address: bist_address[i]};
        end
      end
      else if (macro_enable[i] === 1'b1) begin
        taken[i] = 1'b1;
        taken_bist[i] = 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    bit changed;
    for (int i = 0; i < MACROS; i++) begin
      changed = bist_enable[i] !== enable_before[i];
      if (taken[i]) begin
        if (changed || changed_before[i]) adjacent[i]++;
        if (taken_bist[i]) begin
          taken_op[i].at = clk_edges;
          bist_ops[i][op_count[i] % RING] = taken_op[i];
          op_count[i]++;
        end
      end
      taken[i] = 1'b0;
      enable_before[i] = bist_enable[i];
      changed_before[i] = changed;
    end
  end

  // mbist_done rises seen in the current case
  int done_rises [$];
  logic done_before = 1'b0;

  always @(negedge clk) begin
    if (mbist_done === 1'b1 && done_before !== 1'b1) done_rises.push_back(clk_edges);
    done_before = mbist_done;
  end

  // MARCH CHECK
  // One background: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0. The first and the last element
  // may run either way, and their direction is taken from their first address. Accesses are numbered in
  // the order the macro took them.
  function automatic access_t bist_op(input int macro, input int number);
    return bist_ops[macro][number % RING];
  endfunction

  function automatic int march_mismatches(input int macro, input int first);
    int element;
    int step;
    int word;
    bit write;
    bit up_first;
    bit up_last;
    logic [8:0] expected;
    access_t op;
    int mismatches;
    up_first = bist_op(macro, first).address == 9'd0;
    up_last = bist_op(macro, first + MARCH_OPS - WORDS).address == 9'd0;
    mismatches = 0;
    for (int n = 0; n < MARCH_OPS; n++) begin
      if (n < WORDS) begin
        element = 0;
        word = n;
        write = 1'b1;
      end
      else if (n < MARCH_OPS - WORDS) begin
        step = n - WORDS;
        element = 1 + step / (2 * WORDS);
        word = (step % (2 * WORDS)) / 2;
        write = step % 2 == 1;
      end
      else begin
        element = 5;
        word = n - (MARCH_OPS - WORDS);
        write = 1'b0;
      end
      if (element == 3 || element == 4 || (element == 0 && !up_first) || (element == 5 && !up_last))
        expected = 9'(WORDS - 1 - word);
      else expected = 9'(word);
      op = bist_op(macro, first + n);
      if (op.write !== write || op.read !== !write || op.address !== expected) mismatches++;
    end
    return mismatches;
  endfunction

  // CASES
  // Each case starts from idle after a core reset. A fall of -1 is the plain run. The run that counts
  // starts at the first edge that samples mbist_en high after the last rise, and every macro must see two
  // whole marches at its BIST port between that edge and mbist_done. Accesses of the stopped run may
  // still land after that edge, ahead of the new march.
  int cases = 0;
  int failed_cases = 0;
  int most_leftover = 0;

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
  endtask

  task automatic run_case(input int fall, input int low);
    int first_high;
    int restart;
    int errors_before;
    int model_before;
    int first;
    int last;
    int ops;
    int leftover;
    int fewest;
    int most;
    int wrong;
    int mismatched_macros;
    int near_change;
    string done_text;
    string case_name;
    bit good;

    case_name = fall < 0 ? "plain run" : $sformatf("fall at +%0d, low %0d", fall, low);
    errors_before = errors;
    core_reset();
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail($sformatf("%s: mbist_done %b mbist_fail %b after the core reset",
                                                                   case_name, mbist_done, mbist_fail));
    for (int i = 0; i < MACROS; i++) begin
      op_count[i] = 0;
      adjacent[i] = 0;
    end
    done_rises.delete();
    model_before = model_errors();

    // request, fall and new request
    mbist_en = 1'b1;
    first_high = clk_edges + 1;
    restart = first_high;
    if (fall >= 0) begin
      wait_edge(first_high + fall - 1);
      mbist_en = 1'b0;
      wait_edge(first_high + fall + low - 1);
      mbist_en = 1'b1;
      restart = first_high + fall + low;
    end
    wait_edge(restart + DONE_EDGE + 20);

    // mbist_done once, at its edge
    if (done_rises.size() == 0) done_text = "never";
    else begin
      done_text = "";
      foreach (done_rises[k]) done_text = {done_text, k == 0 ? "" : " ", $sformatf("+%0d", done_rises[k] - restart)};
    end
    if (done_rises.size() != 1 || done_rises[0] != restart + DONE_EDGE)
      fail($sformatf("%s: mbist_done rose at %s edges from the new request, expected once at +%0d", case_name, done_text,
                     DONE_EDGE));
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail($sformatf("%s: mbist_done %b mbist_fail %b 20 edges after the expected done", case_name, mbist_done, mbist_fail));

    // two marches at every macro
    fewest = RING;
    most = 0;
    leftover = 0;
    mismatched_macros = 0;
    near_change = 0;
    for (int i = 0; i < MACROS; i++) begin
      last = op_count[i];
      while (last > 0 && bist_op(i, last - 1).at > restart + DONE_EDGE) last--;
      first = last;
      while (first > 0 && op_count[i] - first < RING && bist_op(i, first - 1).at >= restart) first--;
      ops = last - first;
      if (ops < fewest) fewest = ops;
      if (ops > most) most = ops;
      near_change += adjacent[i];
      if (ops < 2 * MARCH_OPS) continue;
      if (ops - 2 * MARCH_OPS > leftover) leftover = ops - 2 * MARCH_OPS;
      wrong = march_mismatches(i, last - 2 * MARCH_OPS) + march_mismatches(i, last - MARCH_OPS);
      if (wrong != 0) mismatched_macros++;
    end
    if (fewest < 2 * MARCH_OPS)
      fail($sformatf("%s: as few as %0d BIST accesses at a macro between the new request and +%0d, two marches are %0d",
                     case_name, fewest, DONE_EDGE, 2 * MARCH_OPS));
    if (mismatched_macros != 0)
      fail($sformatf("%s: at %0d of %0d macros the last %0d BIST accesses are not two whole marches", case_name,
                     mismatched_macros, MACROS, 2 * MARCH_OPS));
    if (leftover > most_leftover) most_leftover = leftover;

    // macro rule
    if (near_change != 0)
      fail($sformatf("%s: %0d accesses at the edge of an A_BIST_EN change or the one after", case_name, near_change));
    if (model_errors() != model_before)
      fail($sformatf("%s: %0d macro model errors", case_name, model_errors() - model_before));

    good = errors == errors_before;
    cases++;
    if (!good) failed_cases++;
    $display("NOTE: %s: mbist_done at %s, %0d to %0d BIST accesses at each macro from the new request, %s", case_name,
             done_text, fewest, most, good ? "pass" : "FAIL");
    mbist_en = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    mbist_en = 1'b0;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (40) @(negedge clk);

    run_case(-1, 0);
    foreach (FALLS[f]) begin
      for (int low = 1; low <= LOW_LAST; low++) run_case(FALLS[f], low);
      foreach (LONG_LOWS[l]) run_case(FALLS[f], LONG_LOWS[l]);
    end

    $display("NOTE: %0d cases, %0d failed, at most %0d accesses of a stopped run after the new request", cases,
             failed_cases, most_leftover);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
    $finish;
  end

endmodule
