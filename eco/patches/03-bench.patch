diff -ruN a/tb/tarvos_fb_tb.sv b/tb/tarvos_fb_tb.sv
--- a/tb/tarvos_fb_tb.sv	2026-12-24 14:49:24.749220781 +0000
+++ b/tb/tarvos_fb_tb.sv	2026-12-24 15:28:38.516104878 +0000
@@ -16,6 +16,7 @@
   localparam logic [11:0] ADDRESS_ID      = 12'h000;
   localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
   localparam logic [11:0] ADDRESS_DROPPED = 12'h044;
+  localparam logic [11:0] ADDRESS_CLIPPED = 12'h050;
   localparam logic [31:0] ID_VALUE        = 32'h5446_4201;
   localparam longint      CYCLE_LIMIT     = 2_000_000;
   localparam longint      DROPPED_LIMIT   = 65_535;
@@ -41,10 +42,32 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  localparam longint REG_PERIOD_PS = 20_000;
+
   always #10.0 reg_clk = ~reg_clk;
 
   always @(posedge clk) cycle <= cycle + 1;
 
+  // through a real variable, which keeps the fraction of the time unit
+  function automatic longint now_ps();
+    real now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // last edges of both clocks, for reads timed against a load
+  longint clk_edge_ps = -1;
+  longint clk_period_ps = 0;
+  longint reg_edge_ps = -1;
+  longint request_ps = -1;
+
+  always @(posedge clk) begin
+    if (clk_edge_ps >= 0)
+      clk_period_ps = now_ps() - clk_edge_ps;
+    clk_edge_ps = now_ps();
+  end
+
+  always @(posedge reg_clk) reg_edge_ps = now_ps();
+
   // ----------------------------------------------------------------
   // Ports
   // ----------------------------------------------------------------
@@ -151,6 +174,8 @@
     .reg_rdata (reg_rdata)
   );
 
+  always @(posedge reg_req) request_ps = now_ps();
+
   tb_cell_source u_source (
     .clk              (clk),
     .cell_ready       (cell_ready),
@@ -260,6 +285,20 @@
   longint register_writes = 0;
   longint register_reads = 0;
 
+  // The script and the CLIPPED reader share the master. The script holds it
+  // for each command that uses the port, a reset included.
+  bit master_claimed = 1'b0;
+
+  task automatic claim_master();
+    while (master_claimed)
+      @(posedge clk);
+    master_claimed = 1'b1;
+  endtask
+
+  function automatic void release_master();
+    master_claimed = 1'b0;
+  endfunction
+
   task automatic register_write(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] unused;
     bit ok;
@@ -284,6 +323,144 @@
   endtask
 
   // ----------------------------------------------------------------
+  // CLIPPED
+  // ----------------------------------------------------------------
+
+  longint clipped_reads = 0;
+  longint clipped_loads_read = 0;
+  int     load_offsets [int];
+
+  // A read of CLIPPED may return any value that the bench expects in a cycle
+  // from the request to the acknowledge. A value from the script must also
+  // be that value.
+  task automatic clipped_read(input bit given, input int expected, input string what);
+    logic [31:0] value;
+    longint      first;
+    longint      last;
+    bit          allowed;
+
+    first = cycle;
+    register_read(ADDRESS_CLIPPED, value);
+    last = cycle;
+    allowed = 1'b0;
+    for (longint c = first; c <= last + 1; c++)
+      if (value == 32'(u_checker.clipped_at(c)))
+        allowed = 1'b1;
+    if (!allowed)
+      fail($sformatf("%s: CLIPPED %0d, expected %0d", what, value, u_checker.clipped_at(last)));
+    if (given && value != 32'(expected))
+      fail($sformatf("%s: CLIPPED %0d, expected %0d from the case file", what, value, expected));
+    clipped_reads++;
+  endtask
+
+  // one read after each load, once the master is free
+  initial begin : clipped_reader
+    longint loads;
+    forever begin
+      @(posedge clk);
+      if (u_checker.clipped_loads > clipped_loads_read) begin
+        loads = u_checker.clipped_loads;
+        repeat (20) @(posedge clk);
+        claim_master();
+        clipped_read(1'b0, 0, "read after a load");
+        release_master();
+        clipped_loads_read = loads;
+      end
+    end
+  end
+
+  // A read of CLIPPED whose core access is the load cycle plus offset cycles.
+  // The request reaches the core through the port register and the launch
+  // flop on reg_clk and two synchronizer flops on clk, so the core access is
+  // the second clk cycle after the first clk edge that follows the launch
+  // edge, one reg_clk cycle after the edge that samples reg_req. reg_req is
+  // driven on the falling edge before, because a change on the sampling edge
+  // races with it in the simulator. The sampling edge that gives the offset
+  // nearest to the target is taken.
+  task automatic load_read(input int symbol, input int target);
+    int          words = 8192 / LANES;
+    int          lead = 48;
+    int          iterations;
+    int          offset;
+    int          best_offset;
+    longint      load_ps;
+    longint      best_ps;
+    longint      first_ps;
+    longint      access_ps;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          held;
+    int          loaded;
+    bit          fast;
+
+    iterations = u_checker.symbol_iterations[u_checker.symbol_base + symbol];
+    u_checker.wait_pass("res", symbol, iterations - 1, (words - lead) * LANES);
+    claim_master();
+    if (!u_checker.res_last_pass || u_checker.res_index >= words - 1)
+      fail($sformatf("load read of symbol %0d: not ahead of the last residue", symbol));
+    load_ps = u_checker.res_edge_ps + longint'(words - 1 - u_checker.res_index) * clk_period_ps;
+
+    best_ps = -1;
+    best_offset = 0;
+    for (longint edge_ps = reg_edge_ps + 2 * REG_PERIOD_PS; edge_ps < load_ps; edge_ps += REG_PERIOD_PS) begin
+      first_ps = clk_edge_ps + ((edge_ps + REG_PERIOD_PS - clk_edge_ps) / clk_period_ps + 1) * clk_period_ps;
+      access_ps = first_ps + 2 * clk_period_ps;
+      if ((access_ps - load_ps) % clk_period_ps != 0)
+        fail("load read: clk edges off their grid");
+      offset = int'((access_ps - load_ps) / clk_period_ps);
+      if (best_ps < 0 || (offset - target) * (offset - target) < (best_offset - target) * (best_offset - target)) begin
+        best_ps = edge_ps;
+        best_offset = offset;
+      end
+    end
+    if (best_ps < 0)
+      fail("load read: no reg_clk edge before the load");
+
+    // with its fast turnaround the master drives reg_req on the next falling edge
+    #((best_ps - REG_PERIOD_PS * 3 / 4 - now_ps()) / 1000.0);
+    if (reg_req || reg_ack)
+      fail("load read: register port not idle");
+    fast = u_master.fast;
+    u_master.fast = 1'b1;
+    register_read(ADDRESS_CLIPPED, value);
+    u_master.fast = fast;
+    if (request_ps != best_ps - REG_PERIOD_PS / 2)
+      fail($sformatf("load read: reg_req rose at %0d ps, planned for %0d ps", request_ps,
+                     best_ps - REG_PERIOD_PS / 2));
+    if (u_checker.clipped_load_ps != load_ps)
+      fail($sformatf("load read: CLIPPED loaded at %0d ps, predicted %0d ps", u_checker.clipped_load_ps,
+                     load_ps));
+    held = u_checker.clipped_at(u_checker.clipped_load_cycle);
+    loaded = u_checker.clipped_at(u_checker.clipped_load_cycle + 1);
+    if (held == loaded)
+      fail($sformatf("load read of symbol %0d: the load does not change CLIPPED", symbol));
+    expected = 32'((best_offset <= 0) ? held : loaded);
+    if (value !== expected)
+      fail($sformatf("load read of symbol %0d, core access at load cycle %0d: CLIPPED %0d, expected %0d (held %0d, loaded %0d)",
+                     symbol, best_offset, value, expected, held, loaded));
+    $display("load read of symbol %0d: core access at load cycle %0d, CLIPPED %0d", symbol, best_offset, value);
+    load_offsets[best_offset] = load_offsets.exists(best_offset) ? load_offsets[best_offset] + 1 : 1;
+    clipped_reads++;
+    release_master();
+  endtask
+
+  // The offsets reached must straddle the load on both sides.
+  task automatic load_cover();
+    string text = "";
+    bit    early = 1'b0;
+    bit    late = 1'b0;
+    foreach (load_offsets[offset]) begin
+      text = {text, $sformatf(" %0d:%0d", offset, load_offsets[offset])};
+      early |= (offset < 0);
+      late |= (offset > 1);
+    end
+    $display("load read offsets%s", text);
+    if (!load_offsets.exists(0) || !load_offsets.exists(1) || load_offsets[0] < 2 || load_offsets[1] < 2
+        || !early || !late)
+      fail("load reads do not reach both sides of the load cycle");
+  endtask
+
+  // ----------------------------------------------------------------
   // Resets
   // ----------------------------------------------------------------
 
@@ -396,6 +573,7 @@
 
   int    file;
   string test;
+  string cases = "tests/cases";
   bit    figure = 1'b0;
 
   function automatic string token();
@@ -491,6 +669,11 @@
           iteration = int'(number());
           u_checker.add_symbol(iteration, number() != 0);
         end
+        "clipped": begin
+          if (u_checker.symbol_clipped.size() + 1 != u_checker.symbol_iterations.size())
+            fail("case file: clipped count without its symbol");
+          u_checker.add_clipped(int'(number()));
+        end
         "pass": begin
           kind = pass_kind(token());
           iteration = int'(number());
@@ -507,7 +690,11 @@
             fail($sformatf("case file: unknown pass mode %s", mode));
           end
         end
-        "script": return;
+        "script": begin
+          if (u_checker.symbol_clipped.size() != u_checker.symbol_iterations.size())
+            fail("case file: a symbol without its clipped count");
+          return;
+        end
         default: fail($sformatf("case file: unknown item %s", item));
       endcase
     end
@@ -537,9 +724,13 @@
     bit          found;
     longint      fewest;
     longint      most;
+    bit          port;
 
     forever begin
       command = token();
+      port = command inside {"reset", "write", "read", "readset", "dropped", "xreset", "master", "clipped"};
+      if (port)
+        claim_master();
       case (command)
         "": fail("script ends without end");
         "#": void'($fgets(line, file));
@@ -652,9 +843,18 @@
         end
         "watchdog": cycle_limit = number();
         "figure": figure = 1'b1;
+        "clipped": clipped_read(1'b1, int'(number()), "script read");
+        "loadread": begin
+          first = int'(number());
+          load_read(first, int'(number()));
+        end
+        "loadcover": load_cover();
+        "timefill": u_neighbor.u_time.fill = 24'(hex());
         "end": return;
         default: fail($sformatf("unknown script command %s", command));
       endcase
+      if (port)
+        release_master();
     end
   endtask
 
@@ -669,24 +869,35 @@
       fail("no +test=NAME given");
     if ($value$plusargs("cycle_limit=%d", limit))
       cycle_limit = limit;
+    void'($value$plusargs("cases=%s", cases));
 `ifdef TB_LANES_ONE
     // a correction restart drops fewer bins at one lane
-    file = $fopen({"tests/cases/", test, "_lanes1.txt"}, "r");
+    file = $fopen({cases, "/", test, "_lanes1.txt"}, "r");
     if (file == 0)
-      file = $fopen({"tests/cases/", test, ".txt"}, "r");
+      file = $fopen({cases, "/", test, ".txt"}, "r");
 `else
-    file = $fopen({"tests/cases/", test, ".txt"}, "r");
+    file = $fopen({cases, "/", test, ".txt"}, "r");
 `endif
     if (file == 0)
-      fail($sformatf("cannot open tests/cases/%s.txt", test));
+      fail($sformatf("cannot open %s/%s.txt", cases, test));
     load();
     run_script();
     $fclose(file);
 
+    // every load is followed by its read
+    limit = 0;
+    while (clipped_loads_read < u_checker.clipped_loads) begin
+      @(posedge clk);
+      limit++;
+      if (limit > 10000)
+        fail("no read of CLIPPED after the last load");
+    end
+
     repeat (20) @(posedge clk);
     $display("run %s: %0d cycles, %0d symbols, %0d passes, %0d words checked, %0d register writes, %0d reads, %0d resets",
              test, cycle, u_checker.symbols_checked, u_checker.passes_checked, u_checker.words_checked,
              register_writes, register_reads, resets);
+    $display("CLIPPED loaded %0d times, read %0d times", u_checker.clipped_loads, clipped_reads);
     $display("longest register transfer %0d reg_clk cycles, %0d transfers abandoned by reg_rst_n, %0d with fast turnaround",
              u_master.longest, u_master.aborted, u_master.fast_transfers);
     if (figure)
diff -ruN a/tb/tb_checker.sv b/tb/tb_checker.sv
--- a/tb/tb_checker.sv	2026-12-24 14:49:24.749626952 +0000
+++ b/tb/tb_checker.sv	2026-12-24 15:11:37.860433292 +0000
@@ -60,6 +60,7 @@
   int          symbol_first_pass [$];
   int          segment_first [$];
   int          segment_count [$];
+  int          symbol_clipped [$];
 
   function automatic void add_segment(input int symbols);
     segment_first.push_back(symbol_iterations.size());
@@ -72,6 +73,10 @@
     symbol_first_pass.push_back(pass_kind.size());
   endfunction
 
+  function automatic void add_clipped(input int count);
+    symbol_clipped.push_back(count);
+  endfunction
+
   function automatic void add_pass(input int kind, input int iteration, input bit full,
                                    input logic [63:0] signature);
     pass_kind.push_back(kind);
@@ -128,6 +133,19 @@
   bit taken_history [CLIPPER_CYCLES] = '{default: 1'b0};
   bit start_history [CLIPPER_CYCLES] = '{default: 1'b0};
 
+  // CLIPPED as the bench expects it: the value from each change on, with the
+  // cycle of the edge that made it
+  longint  clipped_change_cycle [$] = '{0};
+  int      clipped_change_value [$] = '{0};
+  longint  clipped_loads = 0;
+  longint  clipped_load_ps = -1;
+  longint  clipped_load_cycle = -1;
+
+  // the last residue seen, for reads timed against the load
+  longint  res_edge_ps = -1;
+  int      res_index = -1;
+  bit      res_last_pass = 1'b0;
+
   // progress for the sequencer: symbol, iteration and word of the last word seen
   longint progress [5] = '{-1, -1, -1, -1, -1};
   int     time_word = 0;
@@ -180,8 +198,23 @@
       progress[k] = -1;
   endfunction
 
+  function automatic void clipped_change(input int value);
+    clipped_change_cycle.push_back(cycle);
+    clipped_change_value.push_back(value);
+  endfunction
+
+  // CLIPPED in the cycle that ends at the edge where cycle reads the given count
+  function automatic int clipped_at(input longint access);
+    int value = 0;
+    foreach (clipped_change_cycle[k])
+      if (clipped_change_cycle[k] < access)
+        value = clipped_change_value[k];
+    return value;
+  endfunction
+
   function automatic void abandon();
     active = 1'b0;
+    clipped_change(0);
     sym_word = WORDS;
     res_word = WORDS;
     time_open = 1'b0;
@@ -401,6 +434,8 @@
     int  slot;
     bit  taken;
     bit  taken_start;
+    int  symbol;
+    real now;
 
     slot = int'(cycle % CLIPPER_CYCLES);
     if (!rst_n) begin
@@ -429,11 +464,24 @@
         if (res_mismatches >= MISMATCH_LIMIT)
           fail("residue mismatches");
         progress[2] = key(symbols_done, iteration - 1, res_word);
+        symbol = symbol_base + symbols_done;
+        now = $realtime;
+        res_edge_ps = longint'(now * 1000.0);
+        res_index = res_word;
+        res_last_pass = (symbol < symbol_iterations.size()) && (iteration == symbol_iterations[symbol]);
         res_word++;
         if (res_word == WORDS) begin
           res_mismatches = finish_pass(res_pass, res_signature, res_mismatches);
           if (res_mismatches > 0)
             fail("residue mismatches");
+
+          // CLIPPED loads on this edge after the last time pass of a symbol
+          if (res_last_pass) begin
+            clipped_change(symbol_clipped[symbol]);
+            clipped_loads++;
+            clipped_load_ps = res_edge_ps;
+            clipped_load_cycle = cycle;
+          end
         end
       end
 
diff -ruN a/tb/tb_neighbor_channel.sv b/tb/tb_neighbor_channel.sv
--- a/tb/tb_neighbor_channel.sv	2026-12-24 14:49:24.749040462 +0000
+++ b/tb/tb_neighbor_channel.sv	2026-12-24 15:28:38.515061902 +0000
@@ -38,10 +38,23 @@
   int     restart_armed = -1;
   int     stray_left = 0;
   int     inject_word = -1;
+
+  // a sample returned in place of each zero one, so that every sample can clip
+  logic [23:0] fill = '0;
   bit     stray_start = 1'b0;
   longint passes_in = 0;
   longint passes_out = 0;
 
+  function automatic logic [47:0] filled(input logic [47:0] word);
+    if (fill != '0) begin
+      if (word[23:0] == '0)
+        word[23:0] = fill;
+      if (word[47:24] == '0)
+        word[47:24] = fill;
+    end
+    return word;
+  endfunction
+
   initial begin
     out_valid = 1'b0;
     out_start = 1'b0;
@@ -114,7 +127,7 @@
       end
       out_valid <= (out_index == inject_word) ? 1'bx : 1'b1;
       out_start <= (out_index == 0);
-      out_data  <= memory[out_buffer][(out_index + rotation) % WORDS];
+      out_data  <= filled(memory[out_buffer][(out_index + rotation) % WORDS]);
       out_real  <= !out_stale;
       out_index++;
       if (out_index == WORDS)
