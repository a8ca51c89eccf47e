// ----------------------------------------------------------------
// null_word.sv
// Buffer words that hold no carrier
// ----------------------------------------------------------------

module null_word (
  input  logic [11:0] word,
  input  logic        extended,
  output logic        empty
);

  // Carrier K_max sits in the low bin of the first word below the range
  // and carrier 0 in the low bin of the first word above it.
  localparam logic [11:0] FIRST_NORMAL   = 12'd1705;
  localparam logic [11:0] LAST_NORMAL    = 12'd2391;
  localparam logic [11:0] FIRST_EXTENDED = 12'd1729;
  localparam logic [11:0] LAST_EXTENDED  = 12'd2367;

  logic [11:0] first;
  logic [11:0] last;

  assign first = extended ? FIRST_EXTENDED : FIRST_NORMAL;
  assign last  = extended ? LAST_EXTENDED : LAST_NORMAL;
  assign empty = (word >= first) && (word <= last);

endmodule
