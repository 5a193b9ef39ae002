// Scan shift and capture on the RTL, with the macro model checking every macro clock edge.
module scan_macro_tb;

  localparam real PERIOD_NS = 8.4459;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 12;
  localparam int BIST_CYCLES = 10252;
  localparam int FIRST_SHIFTS = 300;
  localparam int SECOND_SHIFTS = 200;
  localparam int CAPTURES = 2;

  // CLOCKS AND PORTS
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;
  logic [11:0] fe_error;
  logic        fe_error_valid;
  logic [11:0] uc_sample;
  logic        uc_valid;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [15:0] scan_out;

  dmr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_sample(10'd0),
    .fe_valid(1'b0),
    .fe_seg_sync(1'b0),
    .fe_field_sync(1'b0),
    .fe_error(fe_error),
    .fe_error_valid(fe_error_valid),
    .uc_sample(uc_sample),
    .uc_valid(uc_valid),
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // The clocks are stepped by the tasks below, so that the mode pins change only while both are low.
  // In functional mode aclk toggles on every rising edge of clk, and in shift both run at 20 MHz in phase.
  task automatic cycles(input int count);
    repeat (count) begin
      #(PERIOD_NS / 2.0 * 1ns);
      aclk = ~aclk;
      clk = 1'b1;
      #(PERIOD_NS / 2.0 * 1ns);
      clk = 1'b0;
    end
  endtask

  task automatic stop_clocks();
    #(PERIOD_NS / 2.0 * 1ns);
    aclk = 1'b0;
    #(PERIOD_NS / 2.0 * 1ns);
  endtask

  task automatic test_cycles(input int count, input bit random_in);
    repeat (count) begin
      if (random_in) scan_in = 16'($urandom);
      #(SHIFT_PERIOD_NS / 2.0 * 1ns);
      clk = 1'b1;
      aclk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0 * 1ns);
      clk = 1'b0;
      aclk = 1'b0;
    end
  endtask

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR: %s", text);
  endtask

  task automatic both_resets();
    rst_n = 1'b0;
    aresetn = 1'b0;
    cycles(2 * RESET_CYCLES);
    rst_n = 1'b1;
    aresetn = 1'b1;
    cycles(40);
  endtask

  // One read: the address is driven after a rising edge of aclk, and the channels are sampled before the
  // next one.
  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    int waited;
    while (aclk !== 1'b1) cycles(1);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    cycles(1);
    while (s_axi_arready !== 1'b1 && waited < 100) begin
      cycles(2);
      waited++;
    end
    cycles(1);
    s_axi_arvalid = 1'b0;
    cycles(1);
    while (s_axi_rvalid !== 1'b1 && waited < 100) begin
      cycles(2);
      waited++;
    end
    value = s_axi_rdata;
    response = s_axi_rresp;
    if (waited >= 100) fail($sformatf("no answer to the read of 0x%03h", address));
    cycles(1);
  endtask

  // CASES
  // The macro model stops the run at the first edge of a macro clock without an access, and at an access
  // next to a change of A_BIST_EN.
  initial begin
    logic [31:0] value;
    logic [1:0]  response;
    clk = 1'b0;
    aclk = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    mbist_en = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arvalid = 1'b0;
    void'($urandom(7));

    // power-up and reset
    cycles(40);
    rst_n = 1'b1;
    aresetn = 1'b1;
    cycles(40);
    both_resets();
    $display("NOTE: reset done, entering shift");

    // shift, capture and shift again
    stop_clocks();
    test_mode = 1'b1;
    #(SHIFT_PERIOD_NS * 1ns);
    scan_en = 1'b1;
    test_cycles(FIRST_SHIFTS, 1'b1);
    $display("NOTE: %0d shift cycles", FIRST_SHIFTS);
    scan_en = 1'b0;
    test_cycles(CAPTURES, 1'b0);
    $display("NOTE: %0d capture cycles", CAPTURES);
    scan_en = 1'b1;
    test_cycles(SECOND_SHIFTS, 1'b1);
    $display("NOTE: %0d shift cycles after the capture", SECOND_SHIFTS);
    scan_en = 1'b0;
    test_cycles(CAPTURES, 1'b0);
    #(SHIFT_PERIOD_NS * 1ns);
    test_mode = 1'b0;
    scan_in = 16'd0;

    // functional again after a reset
    cycles(4);
    both_resets();
    read_register(12'h000, value, response);
    if (response !== 2'b00 || value !== 32'h444D_5201)
      fail($sformatf("ID reads 0x%08h with response %b after test mode", value, response));
    mbist_en = 1'b1;
    for (int cycle = 0; cycle < BIST_CYCLES + 100 && mbist_done !== 1'b1; cycle++) cycles(1);
    if (mbist_done !== 1'b1) fail($sformatf("mbist_done not set within %0d cycles after test mode", BIST_CYCLES + 100));
    if (mbist_fail !== 1'b0) fail($sformatf("mbist_fail %b after test mode", mbist_fail));
    mbist_en = 1'b0;
    cycles(40);
    read_register(12'h01C, value, response);
    if (response !== 2'b00 || value !== 32'd0)
      fail($sformatf("MBIST_FAIL_MAP reads 0x%08h with response %b after the march", value, response));
    $display("NOTE: march and register reads after test mode done");

    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
    $finish;
  end

endmodule
