// ----------------------------------------------------------------
// tarvos_fb_tb.sv
// Self-checking frame builder testbench
// ----------------------------------------------------------------

`timescale 1ns/1ps

module tarvos_fb_tb;

`ifdef TB_LANES_ONE
  localparam int LANES = 1;
`else
  localparam int LANES = 2;
`endif

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h044;
  localparam logic [11:0] ADDRESS_CLIPPED = 12'h050;
  localparam logic [31:0] ID_VALUE        = 32'h5446_4201;
  localparam longint      CYCLE_LIMIT     = 2_000_000;
  localparam longint      DROPPED_LIMIT   = 65_535;

  // read-write settings registers and their reset values
  localparam int          SETTINGS = 9;
  localparam logic [11:0] SETTING_ADDRESS [SETTINGS] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
                                                         12'h018, 12'h01C, 12'h020, 12'h024};
  localparam logic [31:0] SETTING_RESET [SETTINGS]   = '{32'h40, 32'h10, 32'h0, 32'h0, 32'h0, 32'h0,
                                                         32'h0, 32'h0, 32'h0};

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  real    period_ns = 9.708;
  logic   clk = 1'b0;
  logic   reg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  localparam longint REG_PERIOD_PS = 20_000;

  always #10.0 reg_clk = ~reg_clk;

  always @(posedge clk) cycle <= cycle + 1;

  // through a real variable, which keeps the fraction of the time unit
  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // last edges of both clocks, for reads timed against a load
  longint clk_edge_ps = -1;
  longint clk_period_ps = 0;
  longint reg_edge_ps = -1;
  longint request_ps = -1;

  always @(posedge clk) begin
    if (clk_edge_ps >= 0)
      clk_period_ps = now_ps() - clk_edge_ps;
    clk_edge_ps = now_ps();
  end

  always @(posedge reg_clk) reg_edge_ps = now_ps();

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        cell_valid;
  logic        cell_ready;
  logic [11:0] cell_i;
  logic [11:0] cell_q;
  logic [1:0]  cell_kind;
  logic [2:0]  cell_const;
  logic        cell_rotated;
  logic        cell_frame_start;
  logic        loop_sym_req;
  logic        loop_sym_valid;
  logic        loop_sym_start;
  logic        loop_sym_final;
  logic        loop_sym_frame;
  logic [47:0] loop_sym_data;
  logic        loop_time_valid;
  logic        loop_time_start;
  logic [47:0] loop_time_data;
  logic        time_real;
  logic        loop_res_valid;
  logic        loop_res_start;
  logic [47:0] loop_res_data;
  logic        loop_corr_valid;
  logic        loop_corr_start;
  logic [47:0] loop_corr_data;
  logic        corr_real;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        enable_clear = 1'b1;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

`ifdef TB_LANES_ONE
  tarvos_fb #(.LANES(1)) dut (
`else
  tarvos_fb dut (
`endif
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cell_valid       (cell_valid),
    .cell_ready       (cell_ready),
    .cell_i           (cell_i),
    .cell_q           (cell_q),
    .cell_kind        (cell_kind),
    .cell_const       (cell_const),
    .cell_rotated     (cell_rotated),
    .cell_frame_start (cell_frame_start),
    .loop_sym_req     (loop_sym_req),
    .loop_sym_valid   (loop_sym_valid),
    .loop_sym_start   (loop_sym_start),
    .loop_sym_final   (loop_sym_final),
    .loop_sym_frame   (loop_sym_frame),
    .loop_sym_data    (loop_sym_data),
    .loop_time_valid  (loop_time_valid),
    .loop_time_start  (loop_time_start),
    .loop_time_data   (loop_time_data),
    .loop_res_valid   (loop_res_valid),
    .loop_res_start   (loop_res_start),
    .loop_res_data    (loop_res_data),
    .loop_corr_valid  (loop_corr_valid),
    .loop_corr_start  (loop_corr_start),
    .loop_corr_data   (loop_corr_data),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // ----------------------------------------------------------------
  // Bench units
  // ----------------------------------------------------------------

  tb_reg_master u_master (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  always @(posedge reg_req) request_ps = now_ps();

  tb_cell_source u_source (
    .clk              (clk),
    .cell_ready       (cell_ready),
    .enable_clear     (enable_clear),
    .cell_valid       (cell_valid),
    .cell_i           (cell_i),
    .cell_q           (cell_q),
    .cell_kind        (cell_kind),
    .cell_const       (cell_const),
    .cell_rotated     (cell_rotated),
    .cell_frame_start (cell_frame_start)
  );

  tb_neighbor #(.LANES(LANES)) u_neighbor (
    .clk             (clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .loop_sym_req    (loop_sym_req),
    .loop_sym_valid  (loop_sym_valid),
    .loop_sym_start  (loop_sym_start),
    .loop_sym_final  (loop_sym_final),
    .loop_sym_data   (loop_sym_data),
    .loop_time_valid (loop_time_valid),
    .loop_time_start (loop_time_start),
    .loop_time_data  (loop_time_data),
    .time_real       (time_real),
    .loop_res_valid  (loop_res_valid),
    .loop_res_start  (loop_res_start),
    .loop_res_data   (loop_res_data),
    .loop_corr_valid (loop_corr_valid),
    .loop_corr_start (loop_corr_start),
    .loop_corr_data  (loop_corr_data),
    .corr_real       (corr_real)
  );

  tb_checker #(.LANES(LANES)) u_checker (
    .clk             (clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .enable_clear    (enable_clear),
    .loop_sym_req    (loop_sym_req),
    .loop_sym_valid  (loop_sym_valid),
    .loop_sym_start  (loop_sym_start),
    .loop_sym_final  (loop_sym_final),
    .loop_sym_frame  (loop_sym_frame),
    .loop_sym_data   (loop_sym_data),
    .loop_time_valid (loop_time_valid),
    .loop_time_start (loop_time_start),
    .time_real       (time_real),
    .loop_res_valid  (loop_res_valid),
    .loop_res_start  (loop_res_start),
    .loop_res_data   (loop_res_data),
    .loop_corr_valid (loop_corr_valid),
    .loop_corr_start (loop_corr_start),
    .corr_real       (corr_real)
  );

  tb_protocol u_protocol (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .cell_ready     (cell_ready),
    .loop_sym_valid (loop_sym_valid),
    .loop_sym_start (loop_sym_start),
    .loop_sym_final (loop_sym_final),
    .loop_sym_frame (loop_sym_frame),
    .loop_res_valid (loop_res_valid),
    .loop_res_start (loop_res_start),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack)
  );

  // ----------------------------------------------------------------
  // Failure, watchdog
  // ----------------------------------------------------------------

  task automatic fail(input string text);
    $display("BENCH FAIL: %s at %0t", text, $time);
    $finish;
  endtask

  longint cycle_limit = CYCLE_LIMIT;

  always @(posedge clk)
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));

  // An unknown loop_time_valid inside a time pass, to see the unknown-value check fail in
  // a four-state simulator
  initial begin : unknown_input
    int word;
    if ($value$plusargs("inject_x_word=%d", word))
      u_neighbor.u_time.inject_word = word;
  end

  // ----------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------

  // Counter preload asked for by the script. Only tb_counter_preload, which the make targets
  // bind in, acts on it, so that the sign-off command's bench stays at the ports.
  string  preload_counter = "";
  longint preload_value = 0;
  bit     preload_pending = 1'b0;

  longint register_writes = 0;
  longint register_reads = 0;

  // The script and the CLIPPED reader share the master. The script holds it
  // for each command that uses the port, a reset included.
  bit master_claimed = 1'b0;

  task automatic claim_master();
    while (master_claimed)
      @(posedge clk);
    master_claimed = 1'b1;
  endtask

  function automatic void release_master();
    master_claimed = 1'b0;
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    if (address == ADDRESS_CONTROL && data[0])
      enable_clear = 1'b0;
    u_master.transfer(1'b1, address, data, unused, ok);
    if (!ok)
      fail($sformatf("write of %03h abandoned", address));
    if (address == ADDRESS_CONTROL && !data[0])
      enable_clear = 1'b1;
    if (address == ADDRESS_DROPPED)
      u_neighbor.clear_dropped();
    register_writes++;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    u_master.transfer(1'b0, address, 32'd0, data, ok);
    if (!ok)
      fail($sformatf("read of %03h abandoned", address));
    register_reads++;
  endtask

  // ----------------------------------------------------------------
  // CLIPPED
  // ----------------------------------------------------------------

  longint clipped_reads = 0;
  longint clipped_loads_read = 0;
  int     load_offsets [int];

  // A read of CLIPPED may return any value that the bench expects in a cycle
  // from the request to the acknowledge. A value from the script must also
  // be that value.
  task automatic clipped_read(input bit given, input int expected, input string what);
    logic [31:0] value;
    longint      first;
    longint      last;
    bit          allowed;

    first = cycle;
    register_read(ADDRESS_CLIPPED, value);
    last = cycle;
    allowed = 1'b0;
    for (longint c = first; c <= last + 1; c++)
      if (value == 32'(u_checker.clipped_at(c)))
        allowed = 1'b1;
    if (!allowed)
      fail($sformatf("%s: CLIPPED %0d, expected %0d", what, value, u_checker.clipped_at(last)));
    if (given && value != 32'(expected))
      fail($sformatf("%s: CLIPPED %0d, expected %0d from the case file", what, value, expected));
    clipped_reads++;
  endtask

  // one read after each load, once the master is free
  initial begin : clipped_reader
    longint loads;
    forever begin
      @(posedge clk);
      if (u_checker.clipped_loads > clipped_loads_read) begin
        loads = u_checker.clipped_loads;
        repeat (20) @(posedge clk);
        claim_master();
        clipped_read(1'b0, 0, "read after a load");
        release_master();
        clipped_loads_read = loads;
      end
    end
  end

  // A read of CLIPPED whose core access is the load cycle plus offset cycles.
  // The request reaches the core through the port register and the launch
  // flop on reg_clk and two synchronizer flops on clk, so the core access is
  // the second clk cycle after the first clk edge that follows the launch
  // edge, one reg_clk cycle after the edge that samples reg_req. reg_req is
  // driven on the falling edge before, because a change on the sampling edge
  // races with it in the simulator. The sampling edge that gives the offset
  // nearest to the target is taken.
  task automatic load_read(input int symbol, input int target);
    int          words = 8192 / LANES;
    int          lead = 48;
    int          iterations;
    int          offset;
    int          best_offset;
    longint      load_ps;
    longint      best_ps;
    longint      first_ps;
    longint      access_ps;
    logic [31:0] value;
    logic [31:0] expected;
    int          held;
    int          loaded;
    bit          fast;

    iterations = u_checker.symbol_iterations[u_checker.symbol_base + symbol];
    u_checker.wait_pass("res", symbol, iterations - 1, (words - lead) * LANES);
    claim_master();
    if (!u_checker.res_last_pass || u_checker.res_index >= words - 1)
      fail($sformatf("load read of symbol %0d: not ahead of the last residue", symbol));
    load_ps = u_checker.res_edge_ps + longint'(words - 1 - u_checker.res_index) * clk_period_ps;

    best_ps = -1;
    best_offset = 0;
    for (longint edge_ps = reg_edge_ps + 2 * REG_PERIOD_PS; edge_ps < load_ps; edge_ps += REG_PERIOD_PS) begin
      first_ps = clk_edge_ps + ((edge_ps + REG_PERIOD_PS - clk_edge_ps) / clk_period_ps + 1) * clk_period_ps;
      access_ps = first_ps + 2 * clk_period_ps;
      if ((access_ps - load_ps) % clk_period_ps != 0)
        fail("load read: clk edges off their grid");
      offset = int'((access_ps - load_ps) / clk_period_ps);
      if (best_ps < 0 || (offset - target) * (offset - target) < (best_offset - target) * (best_offset - target)) begin
        best_ps = edge_ps;
        best_offset = offset;
      end
    end
    if (best_ps < 0)
      fail("load read: no reg_clk edge before the load");

    // with its fast turnaround the master drives reg_req on the next falling edge
    #((best_ps - REG_PERIOD_PS * 3 / 4 - now_ps()) / 1000.0);
    if (reg_req || reg_ack)
      fail("load read: register port not idle");
    fast = u_master.fast;
    u_master.fast = 1'b1;
    register_read(ADDRESS_CLIPPED, value);
    u_master.fast = fast;
    if (request_ps != best_ps - REG_PERIOD_PS / 2)
      fail($sformatf("load read: reg_req rose at %0d ps, planned for %0d ps", request_ps,
                     best_ps - REG_PERIOD_PS / 2));
    if (u_checker.clipped_load_ps != load_ps)
      fail($sformatf("load read: CLIPPED loaded at %0d ps, predicted %0d ps", u_checker.clipped_load_ps,
                     load_ps));
    held = u_checker.clipped_at(u_checker.clipped_load_cycle);
    loaded = u_checker.clipped_at(u_checker.clipped_load_cycle + 1);
    if (held == loaded)
      fail($sformatf("load read of symbol %0d: the load does not change CLIPPED", symbol));
    expected = 32'((best_offset <= 0) ? held : loaded);
    if (value !== expected)
      fail($sformatf("load read of symbol %0d, core access at load cycle %0d: CLIPPED %0d, expected %0d (held %0d, loaded %0d)",
                     symbol, best_offset, value, expected, held, loaded));
    $display("load read of symbol %0d: core access at load cycle %0d, CLIPPED %0d", symbol, best_offset, value);
    load_offsets[best_offset] = load_offsets.exists(best_offset) ? load_offsets[best_offset] + 1 : 1;
    clipped_reads++;
    release_master();
  endtask

  // The offsets reached must straddle the load on both sides.
  task automatic load_cover();
    string text = "";
    bit    early = 1'b0;
    bit    late = 1'b0;
    foreach (load_offsets[offset]) begin
      text = {text, $sformatf(" %0d:%0d", offset, load_offsets[offset])};
      early |= (offset < 0);
      late |= (offset > 1);
    end
    $display("load read offsets%s", text);
    if (!load_offsets.exists(0) || !load_offsets.exists(1) || load_offsets[0] < 2 || load_offsets[1] < 2
        || !early || !late)
      fail("load reads do not reach both sides of the load cycle");
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  longint resets = 0;

  task automatic assert_resets(input string which);
    if (which != "reg") begin
      rst_n = 1'b0;
      enable_clear = 1'b1;
      u_source.abandon();
      u_checker.abandon();
      u_neighbor.core_reset();
    end
    if (which != "core")
      reg_rst_n = 1'b0;
    resets++;
  endtask

  task automatic release_resets();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_reset(input string which, input int length_ns);
    logic [31:0] value;
    if (which != "core" && which != "reg" && which != "both")
      fail($sformatf("unknown reset %s", which));

    // off the clock edge that the script resumed on
    #1.0;
    assert_resets(which);

    // The test inputs are pulsed while both resets hold the design, where they change
    // nothing, so that the clock gates' test enables are exercised.
    if (which == "both") begin
      #20.0;
      scan_en = 1'b1;
      scan_mode = 1'b1;
      scan_in = 8'hFF;
      #20.0;
      scan_en = 1'b0;
      scan_mode = 1'b0;
      scan_in = 8'h00;
      #((length_ns - 40) * 1.0);
    end else begin
      #(length_ns * 1.0);
    end
    release_resets();

    // an access in the first reg_clk cycle after the release
    register_read(ADDRESS_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read %08h after reset", value));
  endtask

  // A write with one or both resets asserted delay_ps after reg_req rises, followed by an
  // access in the first reg_clk cycle after the release and a read of the register. Every
  // other settings register must keep its value, or return to its reset value after a core
  // reset, so that a write that went astray is seen.
  task automatic reset_in_transfer(input string which, input int length_ns, input int delay_ps,
                                   input logic [11:0] address, input logic [31:0] data,
                                   input logic [31:0] reset_value);
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] saved [SETTINGS];
    logic [31:0] expected;
    bit ok;

    for (int r = 0; r < SETTINGS; r++)
      register_read(SETTING_ADDRESS[r], saved[r]);
    register_read(address, old);
    fork
      u_master.transfer(1'b1, address, data, unused, ok);
      begin
        @(posedge reg_req);
        #(delay_ps / 1000.0);
        assert_resets(which);
        #(length_ns * 1.0);
        release_resets();
      end
    join
    register_read(ADDRESS_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read %08h after %s reset in a transfer", value, which));
    register_read(address, value);
    case (which)
      "reg":  ok = (value == old) || (value == data);
      "core": ok = (value == reset_value) || (value == data);
      default: ok = (value == reset_value);
    endcase
    if (!ok)
      fail($sformatf("%s reset %0d ps into a write of %08h to %03h left %08h (before %08h)", which,
                     delay_ps, data, address, value, old));

    for (int r = 0; r < SETTINGS; r++) begin
      if (SETTING_ADDRESS[r] == address)
        continue;
      register_read(SETTING_ADDRESS[r], value);
      expected = (which == "reg") ? saved[r] : SETTING_RESET[r];
      if (value !== expected)
        fail($sformatf("%s reset %0d ps into a write of %08h to %03h left %03h at %08h, expected %08h",
                       which, delay_ps, data, address, SETTING_ADDRESS[r], value, expected));
    end
  endtask

  // ----------------------------------------------------------------
  // Case file
  // ----------------------------------------------------------------

  int    file;
  string test;
  string cases = "tests/cases";
  bit    figure = 1'b0;

  function automatic string token();
    string text;
    if ($fscanf(file, "%s", text) != 1)
      return "";
    return text;
  endfunction

  function automatic longint number();
    longint value;
    if ($fscanf(file, "%d", value) != 1)
      $display("BENCH FAIL: case file: number expected");
    return value;
  endfunction

  function automatic logic [63:0] hex();
    logic [63:0] value;
    if ($fscanf(file, "%h", value) != 1)
      $display("BENCH FAIL: case file: hex value expected");
    return value;
  endfunction

  function automatic int pass_kind(input string name);
    case (name)
      "sym":   return 0;
      "res":   return 1;
      "out":   return 2;
      default: return -1;
    endcase
  endfunction

  // A cell list holds cells, and runs written as "repeat COUNT LENGTH" followed by LENGTH
  // cells, which stand for COUNT cells taken from those LENGTH in turn.
  task automatic load_cells(input int count);
    string       item;
    logic [30:0] block [$];
    int          loaded;
    int          run;
    int          length;

    loaded = 0;
    while (loaded < count) begin
      item = token();
      if (item == "")
        fail("case file ends inside a cell list");
      if (item != "repeat") begin
        if (item.len() != 8)
          fail($sformatf("case file: cell %s", item));
        u_source.add_cell(31'(item.atohex()));
        loaded++;
        continue;
      end
      run = int'(number());
      length = int'(number());
      if (run < 1 || length < 1 || loaded + run > count)
        fail($sformatf("case file: repeat of %0d cells from %0d", run, length));
      block.delete();
      for (int c = 0; c < length; c++)
        block.push_back(31'(hex()));
      for (int c = 0; c < run; c++)
        u_source.add_cell(block[c % length]);
      loaded += run;
    end
  endtask

  task automatic load();
    string item;
    string line;
    int    count;
    int    kind;
    int    iteration;
    string mode;

    forever begin
      item = token();
      if (item == "")
        fail("case file ends before its script");
      if (item.substr(0, 0) == "#") begin
        void'($fgets(line, file));
        continue;
      end
      case (item)
        "rotation": u_neighbor.set_rotation(int'(number()));
        "segment": begin
          void'(number());
          count = int'(number());
          u_source.add_segment(count);
          u_checker.add_segment(int'(number()));
          load_cells(count);
        end
        "symbol": begin
          iteration = int'(number());
          u_checker.add_symbol(iteration, number() != 0);
        end
        "clipped": begin
          if (u_checker.symbol_clipped.size() + 1 != u_checker.symbol_iterations.size())
            fail("case file: clipped count without its symbol");
          u_checker.add_clipped(int'(number()));
        end
        "pass": begin
          kind = pass_kind(token());
          iteration = int'(number());
          mode = token();
          if (kind < 0)
            fail("case file: unknown pass kind");
          if (mode == "full") begin
            u_checker.add_pass(kind, iteration, 1'b1, 64'd0);
            for (int w = 0; w < 4096; w++)
              u_checker.add_word(hex());
          end else if (mode == "sig") begin
            u_checker.add_pass(kind, iteration, 1'b0, hex());
          end else begin
            fail($sformatf("case file: unknown pass mode %s", mode));
          end
        end
        "script": begin
          if (u_checker.symbol_clipped.size() != u_checker.symbol_iterations.size())
            fail("case file: a symbol without its clipped count");
          return;
        end
        default: fail($sformatf("case file: unknown item %s", item));
      endcase
    end
  endtask

  // ----------------------------------------------------------------
  // Script
  // ----------------------------------------------------------------

  function automatic longint saturated(input longint count);
    return (count > DROPPED_LIMIT) ? DROPPED_LIMIT : count;
  endfunction

  task automatic run_script();
    string       command;
    string       text;
    string       line;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] expected;
    int          count;
    int          first;
    int          second;
    int          third;
    bit          found;
    longint      fewest;
    longint      most;
    bit          port;

    forever begin
      command = token();
      port = command inside {"reset", "write", "read", "readset", "dropped", "xreset", "master", "clipped"};
      if (port)
        claim_master();
      case (command)
        "": fail("script ends without end");
        "#": void'($fgets(line, file));
        "reset": begin
          text = token();
          pulse_reset(text, int'(number()));
        end
        "segment": begin
          count = int'(number());
          u_source.start_segment(count);
          u_checker.start_segment(count);
        end
        "write": begin
          address = hex();
          register_write(address[11:0], hex());
        end
        "read": begin
          address = hex();
          expected = hex();
          mask = hex();
          register_read(address[11:0], value);
          if ((value & mask) !== (expected & mask))
            fail($sformatf("read %03h: %08h, expected %08h under mask %08h", address[11:0], value,
                           expected, mask));
        end
        "readset": begin
          address = hex();
          mask = hex();
          count = int'(number());
          register_read(address[11:0], value);
          found = 1'b0;
          for (int k = 0; k < count; k++) begin
            expected = hex();
            if ((value & mask) == (expected & mask))
              found = 1'b1;
          end
          if (!found)
            fail($sformatf("read %03h: %08h, not one of the allowed values", address[11:0], value));
        end
        "dropped": begin
          register_read(ADDRESS_DROPPED, value);
          fewest = saturated(u_neighbor.dropped_certain);
          most = saturated(u_neighbor.dropped_certain + u_neighbor.dropped_uncertain);
          if (value < fewest || value > most)
            fail($sformatf("DROPPED %0d, expected %0d to %0d (%0d to %0d dropped)", value, fewest, most,
                           u_neighbor.dropped_certain,
                           u_neighbor.dropped_certain + u_neighbor.dropped_uncertain));
        end
        "gate": u_source.gate = int'(number());
        "ungate": u_source.gate = -1;
        "waitgate": begin
          count = 0;
          while (!u_source.at_gate()) begin
            @(posedge clk);
            count++;
            if (count > 600000)
              fail($sformatf("cell source never reached cell %0d", u_source.gate));
          end
        end
        "stall": u_source.stall_percent = int'(number());
        "waitpass": begin
          first = int'(number());
          text = token();
          second = int'(number());
          third = int'(number());
          u_checker.wait_pass(text, first, second, third);
        end
        "waitdone": u_checker.wait_done(int'(number()));
        "waitall": u_checker.wait_all();
        "cycles": repeat (int'(number())) @(posedge clk);
        "request": u_neighbor.request(int'(number()));
        "pace": begin
          first = int'(number());
          u_neighbor.pace(first, int'(number()));
        end
        "stray": begin
          text = token();
          first = int'(number());
          u_neighbor.stray(text == "corr", first, number() != 0);
        end
        "restart": begin
          text = token();
          u_neighbor.arm_restart(text == "corr", int'(number()));
        end
        "xreset": begin
          text = token();
          first = int'(number());
          second = int'(number());
          address = hex();
          data = hex();
          reset_in_transfer(text, first, second, address[11:0], data, hex());
        end
        "master": begin
          text = token();
          if (text != "fast" && text != "normal")
            fail($sformatf("unknown master turnaround %s", text));
          u_master.fast = (text == "fast");
        end
        "preload": begin
          preload_counter = token();
          preload_value = number();
          preload_pending = 1'b1;
          count = 0;
          while (preload_pending) begin
            @(posedge clk);
            count++;
            if (count > 4)
              fail($sformatf("no preload of %s in this build", preload_counter));
          end
        end
        "watchdog": cycle_limit = number();
        "figure": figure = 1'b1;
        "clipped": clipped_read(1'b1, int'(number()), "script read");
        "loadread": begin
          first = int'(number());
          load_read(first, int'(number()));
        end
        "loadcover": load_cover();
        "timefill": u_neighbor.u_time.fill = 24'(hex());
        "end": return;
        default: fail($sformatf("unknown script command %s", command));
      endcase
      if (port)
        release_master();
    end
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin : sequencer
    longint limit;

    if (!$value$plusargs("test=%s", test))
      fail("no +test=NAME given");
    if ($value$plusargs("cycle_limit=%d", limit))
      cycle_limit = limit;
    void'($value$plusargs("cases=%s", cases));
`ifdef TB_LANES_ONE
    // a correction restart drops fewer bins at one lane
    file = $fopen({cases, "/", test, "_lanes1.txt"}, "r");
    if (file == 0)
      file = $fopen({cases, "/", test, ".txt"}, "r");
`else
    file = $fopen({cases, "/", test, ".txt"}, "r");
`endif
    if (file == 0)
      fail($sformatf("cannot open %s/%s.txt", cases, test));
    load();
    run_script();
    $fclose(file);

    // every load is followed by its read
    limit = 0;
    while (clipped_loads_read < u_checker.clipped_loads) begin
      @(posedge clk);
      limit++;
      if (limit > 10000)
        fail("no read of CLIPPED after the last load");
    end

    repeat (20) @(posedge clk);
    $display("run %s: %0d cycles, %0d symbols, %0d passes, %0d words checked, %0d register writes, %0d reads, %0d resets",
             test, cycle, u_checker.symbols_checked, u_checker.passes_checked, u_checker.words_checked,
             register_writes, register_reads, resets);
    $display("CLIPPED loaded %0d times, read %0d times", u_checker.clipped_loads, clipped_reads);
    $display("longest register transfer %0d reg_clk cycles, %0d transfers abandoned by reg_rst_n, %0d with fast turnaround",
             u_master.longest, u_master.aborted, u_master.fast_transfers);
    if (figure)
      $display("FIGURE symbol_cycles %0d", u_checker.figure_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
