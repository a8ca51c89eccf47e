// ----------------------------------------------------------------
// bist_compare.sv
// Read data against the expected March value
// ----------------------------------------------------------------

module bist_compare (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        compare,
  input  logic        expect_even,
  input  logic        expect_odd,
  input  logic [63:0] read_data,
  output logic        mismatch
);

  // ----------------------------------------------------------------
  // Even and odd bits
  // ----------------------------------------------------------------

  // Each background holds one value on all even bits and one on all odd
  // bits, so two reductions a half replace a comparator a bit.
  logic [31:0] even_bits;
  logic [31:0] odd_bits;
  logic        even_wrong;
  logic        odd_wrong;

  for (genvar b = 0; b < 32; b++) begin : g_split
    assign even_bits[b] = read_data[2 * b];
    assign odd_bits[b]  = read_data[2 * b + 1];
  end

  assign even_wrong = expect_even ? !(&even_bits) : (|even_bits);
  assign odd_wrong  = expect_odd  ? !(&odd_bits)  : (|odd_bits);

  // ----------------------------------------------------------------
  // Mismatch register
  // ----------------------------------------------------------------

  logic mismatch_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= 1'b0;
    end else begin
      mismatch_q <= compare && (even_wrong || odd_wrong);
    end
  end

  assign mismatch = mismatch_q;

endmodule
