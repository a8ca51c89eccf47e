// ----------------------------------------------------------------
// loop_controller.sv
// Buffer roles, loop pass sequence and windows
// ----------------------------------------------------------------

module loop_controller #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // loop buses
  input  logic        loop_sym_req,
  output logic        loop_sym_valid,
  output logic        loop_sym_start,
  output logic        loop_sym_final,
  output logic        loop_sym_frame,
  output logic [47:0] loop_sym_data,
  input  logic        loop_time_valid,
  input  logic        loop_time_start,
  input  logic [47:0] loop_time_data,
  input  logic        loop_corr_valid,
  input  logic        loop_corr_start,
  input  logic [47:0] loop_corr_data,

  // live settings
  input  logic        enable,
  input  logic [1:0]  iterations,
  input  logic [11:0] clip_level,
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

  // settings latched for the symbol in the loop
  output logic [11:0] latched_level,
  output logic [7:0]  latched_ace_gain,
  output logic [11:0] latched_ace_ext,
  output logic [7:0]  latched_l1_gain,
  output logic [11:0] latched_l1_ext,
  output logic [7:0]  latched_tr_gain,
  output logic [11:0] latched_tr_limit,
  output logic [11:0] latched_outer_qpsk,
  output logic [11:0] latched_outer_16qam,
  output logic [11:0] latched_outer_64qam,
  output logic [11:0] latched_outer_256qam,
  output logic [11:0] latched_outer_bpsk,
  output logic        latched_extended,

  // mapper
  output logic [1:0]  buffer_empty,
  input  logic        fill_done,
  input  logic        fill_buffer,
  input  logic        fill_frame_first,
  input  logic        fill_extended,

  // clipper
  output logic        time_valid,
  output logic        time_start,
  output logic [47:0] time_data,
  input  logic        res_valid,
  input  logic        res_start,

  // projector
  output logic        corr_valid,
  output logic [12:0] corr_bin,
  output logic [47:0] corr_data,
  input  logic        projector_busy,

  // stream-out reads of the looped buffer
  output logic        rd_en,
  output logic [11:0] rd_word,
  input  logic [63:0] rd_data,
  output logic        loop_buffer,

  // status
  output logic        busy,
  output logic [1:0]  buffer_full,
  output logic [3:0]  pending_requests,
  output logic        drop_pulse,
  input  logic        drop_clear,
  output logic        symbol_pulse,
  output logic        clip_load
);

  localparam logic [14:0] HOLD_OFF  = (LANES == 2) ? 15'd13114 : 15'd25402;
  localparam logic [12:0] LAST_WORD = (LANES == 2) ? 13'd4095 : 13'd8191;

  typedef enum logic [2:0] {
    IDLE,
    STREAM,
    TIME,
    CORRECT,
    DRAIN
  } state_t;

  // ----------------------------------------------------------------
  // Request credits
  // ----------------------------------------------------------------

  logic       request_q;
  logic [3:0] pending_q;
  logic       take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      pending_q <= '0;
    end else begin
      request_q <= loop_sym_req;
      if (request_q && !take && pending_q != 4'd15) begin
        pending_q <= pending_q + 4'd1;
      end else if (take && !request_q) begin
        pending_q <= pending_q - 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Start hold-off
  // ----------------------------------------------------------------

  // One iteration time, so that a pass abandoned by a reset has drained.
  logic [14:0] hold_off_q;
  logic        hold_off_done;

  assign hold_off_done = (hold_off_q == HOLD_OFF);

  // The hold-off counts only after a reset, so it shares the gated clock
  // of the drop backlog below.
  logic status_clk;

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_off_q <= '0;
    end else if (!hold_off_done) begin
      hold_off_q <= hold_off_q + 15'd1;
    end
  end

  // ----------------------------------------------------------------
  // Buffer roles
  // ----------------------------------------------------------------

  state_t     state_q;
  logic [1:0] full_q;
  logic [1:0] frame_first_q;
  logic [1:0] extended_q;
  logic       next_buffer_q;
  logic       loop_buffer_q;
  logic       active;
  logic       release_buffer;

  assign active = (state_q != IDLE);
  assign take   = !active && enable && (pending_q != 4'd0) && hold_off_done && full_q[next_buffer_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q        <= '0;
      frame_first_q <= '0;
      extended_q    <= '0;
      next_buffer_q <= 1'b0;
      loop_buffer_q <= 1'b0;
    end else begin
      if (fill_done) begin
        full_q[fill_buffer]        <= 1'b1;
        frame_first_q[fill_buffer] <= fill_frame_first;
        extended_q[fill_buffer]    <= fill_extended;
      end
      if (take) begin
        full_q[next_buffer_q] <= 1'b0;
        loop_buffer_q         <= next_buffer_q;
        next_buffer_q         <= !next_buffer_q;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_role
    assign buffer_empty[b] = !full_q[b] && !(active && (loop_buffer_q == b[0]));
  end

  // ----------------------------------------------------------------
  // Loop settings latch
  // ----------------------------------------------------------------

  logic        settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  // no reset: every field is loaded when the buffer is taken, before its first use
  always_ff @(posedge settings_clk) begin
    latched_level        <= clip_level;
    latched_ace_gain     <= ace_gain;
    latched_ace_ext      <= ace_ext;
    latched_l1_gain      <= l1_gain;
    latched_l1_ext       <= l1_ext;
    latched_tr_gain      <= tr_gain;
    latched_tr_limit     <= tr_limit;
    latched_outer_qpsk   <= outer_qpsk;
    latched_outer_16qam  <= outer_16qam;
    latched_outer_64qam  <= outer_64qam;
    latched_outer_256qam <= outer_256qam;
    latched_outer_bpsk   <= outer_bpsk;
    latched_extended     <= extended_q[next_buffer_q];
  end

  // ----------------------------------------------------------------
  // Stream out
  // ----------------------------------------------------------------

  logic stream_start;
  logic stream_final;
  logic sent;

  loop_stream #(
    .LANES (LANES)
  ) u_stream (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (stream_start),
    .start_final    (stream_final),
    .start_frame    (stream_final && frame_first_q[loop_buffer_q]),
    .extended       (latched_extended),
    .sent           (sent),
    .rd_en          (rd_en),
    .rd_word        (rd_word),
    .rd_data        (rd_data),
    .loop_sym_valid (loop_sym_valid),
    .loop_sym_start (loop_sym_start),
    .loop_sym_final (loop_sym_final),
    .loop_sym_frame (loop_sym_frame),
    .loop_sym_data  (loop_sym_data)
  );

  // ----------------------------------------------------------------
  // Time window
  // ----------------------------------------------------------------

  logic        time_arm;
  logic        time_open;
  logic        time_drop;

  // not needed for the time pass
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] time_index;
  logic        time_done;
  /* verilator lint_on UNUSEDSIGNAL */

  loop_window #(
    .LANES (LANES)
  ) u_time_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_valid (loop_time_valid),
    .port_start (loop_time_start),
    .port_data  (loop_time_data),
    .arm        (time_arm),
    .open       (time_open),
    .word_valid (time_valid),
    .word_start (time_start),
    .word_index (time_index),
    .word_data  (time_data),
    .pass_done  (time_done),
    .drop       (time_drop)
  );

  // ----------------------------------------------------------------
  // Residue pass end
  // ----------------------------------------------------------------

  logic [12:0] residue_count_q;
  logic [12:0] residue_index;
  logic        residue_done;
  logic        residue_done_q;

  assign residue_index = res_start ? 13'd0 : residue_count_q;
  assign residue_done  = res_valid && (residue_index == LAST_WORD) && (state_q == TIME);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue_count_q <= '0;
      residue_done_q  <= 1'b0;
    end else begin
      if (res_valid) begin
        residue_count_q <= residue_index + 13'd1;
      end
      residue_done_q <= residue_done;
    end
  end

  // ----------------------------------------------------------------
  // Correction window
  // ----------------------------------------------------------------

  logic        correct_done;
  logic        correct_drop;

  // bit 12 is used at one lane only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] correct_index;
  /* verilator lint_on UNUSEDSIGNAL */

  // not needed for the correction pass
  /* verilator lint_off UNUSEDSIGNAL */
  logic        correct_open;
  logic        correct_start;
  /* verilator lint_on UNUSEDSIGNAL */

  loop_window #(
    .LANES (LANES)
  ) u_correct_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_valid (loop_corr_valid),
    .port_start (loop_corr_start),
    .port_data  (loop_corr_data),
    .arm        (residue_done_q),
    .open       (correct_open),
    .word_valid (corr_valid),
    .word_start (correct_start),
    .word_index (correct_index),
    .word_data  (corr_data),
    .pass_done  (correct_done),
    .drop       (correct_drop)
  );

  if (LANES == 2) begin : g_two_lane_bin
    assign corr_bin = {correct_index[11:0], 1'b0};
  end else begin : g_one_lane_bin
    assign corr_bin = correct_index;
  end

  // ----------------------------------------------------------------
  // Pass sequence
  // ----------------------------------------------------------------

  logic [1:0] iterations_left_q;
  logic [1:0] drain_wait_q;
  logic       final_q;
  logic       drain_done;

  // Wait two cycles before trusting projector_busy, so that the last
  // correction of the pass has been registered by the projector.
  assign drain_done     = (state_q == DRAIN) && (drain_wait_q == 2'd2) && !projector_busy;
  assign stream_start   = take || drain_done;
  assign stream_final   = drain_done && (iterations_left_q == 2'd0);
  assign time_arm       = (state_q == STREAM) && sent && !final_q;
  assign release_buffer = (state_q == STREAM) && sent && final_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q           <= IDLE;
      iterations_left_q <= '0;
      drain_wait_q      <= '0;
      final_q           <= 1'b0;
    end else begin
      case (state_q)
        STREAM: begin
          if (release_buffer) begin
            state_q <= IDLE;
          end else if (time_arm) begin
            state_q <= TIME;
          end
        end
        TIME: begin
          if (residue_done_q) begin
            state_q <= CORRECT;
          end
        end
        CORRECT: begin
          if (correct_done) begin
            state_q      <= DRAIN;
            drain_wait_q <= '0;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state_q <= STREAM;
            final_q <= stream_final;
            if (!stream_final) begin
              iterations_left_q <= iterations_left_q - 2'd1;
            end
          end else if (drain_wait_q != 2'd2) begin
            drain_wait_q <= drain_wait_q + 2'd1;
          end
        end
        // IDLE
        default: begin
          if (take) begin
            state_q <= STREAM;
            final_q <= 1'b0;
            // CONTROL.iterations of 0 is taken as 1
            iterations_left_q <= (iterations == 2'd0) ? 2'd0 : iterations - 2'd1;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Drop count
  // ----------------------------------------------------------------

  // Both buses can drop a word in one cycle, but drop_pulse carries one
  // word per cycle. The second word waits in a backlog, so that no drop
  // is lost, and is passed on in a later cycle without a drop. The
  // backlog saturates only where DROPPED, which saturates at 65,535, is
  // bound to saturate as well. A write to DROPPED also empties the backlog
  // and the drops in flight, so that no drop from before it is counted.
  logic        time_drop_q;
  logic        correct_drop_q;
  logic [15:0] drop_backlog_q;
  logic        drop_pulse_q;
  logic        drop_any;
  logic        drop_both;

  assign drop_any  = time_drop_q || correct_drop_q;
  assign drop_both = time_drop_q && correct_drop_q;

  // The hold-off and the backlog move only after a reset and while the
  // backlog holds words, so their clock opens for those cases and in reset.
  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (!hold_off_done | drop_both | (drop_backlog_q != 16'd0) | !rst_n),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_drop_q    <= 1'b0;
      correct_drop_q <= 1'b0;
      drop_pulse_q   <= 1'b0;
    end else begin
      time_drop_q    <= time_drop && !drop_clear;
      correct_drop_q <= correct_drop && !drop_clear;
      drop_pulse_q   <= (drop_any || (drop_backlog_q != 16'd0)) && !drop_clear;
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_backlog_q <= '0;
    end else begin
      if (drop_clear) begin
        drop_backlog_q <= '0;
      end else if (drop_both && drop_backlog_q != 16'hffff) begin
        drop_backlog_q <= drop_backlog_q + 16'd1;
      end else if (!drop_any && drop_backlog_q != 16'd0) begin
        drop_backlog_q <= drop_backlog_q - 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------

  logic symbol_pulse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_pulse_q <= 1'b0;
    end else begin
      symbol_pulse_q <= release_buffer;
    end
  end

  // the last residue of the last iteration's time pass
  assign clip_load        = residue_done && (iterations_left_q == 2'd0);

  assign loop_buffer      = loop_buffer_q;
  assign busy             = active;
  assign buffer_full      = full_q;
  assign pending_requests = pending_q;
  assign drop_pulse       = drop_pulse_q;
  assign symbol_pulse     = symbol_pulse_q;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // the reset only disables the checks
  /* verilator lint_off SYNCASYNCNET */
  fill_into_empty : assert property (
    @(posedge clk) disable iff (!rst_n)
    fill_done |-> !full_q[fill_buffer] && !(active && loop_buffer_q == fill_buffer))
    else $error("loop_controller: buffer %0d filled while not empty", fill_buffer);

  residue_after_time_pass : assert property (
    @(posedge clk) disable iff (!rst_n)
    residue_done |-> !time_open)
    else $error("loop_controller: residue pass ended inside the time window");
  /* verilator lint_on SYNCASYNCNET */

endmodule
