module rs_dec_tb;

  import dmr_pkg::*;

  localparam int PARITY_BYTES = 20;
  localparam int MESSAGE_BYTES = CODEWORD_BYTES - PARITY_BYTES;
  localparam int T = 10;
  localparam int FIRST_CODEWORD = 261;
  localparam int CWBUF = sram_preload_pkg::CWBUF_INDEX;
  localparam int BYTE_PERIOD = 4 * SLOTS;
  localparam int LOCK_TO_DATA = 1500;   // cycles from lock_pulse to data byte 0 of the field
  localparam int READ_LATENCY = 4;
  localparam int DECODE_LIMIT = 671;    // last byte to result at 10 errors
  localparam int SETTLE = 8;            // cycles after the last byte before busy is checked
  localparam int QUIET = 16;            // cycles after an input event before active must be low

  // CLOCK AND PORTS
  logic        clk;
  logic        rst_n;
  logic        test_enable;
  logic        dint_valid;
  logic [7:0]  dint_data;
  logic [15:0] dint_index;
  logic        lock_pulse;
  logic        frame_lock;
  logic        cwb_rd_req;
  logic [8:0]  cwb_rd_cw;
  logic [7:0]  cwb_rd_pos;
  logic [3:0]  slot;
  logic        bist_active;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [15:0] bist_din;
  logic        cwb_rd_valid;
  logic [7:0]  cwb_rd_data;
  logic [3:0]  corrected_inc;
  logic        uncorrectable_inc;
  logic        decoded;
  logic        busy;
  logic [15:0] bist_dout;
  logic        active;

  // UNIT CLOCK
  // The unit runs on its own gated clock as in dmr_top, so a cycle that active misses is lost to it.
  logic       clk_rs;
  logic       field_known;
  logic [3:0] frame_lock_last;
  logic       rs_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lock_last <= '0;
      rs_window <= 1'b0;
    end
    else begin
      frame_lock_last <= {frame_lock_last[2:0], frame_lock};
      rs_window <= field_known | frame_lock | (|frame_lock_last);
    end
  end

  clock_gate u_gate_rs (
    .clk(clk),
    .enable(rs_window & active),
    .test_enable(test_enable),
    .gclk(clk_rs)
  );

  rs_dec dut (
    .clk(clk_rs),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .macro_hold(1'b0),
    .dint_valid(dint_valid),
    .dint_data(dint_data),
    .dint_index(dint_index),
    .lock_pulse(lock_pulse),
    .frame_lock(frame_lock),
    .cwb_rd_req(cwb_rd_req),
    .cwb_rd_cw(cwb_rd_cw),
    .cwb_rd_pos(cwb_rd_pos),
    .slot(slot),
    .bist_active(bist_active),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .cwb_rd_valid(cwb_rd_valid),
    .cwb_rd_data(cwb_rd_data),
    .corrected_inc(corrected_inc),
    .uncorrectable_inc(uncorrectable_inc),
    .decoded(decoded),
    .busy(busy),
    .bist_dout(bist_dout),
    .active(active)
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

  // GALOIS FIELD
  // x^8 + x^4 + x^3 + x^2 + 1, alpha = 0x02
  byte unsigned gf_exp [510];
  int gf_log [256];
  byte unsigned generator [PARITY_BYTES + 1];   // coefficient of x^i, roots alpha^0 to alpha^19

  function automatic byte unsigned gf_mul(input byte unsigned a, input byte unsigned b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic byte unsigned gf_div(input byte unsigned a, input byte unsigned b);
    if (a == 0) return 0;
    return gf_exp[(gf_log[a] - gf_log[b] + 255) % 255];
  endfunction

  function automatic byte unsigned alpha(input int exponent);
    return gf_exp[((exponent % 255) + 255) % 255];
  endfunction

  function automatic void field_setup();
    int value;
    value = 1;
    for (int e = 0; e < 255; e++) begin
      gf_exp[e] = 8'(value);
      gf_exp[e + 255] = 8'(value);
      gf_log[value] = e;
      value = value << 1;
      if (value & 'h100) value = value ^ 'h11D;
    end
    gf_log[0] = -1;
    generator[0] = 1;
    for (int i = 1; i <= PARITY_BYTES; i++) generator[i] = 0;
    for (int root = 0; root < PARITY_BYTES; root++) begin
      for (int i = PARITY_BYTES; i > 0; i--) generator[i] = generator[i - 1] ^ gf_mul(generator[i], alpha(root));
      generator[0] = gf_mul(generator[0], alpha(root));
    end
  endfunction

  // REFERENCE ENCODER
  // Position 0 is sent first and is the coefficient of x^206.
  typedef byte unsigned word_t [CODEWORD_BYTES];

  function automatic void encode(inout word_t word);
    byte unsigned remainder [PARITY_BYTES];
    byte unsigned feedback;
    for (int i = 0; i < PARITY_BYTES; i++) remainder[i] = 0;
    for (int p = 0; p < MESSAGE_BYTES; p++) begin
      feedback = word[p] ^ remainder[PARITY_BYTES - 1];
      for (int i = PARITY_BYTES - 1; i > 0; i--) remainder[i] = remainder[i - 1] ^ gf_mul(feedback, generator[i]);
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int i = 0; i < PARITY_BYTES; i++) word[MESSAGE_BYTES + i] = remainder[PARITY_BYTES - 1 - i];
  endfunction

  function automatic byte unsigned syndrome(input word_t word, input int root);
    byte unsigned sum;
    sum = 0;
    for (int p = 0; p < CODEWORD_BYTES; p++) sum = gf_mul(sum, alpha(root)) ^ word[p];
    return sum;
  endfunction

  // REFERENCE DECODER
  // Berlekamp-Massey, Chien search over the 207 positions and Forney. Returns the number of corrected
  // bytes, or -1 when the word lies further than 10 errors from every codeword.
  function automatic int decode(input word_t received, output word_t corrected);
    byte unsigned s [PARITY_BYTES];
    byte unsigned lambda [PARITY_BYTES + 1];
    byte unsigned previous [PARITY_BYTES + 1];
    byte unsigned saved [PARITY_BYTES + 1];
    byte unsigned omega [PARITY_BYTES];
    byte unsigned delta;
    byte unsigned last_delta;
    byte unsigned x_inverse;
    byte unsigned power;
    byte unsigned sum;
    byte unsigned derivative;
    byte unsigned value;
    int length;
    int shift;
    int roots;
    bit clean;

    corrected = received;
    clean = 1'b1;
    for (int j = 0; j < PARITY_BYTES; j++) begin
      s[j] = syndrome(received, j);
      if (s[j] != 0) clean = 1'b0;
    end
    if (clean) return 0;

    for (int i = 0; i <= PARITY_BYTES; i++) begin
      lambda[i] = 0;
      previous[i] = 0;
    end
    lambda[0] = 1;
    previous[0] = 1;
    length = 0;
    shift = 1;
    last_delta = 1;
    for (int k = 0; k < PARITY_BYTES; k++) begin
      delta = s[k];
      for (int i = 1; i <= length; i++) delta = delta ^ gf_mul(lambda[i], s[k - i]);
      if (delta == 0) shift++;
      else begin
        saved = lambda;
        for (int i = 0; i + shift <= PARITY_BYTES; i++)
          lambda[i + shift] = lambda[i + shift] ^ gf_mul(gf_div(delta, last_delta), previous[i]);
        if (2 * length <= k) begin
          length = k + 1 - length;
          previous = saved;
          last_delta = delta;
          shift = 1;
        end
        else shift++;
      end
    end
    if (length > T) return -1;

    for (int i = 0; i < PARITY_BYTES; i++) begin
      omega[i] = 0;
      for (int k = 0; k <= i; k++) omega[i] = omega[i] ^ gf_mul(s[k], lambda[i - k]);
    end

    roots = 0;
    for (int p = 0; p < CODEWORD_BYTES; p++) begin
      x_inverse = alpha(-(CODEWORD_BYTES - 1 - p));
      sum = 0;
      power = 1;
      for (int i = 0; i <= length; i++) begin
        sum = sum ^ gf_mul(lambda[i], power);
        power = gf_mul(power, x_inverse);
      end
      if (sum != 0) continue;
      roots++;
      derivative = 0;
      power = 1;
      for (int i = 1; i <= length; i += 2) begin
        derivative = derivative ^ gf_mul(lambda[i], power);
        power = gf_mul(power, gf_mul(x_inverse, x_inverse));
      end
      value = 0;
      power = 1;
      for (int i = 0; i < PARITY_BYTES; i++) begin
        value = value ^ gf_mul(omega[i], power);
        power = gf_mul(power, x_inverse);
      end
      corrected[p] = corrected[p] ^ gf_mul(alpha(CODEWORD_BYTES - 1 - p), gf_div(value, derivative));
    end
    if (roots != length) begin
      corrected = received;
      return -1;
    end
    for (int j = 0; j < PARITY_BYTES; j++) begin
      if (syndrome(corrected, j) != 0) begin
        corrected = received;
        return -1;
      end
    end
    return roots;
  endfunction

  // CODEWORD CASES
  class codeword_case;
    int number;
    int buffer;
    int injected;
    word_t sent;
    word_t received;
    word_t expected;
    int outcome;                        // corrected bytes, -1 for uncorrectable
    int last_byte_cycle;
  endclass

  int case_index;
  int forced_errors;                    // error count of the next case, -1 for the usual choice

  function automatic int error_count(input int k);
    int pattern [20] = '{11, 0, 10, 0, 0, 20, 5, 0, 12, 10, 0, 3, 30, 0, 9, 0, 0, 7, 11, 10};
    int draw;
    if (forced_errors >= 0) return forced_errors;
    if (k < 6) return 0;
    if (k < 16) return k - 5;
    if (k < 36) return pattern[k - 16];
    draw = $urandom_range(99);
    if (draw < 30) return 0;
    if (draw < 75) return $urandom_range(T, 1);
    return $urandom_range(40, T + 1);
  endfunction

  function automatic codeword_case new_case(input int number);
    codeword_case item;
    bit used [CODEWORD_BYTES];
    int position;
    int result;
    item = new();
    item.number = number;
    item.buffer = number % 4;
    item.injected = error_count(case_index);
    for (int p = 0; p < MESSAGE_BYTES; p++) item.sent[p] = 8'($urandom);
    encode(item.sent);
    item.received = item.sent;
    for (int p = 0; p < CODEWORD_BYTES; p++) used[p] = 1'b0;

    // both ends of the word in every seventh case, a burst in every fifth
    for (int e = 0; e < item.injected; e++) begin
      if (case_index % 7 == 3 && e < 2) position = e == 0 ? 0 : CODEWORD_BYTES - 1;
      else if (case_index % 5 == 2) position = (MESSAGE_BYTES - 4 + e) % CODEWORD_BYTES;
      else position = $urandom_range(CODEWORD_BYTES - 1);
      while (used[position]) position = $urandom_range(CODEWORD_BYTES - 1);
      used[position] = 1'b1;
      item.received[position] = item.received[position] ^ 8'($urandom_range(255, 1));
    end

    result = decode(item.received, item.expected);
    item.outcome = result;
    if (item.injected <= T && (result != item.injected || item.expected != item.sent))
      fail($sformatf("reference decoder lost case %0d with %0d errors", case_index, item.injected));
    if (item.injected > T && result >= 0)
      $display("NOTE: case %0d with %0d errors lies within 10 of another codeword", case_index, item.injected);
    case_index++;
    return item;
  endfunction

  // CODEWORD BUFFER MODEL
  byte unsigned buffer_model [4][CODEWORD_BYTES];

  // EXPECTATIONS
  typedef struct {
    int due;
    int number;
    int position;
    byte unsigned data;
  } read_t;

  read_t reads [$];
  codeword_case results [$];            // codewords with errors whose result is due, oldest first
  int slot_now;
  int last_event;
  bit active_flagged;
  int last_end;
  bit busy_flagged;
  bit last_needs_result;
  bit last_resolved;
  string last_outcome;
  int reads_checked;
  int results_seen;
  int results_expected;
  int clean_codewords;
  int slowest;
  logic decoded_last;
  int clean_due [$];                    // last byte of each clean codeword whose decoded toggle is due
  int toggles;
  int toggles_expected;

  // OUTPUT CHECKS
  // Registered outputs, seen at the falling edge in the middle of their cycle.
  task automatic check_outputs();
    if (cwb_rd_valid === 1'b1) begin
      if (reads.size() == 0 || reads[0].due != cycle) fail("cwb_rd_valid without a request 4 cycles earlier");
      else begin
        if (cwb_rd_data !== reads[0].data)
          fail($sformatf("cwb_rd_data %02h for codeword %0d position %0d, expected %02h", cwb_rd_data, reads[0].number,
                         reads[0].position, reads[0].data));
        reads_checked++;
        void'(reads.pop_front());
      end
    end
    else if (cwb_rd_valid !== 1'b0) fail("cwb_rd_valid unknown");
    else if (reads.size() > 0 && reads[0].due == cycle)
      fail($sformatf("no cwb_rd_valid 4 cycles after the request for codeword %0d position %0d", reads[0].number, reads[0].position));

    // decoded toggles with every corrected result and within SETTLE cycles of a clean codeword's last byte
    if (decoded !== decoded_last) begin
      toggles++;
      if (decoded !== 1'b0 && decoded !== 1'b1) fail("decoded unknown");
      else if (corrected_inc === 4'd0 && (clean_due.size() == 0 || cycle - clean_due[0] > SETTLE))
        fail($sformatf("decoded toggled with corrected_inc %0d uncorrectable_inc %b and no clean codeword due", corrected_inc, uncorrectable_inc));
      else if (corrected_inc === 4'd0) void'(clean_due.pop_front());
    end
    else if (corrected_inc !== 4'd0) fail($sformatf("no decoded toggle with corrected_inc %0d", corrected_inc));
    if (clean_due.size() > 0 && cycle - clean_due[0] > SETTLE) begin
      fail($sformatf("no decoded toggle within %0d cycles of a clean codeword's last byte", SETTLE));
      void'(clean_due.pop_front());
    end
    decoded_last = decoded;

    if (corrected_inc !== 4'd0 || uncorrectable_inc !== 1'b0) begin
      last_event = cycle;
      if (results.size() == 0) fail($sformatf("corrected_inc %0d uncorrectable_inc %b with no decode due", corrected_inc, uncorrectable_inc));
      else begin
        codeword_case item;
        item = results.pop_front();
        if (item.outcome < 0 && (uncorrectable_inc !== 1'b1 || corrected_inc !== 4'd0))
          fail($sformatf("codeword %0d with %0d errors: corrected_inc %0d uncorrectable_inc %b, expected uncorrectable", item.number,
                         item.injected, corrected_inc, uncorrectable_inc));
        if (item.outcome >= 0 && (corrected_inc !== 4'(item.outcome) || uncorrectable_inc !== 1'b0))
          fail($sformatf("codeword %0d with %0d errors: corrected_inc %0d uncorrectable_inc %b, expected %0d corrected", item.number,
                         item.injected, corrected_inc, uncorrectable_inc, item.outcome));
        if (cycle - item.last_byte_cycle > slowest) slowest = cycle - item.last_byte_cycle;
        results_seen++;
        if (results.size() == 0) begin
          last_resolved = 1'b1;
          last_outcome = "result given";
        end
      end
    end
    if (results.size() > 0 && cycle - results[0].last_byte_cycle > DECODE_LIMIT) begin
      fail($sformatf("codeword %0d with %0d errors: no result within %0d cycles of its last byte", results[0].number,
                     results[0].injected, DECODE_LIMIT));
      void'(results.pop_front());
      if (results.size() == 0) begin
        last_resolved = 1'b1;
        last_outcome = "result missing";
      end
    end

    // busy: low again within a few cycles for a clean codeword, high until the result otherwise
    if (cycle >= last_end + SETTLE && !busy_flagged) begin
      if (last_needs_result && !last_resolved && busy !== 1'b1) begin
        fail($sformatf("busy low while the decode of a codeword with errors is due (last byte at cycle %0d)", last_end));
        busy_flagged = 1'b1;
      end
      if ((!last_needs_result || last_resolved) && busy !== 1'b0) begin
        fail($sformatf("busy high with no decode due (last byte at cycle %0d, %s)", last_end, last_outcome));
        busy_flagged = 1'b1;
      end
    end
  endtask

  // A clean codeword leaves the solver, search and correction idle, so the unit asks for its clock only
  // around the bytes, reads and results themselves.
  always @(negedge clk) begin
    #1;
    if (rst_n === 1'b1) begin
      if (dint_valid || cwb_rd_req || lock_pulse || frame_lock != frame_lock_last[0]) begin
        last_event = cycle;
        active_flagged = 1'b0;
      end
      if (results.size() == 0 && cycle - last_event > QUIET && active !== 1'b0 && !active_flagged) begin
        fail($sformatf("active high %0d cycles after the last byte, read, result or lock change with no decode due", cycle - last_event));
        active_flagged = 1'b1;
      end
    end
  end

  // INPUT DRIVE
  // One call per cycle: checks the outputs of the cycle, then sets the idle inputs and the slot.
  task automatic tick();
    @(negedge clk);
    cycle++;
    slot_now = (slot_now + 1) % SLOTS;
    check_outputs();
    slot <= 4'(slot_now);
    lock_pulse <= 1'b0;
    dint_valid <= 1'b0;
    dint_data <= 8'($urandom);
    dint_index <= 16'($urandom);
    cwb_rd_req <= 1'b0;
    cwb_rd_cw <= 9'($urandom);
    cwb_rd_pos <= 8'($urandom);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic request_read(input int number, input int position);
    read_t item;
    cwb_rd_req <= 1'b1;
    cwb_rd_cw <= 9'(number);
    cwb_rd_pos <= 8'(position);
    item.due = cycle + READ_LATENCY;
    item.number = number;
    item.position = position;
    item.data = buffer_model[number % 4][position];
    reads.push_back(item);
  endtask

  function automatic int read_order(input int k);
    return (53 * k + 11) % CODEWORD_BYTES;
  endfunction

  // ONE LOCK
  // Bytes 0 to 50 of the field carry the tail of codeword 260 and must be dropped. Codeword c is read
  // back while codeword c + 2 arrives, one byte per byte period.
  task automatic locked_run(input int codewords, input bit drop);
    codeword_case current;
    int total;
    int k;
    int position;
    int number;
    int byte_slot;
    int read_symbol;

    field_known <= 1'b1;
    idle(200);
    while (slot_now != 2) tick();
    frame_lock <= 1'b1;
    lock_pulse <= 1'b1;
    idle(LOCK_TO_DATA);
    while (slot_now != SLOTS - 1) tick();

    total = CODEWORD_PHASE + codewords * CODEWORD_BYTES;
    for (int n = 0; n < total; n++) begin
      // a period without a byte now and then, as at a segment sync
      if ($urandom_range(19) == 0) idle(BYTE_PERIOD);
      byte_slot = $urandom_range(SLOTS - 1);
      read_symbol = $urandom_range(2, 1);
      k = (n - CODEWORD_PHASE) / CODEWORD_BYTES;
      position = (n - CODEWORD_PHASE) % CODEWORD_BYTES;
      number = (FIRST_CODEWORD + k) % DATA_SEGMENTS;
      if (n >= CODEWORD_PHASE && position == 0) begin
        forced_errors = drop && k == codewords - 1 ? T : -1;
        current = new_case(number);
      end
      for (int step = 0; step < BYTE_PERIOD; step++) begin
        tick();
        if (step == byte_slot) begin
          dint_valid <= 1'b1;
          dint_index <= 16'(n % FIELD_BYTES);
          dint_data <= n < CODEWORD_PHASE ? 8'($urandom) : current.received[position];
          if (n >= CODEWORD_PHASE) begin
            buffer_model[current.buffer][position] = current.received[position];
            if (position == CODEWORD_BYTES - 1) begin
              for (int p = 0; p < CODEWORD_BYTES; p++) buffer_model[current.buffer][p] = current.expected[p];
              current.last_byte_cycle = cycle;
              last_end = cycle;
              busy_flagged = 1'b0;
              last_needs_result = current.outcome != 0;
              last_resolved = 1'b0;
              last_outcome = current.outcome == 0 ? "clean codeword" : "result due";
              if (current.outcome != 0) begin
                results.push_back(current);
                results_expected++;
              end
              else begin
                clean_codewords++;
                clean_due.push_back(cycle);
              end
              if (current.outcome >= 0) toggles_expected++;
            end
          end
        end
        if (n >= CODEWORD_PHASE && step == SLOTS * read_symbol + 1)
          request_read((number + DATA_SEGMENTS - 2) % DATA_SEGMENTS, read_order(position));
      end
    end

    if (drop) begin
      // lock falls while the last codeword is still being decoded
      idle(20);
      if (results.size() == 0) fail("bench: no decode running at the lock drop");
      frame_lock <= 1'b0;
      field_known <= 1'b0;
      results_expected -= results.size();
      foreach (results[i]) if (results[i].outcome >= 0) toggles_expected--;
      for (int p = 0; p < CODEWORD_BYTES; p++) buffer_model[current.buffer][p] = current.received[p];
      results.delete();
      last_end = cycle;
      busy_flagged = 1'b0;
      last_needs_result = 1'b0;
      last_outcome = "lock dropped";
      idle(2000);
      return;
    end

    // the last two codewords, read once decoded
    idle(DECODE_LIMIT + 20);
    while (slot_now != SLOTS - 1) tick();
    for (int back = 1; back >= 0; back--) begin
      number = (FIRST_CODEWORD + codewords - 1 - back) % DATA_SEGMENTS;
      for (int p = 0; p < CODEWORD_BYTES; p++) begin
        for (int step = 0; step < BYTE_PERIOD; step++) begin
          tick();
          if (step == SLOTS + 1) request_read(number, read_order(p));
        end
      end
    end
    idle(100);
  endtask

  // RUN
  initial begin
    int seed;
    word_t preload;
    int first_run;
    errors = 0;
    cycle = 0;
    slot_now = 0;
    case_index = 0;
    forced_errors = -1;
    last_event = 0;
    active_flagged = 1'b0;
    last_end = 0;
    busy_flagged = 1'b0;
    last_needs_result = 1'b0;
    last_resolved = 1'b1;
    last_outcome = "reset";
    reads_checked = 0;
    results_seen = 0;
    results_expected = 0;
    clean_codewords = 0;
    slowest = 0;
    decoded_last = 1'b0;
    toggles = 0;
    toggles_expected = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 11;
    void'($urandom(seed));
    field_setup();

    // reference self-check on a clean word
    for (int p = 0; p < MESSAGE_BYTES; p++) preload[p] = 8'($urandom);
    encode(preload);
    for (int j = 0; j < PARITY_BYTES; j++)
      if (syndrome(preload, j) != 0) fail($sformatf("bench: encoder output has syndrome %0d nonzero", j));

    // slot 0 holds codeword 260 as transmitted, the other slots old data
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < CODEWORD_BYTES; p++) begin
        buffer_model[b][p] = b == 0 ? preload[p] : 8'($urandom);
        sram_preload_pkg::put_byte(CWBUF, 208 * b + p, buffer_model[b][p]);
      end
    end
    sram_preload_pkg::load_request[CWBUF] = 1'b1;

    rst_n = 1'b1;
    test_enable = 1'b0;
    frame_lock = 1'b0;
    field_known = 1'b0;
    lock_pulse = 1'b0;
    dint_valid = 1'b0;
    dint_data = '0;
    dint_index = '0;
    cwb_rd_req = 1'b0;
    cwb_rd_cw = '0;
    cwb_rd_pos = '0;
    slot = '0;
    bist_active = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '0;

    // reset, with a falling edge for the asynchronous resets
    idle(2);
    rst_n = 1'b0;
    idle(10);
    rst_n = 1'b1;
    idle(300);

    // first lock: past the wrap of the codeword number at 311, then lock drops during a decode
    locked_run(66, 1'b1);
    first_run = results_seen;

    // relock: codewords 259 and 260 read from the slots as the first lock left them
    locked_run(14, 1'b0);

    if (reads.size() != 0 || results.size() != 0) fail("reads or results still due at the end");
    if (reads_checked < 80 * CODEWORD_BYTES) fail($sformatf("only %0d reads checked", reads_checked));
    if (results_seen != results_expected) fail($sformatf("%0d results seen, %0d expected", results_seen, results_expected));
    if (toggles != toggles_expected) fail($sformatf("decoded toggled %0d times for %0d clean or corrected codewords", toggles, toggles_expected));
    $display("NOTE: %0d codewords, %0d clean, %0d results (%0d after the relock), %0d reads checked, slowest result %0d cycles after the last byte, %0d decoded toggles",
             case_index, clean_codewords, results_seen, results_seen - first_run, reads_checked, slowest, toggles);

    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
