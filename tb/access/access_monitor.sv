// ----------------------------------------------------------------
// access_monitor.sv
// SRAM accesses per symbol and pass, written words
// ----------------------------------------------------------------

`timescale 1ns/1ps

module access_monitor #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        data_rst_n,

  // requests
  input  logic [1:0]  mapper_write,
  input  logic [11:0] mapper_word,
  input  logic [1:0]  projector_write,
  input  logic [11:0] projector_write_word,
  input  logic        stream_read,
  input  logic [11:0] stream_word,
  input  logic        stream_final,
  input  logic        projector_read,
  input  logic [11:0] projector_read_word,
  input  logic        loop_buffer,
  input  logic        bist_select,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [11:0] bist_word,
  input  logic [11:0] read_word,

  // fill sequence of the mapper
  input  logic        fill_setup,
  input  logic        fill_select,
  input  logic        fill_done,
  input  logic        fill_buffer,

  // loop controller
  input  logic        take,
  input  logic        take_buffer,
  input  logic [1:0]  iterations,
  input  logic [1:0]  iterations_left,

  // symbol numbering of the testbench
  input  int          symbol_base,
  input  int          symbols_done,

  // SRAM pins, buffer A then B
  input  logic [3:0]  enable_a,
  input  logic [3:0]  write_a,
  input  logic [3:0]  enable_b,
  input  logic [3:0]  write_b
);

  localparam int MAX_SYMBOLS = 1024;
  localparam int PASSES      = 8;
  localparam int PASS_FILL   = 0;
  localparam int PASS_OUT    = 7;

  localparam int KIND_FILL = 1;
  localparam int KIND_LOOP = 2;
  localparam int KIND_BIST = 3;

  // ----------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------

  int symbols = 0;
  int symbol_segment    [MAX_SYMBOLS];
  int symbol_index      [MAX_SYMBOLS];
  int symbol_iterations [MAX_SYMBOLS];
  int symbol_reads      [MAX_SYMBOLS][PASSES];
  int symbol_writes     [MAX_SYMBOLS][PASSES];

  int     slot = -1;
  int     loop_iterations = 1;
  int     fill_pending [2] = '{0, 0};
  longint pin_reads = 0;
  longint pin_writes = 0;
  longint bist_reads = 0;
  longint bist_writes = 0;
  longint outside_reads = 0;
  longint outside_writes = 0;
  longint unattributed = 0;
  longint lost = 0;
  longint mismatched = 0;
  longint bad_iterations = 0;
  longint unnumbered = 0;
  longint mapper_writes = 0;
  longint stream_reads = 0;
  longint output_reads = 0;
  longint projector_reads = 0;
  longint projector_writes = 0;

  // request of the previous edge per buffer and macro
  int expected_count [2][4];
  bit expected_write [2][4];
  int expected_kind  [2][4];
  int expected_slot  [2][4];
  int expected_pass  [2][4];

  bit reset_seen = 1'b0;

  always @(negedge core_rst_n) reset_seen = 1'b1;

  // ----------------------------------------------------------------
  // Symbol numbering
  // ----------------------------------------------------------------

  // The testbench numbers symbols by segment, as the case file does.
  function automatic bit segment_of(input int global, output int segment, output int index);
    for (int k = 0; k < tarvos_fb_tb.u_checker.segment_first.size(); k++) begin
      if (global >= tarvos_fb_tb.u_checker.segment_first[k]
          && global < tarvos_fb_tb.u_checker.segment_first[k] + tarvos_fb_tb.u_checker.segment_count[k]) begin
        segment = k;
        index = global - tarvos_fb_tb.u_checker.segment_first[k];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int loop_pass(input bit correction);
    int iteration = loop_iterations - 1 - int'(iterations_left);
    if (iteration < 0 || iteration >= loop_iterations) begin
      bad_iterations++;
      iteration = 0;
    end
    return correction ? 2 + 2 * iteration : 1 + 2 * iteration;
  endfunction

  // ----------------------------------------------------------------
  // Crediting
  // ----------------------------------------------------------------

  function automatic void credit(input int kind, input int target, input int pass, input bit write);
    case (kind)
      KIND_FILL: begin
        if (write)
          fill_pending[target]++;
        else
          outside_reads++;
      end
      KIND_LOOP: begin
        if (target < 0) begin
          if (write)
            outside_writes++;
          else
            outside_reads++;
        end else if (write) begin
          symbol_writes[target][pass]++;
        end else begin
          symbol_reads[target][pass]++;
        end
      end
      default: begin
        if (write)
          bist_writes++;
        else
          bist_reads++;
      end
    endcase
  endfunction

  function automatic void expect_access(input int buffer, input logic [11:0] word, input bit write,
                                        input int kind, input int target, input int pass);
    int macro = int'(word[1:0]);
    expected_count[buffer][macro]++;
    // a write and a read of one macro leave one write at the pins
    if (expected_count[buffer][macro] == 1 || write) begin
      expected_write[buffer][macro] = write;
      expected_kind[buffer][macro]  = kind;
      expected_slot[buffer][macro]  = target;
      expected_pass[buffer][macro]  = pass;
    end
  endfunction

  // ----------------------------------------------------------------
  // Edge by edge
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    bit enable;
    bit write;
    int segment;
    int index;

    // pins against the requests of the previous edge
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 4; m++) begin
        enable = (b == 0) ? enable_a[m] : enable_b[m];
        write  = (b == 0) ? write_a[m] : write_b[m];
        if (enable) begin
          if (write)
            pin_writes++;
          else
            pin_reads++;
        end
        if (reset_seen)
          expected_count[b][m] = 0;
        if (expected_count[b][m] == 0) begin
          if (enable)
            unattributed++;
        end else if (!enable) begin
          lost += expected_count[b][m];
        end else begin
          lost += expected_count[b][m] - 1;
          if (write != expected_write[b][m])
            mismatched++;
          else
            credit(expected_kind[b][m], expected_slot[b][m], expected_pass[b][m], write);
        end
        expected_count[b][m] = 0;
      end
    end
    reset_seen = !core_rst_n;

    // requests of this edge
    if (core_rst_n) begin
      if (bist_select) begin
        for (int b = 0; b < 2; b++) begin
          if (bist_write)
            expect_access(b, bist_word, 1'b1, KIND_BIST, 0, 0);
          else if (bist_read)
            expect_access(b, bist_word, 1'b0, KIND_BIST, 0, 0);
        end
        // the memory test holds the datapath, so a request here goes nowhere
        if (mapper_write != 2'b00 || projector_write != 2'b00 || stream_read || projector_read)
          lost++;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (mapper_write[b]) begin
            mapper_writes++;
            expect_access(b, mapper_word, 1'b1, KIND_FILL, b, PASS_FILL);
          end
          if (projector_write[b]) begin
            projector_writes++;
            expect_access(b, projector_write_word, 1'b1, KIND_LOOP, slot, loop_pass(1'b1));
          end
        end
        if (stream_read) begin
          if (stream_final)
            output_reads++;
          else
            stream_reads++;
          expect_access(int'(loop_buffer), stream_word, 1'b0, KIND_LOOP, slot,
                        stream_final ? PASS_OUT : loop_pass(1'b0));
        end
        if (projector_read) begin
          projector_reads++;
          expect_access(int'(loop_buffer), projector_read_word, 1'b0, KIND_LOOP, slot, loop_pass(1'b1));
        end
      end
    end

    // a fill that no loop takes
    if (!data_rst_n) begin
      for (int b = 0; b < 2; b++) begin
        outside_writes += fill_pending[b];
        fill_pending[b] = 0;
      end
    end

    // taken buffer starts a symbol
    if (data_rst_n && take) begin
      if (symbols == MAX_SYMBOLS) begin
        unnumbered++;
        slot = -1;
      end else if (!segment_of(symbol_base + symbols_done, segment, index)) begin
        unnumbered++;
        slot = -1;
      end else begin
        slot = symbols;
        symbols++;
        symbol_segment[slot] = segment;
        symbol_index[slot] = index;
        loop_iterations = (iterations == 2'd0) ? 1 : int'(iterations);
        symbol_iterations[slot] = loop_iterations;
        for (int p = 0; p < PASSES; p++) begin
          symbol_reads[slot][p] = 0;
          symbol_writes[slot][p] = 0;
        end
        symbol_writes[slot][PASS_FILL] = fill_pending[int'(take_buffer)];
        fill_pending[int'(take_buffer)] = 0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Written-word scoreboard
  // ----------------------------------------------------------------

  // A fill starts in the mapper's setup cycle, which follows its waiting state with the
  // buffer selected, and a fill restarted by a frame start passes through it again. From
  // there every pass read and projector write must meet a word that the mapper wrote. The
  // carrier mode and the null-word decode take no part, so a wrong mode shows as a read
  // of a word that the symbol never wrote.
  localparam int MISSES_SHOWN = 10;

  bit [4095:0] written [2];
  bit          filling [2] = '{1'b0, 1'b0};
  longint      fill_cycle [2] = '{0, 0};
  longint      cycle = 0;
  longint      fills = 0;
  longint      restarts = 0;
  longint      reset_abandons = 0;
  longint      size_changes = 0;
  longint      checked_reads = 0;
  longint      checked_writes = 0;
  longint      unwritten_reads = 0;
  longint      unwritten_writes = 0;
  int          last_size = -1;
  int          fill_sizes [int];

  initial begin
    written[0] = '0;
    written[1] = '0;
  end

  function automatic void check_written(input string access, input int buffer, input logic [11:0] word,
                                        input bit write);
    if (write)
      checked_writes++;
    else
      checked_reads++;
    if (written[buffer][word])
      return;
    if (write)
      unwritten_writes++;
    else
      unwritten_reads++;
    if (unwritten_reads + unwritten_writes <= MISSES_SHOWN)
      $display("SCOREBOARD MISS: %s of word %0d in buffer %s at cycle %0d (%0t), %s", access, word,
               buffer ? "B" : "A", cycle, $time,
               fill_cycle[buffer] > 0 ? $sformatf("not written since the fill of cycle %0d", fill_cycle[buffer])
                                      : "no fill since the last reset");
  endfunction

  always @(posedge clk) begin
    int size;

    cycle++;

    // checks against the words written so far
    if (core_rst_n && !bist_select) begin
      if (stream_read)
        check_written(stream_final ? "output read" : "symbol read", int'(loop_buffer), read_word, 1'b0);
      if (projector_read)
        check_written("projector read", int'(loop_buffer), read_word, 1'b0);
      for (int b = 0; b < 2; b++)
        if (projector_write[b])
          check_written("projector write", b, projector_write_word, 1'b1);
      for (int b = 0; b < 2; b++)
        if (mapper_write[b])
          written[b][mapper_word] = 1'b1;
    end

    if (!data_rst_n) begin
      reset_abandons += longint'(filling[0]) + longint'(filling[1]);
      written[0] = '0;
      written[1] = '0;
      filling = '{1'b0, 1'b0};
      fill_cycle = '{0, 0};
    end else begin
      // the memory test overwrites every word of both buffers
      if (bist_select && bist_write) begin
        written[0][bist_word] = 1'b0;
        written[1][bist_word] = 1'b0;
      end

      if (fill_done) begin
        size = $countones(written[int'(fill_buffer)]);
        if (fill_sizes.exists(size))
          fill_sizes[size]++;
        else
          fill_sizes[size] = 1;
        if (last_size >= 0 && size != last_size)
          size_changes++;
        last_size = size;
        filling[int'(fill_buffer)] = 1'b0;
      end

      // after a write of this edge, so that a late write of an abandoned fill is not kept
      if (fill_setup) begin
        if (filling[int'(fill_select)])
          restarts++;
        filling[int'(fill_select)] = 1'b1;
        fill_cycle[int'(fill_select)] = cycle;
        written[int'(fill_select)] = '0;
        fills++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Count file
  // ----------------------------------------------------------------

  function automatic string pass_name(input int pass);
    if (pass == PASS_FILL)
      return "fill";
    if (pass == PASS_OUT)
      return "out";
    if (pass % 2)
      return $sformatf("sym%0d", (pass - 1) / 2);
    return $sformatf("corr%0d", (pass - 2) / 2);
  endfunction

  final begin
    string  path;
    int     file;
    longint reads;
    longint writes;
    string  sizes;

    sizes = "";
    foreach (fill_sizes[size])
      sizes = {sizes, $sformatf(" %0d (%0d)", size, fill_sizes[size])};
    $display("SCOREBOARD: %0d fills, %0d restarted, %0d ended by a reset; words written by a completed fill:%s; %s",
             fills, restarts, reset_abandons, sizes == "" ? " none" : sizes,
             $sformatf("changes of that count: %0d", size_changes));
    $display("SCOREBOARD: %0d reads and %0d projector writes checked, %0d and %0d of unwritten words",
             checked_reads, checked_writes, unwritten_reads, unwritten_writes);

    if (!$value$plusargs("access_counts=%s", path)) begin
      $display("ACCESS FAIL: no +access_counts=FILE given");
    end else begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("ACCESS FAIL: cannot write %s", path);
      end else begin
        $fdisplay(file, "# Generated by tb/access/access_monitor.sv: SRAM accesses per symbol and pass at");
        $fdisplay(file, "# the SRAM pins; segment symbol pass reads writes");
        $fdisplay(file, "lanes %0d", LANES);
        reads = outside_reads + bist_reads;
        writes = outside_writes + bist_writes + fill_pending[0] + fill_pending[1];
        for (int s = 0; s < symbols; s++) begin
          for (int p = 0; p < PASSES; p++) begin
            if (p == PASS_FILL || p == PASS_OUT || (p - 1) / 2 < symbol_iterations[s])
              $fdisplay(file, "%0d %0d %s %0d %0d", symbol_segment[s], symbol_index[s], pass_name(p),
                        symbol_reads[s][p], symbol_writes[s][p]);
            reads += symbol_reads[s][p];
            writes += symbol_writes[s][p];
          end
        end
        $fdisplay(file, "pins %0d %0d", pin_reads, pin_writes);
        $fdisplay(file, "attributed %0d %0d", reads, writes);
        $fdisplay(file, "outside %0d %0d", outside_reads, outside_writes + fill_pending[0] + fill_pending[1]);
        $fdisplay(file, "bist %0d %0d", bist_reads, bist_writes);
        $fdisplay(file, "requests mapper_write=%0d stream_read=%0d stream_final_read=%0d %s", mapper_writes,
                  stream_reads, output_reads,
                  $sformatf("projector_read=%0d projector_write=%0d", projector_reads, projector_writes));
        $fdisplay(file, "faults unattributed=%0d lost=%0d mismatched=%0d iteration=%0d unnumbered=%0d",
                  unattributed, lost, mismatched, bad_iterations, unnumbered);
        $fdisplay(file, "scoreboard fills=%0d restarts=%0d resets=%0d changes=%0d reads=%0d writes=%0d %s", fills,
                  restarts, reset_abandons, size_changes, checked_reads, checked_writes,
                  $sformatf("unwritten_reads=%0d unwritten_writes=%0d", unwritten_reads, unwritten_writes));
        $fdisplay(file, "end");
        $fclose(file);
      end
    end
  end

endmodule
