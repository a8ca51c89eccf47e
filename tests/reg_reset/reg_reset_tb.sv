// ----------------------------------------------------------------
// reg_reset_tb.sv
// Register port release edge after reg_rst_n
// ----------------------------------------------------------------

`timescale 1ns/1ps

// The front end leaves reset through a two-flop synchronizer on the rising reg_clk edge, so
// a read held over the release must be acknowledged at the same reg_clk edge whether
// reg_rst_n rises early or late in its cycle. clk runs at exactly twice reg_clk, in a fixed
// phase, so that the crossing adds the same delay to every trial. The bench takes no
// +period_ns for that reason.
module reg_reset_tb;

  localparam logic [11:0] ADDRESS_ID   = 12'h000;
  localparam logic [31:0] ID_VALUE     = 32'h5446_4201;
  localparam int          TRIALS       = 4;
  localparam int          ACK_LIMIT    = 40;
  localparam real         RELEASE_NS [TRIALS] = '{5.0, 15.0, 2.0, 18.0};

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    #2.5;
    forever #5.0 clk = ~clk;
  end

  always #10.0 reg_clk = ~reg_clk;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [7:0]  scan_out;
  logic        cell_ready;
  logic        loop_sym_valid;
  logic        loop_sym_start;
  logic        loop_sym_final;
  logic        loop_sym_frame;
  logic [47:0] loop_sym_data;
  logic        loop_res_valid;
  logic        loop_res_start;
  logic [47:0] loop_res_data;
  logic        reg_req = 1'b0;
  logic [11:0] reg_addr = ADDRESS_ID;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  tarvos_fb dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .cell_valid       (1'b0),
    .cell_ready       (cell_ready),
    .cell_i           (12'd0),
    .cell_q           (12'd0),
    .cell_kind        (2'd0),
    .cell_const       (3'd0),
    .cell_rotated     (1'b0),
    .cell_frame_start (1'b0),
    .loop_sym_req     (1'b0),
    .loop_sym_valid   (loop_sym_valid),
    .loop_sym_start   (loop_sym_start),
    .loop_sym_final   (loop_sym_final),
    .loop_sym_frame   (loop_sym_frame),
    .loop_sym_data    (loop_sym_data),
    .loop_time_valid  (1'b0),
    .loop_time_start  (1'b0),
    .loop_time_data   (48'd0),
    .loop_res_valid   (loop_res_valid),
    .loop_res_start   (loop_res_start),
    .loop_res_data    (loop_res_data),
    .loop_corr_valid  (1'b0),
    .loop_corr_start  (1'b0),
    .loop_corr_data   (48'd0),
    .reg_req          (reg_req),
    .reg_write        (1'b0),
    .reg_addr         (reg_addr),
    .reg_wdata        (32'd0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // ----------------------------------------------------------------
  // Trials
  // ----------------------------------------------------------------

  int failures = 0;
  int edges [TRIALS];

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL: %s at %0t", text, $time);
  endtask

  // reg_ack is sampled at the falling edge, clear of the rising edge that moves it
  task automatic wait_ack(input logic level, output int count);
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
      @(negedge reg_clk);
    end while (reg_ack !== level && count < ACK_LIMIT);
    if (reg_ack !== level)
      fail($sformatf("reg_ack not %b within %0d reg_clk edges", level, ACK_LIMIT));
  endtask

  initial begin
    int count;

    repeat (8) @(posedge reg_clk);
    rst_n = 1'b1;
    repeat (40) @(posedge reg_clk);

    // Each trial holds a read of ID over the release and counts the rising edges from the
    // release to the acknowledge.
    for (int t = 0; t < TRIALS; t++) begin
      @(posedge reg_clk);
      reg_rst_n = 1'b0;
      repeat (2) @(posedge reg_clk);
      reg_req = 1'b1;
      repeat (4) @(posedge reg_clk);
      #(RELEASE_NS[t]);
      reg_rst_n = 1'b1;
      wait_ack(1'b1, edges[t]);
      if (reg_rdata !== ID_VALUE)
        fail($sformatf("trial %0d read ID %h, expected %h", t, reg_rdata, ID_VALUE));
      $display("trial %0d: reg_rst_n released %0.1f ns after the rising edge, reg_ack at edge %0d",
               t, RELEASE_NS[t], edges[t]);
      reg_req = 1'b0;
      wait_ack(1'b0, count);
      repeat (4) @(posedge reg_clk);
    end

    for (int t = 1; t < TRIALS; t++)
      if (edges[t] != edges[0])
        fail($sformatf("reg_ack at edge %0d after a release %0.1f ns into the cycle, at edge %0d after %0.1f ns",
                       edges[t], RELEASE_NS[t], edges[0], RELEASE_NS[0]));

    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
