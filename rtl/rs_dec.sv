// Reed-Solomon (207,187) decoder, t = 10, correcting in place in a four-codeword buffer.
module rs_dec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        macro_hold,
  input  logic        dint_valid,
  input  logic [7:0]  dint_data,
  input  logic [15:0] dint_index,
  input  logic        lock_pulse,
  input  logic        frame_lock,
  input  logic        cwb_rd_req,
  input  logic [8:0]  cwb_rd_cw,
  input  logic [7:0]  cwb_rd_pos,
  input  logic [3:0]  slot,
  input  logic        bist_active,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_din,
  output logic        cwb_rd_valid,
  output logic [7:0]  cwb_rd_data,
  output logic [3:0]  corrected_inc,
  output logic        uncorrectable_inc,
  output logic        decoded,
  output logic        busy,
  output logic [15:0] bist_dout,
  output logic        active
);

  // Codeword 261 is the first to start in a field (n = 51), and 312 codewords keep its buffer at 261 mod 4.
  localparam logic [15:0] FIRST_INDEX = 16'(dmr_pkg::CODEWORD_PHASE);
  localparam logic [1:0]  FIRST_BUFFER = 2'((dmr_pkg::DATA_SEGMENTS - dmr_pkg::CODEWORD_PHASE) % 4);
  localparam logic [7:0]  LAST_POSITION = 8'(dmr_pkg::CODEWORD_BYTES - 1);

  // LOCK
  // The unit clock runs two edges past the fall of frame_lock, enough for this register to stop every stage.
  logic cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cancel <= 1'b1;
    else cancel <= lock_pulse || !frame_lock;
  end

  // CODEWORD PHASE
  // After a lock the bytes before n = 51 belong to a codeword that started earlier and are dropped.
  logic       tracking;
  logic       codeword_start;
  logic       take;
  logic [7:0] next_position;
  logic [1:0] next_buffer;
  logic [7:0] take_position;
  logic [1:0] take_buffer;

  assign codeword_start = dint_valid && (dint_index == FIRST_INDEX);
  assign take = dint_valid && (tracking || codeword_start) && !cancel;
  assign take_position = codeword_start ? 8'd0 : next_position;
  assign take_buffer = codeword_start ? FIRST_BUFFER : next_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tracking <= 1'b0;
    else if (cancel) tracking <= 1'b0;
    else if (codeword_start) tracking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_position <= (take_position == LAST_POSITION) ? 8'd0 : take_position + 8'd1;
      next_buffer <= (take_position == LAST_POSITION) ? take_buffer + 2'd1 : take_buffer;
    end
  end

  // RECEIVE STAGE
  logic       receive_valid;
  logic [7:0] receive_data;
  logic [7:0] receive_position;
  logic [1:0] receive_buffer;
  logic       receive_first;
  logic       receive_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) receive_valid <= 1'b0;
    else receive_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      receive_data <= dint_data;
      receive_position <= take_position;
      receive_buffer <= take_buffer;
      receive_first <= take_position == 8'd0;
      receive_last <= take_position == LAST_POSITION;
    end
  end

  // SYNDROMES
  logic [19:0][7:0] syndromes;

  rs_syndrome u_syndrome (
    .clk(clk),
    .byte_valid(receive_valid),
    .byte_first(receive_first),
    .byte_data(receive_data),
    .syndromes(syndromes)
  );

  // COMPLETION
  // The syndromes hold for at least ten cycles after the last byte, which covers the zero check and the copy.
  logic       syndrome_done;
  logic       check;
  logic       nonzero;
  logic [1:0] complete_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_done <= 1'b0;
      check <= 1'b0;
    end
    else begin
      syndrome_done <= receive_valid && receive_last && !cancel;
      check <= syndrome_done && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (receive_valid && receive_last) complete_buffer <= receive_buffer;
  end

  always_ff @(posedge clk) begin
    if (syndrome_done) nonzero <= |syndromes;
  end

  // DECODE SEQUENCE
  // A clean codeword is ready at once, and the solver, search and correction stay idle.
  typedef enum logic [1:0] {
    DEC_IDLE,
    DEC_SOLVE,
    DEC_SEARCH,
    DEC_CORRECT
  } decode_t;

  decode_t          decode;
  logic [1:0]       decode_buffer;
  logic             keyeq_start;
  logic             keyeq_done;
  logic [4:0]       length;
  logic [10:0][7:0] locator;
  logic [9:0][7:0]  evaluator;
  logic             chien_start;
  logic             chien_step;
  logic             chien_done;
  logic             root_valid;
  logic [7:0]       root_position;
  logic [7:0]       odd_sum;
  logic [7:0]       evaluator_sum;
  logic [3:0]       root_count;
  logic             correct_start;
  logic             correct_done;
  logic             failure;
  logic             finish;
  logic [9:0][7:0]  error_position;
  logic [9:0][7:0]  error_value;
  logic             keyeq_active;
  logic             chien_active;
  logic             forney_active;

  assign keyeq_start = check && nonzero && (decode == DEC_IDLE) && !cancel;
  assign chien_start = (decode == DEC_SOLVE) && keyeq_done && (length <= 5'd10);
  assign correct_start = (decode == DEC_SEARCH) && chien_done && (5'(root_count) == length);
  assign failure = ((decode == DEC_SOLVE) && keyeq_done && (length > 5'd10)) ||
                   ((decode == DEC_SEARCH) && chien_done && (5'(root_count) != length));
  assign finish = (decode == DEC_CORRECT) && correct_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) decode <= DEC_IDLE;
    else if (cancel) decode <= DEC_IDLE;
    else begin
      case (decode)
        DEC_IDLE: if (keyeq_start) decode <= DEC_SOLVE;
        DEC_SOLVE: if (keyeq_done) decode <= chien_start ? DEC_SEARCH : DEC_IDLE;
        DEC_SEARCH: if (chien_done) decode <= correct_start ? DEC_CORRECT : DEC_IDLE;
        DEC_CORRECT: if (correct_done) decode <= DEC_IDLE;
        default: decode <= DEC_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (keyeq_start) decode_buffer <= complete_buffer;
  end

  rs_keyeq u_keyeq (
    .clk(clk),
    .rst_n(rst_n),
    .start(keyeq_start),
    .cancel(cancel),
    .syndromes(syndromes),
    .chien_step(chien_step),
    .done(keyeq_done),
    .length(length),
    .locator(locator),
    .evaluator(evaluator),
    .active(keyeq_active)
  );

  rs_chien u_chien (
    .clk(clk),
    .rst_n(rst_n),
    .start(chien_start),
    .cancel(cancel),
    .locator(locator),
    .evaluator(evaluator),
    .step(chien_step),
    .root_valid(root_valid),
    .root_position(root_position),
    .odd_sum(odd_sum),
    .evaluator_sum(evaluator_sum),
    .root_count(root_count),
    .done(chien_done),
    .active(chien_active)
  );

  rs_forney u_forney (
    .clk(clk),
    .rst_n(rst_n),
    .clear(chien_start),
    .root_valid(root_valid),
    .root_position(root_position),
    .odd_sum(odd_sum),
    .evaluator_sum(evaluator_sum),
    .error_position(error_position),
    .error_value(error_value),
    .active(forney_active)
  );

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_inc <= 4'd0;
      uncorrectable_inc <= 1'b0;
    end
    else begin
      corrected_inc <= (finish && !cancel) ? root_count : 4'd0;
      uncorrectable_inc <= failure && !cancel;
    end
  end

  // One toggle per codeword that decodes, clean or corrected. A toggle needs no clock to return to 0,
  // so the unit's clock request stays as it is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) decoded <= 1'b0;
    else decoded <= decoded ^ ((((check && !nonzero) || finish)) && !cancel);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) busy <= 1'b0;
    else if (cancel) busy <= 1'b0;
    else if (receive_valid && receive_last) busy <= 1'b1;
    else if ((check && !nonzero) || failure || finish) busy <= 1'b0;
  end

  // CODEWORD BUFFER
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [8:0]  mem_addr;
  logic [15:0] mem_din;
  logic [15:0] mem_bm;
  logic [15:0] mem_dout;
  logic        buffer_active;

  rs_buffer_ctrl u_buffer_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .cancel(cancel),
    .slot(slot),
    .read_request(cwb_rd_req),
    .read_buffer(cwb_rd_cw[1:0]),
    .read_position(cwb_rd_pos),
    .read_valid(cwb_rd_valid),
    .read_data(cwb_rd_data),
    .write_valid(receive_valid),
    .write_buffer(receive_buffer),
    .write_position(receive_position),
    .write_data(receive_data),
    .correct_start(correct_start),
    .correct_buffer(decode_buffer),
    .correct_count(root_count),
    .error_position(error_position),
    .error_value(error_value),
    .correct_done(correct_done),
    .mem_men(mem_men),
    .mem_wen(mem_wen),
    .mem_ren(mem_ren),
    .mem_addr(mem_addr),
    .mem_din(mem_din),
    .mem_bm(mem_bm),
    .mem_dout(mem_dout),
    .active(buffer_active)
  );

  sram_512x16 u_cwbuf (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .hold(macro_hold),
    .men(mem_men),
    .wen(mem_wen),
    .ren(mem_ren),
    .addr(mem_addr),
    .din(mem_din),
    .bm(mem_bm),
    .dout(mem_dout),
    .bist_active(bist_active),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  assign bist_dout = mem_dout;

  // The wrapper's capture flops load in the cycle after a read, so the unit clock must run then too. This
  // flag repeats the wrapper's read flag, with the same next value and reset.
  logic reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reading <= 1'b0;
    else reading <= bist_active ? (bist_men & bist_ren) : (mem_men & mem_ren);
  end

  // CLOCK REQUEST
  // High in every cycle at whose end a register or a macro request can change.
  assign active = dint_valid | (cancel != (lock_pulse | !frame_lock)) | (cancel & (tracking | busy)) |
                  receive_valid | syndrome_done | check | (decode != DEC_IDLE) | (|corrected_inc) |
                  uncorrectable_inc | keyeq_active | chien_active | forney_active | buffer_active | reading |
                  bist_active;

  // CHECKS
  // A read of a buffer that is still being filled or decoded means the output frame is too early.
  logic arriving;
  logic read_conflict;

  assign arriving = tracking && (next_position != 8'd0);
  assign read_conflict = (arriving && cwb_rd_cw[1:0] == next_buffer) ||
                         (receive_valid && cwb_rd_cw[1:0] == receive_buffer) ||
                         ((syndrome_done || check) && cwb_rd_cw[1:0] == complete_buffer) ||
                         ((decode != DEC_IDLE) && cwb_rd_cw[1:0] == decode_buffer);

  read_after_decode: assert property (@(posedge clk) !(cwb_rd_req && read_conflict));
  read_in_range: assert property (@(posedge clk) !(cwb_rd_req && (slot != 4'd1 || cwb_rd_cw >= 9'd312 || cwb_rd_pos > LAST_POSITION)));
  decode_in_time: assert property (@(posedge clk) !(check && nonzero && decode != DEC_IDLE));

endmodule
