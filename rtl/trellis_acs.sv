// Shared add-compare-select engine with per-stream metrics, survivors and a two-step traceback.
module trellis_acs (
  input  logic        clk,
  input  logic        clk_store,     // per-stream store, clocked in the steps that load it
  input  logic        rst_n,
  input  logic [8:1]  stage,         // one-hot step of the symbol schedule
  input  logic [11:0] soft_value,          // held through the schedule
  input  logic [3:0]  stream,        // held from step 2
  input  logic        fresh,         // step 2: start the stream from equal metrics
  output logic [2:0]  decided_level, // re-encoded level of the decided step
  output logic [1:0]  decided_dibit, // {x2, x1}
  output logic [2:0]  decided_state  // encoder state after the decided step
);

  localparam int METRIC_BITS = 10;
  localparam int STREAMS = 12;

  // BRANCH METRICS
  // Levels sit at 64 z - 184, so z is subtracted from bits 12:6 of soft_value + 184 only.
  logic signed [12:0] offset_soft;
  logic signed [6:0] distance_high [8];
  logic [12:0] distance_magnitude [8];
  logic [6:0] branch_metric_d [8];
  logic [7:0][6:0] branch_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_soft <= '0;
    end else if (stage[1]) begin
      offset_soft <= 13'(signed'(soft_value)) + 13'sd184;
    end
  end

  always_comb begin
    for (int z = 0; z < 8; z++) begin
      distance_high[z] = offset_soft[12:6] - 7'(z);
      distance_magnitude[z] = distance_high[z][6] ? ~{distance_high[z], offset_soft[5:0]} : {distance_high[z], offset_soft[5:0]};
      branch_metric_d[z] = (distance_magnitude[z][12:9] != 4'd0) ? 7'd127 : distance_magnitude[z][8:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int z = 0; z < 8; z++) branch_metric[z] <= '0;
    end else if (stage[2]) begin
      for (int z = 0; z < 8; z++) branch_metric[z] <= branch_metric_d[z];
    end
  end

  // STATE STORE
  // Metrics wrap modulo 1024 and are compared by the sign of their difference.
  logic [STREAMS-1:0][7:0][METRIC_BITS-1:0] metric_store;
  logic [STREAMS-1:0][7:0][1:0] survivor_mid_store;
  logic [STREAMS-1:0][7:0][1:0] survivor_old_store;
  logic [7:0][METRIC_BITS-1:0] metric;
  logic [7:0][1:0] survivor_mid;
  logic [7:0][1:0] survivor_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        metric[n] <= '0;
        survivor_mid[n] <= '0;
        survivor_old[n] <= '0;
      end
    end else if (stage[2]) begin
      for (int n = 0; n < 8; n++) begin
        metric[n] <= fresh ? '0 : metric_store[stream][n];
        survivor_mid[n] <= survivor_mid_store[stream][n];
        survivor_old[n] <= survivor_old_store[stream][n];
      end
    end
  end

  // PRE-SELECTION
  // Both predecessors that differ only in the precoder bit reach a state on the same branch
  // metric, so they are compared on their metrics alone.
  logic [3:0][METRIC_BITS-1:0] merged_metric;
  logic [3:0] merged_precoder;
  logic [METRIC_BITS-1:0] pair_difference [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_difference[i] = metric[i] - metric[4 + i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        merged_metric[i] <= '0;
        merged_precoder[i] <= 1'b0;
      end
    end else if (stage[3]) begin
      for (int i = 0; i < 4; i++) begin
        merged_metric[i] <= pair_difference[i][METRIC_BITS-1] ? metric[i] : metric[4 + i];
        merged_precoder[i] <= !pair_difference[i][METRIC_BITS-1];
      end
    end
  end

  // ADD, COMPARE, SELECT
  // State n = {p, s1, s0} is reached from {p0, c, s1 of n} on level {p, s0 ^ c, s1}.
  logic [METRIC_BITS-1:0] candidate [8][2];
  logic [METRIC_BITS-1:0] candidate_difference [8];
  logic [7:0][METRIC_BITS-1:0] new_metric;
  logic [7:0][1:0] new_survivor;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      for (int c = 0; c < 2; c++) begin
        candidate[n][c] = merged_metric[2 * c + (n / 2) % 2] + METRIC_BITS'(branch_metric[4 * (n / 4) + 2 * ((n % 2) ^ c) + (n / 2) % 2]);
      end
      candidate_difference[n] = candidate[n][0] - candidate[n][1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        new_metric[n] <= '0;
        new_survivor[n] <= '0;
      end
    end else if (stage[4]) begin
      for (int n = 0; n < 8; n++) begin
        if (candidate_difference[n][METRIC_BITS-1]) begin
          new_metric[n] <= candidate[n][0];
          new_survivor[n] <= {merged_precoder[(n / 2) % 2], 1'b0};
        end else begin
          new_metric[n] <= candidate[n][1];
          new_survivor[n] <= {merged_precoder[2 + (n / 2) % 2], 1'b1};
        end
      end
    end
  end

  // WRITE BACK
  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < STREAMS; e++) begin
        for (int n = 0; n < 8; n++) begin
          metric_store[e][n] <= '0;
          survivor_mid_store[e][n] <= '0;
          survivor_old_store[e][n] <= '0;
        end
      end
    end else if (stage[5]) begin
      for (int n = 0; n < 8; n++) begin
        metric_store[stream][n] <= new_metric[n];
        survivor_mid_store[stream][n] <= new_survivor[n];
        survivor_old_store[stream][n] <= survivor_mid[n];
      end
    end
  end

  // BEST STATE
  logic [3:0][METRIC_BITS-1:0] best_metric_a;
  logic [3:0][2:0] best_state_a;
  logic [1:0][METRIC_BITS-1:0] best_metric_b;
  logic [1:0][2:0] best_state_b;
  logic [2:0] best_state;
  logic [METRIC_BITS-1:0] difference_a [4];
  logic [METRIC_BITS-1:0] difference_b [2];
  logic [METRIC_BITS-1:0] difference_c;

  always_comb begin
    for (int i = 0; i < 4; i++) difference_a[i] = new_metric[2 * i] - new_metric[2 * i + 1];
    for (int i = 0; i < 2; i++) difference_b[i] = best_metric_a[2 * i] - best_metric_a[2 * i + 1];
    difference_c = best_metric_b[0] - best_metric_b[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        best_metric_a[i] <= '0;
        best_state_a[i] <= '0;
      end
    end else if (stage[5]) begin
      for (int i = 0; i < 4; i++) begin
        best_metric_a[i] <= difference_a[i][METRIC_BITS-1] ? new_metric[2 * i] : new_metric[2 * i + 1];
        best_state_a[i] <= difference_a[i][METRIC_BITS-1] ? 3'(2 * i) : 3'(2 * i + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        best_metric_b[i] <= '0;
        best_state_b[i] <= '0;
      end
    end else if (stage[6]) begin
      for (int i = 0; i < 2; i++) begin
        best_metric_b[i] <= difference_b[i][METRIC_BITS-1] ? best_metric_a[2 * i] : best_metric_a[2 * i + 1];
        best_state_b[i] <= difference_b[i][METRIC_BITS-1] ? best_state_a[2 * i] : best_state_a[2 * i + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_state <= '0;
    end else if (stage[7]) begin
      best_state <= difference_c[METRIC_BITS-1] ? best_state_b[0] : best_state_b[1];
    end
  end

  // TRACEBACK
  // Step t is decided from the best state of step t + 2, and its branch needs the state of step t - 1.
  logic [2:0] state_next;
  logic [2:0] state_decided;
  logic before_precoder;
  logic before_s1;

  assign state_next = {new_survivor[best_state][1], new_survivor[best_state][0], best_state[1]};
  assign state_decided = {survivor_mid[state_next][1], survivor_mid[state_next][0], state_next[1]};
  assign before_precoder = survivor_old[state_decided][1];
  assign before_s1 = survivor_old[state_decided][0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_level <= '0;
      decided_dibit <= '0;
      decided_state <= '0;
    end else if (stage[8]) begin
      decided_level <= {state_decided[2], state_decided[0] ^ before_s1, state_decided[1]};
      decided_dibit <= {state_decided[2] ^ before_precoder, state_decided[0] ^ before_s1};
      decided_state <= state_decided;
    end
  end

endmodule
