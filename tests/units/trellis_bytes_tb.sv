module trellis_bytes_tb;

  import dmr_pkg::*;

  // TIMELINE
  // Every lock rises in a field sync segment, at field 1, 2 and 3. Lock 1 is lost in the middle of
  // data segment 9, where a decision still follows in the four cycles of unit clock. Lock 2 is lost
  // in the segment sync of data segment 5, where no step follows and only the clear request opens
  // the store clock. Lock 3 holds across the field 4 start, so slots and indices wrap once.
  localparam int STREAMS = 12;
  localparam int STREAM_SYMBOLS = DATA_SEGMENTS * DATA_SYMBOLS / STREAMS;
  localparam int STREAM_BYTES = STREAM_SYMBOLS / 4;
  localparam int STEP_LABEL = 1;
  localparam int STEP_RELEASE = 4;
  localparam int STEP_DECIDE = 8;
  localparam int STEP_LOCK = 5;         // frame_lock moves one cycle after a release step, as in the decoder
  localparam int FIRST_FIELD = 1;
  localparam int LOCKS = 3;
  localparam int LAST_FIELD = 4;
  localparam int LAST_SEGMENT = 6;

  // CLOCKS AND PORTS
  logic        clk;
  logic        unit_clk;
  logic        clk_store;
  logic        rst_n;
  logic        frame_lock;
  logic        field_known;
  logic        label;
  logic [3:0]  stream;
  logic        phase_restart;
  logic        field_start;
  logic        decide;
  logic [1:0]  dibit;
  logic        release_slot;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [15:0] byte_index;
  logic        clear_pending;

  trellis_bytes dut (
    .clk(unit_clk),
    .clk_store(clk_store),
    .rst_n(rst_n),
    .frame_lock(frame_lock),
    .label(label),
    .stream(stream),
    .phase_restart(phase_restart),
    .field_start(field_start),
    .decide(decide),
    .dibit(dibit),
    .release_slot(release_slot),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_index(byte_index),
    .clear_pending(clear_pending)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // CLOCK GATES
  // The unit clock runs from the field sync on and for four cycles after lock drops, and the store
  // clock only in the step cycles and while a clear is pending, as the decoder's gates give them.
  logic [3:0] lock_last;
  logic       trellis_enable;
  logic       store_step;
  logic       store_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_last <= '0;
      trellis_enable <= 1'b0;
    end else begin
      lock_last <= {lock_last[2:0], frame_lock};
      trellis_enable <= field_known | frame_lock | (|lock_last);
    end
  end

  assign store_enable = trellis_enable & (store_step | clear_pending);

  clock_gate u_unit_gate (.clk(clk), .enable(trellis_enable), .test_enable(1'b0), .gclk(unit_clk));
  clock_gate u_store_gate (.clk(clk), .enable(store_enable), .test_enable(1'b0), .gclk(clk_store));

  int errors;
  int cycle;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // TRANSMITTED BYTES
  function automatic bit [7:0] field_byte(input int field, input int n);
    bit [31:0] x;
    x = 32'(n) * 32'd2246822519 + 32'(field) * 32'd3266489917 + 32'd374761393;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // Byte n goes to the stream that starts a byte next in symbol order, with data symbol k of data
  // segment s on stream (k + 4 (s mod 3)) mod 12.
  int byte_of [STREAMS][STREAM_BYTES];

  function automatic int stream_of(input int segment, input int k);
    return (k + 4 * (segment % 3)) % STREAMS;
  endfunction

  task automatic build_byte_map();
    int count [STREAMS];
    int n;
    n = 0;
    for (int e = 0; e < STREAMS; e++) count[e] = 0;
    for (int s = 0; s < DATA_SEGMENTS; s++) begin
      for (int k = 0; k < DATA_SYMBOLS; k++) begin
        int e;
        e = stream_of(s, k);
        if (count[e] % 4 == 0) begin
          byte_of[e][count[e] / 4] = n;
          n++;
        end
        count[e]++;
      end
    end
    if (n != FIELD_BYTES) fail($sformatf("model: %0d bytes in a field", n));
    for (int e = 0; e < STREAMS; e++) begin
      if (count[e] != STREAM_SYMBOLS) fail($sformatf("model: stream %0d takes %0d symbols", e, count[e]));
      if (byte_of[e][0] != e) fail($sformatf("model: byte %0d opens stream %0d", byte_of[e][0], e));
    end
    if (byte_of[0][1] != 12) fail("model: byte 12 is not the second byte of stream 0");
  endtask

  // REFERENCE
  bit armed;
  int arm_field;
  int next_release;                     // bytes counted from byte 0 of the arming field
  bit complete [int];
  int lock_number;
  int released_in_lock [LOCKS + 1];
  bit expect_valid;
  bit [7:0] expect_data;
  bit [15:0] expect_index;
  bit lock_fell;
  bit lost;

  function automatic bit loss_due(input int field, input int segment, input int symbol);
    return (field == 1 && segment == 10 && symbol == 400) || (field == 2 && segment == 6 && symbol == 2);
  endfunction

  // FRAME POSITION
  int field;
  int segment;
  int symbol;
  int stream_count [STREAMS];
  bit untracked_precode;                // streams with no history decode the precode symbols

  bit symbol_data;
  bit symbol_steps;
  int symbol_stream;
  int symbol_count;
  bit symbol_restart;
  bit symbol_field_start;

  task automatic start_symbol();
    int k;
    int s;
    symbol_data = (segment != 0) && (symbol >= 4);
    symbol_steps = symbol_data || (untracked_precode && segment == 0 && symbol >= PRECODE_FIRST);
    symbol_restart = 1'b0;
    symbol_field_start = 1'b0;
    if (symbol_data) begin
      s = segment - 1;
      k = symbol - 4;
      if (s == 0 && k == 0) begin
        for (int e = 0; e < STREAMS; e++) stream_count[e] = 0;
      end
      symbol_stream = stream_of(s, k);
      symbol_count = stream_count[symbol_stream];
      stream_count[symbol_stream]++;
      symbol_restart = (s == 0) && (k < STREAMS);
      symbol_field_start = (s == 0) && (k == 0);
    end else if (segment == 0 && symbol >= PRECODE_FIRST) begin
      symbol_stream = stream_of(DATA_SEGMENTS - 1, symbol - PRECODE_FIRST + DATA_SYMBOLS - STREAMS);
    end
  endtask

  task automatic next_symbol();
    symbol++;
    if (symbol == SEG_SYMBOLS) begin
      symbol = 0;
      segment++;
      if (segment == FIELD_SEGMENTS) begin
        segment = 0;
        field++;
      end
    end
  endtask

  // The decoder's traceback is two steps deep, so this step decides the stream's symbol two back,
  // which is in the previous field for the first two symbols of data segment 0.
  task automatic decision(output bit [1:0] value, output bit tracked, output bit last, output int byte_number);
    int c;
    int source_field;
    int n;
    c = symbol_count - 2;
    source_field = field;
    if (c < 0) begin
      c += STREAM_SYMBOLS;
      source_field--;
    end
    n = byte_of[symbol_stream][c / 4];
    value = 2'(field_byte(source_field, n) >> (6 - 2 * (c % 4)));
    byte_number = (source_field - arm_field) * FIELD_BYTES + n;
    tracked = armed && byte_number >= 0;
    last = (c % 4) == 3;
  endtask

  // DRIVE ONE CYCLE
  task automatic drive(input int step);
    label = 1'b0;
    release_slot = 1'b0;
    decide = 1'b0;
    store_step = 1'b0;

    if (step == STEP_LABEL && symbol_steps) begin
      stream = 4'(symbol_stream);
      phase_restart = symbol_restart;
      field_start = symbol_field_start;
      label = symbol_data;
      store_step = 1'b1;
      if (symbol_data) untracked_precode = 1'b0;
      if (symbol_field_start && frame_lock && !armed) begin
        armed = 1'b1;
        arm_field = field;
        next_release = 0;
        complete.delete();
        released_in_lock[lock_number] = 0;
      end
    end

    if (step == STEP_RELEASE && symbol_steps) begin
      release_slot = 1'b1;
      store_step = 1'b1;
    end

    if (step == STEP_DECIDE && symbol_steps) begin
      bit [1:0] value;
      bit tracked;
      bit last;
      int byte_number;
      store_step = 1'b1;
      if (symbol_data) begin
        decision(value, tracked, last, byte_number);
        decide = 1'b1;
        dibit = value;
        if (tracked && last) complete[byte_number] = 1'b1;
      end else begin
        dibit = 2'(symbol);
      end
    end
  endtask

  // EXPECTED OUTPUT
  // Evaluated on the inputs of the coming edge, and only if the unit clock passes it.
  task automatic expect_edge(input int step);
    if (!trellis_enable) return;
    expect_valid = 1'b0;
    if (step == STEP_RELEASE && symbol_steps && armed && frame_lock && complete.exists(next_release)) begin
      int source_field;
      int n;
      source_field = arm_field + next_release / FIELD_BYTES;
      n = next_release % FIELD_BYTES;
      expect_valid = 1'b1;
      expect_data = field_byte(source_field, n);
      expect_index = 16'(n);
      complete.delete(next_release);
      next_release++;
      released_in_lock[lock_number]++;
    end
  endtask

  task automatic check_outputs();
    if (byte_valid !== expect_valid) begin
      if (expect_valid)
        fail($sformatf("byte_valid low, expected byte %0d (0x%02h)", expect_index, expect_data));
      else
        fail($sformatf("byte_valid high with byte %0d (0x%02h), none expected", byte_index, byte_data));
    end else if (expect_valid) begin
      if (byte_index !== expect_index)
        fail($sformatf("byte_index %0d, expected %0d", byte_index, expect_index));
      if (byte_data !== expect_data)
        fail($sformatf("byte %0d data 0x%02h, expected 0x%02h", expect_index, byte_data, expect_data));
    end
  endtask

  // A clear is pending from the first cycle without lock until the flags are clear, which must be
  // done before the unit clock stops.
  task automatic check_clear();
    if (frame_lock && clear_pending !== 1'b0)
      fail("clear_pending high under frame lock");
    if (lock_fell && clear_pending !== 1'b1)
      fail("clear_pending low in the first cycle after lock loss");
    if (!frame_lock && !trellis_enable && clear_pending !== 1'b0)
      fail("clear_pending still high with the unit clock stopped");
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    armed = 1'b0;
    arm_field = 0;
    next_release = 0;
    lock_number = 0;
    for (int i = 0; i <= LOCKS; i++) released_in_lock[i] = 0;
    expect_valid = 1'b0;
    expect_data = '0;
    expect_index = '0;
    lock_fell = 1'b0;
    lost = 1'b0;
    untracked_precode = 1'b1;
    for (int e = 0; e < STREAMS; e++) stream_count[e] = 0;
    build_byte_map();

    rst_n = 1'b0;
    frame_lock = 1'b0;
    field_known = 1'b0;
    label = 1'b0;
    stream = '0;
    phase_restart = 1'b0;
    field_start = 1'b0;
    decide = 1'b0;
    dibit = '0;
    release_slot = 1'b0;
    store_step = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    field = FIRST_FIELD;
    segment = 0;
    symbol = 0;
    while (!(field == LAST_FIELD && segment == LAST_SEGMENT)) begin
      start_symbol();
      for (int step = 0; step < SLOTS; step++) begin
        @(negedge clk);
        cycle++;
        check_outputs();

        // lock events
        lock_fell = 1'b0;
        if (step == STEP_LOCK && segment == 0 && symbol == 0) field_known = 1'b1;
        if (step == STEP_LOCK && !frame_lock && segment == 0 && symbol == FRAME_LOCK_SYMBOL - 1) begin
          frame_lock = 1'b1;
          lock_number++;
          $display("NOTE: lock %0d rises in field %0d at cycle %0d", lock_number, field, cycle);
        end
        if (step == STEP_LOCK && frame_lock && loss_due(field, segment, symbol)) begin
          frame_lock = 1'b0;
          field_known = 1'b0;
          armed = 1'b0;
          lock_fell = 1'b1;
          lost = 1'b1;
          $display("NOTE: lock %0d lost in data segment %0d at cycle %0d", lock_number, segment - 1, cycle);
        end

        drive(step);
        expect_edge(step);
        #1;
        check_clear();
      end
      next_symbol();

      // Nothing is clocked while lock is lost, so the frame position skips to the next field sync.
      if (lost && !trellis_enable) begin
        lost = 1'b0;
        field++;
        segment = 0;
        symbol = 0;
      end
    end
    repeat (2) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end

    // SUMMARY
    $display("NOTE: bytes released after locks 1 to 3: %0d %0d %0d", released_in_lock[1], released_in_lock[2], released_in_lock[3]);
    if (lock_number != LOCKS) fail($sformatf("%0d locks seen", lock_number));
    if (released_in_lock[1] < 9 * CODEWORD_BYTES)
      fail($sformatf("only %0d bytes checked under lock 1", released_in_lock[1]));
    if (released_in_lock[2] < 4 * CODEWORD_BYTES)
      fail($sformatf("only %0d bytes checked under lock 2", released_in_lock[2]));
    if (released_in_lock[3] < FIELD_BYTES + 4 * CODEWORD_BYTES)
      fail($sformatf("only %0d bytes checked under lock 3", released_in_lock[3]));

    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
