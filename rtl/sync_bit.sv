// Two-flop synchronizer for one asynchronous level.
module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic level,
  output logic synchronized
);

  // The first stage feeds only the second, and every user takes the second.
  logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      synchronized <= 1'b0;
    end else begin
      meta <= level;
      synchronized <= meta;
    end
  end

endmodule
