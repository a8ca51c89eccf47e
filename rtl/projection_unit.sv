// ----------------------------------------------------------------
// projection_unit.sv
// Correction read-modify-write into the looped buffer
// ----------------------------------------------------------------

module projection_unit #(
  parameter int LANES = 2
) (
  input  logic        clk,
  // the checks also use rst_n in their disable condition
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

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
  input  logic        extended,

  // corrections
  input  logic        corr_valid,
  input  logic [12:0] corr_bin,
  // upper lane unused at one lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] corr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // looped buffer
  output logic        rd_en,
  output logic [11:0] rd_word,
  input  logic [63:0] rd_data,
  output logic        wr_en,
  output logic [11:0] wr_word,
  output logic [63:0] wr_data,

  output logic        busy
);

  // Reads and writes of one macro never meet because every write comes
  // exactly six cycles after its read (6 mod 4 = 2) and the corrections of a
  // pass address consecutive words.
  localparam int WRITE_DELAY = 6;

  // ----------------------------------------------------------------
  // Correction pairing
  // ----------------------------------------------------------------

  logic        issue;
  logic        restart;
  logic        held_valid;
  logic [23:0] lane_correction [2];
  logic [1:0]  lane_apply;

  // A first bin that arrives with work in flight marks a restarted pass.
  // The read-modify-writes still in flight are then dropped, a write
  // presented in this cycle included, because they would meet the
  // restarted reads in the same macros.
  assign restart = corr_valid && corr_bin == '0;

  if (LANES == 2) begin : g_pair
    assign issue              = corr_valid;
    assign held_valid         = 1'b0;
    assign lane_correction[0] = corr_data[23:0];
    assign lane_correction[1] = corr_data[47:24];
    assign lane_apply         = 2'b11;
  end else begin : g_hold
    logic        hold_clk;
    logic [23:0] held_q;
    logic        held_valid_q;

    // odd bin completes the word, even bin waits for it
    assign issue = corr_valid && corr_bin[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid_q <= 1'b0;
      end else if (corr_valid) begin
        held_valid_q <= !corr_bin[0];
      end
    end

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (corr_valid && !corr_bin[0]),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    // no reset: used only while held_valid_q is set
    always_ff @(posedge hold_clk) begin
      held_q <= corr_data[23:0];
    end

    assign held_valid         = held_valid_q;
    assign lane_correction[0] = held_q;
    assign lane_correction[1] = corr_data[23:0];
    assign lane_apply         = {1'b1, held_valid_q};
  end

  // ----------------------------------------------------------------
  // Skipped words
  // ----------------------------------------------------------------

  // A null word, or a word whose applied corrections are all zero, keeps
  // its value, so it is neither read nor written. It still counts as a
  // word in flight, so busy and the restart rule see every word taken.
  logic empty_word;
  logic zero_word;
  logic skip;

  null_word u_null_word (
    .word     (corr_bin[12:1]),
    .extended (extended),
    .empty    (empty_word)
  );

  assign zero_word = (!lane_apply[0] || lane_correction[0] == '0) && lane_correction[1] == '0;
  assign skip      = empty_word || zero_word;

  assign rd_en   = issue && !skip;
  assign rd_word = corr_bin[12:1];

  // ----------------------------------------------------------------
  // Words in flight
  // ----------------------------------------------------------------

  logic [WRITE_DELAY:1] pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (restart) begin
      pending_q <= {{(WRITE_DELAY-1){1'b0}}, issue};
    end else begin
      pending_q <= {pending_q[WRITE_DELAY-1:1], issue};
    end
  end

  assign busy = corr_valid || held_valid || pending_q != '0;

  // ----------------------------------------------------------------
  // Datapath clock
  // ----------------------------------------------------------------

  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (issue || pending_q != '0),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // no reset: pending_q qualifies every word
  logic [11:0] word_q [1:WRITE_DELAY];

  always_ff @(posedge datapath_clk) begin
    word_q[1] <= rd_word;
    for (int stage = 2; stage <= WRITE_DELAY; stage++) begin
      word_q[stage] <= word_q[stage-1];
    end
  end

  // ----------------------------------------------------------------
  // Cells of the word
  // ----------------------------------------------------------------

  logic [1:0] moved;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    projector_lane u_lane (
      .clk          (datapath_clk),
      .ace_gain     (ace_gain),
      .ace_ext      (ace_ext),
      .l1_gain      (l1_gain),
      .l1_ext       (l1_ext),
      .tr_gain      (tr_gain),
      .tr_limit     (tr_limit),
      .outer_qpsk   (outer_qpsk),
      .outer_16qam  (outer_16qam),
      .outer_64qam  (outer_64qam),
      .outer_256qam (outer_256qam),
      .outer_bpsk   (outer_bpsk),
      .correction   (lane_correction[lane]),
      .apply        (lane_apply[lane] && !skip),
      .old_cell     (rd_data[32*lane +: 32]),
      .checked      (pending_q[5]),
      .new_cell     (wr_data[32*lane +: 32]),
      .moved        (moved[lane])
    );
  end

  // a word that no lane moved is not written back
  assign wr_en   = pending_q[WRITE_DELAY] && !restart && (moved != 2'b00);
  assign wr_word = word_q[WRITE_DELAY];

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  for (genvar stage = 1; stage <= WRITE_DELAY; stage++) begin : g_check
    word_overlap : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(issue && !restart && pending_q[stage] && word_q[stage] == rd_word))
      else $error("projection_unit: word %0d read again %0d cycles after its read", rd_word, stage);
  end

  logic write_empty;

  null_word u_write_empty (
    .word     (wr_word),
    .extended (extended),
    .empty    (write_empty)
  );

  null_write : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(wr_en && write_empty))
    else $error("projection_unit: write of null word %0d", $sampled(wr_word));

  zero_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(rd_en && zero_word))
    else $error("projection_unit: word %0d read with zero corrections", $sampled(rd_word));

  macro_conflict : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(rd_en && wr_en && rd_word[1:0] == wr_word[1:0]))
    else $error("projection_unit: read and write of macro %0d in one cycle", rd_word[1:0]);

endmodule
