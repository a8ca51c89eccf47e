// ----------------------------------------------------------------
// tb_neighbor_channel.sv
// One direction of the transform neighbor
// ----------------------------------------------------------------

`timescale 1ns/1ps

module tb_neighbor_channel #(
  parameter int WORDS   = 4096,
  parameter int LATENCY = 4500
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic        out_start,
  output logic [47:0] out_data,
  output logic        out_real
);

  // Two pass buffers, because a pass can arrive while the previous one is still due.
  logic [47:0] memory [2][WORDS];
  int     in_buffer = 1;
  int     in_count = WORDS;
  longint due [2] = '{0, 0};
  bit     scheduled [2] = '{1'b0, 1'b0};
  bit     stale [2] = '{1'b0, 1'b0};

  bit     out_active = 1'b0;
  int     out_buffer = 0;
  int     out_index = 0;
  int     out_restart = -1;
  bit     out_stale = 1'b0;

  int     rotation = 0;
  int     restart_armed = -1;
  int     stray_left = 0;
  int     inject_word = -1;

  // a sample returned in place of each zero one, so that every sample can clip
  logic [23:0] fill = '0;
  bit     stray_start = 1'b0;
  longint passes_in = 0;
  longint passes_out = 0;

  function automatic logic [47:0] filled(input logic [47:0] word);
    if (fill != '0) begin
      if (word[23:0] == '0)
        word[23:0] = fill;
      if (word[47:24] == '0)
        word[47:24] = fill;
    end
    return word;
  endfunction

  initial begin
    out_valid = 1'b0;
    out_start = 1'b0;
    out_data  = '0;
    out_real  = 1'b0;
  end

  // control from the sequencer
  function automatic void arm_restart(input int word);
    restart_armed = word;
  endfunction

  function automatic void add_strays(input int words, input bit with_start);
    stray_left += words;
    stray_start = with_start;
  endfunction

  function automatic bit idle();
    return !out_active && stray_left == 0;
  endfunction

  // Passes already in flight belong to the core before its reset.
  function automatic void core_reset();
    stale[0] = 1'b1;
    stale[1] = 1'b1;
    out_stale = 1'b1;
  endfunction

  always @(posedge clk) begin
    int next;

    // capture
    if (in_valid && in_start) begin
      next = 1 - in_buffer;
      if (scheduled[in_buffer] && !(out_active && out_buffer == in_buffer))
        scheduled[in_buffer] = 1'b0;
      for (int w = 0; w < WORDS; w++)
        memory[next][w] = '0;
      memory[next][0] = in_data;
      in_buffer = next;
      in_count = 1;
      due[next] = cycle + LATENCY;
      scheduled[next] = 1'b1;
      stale[next] = 1'b0;
      passes_in++;
    end else if (in_valid && in_count < WORDS) begin
      memory[in_buffer][in_count] = in_data;
      in_count++;
    end

    // start a pass so that its first word is sampled LATENCY cycles after the first word in
    for (int b = 0; b < 2; b++) begin
      if (scheduled[b] && due[b] == cycle + 1) begin
        scheduled[b] = 1'b0;
        out_active = 1'b1;
        out_buffer = b;
        out_index = 0;
        out_stale = stale[b];
        out_restart = restart_armed;
        restart_armed = -1;
        passes_out++;
      end
    end

    // present the next word
    if (out_active) begin
      if (out_index == out_restart) begin
        out_index = 0;
        out_restart = -1;
      end
      out_valid <= (out_index == inject_word) ? 1'bx : 1'b1;
      out_start <= (out_index == 0);
      out_data  <= filled(memory[out_buffer][(out_index + rotation) % WORDS]);
      out_real  <= !out_stale;
      out_index++;
      if (out_index == WORDS)
        out_active = 1'b0;
    end else if (stray_left > 0) begin
      out_valid <= 1'b1;
      out_start <= stray_start;
      out_data  <= {cycle[23:0], ~cycle[23:0]};
      out_real  <= 1'b0;
      stray_start = 1'b0;
      stray_left--;
    end else begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_real  <= 1'b0;
    end
  end

endmodule
