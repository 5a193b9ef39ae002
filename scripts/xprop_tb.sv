// Four-state run of the netlist from an unknown start that fails when a control output is unknown after reset.
module xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 4000;
  localparam int SEGMENT_SYMBOLS = 832;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  real period_ns;

  logic [9:0] fe_sample;
  logic fe_valid;
  logic fe_seg_sync;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic s_axi_wvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_rready;

  logic [11:0] fe_error;
  logic fe_error_valid;
  logic [11:0] uc_sample;
  logic uc_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [15:0] scan_out;
  logic mbist_done;
  logic mbist_fail;

  dmr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_sample(fe_sample),
    .fe_valid(fe_valid),
    .fe_seg_sync(fe_seg_sync),
    .fe_field_sync(1'b0),
    .fe_error(fe_error),
    .fe_error_valid(fe_error_valid),
    .uc_sample(uc_sample),
    .uc_valid(uc_valid),
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(4'hF),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // CLOCKS
  // aclk toggles on every clk rise, as the chip's divider gives it.
  int cycle;
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.4459;
    forever begin
      #(period_ns / 2.0 * 1ns);
      cycle++;
      aclk = ~aclk;
      clk = 1'b1;
      #(period_ns / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  // Sampled at every falling clk edge from the release of both resets on.
  localparam int OUTPUTS = 25;
  string names [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  logic [OUTPUTS-1:0] controls;
  bit checking;
  int samples;

  assign controls = {scan_out, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
                     mbist_fail, mbist_done, fe_error_valid, uc_valid};

  initial begin
    names[0] = "uc_valid";
    names[1] = "fe_error_valid";
    names[2] = "mbist_done";
    names[3] = "mbist_fail";
    names[4] = "s_axi_awready";
    names[5] = "s_axi_wready";
    names[6] = "s_axi_bvalid";
    names[7] = "s_axi_arready";
    names[8] = "s_axi_rvalid";
    for (int i = 0; i < 16; i++) names[9 + i] = $sformatf("scan_out[%0d]", i);
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
    checking = 1'b0;
    samples = 0;
  end

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(controls[i])) begin
          if (first_unknown[i] < 0) first_unknown[i] = cycle;
          unknown[i]++;
        end
      end
    end
  end

  // AXI TRANSFERS
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge aclk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    fork
      begin
        do @(posedge aclk); while (s_axi_awready !== 1'b1);
        @(negedge aclk) s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge aclk); while (s_axi_wready !== 1'b1);
        @(negedge aclk) s_axi_wvalid = 1'b0;
      end
    join
    do @(posedge aclk); while (s_axi_bvalid !== 1'b1);
    @(negedge aclk) s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge aclk); while (s_axi_arready !== 1'b1);
    @(negedge aclk) s_axi_arvalid = 1'b0;
    do @(posedge aclk); while (s_axi_rvalid !== 1'b1);
    $display("read 0x%03h: 0x%08h", address, s_axi_rdata);
    @(negedge aclk) s_axi_rready = 1'b0;
  endtask

  // STIMULUS
  // Samples one cycle in 11 with a segment sync every 832 symbols, and a few register accesses, so that
  // the units start from their reset state and run on known data.
  bit [15:0] lfsr;
  int symbol;
  int failed;

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    fe_sample = '0;
    fe_valid = 1'b0;
    fe_seg_sync = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    lfsr = 16'hACE1;
    symbol = 0;

    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge aclk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    checking = 1'b1;
    $display("resets released at cycle %0d", cycle);

    fork
      begin
        repeat (200) @(negedge clk);
        axi_read(12'h000);
        axi_write(12'h004, 32'h0000_0008);
        axi_read(12'h00C);
        axi_read(12'h100);
      end
    join_none
    for (int step = 0; step < RUN_CYCLES; step++) begin
      @(negedge clk);
      fe_valid = step % 11 == 0;
      fe_seg_sync = fe_valid && symbol % SEGMENT_SYMBOLS == 0;
      if (fe_valid) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        fe_sample = fe_seg_sync ? 10'sd200 : {lfsr[9], lfsr[9], lfsr[7:0]};
        symbol++;
      end
    end
    @(negedge clk);
    checking = 1'b0;

    // REPORT
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        $display("%-16s unknown in %0d of %0d samples, first at cycle %0d", names[i], unknown[i], samples, first_unknown[i]);
        failed++;
      end
    end
    if (failed != 0) $fatal(1, "XPROP FAIL: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    $display("XPROP PASS: %0d control outputs known in all %0d samples after reset", OUTPUTS, samples);
    $finish;
  end

endmodule
