// ----------------------------------------------------------------
// sync_bits.sv
// Two-flop synchronizer, one per bit
// ----------------------------------------------------------------

module sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic             stage1_rst_n;

  // A clear from another clock domain empties the first stage alone, so
  // that it reaches the output through the second like the data.
  assign stage1_rst_n = rst_n & clear_n;

  always_ff @(posedge clk or negedge stage1_rst_n) begin
    if (!stage1_rst_n) begin
      stage1_q <= '0;
    end else begin
      stage1_q <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_q <= '0;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
