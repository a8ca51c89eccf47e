// ----------------------------------------------------------------
// projector_axis.sv
// New value of one cell axis
// ----------------------------------------------------------------

module projector_axis (
  input  logic signed [11:0] x,
  input  logic signed [12:0] step,
  input  logic        [10:0] bound,
  input  logic               apply,
  input  logic               extendable,
  input  logic               extend,
  input  logic               tone,
  output logic        [11:0] value,
  output logic               moved
);

  // ----------------------------------------------------------------
  // Sum limited to the bound
  // ----------------------------------------------------------------

  logic signed [13:0] sum;
  logic signed [13:0] upper;
  logic signed [13:0] lower;
  logic        [11:0] limited;

  assign sum   = 14'(x) + 14'(step);
  assign upper = 14'(signed'({1'b0, bound}));
  assign lower = -upper;

  always_comb begin
    if (sum > upper) begin
      limited = upper[11:0];
    end else if (sum < lower) begin
      limited = lower[11:0];
    end else begin
      limited = sum[11:0];
    end
  end

  // ----------------------------------------------------------------
  // Outward move
  // ----------------------------------------------------------------

  // An extension only moves a cell that lies inside the bound, outward
  // along its own sign. The sum then has that sign, so the two-sided limit
  // acts as the one-sided minimum of the rule.
  logic below;
  logic outward;
  logic move;

  assign below   = x[11] ? (14'(x) > lower) : (14'(x) < upper);
  assign outward = extend && x != '0 && step != '0 && (x[11] == step[12]);
  assign move    = apply && (tone || (extendable && outward && below));
  assign value   = move ? limited : x;

  // ----------------------------------------------------------------
  // Changed value
  // ----------------------------------------------------------------

  // An outward move always leaves the cell further out. A tone stays put
  // only with a zero step or at the bound on the step's side, since it
  // never lies outside the bound.
  logic room;

  assign room  = step[12] ? (14'(x) > lower) : (14'(x) < upper);
  assign moved = move && step != '0 && room;

endmodule
