// Codeword buffer port: interleaver reads, incoming byte writes and in-place corrections.
module rs_buffer_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cancel,
  input  logic [3:0]      slot,
  input  logic            read_request,
  input  logic [1:0]      read_buffer,
  input  logic [7:0]      read_position,
  output logic            read_valid,
  output logic [7:0]      read_data,
  input  logic            write_valid,
  input  logic [1:0]      write_buffer,
  input  logic [7:0]      write_position,
  input  logic [7:0]      write_data,
  input  logic            correct_start,
  input  logic [1:0]      correct_buffer,
  input  logic [3:0]      correct_count,
  input  logic [9:0][7:0] error_position,
  input  logic [9:0][7:0] error_value,
  output logic            correct_done,
  output logic            mem_men,
  output logic            mem_wen,
  output logic            mem_ren,
  output logic [8:0]      mem_addr,
  output logic [15:0]     mem_din,
  output logic [15:0]     mem_bm,
  input  logic [15:0]     mem_dout,
  output logic            active
);

  // Word address (buffer * 208 + position) / 2, with position[0] as the lane
  function automatic logic [8:0] word_address(input logic [1:0] buffer, input logic [6:0] half_position);
    logic [8:0] base;
    case (buffer)
      2'd0: base = 9'd0;
      2'd1: base = 9'd104;
      2'd2: base = 9'd208;
      default: base = 9'd312;
    endcase
    return base + 9'(half_position);
  endfunction

  typedef enum logic [2:0] {
    FIX_IDLE,
    FIX_LOAD,
    FIX_READ,
    FIX_WAIT,
    FIX_WRITE
  } fix_t;

  fix_t fix_state;

  // INCOMING BYTE
  logic       write_pending;
  logic [8:0] write_word;
  logic       write_lane;
  logic [7:0] write_byte;

  // ARBITRATION
  // The interleaver's request arrives on slot 1 and owns the next cycle, so own accesses are issued on
  // the other slots only. Incoming bytes go before corrections.
  logic own_slot;
  logic grant_write;
  logic grant_fix_read;
  logic grant_fix_write;

  assign own_slot = !read_request && (slot != 4'd1);
  assign grant_write = own_slot && write_pending;
  assign grant_fix_read = own_slot && !write_pending && (fix_state == FIX_READ);
  assign grant_fix_write = own_slot && !write_pending && (fix_state == FIX_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_pending <= 1'b0;
    else if (cancel) write_pending <= 1'b0;
    else if (write_valid) write_pending <= 1'b1;
    else if (grant_write) write_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_word <= word_address(write_buffer, write_position[7:1]);
      write_lane <= write_position[0];
      write_byte <= write_data;
    end
  end

  // CORRECTION SEQUENCE
  logic [3:0] fix_index;
  logic [8:0] fix_word;
  logic       fix_lane;
  logic [7:0] fix_value;
  logic [7:0] fix_byte;
  logic       fix_data_ready;
  logic [7:0] read_lane_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_state <= FIX_IDLE;
      correct_done <= 1'b0;
    end
    else if (cancel) begin
      fix_state <= FIX_IDLE;
      correct_done <= 1'b0;
    end
    else begin
      correct_done <= (fix_state == FIX_LOAD) && (fix_index == correct_count);
      case (fix_state)
        FIX_IDLE: if (correct_start) fix_state <= FIX_LOAD;
        FIX_LOAD: fix_state <= (fix_index == correct_count) ? FIX_IDLE : FIX_READ;
        FIX_READ: if (grant_fix_read) fix_state <= FIX_WAIT;
        FIX_WAIT: if (fix_data_ready) fix_state <= FIX_WRITE;
        FIX_WRITE: if (grant_fix_write) fix_state <= FIX_LOAD;
        default: fix_state <= FIX_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (correct_start) fix_index <= 4'd0;
    else if (grant_fix_write) fix_index <= fix_index + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (fix_state == FIX_LOAD) begin
      fix_word <= word_address(correct_buffer, error_position[fix_index][7:1]);
      fix_lane <= error_position[fix_index][0];
      fix_value <= error_value[fix_index];
    end
  end

  always_ff @(posedge clk) begin
    if (fix_data_ready) fix_byte <= read_lane_byte ^ fix_value;
  end

  // SRAM REQUEST REGISTERS
  logic [7:0] request_byte;
  logic       request_high;
  logic       request_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end
    else begin
      mem_men <= read_request || grant_write || grant_fix_read || grant_fix_write;
      mem_wen <= grant_write || grant_fix_write;
      mem_ren <= read_request || grant_fix_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      mem_addr <= word_address(read_buffer, read_position[7:1]);
    end
    else if (grant_write) begin
      mem_addr <= write_word;
      request_byte <= write_byte;
      request_high <= write_lane;
      request_low <= !write_lane;
    end
    else if (grant_fix_read) begin
      mem_addr <= fix_word;
    end
    else if (grant_fix_write) begin
      mem_addr <= fix_word;
      request_byte <= fix_byte;
      request_high <= fix_lane;
      request_low <= !fix_lane;
    end
  end

  assign mem_din = {request_byte, request_byte};
  assign mem_bm = {{8{request_high}}, {8{request_low}}};

  // READ RETURN
  // Read data sits in the wrapper's capture flops three cycles after the grant.
  logic [2:0] return_read;
  logic [2:0] return_fix;
  logic [2:0] return_lane;
  logic       next_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_read <= 3'b000;
      return_fix <= 3'b000;
    end
    else begin
      return_read <= {return_read[1:0], read_request};
      return_fix <= {return_fix[1:0], grant_fix_read && !cancel};
    end
  end

  assign next_lane = read_request ? read_position[0] : fix_lane;

  always_ff @(posedge clk) begin
    return_lane <= {return_lane[1:0], next_lane};
  end

  assign read_lane_byte = return_lane[2] ? mem_dout[15:8] : mem_dout[7:0];
  assign fix_data_ready = return_fix[2] && (fix_state == FIX_WAIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_valid <= 1'b0;
    else read_valid <= return_read[2];
  end

  always_ff @(posedge clk) begin
    if (return_read[2]) read_data <= read_lane_byte;
  end

  // CLOCK REQUEST
  // The lane shift register has no enable, so it asks for the clock until it holds three copies of its input.
  assign active = read_request | write_valid | write_pending | correct_start | (fix_state != FIX_IDLE) |
                  correct_done | mem_men | mem_wen | mem_ren | (|return_read) | (|return_fix) | read_valid |
                  (return_lane != {return_lane[1:0], next_lane});

endmodule
