// ----------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of every scan chain of a netlist
// ----------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS    = 8;
  localparam real   PERIOD_NS = 40.0;
  localparam int    SPARE     = 64;

  // ----------------------------------------------------------------
  // Chains from the trace
  // ----------------------------------------------------------------

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL: no traced length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // ----------------------------------------------------------------
  // Design in shift mode
  // ----------------------------------------------------------------

  logic       clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Chains 0 to 6 shift on clk and chain 7 on reg_clk, both at the shift clock.
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  tarvos_fb dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .reg_clk          (reg_clk),
    .reg_rst_n        (1'b1),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cell_valid       (1'b0),
    .cell_ready       (),
    .cell_i           (12'd0),
    .cell_q           (12'd0),
    .cell_kind        (2'd0),
    .cell_const       (3'd0),
    .cell_rotated     (1'b0),
    .cell_frame_start (1'b0),
    .loop_sym_req     (1'b0),
    .loop_sym_valid   (),
    .loop_sym_start   (),
    .loop_sym_final   (),
    .loop_sym_frame   (),
    .loop_sym_data    (),
    .loop_time_valid  (1'b0),
    .loop_time_start  (1'b0),
    .loop_time_data   (48'd0),
    .loop_res_valid   (),
    .loop_res_start   (),
    .loop_res_data    (),
    .loop_corr_valid  (1'b0),
    .loop_corr_start  (1'b0),
    .loop_corr_data   (48'd0),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (12'd0),
    .reg_wdata        (32'd0),
    .reg_ack          (),
    .reg_rdata        ()
  );

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------

  // Each chain gets its own pseudo-random bits from a 16-bit LFSR. The bit driven before
  // edge t must leave scan_out after edge t + length - 1, so bits are compared from edge
  // length - 1 on, once the chain holds no bit of its unknown start.
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int errors [CHAINS];

  initial begin : shift
    logic [15:0] lfsr [CHAINS];
    int cycles;
    int index;
    int passed;
    bit expected;

    #1;
    cycles = 3 * longest + SPARE;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
      compared[chain] = 0;
      errors[chain] = 0;
    end

    for (int t = 0; t <= cycles; t++) begin
      @(negedge clk);

      // outputs after edge t - 1
      if (t > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          index = t - length[chain];
          if (index < 0)
            continue;
          expected = sent[chain][index] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("SCAN MISMATCH: chain %0d, bit %0d: scan_out %b, expected %b", chain, index,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end

      // inputs for edge t
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] >= 2 * length[chain])
        passed++;
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
               errors[chain]);
    end
    $display("%0d passed, %0d failed", passed, CHAINS - passed);
    if (passed == CHAINS)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
