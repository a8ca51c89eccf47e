// ----------------------------------------------------------------
// tb_checker.sv
// Loop bus checks against the expected passes
// ----------------------------------------------------------------

`timescale 1ns/1ps

module tb_checker #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        enable_clear,

  input  logic        loop_sym_req,
  input  logic        loop_sym_valid,
  input  logic        loop_sym_start,
  input  logic        loop_sym_final,
  input  logic        loop_sym_frame,
  input  logic [47:0] loop_sym_data,
  input  logic        loop_time_valid,
  input  logic        loop_time_start,
  input  logic        time_real,
  input  logic        loop_res_valid,
  input  logic        loop_res_start,
  input  logic [47:0] loop_res_data,
  input  logic        loop_corr_valid,
  input  logic        loop_corr_start,
  input  logic        corr_real
);

  localparam int WORDS          = 8192 / LANES;
  localparam int HOLD_OFF       = (LANES == 2) ? 13114 : 25402;
  localparam int CLIPPER_CYCLES = 8;
  localparam int MISMATCH_LIMIT = 4;
  localparam int WAIT_LIMIT     = 600000;

  // A take that the core decided just before CONTROL.enable was cleared may still show its
  // first word after the bench has seen reg_ack, so new symbols are refused from this many
  // cycles after that point.
  localparam int ENABLE_SLACK = 16;

  localparam int KIND_SYM = 0;
  localparam int KIND_RES = 1;
  localparam int KIND_OUT = 2;

  // ----------------------------------------------------------------
  // Expected passes
  // ----------------------------------------------------------------

  logic [23:0] expected_bins [$];
  int          pass_kind [$];
  int          pass_iteration [$];
  bit          pass_full [$];
  logic [63:0] pass_signature [$];
  int          pass_offset [$];
  int          symbol_iterations [$];
  bit          symbol_frame [$];
  int          symbol_first_pass [$];
  int          segment_first [$];
  int          segment_count [$];
  int          symbol_clipped [$];

  function automatic void add_segment(input int symbols);
    segment_first.push_back(symbol_iterations.size());
    segment_count.push_back(symbols);
  endfunction

  function automatic void add_symbol(input int iterations, input bit frame);
    symbol_iterations.push_back(iterations);
    symbol_frame.push_back(frame);
    symbol_first_pass.push_back(pass_kind.size());
  endfunction

  function automatic void add_clipped(input int count);
    symbol_clipped.push_back(count);
  endfunction

  function automatic void add_pass(input int kind, input int iteration, input bit full,
                                   input logic [63:0] signature);
    pass_kind.push_back(kind);
    pass_iteration.push_back(iteration);
    pass_full.push_back(full);
    pass_signature.push_back(signature);
    pass_offset.push_back(expected_bins.size());
  endfunction

  function automatic void add_word(input logic [47:0] word);
    expected_bins.push_back(word[23:0]);
    expected_bins.push_back(word[47:24]);
  endfunction

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------

  bit     active = 1'b0;
  int     symbol_base = 0;
  int     symbol_total = 0;
  int     symbols_done = 0;
  int     iteration = 0;
  longint symbol_start_cycle = 0;
  longint figure_cycles = 0;
  longint words_checked = 0;
  longint passes_checked = 0;
  longint symbols_checked = 0;
  longint enable_clear_since = -1;

  // Requests are counted without the design's saturation at 15, so the count can only run
  // ahead of the design's.
  longint requests_seen = 0;
  longint symbols_taken = 0;

  // symbol bus
  int          sym_pass = -1;
  int          sym_kind = KIND_SYM;
  int          sym_word = WORDS;
  bit          sym_final = 1'b0;
  logic [63:0] sym_signature;
  int          sym_mismatches = 0;

  // residue bus
  int          res_pass = -1;
  int          res_word = WORDS;
  logic [63:0] res_signature;
  int          res_mismatches = 0;

  // time window and the 8-cycle history of taken samples
  bit time_open = 1'b0;
  bit time_taking = 1'b0;
  int time_count = 0;
  bit taken_history [CLIPPER_CYCLES] = '{default: 1'b0};
  bit start_history [CLIPPER_CYCLES] = '{default: 1'b0};

  // CLIPPED as the bench expects it: the value from each change on, with the
  // cycle of the edge that made it
  longint  clipped_change_cycle [$] = '{0};
  int      clipped_change_value [$] = '{0};
  longint  clipped_loads = 0;
  longint  clipped_load_ps = -1;
  longint  clipped_load_cycle = -1;

  // the last residue seen, for reads timed against the load
  longint  res_edge_ps = -1;
  int      res_index = -1;
  bit      res_last_pass = 1'b0;

  // progress for the sequencer: symbol, iteration and word of the last word seen
  longint progress [5] = '{-1, -1, -1, -1, -1};
  int     time_word = 0;
  int     corr_word = 0;

  // release tracking for the start hold-off
  bit     in_reset = 1'b1;
  longint release_cycle = 0;
  bit     first_after_release = 1'b0;

  // datapath held in reset by a memory test
  bit     held = 1'b0;

  task automatic fail(input string text);
    $display("BENCH FAIL: loop: %s at cycle %0d (%0t)", text, cycle, $time);
    $finish;
  endtask

  function automatic longint key(input int symbol, input int pass_iteration_value, input int word);
    return (longint'(symbol) << 32) | (longint'(pass_iteration_value) << 24) | longint'(word);
  endfunction

  function automatic int kind_code(input string name);
    case (name)
      "sym":   return 0;
      "time":  return 1;
      "res":   return 2;
      "corr":  return 3;
      "out":   return 4;
      default: return -1;
    endcase
  endfunction

  function automatic logic [63:0] fnv(input logic [63:0] value, input logic [23:0] entry);
    return (value ^ {40'd0, entry}) * 64'h0000_0100_0000_01B3;
  endfunction

  // ----------------------------------------------------------------
  // Control from the sequencer
  // ----------------------------------------------------------------

  function automatic void start_segment(input int number);
    active = 1'b1;
    symbol_base = segment_first[number];
    symbol_total = segment_count[number];
    symbols_done = 0;
    iteration = 0;
    sym_word = WORDS;
    res_word = WORDS;
    sym_pass = -1;
    res_pass = -1;
    for (int k = 0; k < 5; k++)
      progress[k] = -1;
  endfunction

  function automatic void clipped_change(input int value);
    clipped_change_cycle.push_back(cycle);
    clipped_change_value.push_back(value);
  endfunction

  // CLIPPED in the cycle that ends at the edge where cycle reads the given count
  function automatic int clipped_at(input longint access);
    int value = 0;
    foreach (clipped_change_cycle[k])
      if (clipped_change_cycle[k] < access)
        value = clipped_change_value[k];
    return value;
  endfunction

  function automatic void abandon();
    active = 1'b0;
    clipped_change(0);
    sym_word = WORDS;
    res_word = WORDS;
    time_open = 1'b0;
    time_taking = 1'b0;
    for (int k = 0; k < CLIPPER_CYCLES; k++) begin
      taken_history[k] = 1'b0;
      start_history[k] = 1'b0;
    end
  endfunction

  // A memory test holds the datapath in reset as rst_n does. The release is given as the
  // first cycle in which the test may have ended, so the hold-off is counted from there.
  function automatic void datapath_hold();
    held = 1'b1;
    abandon();
  endfunction

  function automatic void datapath_release(input longint first_cycle);
    held = 1'b0;
    release_cycle = first_cycle;
    first_after_release = 1'b1;
    requests_seen = 0;
    symbols_taken = 0;
  endfunction

  function automatic void datapath_abandon();
    held = 1'b0;
  endfunction

  function automatic bit reached(input int kind, input int symbol, input int pass_iteration_value,
                                 input int word);
    return progress[kind] >= key(symbol, pass_iteration_value, word);
  endfunction

  task automatic wait_pass(input string name, input int symbol, input int pass_iteration_value,
                           input int bin);
    int kind = kind_code(name);
    int waited = 0;
    if (kind < 0)
      fail($sformatf("unknown pass kind %s", name));
    if (kind == 4)
      pass_iteration_value = 0;
    while (!reached(kind, symbol, pass_iteration_value, bin / LANES)) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("timeout waiting for %s pass of symbol %0d, iteration %0d, bin %0d",
                       name, symbol, pass_iteration_value, bin));
    end
  endtask

  task automatic wait_done(input int symbol);
    int waited = 0;
    while (symbols_done <= symbol) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("timeout waiting for the output pass of symbol %0d", symbol));
    end
  endtask

  task automatic wait_all();
    int waited = 0;
    while (symbols_done < symbol_total) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("timeout with %0d of %0d symbols done", symbols_done, symbol_total));
    end
  endtask

  // ----------------------------------------------------------------
  // Word comparison
  // ----------------------------------------------------------------

  function automatic logic [47:0] expected_word(input int pass, input int word);
    int offset = pass_offset[pass];
    if (LANES == 2)
      return {expected_bins[offset + 2 * word + 1], expected_bins[offset + 2 * word]};
    return {24'd0, expected_bins[offset + word]};
  endfunction

  function automatic string pass_name(input int pass);
    string names [3] = '{"symbol", "residue", "output"};
    return $sformatf("%s pass of symbol %0d, iteration %0d", names[pass_kind[pass]],
                     symbols_done, pass_iteration[pass]);
  endfunction

  // Compares one word of a pass. Returns the updated mismatch count.
  function automatic int compare(input int pass, input int word, input logic [47:0] data,
                                 inout logic [63:0] signature, input int mismatches);
    logic [47:0] expected;
    if (pass_full[pass]) begin
      expected = expected_word(pass, word);
      if (data !== expected) begin
        $display("BENCH MISMATCH: %s, word %0d: expected %012h, seen %012h", pass_name(pass), word,
                 expected, data);
        mismatches++;
      end
    end else begin
      if (LANES == 1 && data[47:24] !== 24'd0) begin
        $display("BENCH MISMATCH: %s, word %0d: upper lane %06h at one lane", pass_name(pass), word,
                 data[47:24]);
        mismatches++;
      end
      signature = fnv(signature, data[23:0]);
      if (LANES == 2)
        signature = fnv(signature, data[47:24]);
    end
    words_checked++;
    return mismatches;
  endfunction

  function automatic int finish_pass(input int pass, input logic [63:0] signature, input int mismatches);
    if (!pass_full[pass] && signature !== pass_signature[pass]) begin
      $display("BENCH MISMATCH: %s: signature %016h, expected %016h", pass_name(pass), signature,
               pass_signature[pass]);
      mismatches++;
    end
    passes_checked++;
    return mismatches;
  endfunction

  // ----------------------------------------------------------------
  // Symbol bus
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    int symbol;

    if (!rst_n) begin
      in_reset = 1'b1;
      requests_seen = 0;
      symbols_taken = 0;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = cycle;
        first_after_release = 1'b1;
      end

      if (enable_clear) begin
        if (enable_clear_since < 0)
          enable_clear_since = cycle;
      end else begin
        enable_clear_since = -1;
      end

      if (loop_sym_valid) begin
        if (loop_sym_start) begin
          if (sym_word < WORDS)
            fail($sformatf("new symbol pass after %0d of %0d words", sym_word, WORDS));
          if (!active || symbols_done >= symbol_total)
            fail("symbol pass that no symbol was expected for");
          if (first_after_release) begin
            first_after_release = 1'b0;
            if (cycle - release_cycle < HOLD_OFF)
              fail($sformatf("first pass %0d cycles after reset, hold-off is %0d", cycle - release_cycle,
                             HOLD_OFF));
          end
          symbol = symbol_base + symbols_done;
          if (loop_sym_final) begin
            if (iteration != symbol_iterations[symbol])
              fail($sformatf("output pass after %0d of %0d iterations", iteration,
                             symbol_iterations[symbol]));
            sym_kind = KIND_OUT;
            sym_pass = symbol_first_pass[symbol] + 2 * iteration;
          end else begin
            if (iteration >= symbol_iterations[symbol])
              fail($sformatf("iteration %0d of a symbol with %0d iterations", iteration + 1,
                             symbol_iterations[symbol]));
            if (iteration == 0) begin
              if (enable_clear_since >= 0 && cycle - enable_clear_since > ENABLE_SLACK)
                fail("symbol taken while CONTROL.enable was clear");
              if (symbols_taken >= requests_seen)
                fail($sformatf("symbol started with %0d requests for %0d symbols", requests_seen,
                               symbols_taken + 1));
              symbols_taken++;
              symbol_start_cycle = cycle;
            end
            sym_kind = KIND_SYM;
            sym_pass = symbol_first_pass[symbol] + 2 * iteration;
            iteration++;
          end
          sym_final = loop_sym_final;
          sym_word = 0;
          sym_signature = 64'hCBF2_9CE4_8422_2325;
          sym_mismatches = 0;
        end else if (sym_word >= WORDS) begin
          fail("loop_sym_valid without a pass");
        end

        if (loop_sym_final !== sym_final)
          fail("loop_sym_final changed inside a pass");
        if (sym_kind == KIND_OUT && loop_sym_frame !== symbol_frame[symbol_base + symbols_done])
          fail($sformatf("loop_sym_frame %0d on the output pass of symbol %0d, expected %0d",
                         loop_sym_frame, symbols_done, symbol_frame[symbol_base + symbols_done]));

        sym_mismatches = compare(sym_pass, sym_word, loop_sym_data, sym_signature, sym_mismatches);
        if (sym_mismatches >= MISMATCH_LIMIT)
          fail("symbol bus mismatches");
        progress[sym_kind == KIND_OUT ? 4 : 0] = key(symbols_done, sym_kind == KIND_OUT ? 0 : iteration - 1,
                                                     sym_word);
        sym_word++;

        if (sym_word == WORDS) begin
          sym_mismatches = finish_pass(sym_pass, sym_signature, sym_mismatches);
          if (sym_mismatches > 0)
            fail("symbol bus mismatches");
          if (sym_kind == KIND_SYM) begin
            time_open = 1'b1;
            time_taking = 1'b0;
            time_count = 0;
          end else begin
            if (cycle - symbol_start_cycle + 1 > figure_cycles)
              figure_cycles = cycle - symbol_start_cycle + 1;
            symbols_done++;
            symbols_checked++;
            iteration = 0;
          end
        end
      end else if (sym_word > 0 && sym_word < WORDS) begin
        fail($sformatf("loop_sym_valid low at word %0d of a pass", sym_word));
      end

      if (loop_sym_req && !held)
        requests_seen++;
    end
  end

  // ----------------------------------------------------------------
  // Time samples and residues
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    int  slot;
    bit  taken;
    bit  taken_start;
    int  symbol;
    real now;

    slot = int'(cycle % CLIPPER_CYCLES);
    if (!rst_n) begin
      abandon_history();
    end else begin
      // residue expected for the sample taken eight edges ago
      if ($isunknown({loop_res_valid, loop_res_start}))
        fail("unknown loop_res_valid or loop_res_start");
      if (loop_res_valid && !taken_history[slot])
        fail("residue without a time sample taken eight cycles before");
      if (!loop_res_valid && taken_history[slot])
        fail("no residue eight cycles after a time sample");
      if (loop_res_valid && loop_res_start !== start_history[slot])
        fail("loop_res_start not eight cycles after loop_time_start");

      if (loop_res_valid) begin
        if (loop_res_start) begin
          res_pass = symbol_first_pass[symbol_base + symbols_done] + 2 * (iteration - 1) + 1;
          res_word = 0;
          res_signature = 64'hCBF2_9CE4_8422_2325;
          res_mismatches = 0;
        end
        if (res_word >= WORDS || res_pass < 0)
          fail("residue outside a residue pass");
        res_mismatches = compare(res_pass, res_word, loop_res_data, res_signature, res_mismatches);
        if (res_mismatches >= MISMATCH_LIMIT)
          fail("residue mismatches");
        progress[2] = key(symbols_done, iteration - 1, res_word);
        symbol = symbol_base + symbols_done;
        now = $realtime;
        res_edge_ps = longint'(now * 1000.0);
        res_index = res_word;
        res_last_pass = (symbol < symbol_iterations.size()) && (iteration == symbol_iterations[symbol]);
        res_word++;
        if (res_word == WORDS) begin
          res_mismatches = finish_pass(res_pass, res_signature, res_mismatches);
          if (res_mismatches > 0)
            fail("residue mismatches");

          // CLIPPED loads on this edge after the last time pass of a symbol
          if (res_last_pass) begin
            clipped_change(symbol_clipped[symbol]);
            clipped_loads++;
            clipped_load_ps = res_edge_ps;
            clipped_load_cycle = cycle;
          end
        end
      end

      // time samples seen by the core at this edge
      taken = 1'b0;
      taken_start = 1'b0;
      if (loop_time_valid) begin
        if (time_real) begin
          if (loop_time_start)
            time_word = 0;
          progress[1] = key(symbols_done, iteration - 1, time_word);
          time_word++;
        end
        if (time_open && (loop_time_start || time_taking)) begin
          if (loop_time_start) begin
            time_taking = 1'b1;
            time_count = 0;
          end
          taken = 1'b1;
          taken_start = loop_time_start;
          time_count++;
          if (time_count == WORDS) begin
            time_open = 1'b0;
            time_taking = 1'b0;
          end
        end
      end
      taken_history[slot] = taken;
      start_history[slot] = taken_start;

      // correction words, for the sequencer's progress only
      if (loop_corr_valid && corr_real) begin
        if (loop_corr_start)
          corr_word = 0;
        progress[3] = key(symbols_done, iteration - 1, corr_word);
        corr_word++;
      end
    end
  end

  function automatic void abandon_history();
    for (int k = 0; k < CLIPPER_CYCLES; k++) begin
      taken_history[k] = 1'b0;
      start_history[k] = 1'b0;
    end
    time_open = 1'b0;
    time_taking = 1'b0;
  endfunction

endmodule
