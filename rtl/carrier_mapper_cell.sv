// ----------------------------------------------------------------
// carrier_mapper_cell.sv
// Cell tag and Alamouti variants of one cell
// ----------------------------------------------------------------

module carrier_mapper_cell (
  // cell
  input  logic [11:0] cell_i,
  input  logic [11:0] cell_q,
  input  logic [1:0]  kind,
  input  logic [2:0]  constellation,
  input  logic        rotated,

  // frame settings
  input  logic        p2_symbol,
  input  logic        ace_en,
  input  logic        l1ace_en,
  input  logic [11:0] outer_qpsk,
  input  logic [11:0] outer_16qam,
  input  logic [11:0] outer_64qam,
  input  logic [11:0] outer_256qam,
  input  logic [11:0] outer_bpsk,

  // written cells: as received, (I, -Q) and (-I, Q)
  output logic [31:0] plain,
  output logic [31:0] conjugate,
  output logic [31:0] negated_conjugate
);

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_L1    = 2'd1;
  localparam logic [2:0] CONST_BPSK = 3'd0;
  localparam logic [2:0] CONST_QPSK = 3'd1;
  localparam logic [2:0] CONST_16   = 3'd2;
  localparam logic [2:0] CONST_64   = 3'd3;
  localparam logic [2:0] CONST_256  = 3'd4;

  logic        ace;
  logic        l1ace;
  logic        moves;
  logic [1:0]  class_code;
  logic [1:0]  const_code;
  logic [11:0] outer;
  logic [12:0] magnitude_i;
  logic [12:0] magnitude_q;
  logic [12:0] magnitude_neg_i;
  logic [12:0] magnitude_neg_q;
  logic [11:0] negated_i;
  logic [11:0] negated_q;
  logic        extend_i;
  logic        extend_q;
  logic        extend_neg_i;
  logic        extend_neg_q;
  logic        q_allowed;

  // -2048 negates to 2047
  function automatic logic [11:0] negate(input logic [11:0] value);
    if (value == 12'h800) begin
      return 12'h7ff;
    end
    return 12'd0 - value;
  endfunction

  function automatic logic [12:0] magnitude(input logic [11:0] value);
    if (value[11]) begin
      return 13'd0 - {value[11], value};
    end
    return {1'b0, value};
  endfunction

  // projection class
  assign l1ace = l1ace_en & p2_symbol & (kind == KIND_L1) & (constellation <= CONST_64);
  assign ace   = ace_en & (kind == KIND_DATA) & !rotated
               & (constellation >= CONST_QPSK) & (constellation <= CONST_256);
  assign moves = ace | l1ace;

  always_comb begin
    class_code = 2'd0;
    if (l1ace) begin
      class_code = 2'd2;
    end else if (ace) begin
      class_code = 2'd1;
    end
  end

  // BPSK takes code 3 in the L1-ACE coding
  assign const_code = moves ? constellation[1:0] - 2'd1 : 2'd0;

  // outer level
  always_comb begin
    case (constellation)
      CONST_BPSK: outer = outer_bpsk;
      CONST_QPSK: outer = outer_qpsk;
      CONST_16:   outer = outer_16qam;
      CONST_64:   outer = outer_64qam;
      default:    outer = outer_256qam;
    endcase
  end

  // extension flags of the written values
  assign negated_i       = negate(cell_i);
  assign negated_q       = negate(cell_q);
  assign magnitude_i     = magnitude(cell_i);
  assign magnitude_q     = magnitude(cell_q);
  assign magnitude_neg_i = (cell_i == 12'h800) ? 13'd2047 : magnitude_i;
  assign magnitude_neg_q = (cell_q == 12'h800) ? 13'd2047 : magnitude_q;
  assign q_allowed       = !(l1ace & (constellation == CONST_BPSK));
  assign extend_i        = moves & (magnitude_i >= {1'b0, outer});
  assign extend_neg_i    = moves & (magnitude_neg_i >= {1'b0, outer});
  assign extend_q        = moves & q_allowed & (magnitude_q >= {1'b0, outer});
  assign extend_neg_q    = moves & q_allowed & (magnitude_neg_q >= {1'b0, outer});

  assign plain             = {2'b00, extend_q, extend_i, const_code, class_code, cell_q, cell_i};
  assign conjugate         = {2'b00, extend_neg_q, extend_i, const_code, class_code, negated_q, cell_i};
  assign negated_conjugate = {2'b00, extend_q, extend_neg_i, const_code, class_code, cell_q, negated_i};

endmodule
