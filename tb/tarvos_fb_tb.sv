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
  localparam logic [11:0] ADDRESS_BIST_START  = 12'h060;
  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h064;
  localparam logic [31:0] BIST_KEY            = 32'h0B15_7E57;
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
  longint port_idle_ps = 0;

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
    port_idle_ps = now_ps();
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    u_master.transfer(1'b0, address, 32'd0, data, ok);
    if (!ok)
      fail($sformatf("read of %03h abandoned", address));
    register_reads++;
    port_idle_ps = now_ps();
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
  // Core access timing
  // ----------------------------------------------------------------

  // first clk edge after a time, from the last edge seen
  function automatic longint clk_edge_after(input longint time_ps);
    longint span = time_ps - clk_edge_ps;
    longint steps = span / clk_period_ps;
    if (span < 0 && span % clk_period_ps != 0)
      steps--;
    return clk_edge_ps + (steps + 1) * clk_period_ps;
  endfunction

  function automatic longint reg_edge_after(input longint time_ps);
    longint span = time_ps - reg_edge_ps;
    longint steps = span / REG_PERIOD_PS;
    if (span < 0 && span % REG_PERIOD_PS != 0)
      steps--;
    return reg_edge_ps + (steps + 1) * REG_PERIOD_PS;
  endfunction

  // The clk edge that ends the core access of a transfer whose request the front end samples
  // at a reg_clk edge, with the latency that load_read assumes. The front end launches a
  // request only once its load enable is back after the transfer before, so a timed
  // transfer is sampled at least PORT_IDLE_EDGES reg_clk edges after the last one ended.
  localparam int PORT_IDLE_EDGES = 6;

  function automatic longint access_edge(input longint sampling_ps);
    return clk_edge_after(sampling_ps + REG_PERIOD_PS) + 2 * clk_period_ps;
  endfunction

  // clk cycle, as the checkers count them, of the edge at a time
  function automatic longint cycle_of_edge(input longint edge_ps);
    return cycle - 1 + (edge_ps - clk_edge_ps) / clk_period_ps;
  endfunction

  // ----------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------

  bit     bist_held = 1'b0;
  longint bist_expected = 0;
  longint bist_start_ps = -1;
  longint bist_read_ps = -1;
  int     bist_target = 0;
  longint bist_activity_ps = -1;
  string  bist_activity = "";
  int     bist_tests = 0;
  longint bist_busy_most = 0;
  longint bist_clear_least = -1;
  int     bist_reads = 0;

  // While a test runs, the datapath takes no cell and sends no loop word. Activity well
  // inside the expected test time fails at once, and later activity once the last cycle
  // read as busy is known.
  always @(posedge clk)
    if (bist_held && bist_activity_ps < 0
        && (cell_ready !== 1'b0 || loop_sym_valid !== 1'b0 || loop_res_valid !== 1'b0)) begin
      bist_activity_ps = now_ps();
      bist_activity = $sformatf("cell_ready %b, loop_sym_valid %b, loop_res_valid %b", cell_ready,
                                loop_sym_valid, loop_res_valid);
      if ((bist_activity_ps - bist_start_ps) / clk_period_ps < bist_expected - 64)
        bist_check_activity(bist_activity_ps, "test");
    end

  task automatic bist_check_activity(input longint until_ps, input string what);
    if (bist_activity_ps >= 0 && bist_activity_ps <= until_ps)
      fail($sformatf("%s during a memory test at %0d ps, %0d cycles after its start", bist_activity,
                     bist_activity_ps, (bist_activity_ps - bist_start_ps) / clk_period_ps));
  endtask

  // a test cut short by a core reset or scan_mode
  task automatic bist_abandon(input string what);
    if (!bist_held)
      return;
    bist_check_activity(now_ps(), what);
    bist_held = 1'b0;
    bist_read_ps = -1;
    u_checker.datapath_abandon();
    u_neighbor.held = 1'b0;
    $display("memory test %0d abandoned by %s %0d cycles after its start", bist_tests, what,
             (now_ps() - bist_start_ps) / clk_period_ps);
  endtask

  // A start write with the fast turnaround, whose request the front end samples at a planned
  // reg_clk edge. With a target, the edge is chosen so that a read can later be placed with
  // its core access exactly target cycles after that of the write.
  task automatic bist_start(input longint expected, input int target);
    longint sampling_ps;
    longint start_ps;
    longint goal_ps;
    longint read_ps;
    longint span;
    bit     fast;

    if (bist_held)
      fail("memory test started while the bench takes one to be running");
    sampling_ps = -1;
    read_ps = -1;
    while (now_ps() < port_idle_ps + PORT_IDLE_EDGES * REG_PERIOD_PS)
      @(posedge reg_clk);
    for (int k = 2; k < 64 && sampling_ps < 0; k++) begin
      start_ps = access_edge(reg_edge_ps + k * REG_PERIOD_PS);
      if (target == 0) begin
        sampling_ps = reg_edge_ps + k * REG_PERIOD_PS;
        break;
      end
      goal_ps = start_ps + longint'(target) * clk_period_ps;
      span = (goal_ps - start_ps) / REG_PERIOD_PS;
      for (longint j = span - 6; j <= span + 6; j++)
        if (read_ps < 0 && access_edge(reg_edge_ps + (k + j) * REG_PERIOD_PS) == goal_ps) begin
          sampling_ps = reg_edge_ps + k * REG_PERIOD_PS;
          read_ps = reg_edge_ps + (k + j) * REG_PERIOD_PS;
        end
    end
    if (sampling_ps < 0)
      fail($sformatf("no start edge lets a read fall %0d cycles after it", target));

    #((sampling_ps - REG_PERIOD_PS * 3 / 4 - now_ps()) / 1000.0);
    fast = u_master.fast;
    u_master.fast = 1'b1;
    register_write(ADDRESS_BIST_START, BIST_KEY);
    u_master.fast = fast;
    if (request_ps != sampling_ps - REG_PERIOD_PS / 2)
      fail($sformatf("start write: reg_req rose at %0d ps, planned for %0d ps", request_ps,
                     sampling_ps - REG_PERIOD_PS / 2));

    bist_start_ps = access_edge(sampling_ps);
    bist_expected = expected;
    bist_read_ps = read_ps;
    bist_target = target;
    bist_activity_ps = -1;
    bist_held = 1'b1;
    bist_tests++;
    u_checker.datapath_hold();
    u_source.abandon();
    u_neighbor.hold_datapath();
  endtask

  // a read of BIST_STATUS and the cycle of its core access after the start's
  task automatic bist_status(output logic [31:0] value, output longint offset);
    while (now_ps() < port_idle_ps + PORT_IDLE_EDGES * REG_PERIOD_PS)
      @(posedge reg_clk);
    register_read(ADDRESS_BIST_STATUS, value);
    offset = (access_edge(reg_edge_after(request_ps)) - bist_start_ps) / clk_period_ps;
    bist_reads++;
  endtask

  // Polls until busy clears and checks that the test took the expected number of cycles:
  // busy must read 1 with the core access up to that many cycles after the start's, and 0
  // from the next cycle on. The reads come every few cycles near the end, and a planned
  // read falls on one exact cycle.
  task automatic bist_wait(input longint limit);
    longint      expected = bist_expected;
    logic [31:0] value;
    longint      offset;
    longint      busy_most = 0;
    longint      clear_least = -1;
    longint      last_busy_ps;
    bit          fast;

    if (!bist_held)
      fail("bistwait without a memory test");
    fast = u_master.fast;
    bist_status(value, offset);
    if (value[0] !== 1'b1)
      fail($sformatf("BIST_STATUS %08h %0d cycles after an accepted start", value, offset));
    busy_most = offset;

    if (bist_read_ps >= 0) begin
      if (now_ps() > bist_read_ps - REG_PERIOD_PS * 3 / 4)
        fail("planned read of BIST_STATUS missed");
      #((bist_read_ps - REG_PERIOD_PS * 3 / 4 - now_ps()) / 1000.0);
      u_master.fast = 1'b1;
      bist_status(value, offset);
      if (request_ps != bist_read_ps - REG_PERIOD_PS / 2 || offset != bist_target)
        fail($sformatf("planned read of BIST_STATUS fell %0d cycles after the start, planned %0d", offset,
                       bist_target));
      $display("memory test %0d: busy %0d at %0d cycles after the start", bist_tests, value[0], offset);
      if (value[0])
        busy_most = offset;
      else
        clear_least = offset;
    end else begin
      while (cycle_of_edge(clk_edge_ps) < cycle_of_edge(bist_start_ps) + expected - 48)
        @(posedge clk);
    end

    u_master.fast = 1'b1;
    while (clear_least < 0) begin
      bist_status(value, offset);
      if ($isunknown(value[1:0]))
        fail($sformatf("BIST_STATUS %08h", value));
      if (value[0]) begin
        busy_most = offset;
        if (offset > expected + limit)
          fail($sformatf("memory test still busy %0d cycles after its start", offset));
      end else begin
        clear_least = offset;
        if (!value[1])
          fail($sformatf("BIST_STATUS %08h: busy clear without done", value));
      end
    end
    u_master.fast = fast;

    last_busy_ps = bist_start_ps + busy_most * clk_period_ps;
    bist_check_activity(last_busy_ps, "end");
    if (busy_most > expected || clear_least <= expected)
      fail($sformatf("memory test busy through %0d and clear from %0d cycles after its start, expected %0d",
                     busy_most, clear_least, expected));
    $display("memory test %0d: busy through %0d, clear from %0d cycles after the start", bist_tests, busy_most,
             clear_least);
    if (busy_most > bist_busy_most)
      bist_busy_most = busy_most;
    if (bist_clear_least < 0 || clear_least < bist_clear_least)
      bist_clear_least = clear_least;

    bist_held = 1'b0;
    bist_read_ps = -1;
    u_checker.datapath_release(cycle_of_edge(last_busy_ps) + 1);
    u_neighbor.release_datapath();
  endtask

  // The test time is exact once the tests bracket it to one cycle.
  task automatic bist_figure();
    if (bist_clear_least != bist_busy_most + 1)
      fail($sformatf("memory test time between %0d and %0d cycles, not one figure", bist_busy_most,
                     bist_clear_least - 1));
    $display("FIGURE bist_cycles %0d", bist_busy_most);
  endtask

  // off the clock edge that the script resumed on
  task automatic set_scan_mode(input logic value);
    #1.0;
    if (value)
      bist_abandon("scan_mode");
    scan_mode = value;
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  longint resets = 0;

  task automatic assert_resets(input string which);
    if (which != "reg") begin
      bist_abandon("rst_n");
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
      port = command inside {"reset", "write", "read", "readset", "dropped", "xreset", "master", "clipped",
                             "biststart", "bistwait"};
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
        "faults": begin
          text = token();
          if (!$value$plusargs("sram_fault=%s", line))
            line = "none";
          if (line != text)
            fail($sformatf("+sram_fault gives %s, the case file %s", line, text));
        end
        "at": begin
          most = number();
          if ($realtime > most)
            fail($sformatf("script late for its step at %0d ns", most));
          #(most - $realtime);
        end
        "biststart": begin
          fewest = number();
          bist_start(fewest, int'(number()));
        end
        "bistwait": bist_wait(number());
        "bistfigure": bist_figure();
        "scanmode": set_scan_mode(number() != 0);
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
    if (bist_tests > 0)
      $display("%0d memory tests started, BIST_STATUS read %0d times", bist_tests, bist_reads);
    if (figure)
      $display("FIGURE symbol_cycles %0d", u_checker.figure_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
