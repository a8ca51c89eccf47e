// ----------------------------------------------------------------
// scan_shift_tb.sv
// Scan load, capture and unload of a netlist
// ----------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam real PERIOD_NS    = 40.0;
  localparam int  MAX_ROWS     = 65536;
  localparam int  INPUT_BITS   = 179;
  localparam int  INPUT_DIGITS = (INPUT_BITS + 3) / 4;

  // ----------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------

  // A row holds the inputs, the compare mask, the expected scan_out before this row's edge,
  // scan_in and scan_en for the edge.
  typedef struct packed {
    logic [4 * INPUT_DIGITS - 1:0] inputs;
    logic [CHAINS - 1:0]           mask;
    logic [CHAINS - 1:0]           expected;
    logic [CHAINS - 1:0]           scan_in;
    logic [3:0]                    scan_en;
  } row_t;

  row_t  rows [MAX_ROWS];
  int    row_count;
  int    wanted [CHAINS];
  string vector_file;

  // ----------------------------------------------------------------
  // Design in scan mode
  // ----------------------------------------------------------------

  logic                    clk = 1'b0;
  logic                    reg_clk = 1'b0;
  logic                    scan_en = 1'b1;
  logic [CHAINS - 1:0]     scan_in = '0;
  logic [CHAINS - 1:0]     scan_out;
  logic [INPUT_BITS - 1:0] inputs = '0;

  logic        cell_valid;
  logic [11:0] cell_i;
  logic [11:0] cell_q;
  logic [1:0]  cell_kind;
  logic [2:0]  cell_const;
  logic        cell_rotated;
  logic        cell_frame_start;
  logic        loop_sym_req;
  logic        loop_time_valid;
  logic        loop_time_start;
  logic [47:0] loop_time_data;
  logic        loop_corr_valid;
  logic        loop_corr_start;
  logic [47:0] loop_corr_data;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;

  // same order as INPUT_ORDER of scan_capture.py
  assign {cell_valid, cell_i, cell_q, cell_kind, cell_const, cell_rotated, cell_frame_start,
          loop_sym_req, loop_time_valid, loop_time_start, loop_time_data, loop_corr_valid,
          loop_corr_start, loop_corr_data, reg_req, reg_write, reg_addr, reg_wdata} = inputs;

  // Both clocks run in phase at the shift period, so one low cycle of scan_en is one capture
  // edge of each.
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    reg_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
    reg_clk = 1'b0;
  end

  tarvos_fb dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .reg_clk          (reg_clk),
    .reg_rst_n        (1'b1),
    .scan_en          (scan_en),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cell_valid       (cell_valid),
    .cell_ready       (),
    .cell_i           (cell_i),
    .cell_q           (cell_q),
    .cell_kind        (cell_kind),
    .cell_const       (cell_const),
    .cell_rotated     (cell_rotated),
    .cell_frame_start (cell_frame_start),
    .loop_sym_req     (loop_sym_req),
    .loop_sym_valid   (),
    .loop_sym_start   (),
    .loop_sym_final   (),
    .loop_sym_frame   (),
    .loop_sym_data    (),
    .loop_time_valid  (loop_time_valid),
    .loop_time_start  (loop_time_start),
    .loop_time_data   (loop_time_data),
    .loop_res_valid   (),
    .loop_res_start   (),
    .loop_res_data    (),
    .loop_corr_valid  (loop_corr_valid),
    .loop_corr_start  (loop_corr_start),
    .loop_corr_data   (loop_corr_data),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (),
    .reg_rdata        ()
  );

  // ----------------------------------------------------------------
  // Player
  // ----------------------------------------------------------------

  // Each row is checked and applied on the falling edge before its rising edge.
  int  compared [CHAINS];
  int  errors [CHAINS];
  int  captures = 0;
  bit  ready = 1'b1;
  int  passed;

  initial begin : player
    if (!$value$plusargs("scan_vectors=%s", vector_file) || !$value$plusargs("scan_rows=%d", row_count)) begin
      $display("SCAN FAIL: no vector file or row count");
      ready = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      errors[chain] = 0;
      if (!$value$plusargs($sformatf("scan_compared_%0d=%%d", chain), wanted[chain])) begin
        $display("SCAN FAIL: no compared count for chain %0d", chain);
        ready = 1'b0;
      end
    end
    if (ready && (row_count < 1 || row_count > MAX_ROWS)) begin
      $display("SCAN FAIL: %0d rows", row_count);
      ready = 1'b0;
    end
    if (ready) begin
      $readmemh(vector_file, rows, 0, row_count - 1);
      for (int row = 0; row < row_count; row++)
        if ($isunknown(rows[row])) begin
          $display("SCAN FAIL: row %0d of %s is missing or unreadable", row, vector_file);
          ready = 1'b0;
          break;
        end
    end

    for (int row = 0; ready && row < row_count; row++) begin
      if (row > 0)
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!rows[row].mask[chain])
          continue;
        compared[chain]++;
        if (scan_out[chain] !== rows[row].expected[chain]) begin
          if (errors[chain] < 4)
            $display("SCAN MISMATCH: row %0d, chain %0d: scan_out %b, expected %b", row, chain,
                     scan_out[chain], rows[row].expected[chain]);
          errors[chain]++;
        end
      end
      inputs = rows[row].inputs[INPUT_BITS - 1:0];
      scan_in = rows[row].scan_in;
      scan_en = rows[row].scan_en[0];
      if (!scan_en)
        captures++;
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ready && errors[chain] == 0 && compared[chain] == wanted[chain] && compared[chain] > 0)
        passed++;
      $display("chain %0d: %0d bits compared of %0d, %0d wrong", chain, compared[chain], wanted[chain],
               errors[chain]);
    end
    $display("%0d capture edges, %0d rows", captures, row_count);
    if (passed == CHAINS)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $display("%0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end

endmodule
