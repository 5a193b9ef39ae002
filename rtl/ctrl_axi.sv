// AXI4-Lite slave engine with holding registers, in the AXI clock domain.
module ctrl_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_req,
  input  logic        axi_req_next,
  input  logic        core_req,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        wr_toggle,
  output logic [11:0] wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  output logic        rd_toggle,
  output logic [11:0] rd_addr,
  input  logic        wr_ack,
  input  logic        rd_ack,
  input  logic [31:0] rd_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    COLLECT,
    ISSUED,
    RESPOND
  } state_t;

  // core_req comes straight from a clk register and is sampled here, which is
  // a synchronous path because both clocks share their rising edges.
  logic block;

  assign block = core_req | axi_req_next;

  // WRITE CHANNEL
  state_t write_state;
  state_t write_state_next;
  logic   aw_held;
  logic   w_held;
  logic   aw_held_next;
  logic   w_held_next;
  logic   write_abort;
  logic   aw_take;
  logic   w_take;
  logic   write_release;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign write_release = (write_state == RESPOND) & s_axi_bready;
  assign aw_held_next = (aw_held | aw_take) & ~write_release;
  assign w_held_next = (w_held | w_take) & ~write_release;

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      COLLECT: if (aw_held && w_held) write_state_next = (core_req || write_abort) ? RESPOND : ISSUED;
      ISSUED: if (wr_ack == wr_toggle || core_req) write_state_next = RESPOND;
      RESPOND: if (s_axi_bready) write_state_next = COLLECT;
      default: write_state_next = COLLECT;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= COLLECT;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_abort <= 1'b0;
      wr_toggle <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (axi_req) begin
      write_state <= COLLECT;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_abort <= 1'b0;
      wr_toggle <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      write_state <= write_state_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_awready <= ~block & ~aw_held_next;
      s_axi_wready <= ~block & ~w_held_next;

      // a half-collected write seen by a core reset is answered with an error
      if (write_release) write_abort <= 1'b0;
      else if (core_req && write_state == COLLECT && (aw_held || w_held)) write_abort <= 1'b1;

      // the core side clears its acknowledge in reset, so the toggle follows
      if (core_req) wr_toggle <= 1'b0;
      else if (write_state == COLLECT && write_state_next == ISSUED) wr_toggle <= ~wr_toggle;

      if (write_state != RESPOND && write_state_next == RESPOND) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (write_state == ISSUED && wr_ack == wr_toggle) ? OKAY : SLVERR;
      end else if (write_release) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) wr_addr <= s_axi_awaddr;
    if (w_take) begin
      wr_data <= s_axi_wdata;
      wr_strb <= s_axi_wstrb;
    end
  end

  // READ CHANNEL
  state_t read_state;
  state_t read_state_next;
  logic   ar_held;
  logic   ar_held_next;
  logic   ar_take;
  logic   read_release;

  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign read_release = (read_state == RESPOND) & s_axi_rready;
  assign ar_held_next = (ar_held | ar_take) & ~read_release;

  always_comb begin
    read_state_next = read_state;
    case (read_state)
      COLLECT: if (ar_held) read_state_next = core_req ? RESPOND : ISSUED;
      ISSUED: if (rd_ack == rd_toggle || core_req) read_state_next = RESPOND;
      RESPOND: if (s_axi_rready) read_state_next = COLLECT;
      default: read_state_next = COLLECT;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= COLLECT;
      ar_held <= 1'b0;
      rd_toggle <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else if (axi_req) begin
      read_state <= COLLECT;
      ar_held <= 1'b0;
      rd_toggle <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      read_state <= read_state_next;
      ar_held <= ar_held_next;
      s_axi_arready <= ~block & ~ar_held_next;

      if (core_req) rd_toggle <= 1'b0;
      else if (read_state == COLLECT && read_state_next == ISSUED) rd_toggle <= ~rd_toggle;

      if (read_state != RESPOND && read_state_next == RESPOND) begin
        s_axi_rvalid <= 1'b1;
        if (read_state == ISSUED && rd_ack == rd_toggle) begin
          s_axi_rresp <= OKAY;
          s_axi_rdata <= rd_data;
        end else begin
          s_axi_rresp <= SLVERR;
          s_axi_rdata <= 32'd0;
        end
      end else if (read_release) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) rd_addr <= s_axi_araddr;
  end

  // ASSERTIONS
  // No address or data handshake while either domain is in reset.
  logic core_req_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_req_seen <= 1'b0;
    else core_req_seen <= core_req;
  end

  assert property (@(posedge clk) !((axi_req || core_req_seen) && s_axi_awvalid && s_axi_awready));
  assert property (@(posedge clk) !((axi_req || core_req_seen) && s_axi_wvalid && s_axi_wready));
  assert property (@(posedge clk) !((axi_req || core_req_seen) && s_axi_arvalid && s_axi_arready));

endmodule
