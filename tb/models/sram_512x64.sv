// ----------------------------------------------------------------
// sram_512x64.sv
// Kit 512x64 SRAM behaviour with injected memory faults
// ----------------------------------------------------------------

`timescale 1ns/1ps

// Same name and pins as the kit's macro, so that it replaces the kit's model in every
// simulation of the low-power derivative. Faults are named by the 1024x64 SRAM and its word,
// with the syntax of tb/models/sram_1024x64.sv. Word bit 3 selects the macro (u_macro_0 or
// u_macro_1) and {word[9:4], word[2:0]} is the local address, as rtl/lp/sram_1024x64.sv
// decodes it.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [8:0]  A_ADDR;
  input  [63:0] A_DIN;
  input         A_DLY;
  output [63:0] A_DOUT;
  input  [63:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [8:0]  A_BIST_ADDR;
  input  [63:0] A_BIST_DIN;
  input  [63:0] A_BIST_BM;

  localparam int WORDS       = 512;
  localparam int SRAM_WORDS  = 1024;
  localparam int FAULT_LIMIT = 16;

  // ----------------------------------------------------------------
  // Fault kinds
  // ----------------------------------------------------------------

  typedef enum int {
    STUCK0, STUCK1, TRANSITION_RISE, TRANSITION_FALL, ALIAS,
    INVERT_RISE, INVERT_FALL, SET0_RISE, SET1_RISE, SET0_FALL, SET1_FALL,
    STATE0_0, STATE0_1, STATE1_0, STATE1_1
  } kind_t;

  typedef struct {
    kind_t kind;
    int    word;
    int    bit_index;
    int    word2;
    int    bit2;
    real   from_ns;
    real   to_ns;
    bit    bounded;
  } fault_t;

  reg [63:0] memory [0:WORDS-1];
  reg [63:0] read_q;

  string  path;
  int     index = -1;
  int     half = -1;
  fault_t faults [$];

  assign A_DOUT = read_q;

  task automatic fail(input string text);
    $display("BENCH FAIL: sram model %s: %s at %0t", path, text, $time);
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Port select, as in the kit
  // ----------------------------------------------------------------

  wire [8:0]  address_mux = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data_mux    = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask_mux    = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;
  wire        enable_mux  = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  wire        write_mux   = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  wire        read_mux    = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  wire        clock_mux   = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;

  // ----------------------------------------------------------------
  // Instance and plusarg
  // ----------------------------------------------------------------

  function automatic bit holds(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // SRAM 0 to 3 in u_buffer_a and 4 to 7 in u_buffer_b. A flat netlist keeps the path in
  // one escaped name, so the parts are looked for anywhere in it.
  function automatic void locate(input string text);
    for (int m = 0; m < 8; m++)
      if (holds(text, m < 4 ? "u_buffer_a" : "u_buffer_b") && holds(text, $sformatf("u_sram_%0d", m % 4)))
        index = m;
    for (int h = 0; h < 2; h++)
      if (holds(text, $sformatf("u_macro_%0d", h)))
        half = h;
  endfunction

  function automatic int macro_of(input longint word);
    return int'(word >> 3) & 1;
  endfunction

  function automatic int local_of(input longint word);
    return int'(((word >> 4) << 3) | (word & 7));
  endfunction

  function automatic void split(input string text, input byte separator, ref string parts [$]);
    int first = 0;
    parts.delete();
    for (int k = 0; k <= text.len(); k++)
      if (k == text.len() || text.getc(k) == separator) begin
        parts.push_back(k > first ? text.substr(first, k - 1) : "");
        first = k + 1;
      end
  endfunction

  function automatic bit decimal(input string text);
    if (text.len() == 0 || text.len() > 12)
      return 1'b0;
    for (int k = 0; k < text.len(); k++)
      if (text.getc(k) < "0" || text.getc(k) > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string cell_text(input longint word, input int bit_index);
    return $sformatf("address %0d (local %0d) bit %0d", word, local_of(word), bit_index);
  endfunction

  // Every instance checks every fault, so that a bad entry stops the run wherever it points.
  // Returns the problem with the entry, or an empty string.
  function automatic string arm(input string text);
    string  parts [$];
    kind_t  kind;
    bit     found = 1'b0;
    int     fields;
    bit     pair;
    longint values [7];
    longint word;
    longint word2;
    fault_t fault;
    string  where;

    split(text, ",", parts);
    kind = kind.first();
    do begin
      if (parts[0] == kind.name().tolower())
        found = 1'b1;
      else
        kind = kind.next();
    end while (!found && kind != kind.first());
    if (!found)
      return $sformatf("unknown fault kind in %s", text);
    fields = (kind <= ALIAS) ? 3 : 5;
    pair   = kind >= ALIAS;
    if (parts.size() < fields + 1 || parts.size() > fields + 3)
      return $sformatf("fault %s needs %0d fields and at most two times", text, fields);
    for (int k = 1; k < parts.size(); k++) begin
      if (!decimal(parts[k]))
        return $sformatf("field %0d of fault %s is not a number", k, text);
      values[k - 1] = longint'(parts[k].atoi());
    end
    if (values[0] > 7)
      return $sformatf("fault %s names SRAM %0d of 8", text, values[0]);

    // alias: SRAM, word, word2; cell: SRAM, word, bit; pair: SRAM, word, bit, word2, bit2
    word  = values[1];
    word2 = (kind == ALIAS) ? values[2] : (fields == 5 ? values[3] : 0);
    if (word >= SRAM_WORDS || word2 >= SRAM_WORDS || (kind != ALIAS && values[2] > 63) || (fields == 5 && values[4] > 63))
      return $sformatf("fault %s lies outside the array", text);
    if (pair && macro_of(word) != macro_of(word2))
      return $sformatf("fault %s has its words in two macros (word bit 3)", text);
    fault.kind      = kind;
    fault.word      = local_of(word);
    fault.bit_index = (kind == ALIAS) ? 0 : int'(values[2]);
    fault.word2     = local_of(word2);
    fault.bit2      = (fields == 5) ? int'(values[4]) : 0;
    fault.from_ns   = (parts.size() > fields + 1) ? real'(values[fields]) : 0.0;
    fault.bounded   = parts.size() > fields + 2;
    fault.to_ns     = fault.bounded ? real'(values[fields + 1]) : 0.0;
    if (fault.bounded && fault.to_ns <= fault.from_ns)
      return $sformatf("fault %s ends before it starts", text);
    if (values[0] != index || macro_of(word) != half)
      return "";
    if (faults.size() == FAULT_LIMIT)
      return $sformatf("more than %0d faults", FAULT_LIMIT);

    if (kind == ALIAS)
      where = $sformatf("address %0d (local %0d) selects the word of address %0d (local %0d)",
                        word, fault.word, word2, fault.word2);
    else if (fields == 5)
      where = $sformatf("aggressor %s, victim %s", cell_text(word, fault.bit_index), cell_text(word2, fault.bit2));
    else
      where = cell_text(word, fault.bit_index);
    $display("sram fault armed: %s on SRAM %0d macro %0d (%s), %s, from %0.0f ns%s", parts[0], index, half, path,
             where, fault.from_ns, fault.bounded ? $sformatf(" to %0.0f ns", fault.to_ns) : "");
    faults.push_back(fault);
    return "";
  endfunction

  string setting;
  string entries [$];
  string problem;

  initial begin
    path = $sformatf("%m");
    locate(path);
    if ($value$plusargs("sram_fault=%s", setting)) begin
      if (index < 0 || half < 0)
        fail("faults given, but the instance is not one of the buffers' sixteen macros");
      split(setting, "/", entries);
      foreach (entries[f]) begin
        problem = arm(entries[f]);
        if (problem != "") begin
          fail(problem);
          break;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Faulty array
  // ----------------------------------------------------------------

  function automatic bit active(input int f);
    return $realtime >= faults[f].from_ns && (!faults[f].bounded || $realtime < faults[f].to_ns);
  endfunction

  function automatic int selected(input int word);
    foreach (faults[f])
      if (faults[f].kind == ALIAS && faults[f].word == word && active(f))
        return faults[f].word2;
    return word;
  endfunction

  function automatic void force_stuck(input int word);
    foreach (faults[f])
      if (faults[f].word == word && faults[f].kind <= STUCK1 && active(f))
        memory[word][faults[f].bit_index] = (faults[f].kind == STUCK1);
  endfunction

  // A victim follows its aggressor's state while the fault is active.
  function automatic void force_states();
    foreach (faults[f])
      if (faults[f].kind >= STATE0_0 && active(f)
          && memory[faults[f].word][faults[f].bit_index] === (faults[f].kind >= STATE1_0)) begin
        memory[faults[f].word2][faults[f].bit2] = (faults[f].kind == STATE0_1 || faults[f].kind == STATE1_1);
        force_stuck(faults[f].word2);
      end
  endfunction

  // A coupled victim is disturbed after the write that moved its aggressor, so a victim in
  // the written word loses the value just written to it.
  function automatic logic [63:0] write_word(input int word, input logic [63:0] data, input logic [63:0] mask);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic        old_bit;
    logic        new_bit;
    int          victim;

    force_states();
    force_stuck(word);
    old_word = memory[word];
    new_word = (old_word & ~mask) | (data & mask);
    foreach (faults[f])
      if (faults[f].word == word && active(f)) begin
        if (faults[f].kind == TRANSITION_RISE && old_word[faults[f].bit_index] === 1'b0)
          new_word[faults[f].bit_index] = 1'b0;
        if (faults[f].kind == TRANSITION_FALL && old_word[faults[f].bit_index] === 1'b1)
          new_word[faults[f].bit_index] = 1'b1;
      end
    memory[word] = new_word;
    force_stuck(word);

    foreach (faults[f])
      if (faults[f].kind >= INVERT_RISE && faults[f].kind <= SET1_FALL && faults[f].word == word && active(f)) begin
        old_bit = old_word[faults[f].bit_index];
        new_bit = memory[word][faults[f].bit_index];
        victim = faults[f].word2;
        if (old_bit === 1'b0 && new_bit === 1'b1)
          case (faults[f].kind)
            INVERT_RISE: memory[victim][faults[f].bit2] = ~memory[victim][faults[f].bit2];
            SET0_RISE:   memory[victim][faults[f].bit2] = 1'b0;
            SET1_RISE:   memory[victim][faults[f].bit2] = 1'b1;
            default: ;
          endcase
        if (old_bit === 1'b1 && new_bit === 1'b0)
          case (faults[f].kind)
            INVERT_FALL: memory[victim][faults[f].bit2] = ~memory[victim][faults[f].bit2];
            SET0_FALL:   memory[victim][faults[f].bit2] = 1'b0;
            SET1_FALL:   memory[victim][faults[f].bit2] = 1'b1;
            default: ;
          endcase
        force_stuck(victim);
      end
    force_states();
    return memory[word];
  endfunction

  function automatic logic [63:0] read_word(input int word);
    force_states();
    force_stuck(word);
    return memory[word];
  endfunction

  // ----------------------------------------------------------------
  // Access
  // ----------------------------------------------------------------

  // Without faults, or with an unknown address, the kit's expressions are kept, so that
  // unknown values act as there.
  reg [63:0] written;

  always @(posedge clock_mux) begin
    if (enable_mux == 1'b1 && write_mux == 1'b1) begin
      if (faults.size() == 0 || $isunknown(address_mux)) begin
        written = (memory[address_mux] & ~mask_mux) | (data_mux & mask_mux);
        memory[address_mux] = written;
      end else begin
        written = write_word(selected(int'(address_mux)), data_mux, mask_mux);
      end
      if (read_mux == 1'b1)
        read_q <= written;
    end else if (enable_mux == 1'b1 && read_mux == 1'b1) begin
      if (faults.size() == 0 || $isunknown(address_mux))
        read_q <= memory[address_mux];
      else
        read_q <= read_word(selected(int'(address_mux)));
    end
  end

  // ----------------------------------------------------------------
  // Pins after the core reset
  // ----------------------------------------------------------------

  // With +sram_check_known, every control and tied pin must be known at each edge from the
  // first edge with A_MEN known, and the address and write data whenever they are used.
  bit check_known = 1'b0;
  bit pins_armed = 1'b0;

  initial check_known = $test$plusargs("sram_check_known");

  always @(posedge A_CLK) begin
    if (check_known) begin
      if (!pins_armed && !$isunknown(A_MEN)) begin
        pins_armed = 1'b1;
        $display("sram pins of SRAM %0d macro %0d (%s) checked from %0t", index, half, path, $time);
      end
      if (pins_armed) begin
        if ($isunknown({A_MEN, A_WEN, A_REN, A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
                        A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM}))
          fail($sformatf("unknown control or tied pin: A_MEN %b A_WEN %b A_REN %b A_DLY %b A_BIST_EN %b A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b A_BIST_CLK %b A_BIST_ADDR %b",
                         A_MEN, A_WEN, A_REN, A_DLY, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                         A_BIST_CLK, A_BIST_ADDR));
        if (A_MEN && $isunknown(A_ADDR))
          fail($sformatf("unknown address %b in an access", A_ADDR));
        if (A_MEN && A_WEN && $isunknown(A_DIN))
          fail("unknown write data in a write");
      end
    end
  end

endmodule
