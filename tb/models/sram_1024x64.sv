// ----------------------------------------------------------------
// sram_1024x64.sv
// Kit SRAM behaviour with injected memory faults
// ----------------------------------------------------------------

`timescale 1ns/1ps

// Same name and ports as the kit's macro, so that it replaces the kit's model in every
// simulation of the bench.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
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
  input  [9:0]  A_ADDR;
  input  [63:0] A_DIN;
  input         A_DLY;
  output [63:0] A_DOUT;
  input  [63:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [9:0]  A_BIST_ADDR;
  input  [63:0] A_BIST_DIN;
  input  [63:0] A_BIST_BM;

  localparam int WORDS       = 1024;
  localparam int FAULT_LIMIT = 16;

  // ----------------------------------------------------------------
  // Fault kinds
  // ----------------------------------------------------------------

  localparam int STUCK0          = 0;
  localparam int STUCK1          = 1;
  localparam int TRANSITION_RISE = 2;
  localparam int TRANSITION_FALL = 3;
  localparam int ALIAS           = 4;
  localparam int INVERT_RISE     = 5;
  localparam int INVERT_FALL     = 6;
  localparam int SET0_RISE       = 7;
  localparam int SET1_RISE       = 8;
  localparam int SET0_FALL       = 9;
  localparam int SET1_FALL       = 10;
  localparam int STATE0_0        = 11;
  localparam int STATE0_1        = 12;
  localparam int STATE1_0        = 13;
  localparam int STATE1_1        = 14;

  function automatic int kind_code(input string name);
    case (name)
      "stuck0":          return STUCK0;
      "stuck1":          return STUCK1;
      "transition_rise": return TRANSITION_RISE;
      "transition_fall": return TRANSITION_FALL;
      "alias":           return ALIAS;
      "invert_rise":     return INVERT_RISE;
      "invert_fall":     return INVERT_FALL;
      "set0_rise":       return SET0_RISE;
      "set1_rise":       return SET1_RISE;
      "set0_fall":       return SET0_FALL;
      "set1_fall":       return SET1_FALL;
      "state0_0":        return STATE0_0;
      "state0_1":        return STATE0_1;
      "state1_0":        return STATE1_0;
      "state1_1":        return STATE1_1;
      default:           return -1;
    endcase
  endfunction

  // fields after the kind
  function automatic int kind_fields(input int kind);
    return (kind <= ALIAS) ? 3 : 5;
  endfunction

  function automatic bit coupling(input int kind);
    return kind >= INVERT_RISE && kind <= SET1_FALL;
  endfunction

  function automatic bit state_coupling(input int kind);
    return kind >= STATE0_0;
  endfunction

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------

  reg [63:0] memory [0:WORDS-1];
  reg [63:0] read_q;

  string   path;
  int      index = -1;
  int      fault_count = 0;
  int      fault_kind [FAULT_LIMIT];
  int      fault_word [FAULT_LIMIT];
  int      fault_bit [FAULT_LIMIT];
  int      fault_word2 [FAULT_LIMIT];
  int      fault_bit2 [FAULT_LIMIT];
  realtime fault_from [FAULT_LIMIT];
  realtime fault_to [FAULT_LIMIT];
  bit      fault_bounded [FAULT_LIMIT];

  task automatic fail(input string text);
    $display("BENCH FAIL: sram model %s: %s at %0t", path, text, $time);
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Port select, as in the kit
  // ----------------------------------------------------------------

  wire [9:0]  address_mux = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data_mux    = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask_mux    = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;
  wire        enable_mux  = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  wire        write_mux   = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  wire        read_mux    = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  wire        clock_mux   = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;

  assign A_DOUT = read_q;

  // ----------------------------------------------------------------
  // Fault plusarg
  // ----------------------------------------------------------------

  // +sram_fault=FAULT[/FAULT...], each FAULT one of
  //   stuck0|stuck1|transition_rise|transition_fall,SRAM,ADDRESS,BIT
  //   alias,SRAM,ADDRESS,ADDRESS2                 ADDRESS selects the word of ADDRESS2
  //   KIND,SRAM,ADDRESS,BIT,ADDRESS2,BIT2         aggressor, then victim
  // with coupling kinds invert_rise, invert_fall, set0_rise, set1_rise, set0_fall, set1_fall
  // and state0_0, state0_1, state1_0, state1_1 (victim held at the second value while the
  // aggressor holds the first), and an optional ,FROM_NS[,TO_NS] after each.

  // u_buffer_a.u_sram_0 to _3 are 0 to 3, u_buffer_b 4 to 7. A flat netlist keeps the
  // path inside one escaped name, so the parts are looked for anywhere in it.
  function automatic bit holds(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int instance_index(input string text);
    int buffer = -1;
    if (holds(text, "u_buffer_a"))
      buffer = 0;
    else if (holds(text, "u_buffer_b"))
      buffer = 4;
    if (buffer < 0)
      return -1;
    for (int m = 0; m < 4; m++)
      if (holds(text, $sformatf("u_sram_%0d", m)))
        return buffer + m;
    return -1;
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

  function automatic string cell_name(input int word, input int bit_index);
    return $sformatf("address %0d bit %0d", word, bit_index);
  endfunction

  task automatic arm(input string text);
    string  parts [$];
    int     kind;
    int     fields;
    longint values [7];

    split(text, ",", parts);
    kind = kind_code(parts[0]);
    if (kind < 0)
      fail($sformatf("unknown fault kind in %s", text));
    fields = kind_fields(kind);
    if (parts.size() < fields + 1 || parts.size() > fields + 3)
      fail($sformatf("fault %s needs %0d fields and at most two times", text, fields));
    for (int k = 1; k < parts.size(); k++) begin
      if (!decimal(parts[k]))
        fail($sformatf("field %0d of fault %s is not a number", k, text));
      values[k - 1] = longint'(parts[k].atoi());
    end
    if (values[0] > 7)
      fail($sformatf("fault %s names SRAM %0d of 8", text, values[0]));
    if (values[0] != index)
      return;
    if (fault_count == FAULT_LIMIT)
      fail($sformatf("more than %0d faults", FAULT_LIMIT));

    fault_kind[fault_count]    = kind;
    fault_word[fault_count]    = int'(values[1]);
    fault_bit[fault_count]     = (kind == ALIAS) ? 0 : int'(values[2]);
    fault_word2[fault_count]   = (kind == ALIAS) ? int'(values[2]) : (fields == 5 ? int'(values[3]) : 0);
    fault_bit2[fault_count]    = (fields == 5) ? int'(values[4]) : 0;
    fault_from[fault_count]    = (parts.size() > fields + 1) ? realtime'(values[fields]) : 0.0;
    fault_bounded[fault_count] = parts.size() > fields + 2;
    fault_to[fault_count]      = fault_bounded[fault_count] ? realtime'(values[fields + 1]) : 0.0;
    if (fault_word[fault_count] >= WORDS || fault_word2[fault_count] >= WORDS || fault_bit[fault_count] > 63
        || fault_bit2[fault_count] > 63)
      fail($sformatf("fault %s lies outside the array", text));
    if (fault_bounded[fault_count] && fault_to[fault_count] <= fault_from[fault_count])
      fail($sformatf("fault %s ends before it starts", text));

    case (fields)
      5:       $display("sram fault armed: %s on SRAM %0d (%s), aggressor %s, victim %s, from %0.0f ns%s",
                        parts[0], index, path, cell_name(fault_word[fault_count], fault_bit[fault_count]),
                        cell_name(fault_word2[fault_count], fault_bit2[fault_count]), fault_from[fault_count],
                        fault_bounded[fault_count] ? $sformatf(" to %0.0f ns", fault_to[fault_count]) : "");
      default: $display("sram fault armed: %s on SRAM %0d (%s), %s, from %0.0f ns%s",
                        parts[0], index, path,
                        (kind == ALIAS) ? $sformatf("address %0d selects the word of address %0d",
                                                    fault_word[fault_count], fault_word2[fault_count])
                                        : cell_name(fault_word[fault_count], fault_bit[fault_count]),
                        fault_from[fault_count],
                        fault_bounded[fault_count] ? $sformatf(" to %0.0f ns", fault_to[fault_count]) : "");
    endcase
    fault_count++;
  endtask

  initial begin : fault_setup
    string text;
    string faults [$];

    path = $sformatf("%m");
    if (holds(path, ".fault_setup"))
      path = path.substr(0, path.len() - 13);
    index = instance_index(path);
    if ($value$plusargs("sram_fault=%s", text)) begin
      if (index < 0)
        fail("faults given, but the instance is not one of the buffers' eight SRAMs");
      split(text, "/", faults);
      foreach (faults[f])
        arm(faults[f]);
    end
  end

  // ----------------------------------------------------------------
  // Faulty array
  // ----------------------------------------------------------------

  function automatic bit active(input int f);
    return $realtime >= fault_from[f] && (!fault_bounded[f] || $realtime < fault_to[f]);
  endfunction

  // the word that an address selects
  function automatic int selected(input int word);
    for (int f = 0; f < fault_count; f++)
      if (fault_kind[f] == ALIAS && fault_word[f] == word && active(f))
        return fault_word2[f];
    return word;
  endfunction

  function automatic void force_stuck(input int word);
    for (int f = 0; f < fault_count; f++)
      if (fault_word[f] == word && active(f)) begin
        if (fault_kind[f] == STUCK0)
          memory[word][fault_bit[f]] = 1'b0;
        else if (fault_kind[f] == STUCK1)
          memory[word][fault_bit[f]] = 1'b1;
      end
  endfunction

  // A victim follows its aggressor's state for as long as the fault is active.
  function automatic void force_states();
    logic held;
    for (int f = 0; f < fault_count; f++)
      if (state_coupling(fault_kind[f]) && active(f)) begin
        held = (fault_kind[f] == STATE1_0 || fault_kind[f] == STATE1_1);
        if (memory[fault_word[f]][fault_bit[f]] === held) begin
          memory[fault_word2[f]][fault_bit2[f]] = (fault_kind[f] == STATE0_1 || fault_kind[f] == STATE1_1);
          force_stuck(fault_word2[f]);
        end
      end
  endfunction

  // A coupled victim is disturbed after the write that moved its aggressor, so a victim in
  // the written word loses the value just written to it.
  function automatic logic [63:0] write_word(input int word, input logic [63:0] data, input logic [63:0] mask);
    logic [63:0] old_word;
    logic [63:0] new_word;
    bit          rose;
    bit          fell;
    int          victim;

    force_states();
    force_stuck(word);
    old_word = memory[word];
    new_word = (old_word & ~mask) | (data & mask);
    for (int f = 0; f < fault_count; f++)
      if (fault_word[f] == word && active(f)) begin
        if (fault_kind[f] == TRANSITION_RISE && old_word[fault_bit[f]] === 1'b0)
          new_word[fault_bit[f]] = 1'b0;
        if (fault_kind[f] == TRANSITION_FALL && old_word[fault_bit[f]] === 1'b1)
          new_word[fault_bit[f]] = 1'b1;
      end
    memory[word] = new_word;
    force_stuck(word);

    for (int f = 0; f < fault_count; f++)
      if (coupling(fault_kind[f]) && fault_word[f] == word && active(f)) begin
        rose = old_word[fault_bit[f]] === 1'b0 && memory[word][fault_bit[f]] === 1'b1;
        fell = old_word[fault_bit[f]] === 1'b1 && memory[word][fault_bit[f]] === 1'b0;
        victim = fault_word2[f];
        case (fault_kind[f])
          INVERT_RISE: if (rose) memory[victim][fault_bit2[f]] = ~memory[victim][fault_bit2[f]];
          INVERT_FALL: if (fell) memory[victim][fault_bit2[f]] = ~memory[victim][fault_bit2[f]];
          SET0_RISE:   if (rose) memory[victim][fault_bit2[f]] = 1'b0;
          SET1_RISE:   if (rose) memory[victim][fault_bit2[f]] = 1'b1;
          SET0_FALL:   if (fell) memory[victim][fault_bit2[f]] = 1'b0;
          SET1_FALL:   if (fell) memory[victim][fault_bit2[f]] = 1'b1;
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

  // The fault-free path keeps the kit's expressions, so that unknown values act as there.
  // Faults need a known address.
  reg [63:0] written;

  always @(posedge clock_mux) begin
    if (enable_mux == 1'b1 && write_mux == 1'b1) begin
      if (fault_count == 0 || $isunknown(address_mux)) begin
        written = (memory[address_mux] & ~mask_mux) | (data_mux & mask_mux);
        memory[address_mux] = written;
      end else begin
        written = write_word(selected(int'(address_mux)), data_mux, mask_mux);
      end
      if (read_mux == 1'b1)
        read_q <= written;
    end else if (enable_mux == 1'b1 && read_mux == 1'b1) begin
      if (fault_count == 0 || $isunknown(address_mux))
        read_q <= memory[address_mux];
      else
        read_q <= read_word(selected(int'(address_mux)));
    end
  end

  // ----------------------------------------------------------------
  // Pins after the core reset
  // ----------------------------------------------------------------

  // From the first edge at which A_MEN is known, every control and tied pin must be known
  // at each edge, and the address and write data whenever they are used. The address
  // registers have no reset, so an unknown address while idle is allowed.
  bit check_known = 1'b0;
  bit pins_armed = 1'b0;

  initial check_known = $test$plusargs("sram_check_known");

  always @(posedge A_CLK) begin
    if (check_known) begin
      if (!pins_armed && !$isunknown(A_MEN)) begin
        pins_armed = 1'b1;
        $display("sram pins of SRAM %0d (%s) checked from %0t", index, path, $time);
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
