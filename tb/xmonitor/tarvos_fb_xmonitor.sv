// ----------------------------------------------------------------
// tarvos_fb_xmonitor.sv
// Unknown-value monitor for the four-state runs
// ----------------------------------------------------------------

`timescale 1ns/1ps

module tarvos_fb_xmonitor #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [7:0]  scan_out,
  input  logic        cell_ready,
  input  logic        loop_sym_valid,
  input  logic        loop_sym_start,
  input  logic        loop_sym_final,
  input  logic        loop_sym_frame,
  input  logic [47:0] loop_sym_data,
  input  logic        loop_res_valid,
  input  logic        loop_res_start,
  input  logic [47:0] loop_res_data,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        clipper_valid,
  input  logic        clipper_start,
  input  logic [47:0] clipper_data
);

  localparam int REPORT_LIMIT = 20;
  localparam int STOP_CYCLES  = 100;

  // ----------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------

  longint clk_cycles = 0;
  longint reg_cycles = 0;
  longint sym_words = 0;
  longint res_words = 0;
  longint clipper_words = 0;
  longint acks = 0;
  longint unknowns = 0;
  longint stop_at = -1;

  // unknown data outside its valid, which the port does not define
  longint idle_unknown [string];

  function automatic void unknown(input string name, input logic [63:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XMONITOR UNKNOWN: %s %h at %0t, clk cycle %0d", name, value, $time, clk_cycles);
    if (stop_at < 0)
      stop_at = clk_cycles + STOP_CYCLES;
  endfunction

  function automatic void idle(input string name, input logic [63:0] value);
    if (!idle_unknown.exists(name)) begin
      idle_unknown[name] = 0;
      $display("XMONITOR NOTE: %s %h outside its valid at %0t, clk cycle %0d", name, value, $time,
               clk_cycles);
    end
    idle_unknown[name]++;
  endfunction

  // ----------------------------------------------------------------
  // Arming
  // ----------------------------------------------------------------

  // Each domain is checked from its first reset release on, and through every later reset.
  bit core_reset_seen = 1'b0;
  bit core_armed = 1'b0;
  bit reg_reset_seen = 1'b0;
  bit reg_armed = 1'b0;

  always @(negedge rst_n) core_reset_seen = 1'b1;
  always @(posedge rst_n) if (core_reset_seen) core_armed = 1'b1;
  always @(negedge reg_rst_n) reg_reset_seen = 1'b1;
  always @(posedge reg_rst_n) if (reg_reset_seen) reg_armed = 1'b1;

  // ----------------------------------------------------------------
  // clk domain
  // ----------------------------------------------------------------

  // Sampled at the falling edge, half a cycle after the outputs and the clipper's inputs
  // settle from the rising edge, so that no check races with the design's updates.
  always @(negedge clk) begin
    if (core_armed) begin
      clk_cycles++;

      if ($isunknown(cell_ready))     unknown("cell_ready", 64'(cell_ready));
      if ($isunknown(loop_sym_valid)) unknown("loop_sym_valid", 64'(loop_sym_valid));
      if ($isunknown(loop_sym_start)) unknown("loop_sym_start", 64'(loop_sym_start));
      if ($isunknown(loop_sym_final)) unknown("loop_sym_final", 64'(loop_sym_final));
      if ($isunknown(loop_sym_frame)) unknown("loop_sym_frame", 64'(loop_sym_frame));
      if ($isunknown(loop_res_valid)) unknown("loop_res_valid", 64'(loop_res_valid));
      if ($isunknown(loop_res_start)) unknown("loop_res_start", 64'(loop_res_start));
      if ($isunknown(scan_out))       unknown("scan_out", 64'(scan_out));
      if ($isunknown(clipper_valid))  unknown("u_clipper.time_valid", 64'(clipper_valid));
      if ($isunknown(clipper_start))  unknown("u_clipper.time_start", 64'(clipper_start));

      if (loop_sym_valid === 1'b1) begin
        sym_words++;
        if ($isunknown(loop_sym_data)) unknown("loop_sym_data", 64'(loop_sym_data));
      end else if ($isunknown(loop_sym_data)) begin
        idle("loop_sym_data", 64'(loop_sym_data));
      end

      if (loop_res_valid === 1'b1) begin
        res_words++;
        if ($isunknown(loop_res_data)) unknown("loop_res_data", 64'(loop_res_data));
      end else if ($isunknown(loop_res_data)) begin
        idle("loop_res_data", 64'(loop_res_data));
      end

      // At one lane the upper half of the word carries no sample, and the clipper leaves it
      // unused, so it is counted apart.
      if (clipper_valid === 1'b1) begin
        clipper_words++;
        if ($isunknown(clipper_data[24 * LANES - 1:0]))
          unknown("u_clipper.time_data", 64'(clipper_data));
        else if (LANES == 1 && $isunknown(clipper_data[47:24]))
          idle("u_clipper.time_data upper lane", 64'(clipper_data));
      end else if ($isunknown(clipper_data)) begin
        idle("u_clipper.time_data", 64'(clipper_data));
      end

      if (stop_at >= 0 && clk_cycles >= stop_at) begin
        $display("XMONITOR: run stopped %0d clk cycles after the first unknown value", STOP_CYCLES);
        $finish;
      end
    end
  end

  // ----------------------------------------------------------------
  // reg_clk domain
  // ----------------------------------------------------------------

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      reg_cycles++;
      if ($isunknown(reg_ack))
        unknown("reg_ack", 64'(reg_ack));
      if (reg_ack === 1'b1) begin
        acks++;
        if ($isunknown(reg_rdata)) unknown("reg_rdata", 64'(reg_rdata));
      end else if ($isunknown(reg_rdata)) begin
        idle("reg_rdata", 64'(reg_rdata));
      end
    end
  end

  // ----------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------

  final begin
    $display("XMONITOR: lanes %0d, %0d clk cycles, %0d loop_sym words, %0d loop_res words, %0d clipper words, %0d reg_clk cycles, %0d acknowledge cycles checked",
             LANES, clk_cycles, sym_words, res_words, clipper_words, reg_cycles, acks);
    foreach (idle_unknown[name])
      $display("XMONITOR NOTE: %s unknown outside its valid in %0d cycles", name, idle_unknown[name]);
    if (clk_cycles == 0 || reg_cycles == 0)
      $display("XMONITOR FAIL: no reset release seen, nothing checked");
    else if (unknowns > 0)
      $display("XMONITOR FAIL: %0d unknown values", unknowns);
    else
      $display("XMONITOR PASS");
  end

endmodule

// The clipper's inputs are taken at its own ports, inside the design.
bind tarvos_fb tarvos_fb_xmonitor #(.LANES(LANES)) u_xmonitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .reg_clk        (reg_clk),
  .reg_rst_n      (reg_rst_n),
  .scan_out       (scan_out),
  .cell_ready     (cell_ready),
  .loop_sym_valid (loop_sym_valid),
  .loop_sym_start (loop_sym_start),
  .loop_sym_final (loop_sym_final),
  .loop_sym_frame (loop_sym_frame),
  .loop_sym_data  (loop_sym_data),
  .loop_res_valid (loop_res_valid),
  .loop_res_start (loop_res_start),
  .loop_res_data  (loop_res_data),
  .reg_ack        (reg_ack),
  .reg_rdata      (reg_rdata),
  .clipper_valid  (u_clipper.time_valid),
  .clipper_start  (u_clipper.time_start),
  .clipper_data   (u_clipper.time_data)
);
