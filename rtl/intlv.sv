// Convolutional interleaver, 52 branches of depth 4, held in six 512x16 SRAMs.
module intlv (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              macro_hold,
  input  logic [3:0]        slot,
  input  logic              ob_restart,
  input  logic [15:0]       ob_start_u,
  input  logic              ob_req,
  input  logic              cwb_rd_valid,
  input  logic [7:0]        cwb_rd_data,
  input  logic              bist_active,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [8:0]        bist_addr,
  input  logic [15:0]       bist_din,
  output logic              ob_valid,
  output logic [7:0]        ob_data,
  output logic              cwb_rd_req,
  output logic [8:0]        cwb_rd_cw,
  output logic [7:0]        cwb_rd_pos,
  output logic              refilled,
  output logic [5:0][15:0]  bist_dout,
  output logic              active
);

  localparam int BRANCHES = 52;
  localparam int RAMS = 6;
  localparam int CODEWORD_BYTES = 207;
  localparam int CODEWORDS = 312;
  localparam int REFILL_BYTES = 10608;

  // Byte address of slot 0 of every branch, branch j holding j * 4 bytes.
  typedef logic [12:0] base_table_t [BRANCHES];

  function automatic base_table_t branch_bases();
    base_table_t table_bases;
    for (int j = 0; j < BRANCHES; j++) table_bases[j] = 13'(2 * j * (j - 1));
    return table_bases;
  endfunction

  localparam base_table_t BASE = branch_bases();

  // START POSITION
  // The restart value u is split into codeword, position and branch in six
  // cycles. The division by 207 takes two dividend bits a step, and u mod 52
  // is joined from u mod 4 and u mod 13, the latter taken a nibble at a time
  // because 16 = 3 mod 13. The first request must come at least seven cycles
  // after the restart.
  logic        setup_busy;
  logic [2:0]  setup_step;
  logic [7:0]  remainder;
  logic [9:0]  dividend;
  logic [8:0]  quotient;
  logic [9:0]  partial;
  logic [7:0]  minus_one;
  logic [7:0]  minus_two;
  logic [7:0]  minus_three;
  logic [1:0]  digit;
  logic [7:0]  reduced;
  logic [15:0] nibbles;
  logic [3:0]  residue13;
  logic [1:0]  residue4;
  logic [5:0]  horner;
  logic [3:0]  horner_reduced;
  logic [1:0]  crt_offset;
  logic [5:0]  start_branch;

  assign partial = {remainder, dividend[9:8]};
  assign minus_one = 8'(partial - 10'(CODEWORD_BYTES));
  assign minus_two = 8'(partial - 10'(2 * CODEWORD_BYTES));
  assign minus_three = 8'(partial - 10'(3 * CODEWORD_BYTES));

  always_comb begin
    if (partial >= 10'(3 * CODEWORD_BYTES)) begin
      digit = 2'd3;
      reduced = minus_three;
    end
    else if (partial >= 10'(2 * CODEWORD_BYTES)) begin
      digit = 2'd2;
      reduced = minus_two;
    end
    else if (partial >= 10'(CODEWORD_BYTES)) begin
      digit = 2'd1;
      reduced = minus_one;
    end
    else begin
      digit = 2'd0;
      reduced = partial[7:0];
    end
  end

  assign horner = 6'({residue13, 1'b0}) + 6'(residue13) + 6'(nibbles[15:12]);

  always_comb begin
    if (horner >= 6'd39) horner_reduced = 4'(horner - 6'd39);
    else if (horner >= 6'd26) horner_reduced = 4'(horner - 6'd26);
    else if (horner >= 6'd13) horner_reduced = 4'(horner - 6'd13);
    else horner_reduced = 4'(horner);
  end

  // 13 = 1 mod 4, so u mod 52 = r13 + 13 * ((r4 - r13) mod 4)
  assign crt_offset = residue4 - residue13[1:0];

  always_comb begin
    case (crt_offset)
      2'd0: start_branch = 6'(residue13);
      2'd1: start_branch = 6'(residue13) + 6'd13;
      2'd2: start_branch = 6'(residue13) + 6'd26;
      default: start_branch = 6'(residue13) + 6'd39;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      setup_step <= 3'd0;
    end
    else if (ob_restart) begin
      setup_busy <= 1'b1;
      setup_step <= 3'd0;
    end
    else if (setup_busy) begin
      setup_step <= setup_step + 3'd1;
      if (setup_step == 3'd5) setup_busy <= 1'b0;
    end
  end

  // The quotient is below 312, so its tenth bit is dropped.
  always_ff @(posedge clk) begin
    if (ob_restart) begin
      remainder <= {2'b00, ob_start_u[15:10]};
      dividend <= ob_start_u[9:0];
      quotient <= 9'd0;
      nibbles <= ob_start_u;
      residue13 <= 4'd0;
      residue4 <= ob_start_u[1:0];
    end
    else if (setup_busy) begin
      if (setup_step <= 3'd4) begin
        quotient <= {quotient[6:0], digit};
        remainder <= reduced;
        dividend <= {dividend[7:0], 2'b00};
      end
      if (setup_step <= 3'd3) begin
        residue13 <= horner_reduced;
        nibbles <= {nibbles[11:0], 4'd0};
      end
    end
  end

  // POSITION COUNTERS
  logic       pending;
  logic       serve;
  logic [8:0] codeword;
  logic [7:0] position;
  logic [5:0] branch;

  assign serve = (ob_req | pending) & (slot == 4'd0) & ~setup_busy & ~ob_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pending <= 1'b0;
    else if (ob_restart || serve) pending <= 1'b0;
    else if (ob_req) pending <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (setup_busy && setup_step == 3'd5) begin
      codeword <= quotient;
      position <= remainder;
      branch <= start_branch;
    end
    else if (serve) begin
      if (position == 8'(CODEWORD_BYTES - 1)) begin
        position <= 8'd0;
        codeword <= (codeword == 9'(CODEWORDS - 1)) ? 9'd0 : codeword + 9'd1;
      end
      else begin
        position <= position + 8'd1;
      end
      branch <= (branch == 6'(BRANCHES - 1)) ? 6'd0 : branch + 6'd1;
    end
  end

  // CODEWORD BUFFER READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cwb_rd_req <= 1'b0;
    else cwb_rd_req <= serve;
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      cwb_rd_cw <= codeword;
      cwb_rd_pos <= position;
    end
  end

  // POINTER LOOKUP
  logic [BRANCHES-1:0][7:0] pointer;
  logic        lookup_valid;
  logic [5:0]  lookup_branch;
  logic [7:0]  lookup_pointer;
  logic [12:0] lookup_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lookup_valid <= 1'b0;
    else lookup_valid <= serve;
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      lookup_branch <= branch;
      lookup_pointer <= pointer[branch];
      lookup_base <= BASE[branch];
    end
  end

  // POINTER UPDATE
  // Branch j wraps after j * 4 slots, so its last slot is {j - 1, 2'b11}.
  logic       pointer_last;
  logic [7:0] pointer_next;

  assign pointer_last = lookup_pointer == {6'(lookup_branch - 6'd1), 2'b11};
  assign pointer_next = pointer_last ? 8'd0 : lookup_pointer + 8'd1;

  for (genvar j = 1; j < BRANCHES; j++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (ob_restart) pointer[j] <= 8'd0;
      else if (lookup_valid && lookup_branch == 6'(j)) pointer[j] <= pointer_next;
    end
  end

  assign pointer[0] = 8'd0;

  // ADDRESS
  logic        address_valid;
  logic        address_pass;
  logic [12:0] address_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) address_valid <= 1'b0;
    else address_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      address_pass <= lookup_branch == 6'd0;
      address_byte <= lookup_base + 13'(lookup_pointer);
    end
  end

  // SRAM REQUESTS
  // The old byte is read right away; the new byte is written once it has come back from the codeword buffer.
  logic [RAMS-1:0] ram_men;
  logic            ram_wen;
  logic            ram_ren;
  logic [8:0]      ram_addr;
  logic [15:0]     ram_din;
  logic [15:0]     ram_bm;
  logic [2:0]      ram_select;
  logic            lane;
  logic            pass;
  logic            waiting;
  logic            arrive;
  logic            read_cycle;
  logic            write_cycle;

  assign read_cycle = address_valid & ~address_pass;
  assign arrive = cwb_rd_valid & waiting;
  assign write_cycle = arrive & ~pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) waiting <= 1'b0;
    else if (ob_restart || arrive) waiting <= 1'b0;
    else if (serve) waiting <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= '0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end
    else begin
      ram_ren <= read_cycle;
      ram_wen <= write_cycle;
      for (int i = 0; i < RAMS; i++) begin
        if (read_cycle) ram_men[i] <= address_byte[12:10] == 3'(i);
        else if (write_cycle) ram_men[i] <= ram_select == 3'(i);
        else ram_men[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      ram_addr <= address_byte[9:1];
      ram_bm <= address_byte[0] ? 16'hFF00 : 16'h00FF;
      ram_select <= address_byte[12:10];
      lane <= address_byte[0];
      pass <= address_pass;
    end
    if (arrive) ram_din <= {cwb_rd_data, cwb_rd_data};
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
  // The old byte has been in the capture flops since two cycles after its read, before the codeword byte arrives.
  logic [15:0] old_word;
  logic [13:0] produced;

  assign old_word = ram_dout[ram_select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ob_valid <= 1'b0;
    else ob_valid <= arrive;
  end

  always_ff @(posedge clk) begin
    if (arrive) ob_data <= pass ? cwb_rd_data : (lane ? old_word[15:8] : old_word[7:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      produced <= 14'd0;
      refilled <= 1'b0;
    end
    else if (ob_restart) begin
      produced <= 14'd0;
      refilled <= 1'b0;
    end
    else if (arrive && !refilled) begin
      produced <= produced + 14'd1;
      if (produced == 14'(REFILL_BYTES - 1)) refilled <= 1'b1;
    end
  end

  // CLOCK REQUEST
  // High in every cycle at whose end a register or a macro request can change.
  assign active = ob_restart | setup_busy | ob_req | serve | cwb_rd_req | lookup_valid | address_valid |
                  arrive | ram_ren | ram_wen | (|ram_men) | reading | ob_valid | bist_active;

endmodule
