// ----------------------------------------------------------------
// clip_count.sv
// Clipped-sample count of the last time pass
// ----------------------------------------------------------------

module clip_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        start,
  input  logic [1:0]  clip,
  input  logic        load,
  output logic [13:0] clipped
);

  logic [13:0] count_q;
  logic [13:0] clipped_q;
  logic [13:0] base;
  logic [1:0]  step;

  // the first sample of a pass replaces the count of an earlier one
  assign base = start ? 14'd0 : count_q;
  assign step = {1'b0, clip[0]} + {1'b0, clip[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (valid) begin
      count_q <= base + 14'(step);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped_q <= '0;
    end else if (load) begin
      clipped_q <= count_q;
    end
  end

  assign clipped = clipped_q;

endmodule
