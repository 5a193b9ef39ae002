// March C- memory test over all thirteen SRAMs in parallel through their BIST ports.
module mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mbist_request,      // mbist_en after the synchronizer
  input  logic              mbist_request_last, // mbist_request one free-running edge later
  input  logic [12:0][15:0] bist_dout,
  output logic              mbist_on,
  output logic              bist_active,
  output logic              bist_change,   // bist_active changes at the next edge
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [8:0]        bist_addr,
  output logic [15:0]       bist_din,
  output logic              done,
  output logic              fail,
  output logic [12:0]       fail_map
);

  localparam int MACROS = 13;
  localparam int ELEMENTS = 6;
  localparam logic [8:0] TOP_ADDRESS = 9'd511;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    RUN,
    DRAIN,
    LEAVE,
    FINISHED
  } state_t;

  // ENABLE
  // The sequencer takes the synchronized request a cycle late, through a register on this block's
  // gated clock, so that mbist_on opens the unit clocks a cycle ahead of the lead. A rise counts once
  // mbist_request_last has it too, so that a run starts at the same edge whether the gate was shut
  // or still open; a fall counts at once.
  logic enabled;
  logic enabled_last;
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      enabled_last <= 1'b0;
    end else begin
      enabled <= mbist_request && mbist_request_last;
      enabled_last <= enabled;
    end
  end

  // Every rise of the request starts a whole run, from idle, after a finished run or while a stopped
  // one drains.
  assign start = enabled && !enabled_last;

  // SEQUENCER
  // Elements: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0.
  // The whole march runs once with a solid and once with an alternating background.
  state_t     state;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic       background;
  logic [1:0] wait_count;
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_value;
  logic       element_end;
  logic       march_end;
  logic       stopped;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || second_op;
  assign op_value = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign element_end = (two_ops ? second_op : 1'b1) && (address == (descending ? 9'd0 : TOP_ADDRESS));
  assign march_end = element_end && (element == 3'(ELEMENTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
      background <= 1'b0;
      wait_count <= 2'd0;
      stopped <= 1'b0;
    end
    else if (start) begin
      state <= LEAD;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
      background <= 1'b0;
      stopped <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          // left by start above
        end
        LEAD: begin
          state <= enabled ? RUN : LEAVE;
          stopped <= !enabled;
        end
        RUN: begin
          if (!enabled) begin
            state <= DRAIN;
            wait_count <= 2'd0;
            stopped <= 1'b1;
          end
          else if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end
          else begin
            second_op <= 1'b0;
            if (march_end) begin
              element <= 3'd0;
              address <= 9'd0;
              background <= 1'b1;
              if (background) begin
                state <= DRAIN;
                wait_count <= 2'd0;
              end
            end
            else if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? TOP_ADDRESS : 9'd0;
            end
            else begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end
          end
        end
        // Wait for the last compare, and keep the port idle for a cycle before A_BIST_EN drops.
        DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) state <= LEAVE;
        end
        // A stopped run ends in idle; a request present here is its own, since a new one starts a run.
        LEAVE: begin
          state <= (enabled && !stopped) ? FINISHED : IDLE;
        end
        FINISHED: begin
          if (!enabled) state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // CLOCK REQUEST
  // mbist_on follows the synchronized request, but stays high while an aborted
  // run drains, so that the clock gates keep this unit and the memories
  // running until A_BIST_EN has dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) mbist_on <= 1'b0;
    else mbist_on <= mbist_request || (state == LEAD) || (state == RUN) || (state == DRAIN) || (state == LEAVE);
  end

  // PORT
  logic        issue;
  logic [15:0] pattern;

  assign issue = (state == RUN) && enabled;

  // The macro clock gates close in the edge at which A_BIST_EN changes. Legal sequences never access
  // a macro there, but flops that start at random before the reset can.
  assign bist_change = ((state == LEAD) || (state == RUN) || (state == DRAIN)) != bist_active;
  assign pattern = background ? (op_value ? 16'hAAAA : 16'h5555) : (op_value ? 16'hFFFF : 16'h0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end
    else begin
      bist_active <= (state == LEAD) || (state == RUN) || (state == DRAIN);
      bist_men <= issue;
      bist_wen <= issue && op_write;
      bist_ren <= issue && !op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bist_addr <= address;
      bist_din <= pattern;
    end
  end

  // COMPARE
  // A read issued here reaches the port in the next cycle and the capture flops
  // two cycles later, so the expected word is delayed by three cycles.
  logic [2:0]  compare_delay;
  logic [2:0][15:0] expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) compare_delay <= 3'b000;
    else compare_delay <= {compare_delay[1:0], issue && !op_write};
  end

  always_ff @(posedge clk) begin
    expected[0] <= pattern;
    expected[1] <= expected[0];
    expected[2] <= expected[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fail_map <= '0;
    else if (start) fail_map <= '0;
    else if (compare_delay[2]) begin
      for (int i = 0; i < MACROS; i++) begin
        if (bist_dout[i] != expected[2]) fail_map[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end
    else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end
    else if (state == LEAVE && enabled && !stopped) begin
      done <= 1'b1;
      fail <= |fail_map;
    end
  end

endmodule
