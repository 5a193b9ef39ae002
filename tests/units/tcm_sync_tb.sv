module tcm_sync_tb;

  import dmr_pkg::SEG_SYMBOLS;
  import dmr_pkg::SLOTS;

  // FIELD SYNC LAYOUT
  localparam int PN511_START = 4;
  localparam int FIRST_PN63_START = 515;
  localparam int MIDDLE_PN63_START = 578;
  localparam int LAST_PN63_START = 641;
  localparam int MODE_START = 704;
  localparam int RESERVED_START = 728;
  localparam int PRECODE_START = 820;
  localparam string MODE_PATTERN = "000011110101101001011010";

  // CLOCK AND PORTS
  logic       clk;
  logic       rst_n;
  logic       load_index;
  logic       load_level;
  logic [9:0] sym;
  logic       sync_segment;
  logic       parity;
  logic       sync_positive;
  logic       precode;
  logic [3:0] precode_index;

  tcm_sync dut (
    .clk(clk),
    .rst_n(rst_n),
    .load_index(load_index),
    .load_level(load_level),
    .sym(sym),
    .sync_segment(sync_segment),
    .parity(parity),
    .sync_positive(sync_positive),
    .precode(precode),
    .precode_index(precode_index)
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

  // PN SEQUENCES
  // Each sequence starts with the first bits that A/53 lists and continues by its generator's
  // recurrence, a[n+9] = a[n+7] + a[n+6] + a[n+4] + a[n+3] + a[n+1] + a[n] for x^9+x^7+x^6+x^4+x^3+x+1
  // and a[n+6] = a[n+1] + a[n] for x^6+x+1. The listed bits beyond the first register length are
  // compared with the recurrence as a check of the bench itself.
  localparam bit [0:31] PN511_LISTED = 32'b0000_0001_0111_1111_1100_1010_1010_1110;
  localparam bit [0:15] PN63_LISTED = 16'b1110_0100_1011_0111;
  bit pn511 [511];
  bit pn63 [63];

  function automatic void build_sequences();
    for (int i = 0; i < 511; i++)
      pn511[i] = i < 9 ? PN511_LISTED[i]
                       : pn511[i-2] ^ pn511[i-3] ^ pn511[i-5] ^ pn511[i-6] ^ pn511[i-8] ^ pn511[i-9];
    for (int i = 0; i < 63; i++)
      pn63[i] = i < 6 ? PN63_LISTED[i] : pn63[i-5] ^ pn63[i-6];
    for (int i = 0; i < 32; i++)
      if (pn511[i] != PN511_LISTED[i]) $fatal(1, "bench PN511 recurrence differs from A/53 at bit %0d", i);
    for (int i = 0; i < 16; i++)
      if (pn63[i] != PN63_LISTED[i]) $fatal(1, "bench PN63 recurrence differs from A/53 at bit %0d", i);
  endfunction

  // REFERENCE
  typedef struct {
    bit valid;                          // a position has been loaded into the level stage
    int seg;
    int position;
    bit parity;
    bit known;                          // the position has a known level
    bit positive;
    bit precode;
    int precode_index;
  } expect_t;

  function automatic expect_t reference(input int seg, input int position, input bit field_parity);
    expect_t e;
    e.valid = 1'b1;
    e.seg = seg;
    e.position = position;
    e.parity = field_parity;
    e.known = 1'b1;
    e.positive = 1'b0;
    e.precode = 1'b0;
    e.precode_index = 0;
    if (position < PN511_START) e.positive = position == 0 || position == 3;
    else if (seg != 0) e.known = 1'b0;
    else if (position < FIRST_PN63_START) e.positive = pn511[position - PN511_START];
    else if (position < MIDDLE_PN63_START) e.positive = pn63[position - FIRST_PN63_START];
    else if (position < LAST_PN63_START) e.positive = pn63[position - MIDDLE_PN63_START] ^ field_parity;
    else if (position < MODE_START) e.positive = pn63[position - LAST_PN63_START];
    else if (position < RESERVED_START) e.positive = MODE_PATTERN[position - MODE_START] == "1";
    else if (position < PRECODE_START) e.positive = (position - RESERVED_START) % 2 == 0;
    else begin
      e.known = 1'b0;
      e.precode = 1'b1;
      e.precode_index = position - PRECODE_START;
    end
    return e;
  endfunction

  // RUN STATE
  expect_t loaded;                      // position in the index stage
  expect_t shown;                       // position the outputs must describe
  bit index_before;
  bit level_before;
  expect_t driven;
  int known_checked [2];                // field sync known levels compared, by parity
  int sync_checked;
  int precode_checked;
  int data_checked;
  int changes_outside_load;
  bit [5:0] outputs_before;
  bit [2:0] reported;                   // outputs already found wrong for the shown position

  // OUTPUT CHECKS
  // Seen at the falling edge, after the rising edge that may have loaded either stage. The outputs are
  // compared in every cycle of the period, and a wrong output counts once a position.
  task automatic check_outputs();
    string where;
    if (level_before) begin
      shown = loaded;
      reported = '0;
    end
    if (index_before) loaded = driven;
    if (!level_before && shown.valid && {sync_positive, precode, precode_index} !== outputs_before)
      changes_outside_load++;
    outputs_before = {sync_positive, precode, precode_index};
    if (!shown.valid) return;

    where = $sformatf("segment %0d symbol %0d parity %0d", shown.seg, shown.position, shown.parity);
    if (!reported[0] && precode !== shown.precode) begin
      reported[0] = 1'b1;
      fail($sformatf("precode %b, expected %b at %s", precode, shown.precode, where));
    end
    if (!reported[1] && shown.precode && precode_index !== 4'(shown.precode_index)) begin
      reported[1] = 1'b1;
      fail($sformatf("precode_index %0d, expected %0d at %s", precode_index, shown.precode_index, where));
    end
    if (!reported[2] && shown.known && sync_positive !== shown.positive) begin
      reported[2] = 1'b1;
      fail($sformatf("sync_positive %b, expected %b at %s", sync_positive, shown.positive, where));
    end
  endtask

  // Counted once a symbol, when the level stage has just taken the position.
  task automatic count_position();
    if (shown.position < PN511_START) sync_checked++;
    else if (shown.precode) precode_checked++;
    else if (shown.known) known_checked[shown.parity]++;
    else data_checked++;
  endtask

  // INPUT DRIVE
  // As in tcm_enc: the position changes after out_stb in slot 1, the index stage loads in slot 2 and the
  // level stage in slot 3. With loose set, the inputs carry noise except in the index load cycle, and the
  // level stage loads up to six cycles after the index stage, so that neither stage can load without
  // its own enable.
  task automatic drive(input int seg, input int position, input bit field_parity, input int slot_now, input bit loose,
                       input int level_slot);
    load_index <= slot_now == 2;
    load_level <= slot_now == level_slot;
    if (slot_now == 2) driven = reference(seg, position, field_parity);
    if (slot_now == 2 || (!loose && slot_now == 1)) begin
      sym <= 10'(position);
      sync_segment <= seg == 0;
      parity <= field_parity;
    end
    else if (loose) begin
      sym <= 10'($urandom_range(SEG_SYMBOLS - 1));
      sync_segment <= 1'($urandom);
      parity <= 1'($urandom);
    end
    index_before = slot_now == 2;
    level_before = slot_now == level_slot;
  endtask

  // ONE CASE
  // Each entry of the segment list is a segment index and the parity of its field.
  task automatic run_case(input string case_name, input int segments [$], input bit parities [$], input bit loose);
    int errors_before;
    errors_before = errors;
    known_checked = '{0, 0};
    sync_checked = 0;
    precode_checked = 0;
    data_checked = 0;
    changes_outside_load = 0;
    loaded.valid = 1'b0;
    shown.valid = 1'b0;
    reported = '0;
    index_before = 1'b0;
    level_before = 1'b0;

    // reset
    rst_n <= 1'b0;
    load_index <= 1'b0;
    load_level <= 1'b0;
    sym <= '0;
    sync_segment <= 1'b0;
    parity <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    // symbol periods, one cycle at each falling edge
    foreach (segments[n]) begin
      for (int position = 0; position < SEG_SYMBOLS; position++) begin
        int level_slot;
        level_slot = loose ? 2 + $urandom_range(6, 1) : 3;
        for (int slot_now = 0; slot_now < SLOTS; slot_now++) begin
          @(negedge clk);
          check_outputs();
          if (slot_now == level_slot + 1) count_position();
          drive(segments[n], position, parities[n], slot_now, loose, level_slot);
        end
      end
    end
    repeat (SLOTS) begin
      @(negedge clk);
      check_outputs();
      drive(0, 0, 1'b0, 0, 1'b0, 3);
    end

    // coverage of the case
    if (changes_outside_load != 0) fail($sformatf("%s: outputs changed %0d times without load_level", case_name, changes_outside_load));
    foreach (segments[n]) begin
      if (segments[n] == 0 && known_checked[parities[n]] == 0)
        fail($sformatf("%s: no field sync level compared for parity %0d", case_name, parities[n]));
    end
    $display("NOTE: %s: %0d segment sync, %0d field sync (parity 0) and %0d (parity 1), %0d precode and %0d data positions checked",
             case_name, sync_checked, known_checked[0], known_checked[1], precode_checked, data_checked);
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
    build_sequences();

    // S1: across two field starts, so the field sync segment is seen with both parities and between
    // data segments.
    run_case("field_starts", '{311, 312, 0, 1, 2, 312, 0, 1}, '{0, 0, 1, 1, 1, 1, 0, 0}, 1'b0);

    // S2: noise on the inputs outside the index load cycle, and a varying gap between the two loads.
    run_case("loose_inputs", '{312, 0, 1, 0}, '{0, 1, 1, 0}, 1'b1);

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
