// Reset synchronizer with an early request and a delayed internal reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic req,
  output logic req_next,
  output logic hold,           // internal reset asserted, or asserting at the next edge
  output logic rst_n_out
);

  // SYNCHRONIZER
  // No reset on these flops, so assertion is synchronized as well as
  // release. They hold the active-high sense, so that flops starting at
  // zero mean "not in reset" and the internal reset always asserts with
  // an edge. The first stage feeds only the second.
  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    held <= meta;
  end

  // ASSERTION DELAY
  logic [3:0] delay;

  always_ff @(posedge clk) begin
    delay <= {delay[2:0], held};
  end

  // INTERNAL RESET
  // Asserted four cycles after the request, released one cycle after the
  // synchronized input.
  logic reset_active;

  always_ff @(posedge clk) begin
    reset_active <= held & delay[3];
  end

  assign rst_n_out = test_mode ? rst_n_in : ~reset_active;

  // MACRO HOLD
  // The SRAM clock gates close from the edge at which the internal reset asserts. A reset in a BIST
  // march clears A_BIST_EN at that edge, and the macro must not be clocked with it.
  assign hold = !test_mode && (reset_active || (held && delay[3]));

  // REQUEST
  // Rises with the synchronized input and drops two cycles after the
  // internal reset releases.
  logic [1:0] released;

  always_ff @(posedge clk) begin
    released <= {released[0], reset_active};
  end

  assign req_next = held | reset_active | released[0] | released[1];

  always_ff @(posedge clk) begin
    req <= req_next;
  end

endmodule
