module ctrl_regs_tb;

  localparam real PERIOD_NS = 8.4459;
  localparam int DFE_TAPS = 64;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int RESET_CYCLES = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RS_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h030;
  localparam logic [11:0] ADDR_QUALITY = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h444D_5201;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0008;
  localparam logic [31:0] CTRL_MUTE = 32'h0000_0004;
  localparam logic [31:0] CLEAR_COUNTERS = 32'h0000_0100;
  localparam int STATUS_FRAME_LOCK = 1;
  localparam int STATUS_QUALITY_MUTE = 8;
  localparam int STATUS_QUALITY_SEEN = 9;
  localparam int RUN_LIMITS [5] = '{1, 2, 3, 254, 255};
  localparam int CLEAR_LIMITS [4] = '{2, 3, 254, 255};
  localparam int SET_LIMITS [2] = '{2, 3};
  localparam int IDLE_RESULTS = 300;     // uncorrectable codewords under N = 0, more than any run

  localparam bit BAD = 1'b1;             // uncorrectable codeword
  localparam bit GOOD = 1'b0;            // clean or corrected codeword

  // CLOCK AND PORTS
  logic        clk;
  logic        rst_n;
  logic        wr_toggle;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic        rd_toggle;
  logic [11:0] rd_addr;
  logic        wr_ack;
  logic        rd_ack;
  logic [31:0] rd_data;
  logic        frame_lock;
  logic [3:0]  corrected_inc;
  logic        uncorrectable_inc;
  logic        decoded;
  logic        coef_wake;
  logic        coef_rd_req;
  logic [7:0]  coef_rd_index;
  logic        adapt_freeze;
  logic        mem_valid;
  logic        force_mute;
  logic        quality_mute;
  logic        train_enable;
  logic [3:0]  ffe_step;
  logic [3:0]  dfe_step;
  logic [3:0]  train_step;
  logic [35:0] enc_state_preload;

  ctrl_regs #(
    .DFE_TAPS(DFE_TAPS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .core_req(1'b0),
    .axi_req(1'b0),
    .wr_toggle(wr_toggle),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_strb(wr_strb),
    .rd_toggle(rd_toggle),
    .rd_addr(rd_addr),
    .wr_ack(wr_ack),
    .rd_ack(rd_ack),
    .rd_data(rd_data),
    .seg_lock(frame_lock),
    .frame_lock(frame_lock),
    .in_parity(1'b0),
    .muted(1'b0),
    .state_loaded(1'b0),
    .started(1'b0),
    .mbist_done(1'b0),
    .mbist_fail(1'b0),
    .mbist_fail_map(13'd0),
    .corrected_inc(corrected_inc),
    .uncorrectable_inc(uncorrectable_inc),
    .decoded(decoded),
    .mismatch_inc(4'd0),
    .lock_loss_pulse(1'b0),
    .mse(24'd0),
    .coef_wake(coef_wake),
    .coef_rd_req(coef_rd_req),
    .coef_rd_index(coef_rd_index),
    .coef_rd_ack(1'b0),
    .coef_rd_data(24'd0),
    .adapt_freeze(adapt_freeze),
    .mem_valid(mem_valid),
    .force_mute(force_mute),
    .quality_mute(quality_mute),
    .train_enable(train_enable),
    .ffe_step(ffe_step),
    .dfe_step(dfe_step),
    .train_step(train_step),
    .enc_state_preload(enc_state_preload)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  int errors;
  int checks;
  int cycle;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // REFERENCE
  // The inputs are sampled at each rising edge, where the stimulus is stable because it moves only at
  // falling edges. The reference steps and is compared at the following falling edge, once the
  // outputs have settled. A register write counts as taken at the edge that flips wr_ack. Cycles in
  // which rst_n is low are left to the reset case, since the reset acts without the clock.
  int          limit_model;
  int          run_model;
  bit          mute_model;
  logic        decoded_model;
  logic        ack_model;
  logic        rst_sampled;
  logic        lock_sampled;
  logic        bad_sampled;
  logic        decoded_sampled;
  logic [11:0] pending_addr;
  logic [31:0] pending_data;
  logic [3:0]  pending_strobe;
  int          mismatches;
  int          compared;
  bit          seen_model;
  bit          seen_at_edge;            // seen_model in the cycle before the latest rising edge
  int          clears_at_set;           // clears taken at the edge at which the mute sets
  int          clears_at_clear;
  int          seen_compared;
  int          seen_mismatches;

  always @(posedge clk) begin
    rst_sampled = rst_n;
    lock_sampled = frame_lock;
    bad_sampled = uncorrectable_inc;
    decoded_sampled = decoded;
    seen_at_edge = seen_model;
  end

  always @(negedge clk) begin
    bit good;
    bit limit_write;
    bit clear_write;
    bit mute_before;
    if (!rst_n || !rst_sampled) begin
      limit_model = 0;
      run_model = 0;
      mute_model = 1'b0;
      decoded_model = 1'b0;
      ack_model = 1'b0;
      seen_model = 1'b0;
    end else begin
      good = decoded_sampled != decoded_model;
      decoded_model = decoded_sampled;
      limit_write = wr_ack != ack_model && pending_addr == ADDR_QUALITY && pending_strobe[0];
      clear_write = wr_ack != ack_model && pending_addr == ADDR_CTRL && pending_strobe[1] && pending_data[8];
      ack_model = wr_ack;
      mute_before = mute_model;

      if (!lock_sampled) begin
        run_model = 0;
        mute_model = 1'b0;
      end else if (limit_write) begin
        run_model = 0;
        if (pending_data[7:0] == 8'd0) mute_model = 1'b0;
      end else if (limit_model != 0 && (bad_sampled || good)) begin
        if (mute_model ? good : bad_sampled) begin
          run_model++;
          if (run_model == limit_model) begin
            mute_model = !mute_model;
            run_model = 0;
          end
        end else run_model = 0;
      end
      if (limit_write) limit_model = int'(pending_data[7:0]);

      // A clear keeps QUALITY_SEEN only if the mute held in the cycle before the edge or sets at it.
      if (clear_write) seen_model = mute_before;
      seen_model = seen_model || mute_model;
      if (clear_write && mute_model && !mute_before) clears_at_set++;
      if (clear_write && !mute_model && mute_before) clears_at_clear++;

      compared++;
      if (quality_mute !== mute_model) begin
        mismatches++;
        fail($sformatf("quality_mute %b, reference %b (N %0d, run %0d)", quality_mute, mute_model, limit_model,
                       run_model));
      end
    end
  end

  // REGISTER ACCESS
  // Each access flips its toggle at a falling edge and returns at the falling edge after the
  // acknowledge has flipped. The number of rising edges in between is measured once, for the timed
  // cases.
  int write_edges;
  int read_edges;
  int write_latency;
  int read_latency;

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    @(negedge clk);
    wr_addr <= address;
    wr_data <= value;
    wr_strb <= strobe;
    wr_toggle <= !wr_toggle;
    pending_addr = address;
    pending_data = value;
    pending_strobe = strobe;
    write_edges = 0;
    do begin
      @(negedge clk);
      write_edges++;
    end while (wr_ack != wr_toggle);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(negedge clk);
    rd_addr <= address;
    rd_toggle <= !rd_toggle;
    read_edges = 0;
    do begin
      @(negedge clk);
      read_edges++;
    end while (rd_ack != rd_toggle);
    value = rd_data;

    // every STATUS read against the reference of the cycle that it sampled
    if (address == ADDR_STATUS) begin
      seen_compared++;
      if (value[STATUS_QUALITY_SEEN] !== seen_at_edge) begin
        seen_mismatches++;
        fail($sformatf("STATUS 0x%08h, QUALITY_SEEN reference %b", value, seen_at_edge));
      end
    end
  endtask

  task automatic set_limit(input int limit);
    write_register(ADDR_QUALITY, 32'(limit), 4'b0001);
  endtask

  // RESULTS
  // The decoder toggles decoded, with the corrected byte count, or raises uncorrectable_inc for one
  // cycle. The result is taken at the next rising edge, and the task returns at the falling edge
  // after it.
  task automatic result_now(input bit bad);
    if (bad) uncorrectable_inc <= 1'b1;
    else begin
      decoded <= !decoded;
      corrected_inc <= 4'($urandom_range(10));
    end
    @(negedge clk);
    uncorrectable_inc <= 1'b0;
    corrected_inc <= 4'd0;
  endtask

  task automatic result(input bit bad);
    repeat ($urandom_range(30, 10)) @(negedge clk);
    result_now(bad);
  endtask

  task automatic results(input bit bad, input int count);
    repeat (count) result(bad);
  endtask

  task automatic alternate(input bit first, input int count);
    for (int i = 0; i < count; i++) result(i % 2 == 0 ? first : !first);
  endtask

  // CHECKS
  task automatic expect_mute(input bit expected, input string what);
    checks++;
    if (quality_mute !== expected) fail($sformatf("%s: quality_mute %b, expected %b", what, quality_mute, expected));
  endtask

  task automatic expect_status(input bit expected, input string what);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    checks++;
    if (value[STATUS_QUALITY_MUTE] !== expected)
      fail($sformatf("%s: STATUS 0x%08h, QUALITY_MUTE expected %b", what, value, expected));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    checks++;
    if (value !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic expect_both(input bit expected, input string what);
    expect_mute(expected, what);
    expect_status(expected, what);
  endtask

  task automatic check_seen(input logic [31:0] status, input bit mute, input bit seen, input string what);
    checks++;
    if (status[STATUS_QUALITY_MUTE] !== mute || status[STATUS_QUALITY_SEEN] !== seen)
      fail($sformatf("%s: STATUS 0x%08h, expected QUALITY_MUTE %b and QUALITY_SEEN %b", what, status, mute, seen));
  endtask

  task automatic expect_seen(input bit mute, input bit seen, input string what);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    check_seen(status, mute, seen, what);
  endtask

  // CASE FRAME
  string case_name;
  int errors_before;

  task automatic begin_case(input string name);
    case_name = name;
    errors_before = errors;
  endtask

  task automatic end_case();
    if (errors == errors_before) $display("NOTE: %s passed", case_name);
    else $display("NOTE: %s failed", case_name);
  endtask

  // CASES
  // Both runs for one N: the exact length of each, then a restart by one result of the other kind.
  task automatic run_lengths(input int limit);
    string name;
    name = $sformatf("run_length_%0d", limit);
    begin_case(name);
    set_limit(limit);
    expect_register(ADDR_QUALITY, 32'(limit), name);
    expect_both(1'b0, $sformatf("%s, before any result", name));

    results(BAD, limit - 1);
    expect_both(1'b0, $sformatf("%s, after %0d uncorrectable", name, limit - 1));
    result(BAD);
    expect_both(1'b1, $sformatf("%s, after %0d uncorrectable", name, limit));
    results(GOOD, limit - 1);
    expect_both(1'b1, $sformatf("%s, after %0d decoded", name, limit - 1));
    result(GOOD);
    expect_both(1'b0, $sformatf("%s, after %0d decoded", name, limit));

    if (limit >= 2) begin
      results(BAD, limit - 1);
      result(GOOD);
      results(BAD, limit - 1);
      expect_both(1'b0, $sformatf("%s, uncorrectable run broken by one decoded", name));
      result(BAD);
      expect_both(1'b1, $sformatf("%s, uncorrectable run counted from the decoded", name));
      results(GOOD, limit - 1);
      result(BAD);
      results(GOOD, limit - 1);
      expect_both(1'b1, $sformatf("%s, decoded run broken by one uncorrectable", name));
      result(GOOD);
      expect_both(1'b0, $sformatf("%s, decoded run counted from the uncorrectable", name));
    end
    expect_register(ADDR_QUALITY, 32'(limit), name);
    end_case();
  endtask

  task automatic alternating();
    begin_case("alternating");
    set_limit(1);
    for (int i = 0; i < 10; i++) begin
      result(BAD);
      expect_mute(1'b1, "alternating, N 1, uncorrectable");
      result(GOOD);
      expect_mute(1'b0, "alternating, N 1, decoded");
    end
    foreach (CLEAR_LIMITS[i]) begin
      int limit;
      limit = CLEAR_LIMITS[i];
      set_limit(limit);
      alternate(BAD, 40);
      expect_both(1'b0, $sformatf("alternating from clear, N %0d", limit));
    end
    foreach (SET_LIMITS[i]) begin
      int limit;
      limit = SET_LIMITS[i];
      set_limit(limit);
      results(BAD, limit);
      alternate(GOOD, 40);
      expect_both(1'b1, $sformatf("alternating while set, N %0d", limit));
      results(GOOD, limit);
      expect_mute(1'b0, $sformatf("alternating while set, N %0d, cleared", limit));
    end
    end_case();
  endtask

  task automatic limit_writes();
    begin_case("limit_writes");

    // restart by a write
    set_limit(3);
    results(BAD, 2);
    set_limit(3);
    results(BAD, 2);
    expect_mute(1'b0, "uncorrectable run restarted by a write of N");
    result(BAD);
    expect_mute(1'b1, "uncorrectable run after the restart");
    results(GOOD, 2);
    set_limit(3);
    results(GOOD, 2);
    expect_mute(1'b1, "decoded run restarted by a write of N");
    result(GOOD);
    expect_mute(1'b0, "decoded run after the restart");

    // WSTRB[0] clear
    results(BAD, 2);
    write_register(ADDR_QUALITY, 32'h0000_0001, 4'b1110);
    expect_register(ADDR_QUALITY, 32'd3, "N after a write without WSTRB[0]");
    result(BAD);
    expect_mute(1'b1, "uncorrectable run across a write without WSTRB[0]");
    write_register(ADDR_QUALITY, 32'h0000_0000, 4'b1110);
    expect_both(1'b1, "set mute after a write of 0 without WSTRB[0]");

    // new N while set
    set_limit(5);
    expect_register(ADDR_QUALITY, 32'd5, "N after a write of 5");
    results(GOOD, 4);
    expect_mute(1'b1, "4 decoded under the new N of 5");
    result(GOOD);
    expect_mute(1'b0, "5 decoded under the new N of 5");

    // N = 0 while set
    set_limit(2);
    results(BAD, 2);
    expect_mute(1'b1, "set before the write of 0");
    set_limit(0);
    expect_mute(1'b0, "at the edge that takes N = 0");
    expect_status(1'b0, "after the write of 0");
    alternate(BAD, 6);
    results(BAD, 10);
    expect_both(1'b0, "uncorrectable under N = 0");

    // run cut by N = 0
    set_limit(3);
    results(BAD, 2);
    set_limit(0);
    set_limit(3);
    results(BAD, 2);
    expect_mute(1'b0, "run cut by N = 0");
    result(BAD);
    expect_mute(1'b1, "run after N = 0 and a new N");
    results(GOOD, 3);
    expect_mute(1'b0, "cleared after N = 0 and a new N");

    // upper bits
    write_register(ADDR_QUALITY, 32'hFFFF_FFFF, 4'b1111);
    expect_register(ADDR_QUALITY, 32'h0000_00FF, "all ones written");
    write_register(ADDR_QUALITY, 32'hA5A5_5A00, 4'b1111);
    expect_register(ADDR_QUALITY, 32'h0000_0000, "upper bits set, N 0");
    write_register(ADDR_QUALITY, 32'h1234_5602, 4'b1111);
    expect_register(ADDR_QUALITY, 32'h0000_0002, "upper bits set, N 2");
    write_register(ADDR_UNMAPPED, 32'hFFFF_FFFF, 4'b1111);
    expect_register(ADDR_UNMAPPED, 32'h0000_0000, "word below QUALITY");
    expect_register(ADDR_QUALITY, 32'h0000_0002, "N after a write of the word below");
    results(BAD, 1);
    expect_mute(1'b0, "N 2 from a word with upper bits, 1 uncorrectable");
    results(BAD, 1);
    expect_mute(1'b1, "N 2 from a word with upper bits, 2 uncorrectable");
    results(GOOD, 2);
    expect_mute(1'b0, "N 2 from a word with upper bits, 2 decoded");
    end_case();
  endtask

  // A result driven so that it is taken at the edge that writes QUALITY.
  task automatic result_at_write(input bit bad, input int limit);
    fork
      set_limit(limit);
      begin
        @(negedge clk);
        repeat (write_latency - 1) @(negedge clk);
        result_now(bad);
      end
    join
  endtask

  task automatic write_meets_result();
    begin_case("write_meets_result");
    if (write_latency < 1) fail("bench: no write latency measured");

    // Nth uncorrectable at the write edge
    set_limit(2);
    result(BAD);
    repeat (20) @(negedge clk);
    result_at_write(BAD, 2);
    expect_mute(1'b0, "Nth uncorrectable at the write edge");
    result(BAD);
    expect_mute(1'b0, "one uncorrectable after the write");
    result(BAD);
    expect_mute(1'b1, "two uncorrectable after the write");

    // Nth decoded at the write edge
    result(GOOD);
    repeat (20) @(negedge clk);
    result_at_write(GOOD, 2);
    expect_mute(1'b1, "Nth decoded at the write edge");
    result(GOOD);
    expect_mute(1'b1, "one decoded after the write");
    result(GOOD);
    expect_mute(1'b0, "two decoded after the write");

    // N = 0 at a result
    results(BAD, 2);
    repeat (20) @(negedge clk);
    result_at_write(GOOD, 0);
    expect_mute(1'b0, "N 0 with a decoded at the write edge");
    end_case();
  endtask

  // The Nth uncorrectable is taken at edge E, at which the frame lock flop falls, and a STATUS read
  // is timed to sample the cycle after E.
  task automatic frame_lock_drop();
    logic [31:0] status;
    begin_case("frame_lock");
    if (read_latency < 2) fail("bench: read latency below 2 edges");

    // lock drop while set
    set_limit(2);
    results(BAD, 2);
    repeat (15) @(negedge clk);
    expect_mute(1'b1, "set before the lock drop");
    frame_lock <= 1'b0;
    @(negedge clk);
    expect_mute(1'b0, "first edge with frame lock low");
    results(BAD, 3);
    results(GOOD, 3);
    expect_both(1'b0, "results while frame lock is low");
    frame_lock <= 1'b1;

    // one-cycle drop
    set_limit(3);
    results(BAD, 2);
    repeat (15) @(negedge clk);
    frame_lock <= 1'b0;
    @(negedge clk);
    frame_lock <= 1'b1;
    results(BAD, 2);
    expect_mute(1'b0, "run after a one-cycle drop");
    result(BAD);
    expect_mute(1'b1, "full run after a one-cycle drop");

    // drop during a decoded run
    results(GOOD, 2);
    repeat (15) @(negedge clk);
    frame_lock <= 1'b0;
    repeat (5) @(negedge clk);
    frame_lock <= 1'b1;
    expect_mute(1'b0, "after a drop of five cycles");
    results(BAD, 2);
    expect_mute(1'b0, "two uncorrectable after the drop");
    result(BAD);
    expect_mute(1'b1, "three uncorrectable after the drop");

    // Nth result at the lock fall
    results(GOOD, 3);
    set_limit(2);
    result(BAD);
    repeat (20) @(negedge clk);
    fork
      read_register(ADDR_STATUS, status);
      begin
        @(negedge clk);
        repeat (read_latency - 2) @(negedge clk);
        result_now(BAD);
        expect_mute(1'b1, "Nth uncorrectable at the edge at which lock falls");
        frame_lock <= 1'b0;
        @(negedge clk);
        expect_mute(1'b0, "edge after the lock fall");
      end
    join
    checks++;
    if (status[STATUS_QUALITY_MUTE] !== 1'b1 || status[STATUS_FRAME_LOCK] !== 1'b0)
      fail($sformatf("STATUS 0x%08h in the cycle after the lock fall, expected QUALITY_MUTE 1 and FRAME_LOCK 0",
                     status));
    repeat (10) @(negedge clk);
    expect_status(1'b0, "after the lock fall");
    frame_lock <= 1'b1;
    result(BAD);
    expect_mute(1'b0, "relock, one uncorrectable");
    result(BAD);
    expect_mute(1'b1, "relock, two uncorrectable");
    results(GOOD, 2);
    end_case();
  endtask

  task automatic reset_clears();
    begin_case("reset");
    set_limit(3);
    results(BAD, 3);
    results(GOOD, 2);
    repeat (15) @(negedge clk);
    expect_mute(1'b1, "before the reset");
    @(negedge clk);
    rst_n <= 1'b0;
    decoded <= 1'b0;
    wr_toggle <= 1'b0;
    rd_toggle <= 1'b0;
    #1;
    expect_mute(1'b0, "as rst_n falls");
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      expect_mute(1'b0, "during reset");
    end
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    expect_register(ADDR_QUALITY, 32'd0, "QUALITY after reset");
    expect_status(1'b0, "after reset");
    results(BAD, 5);
    expect_mute(1'b0, "uncorrectable after reset, N 0");
    set_limit(3);
    results(BAD, 2);
    expect_mute(1'b0, "two uncorrectable after reset and a new N");
    result(BAD);
    expect_mute(1'b1, "three uncorrectable after reset and a new N");
    results(GOOD, 3);
    end_case();
  endtask

  task automatic clear_counters();
    begin_case("clear_counters");
    set_limit(3);
    results(BAD, 2);
    write_register(ADDR_CTRL, CLEAR_COUNTERS | CTRL_RESET, 4'b0011);
    expect_register(ADDR_RS_UNCORRECTABLE, 32'd0, "counter after the clear");
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after the clear");
    result(BAD);
    expect_mute(1'b1, "uncorrectable run across CLEAR_COUNTERS");
    expect_register(ADDR_RS_UNCORRECTABLE, 32'd1, "counter after one more uncorrectable");

    results(GOOD, 2);
    write_register(ADDR_CTRL, CLEAR_COUNTERS, 4'b0010);
    result(GOOD);
    expect_mute(1'b0, "decoded run across CLEAR_COUNTERS");

    // clear at a result
    results(BAD, 2);
    repeat (20) @(negedge clk);
    fork
      write_register(ADDR_CTRL, CLEAR_COUNTERS, 4'b0010);
      begin
        @(negedge clk);
        repeat (write_latency - 1) @(negedge clk);
        result_now(BAD);
      end
    join
    expect_mute(1'b1, "Nth uncorrectable at the clear edge");
    expect_register(ADDR_QUALITY, 32'd3, "N after the clears");
    results(GOOD, 3);
    expect_mute(1'b0, "cleared after the clears");
    end_case();
  endtask

  task automatic ctrl_mute();
    begin_case("ctrl_mute");
    set_limit(3);
    results(BAD, 2);
    write_register(ADDR_CTRL, CTRL_RESET | CTRL_MUTE, 4'b0001);
    checks++;
    if (force_mute !== 1'b1) fail("force_mute not set by CTRL.MUTE");
    expect_mute(1'b0, "after CTRL.MUTE is set");
    write_register(ADDR_CTRL, CTRL_RESET, 4'b0001);
    result(BAD);
    expect_mute(1'b1, "uncorrectable run across CTRL.MUTE");
    checks++;
    if (force_mute !== 1'b0) fail("force_mute set by the quality mute");
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL while the quality mute holds");
    results(GOOD, 3);
    expect_mute(1'b0, "cleared after CTRL.MUTE");
    end_case();
  endtask

  // The decoder's flag moves while N is 0 and while lock is low, and must not count once N is set.
  task automatic no_stale_count();
    begin_case("no_stale_count");
    set_limit(0);
    results(GOOD, 7);
    results(BAD, 4);
    alternate(GOOD, 5);
    expect_both(1'b0, "results under N = 0");
    set_limit(2);
    result(BAD);
    expect_mute(1'b0, "first uncorrectable after N is set");
    result(BAD);
    expect_mute(1'b1, "second uncorrectable after N is set");
    result(GOOD);
    expect_mute(1'b1, "first decoded after N is set");
    result(GOOD);
    expect_mute(1'b0, "second decoded after N is set");

    frame_lock <= 1'b0;
    results(GOOD, 3);
    results(BAD, 1);
    frame_lock <= 1'b1;
    results(BAD, 2);
    expect_mute(1'b1, "two uncorrectable after relock");
    result(GOOD);
    expect_mute(1'b1, "one decoded after relock");
    result(GOOD);
    expect_mute(1'b0, "two decoded after relock");
    end_case();
  endtask

  // QUALITY SEEN
  // A STATUS read timed to sample the cycle after the edge that takes the result. With one_cycle a
  // result of the other kind follows at the next edge, which gives a mute of one cycle, closer than a
  // decoder delivers results, and the read samples that cycle.
  task automatic status_at_result(input bit bad, input bit one_cycle, output logic [31:0] status);
    fork
      read_register(ADDR_STATUS, status);
      begin
        @(negedge clk);
        repeat (read_latency - 2) @(negedge clk);
        result_now(bad);
        if (one_cycle) result_now(!bad);
      end
    join
  endtask

  // A clear timed to land at the edge that takes the result.
  task automatic clear_at_result(input bit bad);
    fork
      write_register(ADDR_CTRL, CLEAR_COUNTERS, 4'b0010);
      begin
        @(negedge clk);
        repeat (write_latency - 1) @(negedge clk);
        result_now(bad);
      end
    join
  endtask

  task automatic clear_seen();
    write_register(ADDR_CTRL, CLEAR_COUNTERS | CTRL_RESET, 4'b0011);
  endtask

  task automatic quality_seen();
    logic [31:0] status;
    int sets_before;
    int clears_before;
    begin_case("quality_seen");
    if (read_latency < 2) fail("bench: read latency below 2 edges");
    if (write_latency < 1) fail("bench: no write latency measured");

    // clear while the mute is clear
    expect_seen(1'b0, 1'b1, "after the earlier cases");
    clear_seen();
    expect_seen(1'b0, 1'b0, "clear while the mute is clear");
    expect_register(ADDR_RS_UNCORRECTABLE, 32'd0, "counter after the clear");

    // short spans at N = 1
    set_limit(1);
    status_at_result(BAD, 1'b0, status);
    check_seen(status, 1'b1, 1'b1, "first cycle of the mute");
    repeat (3) expect_seen(1'b1, 1'b1, "while the mute holds");
    status_at_result(GOOD, 1'b0, status);
    check_seen(status, 1'b0, 1'b1, "first cycle after the mute, N 1");
    results(GOOD, 3);
    expect_seen(1'b0, 1'b1, "decoded codewords after the mute, N 1");
    clear_seen();
    expect_seen(1'b0, 1'b0, "clear after a span at N 1");
    status_at_result(BAD, 1'b1, status);
    check_seen(status, 1'b1, 1'b1, "the one cycle of a mute of one cycle");
    expect_seen(1'b0, 1'b1, "after a mute of one cycle");
    clear_seen();

    // N = 0 written while the mute holds
    result(BAD);
    expect_seen(1'b1, 1'b1, "set before the write of 0");
    set_limit(0);
    expect_seen(1'b0, 1'b1, "after a write of N = 0");
    results(BAD, 5);
    expect_seen(1'b0, 1'b1, "uncorrectable under the written N = 0");
    clear_seen();
    expect_seen(1'b0, 1'b0, "clear under the written N = 0");

    // clear while the mute holds, then after it cleared
    set_limit(2);
    results(BAD, 2);
    clear_seen();
    expect_register(ADDR_RS_UNCORRECTABLE, 32'd0, "counter after a clear while the mute holds");
    expect_seen(1'b1, 1'b1, "clear while the mute holds");
    result(GOOD);
    clear_seen();
    expect_seen(1'b1, 1'b1, "second clear while the mute holds");
    result(GOOD);
    expect_seen(1'b0, 1'b1, "mute cleared after the clears");
    clear_seen();
    expect_seen(1'b0, 1'b0, "clear after the mute cleared");

    // writes that do not clear
    results(BAD, 2);
    results(GOOD, 2);
    expect_seen(1'b0, 1'b1, "span before the writes that do not clear");
    write_register(ADDR_CTRL, CLEAR_COUNTERS | CTRL_RESET, 4'b1101);
    expect_seen(1'b0, 1'b1, "CLEAR_COUNTERS without WSTRB[1]");
    expect_register(ADDR_RS_UNCORRECTABLE, 32'd2, "counter after CLEAR_COUNTERS without WSTRB[1]");
    write_register(ADDR_CTRL, CTRL_RESET, 4'b0011);
    expect_seen(1'b0, 1'b1, "CTRL written with CLEAR_COUNTERS = 0");
    write_register(ADDR_CTRL, ~CLEAR_COUNTERS, 4'b1111);
    expect_seen(1'b0, 1'b1, "CTRL written with every bit but CLEAR_COUNTERS");
    write_register(ADDR_CTRL, CTRL_RESET, 4'b0001);
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL restored");
    set_limit(2);
    expect_seen(1'b0, 1'b1, "QUALITY written with N 2");
    expect_register(ADDR_RS_UNCORRECTABLE, 32'd2, "counter after the writes that do not clear");
    clear_seen();
    expect_seen(1'b0, 1'b0, "clear after the writes that do not clear");

    // clear at the edge at which the mute sets, with QUALITY_SEEN 1 from an earlier span
    results(BAD, 2);
    results(GOOD, 2);
    result(BAD);
    repeat (20) @(negedge clk);
    sets_before = clears_at_set;
    clear_at_result(BAD);
    expect_seen(1'b1, 1'b1, "clear at the setting edge");
    if (clears_at_set != sets_before + 1) fail("bench: the clear did not meet the setting edge");
    expect_register(ADDR_RS_UNCORRECTABLE, 32'd1, "setting result counted after the clear at its edge");
    results(GOOD, 2);
    expect_seen(1'b0, 1'b1, "mute cleared after a clear at its setting edge");
    clear_seen();
    expect_seen(1'b0, 1'b0, "clear after a span that set at a clear");

    // clear at the edge at which the mute clears
    results(BAD, 2);
    result(GOOD);
    repeat (20) @(negedge clk);
    clears_before = clears_at_clear;
    clear_at_result(GOOD);
    expect_seen(1'b0, 1'b1, "clear at the clearing edge");
    if (clears_at_clear != clears_before + 1) fail("bench: the clear did not meet the clearing edge");
    results(GOOD, 2);
    expect_seen(1'b0, 1'b1, "decoded codewords after a clear at the clearing edge");
    clear_seen();
    expect_seen(1'b0, 1'b0, "clear after a clear at the clearing edge");

    // lock loss clears the mute but not QUALITY_SEEN
    results(BAD, 2);
    repeat (15) @(negedge clk);
    frame_lock <= 1'b0;
    @(negedge clk);
    expect_mute(1'b0, "first edge with frame lock low");
    expect_seen(1'b0, 1'b1, "after the lock loss");
    results(BAD, 3);
    expect_seen(1'b0, 1'b1, "uncorrectable without frame lock");
    clear_seen();
    expect_seen(1'b0, 1'b0, "clear without frame lock");
    frame_lock <= 1'b1;
    results(BAD, 2);
    results(GOOD, 2);
    expect_seen(1'b0, 1'b1, "span after the relock");
    end_case();
  endtask

  // Core reset with QUALITY_SEEN set, then N = 0 from reset with no write of QUALITY.
  task automatic seen_reset();
    begin_case("seen_reset");
    expect_seen(1'b0, 1'b1, "before the reset");
    @(negedge clk);
    rst_n <= 1'b0;
    decoded <= 1'b0;
    wr_toggle <= 1'b0;
    rd_toggle <= 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    expect_seen(1'b0, 1'b0, "after core reset");
    expect_register(ADDR_QUALITY, 32'd0, "QUALITY after core reset");
    results(BAD, IDLE_RESULTS);
    expect_seen(1'b0, 1'b0, $sformatf("%0d uncorrectable under N = 0 from reset", IDLE_RESULTS));
    alternate(GOOD, 20);
    frame_lock <= 1'b0;
    results(BAD, 3);
    frame_lock <= 1'b1;
    results(BAD, 20);
    expect_seen(1'b0, 1'b0, "results and a lock loss under N = 0 from reset");
    expect_register(ADDR_RS_UNCORRECTABLE, 32'(IDLE_RESULTS + 33), "counter under N = 0 from reset");
    end_case();
  endtask

  initial begin
    int seed;
    errors = 0;
    checks = 0;
    mismatches = 0;
    compared = 0;
    seen_compared = 0;
    seen_mismatches = 0;
    clears_at_set = 0;
    clears_at_clear = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 11;
    void'($urandom(seed));

    rst_n = 1'b0;
    wr_toggle = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    wr_strb = '0;
    rd_toggle = 1'b0;
    rd_addr = '0;
    frame_lock = 1'b1;
    corrected_inc = '0;
    uncorrectable_inc = 1'b0;
    decoded = 1'b0;
    pending_addr = '0;
    pending_data = '0;
    pending_strobe = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // access latencies
    expect_register(ADDR_ID, ID_VALUE, "ID");
    set_limit(0);
    write_latency = write_edges;
    read_latency = read_edges;
    $display("NOTE: write acknowledged %0d edges and read %0d edges after the toggle", write_latency, read_latency);
    expect_seen(1'b0, 1'b0, "from reset");

    foreach (RUN_LIMITS[i]) run_lengths(RUN_LIMITS[i]);
    alternating();
    limit_writes();
    write_meets_result();
    frame_lock_drop();
    clear_counters();
    ctrl_mute();
    no_stale_count();
    quality_seen();
    reset_clears();
    seen_reset();

    $display("NOTE: %0d explicit checks, %0d cycles compared with the reference, %0d mismatches", checks, compared,
             mismatches);
    $display("NOTE: %0d STATUS reads compared with the QUALITY_SEEN reference, %0d mismatches", seen_compared,
             seen_mismatches);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("NOTE: %0d checks failed", errors);
      $display("BENCH FAIL");
      $stop;
    end
    $finish;
  end

  // cycle count and watchdog
  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
      if (cycle == WATCHDOG_CYCLES) begin
        $display("ERROR: watchdog after %0d cycles", cycle);
        $display("BENCH FAIL");
        $stop;
      end
    end
  end

endmodule
