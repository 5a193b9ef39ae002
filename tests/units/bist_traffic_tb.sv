// Memory BIST taken from a locked, running data path, with every macro access checked next to A_BIST_EN changes.
module bist_traffic_tb;

  import dmr_pkg::*;

  localparam real PERIOD_NS = 8.4459;
  localparam int RESET_CYCLES = 12;
  localparam int DONE_EDGE = 10251;              // edges after the first one that samples mbist_en high
  localparam int MACROS = 13;
  localparam int RUNS = 32;
  localparam int FIELD_SYMBOLS = FIELD_SEGMENTS * SEG_SYMBOLS;
  localparam int LEAD = 2800;                    // symbols ahead of the first field sync segment
  localparam int LOCK_LIMIT = 11 * (LEAD + 1000);
  localparam int SETTLE = 11 * 2 * SEG_SYMBOLS;  // from frame lock to the first run
  localparam int GAP_FIRST = 300;                // edges between runs, drawn at random
  localparam int GAP_LAST = 3300;
  localparam int WINDOW = 1000;                  // edges before and after a run, two bursts of traffic
  localparam int SHOWN = 12;

  // CLOCKS AND PORTS
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic [9:0]  fe_sample;
  logic        fe_valid;
  logic        fe_seg_sync;
  logic        fe_field_sync;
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
    .fe_sample(fe_sample),
    .fe_valid(fe_valid),
    .fe_seg_sync(fe_seg_sync),
    .fe_field_sync(fe_field_sync),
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

  // FRONT END
  // Clean 8-VSB symbols, one every 11 cycles: segment syncs, field sync segments with their precode, and data
  // symbols from the twelve trellis encoders fed with random bits.
  localparam int FEED_FIRST = 100;               // falling edge that drives the first sample

  int          sent = 0;
  bit [2:0]    encoder_state [12];
  int          segment_tail [12];                // last 12 data symbols of the latest data segment

  function automatic int field_position(input int symbol);
    return (FIELD_SYMBOLS - LEAD + symbol) % FIELD_SYMBOLS;
  endfunction

  function automatic int next_level();
    int position;
    int segment;
    int index;
    int data_symbol;
    int encoder;
    bit parity;
    bit x2;
    bit x1;
    bit z2;
    bit [2:0] now;
    int level;
    position = field_position(sent);
    segment = position / SEG_SYMBOLS;
    index = position % SEG_SYMBOLS;
    parity = ((FIELD_SYMBOLS - LEAD + sent) / FIELD_SYMBOLS) % 2;
    if (index < 4) return segment_sync_level(index);
    if (segment == 0) begin
      if (index < PRECODE_FIRST) return field_sync_level(index, parity);
      return segment_tail[index - PRECODE_FIRST];
    end

    data_symbol = index - 4;
    encoder = encoder_of(data_symbol, segment - 1);
    x2 = 1'($urandom);
    x1 = 1'($urandom);
    now = encoder_state[encoder];
    z2 = x2 ^ now[2];
    encoder_state[encoder] = {z2, now[0], x1 ^ now[1]};
    level = 2 * (4 * int'(z2) + 2 * int'(x1) + int'(now[0])) - 7;
    if (data_symbol >= DATA_SYMBOLS - 12) segment_tail[data_symbol - (DATA_SYMBOLS - 12)] = level;
    return level;
  endfunction

  // the sample phase of an edge, 0 at an edge that takes a sample
  function automatic int sample_phase(input int edge_number);
    return (edge_number - FEED_FIRST - 1) % 11;
  endfunction

  always @(negedge clk) begin
    int position;
    fe_valid = 1'b0;
    fe_seg_sync = 1'b0;
    fe_field_sync = 1'b0;
    if (clk_edges >= FEED_FIRST && sample_phase(clk_edges + 1) == 0) begin
      position = field_position(sent);
      fe_valid = 1'b1;
      fe_seg_sync = position % SEG_SYMBOLS == 0;
      fe_field_sync = position == 0;
      fe_sample = 10'(32 * next_level() + 40);
      sent++;
    end
  end

  // LOCK WATCH
  int lock_edge = -1;
  int lock_drops = 0;

  always @(negedge clk) begin
    if (lock_edge < 0 && dut.frame_lock === 1'b1) lock_edge = clk_edges;
    if (lock_edge >= 0 && dut.frame_lock !== 1'b1) begin
      if (lock_drops == 0) fail("frame lock dropped");
      lock_drops++;
      lock_edge = -1;
    end
  end

  // MACRO PINS
  // deint 0 to 5, codeword buffer 6, intlv 7 to 12
  logic [MACROS-1:0] macro_clock;
  logic [MACROS-1:0] bist_enable;
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [8:0]        macro_address [MACROS];
  logic [MACROS-1:0] bist_select;
  logic [MACROS-1:0] bist_write;
  logic [8:0]        bist_address [MACROS];

  for (genvar i = 0; i < 6; i++) begin : g_deint_pins
    assign macro_clock[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_CLK;
    assign bist_enable[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_BIST_EN;
    assign macro_enable[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_MEN;
    assign macro_write[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_WEN;
    assign macro_address[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_ADDR;
    assign bist_select[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_BIST_MEN;
    assign bist_write[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_BIST_WEN;
    assign bist_address[i] = dut.u_deint.g_ram[i].u_ram.u_macro.A_BIST_ADDR;
  end

  assign macro_clock[6] = dut.u_rs.u_cwbuf.u_macro.A_CLK;
  assign bist_enable[6] = dut.u_rs.u_cwbuf.u_macro.A_BIST_EN;
  assign macro_enable[6] = dut.u_rs.u_cwbuf.u_macro.A_MEN;
  assign macro_write[6] = dut.u_rs.u_cwbuf.u_macro.A_WEN;
  assign macro_address[6] = dut.u_rs.u_cwbuf.u_macro.A_ADDR;
  assign bist_select[6] = dut.u_rs.u_cwbuf.u_macro.A_BIST_MEN;
  assign bist_write[6] = dut.u_rs.u_cwbuf.u_macro.A_BIST_WEN;
  assign bist_address[6] = dut.u_rs.u_cwbuf.u_macro.A_BIST_ADDR;

  for (genvar i = 0; i < 6; i++) begin : g_intlv_pins
    assign macro_clock[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_CLK;
    assign bist_enable[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_BIST_EN;
    assign macro_enable[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_MEN;
    assign macro_write[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_WEN;
    assign macro_address[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_ADDR;
    assign bist_select[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_BIST_MEN;
    assign bist_write[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_BIST_WEN;
    assign bist_address[7 + i] = dut.u_intlv.g_ram[i].u_ram.u_macro.A_BIST_ADDR;
  end

  function automatic string macro_name(input int macro);
    if (macro < 6) return $sformatf("deinterleaver RAM %0d", macro);
    if (macro == 6) return "codeword buffer";
    return $sformatf("interleaver RAM %0d", macro - 7);
  endfunction

  // MACRO WATCH
  // An access is taken where the macro takes it, at an edge of its clock with A_MEN or A_BIST_MEN set as
  // A_BIST_EN selects, and booked at the next falling edge of clk. An access at the edge at which
  // A_BIST_EN changes or at the one after it breaks the macro's rule.
  int          functional [MACROS];
  int          adjacent [MACROS];
  int          adjacent_shown = 0;
  int          bist_fall_edge = -1;
  bit          taken [MACROS];
  string       taken_text [MACROS];
  logic        enable_before [MACROS];
  bit          changed_before [MACROS];

  function automatic string access_text(input string port, input logic write, input logic [8:0] address);
    string operation;
    if (write === 1'b1) operation = "write";
    else operation = "read";
    return $sformatf("%s %s of address %0d", port, operation, address);
  endfunction

  for (genvar i = 0; i < MACROS; i++) begin : g_watch
    always @(posedge macro_clock[i]) begin
      if (bist_enable[i] === 1'b1) begin
        if (bist_select[i] === 1'b1) begin
          taken[i] = 1'b1;
          taken_text[i] = access_text("BIST", bist_write[i], bist_address[i]);
        end
      end
      else if (macro_enable[i] === 1'b1) begin
        taken[i] = 1'b1;
        taken_text[i] = access_text("functional", macro_write[i], macro_address[i]);
        functional[i]++;
      end
    end
  end

  always @(negedge clk) begin
    bit changed;
    string when;
    string direction;
    for (int i = 0; i < MACROS; i++) begin
      changed = bist_enable[i] !== enable_before[i];
      if (changed && i == 0 && bist_enable[i] === 1'b0) bist_fall_edge = clk_edges;
      if (taken[i] && (changed || changed_before[i])) begin
        adjacent[i]++;
        adjacent_shown++;
        if (adjacent_shown <= SHOWN) begin
          if (changed) when = "at the edge at which";
          else when = "one edge after";
          if (bist_enable[i] === 1'b1) direction = "rose";
          else direction = "fell";
          $display("NOTE: %s: %s at edge %0d, %s A_BIST_EN %s", macro_name(i), taken_text[i], clk_edges, when, direction);
        end
      end
      taken[i] = 1'b0;
      enable_before[i] = bist_enable[i];
      changed_before[i] = changed;
    end
  end

  function automatic int functional_total();
    int sum;
    sum = 0;
    foreach (functional[i]) sum += functional[i];
    return sum;
  endfunction

  function automatic int adjacent_total();
    int sum;
    sum = 0;
    foreach (adjacent[i]) sum += adjacent[i];
    return sum;
  endfunction

  // mbist_done rises, as edges
  int done_rises [$];
  logic done_before = 1'b0;

  always @(negedge clk) begin
    if (mbist_done === 1'b1 && done_before !== 1'b1) done_rises.push_back(clk_edges);
    done_before = mbist_done;
  end

  // RUNS
  // Each run raises mbist_en at a random point of the field, at each sample phase in turn, and holds it to
  // the end of the run. A run must meet functional traffic in the edges before mbist_en rises and after
  // A_BIST_EN falls, or it tests nothing.
  int violated_runs = 0;

  task automatic bist_run(input int run);
    int first_high;
    int position;
    int traffic_before;
    int traffic_after;
    int adjacent_before;
    int model_before;
    int near_change;
    int reports;
    int done_edge;
    int snapshot;

    wait_edge(clk_edges + GAP_FIRST + $urandom_range(GAP_LAST - GAP_FIRST) - WINDOW);
    while (sample_phase(clk_edges + WINDOW + 1) != run % 11) @(negedge clk);
    snapshot = functional_total();
    wait_edge(clk_edges + WINDOW);
    traffic_before = functional_total() - snapshot;
    adjacent_before = adjacent_total();
    model_before = model_errors();
    done_rises.delete();
    bist_fall_edge = -1;

    // request and hold
    mbist_en = 1'b1;
    first_high = clk_edges + 1;
    position = field_position(sent - 1);
    wait_edge(first_high + DONE_EDGE);
    snapshot = functional_total();
    wait_edge(first_high + DONE_EDGE + WINDOW);
    traffic_after = functional_total() - snapshot;

    // result
    done_edge = done_rises.size() > 0 ? done_rises[0] - first_high : -1;
    if (done_rises.size() != 1 || done_edge != DONE_EDGE)
      fail($sformatf("run %0d: mbist_done rose %0d times, first at +%0d, expected once at +%0d", run, done_rises.size(),
                     done_edge, DONE_EDGE));
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail($sformatf("run %0d: mbist_done %b mbist_fail %b after the run", run, mbist_done, mbist_fail));
    if (traffic_before == 0 || traffic_after == 0)
      fail($sformatf("run %0d: %0d functional accesses in the %0d edges before mbist_en and %0d after the run", run,
                     traffic_before, WINDOW, traffic_after));

    // macro rule
    near_change = adjacent_total() - adjacent_before;
    reports = model_errors() - model_before;
    if (near_change != 0 || reports != 0) begin
      violated_runs++;
      fail($sformatf("run %0d: %0d accesses at or one edge after an A_BIST_EN change, %0d macro model errors", run,
                     near_change, reports));
    end
    $display("NOTE: run %0d: mbist_en from edge %0d (segment %0d symbol %0d, sample phase %0d), A_BIST_EN fell at +%0d, mbist_done at +%0d, %0d and %0d functional accesses before and after, %0d next to A_BIST_EN changes, %0d model errors",
             run, first_high, position / SEG_SYMBOLS, position % SEG_SYMBOLS, sample_phase(first_high),
             bist_fall_edge - first_high, done_edge, traffic_before, traffic_after, near_change, reports);
    mbist_en = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    mbist_en = 1'b0;
    fe_sample = 10'd0;
    fe_valid = 1'b0;
    fe_seg_sync = 1'b0;
    fe_field_sync = 1'b0;
    void'($urandom(11));
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (40) @(negedge clk);

    // frame lock
    while (lock_edge < 0 && clk_edges < LOCK_LIMIT) @(negedge clk);
    if (lock_edge < 0) begin
      fail($sformatf("no frame lock within %0d edges", LOCK_LIMIT));
      $display("BENCH FAIL");
      $fatal(1, "no frame lock");
    end
    $display("NOTE: frame lock at edge %0d", lock_edge);
    wait_edge(lock_edge + SETTLE);

    for (int run = 0; run < RUNS; run++) bist_run(run);

    $display("NOTE: %0d runs from traffic, %0d with an access next to an A_BIST_EN change, frame lock %s", RUNS,
             violated_runs, lock_drops == 0 ? "held throughout" : $sformatf("dropped %0d times", lock_drops));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
    $finish;
  end

endmodule
