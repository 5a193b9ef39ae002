// Control and status register file in the core clock domain.
module ctrl_regs #(
  parameter int DFE_TAPS = 96
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_req,
  input  logic        axi_req,

  input  logic        wr_toggle,
  input  logic [11:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_strb,
  input  logic        rd_toggle,
  input  logic [11:0] rd_addr,
  output logic        wr_ack,
  output logic        rd_ack,
  output logic [31:0] rd_data,

  input  logic        seg_lock,
  input  logic        frame_lock,
  input  logic        in_parity,
  input  logic        muted,
  input  logic        state_loaded,
  input  logic        started,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [12:0] mbist_fail_map,
  input  logic [3:0]  corrected_inc,
  input  logic        uncorrectable_inc,
  input  logic        decoded,
  input  logic [3:0]  mismatch_inc,
  input  logic        lock_loss_pulse,
  input  logic [23:0] mse,

  output logic        coef_wake,
  output logic        coef_rd_req,
  output logic [7:0]  coef_rd_index,
  input  logic        coef_rd_ack,
  input  logic [23:0] coef_rd_data,

  output logic        adapt_freeze,
  output logic        mem_valid,
  output logic        force_mute,
  output logic        quality_mute,
  output logic        train_enable,
  output logic [3:0]  ffe_step,
  output logic [3:0]  dfe_step,
  output logic [3:0]  train_step,
  output logic [35:0] enc_state_preload
);

  localparam logic [31:0] ID_VALUE = 32'h444D_5201;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RS_CORRECTED = 12'h010;
  localparam logic [11:0] ADDR_RS_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] ADDR_ENC_MISMATCH = 12'h018;
  localparam logic [11:0] ADDR_MBIST_FAIL_MAP = 12'h01C;
  localparam logic [11:0] ADDR_LOCK_LOSS = 12'h020;
  localparam logic [11:0] ADDR_ENC_STATE_LO = 12'h024;
  localparam logic [11:0] ADDR_ENC_STATE_HI = 12'h028;
  localparam logic [11:0] ADDR_MSE = 12'h02C;
  localparam logic [11:0] ADDR_QUALITY = 12'h034;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    COEF_WAKE,
    COEF_WAIT
  } state_t;

  // TRANSFER CONTROL
  // Requests are taken only while neither domain is in reset. The
  // acknowledges are cleared one cycle after a core reset request is seen,
  // after the AXI side has sampled them together with that request.
  state_t     state;
  logic       core_req_last;
  logic       act;
  logic [11:0] address;
  logic [31:0] data;
  logic [3:0]  strobe;
  logic [1:0]  wait_count;
  logic        write_now;
  logic [31:0] read_value;
  logic        coef_hit;
  logic [7:0]  coef_index;

  assign act = ~core_req & ~axi_req;
  assign write_now = (state == WRITE) & act;

  // CLOCK GATES
  // Synthesis leaves this module's enables as multiplexers, so each register group has a gate of its
  // own. Each enable covers every cycle in which a register of its group can change.
  logic transfer_enable;
  logic config_enable;
  logic counter_enable;
  logic clk_transfer;
  logic clk_config;
  logic clk_counter;
  logic clear_counters;
  logic [3:0] corrected_step;
  logic       uncorrectable_step;
  logic [3:0] mismatch_step;
  logic       lock_loss_step;
  logic       quality_change;

  assign transfer_enable = ~act | (state != IDLE) | (wr_toggle != wr_ack) | (rd_toggle != rd_ack) | coef_rd_req;
  assign config_enable = write_now;
  assign counter_enable = clear_counters | (corrected_step != 4'd0) | uncorrectable_step | (mismatch_step != 4'd0)
                        | lock_loss_step | quality_change;

  clock_gate u_gate_transfer (
    .clk(clk),
    .enable(transfer_enable),
    .test_enable(test_enable),
    .gclk(clk_transfer)
  );

  clock_gate u_gate_config (
    .clk(clk),
    .enable(config_enable),
    .test_enable(test_enable),
    .gclk(clk_config)
  );

  clock_gate u_gate_counter (
    .clk(clk),
    .enable(counter_enable),
    .test_enable(test_enable),
    .gclk(clk_counter)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_req_last <= 1'b0;
    end else begin
      core_req_last <= core_req;
    end
  end

  always_ff @(posedge clk_transfer or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wr_ack <= 1'b0;
      rd_ack <= 1'b0;
      rd_data <= 32'd0;
      wait_count <= 2'd0;
      coef_wake <= 1'b0;
      coef_rd_req <= 1'b0;
      coef_rd_index <= 8'd0;
    end else begin
      coef_rd_req <= 1'b0;
      if (!act) begin
        state <= IDLE;
        coef_wake <= 1'b0;
        if (axi_req || core_req_last) begin
          wr_ack <= 1'b0;
          rd_ack <= 1'b0;
        end
      end else begin
        case (state)
          IDLE: begin
            if (wr_toggle != wr_ack) state <= WRITE;
            else if (rd_toggle != rd_ack) state <= READ;
          end
          WRITE: begin
            wr_ack <= ~wr_ack;
            state <= IDLE;
          end
          READ: begin
            if (coef_hit) begin
              coef_wake <= 1'b1;
              coef_rd_index <= coef_index;
              wait_count <= 2'd0;
              state <= COEF_WAKE;
            end else begin
              rd_data <= read_value;
              rd_ack <= ~rd_ack;
              state <= IDLE;
            end
          end
          // the equalizer clock may be stopped, so its gate is opened first
          COEF_WAKE: begin
            wait_count <= wait_count + 2'd1;
            if (wait_count == 2'd2) begin
              coef_rd_req <= 1'b1;
              wait_count <= 2'd0;
              state <= COEF_WAIT;
            end
          end
          // The read waits for its slot without a time-out, since a restart of the front end resets the
          // slot counter and can delay that slot by up to a symbol period.
          COEF_WAIT: begin
            if (coef_rd_ack) begin
              rd_data <= {{8{coef_rd_data[23]}}, coef_rd_data};
              rd_ack <= ~rd_ack;
              coef_wake <= 1'b0;
              state <= IDLE;
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  // address, data and strobes are taken in one cycle
  always_ff @(posedge clk_transfer) begin
    if (state == IDLE && act) begin
      if (wr_toggle != wr_ack) begin
        address <= wr_addr;
        data <= wr_data;
        strobe <= wr_strb;
      end else if (rd_toggle != rd_ack) begin
        address <= rd_addr;
      end
    end
  end

  // COEFFICIENT ADDRESSES
  logic [7:0] dfe_offset;

  assign dfe_offset = address[9:2];

  always_comb begin
    coef_hit = 1'b0;
    coef_index = 8'd0;
    if (address[11:7] == 5'b00010) begin
      coef_hit = 1'b1;
      coef_index = {3'd0, address[6:2]};
    end else if (address[11:10] == 2'b01 && 32'(dfe_offset) < DFE_TAPS) begin
      coef_hit = 1'b1;
      coef_index = dfe_offset + 8'd32;
    end
  end

  // CONFIGURATION REGISTERS
  assign clear_counters = write_now & (address == ADDR_CTRL) & strobe[1] & data[8];

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      adapt_freeze <= 1'b0;
      mem_valid <= 1'b0;
      force_mute <= 1'b0;
      train_enable <= 1'b1;
      ffe_step <= 4'd10;
      dfe_step <= 4'd10;
      train_step <= 4'd8;
      enc_state_preload <= 36'd0;
    end else if (write_now) begin
      if (address == ADDR_CTRL && strobe[0]) begin
        adapt_freeze <= data[0];
        mem_valid <= data[1];
        force_mute <= data[2];
        train_enable <= data[3];
      end
      if (address == ADDR_STEP && strobe[0]) begin
        ffe_step <= data[3:0];
        dfe_step <= data[7:4];
      end
      if (address == ADDR_STEP && strobe[1]) train_step <= data[11:8];
      if (address == ADDR_ENC_STATE_LO) begin
        for (int i = 0; i < 4; i++) begin
          if (strobe[i]) enc_state_preload[8*i +: 8] <= data[8*i +: 8];
        end
      end
      if (address == ADDR_ENC_STATE_HI && strobe[0]) enc_state_preload[35:32] <= data[3:0];
    end
  end

  // COUNTERS
  logic [31:0] rs_corrected;
  logic [31:0] rs_uncorrectable;
  logic [31:0] enc_mismatch;
  logic [31:0] lock_loss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_step <= 4'd0;
      uncorrectable_step <= 1'b0;
      mismatch_step <= 4'd0;
      lock_loss_step <= 1'b0;
    end else begin
      corrected_step <= corrected_inc;
      uncorrectable_step <= uncorrectable_inc;
      mismatch_step <= mismatch_inc;
      lock_loss_step <= lock_loss_pulse;
    end
  end

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [3:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + {29'd0, step};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  always_ff @(posedge clk_counter or negedge rst_n) begin
    if (!rst_n) begin
      rs_corrected <= 32'd0;
      rs_uncorrectable <= 32'd0;
      enc_mismatch <= 32'd0;
      lock_loss <= 32'd0;
    end else if (clear_counters) begin
      rs_corrected <= 32'd0;
      rs_uncorrectable <= 32'd0;
      enc_mismatch <= 32'd0;
      lock_loss <= 32'd0;
    end else begin
      if (corrected_step != 4'd0) rs_corrected <= saturating_add(rs_corrected, corrected_step);
      if (uncorrectable_step) rs_uncorrectable <= saturating_add(rs_uncorrectable, 4'd1);
      if (mismatch_step != 4'd0) enc_mismatch <= saturating_add(enc_mismatch, mismatch_step);
      if (lock_loss_step) lock_loss <= saturating_add(lock_loss, 4'd1);
    end
  end

  // QUALITY MUTE
  // The run counts uncorrectable codewords while the quality mute is clear and decoded ones while it is
  // set. Decoded codewords arrive as toggles of the decoder's flag, uncorrectable ones as its pulse, both
  // one cycle ahead of the counters.
  logic [7:0] run_limit;
  logic [7:0] run_count;
  logic       decoded_last;
  logic       decoded_seen;
  logic       limit_write;
  logic       run_outcome;
  logic       other_outcome;

  assign limit_write = write_now & (address == ADDR_QUALITY) & strobe[0];
  assign decoded_seen = decoded != decoded_last;
  assign run_outcome = quality_mute ? decoded_seen : uncorrectable_inc;
  assign other_outcome = quality_mute ? uncorrectable_inc : decoded_seen;
  assign quality_change = limit_write | decoded_seen | uncorrectable_inc
                        | (~frame_lock & (quality_mute | (run_count != 8'd0)));

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) run_limit <= 8'd0;
    else if (limit_write) run_limit <= data[7:0];
  end

  // A write of the limit restarts the run, and lock loss or a limit of 0 also clears the mute.
  always_ff @(posedge clk_counter or negedge rst_n) begin
    if (!rst_n) begin
      decoded_last <= 1'b0;
      run_count <= 8'd0;
      quality_mute <= 1'b0;
    end else begin
      decoded_last <= decoded;
      if (!frame_lock || limit_write) begin
        run_count <= 8'd0;
        if (!frame_lock || data[7:0] == 8'd0) quality_mute <= 1'b0;
      end else if (run_limit != 8'd0) begin
        if (run_outcome) begin
          if (run_count == run_limit - 8'd1) begin
            run_count <= 8'd0;
            quality_mute <= ~quality_mute;
          end else begin
            run_count <= run_count + 8'd1;
          end
        end else if (other_outcome) begin
          run_count <= 8'd0;
        end
      end
    end
  end

  // QUALITY SEEN
  // STATUS.QUALITY_SEEN reads 1 while the quality mute holds, and from then on until a clear of the
  // counters at an edge before which the mute was clear. The held copy takes the mute at every edge of the
  // counter gate, and the mute changes only at those edges, so a span of the mute is always held before it
  // ends. A clear opens the gate too.
  logic quality_held;
  logic quality_seen;

  always_ff @(posedge clk_counter or negedge rst_n) begin
    if (!rst_n) quality_held <= 1'b0;
    else quality_held <= quality_mute | (quality_held & ~clear_counters);
  end

  assign quality_seen = quality_held | quality_mute;

  // READ MULTIPLEXER
  always_comb begin
    case (address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {28'd0, train_enable, force_mute, mem_valid, adapt_freeze};
      ADDR_STEP: read_value = {20'd0, train_step, dfe_step, ffe_step};
      ADDR_STATUS: read_value = {22'd0, quality_seen, quality_mute, started, mbist_fail, mbist_done, state_loaded, muted, in_parity, frame_lock, seg_lock};
      ADDR_RS_CORRECTED: read_value = rs_corrected;
      ADDR_RS_UNCORRECTABLE: read_value = rs_uncorrectable;
      ADDR_ENC_MISMATCH: read_value = enc_mismatch;
      ADDR_MBIST_FAIL_MAP: read_value = {19'd0, mbist_fail_map};
      ADDR_LOCK_LOSS: read_value = lock_loss;
      ADDR_ENC_STATE_LO: read_value = enc_state_preload[31:0];
      ADDR_ENC_STATE_HI: read_value = {28'd0, enc_state_preload[35:32]};
      ADDR_MSE: read_value = {8'd0, mse};
      ADDR_QUALITY: read_value = {24'd0, run_limit};
      default: read_value = 32'd0;
    endcase
  end

  // ASSERTIONS
  // Nothing is written while either domain is in reset.
  assert property (@(posedge clk) !((core_req || axi_req) && write_now));

  // Codeword results are thousands of cycles apart, so the two kinds never meet in one cycle.
  assert property (@(posedge clk) disable iff (!rst_n) !(decoded_seen && uncorrectable_inc));

endmodule
