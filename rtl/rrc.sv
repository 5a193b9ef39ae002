// Polyphase root-raised-cosine filter at two samples per symbol.
module rrc (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clk_port,
  input  logic              sym_valid,
  input  logic signed [5:0] sym_value,
  input  logic              mute,
  input  logic              uc_slot_a,
  input  logic              uc_slot_b,
  output logic       [11:0] uc_sample,
  output logic              uc_valid
);

  // COEFFICIENTS
  // h[0] and h[48] are zero, so output A never needs the newest symbol and
  // output B needs it only through h[1] = 2.
  localparam int TAPS = 49;
  localparam int HISTORY = 23;
  localparam int LANES = 4;
  localparam int STEPS = 6;
  localparam int ACC_BITS = 18;

  localparam logic signed [10:0] H [TAPS] = '{
    11'sd0, 11'sd2, -11'sd2, -11'sd2, 11'sd3, 11'sd0, -11'sd4, 11'sd2, 11'sd6, -11'sd5,
    -11'sd8, 11'sd9, 11'sd10, -11'sd15, -11'sd11, 11'sd23, 11'sd13, -11'sd36, -11'sd14, 11'sd57,
    11'sd15, -11'sd104, -11'sd16, 11'sd324, 11'sd528, 11'sd324, -11'sd16, -11'sd104, 11'sd15, 11'sd57,
    -11'sd14, -11'sd36, 11'sd13, 11'sd23, -11'sd11, -11'sd15, 11'sd10, 11'sd9, -11'sd8, -11'sd5,
    11'sd6, 11'sd2, -11'sd4, 11'sd0, 11'sd3, -11'sd2, -11'sd2, 11'sd2, 11'sd0
  };

  // Product of a history tap and each of the eight levels, as one constant
  // table per lane indexed by {step, level}. Output A uses h[2j+2] and
  // output B uses h[2j+3] for history entry j = lane*STEPS + step.
  function automatic logic [64*16-1:0] product_table(input int lane, input int offset);
    logic [64*16-1:0] table_bits;
    int tap;
    int coefficient;
    table_bits = '0;
    for (int step = 0; step < 8; step++) begin
      for (int level = 0; level < 8; level++) begin
        tap = 2 * (lane * STEPS + step) + offset;
        coefficient = (step < STEPS && tap < TAPS) ? int'(H[tap]) : 0;
        table_bits[(step * 8 + level) * 16 +: 16] = 16'(coefficient * (8 * level - 23));
      end
    end
    return table_bits;
  endfunction

  // SYMBOL CODE
  // Levels arrive as s = 8z - 23 in six bits (33 wraps to -31), zero before
  // the output start, and are kept as {active, z}. The low three bits of a
  // level are always 001, so z is the upper half plus three.
  logic [3:0] new_code;

  assign new_code = {sym_value != 6'd0, sym_value[5:3] + 3'd3};

  // HISTORY
  logic [HISTORY-1:0][3:0] history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY; i++) history[i] <= 4'd0;
    end else if (sym_valid) begin
      history[0] <= new_code;
      for (int i = 1; i < HISTORY; i++) history[i] <= history[i - 1];
    end
  end

  // SCHEDULE
  // phase 1..6 add one history entry per lane, and the lane sums are taken
  // in phases 9 and 10.
  logic [3:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else if (sym_valid) begin
      phase <= 4'd1;
    end else if (phase != 4'd0 && phase != 4'd10) begin
      phase <= phase + 4'd1;
    end else begin
      phase <= 4'd0;
    end
  end

  logic       add_valid;
  logic [2:0] add_step;

  assign add_valid = (phase >= 4'd1) && (phase <= 4'(STEPS));
  assign add_step = 3'(phase - 4'd1);

  // LANES
  // Each product is looked up and added in the same cycle, so the
  // accumulators are the only registers of a lane.
  logic signed [ACC_BITS-1:0] acc_a [LANES];
  logic signed [ACC_BITS-1:0] acc_b [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [64*16-1:0] TABLE_A = product_table(lane, 2);
    localparam logic [64*16-1:0] TABLE_B = product_table(lane, 3);

    logic [3:0]         code;
    logic signed [15:0] product_a;
    logic signed [15:0] product_b;
    logic signed [ACC_BITS-1:0] start_a;
    logic signed [ACC_BITS-1:0] start_b;

    // The lookup sees level 0 outside the six steps, so that the tables stay still.
    always_comb begin
      code = 4'd0;
      for (int step = 0; step < STEPS; step++) begin
        if (add_valid && lane * STEPS + step < HISTORY && 3'(step) == add_step) code = history[lane * STEPS + step];
      end
    end

    assign product_a = code[3] ? TABLE_A[{add_step, code[2:0]} * 16 +: 16] : 16'sd0;
    assign product_b = code[3] ? TABLE_B[{add_step, code[2:0]} * 16 +: 16] : 16'sd0;

    // lane 0 carries the rounding constant
    assign start_a = (lane == 0) ? ACC_BITS'(16) : '0;
    assign start_b = (lane == 0) ? ACC_BITS'(16) : '0;

    always_ff @(posedge clk) begin
      if (add_valid) begin
        acc_a[lane] <= (phase == 4'd1 ? start_a : acc_a[lane]) + ACC_BITS'(product_a);
        acc_b[lane] <= (phase == 4'd1 ? start_b : acc_b[lane]) + ACC_BITS'(product_b);
      end
    end
  end

  // LANE SUMS
  // Two adder levels over two cycles. The rounding and saturation of A and
  // B follow when the next symbol arrives.
  logic signed [1:0][ACC_BITS-1:0] pair_sum_a;
  logic signed [1:0][ACC_BITS-1:0] pair_sum_b;
  // the five fraction bits are dropped by the rounding shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ACC_BITS-1:0] sum_a;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [ACC_BITS-1:0] sum_b;

  always_ff @(posedge clk) begin
    if (phase == 4'd9) begin
      pair_sum_a[0] <= acc_a[0] + acc_a[1];
      pair_sum_a[1] <= acc_a[2] + acc_a[3];
      pair_sum_b[0] <= acc_b[0] + acc_b[1];
      pair_sum_b[1] <= acc_b[2] + acc_b[3];
    end
    if (phase == 4'd10) begin
      sum_a <= pair_sum_a[0] + pair_sum_a[1];
      sum_b <= pair_sum_b[0] + pair_sum_b[1];
    end
  end

  function automatic logic [11:0] saturate(input logic signed [ACC_BITS-6:0] shifted);
    if (shifted > (ACC_BITS-5)'(2047)) return 12'h7ff;
    else if (shifted < -(ACC_BITS-5)'(2048)) return 12'h800;
    else return shifted[11:0];
  endfunction

  // A OUTPUT
  logic [11:0] a_result;
  logic        symbol_mute;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_result <= 12'd0;
      symbol_mute <= 1'b1;
    end else if (sym_valid) begin
      a_result <= saturate(sum_a[ACC_BITS-1:5]);
      symbol_mute <= mute;
    end
  end

  // B OUTPUT
  // The newest symbol enters B only through h[1] = 2, added in the cycle
  // in which it arrives, so A and B of one symbol are ready together.
  logic signed [6:0]          newest;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ACC_BITS-1:0] b_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]                b_result;

  assign newest = new_code[3] ? 7'(8 * new_code[2:0]) - 7'sd23 : 7'sd0;
  assign b_sum = sum_b + ACC_BITS'(2 * newest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_result <= 12'd0;
    end else if (sym_valid) begin
      b_result <= saturate(b_sum[ACC_BITS-1:5]);
    end
  end

  // PORT REGISTERS
  // B is taken together with A, so the pair belongs to one symbol whatever
  // the phase of sym_valid. Both use the mute state of that symbol, and a
  // mute request clears the port at once.
  logic        pair_mute;
  logic [11:0] pair_b;

  always_ff @(posedge clk_port) begin
    if (uc_slot_a) pair_b <= b_result;
  end

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      uc_valid <= 1'b0;
      uc_sample <= 12'd0;
      pair_mute <= 1'b1;
    end else begin
      uc_valid <= uc_slot_a | uc_slot_b;
      if (uc_slot_a) pair_mute <= symbol_mute;
      if (mute) begin
        uc_sample <= 12'd0;
      end else if (uc_slot_a) begin
        uc_sample <= symbol_mute ? 12'd0 : a_result;
      end else if (uc_slot_b) begin
        uc_sample <= pair_mute ? 12'd0 : pair_b;
      end
    end
  end

endmodule
