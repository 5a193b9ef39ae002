// Byte assembly per stream and in-order release through a reorder buffer.
module trellis_bytes (
  input  logic        clk,
  input  logic        clk_store,     // labels and reorder buffer, clocked in the steps that load them
  input  logic        rst_n,
  input  logic        frame_lock,
  input  logic        label,         // step 2 of a data symbol
  input  logic [3:0]  stream,
  input  logic        phase_restart, // first symbol of the stream in a data segment 0
  input  logic        field_start,   // data symbol 0 of data segment 0
  input  logic        decide,        // decision of this symbol's stream is ready
  input  logic [1:0]  dibit,
  input  logic        release_slot,  // one release chance per symbol
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [15:0] byte_index,
  output logic        clear_pending  // a flag or counter that a lost lock or arming would clear
);

  // Every open byte takes slot n mod 18 in the order of its first symbol. The buffer size
  // divides the field length, so slots run on across the field boundary, and 18 covers the
  // worst spread of 13 bytes between the oldest unfinished byte and the newest started one.
  localparam int SLOTS_USED = 18;
  localparam int STREAMS = 12;

  // PER-STREAM BYTE LABELS
  logic [STREAMS-1:0][1:0] phase_store;
  logic [STREAMS-1:0][4:0] input_slot;
  logic [STREAMS-1:0][4:0] decision_slot;
  logic [STREAMS-1:0] input_tracked;
  logic [STREAMS-1:0] decision_tracked;
  logic [4:0] next_free_slot;
  logic armed;
  logic armed_next;
  logic [1:0] phase_now;
  logic [4:0] slot_now;

  assign phase_now = phase_restart ? 2'd0 : phase_store[stream] + 2'd1;
  assign slot_now = field_start ? 5'd0 : next_free_slot;
  assign armed_next = armed || (field_start && frame_lock);

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!frame_lock) begin
      armed <= 1'b0;
    end else if (label) begin
      armed <= armed_next;
    end
  end

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      next_free_slot <= '0;
      for (int e = 0; e < STREAMS; e++) begin
        phase_store[e] <= '0;
        input_slot[e] <= '0;
        decision_slot[e] <= '0;
        input_tracked[e] <= 1'b0;
        decision_tracked[e] <= 1'b0;
      end
    end else if (!frame_lock) begin
      // Bytes begun under an earlier lock are never released after a relock.
      for (int e = 0; e < STREAMS; e++) begin
        input_tracked[e] <= 1'b0;
        decision_tracked[e] <= 1'b0;
      end
    end else if (label) begin
      phase_store[stream] <= phase_now;
      if (phase_now == 2'd0) begin
        input_slot[stream] <= slot_now;
        input_tracked[stream] <= armed_next && frame_lock;
        next_free_slot <= (slot_now == 5'(SLOTS_USED - 1)) ? 5'd0 : slot_now + 5'd1;
      end
      if (phase_now == 2'd2) begin
        decision_slot[stream] <= input_slot[stream];
        decision_tracked[stream] <= input_tracked[stream];
      end
    end
  end

  // The decision lags its stream by two steps, so dibit (phase - 2) is decided now. Its byte
  // label is still the input one at phase 2 and the saved one afterwards.
  logic [4:0] write_slot;
  logic write_tracked;
  logic [1:0] write_dibit;

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_tracked <= 1'b0;
      write_dibit <= '0;
    end else if (!frame_lock) begin
      write_tracked <= 1'b0;
    end else if (label) begin
      write_slot <= (phase_now == 2'd2) ? input_slot[stream] : decision_slot[stream];
      write_tracked <= (phase_now == 2'd2) ? input_tracked[stream] : decision_tracked[stream];
      write_dibit <= phase_now - 2'd2;
    end
  end

  // REORDER BUFFER
  logic [7:0] buffer_data [SLOTS_USED];
  logic [SLOTS_USED-1:0] buffer_full;
  logic [4:0] read_slot;
  logic [15:0] read_index;
  logic write_enable;
  logic read_enable;

  assign write_enable = decide && write_tracked && armed;
  assign read_enable = release_slot && armed && buffer_full[read_slot];

  always_ff @(posedge clk_store) begin
    if (write_enable) begin
      case (write_dibit)
        2'd0: buffer_data[write_slot][7:6] <= dibit;
        2'd1: buffer_data[write_slot][5:4] <= dibit;
        2'd2: buffer_data[write_slot][3:2] <= dibit;
        default: buffer_data[write_slot][1:0] <= dibit;
      endcase
    end
  end

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      read_slot <= '0;
      read_index <= '0;
    end else if (!armed) begin
      buffer_full <= '0;
      read_slot <= '0;
      read_index <= '0;
    end else begin
      if (write_enable && write_dibit == 2'd3) begin
        buffer_full[write_slot] <= 1'b1;
      end
      if (read_enable) begin
        buffer_full[read_slot] <= 1'b0;
        read_slot <= (read_slot == 5'(SLOTS_USED - 1)) ? 5'd0 : read_slot + 5'd1;
        read_index <= (read_index == 16'(dmr_pkg::FIELD_BYTES - 1)) ? 16'd0 : read_index + 16'd1;
      end
    end
  end

  // CLOCK REQUEST
  assign clear_pending = (!frame_lock && (armed || write_tracked || (|input_tracked) || (|decision_tracked)))
                         || (!armed && ((|buffer_full) || read_slot != 5'd0 || read_index != 16'd0));

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data <= '0;
      byte_index <= '0;
    end else begin
      byte_valid <= read_enable;
      if (read_enable) begin
        byte_data <= buffer_data[read_slot];
        byte_index <= read_index;
      end
    end
  end

  // A new byte never lands on a slot that still waits for release.
  overflow_free : assert property (@(posedge clk)
    !(write_enable && write_dibit == 2'd0) || !buffer_full[write_slot]);

endmodule
