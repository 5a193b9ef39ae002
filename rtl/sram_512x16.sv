// Single-port 512x16 SRAM with a gated macro clock and registered read data.
module sram_512x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,   // scan_en
  input  logic        hold,          // core reset asserted or asserting at the next edge
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [15:0] din,
  input  logic [15:0] bm,
  output logic [15:0] dout,
  input  logic        bist_active,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_din
);

  logic        macro_clk;
  logic        capture_clk;
  logic        read_pending;
  logic [15:0] macro_dout;

  // MACRO CLOCK
  // Unlike the other gates this one stays shut in scan shift, and its SCE stays tied low in the layout
  // too. The macro inputs follow flops that shift random data there, and the macro must not be clocked
  // without an access or next to a change of A_BIST_EN.
  clock_gate u_macro_gate (
    .clk(clk),
    .enable((men | bist_active) & !hold & !test_enable),
    .test_enable(1'b0),
    .gclk(macro_clk)
  );

  // MACRO
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(bist_active),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(16'hFFFF)
  );

  // READ CAPTURE
  // A_DOUT goes straight into the capture flops because clock to output leaves little of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_pending <= 1'b0;
    else read_pending <= bist_active ? (bist_men & bist_ren) : (men & ren);
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_enable),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dout <= macro_dout;
  end

endmodule
