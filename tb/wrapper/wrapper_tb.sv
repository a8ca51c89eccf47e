// ----------------------------------------------------------------
// wrapper_tb.sv
// Two-macro SRAM wrapper against the one-macro wrapper
// ----------------------------------------------------------------

`timescale 1ns/1ps

// sram_1024x64 is the product's wrapper and sram_1024x64_pair the
// low-power derivative's, renamed in the build folder. Both share every
// input, and rdata of the two must agree in every cycle from the first
// read on, an unknown bit counting as a difference.
module wrapper_tb;

  localparam int WORDS          = 1024;
  localparam int SHOWN_MISMATCH = 10;

  // ----------------------------------------------------------------
  // Clock and shared inputs
  // ----------------------------------------------------------------

  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [9:0]  address = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata_single;
  logic [63:0] rdata_pair;

  always #5 clk = ~clk;

  // ----------------------------------------------------------------
  // Wrappers
  // ----------------------------------------------------------------

  sram_1024x64 u_single (
    .clk     (clk),
    .enable  (enable),
    .write   (write),
    .address (address),
    .wdata   (wdata),
    .rdata   (rdata_single)
  );

  sram_1024x64_pair u_pair (
    .clk     (clk),
    .enable  (enable),
    .write   (write),
    .address (address),
    .wdata   (wdata),
    .rdata   (rdata_pair)
  );

  // ----------------------------------------------------------------
  // Counts and expected contents
  // ----------------------------------------------------------------

  logic [63:0] contents [WORDS];
  logic [63:0] expected;
  logic        compared = 1'b0;
  int          cycles = 0;
  int          reads = 0;
  int          writes = 0;
  int          idles = 0;
  int          macro_changes = 0;
  int          adjacent_changes = 0;
  int          select_changes = 0;
  int          mismatches = 0;
  int          wrong_words = 0;
  int          last_macro = -1;
  int          last_read_macro = -1;
  bit          last_was_access = 1'b0;
  string       phase = "fill";
  string       access_phase = "fill";

  // xorshift64, so that the draw is the same in every simulator
  longint unsigned state;

  function automatic longint unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // ----------------------------------------------------------------
  // One cycle
  // ----------------------------------------------------------------

  // The inputs change on the falling edge. rdata is compared there first,
  // while the inputs of the rising edge just passed are still applied, so
  // that a wrapper whose rdata follows its inputs is also seen.
  task automatic compare();
    if (!compared)
      return;
    if (rdata_pair !== rdata_single || $isunknown(rdata_single)) begin
      mismatches++;
      if (mismatches <= SHOWN_MISMATCH)
        $display("WRAPPER MISMATCH: cycle %0d (%s), rdata %h in the two-macro wrapper, %h in the one-macro wrapper",
                 cycles, access_phase, rdata_pair, rdata_single);
    end
    if (rdata_single !== expected) begin
      wrong_words++;
      if (wrong_words <= SHOWN_MISMATCH)
        $display("WRAPPER WRONG WORD: cycle %0d (%s), rdata %h, %h expected", cycles, access_phase,
                 rdata_single, expected);
    end
  endtask

  task automatic cycle(input bit access, input bit writing, input int word, input logic [63:0] data);
    int macro;

    @(negedge clk);
    compare();
    enable  = access;
    write   = writing;
    address = word[9:0];
    wdata   = data;

    @(posedge clk);
    cycles++;
    access_phase = phase;
    macro = (word >> 3) & 1;
    if (!access) begin
      idles++;
      last_was_access = 1'b0;
      return;
    end
    if (last_macro >= 0 && macro != last_macro) begin
      macro_changes++;
      if (last_was_access)
        adjacent_changes++;
    end
    last_macro      = macro;
    last_was_access = 1'b1;
    if (writing) begin
      writes++;
      contents[word] = data;
    end else begin
      reads++;
      if (last_read_macro >= 0 && macro != last_read_macro)
        select_changes++;
      last_read_macro = macro;
      expected        = contents[word];
      compared        = 1'b1;
    end
  endtask

  task automatic read(input int word);
    cycle(1'b1, 1'b0, word, draw());
  endtask

  task automatic store(input int word, input logic [63:0] data);
    cycle(1'b1, 1'b1, word, data);
  endtask

  // An idle cycle keeps write, address and data moving with enable low.
  task automatic idle(input int count = 1);
    longint unsigned value;
    for (int k = 0; k < count; k++) begin
      value = draw();
      cycle(1'b0, value[63], int'(value[9:0]), draw());
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  int          random_cycles = 200000;
  longint      seed = 1;
  longint unsigned choice;
  int          word;

  initial begin
    void'($value$plusargs("cycles=%d", random_cycles));
    void'($value$plusargs("seed=%d", seed));
    state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    idle(3);

    // fill, each word distinct
    for (int w = 0; w < WORDS; w++)
      store(w, {6'(w), 26'(draw()), 22'(draw()), 10'(w)});

    // macro 0 holds words with address bit 3 low (7, 1015), macro 1 those with it high (8, 1016)
    phase = "read 7, read 8";
    read(7); read(8); idle(2);

    phase = "write 8, read 7";
    store(8, draw()); read(7); idle(2);

    phase = "read 1015, read 1016";
    read(1015); read(1016); idle(2);

    phase = "write 1015, read 1016, read 1015";
    store(1015, draw()); read(1016); read(1015); idle(2);

    phase = "reads across the boundary after idles";
    read(7); idle(1); read(8); idle(3); read(7); idle(1); read(1016); idle(4); read(1015); idle(2);

    phase = "write to one macro between reads of the other";
    read(7); store(8, draw()); read(0); idle(2);
    read(8); store(7, draw()); read(9); idle(2);
    read(1015); store(1016, draw()); idle(3); read(1015); idle(2);
    read(1016); store(1015, draw()); store(1023, draw()); idle(3); read(1016); idle(2);

    // reads half the time, writes a third, idles the rest
    phase = "random";
    for (int c = 0; c < random_cycles; c++) begin
      choice = draw();
      word   = int'(choice[41:32]);
      if (choice[7:0] < 128)
        read(word);
      else if (choice[7:0] < 213)
        store(word, draw());
      else
        idle();
    end

    phase = "end";
    idle(2);
    @(negedge clk);
    compare();

    $display("wrapper counts: %0d cycles, %0d reads, %0d writes, %0d idles, seed %0d", cycles, reads, writes, idles,
             seed);
    $display("macro changes: %0d between accesses, %0d of them in adjacent cycles, %0d of the read select",
             macro_changes, adjacent_changes, select_changes);
    $display("WRAPPER %s: %0d mismatches, %0d wrong words, %0d reads, %0d macro changes",
             (mismatches == 0 && wrong_words == 0 && compared) ? "PASS" : "FAIL", mismatches, wrong_words, reads,
             macro_changes);
    $finish;
  end

endmodule
