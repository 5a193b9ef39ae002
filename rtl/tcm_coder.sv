// Twelve trellis encoders with precoder, their byte registers and the field-end state check.
module tcm_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,           // lock loss
  input  logic        step,            // encode one data symbol
  input  logic [3:0]  stream,
  input  logic        phase_restart,   // stream's first symbol in a byte-aligned segment
  input  logic [7:0]  head,
  input  logic        preload,         // load the preload state
  input  logic [35:0] preload_state,
  input  logic        check,           // output passed the last data symbol of data segment 311
  input  logic        export_present,
  input  logic [35:0] export_kept,
  output logic        pop,
  output logic [2:0]  level,
  output logic        state_loaded,
  output logic [3:0]  mismatch_inc,
  output logic        active
);

  localparam int STREAMS = 12;

  logic [STREAMS-1:0][2:0] state;
  logic [STREAMS-1:0][1:0] phase;
  logic [STREAMS-1:0][5:0] rest;  // dibits still to send of the current byte
  logic [STREAMS-1:0][2:0] last_difference;

  // ENCODE
  logic [1:0] phase_now;
  logic [1:0] dibit;
  logic [2:0] current;
  logic precoded;

  assign phase_now = phase_restart ? 2'd0 : phase[stream] + 2'd1;
  assign dibit = (phase_now == 2'd0) ? head[7:6] : rest[stream][5:4];
  assign current = state[stream];
  assign precoded = dibit[1] ^ current[2];
  assign pop = step && (phase_now == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      for (int e = 0; e < STREAMS; e++) begin
        phase[e] <= '0;
        rest[e] <= '0;
      end
    end else if (step) begin
      level <= {precoded, dibit[0], current[0]};
      phase[stream] <= phase_now;
      rest[stream] <= (phase_now == 2'd0) ? head[5:0] : {rest[stream][3:0], 2'b00};
    end
  end

  // STATE CHECK
  // A stream that differs from the export by the same pattern at two field ends in a row is
  // reloaded. An even number of steps lies between checks, so a lasting coder offset repeats.
  logic [2:0] difference [STREAMS];
  logic [STREAMS-1:0] differs;
  logic compare;
  logic counting;

  assign compare = check && export_present && state_loaded;

  always_comb begin
    for (int e = 0; e < STREAMS; e++) begin
      difference[e] = state[e] ^ export_kept[3 * e +: 3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_loaded <= 1'b0;
      for (int e = 0; e < STREAMS; e++) begin
        state[e] <= '0;
        last_difference[e] <= '0;
      end
    end else if (clear) begin
      state_loaded <= 1'b0;
      for (int e = 0; e < STREAMS; e++) begin
        state[e] <= '0;
        last_difference[e] <= '0;
      end
    end else if (preload) begin
      state_loaded <= 1'b1;
      for (int e = 0; e < STREAMS; e++) begin
        state[e] <= preload_state[3 * e +: 3];
        last_difference[e] <= '0;
      end
    end else if (check && export_present && !state_loaded) begin
      state_loaded <= 1'b1;
      for (int e = 0; e < STREAMS; e++) begin
        state[e] <= export_kept[3 * e +: 3];
        last_difference[e] <= '0;
      end
    end else if (compare) begin
      for (int e = 0; e < STREAMS; e++) begin
        last_difference[e] <= difference[e];
        if (difference[e] == last_difference[e]) begin
          state[e] <= export_kept[3 * e +: 3];
        end
      end
    end else if (step) begin
      state[stream] <= {precoded, current[0], dibit[0] ^ current[1]};
    end
  end

  // MISMATCH COUNT
  logic [1:0] pair_count [6];
  logic [2:0] quad_count [3];
  logic [3:0] total_count;

  always_comb begin
    for (int i = 0; i < 6; i++) pair_count[i] = 2'(differs[2 * i]) + 2'(differs[2 * i + 1]);
    for (int i = 0; i < 3; i++) quad_count[i] = 3'(pair_count[2 * i]) + 3'(pair_count[2 * i + 1]);
    total_count = 4'(quad_count[0]) + 4'(quad_count[1]) + 4'(quad_count[2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      differs <= '0;
      counting <= 1'b0;
    end else begin
      counting <= compare && !clear;
      if (compare) begin
        for (int e = 0; e < STREAMS; e++) differs[e] <= (difference[e] != 3'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_inc <= '0;
    end else if (counting) begin
      mismatch_inc <= total_count;
    end else begin
      mismatch_inc <= '0;
    end
  end

  // CLOCK REQUEST
  assign active = step | preload | check | counting | (|mismatch_inc) |
                  (clear & (state_loaded | (|state) | (|last_difference)));

endmodule
