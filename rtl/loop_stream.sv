// ----------------------------------------------------------------
// loop_stream.sv
// Symbol stream-out reads and loop_sym port
// ----------------------------------------------------------------

module loop_stream #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass control
  input  logic        start,
  input  logic        start_final,
  input  logic        start_frame,
  input  logic        extended,
  output logic        sent,

  // buffer reads
  output logic        rd_en,
  output logic [11:0] rd_word,
  // tags stay in the buffer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // loop_sym port
  output logic        loop_sym_valid,
  output logic        loop_sym_start,
  output logic        loop_sym_final,
  output logic        loop_sym_frame,
  output logic [47:0] loop_sym_data
);

  // ----------------------------------------------------------------
  // Read sequence
  // ----------------------------------------------------------------

  logic        reading_q;
  logic        phase_q;
  logic [11:0] word_q;
  logic        final_q;
  logic        frame_q;
  logic        issue;
  logic        issue_last;

  // At one lane each word is read in every other cycle and sent as two bins.
  assign issue      = reading_q && !phase_q;
  assign issue_last = issue && (word_q == 12'd4095);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      phase_q   <= 1'b0;
      word_q    <= '0;
      final_q   <= 1'b0;
      frame_q   <= 1'b0;
    end else begin
      if (start) begin
        reading_q <= 1'b1;
        phase_q   <= 1'b0;
        word_q    <= '0;
        final_q   <= start_final;
        frame_q   <= start_frame;
      end else begin
        if (issue_last) begin
          reading_q <= 1'b0;
        end
        if (issue) begin
          word_q <= word_q + 12'd1;
        end
        if (LANES == 1) begin
          phase_q <= reading_q && !phase_q;
        end
      end
    end
  end

  // A null word is not read: with no read in its slot the buffer's read
  // data is zero, which is the word's value.
  logic empty_word;

  null_word u_null_word (
    .word     (word_q),
    .extended (extended),
    .empty    (empty_word)
  );

  assign rd_en   = issue && !empty_word;
  assign rd_word = word_q;

  // ----------------------------------------------------------------
  // Read pipeline
  // ----------------------------------------------------------------

  // Stage 3 is the cycle in which the buffer presents the read word.
  logic [3:1] pipe_valid_q;
  logic [3:1] pipe_first_q;
  logic [3:1] pipe_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
      pipe_first_q <= '0;
      pipe_last_q  <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[2:1], issue};
      pipe_first_q <= {pipe_first_q[2:1], issue && (word_q == 12'd0)};
      pipe_last_q  <= {pipe_last_q[2:1], issue_last};
    end
  end

  // ----------------------------------------------------------------
  // Port words
  // ----------------------------------------------------------------

  logic        next_valid;
  logic        next_start;
  logic        next_last;
  logic [47:0] next_data;
  logic        high_pending;
  logic        data_clk;
  logic        data_active;

  if (LANES == 2) begin : g_two_lanes
    assign next_valid   = pipe_valid_q[3];
    assign next_start   = pipe_first_q[3];
    assign next_last    = pipe_last_q[3];
    assign next_data    = {rd_data[55:32], rd_data[23:0]};
    assign high_pending = 1'b0;
  end else begin : g_one_lane
    logic        high_pending_q;
    logic        high_last_q;
    logic [23:0] high_cell_q;

    // The odd bin follows its even bin in the next cycle.
    assign next_valid   = pipe_valid_q[3] || high_pending_q;
    assign next_start   = pipe_first_q[3];
    assign next_last    = high_pending_q && high_last_q;
    assign next_data    = pipe_valid_q[3] ? {24'd0, rd_data[23:0]} : {24'd0, high_cell_q};
    assign high_pending = high_pending_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        high_pending_q <= 1'b0;
        high_last_q    <= 1'b0;
      end else begin
        high_pending_q <= pipe_valid_q[3];
        high_last_q    <= pipe_last_q[3];
      end
    end

    // no reset: used only in the cycle after pipe_valid_q[3] loads it
    always_ff @(posedge data_clk) begin
      if (pipe_valid_q[3]) begin
        high_cell_q <= rd_data[55:32];
      end
    end
  end

  // ----------------------------------------------------------------
  // loop_sym port register
  // ----------------------------------------------------------------

  logic        sym_valid_q;
  logic        sym_start_q;
  logic        sym_final_q;
  logic        sym_frame_q;
  logic        sym_last_q;
  logic [47:0] sym_data_q;
  logic        sent_q;

  assign data_active = reading_q || (|pipe_valid_q) || high_pending || sym_valid_q;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_active),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid_q <= 1'b0;
      sym_start_q <= 1'b0;
      sym_final_q <= 1'b0;
      sym_frame_q <= 1'b0;
      sym_last_q  <= 1'b0;
      sent_q      <= 1'b0;
    end else begin
      sym_valid_q <= next_valid;
      sym_start_q <= next_start;
      sym_final_q <= next_valid && final_q;
      sym_frame_q <= next_valid && frame_q;
      sym_last_q  <= next_last;
      sent_q      <= sym_valid_q && sym_last_q;
    end
  end

  // The gate stays open for one cycle after the last word, which clears the data.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data_q <= '0;
    end else begin
      sym_data_q <= next_data & {48{next_valid}};
    end
  end

  assign sent           = sent_q;
  assign loop_sym_valid = sym_valid_q;
  assign loop_sym_start = sym_start_q;
  assign loop_sym_final = sym_final_q;
  assign loop_sym_frame = sym_frame_q;
  assign loop_sym_data  = sym_data_q;

endmodule
