// ----------------------------------------------------------------
// projector_lane.sv
// Projection datapath of one buffer cell
// ----------------------------------------------------------------

module projector_lane (
  input  logic        clk,

  // latched settings
  input  logic [7:0]  ace_gain,
  input  logic [11:0] ace_ext,
  input  logic [7:0]  l1_gain,
  input  logic [11:0] l1_ext,
  input  logic [7:0]  tr_gain,
  input  logic [11:0] tr_limit,
  input  logic [11:0] outer_qpsk,
  input  logic [11:0] outer_16qam,
  input  logic [11:0] outer_64qam,
  input  logic [11:0] outer_256qam,
  input  logic [11:0] outer_bpsk,

  // correction in the cycle of its read, cell three cycles later
  input  logic [23:0] correction,
  input  logic        apply,
  input  logic [31:0] old_cell,

  // a read in flight at stage 5, for the checks only
  input  logic        checked,

  // new cell, presented six cycles after the read
  output logic [31:0] new_cell,
  output logic        moved
);

  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_ACE  = 2'd1;
  localparam logic [1:0] CLASS_L1   = 2'd2;
  localparam logic [1:0] CLASS_TR   = 2'd3;

  // No register here has a reset: the projection unit's write enable,
  // which is reset, qualifies every result.

  // ----------------------------------------------------------------
  // Stages 1 to 4: correction delay to the read data
  // ----------------------------------------------------------------

  logic [23:0] correction_delay [1:4];
  logic        apply_delay      [1:4];

  always_ff @(posedge clk) begin
    correction_delay[1] <= correction;
    apply_delay[1]      <= apply;
    for (int stage = 2; stage <= 4; stage++) begin
      correction_delay[stage] <= correction_delay[stage-1];
      apply_delay[stage]      <= apply_delay[stage-1];
    end
  end

  // ----------------------------------------------------------------
  // Stage 4: read data
  // ----------------------------------------------------------------

  logic [31:0] old_cell_q;

  always_ff @(posedge clk) begin
    old_cell_q <= old_cell;
  end

  // ----------------------------------------------------------------
  // Stage 5: step and bound
  // ----------------------------------------------------------------

  logic [1:0]  cell_class;
  logic [1:0]  constellation;
  logic [7:0]  gain;
  logic [11:0] outer;
  logic [11:0] extension;
  logic [12:0] reach;
  logic [10:0] reach_limit;
  logic [10:0] tone_limit;

  assign cell_class    = old_cell_q[25:24];
  assign constellation = old_cell_q[27:26];

  always_comb begin
    case (cell_class)
      CLASS_NONE: gain = 8'd0;
      CLASS_ACE:  gain = ace_gain;
      CLASS_L1:   gain = l1_gain;
      CLASS_TR:   gain = tr_gain;
    endcase
  end

  always_comb begin
    case (constellation)
      2'd0:    outer = outer_qpsk;
      2'd1:    outer = outer_16qam;
      2'd2:    outer = outer_64qam;
      default: outer = (cell_class == CLASS_L1) ? outer_bpsk : outer_256qam;
    endcase
  end

  assign extension   = (cell_class == CLASS_L1) ? l1_ext : ace_ext;
  assign reach       = {1'b0, outer} + {1'b0, extension};
  assign reach_limit = (reach > 13'd2047) ? 11'd2047 : reach[10:0];
  assign tone_limit  = tr_limit[11] ? 11'd2047 : tr_limit[10:0];

  logic signed [11:0] correction_i;
  logic signed [11:0] correction_q;
  logic signed [8:0]  gain_signed;

  // the low seven bits go in the floor of the shift, bit 20 repeats the sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign correction_i = correction_delay[4][11:0];
  assign correction_q = correction_delay[4][23:12];
  assign gain_signed  = {1'b0, gain};
  assign scaled_i     = gain_signed * correction_i;
  assign scaled_q     = gain_signed * correction_q;

  logic signed [12:0] step_i_s5;
  logic signed [12:0] step_q_s5;
  logic signed [11:0] x_i_s5;
  logic signed [11:0] x_q_s5;
  logic [10:0]        bound_s5;
  logic [7:0]         tag_s5;
  logic               apply_s5;

  always_ff @(posedge clk) begin
    step_i_s5 <= scaled_i[19:7];
    step_q_s5 <= scaled_q[19:7];
    x_i_s5    <= old_cell_q[11:0];
    x_q_s5    <= old_cell_q[23:12];
    bound_s5  <= (cell_class == CLASS_TR) ? tone_limit : reach_limit;
    tag_s5    <= old_cell_q[31:24];
    apply_s5  <= apply_delay[4];
  end

  // ----------------------------------------------------------------
  // Stage 6: new value per axis
  // ----------------------------------------------------------------

  logic [1:0] class_s5;
  logic       extendable;
  logic       tone;

  assign class_s5   = tag_s5[1:0];
  assign extendable = (class_s5 == CLASS_ACE) || (class_s5 == CLASS_L1);
  assign tone       = (class_s5 == CLASS_TR);

  logic [11:0] new_i;
  logic [11:0] new_q;
  logic        moved_i;
  logic        moved_q;

  projector_axis u_axis_i (
    .x          (x_i_s5),
    .step       (step_i_s5),
    .bound      (bound_s5),
    .apply      (apply_s5),
    .extendable (extendable),
    .extend     (tag_s5[4]),
    .tone       (tone),
    .value      (new_i),
    .moved      (moved_i)
  );

  projector_axis u_axis_q (
    .x          (x_q_s5),
    .step       (step_q_s5),
    .bound      (bound_s5),
    .apply      (apply_s5),
    .extendable (extendable),
    .extend     (tag_s5[5]),
    .tone       (tone),
    .value      (new_q),
    .moved      (moved_q)
  );

  always_ff @(posedge clk) begin
    new_cell <= {tag_s5, new_q, new_i};
    moved    <= moved_i || moved_q;
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // The stages have no reset, so after a reset or power-up they may hold
  // stale entries. Only a read in flight, which the reset clears, is checked.
  always_ff @(posedge clk) begin
    if (checked && apply_s5) begin
      moved_exact : assert ((moved_i || moved_q) == (new_i != x_i_s5 || new_q != x_q_s5))
        else $error("projector_lane: moved flag %b for cell %h -> %h", moved_i || moved_q,
                    {x_q_s5, x_i_s5}, {new_q, new_i});
    end
    if (checked && apply_s5 && tone) begin
      tone_bound : assert (x_i_s5 >= -$signed({2'b00, bound_s5}) && x_i_s5 <= $signed({2'b00, bound_s5})
                           && x_q_s5 >= -$signed({2'b00, bound_s5}) && x_q_s5 <= $signed({2'b00, bound_s5}))
        else $error("projector_lane: tone %h outside its limit %0d", {x_q_s5, x_i_s5}, bound_s5);
    end
  end

endmodule
