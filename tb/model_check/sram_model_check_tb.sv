// ----------------------------------------------------------------
// sram_model_check_tb.sv
// Bench SRAM model against the kit's model
// ----------------------------------------------------------------

`timescale 1ns/1ps

// With SRAM_CHECK_HALVES both macros of SRAM 0 in the low-power derivative (512x64) are
// compared with the kit's 512x64 model, otherwise the 1024x64 model with the kit's 1024x64.
module sram_model_check_tb;

`ifdef SRAM_CHECK_HALVES
  localparam int ADDRESS_BITS = 9;
  localparam int MODELS       = 2;
`else
  localparam int ADDRESS_BITS = 10;
  localparam int MODELS       = 1;
`endif
  localparam int WORDS = 1 << ADDRESS_BITS;

  // ----------------------------------------------------------------
  // Pins, shared by both models
  // ----------------------------------------------------------------

  logic                    A_CLK = 1'b0;
  logic                    A_MEN;
  logic                    A_WEN;
  logic                    A_REN;
  logic [ADDRESS_BITS-1:0] A_ADDR;
  logic [63:0]             A_DIN;
  logic [63:0]             A_BM;
  logic                    A_BIST_CLK = 1'b0;
  logic                    A_BIST_EN;
  logic                    A_BIST_MEN;
  logic                    A_BIST_WEN;
  logic                    A_BIST_REN;
  logic [ADDRESS_BITS-1:0] A_BIST_ADDR;
  logic [63:0]             A_BIST_DIN;
  logic [63:0]             A_BIST_BM;
  wire  [63:0]             model_dout [MODELS];
  wire  [63:0]             kit_dout;

  // The kit's model does not read A_DLY, so it stays high, as the design ties it.
  wire         A_DLY = 1'b1;

  // ----------------------------------------------------------------
  // Models
  // ----------------------------------------------------------------

`define SRAM_CHECK_PINS \
        .A_CLK      (A_CLK), \
        .A_MEN      (A_MEN), \
        .A_WEN      (A_WEN), \
        .A_REN      (A_REN), \
        .A_ADDR     (A_ADDR), \
        .A_DIN      (A_DIN), \
        .A_DLY      (A_DLY), \
        .A_BM       (A_BM), \
        .A_BIST_CLK (A_BIST_CLK), \
        .A_BIST_EN  (A_BIST_EN), \
        .A_BIST_MEN (A_BIST_MEN), \
        .A_BIST_WEN (A_BIST_WEN), \
        .A_BIST_REN (A_BIST_REN), \
        .A_BIST_ADDR(A_BIST_ADDR), \
        .A_BIST_DIN (A_BIST_DIN), \
        .A_BIST_BM  (A_BIST_BM)

  // The path holds u_buffer_a and u_sram_0 (and u_macro_0 or _1), so that +sram_fault can
  // arm SRAM 0.
`ifdef SRAM_CHECK_HALVES
  if (1) begin : u_buffer_a
    if (1) begin : u_sram_0
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro_0 (.A_DOUT(model_dout[0]), `SRAM_CHECK_PINS);
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro_1 (.A_DOUT(model_dout[1]), `SRAM_CHECK_PINS);
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist_kit u_kit (.A_DOUT(kit_dout), `SRAM_CHECK_PINS);
`else
  if (1) begin : u_buffer_a
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram_0 (
        .A_CLK      (A_CLK),
        .A_MEN      (A_MEN),
        .A_WEN      (A_WEN),
        .A_REN      (A_REN),
        .A_ADDR     (A_ADDR),
        .A_DIN      (A_DIN),
        .A_DLY      (A_DLY),
        .A_DOUT     (model_dout[0]),
        .A_BM       (A_BM),
        .A_BIST_CLK (A_BIST_CLK),
        .A_BIST_EN  (A_BIST_EN),
        .A_BIST_MEN (A_BIST_MEN),
        .A_BIST_WEN (A_BIST_WEN),
        .A_BIST_REN (A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN (A_BIST_DIN),
        .A_BIST_BM  (A_BIST_BM)
    );
  end

  RM_IHPSG13_1P_1024x64_c2_bm_bist_kit u_kit (
      .A_CLK      (A_CLK),
      .A_MEN      (A_MEN),
      .A_WEN      (A_WEN),
      .A_REN      (A_REN),
      .A_ADDR     (A_ADDR),
      .A_DIN      (A_DIN),
      .A_DLY      (A_DLY),
      .A_DOUT     (kit_dout),
      .A_BM       (A_BM),
      .A_BIST_CLK (A_BIST_CLK),
      .A_BIST_EN  (A_BIST_EN),
      .A_BIST_MEN (A_BIST_MEN),
      .A_BIST_WEN (A_BIST_WEN),
      .A_BIST_REN (A_BIST_REN),
      .A_BIST_ADDR(A_BIST_ADDR),
      .A_BIST_DIN (A_BIST_DIN),
      .A_BIST_BM  (A_BIST_BM)
  );
`endif

  // ----------------------------------------------------------------
  // Random source
  // ----------------------------------------------------------------

  // xorshift64*, so that a seed gives the same traffic in both modes and in any simulator
  longint unsigned state;

  function automatic longint unsigned draw();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int below(input int limit);
    longint unsigned range = limit;
    return int'((draw() >> 16) % range);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // ----------------------------------------------------------------
  // Segments
  // ----------------------------------------------------------------

  // Phases of the clocks within the 10 ns cycle:
  //   0  A_CLK and A_BIST_CLK high from 0 to 5 ns
  //   1  A_CLK high from 0 to 5 ns, A_BIST_CLK from 2 to 7 ns
  //   2  A_BIST_CLK high from 0 to 5 ns, A_CLK from 2 to 7 ns
  // In phases 1 and 2 a switch of A_BIST_EN at 6 ns can make a rising edge of the selected
  // clock, as it does in the kit.
  int         phase;
  int         segment_left = 0;
  int         switch_percent;
  int         enable_percent;
  int         write_percent;
  int         read_percent;
  int         unknown_percent;
  logic [ADDRESS_BITS-1:0] hot [8];

  bit         four_state;
  int         reserved_word = -1;
  int         fill_word = 0;

  function automatic logic [ADDRESS_BITS-1:0] uniform_address();
    logic [ADDRESS_BITS-1:0] address;
    do
      address = ADDRESS_BITS'(draw() >> 40);
    while (int'(address) == reserved_word);
    return address;
  endfunction

  function automatic void new_segment();
    segment_left = 16 + below(1009);
    phase        = below(3);
    case (below(3))
      0:       switch_percent = 0;
      1:       switch_percent = 6;
      default: switch_percent = 50;
    endcase
    enable_percent  = 50 + below(51);
    write_percent   = 10 + below(71);
    read_percent    = 20 + below(81);
    unknown_percent = (four_state && chance(25)) ? 2 + below(10) : 0;
    foreach (hot[k])
      hot[k] = uniform_address();
    if (chance(20) && reserved_word != 0)
      hot[0] = '0;
    if (chance(20) && reserved_word != WORDS - 1)
      hot[1] = '1;
  endfunction

  // ----------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------

  function automatic bit unknown();
    return unknown_percent != 0 && chance(unknown_percent);
  endfunction

  function automatic logic blur_bit(input logic value);
    return unknown() ? 1'bx : value;
  endfunction

  // one to three bits unknown, or a quarter of the time the whole vector
  function automatic logic [63:0] blur(input logic [63:0] value, input int width);
    if (!unknown())
      return value;
    if (chance(25))
      return 'x;
    for (int k = 1 + below(3); k > 0; k--)
      value[below(width)] = 1'bx;
    return value;
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] address();
    return chance(85) ? hot[below(8)] : uniform_address();
  endfunction

  function automatic logic [63:0] mask();
    case (below(7))
      0:       return '1;
      1:       return '0;
      2:       return 64'hFF << (8 * below(8));
      3:       return 64'h1 << below(64);
      4:       return ~(64'h1 << below(64));
      default: return draw();
    endcase
  endfunction

  // The first cycles write every word once with a full mask and known data, so that
  // later reads do not return the unwritten array.
  function automatic void fill();
    A_MEN       = fill_word != reserved_word;
    A_WEN       = 1'b1;
    A_REN       = draw() >> 63;
    A_ADDR      = ADDRESS_BITS'(fill_word);
    A_DIN       = draw();
    A_BM        = '1;
    A_BIST_MEN  = A_MEN;
    A_BIST_WEN  = 1'b1;
    A_BIST_REN  = A_REN;
    A_BIST_ADDR = A_ADDR;
    A_BIST_DIN  = draw();
    A_BIST_BM   = '1;
    fill_word++;
  endfunction

  function automatic void drive_ports();
    if (fill_word < WORDS) begin
      fill();
      return;
    end
    A_MEN       = blur_bit(chance(enable_percent));
    A_WEN       = blur_bit(chance(write_percent));
    A_REN       = blur_bit(chance(read_percent));
    A_ADDR      = blur(address(), ADDRESS_BITS);
    A_DIN       = blur(draw(), 64);
    A_BM        = blur(mask(), 64);
    A_BIST_MEN  = blur_bit(chance(enable_percent));
    A_BIST_WEN  = blur_bit(chance(write_percent));
    A_BIST_REN  = blur_bit(chance(read_percent));
    A_BIST_ADDR = blur(address(), ADDRESS_BITS);
    A_BIST_DIN  = blur(draw(), 64);
    A_BIST_BM   = blur(mask(), 64);
  endfunction

  function automatic void switch_enable();
    if (unknown())
      A_BIST_EN = 1'bx;
    else if ($isunknown(A_BIST_EN))
      A_BIST_EN = draw() >> 63;
    else if (chance(switch_percent))
      A_BIST_EN = !A_BIST_EN;
  endfunction

  // ----------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------

  // Every bit is compared in four states (!==), so an unknown bit agrees only with an
  // unknown bit. Both outputs are all X until the first read.
  longint      cycle;
  longint      samples = 0;
  longint      unknown_samples = 0;
  longint      new_words = 0;
  logic [63:0] last_word;

  task automatic compare(input int point_ns);
    string       bits = "";
    int          model = 0;
    logic [63:0] dout;

    samples++;
    if ($isunknown(kit_dout))
      unknown_samples++;
    if (kit_dout !== last_word)
      new_words++;
    last_word = kit_dout;
    while (model < MODELS && model_dout[model] === kit_dout)
      model++;
    if (model == MODELS)
      return;

    dout = model_dout[model];
    for (int k = 63; k >= 0; k--)
      if (dout[k] !== kit_dout[k]) begin
        int low = k;
        while (low > 0 && dout[low - 1] !== kit_dout[low - 1])
          low--;
        bits = {bits, (bits.len() > 0) ? "," : "", (low == k) ? $sformatf("%0d", k) : $sformatf("%0d:%0d", k, low)};
        k = low;
      end
    $display("SRAM MODEL MISMATCH: %scycle %0d (%0d ns into it, %0d ns), A_DOUT[%s]: model %h, kit %h",
             (MODELS > 1) ? $sformatf("u_macro_%0d, ", model) : "", cycle, point_ns, $time, bits, dout, kit_dout);
    $display("pins: phase %0d A_BIST_EN %b | A_CLK %b A_MEN %b A_WEN %b A_REN %b A_ADDR %h A_DIN %h A_BM %h | A_BIST_CLK %b A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b A_BIST_ADDR %h A_BIST_DIN %h A_BIST_BM %h",
             phase, A_BIST_EN, A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_BIST_CLK, A_BIST_MEN,
             A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
    $fatal(1, "SRAM MODEL CHECK FAIL after %0d samples", samples);
  endtask

  // ----------------------------------------------------------------
  // Accesses, as the kit's model sees them
  // ----------------------------------------------------------------

  longint writes = 0;
  longint write_reads = 0;
  longint reads = 0;
  longint bist_accesses = 0;
  longint switch_accesses = 0;
  longint unknown_edges = 0;

  always @(posedge u_kit.i_SRAM_1P_behavioral_bm_bist.CLK_MUX) begin
    if ($isunknown({u_kit.i_SRAM_1P_behavioral_bm_bist.CLK_MUX, u_kit.i_SRAM_1P_behavioral_bm_bist.MEN_MUX,
                    u_kit.i_SRAM_1P_behavioral_bm_bist.WEN_MUX, u_kit.i_SRAM_1P_behavioral_bm_bist.REN_MUX,
                    u_kit.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX}))
      unknown_edges++;
    if (u_kit.i_SRAM_1P_behavioral_bm_bist.MEN_MUX === 1'b1) begin
      if (u_kit.i_SRAM_1P_behavioral_bm_bist.WEN_MUX === 1'b1) begin
        writes++;
        if (u_kit.i_SRAM_1P_behavioral_bm_bist.REN_MUX === 1'b1)
          write_reads++;
      end else if (u_kit.i_SRAM_1P_behavioral_bm_bist.REN_MUX === 1'b1) begin
        reads++;
      end
      if (A_BIST_EN === 1'b1)
        bist_accesses++;
      if ($time % 10 == 6)
        switch_accesses++;
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  function automatic string state_name(input bit four);
    if (four)
      return "four-state";
    return "two-state";
  endfunction

  logic   never_driven;
  bit     model_four_state;
  bit     kit_four_state;
  longint seed;
  longint sample_limit;
  string  mode;
  logic   high_a;
  logic   high_b;

  initial begin
    // The bench, and the arrays of both models, must all run in the mode that make asked for.
    four_state       = $isunknown(never_driven);
`ifdef SRAM_CHECK_HALVES
    model_four_state = $isunknown(u_buffer_a.u_sram_0.u_macro_0.memory[0])
                       && $isunknown(u_buffer_a.u_sram_0.u_macro_1.memory[0]);
`else
    model_four_state = $isunknown(u_buffer_a.u_sram_0.memory[0]);
`endif
    kit_four_state   = $isunknown(u_kit.i_SRAM_1P_behavioral_bm_bist.memory[0]);
    if (!$value$plusargs("seed=%d", seed) || !$value$plusargs("samples=%d", sample_limit)
        || !$value$plusargs("mode=%s", mode))
      $fatal(1, "SRAM MODEL CHECK FAIL: +seed, +samples and +mode are required");
    if (mode != "two_state" && mode != "four_state")
      $fatal(1, "SRAM MODEL CHECK FAIL: +mode=%s is neither two_state nor four_state", mode);
    if ((mode == "four_state") != four_state || model_four_state != four_state || kit_four_state != four_state)
      $fatal(1, "SRAM MODEL CHECK FAIL: +mode=%s, but the bench runs %s, the model %s and the kit %s",
             mode, state_name(four_state), state_name(model_four_state), state_name(kit_four_state));
    void'($value$plusargs("reserved_word=%d", reserved_word));
    state = seed;
    state = state * 64'h9E3779B97F4A7C15 + 64'd1;
    A_BIST_EN = draw() >> 63;
    drive_ports();

    // fill segment
    phase          = 0;
    switch_percent = 50;
    segment_left   = WORDS;

    // Compares at 4 ns and 9 ns of each cycle. Inputs change at 5 ns and A_BIST_EN at 6 ns,
    // apart from every clock edge, so known pins give at most one rising edge of the selected
    // clock before each compare. An unknown A_BIST_EN can add a second edge, with the same inputs.
    for (cycle = 0; samples < sample_limit; cycle++) begin
      if (segment_left == 0)
        new_segment();
      segment_left--;
      high_a = blur_bit(1'b1);
      high_b = blur_bit(1'b1);

      if (phase != 2) A_CLK = high_a;
      if (phase != 1) A_BIST_CLK = high_b;
      #2;
      if (phase == 2) A_CLK = high_a;
      if (phase == 1) A_BIST_CLK = high_b;
      #2 compare(4);

      #1;
      if (phase != 2) A_CLK = 1'b0;
      if (phase != 1) A_BIST_CLK = 1'b0;
      drive_ports();
      #1 switch_enable();
      #1;
      if (phase == 2) A_CLK = 1'b0;
      if (phase == 1) A_BIST_CLK = 1'b0;
      #2 compare(9);
      #1;
    end

    $display("SRAM MODEL CHECK PASS: %s, seed %0d, %0d samples in %0d cycles, %0d with unknown bits, %0d new words",
             state_name(four_state), seed, samples, cycle, unknown_samples, new_words);
    $display("kit accesses: %0d writes (%0d with read), %0d reads, %0d through the BIST port, %0d at a switch of A_BIST_EN; %0d edges with unknown pins",
             writes, write_reads, reads, bist_accesses, switch_accesses, unknown_edges);
    $finish;
  end

endmodule
