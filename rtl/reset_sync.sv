// Reset synchronizer with early request and delayed internal reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic req,
  output logic req_next,
  output logic rst_n_out
);

  // SYNCHRONIZER CHAIN
  // No reset on these flops, so assertion is synchronized as well as
  // release. They hold the active-high sense, so that flops starting at
  // zero mean "not in reset" and the internal reset always asserts with
  // an edge.
  logic [4:0] low;
  logic       reset_active;

  always_ff @(posedge clk) begin
    low <= {low[3:0], ~rst_n_in};
  end

  // REQUEST
  // Rises two edges after the raw input falls and drops two cycles after
  // the internal reset releases.
  assign req_next = low[0] | low[1] | low[2];

  always_ff @(posedge clk) begin
    req <= req_next;
  end

  // INTERNAL RESET
  // Asserted four cycles after the request, released together with the
  // second synchronizer stage.
  always_ff @(posedge clk) begin
    reset_active <= low[0] & low[4];
  end

  assign rst_n_out = test_mode ? rst_n_in : ~reset_active;

endmodule
