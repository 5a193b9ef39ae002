// Staging buffer of interleaved bytes read ahead of the trellis encoders.
module tcm_staging (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fill,     // reading enabled, cleared buffer while low
  input  logic [3:0] slot,
  input  logic       ob_valid,
  input  logic [7:0] ob_data,
  input  logic       pop,
  output logic       ob_req,
  output logic [7:0] head,
  output logic       empty,
  output logic       active
);

  localparam int DEPTH = 24;

  logic [7:0] buffer [DEPTH];
  logic [4:0] read_pointer;
  logic [4:0] write_pointer;
  logic [4:0] count;
  logic pending;
  logic push;
  logic take;
  logic request;

  assign push = fill && ob_valid && pending;
  assign take = fill && pop && (count != 5'd0);
  assign head = buffer[read_pointer];
  assign empty = (count == 5'd0);
  assign request = (slot == 4'd10) && !pending && (count < 5'(DEPTH));

  // REQUESTS
  // One request per symbol, registered on slot 10 so that it is high on slot 0, and only while
  // the buffer has room.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_req <= 1'b0;
      pending <= 1'b0;
    end else if (!fill) begin
      ob_req <= 1'b0;
      pending <= 1'b0;
    end else begin
      ob_req <= 1'b0;
      if (request) begin
        ob_req <= 1'b1;
        pending <= 1'b1;
      end else if (ob_valid) begin
        pending <= 1'b0;
      end
    end
  end

  // BUFFER
  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= ob_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else if (!fill) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
      end
      if (take) begin
        read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
      end
      if (push && !take) begin
        count <= count + 5'd1;
      end else if (take && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  // CLOCK REQUEST
  assign active = ob_req | ob_valid | pop | (fill & request) |
                  (!fill & (pending | (|read_pointer) | (|write_pointer) | (|count)));

endmodule
