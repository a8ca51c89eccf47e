// ----------------------------------------------------------------
// tb_neighbor.sv
// Transform neighbor model with symbol requests
// ----------------------------------------------------------------

`timescale 1ns/1ps

module tb_neighbor #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  output logic        loop_sym_req,
  input  logic        loop_sym_valid,
  input  logic        loop_sym_start,
  input  logic        loop_sym_final,
  input  logic [47:0] loop_sym_data,
  output logic        loop_time_valid,
  output logic        loop_time_start,
  output logic [47:0] loop_time_data,
  output logic        time_real,
  input  logic        loop_res_valid,
  input  logic        loop_res_start,
  input  logic [47:0] loop_res_data,
  output logic        loop_corr_valid,
  output logic        loop_corr_start,
  output logic [47:0] loop_corr_data,
  output logic        corr_real
);

  localparam int WORDS   = 8192 / LANES;
  localparam int LATENCY = WORDS + 404;

  // Inbound words that the core may have sampled within this many edges of leaving reset
  // are counted as uncertain, because the release synchronizer's latency is the design's own.
  localparam int RELEASE_EDGES = 6;

  longint dropped_certain = 0;
  longint dropped_uncertain = 0;
  int     since_release = 0;
  int     burst_left = 0;
  int     pace_left = 0;
  int     pace_period = 0;
  longint pace_next = 0;
  longint requests = 0;
  bit     held = 1'b0;

  tb_neighbor_channel #(.WORDS(WORDS), .LATENCY(LATENCY)) u_time (
    .clk       (clk),
    .cycle     (cycle),
    .in_valid  (loop_sym_valid && !loop_sym_final),
    .in_start  (loop_sym_start && !loop_sym_final),
    .in_data   (loop_sym_data),
    .out_valid (loop_time_valid),
    .out_start (loop_time_start),
    .out_data  (loop_time_data),
    .out_real  (time_real)
  );

  tb_neighbor_channel #(.WORDS(WORDS), .LATENCY(LATENCY)) u_corr (
    .clk       (clk),
    .cycle     (cycle),
    .in_valid  (loop_res_valid),
    .in_start  (loop_res_start),
    .in_data   (loop_res_data),
    .out_valid (loop_corr_valid),
    .out_start (loop_corr_start),
    .out_data  (loop_corr_data),
    .out_real  (corr_real)
  );

  initial loop_sym_req = 1'b0;

  // control from the sequencer
  function automatic void set_rotation(input int bin_count);
    u_corr.rotation = bin_count / LANES;
  endfunction

  task automatic request(input int count);
    burst_left += count;
    while (burst_left > 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  function automatic void pace(input int period, input int count);
    pace_period = period;
    pace_left = count;
    pace_next = cycle + 1;
  endfunction

  function automatic void arm_restart(input bit correction, input int bin_count);
    if (correction)
      u_corr.arm_restart(bin_count / LANES);
    else
      u_time.arm_restart(bin_count / LANES);
  endfunction

  task automatic stray(input bit correction, input int words, input bit with_start);
    if (correction) begin
      while (!u_corr.idle())
        @(posedge clk);
      u_corr.add_strays(words, with_start);
    end else begin
      while (!u_time.idle())
        @(posedge clk);
      u_time.add_strays(words, with_start);
    end
  endtask

  function automatic void core_reset();
    u_time.core_reset();
    u_corr.core_reset();
    burst_left = 0;
    pace_left = 0;
    held = 1'b0;
    dropped_certain = 0;
    dropped_uncertain = 0;
  endfunction

  // Inbound words are ignored while a memory test holds the datapath, and counted as
  // uncertain for RELEASE_EDGES edges after it.
  function automatic void hold_datapath();
    held = 1'b1;
  endfunction

  function automatic void release_datapath();
    held = 1'b0;
    since_release = 0;
  endfunction

  function automatic void clear_dropped();
    dropped_certain = 0;
    dropped_uncertain = 0;
  endfunction

  // requests, one per cycle in which loop_sym_req is high
  always @(posedge clk) begin
    if (burst_left > 0) begin
      loop_sym_req <= 1'b1;
      burst_left--;
      requests++;
    end else if (pace_left > 0 && cycle >= pace_next) begin
      loop_sym_req <= 1'b1;
      pace_left--;
      pace_next = cycle + pace_period;
      requests++;
    end else begin
      loop_sym_req <= 1'b0;
    end
  end

  // words that the core must drop and count
  always @(posedge clk) begin
    if (!rst_n) begin
      since_release = 0;
    end else if (held) begin
      since_release = 0;
    end else begin
      if (loop_time_valid && !time_real) begin
        if (since_release >= RELEASE_EDGES)
          dropped_certain++;
        else
          dropped_uncertain++;
      end
      if (loop_corr_valid && !corr_real) begin
        if (since_release >= RELEASE_EDGES)
          dropped_certain++;
        else
          dropped_uncertain++;
      end
      if (since_release < RELEASE_EDGES)
        since_release++;
    end
  end

endmodule
