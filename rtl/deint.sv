// Convolutional deinterleaver, 52 branches of depth 4, held in six 512x16 SRAMs.
module deint (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              macro_hold,
  input  logic              byte_valid,
  input  logic [7:0]        byte_data,
  input  logic [15:0]       byte_index,
  input  logic              lock_pulse,
  input  logic              frame_lock,
  input  logic              bist_active,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [8:0]        bist_addr,
  input  logic [15:0]       bist_din,
  output logic              dint_valid,
  output logic [7:0]        dint_data,
  output logic [15:0]       dint_index,
  output logic [5:0][15:0]  bist_dout,
  output logic              active
);

  localparam int BRANCHES = 52;
  localparam int RAMS = 6;

  // Byte address of slot 0 of every branch, branch j holding (51 - j) * 4 bytes.
  typedef logic [12:0] base_table_t [BRANCHES];

  function automatic base_table_t branch_bases();
    base_table_t table_bases;
    int address;
    address = 0;
    for (int j = 0; j < BRANCHES; j++) begin
      table_bases[j] = 13'(address);
      address = address + (BRANCHES - 1 - j) * 4;
    end
    return table_bases;
  endfunction

  localparam base_table_t BASE = branch_bases();

  // RESTART
  logic armed;
  logic running;
  logic restart;
  logic accept;

  assign restart = byte_valid & (byte_index == 16'd0) & (armed | lock_pulse) & frame_lock;
  assign accept = byte_valid & (running | restart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
    end
    else if (!frame_lock) begin
      armed <= 1'b0;
      running <= 1'b0;
    end
    else begin
      if (restart) armed <= 1'b0;
      else if (lock_pulse) armed <= 1'b1;
      if (restart) running <= 1'b1;
    end
  end

  // BRANCH AND POINTER LOOKUP
  logic [5:0]  branch;
  logic [5:0]  branch_now;
  logic [BRANCHES-1:0][7:0] pointer;
  logic        lookup_valid;
  logic [5:0]  lookup_branch;
  logic [7:0]  lookup_pointer;
  logic [12:0] lookup_base;
  logic [7:0]  lookup_data;
  logic [15:0] lookup_index;

  assign branch_now = restart ? 6'd0 : branch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) branch <= 6'd0;
    else if (accept) branch <= (branch_now == 6'(BRANCHES - 1)) ? 6'd0 : branch_now + 6'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lookup_valid <= 1'b0;
    else lookup_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lookup_branch <= branch_now;
      lookup_pointer <= restart ? 8'd0 : pointer[branch];
      lookup_base <= BASE[branch_now];
      lookup_data <= byte_data;
      lookup_index <= byte_index;
    end
  end

  // POINTER UPDATE
  // Branch j wraps after (51 - j) * 4 slots, so its last slot is {50 - j, 2'b11}.
  logic       pointer_last;
  logic [7:0] pointer_next;

  assign pointer_last = lookup_pointer == {6'(6'd50 - lookup_branch), 2'b11};
  assign pointer_next = pointer_last ? 8'd0 : lookup_pointer + 8'd1;

  for (genvar j = 0; j < BRANCHES - 1; j++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (restart) pointer[j] <= 8'd0;
      else if (lookup_valid && lookup_branch == 6'(j)) pointer[j] <= pointer_next;
    end
  end

  // the last branch has no storage
  assign pointer[BRANCHES - 1] = 8'd0;

  // ADDRESS
  logic        address_valid;
  logic        address_pass;
  logic [12:0] address_byte;
  logic [7:0]  address_data;
  logic [15:0] address_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) address_valid <= 1'b0;
    else address_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      address_pass <= lookup_branch == 6'(BRANCHES - 1);
      address_byte <= lookup_base + 13'(lookup_pointer);
      address_data <= lookup_data;
      address_index <= lookup_index;
    end
  end

  // SRAM REQUESTS
  // Read the old byte in one cycle, write the new byte to the same slot in the next.
  logic [RAMS-1:0] ram_men;
  logic            ram_wen;
  logic            ram_ren;
  logic [8:0]      ram_addr;
  logic [15:0]     ram_din;
  logic [15:0]     ram_bm;
  logic            read_cycle;
  logic [2:0]      ram_select;
  logic            lane;
  logic            pass;
  logic [7:0]      data;
  logic [15:0]     index;
  logic            write_next;

  assign read_cycle = address_valid & ~address_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= '0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      write_next <= 1'b0;
    end
    else begin
      write_next <= read_cycle;
      ram_ren <= read_cycle;
      ram_wen <= write_next;
      if (read_cycle) begin
        for (int i = 0; i < RAMS; i++) ram_men[i] <= address_byte[12:10] == 3'(i);
      end
      else if (!write_next) begin
        ram_men <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      ram_addr <= address_byte[9:1];
      ram_din <= {address_data, address_data};
      ram_bm <= address_byte[0] ? 16'hFF00 : 16'h00FF;
      ram_select <= address_byte[12:10];
      lane <= address_byte[0];
      pass <= address_pass;
      data <= address_data;
      index <= address_index;
    end
  end

  // MEMORIES
  logic [RAMS-1:0][15:0] ram_dout;

  for (genvar i = 0; i < RAMS; i++) begin : g_ram
    sram_512x16 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .hold(macro_hold),
      .men(ram_men[i]),
      .wen(ram_wen),
      .ren(ram_ren),
      .addr(ram_addr),
      .din(ram_din),
      .bm(ram_bm),
      .dout(ram_dout[i]),
      .bist_active(bist_active),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din(bist_din)
    );
  end

  assign bist_dout = ram_dout;

  // The wrappers' capture flops load in the cycle after a read, so the unit clock must run then too. This
  // flag repeats the OR of their read flags, with the same next value and reset.
  logic reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reading <= 1'b0;
    else reading <= bist_active ? (bist_men & bist_ren) : ((|ram_men) & ram_ren);
  end

  // OUTPUT
  // The old byte is in the capture flops two cycles after the read request.
  logic        out_stage;
  logic [2:0]  out_delay;
  logic [15:0] old_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_delay <= 3'b000;
    else out_delay <= {out_delay[1:0], address_valid};
  end

  assign out_stage = out_delay[2];
  assign old_word = ram_dout[ram_select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) dint_valid <= 1'b0;
    else dint_valid <= out_stage & running & frame_lock;
  end

  always_ff @(posedge clk) begin
    if (out_stage) begin
      dint_data <= pass ? data : (lane ? old_word[15:8] : old_word[7:0]);
      dint_index <= index;
    end
  end

  // CLOCK REQUEST
  // High in every cycle at whose end a register or a macro request can change.
  assign active = byte_valid | lock_pulse | (~frame_lock & (armed | running)) |
                  lookup_valid | address_valid | write_next | ram_ren | ram_wen | (|ram_men) | reading |
                  (|out_delay) | dint_valid | bist_active;

endmodule
