// Shifts a pseudo-random stream through every scan chain of the netlist and compares it at scan_out.
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 50ns;                 // 20 MHz shift clock on both clock ports
  localparam int MAX_LENGTH = 2048;

  logic clk;
  logic aclk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [11:0] fe_error;
  logic [11:0] uc_sample;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_bresp;
  logic [1:0] s_axi_rresp;
  logic fe_error_valid;
  logic uc_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic mbist_done;
  logic mbist_fail;

  // Shift mode with the resets held inactive, as the tester does.
  dmr_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .fe_sample(10'd0),
    .fe_valid(1'b0),
    .fe_seg_sync(1'b0),
    .fe_field_sync(1'b0),
    .fe_error(fe_error),
    .fe_error_valid(fe_error_valid),
    .uc_sample(uc_sample),
    .uc_valid(uc_valid),
    .aclk(aclk),
    .aresetn(1'b1),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // STREAMS
  // Each chain gets its own 31-bit LFSR, so that neighbouring chains never carry the same bits.
  bit sent [CHAINS][MAX_LENGTH * 2 + 16];
  bit [30:0] lfsr [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int shifts;
  int failed;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h5A5A_0001 ^ 31'(chain * 7919);
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    if (longest > MAX_LENGTH) $fatal(1, "chain of %0d flops, longer than the bench's %0d", longest, MAX_LENGTH);

    // Every chain is filled once and then read out for its whole length and more.
    shifts = 2 * longest + 8;
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        sent[chain][shift] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      aclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      aclk = 1'b0;

      // After shift p the last flop of a chain of length L holds the bit sent at shift p - L + 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int origin;
        logic expected;
        origin = shift - CHAIN_LENGTH[chain] + 1;
        if (origin < 1) continue;
        expected = sent[chain][origin] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 3)
            $display("chain %0d: shift %0d, scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %4d bits compared, %4d mismatches", chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < CHAIN_LENGTH[chain]) failed++;
    end
    if (failed != 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
