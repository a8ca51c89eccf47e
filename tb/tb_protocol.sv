// ----------------------------------------------------------------
// tb_protocol.sv
// Reset, handshake and unknown-value checks at the ports
// ----------------------------------------------------------------

`timescale 1ns/1ps

module tb_protocol (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic cell_ready,
  input  logic loop_sym_valid,
  input  logic loop_sym_start,
  input  logic loop_sym_final,
  input  logic loop_sym_frame,
  input  logic loop_res_valid,
  input  logic loop_res_start,
  input  logic reg_req,
  input  logic reg_ack
);

  // An acknowledge raised just before a core reset may still cross to the port and fall
  // again while reg_req is high, so the handshake rules are relaxed for this many reg_clk
  // edges after rst_n is asserted or released.
  localparam int CORE_RESET_EDGES = 6;

  bit     armed = 1'b0;
  bit     released = 1'b0;
  bit     ack_last = 1'b0;
  bit     req_last = 1'b0;
  longint edges_checked = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL: protocol: %s at %0t", text, $time);
    $finish;
  endtask

  task automatic check_core_reset();
    if (cell_ready !== 1'b0)
      fail("cell_ready not low during rst_n");
    if (loop_sym_valid !== 1'b0)
      fail("loop_sym_valid during rst_n");
    if (loop_res_valid !== 1'b0)
      fail("loop_res_valid during rst_n");
  endtask

  // Checks start once the resets have been applied, because nothing is judged before that.
  // Each later assertion is checked 100 ps after it, and every clock edge inside a reset
  // after the first, because an assertion can fall on an edge. The first assertion is
  // left to the edges: from a random start the synchronized reset may already be low, and
  // the flops then take it at their first edge.
  always @(negedge rst_n) begin
    if (!armed) begin
      armed = 1'b1;
    end else begin
      #0.1;
      if (!rst_n)
        check_core_reset();
    end
  end

  bit reg_armed = 1'b0;

  always @(negedge reg_rst_n) begin
    if (!reg_armed) begin
      reg_armed = 1'b1;
    end else begin
      #0.1;
      if (!reg_rst_n && reg_ack !== 1'b0)
        fail("reg_ack not low after reg_rst_n was asserted");
    end
  end

  bit rst_low_last = 1'b0;
  bit reg_rst_low_last = 1'b0;

  always @(posedge clk) begin
    if (armed && !rst_n && rst_low_last)
      check_core_reset();
    rst_low_last = !rst_n;
    if (armed && rst_n && reg_rst_n)
      released = 1'b1;
    check_known();
  end

  always @(negedge clk)
    check_known();

  // control outputs on both clk edges once both resets have been released
  task automatic check_known();
    if (!released)
      return;
    if ($isunknown({cell_ready, loop_sym_valid, loop_sym_start, loop_sym_final, loop_sym_frame,
                    loop_res_valid, loop_res_start, reg_ack}))
      fail($sformatf("unknown control output: cell_ready %b, loop_sym_valid %b, loop_sym_start %b, loop_sym_final %b, loop_sym_frame %b, loop_res_valid %b, loop_res_start %b, reg_ack %b",
                     cell_ready, loop_sym_valid, loop_sym_start, loop_sym_final, loop_sym_frame,
                     loop_res_valid, loop_res_start, reg_ack));
    edges_checked++;
  endtask

  // rst_n as seen from reg_clk: edges spent in reset, and edges since the last one
  int core_low_edges = 0;
  int core_recent_edges = CORE_RESET_EDGES;

  always @(posedge reg_clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_recent_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_recent_edges < CORE_RESET_EDGES)
        core_recent_edges++;
    end

    if (armed) begin
      if (!reg_rst_n && reg_rst_low_last && reg_ack !== 1'b0)
        fail("reg_ack not low during reg_rst_n");
      if (reg_ack && !ack_last) begin
        if (!req_last)
          fail("reg_ack rose without reg_req");
        if (core_low_edges >= 4)
          fail("reg_ack rose while the core was in reset");
      end
      if (!reg_ack && ack_last && req_last && reg_rst_n && core_recent_edges >= CORE_RESET_EDGES)
        fail("reg_ack fell while reg_req was high");
    end
    ack_last = reg_ack;
    req_last = reg_req;
    reg_rst_low_last = !reg_rst_n;
  end

endmodule
