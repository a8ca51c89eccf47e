// ----------------------------------------------------------------
// time_clipper.sv
// Per-lane clipper with residue output
// ----------------------------------------------------------------

module time_clipper #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] level,
  input  logic        clip_load,

  // time samples from stage 1
  input  logic        time_valid,
  input  logic        time_start,
  // upper lane unused at one lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] time_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // residues of stage 8
  output logic        res_valid,
  output logic        res_start,
  output logic [47:0] res_data,
  output logic [13:0] clipped
);

  // ----------------------------------------------------------------
  // Sample tracking
  // ----------------------------------------------------------------

  logic [8:2] valid_q;
  logic [8:2] start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      start_q <= '0;
    end else begin
      valid_q <= {valid_q[7:2], time_valid};
      start_q <= {start_q[7:2], time_valid && time_start};
    end
  end

  assign res_valid = valid_q[8];
  assign res_start = start_q[8];

  // ----------------------------------------------------------------
  // Datapath clock
  // ----------------------------------------------------------------

  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (time_valid || valid_q != '0),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // ----------------------------------------------------------------
  // Level and its square
  // ----------------------------------------------------------------

  // No reset: both load on the same edge as the first sample's power, and
  // the level stays unchanged for the whole pass. The local copy keeps the
  // wire from the loop controller out of the multiplier stage.
  logic [11:0] level_q;
  logic [23:0] level_square_q;

  always_ff @(posedge datapath_clk) begin
    level_q        <= level;
    level_square_q <= level * level;
  end

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------

  logic [1:0] lane_clip;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clipper_lane u_lane (
      .clk          (datapath_clk),
      .rst_n        (rst_n),
      .level        (level_q),
      .level_square (level_square_q),
      .emit         (valid_q[7]),
      .sample       (time_data[24*lane +: 24]),
      .residue      (res_data[24*lane +: 24]),
      .clipped      (lane_clip[lane])
    );
  end

  if (LANES == 1) begin : g_single
    assign res_data[47:24] = '0;
    assign lane_clip[1]    = 1'b0;
  end

  // ----------------------------------------------------------------
  // Clipped-sample count
  // ----------------------------------------------------------------

  // counted at stage 5, and loaded with the last residue of the pass,
  // while valid_q[8] keeps the datapath gate open
  clip_count u_clip_count (
    .clk     (datapath_clk),
    .rst_n   (rst_n),
    .valid   (valid_q[5]),
    .start   (start_q[5]),
    .clip    (lane_clip),
    .load    (clip_load),
    .clipped (clipped)
  );

endmodule
