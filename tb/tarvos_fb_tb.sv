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

  always #10.0 reg_clk = ~reg_clk;

  always @(posedge clk) cycle <= cycle + 1;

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
        "script": return;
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

    forever begin
      command = token();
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
        "end": return;
        default: fail($sformatf("unknown script command %s", command));
      endcase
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
`ifdef TB_LANES_ONE
    // a correction restart drops fewer bins at one lane
    file = $fopen({"tests/cases/", test, "_lanes1.txt"}, "r");
    if (file == 0)
      file = $fopen({"tests/cases/", test, ".txt"}, "r");
`else
    file = $fopen({"tests/cases/", test, ".txt"}, "r");
`endif
    if (file == 0)
      fail($sformatf("cannot open tests/cases/%s.txt", test));
    load();
    run_script();
    $fclose(file);

    repeat (20) @(posedge clk);
    $display("run %s: %0d cycles, %0d symbols, %0d passes, %0d words checked, %0d register writes, %0d reads, %0d resets",
             test, cycle, u_checker.symbols_checked, u_checker.passes_checked, u_checker.words_checked,
             register_writes, register_reads, resets);
    $display("longest register transfer %0d reg_clk cycles, %0d transfers abandoned by reg_rst_n, %0d with fast turnaround",
             u_master.longest, u_master.aborted, u_master.fast_transfers);
    if (figure)
      $display("FIGURE symbol_cycles %0d", u_checker.figure_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
