// ----------------------------------------------------------------
// drop_write_tb.sv
// Dropped words around a write to DROPPED
// ----------------------------------------------------------------

`timescale 1ns/1ps

// The bench knows every future clock edge, so it can launch a write over the register port at
// a chosen reg_clk edge and place a dropped inbound word in a chosen clk cycle around the
// write's core access. The core access, the windows' drop flags and the hold-off are read by
// name only to confirm where each word fell, so the bench runs on the RTL alone. The outcome
// is judged at the ports, by reading DROPPED.
module drop_write_tb;

  localparam logic [11:0] ADDRESS_DROPPED = 12'h044;
  localparam int          FIRST_OFFSET    = -6;
  localparam int          LAST_OFFSET     = 3;
  localparam int          OFFSETS         = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int          KINDS           = 3;
  localparam string       KIND_NAME [KINDS] = '{"time", "correction", "both"};
  localparam int          PHASES          = 2;
  localparam string       PHASE_NAME [PHASES] = '{"hold-off", "running"};

  localparam longint REG_FIRST_PS  = 10_000;
  localparam longint REG_PERIOD_PS = 20_000;
  localparam longint CLEARANCE_PS  = 1_000;
  localparam longint LIMIT_PS      = 10_000_000;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  real    period_ns = 9.708;
  real    clk_phase_ns = 3.0;
  longint clk_first_ps;
  longint clk_period_ps;
  logic   clk = 1'b0;
  logic   reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("clk_phase_ns=%f", clk_phase_ns));
    clk_first_ps = longint'(clk_phase_ns * 1000.0);
    clk_period_ps = 2 * longint'(period_ns * 500.0);
    #(clk_first_ps / 1000.0);
    forever begin
      clk = 1'b1;
      #(clk_period_ps / 2000.0);
      clk = 1'b0;
      #(clk_period_ps / 2000.0);
    end
  end

  initial begin
    #(REG_FIRST_PS / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_PS / 2000.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_PS / 2000.0);
    end
  end

  // A delay to a time already past would be taken as a huge unsigned one.
  task automatic wait_until(input longint time_ps);
    if (time_ps > now_ps())
      #((time_ps - now_ps()) / 1000.0);
  endtask

  // rising clk edge n, where edge 0 is the first
  function automatic longint clk_edge_ps(input int n);
    return clk_first_ps + longint'(n) * clk_period_ps;
  endfunction

  // the first rising clk edge after a time
  function automatic int clk_edge_after(input longint time_ps);
    if (time_ps < clk_first_ps)
      return 0;
    return int'((time_ps - clk_first_ps) / clk_period_ps) + 1;
  endfunction

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [7:0]  scan_out;
  logic        cell_ready;
  logic        loop_sym_valid;
  logic        loop_sym_start;
  logic        loop_sym_final;
  logic        loop_sym_frame;
  logic [47:0] loop_sym_data;
  logic        loop_time_valid = 1'b0;
  logic [47:0] loop_time_data = '0;
  logic        loop_res_valid;
  logic        loop_res_start;
  logic [47:0] loop_res_data;
  logic        loop_corr_valid = 1'b0;
  logic [47:0] loop_corr_data = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // The design's default is two lanes, and only the one-lane build sets LANES, as in the
  // testbench.
`ifdef TB_LANES_ONE
  tarvos_fb #(.LANES(1)) dut (
`else
  tarvos_fb dut (
`endif
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .cell_valid       (1'b0),
    .cell_ready       (cell_ready),
    .cell_i           (12'd0),
    .cell_q           (12'd0),
    .cell_kind        (2'd0),
    .cell_const       (3'd0),
    .cell_rotated     (1'b0),
    .cell_frame_start (1'b0),
    .loop_sym_req     (1'b0),
    .loop_sym_valid   (loop_sym_valid),
    .loop_sym_start   (loop_sym_start),
    .loop_sym_final   (loop_sym_final),
    .loop_sym_frame   (loop_sym_frame),
    .loop_sym_data    (loop_sym_data),
    .loop_time_valid  (loop_time_valid),
    .loop_time_start  (1'b0),
    .loop_time_data   (loop_time_data),
    .loop_res_valid   (loop_res_valid),
    .loop_res_start   (loop_res_start),
    .loop_res_data    (loop_res_data),
    .loop_corr_valid  (loop_corr_valid),
    .loop_corr_start  (1'b0),
    .loop_corr_data   (loop_corr_data),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // ----------------------------------------------------------------
  // Failures
  // ----------------------------------------------------------------

  int    failures = 0;
  string trial_name = "setup";

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL: %s: %s at %0.3f ns", trial_name, text, $realtime);
  endfunction

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // ----------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------

  // Values are sampled at the rising edge that ends a cycle, before the flops update, so that
  // each one is credited to the cycle in which it stood.
  int cycle = -1;
  int write_cycles [$];
  int time_bus_cycles [$];
  int correction_bus_cycles [$];
  int time_drop_cycles [$];
  int correction_drop_cycles [$];

  always @(posedge clk) begin
    if (dut.u_regs.u_file.write_access === 1'b1 && dut.u_regs.u_file.address === ADDRESS_DROPPED)
      write_cycles.push_back(cycle);
    if (loop_time_valid === 1'b1)
      time_bus_cycles.push_back(cycle);
    if (loop_corr_valid === 1'b1)
      correction_bus_cycles.push_back(cycle);
    if (dut.u_loop.u_time_window.drop === 1'b1)
      time_drop_cycles.push_back(cycle);
    if (dut.u_loop.u_correct_window.drop === 1'b1)
      correction_drop_cycles.push_back(cycle);
    cycle++;
  end

  function automatic void clear_monitor();
    write_cycles.delete();
    time_bus_cycles.delete();
    correction_bus_cycles.delete();
    time_drop_cycles.delete();
    correction_drop_cycles.delete();
  endfunction

  // ----------------------------------------------------------------
  // Register transfers
  // ----------------------------------------------------------------

  // the first rising reg_clk edge at or after a time
  function automatic longint reg_edge_from(input longint time_ps);
    if (time_ps <= REG_FIRST_PS)
      return REG_FIRST_PS;
    return REG_FIRST_PS + ((time_ps - REG_FIRST_PS + REG_PERIOD_PS - 1) / REG_PERIOD_PS) * REG_PERIOD_PS;
  endfunction

  // One four-phase transfer launched at a rising reg_clk edge. The master drives 1 ns after
  // the edge and samples reg_ack at falling edges.
  task automatic transfer(input longint edge_ps, input bit write, input logic [31:0] data,
                          output logic [31:0] read_value, output bit ok);
    longint start_ps;

    ok = 1'b0;
    read_value = 'x;
    if (edge_ps < now_ps()) begin
      fail("transfer launched at a past edge");
      return;
    end
    wait_until(edge_ps);
    #1.0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = ADDRESS_DROPPED;
    reg_wdata = data;

    start_ps = now_ps();
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b1 && now_ps() - start_ps < LIMIT_PS);
    if (reg_ack !== 1'b1) begin
      fail("no reg_ack");
      return;
    end
    read_value = reg_rdata;
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b0;

    start_ps = now_ps();
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b0 && now_ps() - start_ps < LIMIT_PS);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack still high after reg_req fell");
      return;
    end
    ok = 1'b1;
  endtask

  task automatic write_dropped(output bit ok);
    logic [31:0] unused;
    transfer(reg_edge_from(now_ps() + 1), 1'b1, 32'h0000_ffff, unused, ok);
  endtask

  task automatic read_dropped(output logic [31:0] value, output bit ok);
    transfer(reg_edge_from(now_ps() + 1), 1'b0, '0, value, ok);
  endtask

  // The request reaches the core's synchronizer at the second rising reg_clk edge after the
  // launch edge. A launch edge is taken only where that edge stands clear of every clk edge.
  function automatic longint launch_edge(input longint earliest_ps);
    longint edge_ps = reg_edge_from(earliest_ps);
    longint request_ps;
    longint gap_ps;
    forever begin
      request_ps = edge_ps + 2 * REG_PERIOD_PS;
      gap_ps = clk_edge_ps(clk_edge_after(request_ps)) - request_ps;
      if (gap_ps >= CLEARANCE_PS && clk_period_ps - gap_ps >= CLEARANCE_PS)
        return edge_ps;
      edge_ps += REG_PERIOD_PS;
    end
  endfunction

  function automatic int first_sync_edge(input longint launch_ps);
    return clk_edge_after(launch_ps + 2 * REG_PERIOD_PS);
  endfunction

  // ----------------------------------------------------------------
  // Dropped words
  // ----------------------------------------------------------------

  // One word on one or both inbound buses for the whole of cycle n, without _start. No symbol
  // is ever requested, so both windows stay closed and drop it.
  task automatic drive_word(input int kind, input int n);
    if (clk_edge_ps(n) < now_ps()) begin
      fail($sformatf("word placed in cycle %0d, which has passed", n));
      return;
    end
    wait_until(clk_edge_ps(n));
    #1.0;
    loop_time_valid = (kind != 1);
    loop_time_data  = 48'h5a5_a5a_123_456;
    loop_corr_valid = (kind != 0);
    loop_corr_data  = 48'ha5a_5a5_654_321;
    wait_until(clk_edge_ps(n + 1));
    #1.0;
    loop_time_valid = 1'b0;
    loop_corr_valid = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Trials
  // ----------------------------------------------------------------

  // access cycle minus the first clk edge after the request's edge, from the reference write
  int latency = -1;

  // +place_shift=N moves every word N cycles off its place, so that the bench must report the
  // scenario as not reached
  int place_shift = 0;
  int trials = 0;
  int reached [PHASES][KINDS][OFFSETS];
  int result [PHASES][KINDS][OFFSETS];
  int unwritten [PHASES][KINDS];

  function automatic string join_cycles(input int cycles [$]);
    string text = "";
    foreach (cycles[i])
      text = {text, (i == 0) ? "" : ",", $sformatf("%0d", cycles[i])};
    return (text == "") ? "none" : text;
  endfunction

  // Every trial starts from DROPPED read as 0. With a write it launches the write and drops
  // one word at an offset from the predicted access cycle, and then reads DROPPED.
  task automatic run_trial(input int phase, input int kind, input bit with_write, input int offset);
    bit          ok;
    logic [31:0] value;
    longint      launch_ps;
    int          predicted;
    int          access_cycle;
    int          bus_cycle;
    int          measured;
    int          words;
    int          expected;
    int          bus [$];
    int          drops [$];
    bit          placed;

    trial_name = with_write ? $sformatf("%s %s %0d", PHASE_NAME[phase], KIND_NAME[kind], offset)
                            : $sformatf("%s %s without write", PHASE_NAME[phase], KIND_NAME[kind]);
    write_dropped(ok);
    if (ok)
      read_dropped(value, ok);
    if (!ok)
      return;
    if (value !== 32'd0)
      fail($sformatf("DROPPED read %h after its clear", value));

    clear_monitor();
    launch_ps = launch_edge(now_ps() + 4 * REG_PERIOD_PS);
    predicted = first_sync_edge(launch_ps) + latency;
    fork
      if (with_write) begin
        logic [31:0] unused;
        transfer(launch_ps, 1'b1, 32'h0000_ffff, unused, ok);
      end
      drive_word(kind, predicted + offset + place_shift);
    join
    wait_until(clk_edge_ps(predicted + offset + 12));
    if (!ok)
      return;

    // the scenario, from the design's access and drop signals
    words = (kind == 2) ? 2 : 1;
    if (kind == 1)
      bus = correction_bus_cycles;
    else
      bus = time_bus_cycles;
    if (kind == 2 && join_cycles(correction_bus_cycles) != join_cycles(time_bus_cycles))
      fail($sformatf("the buses held words in cycles %s and %s", join_cycles(time_bus_cycles),
                     join_cycles(correction_bus_cycles)));
    bus_cycle = (bus.size() == 1) ? bus[0] : -1;
    if (bus.size() != 1)
      fail($sformatf("words on the bus in cycles %s, not one", join_cycles(bus)));
    for (int b = 0; b < 2; b++) begin
      if ((b == 0 && kind == 1) || (b == 1 && kind == 0))
        continue;
      if (b == 0)
        drops = time_drop_cycles;
      else
        drops = correction_drop_cycles;
      if (drops.size() != 1 || drops[0] != bus_cycle + 1)
        fail($sformatf("the %s window dropped in cycles %s, not in %0d", KIND_NAME[b], join_cycles(drops),
                       bus_cycle + 1));
    end
    if (((kind == 0) ? correction_drop_cycles.size() : (kind == 1) ? time_drop_cycles.size() : 0) != 0)
      fail("the other window dropped a word");

    placed = 1'b0;
    access_cycle = -1;
    if (with_write) begin
      if (write_cycles.size() != 1)
        fail($sformatf("the write had core accesses in cycles %s, not one", join_cycles(write_cycles)));
      else
        access_cycle = write_cycles[0];
      if (access_cycle != predicted)
        fail($sformatf("core access in cycle %0d, predicted %0d", access_cycle, predicted));
      measured = bus_cycle - access_cycle;
      placed = (access_cycle >= 0 && bus_cycle >= 0 && measured == offset);
      if (!placed)
        fail($sformatf("word on the bus in cycle %0d, %0d from the access, not %0d", bus_cycle, measured, offset));
      if (phase == 0 && dut.u_loop.hold_off_done !== 1'b0)
        fail("the hold-off ended before the trial");
    end else if (write_cycles.size() != 0) begin
      fail($sformatf("core write accesses to DROPPED in cycles %s", join_cycles(write_cycles)));
    end

    // the outcome at the ports
    read_dropped(value, ok);
    if (!ok)
      return;
    expected = (!with_write || offset >= 0) ? words : 0;
    if (value !== expected)
      fail($sformatf("DROPPED read %h, expected %h", value, expected));
    trials++;
    if (with_write) begin
      if (placed)
        reached[phase][kind][offset - FIRST_OFFSET]++;
      result[phase][kind][offset - FIRST_OFFSET] = int'(value);
    end else begin
      unwritten[phase][kind] = int'(value);
    end
    $display("trial %s: access in cycle %0d (predicted %0d), word on the bus in cycle %0d, DROPPED %0d, expected %0d",
             trial_name, access_cycle, predicted, bus_cycle, value, expected);
  endtask

  task automatic run_phase(input int phase);
    for (int kind = 0; kind < KINDS; kind++) begin
      run_trial(phase, kind, 1'b0, 0);
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        run_trial(phase, kind, 1'b1, offset);
    end
  endtask

  task automatic print_table();
    string line;
    $display("");
    $display("outcome: DROPPED read after the write, by the cycle of the dropped word from the cycle of the write's core access");
    line = pad("offset", 8);
    for (int phase = 0; phase < PHASES; phase++)
      for (int kind = 0; kind < KINDS; kind++)
        line = {line, pad($sformatf("%s %s", PHASE_NAME[phase], KIND_NAME[kind]), 22)};
    $display("  %s", line);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      line = pad($sformatf("%0d", offset), 8);
      for (int phase = 0; phase < PHASES; phase++)
        for (int kind = 0; kind < KINDS; kind++)
          line = {line, pad($sformatf("%0d", result[phase][kind][offset - FIRST_OFFSET]), 22)};
      $display("  %s", line);
    end
    line = pad("none", 8);
    for (int phase = 0; phase < PHASES; phase++)
      for (int kind = 0; kind < KINDS; kind++)
        line = {line, pad($sformatf("%0d", unwritten[phase][kind]), 22)};
    $display("  %s", line);
    $display("  none: the same word with no write");
    $display("");
  endtask

  initial begin
    bit          ok;
    logic [31:0] unused;
    longint      launch_ps;
    longint      start_ps;

    for (int phase = 0; phase < PHASES; phase++)
      for (int kind = 0; kind < KINDS; kind++) begin
        unwritten[phase][kind] = -1;
        for (int o = 0; o < OFFSETS; o++) begin
          reached[phase][kind][o] = 0;
          result[phase][kind][o] = -1;
        end
      end

    void'($value$plusargs("place_shift=%d", place_shift));

    // resets
    #130.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    // reference write, which gives the crossing's latency in clk cycles
    trial_name = "reference";
    clear_monitor();
    launch_ps = launch_edge(now_ps() + REG_PERIOD_PS);
    transfer(launch_ps, 1'b1, 32'h0000_ffff, unused, ok);
    if (!ok || write_cycles.size() != 1) begin
      fail($sformatf("reference write with core accesses in cycles %s", join_cycles(write_cycles)));
      $display("BENCH FAIL: %0d failures", failures);
      $finish;
    end
    latency = write_cycles[0] - first_sync_edge(launch_ps);
    $display("reference: the write's core access is in clk cycle %0d, %0d after the first clk edge past the request's second reg_clk edge",
             write_cycles[0], latency);

    run_phase(0);

    trial_name = "hold-off";
    start_ps = now_ps();
    while (dut.u_loop.hold_off_done !== 1'b1 && now_ps() - start_ps < 1_000_000_000)
      @(posedge clk);
    if (dut.u_loop.hold_off_done !== 1'b1)
      fail("the hold-off did not end");
    $display("hold-off: ended at clk cycle %0d", cycle);

    run_phase(1);
    print_table();

    // every offset of every kind must have been placed, in both phases
    trial_name = "summary";
    for (int phase = 0; phase < PHASES; phase++)
      for (int kind = 0; kind < KINDS; kind++)
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
          if (reached[phase][kind][offset - FIRST_OFFSET] == 0)
            fail($sformatf("scenario not reached: no %s word at offset %0d from the write's core access (%s)",
                           KIND_NAME[kind], offset, PHASE_NAME[phase]));
    $display("trials: %0d", trials);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
