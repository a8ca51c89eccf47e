// ----------------------------------------------------------------
// tb_cell_source.sv
// Interleaver model driving the cell input
// ----------------------------------------------------------------

`timescale 1ns/1ps

module tb_cell_source (
  input  logic        clk,
  input  logic        cell_ready,
  input  logic        enable_clear,
  output logic        cell_valid,
  output logic [11:0] cell_i,
  output logic [11:0] cell_q,
  output logic [1:0]  cell_kind,
  output logic [2:0]  cell_const,
  output logic        cell_rotated,
  output logic        cell_frame_start
);

  logic [30:0] cells [$];
  int segment_first [$];
  int segment_count [$];

  int  first = 0;
  int  count = 0;
  int  position = 0;
  int  gate = -1;
  int  stall_percent = 0;
  bit  active = 1'b0;
  longint accepted = 0;

  initial begin
    cell_valid       = 1'b0;
    cell_i           = '0;
    cell_q           = '0;
    cell_kind        = '0;
    cell_const       = '0;
    cell_rotated     = 1'b0;
    cell_frame_start = 1'b0;
  end

  task automatic fail(input string text);
    $display("BENCH FAIL: cell source: %s at %0t", text, $time);
    $finish;
  endtask

  // case file loading
  function automatic void add_segment(input int cell_count);
    segment_first.push_back(cells.size());
    segment_count.push_back(cell_count);
  endfunction

  function automatic void add_cell(input logic [30:0] value);
    cells.push_back(value);
  endfunction

  // control from the sequencer
  function automatic void start_segment(input int number);
    first = segment_first[number];
    count = segment_count[number];
    position = 0;
    gate = -1;
    active = 1'b1;
  endfunction

  function automatic void abandon();
    active = 1'b0;
  endfunction

  function automatic bit at_gate();
    return active && gate >= 0 && position == gate && !cell_valid;
  endfunction

  function automatic int consumed();
    return position;
  endfunction

  // offer cells; valid stays high until the cell is taken
  always @(posedge clk) begin
    logic [30:0] word;

    if (cell_valid && cell_ready) begin
      if (enable_clear)
        fail("cell taken while CONTROL.enable was clear");
      position++;
      accepted++;
    end

    if (!active) begin
      cell_valid <= 1'b0;
    end else if (cell_valid && !cell_ready) begin
      cell_valid <= 1'b1;
    end else if (position < count && position != gate && $urandom_range(99) >= stall_percent) begin
      word = cells[first + position];
      cell_valid       <= 1'b1;
      cell_i           <= word[11:0];
      cell_q           <= word[23:12];
      cell_kind        <= word[25:24];
      cell_const       <= word[28:26];
      cell_rotated     <= word[29];
      cell_frame_start <= word[30];
    end else begin
      cell_valid <= 1'b0;
    end
  end

endmodule
