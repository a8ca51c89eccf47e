// ----------------------------------------------------------------
// bist_unit.sv
// Memory BIST of the eight buffer SRAMs
// ----------------------------------------------------------------

module bist_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // start
  input  logic        start_request,
  input  logic        enable,
  input  logic        loop_busy,

  // buffers
  output logic        select,
  output logic        read,
  output logic        write,
  output logic [11:0] word,
  output logic        data_even,
  output logic        data_odd,
  input  logic [63:0] read_data_a,
  input  logic [63:0] read_data_b,

  // status
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic [7:0]  fails,
  output logic        first_valid,
  output logic [2:0]  first_sram,
  output logic [9:0]  first_address,
  output logic        first_background,
  output logic [2:0]  first_element
);

  // ----------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------

  logic bist_clk;
  logic busy_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy_q | start_request),
    .test_enable (scan_en),
    .gclk        (bist_clk)
  );

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------

  logic        start;
  logic        finish;
  logic        compare;
  logic        expect_even;
  logic        expect_odd;
  logic        result;
  logic [11:0] result_word;
  logic [2:0]  element;
  logic        background;
  logic        sequence_read;
  logic        sequence_write;

  bist_sequencer u_sequencer (
    .clk         (bist_clk),
    .rst_n       (rst_n),
    .start       (start),
    .running     (busy_q),
    .finish      (finish),
    .read        (sequence_read),
    .write       (sequence_write),
    .word        (word),
    .data_even   (data_even),
    .data_odd    (data_odd),
    .compare     (compare),
    .expect_even (expect_even),
    .expect_odd  (expect_odd),
    .result      (result),
    .result_word (result_word),
    .element     (element),
    .background  (background)
  );

  // Scan mode hands the buffers back to the datapath at once, ahead of
  // the edge that clears busy.
  assign select = busy_q && !scan_mode;
  assign read   = sequence_read;
  assign write  = sequence_write;

  // ----------------------------------------------------------------
  // Compares
  // ----------------------------------------------------------------

  logic [1:0] mismatch;

  bist_compare u_compare_a (
    .clk         (bist_clk),
    .rst_n       (rst_n),
    .compare     (compare),
    .expect_even (expect_even),
    .expect_odd  (expect_odd),
    .read_data   (read_data_a),
    .mismatch    (mismatch[0])
  );

  bist_compare u_compare_b (
    .clk         (bist_clk),
    .rst_n       (rst_n),
    .compare     (compare),
    .expect_even (expect_even),
    .expect_odd  (expect_odd),
    .read_data   (read_data_b),
    .mismatch    (mismatch[1])
  );

  // ----------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------

  bist_result u_result (
    .clk              (bist_clk),
    .rst_n            (rst_n),
    .start_request    (start_request),
    .enable           (enable),
    .loop_busy        (loop_busy),
    .scan_mode        (scan_mode),
    .start            (start),
    .busy             (busy_q),
    .finish           (finish),
    .result           (result),
    .mismatch         (mismatch),
    .result_word      (result_word),
    .element          (element),
    .background       (background),
    .done             (done),
    .refused          (refused),
    .fails            (fails),
    .first_valid      (first_valid),
    .first_sram       (first_sram),
    .first_address    (first_address),
    .first_background (first_background),
    .first_element    (first_element)
  );

  assign busy = busy_q;

endmodule
