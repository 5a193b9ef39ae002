module dmr_top_tb;

  localparam real PERIOD_NS = 8.4459;
  localparam int RESET_CYCLES = 12;
  localparam int BIST_CYCLES = 10252;

  // CLOCKS AND PORTS
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;
  logic [11:0] fe_error;
  logic        fe_error_valid;
  logic [11:0] uc_sample;
  logic        uc_valid;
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
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // aclk runs at half the rate of clk, with its edges on rising edges of clk
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0 * 1ns);
      aclk = ~aclk;
      clk = 1'b1;
      #(PERIOD_NS / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  // Inputs change on falling edges of clk.
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  int errors = 0;

  task automatic core_reset();
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  // CASES
  // Every macro access is checked by the macro model, which stops the run on an access in the cycle
  // before or after A_BIST_EN changes. The resets below fall in a running march and around the start
  // of one, at every phase of the 11-cycle schedule and of the synchronizer.
  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    mbist_en = 1'b0;
    cycles(40);
    rst_n = 1'b1;
    aresetn = 1'b1;
    cycles(40);

    for (int offset = 0; offset < 22; offset++) begin
      mbist_en = 1'b1;
      cycles(300 + offset);
      core_reset();
      mbist_en = 1'b0;
      cycles(120);
    end
    $display("NOTE: core reset in a running march at 22 phases");

    for (int offset = -16; offset <= 16; offset++) begin
      if (offset < 0) begin
        mbist_en = 1'b1;
        cycles(-offset);
        core_reset();
      end else begin
        rst_n = 1'b0;
        cycles(offset);
        mbist_en = 1'b1;
        cycles(RESET_CYCLES - offset > 0 ? RESET_CYCLES - offset : 1);
        rst_n = 1'b1;
      end
      cycles(8);
      mbist_en = 1'b0;
      cycles(120);
    end
    $display("NOTE: core reset around the start of a march at 33 offsets");

    // A whole march afterwards still passes.
    mbist_en = 1'b1;
    for (int cycle = 0; cycle < BIST_CYCLES + 100 && mbist_done !== 1'b1; cycle++) cycles(1);
    if (mbist_done !== 1'b1) begin
      errors++;
      $display("ERROR: mbist_done not set within %0d cycles", BIST_CYCLES + 100);
    end
    if (mbist_fail !== 1'b0) begin
      errors++;
      $display("ERROR: mbist_fail %b after a march on fault-free macros", mbist_fail);
    end
    mbist_en = 1'b0;
    cycles(40);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
