// Known levels of segment sync and field sync positions, two register stages.
module tcm_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load_index,
  input  logic       load_level,
  input  logic [9:0] sym,
  input  logic       sync_segment,   // field sync segment
  input  logic       parity,
  output logic       sync_positive,  // known level is +5, else -5
  output logic       precode,        // position repeats a data symbol
  output logic [3:0] precode_index
);

  import dmr_pkg::PN511_FIRST;
  import dmr_pkg::PN63A_FIRST;
  import dmr_pkg::PN63B_FIRST;
  import dmr_pkg::PN63C_FIRST;
  import dmr_pkg::MODE_FIRST;
  import dmr_pkg::RESERVED_FIRST;
  import dmr_pkg::PRECODE_FIRST;
  import dmr_pkg::PN511;
  import dmr_pkg::PN63;
  import dmr_pkg::MODE_BITS;

  typedef enum logic [2:0] {
    SEGMENT_SYNC,
    SEQUENCE_511,
    SEQUENCE_63,
    MODE,
    RESERVED,
    PRECODE,
    DATA
  } part_t;

  // PART AND INDEX
  part_t part_d;
  part_t part;
  logic [8:0] index_d;
  logic [8:0] index;
  logic invert_d;
  logic invert;

  always_comb begin
    part_d = DATA;
    index_d = sym[8:0];
    invert_d = 1'b0;
    if (sym < 10'(PN511_FIRST)) begin
      part_d = SEGMENT_SYNC;
    end else if (!sync_segment) begin
      part_d = DATA;
    end else if (sym < 10'(PN63A_FIRST)) begin
      part_d = SEQUENCE_511;
      index_d = 9'(sym - 10'(PN511_FIRST));
    end else if (sym < 10'(PN63B_FIRST)) begin
      part_d = SEQUENCE_63;
      index_d = 9'(sym - 10'(PN63A_FIRST));
    end else if (sym < 10'(PN63C_FIRST)) begin
      part_d = SEQUENCE_63;
      index_d = 9'(sym - 10'(PN63B_FIRST));
      invert_d = parity;
    end else if (sym < 10'(MODE_FIRST)) begin
      part_d = SEQUENCE_63;
      index_d = 9'(sym - 10'(PN63C_FIRST));
    end else if (sym < 10'(RESERVED_FIRST)) begin
      part_d = MODE;
      index_d = 9'(10'(MODE_FIRST + 23) - sym);
    end else if (sym < 10'(PRECODE_FIRST)) begin
      part_d = RESERVED;
      index_d = 9'(sym - 10'(RESERVED_FIRST));
    end else begin
      part_d = PRECODE;
      index_d = 9'(sym - 10'(PRECODE_FIRST));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part <= DATA;
      index <= '0;
      invert <= 1'b0;
    end else if (load_index) begin
      part <= part_d;
      index <= index_d;
      invert <= invert_d;
    end
  end

  // LEVEL
  logic [511:0] sequence_511;
  logic positive_d;

  assign sequence_511 = {1'b0, PN511};

  always_comb begin
    case (part)
      SEGMENT_SYNC: positive_d = (index[1:0] == 2'd0) || (index[1:0] == 2'd3);
      SEQUENCE_511: positive_d = sequence_511[index];
      SEQUENCE_63: positive_d = PN63[index[5:0]] ^ invert;
      MODE: positive_d = MODE_BITS[index[4:0]];
      RESERVED: positive_d = !index[0];
      default: positive_d = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_positive <= 1'b0;
      precode <= 1'b0;
      precode_index <= '0;
    end else if (load_level) begin
      sync_positive <= positive_d;
      precode <= (part == PRECODE);
      precode_index <= index[3:0];
    end
  end

endmodule
