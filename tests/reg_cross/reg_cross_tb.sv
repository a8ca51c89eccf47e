// ----------------------------------------------------------------
// reg_cross_tb.sv
// Core reset against the register port handshake
// ----------------------------------------------------------------

`timescale 1ns/1ps

// Each trial starts both clocks afresh from full resets, so that it can be repeated with the
// same phase of clk and reg_clk. A trial writes and reads FRAME and drops rst_n at one offset
// from the reg_clk edge that launches one transfer, a write or a read. A decision signal of
// the front end that changes between two rising reg_clk edges has come straight from the
// other clock domain. When it changes within the setup window of an edge, the trial is
// repeated with each flop that it feeds set to the value that the signal held before, as a
// metastable input can resolve.
module reg_cross_tb;

  localparam logic [11:0] ADDRESS_FRAME = 12'h008;
  localparam int          TRANSFERS     = 6;
  localparam bit          WRITES [TRANSFERS] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
  localparam logic [31:0] DATA [TRANSFERS]   = '{32'h22, 32'h0, 32'h33, 32'h0, 32'h55, 32'h0};
  localparam logic [31:0] EXPECTED [TRANSFERS] = '{32'h0, 32'h22, 32'h0, 32'h0, 32'h0, 32'h55};
  localparam int          KINDS         = 2;
  localparam int          RESET_TRANSFER [KINDS] = '{2, 3};
  localparam string       KIND_NAME [KINDS]      = '{"write", "read"};

  localparam longint REG_HALF_PS   = 10_000;
  localparam longint REG_PERIOD_PS = 20_000;
  localparam longint RESET_PS      = 100_000;
  localparam longint WINDOW_PS     = 1_000;
  localparam longint STEP_PS       = 500;
  localparam longint GRID_START_PS = 1_250;
  localparam longint EDGE_LEAD_PS  = 50;
  localparam longint LIMIT_PS      = 10_000_000;
  localparam int     PRINT_LIMIT   = 200;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  real    period_ns = 9.708;
  real    clk_phase_ns = 3.0;
  logic   clk = 1'b0;
  logic   reg_clk = 1'b0;
  bit     clocks_on = 1'b0;
  longint epoch_ps = 0;

  // Both clocks start low at the epoch, reg_clk rising 10 ns after it.
  initial begin
    longint clk_half_ps;
    longint clk_next_ps;
    longint reg_next_ps;
    longint next_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("clk_phase_ns=%f", clk_phase_ns));
    clk_half_ps = longint'(period_ns * 500.0);
    forever begin
      wait (clocks_on);
      clk_next_ps = epoch_ps + longint'(clk_phase_ns * 1000.0);
      reg_next_ps = epoch_ps + REG_HALF_PS;
      forever begin
        next_ps = (clk_next_ps < reg_next_ps) ? clk_next_ps : reg_next_ps;
        #((next_ps - now_ps()) / 1000.0);
        if (!clocks_on)
          break;
        if (next_ps == clk_next_ps) begin
          clk = ~clk;
          clk_next_ps += clk_half_ps;
        end
        if (next_ps == reg_next_ps) begin
          reg_clk = ~reg_clk;
          reg_next_ps += REG_HALF_PS;
        end
      end
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  end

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
  logic        loop_res_valid;
  logic        loop_res_start;
  logic [47:0] loop_res_data;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // The design's default is two lanes. Sign-off's mutant draws take it
  // without parameters, so only the one-lane build sets LANES.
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
    .loop_time_valid  (1'b0),
    .loop_time_start  (1'b0),
    .loop_time_data   (48'd0),
    .loop_res_valid   (loop_res_valid),
    .loop_res_start   (loop_res_start),
    .loop_res_data    (loop_res_data),
    .loop_corr_valid  (1'b0),
    .loop_corr_start  (1'b0),
    .loop_corr_data   (48'd0),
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
  int    trial_failures = 0;
  string trial_name = "setup";
  string trial_texts = "";

  function automatic void fail(input string text);
    failures++;
    trial_failures++;
    if (trial_failures <= 3)
      trial_texts = {trial_texts, pick(trial_failures == 1, "FAIL ", "; "), text};
    if (failures <= PRINT_LIMIT)
      $display("BENCH FAIL: %s: %s at %0.3f ns", trial_name, text, $realtime);
  endfunction

  // strings of unequal length, which a conditional operator would pad
  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition)
      return chosen;
    return other;
  endfunction

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // ----------------------------------------------------------------
  // Front end state
  // ----------------------------------------------------------------

  typedef struct packed {
    logic        done;
    logic        finish;
    logic        idle;
    logic        read_done;
    logic        launch;
    logic        request_q;
    logic        ack_q;
    logic        load_enable_q;
    logic [31:0] read_data_q;
    logic [31:0] read_data;
  } front_t;

  function automatic front_t front_state();
    front_t state;
    state.done          = dut.u_regs.u_front_end.done;
    state.finish        = dut.u_regs.u_front_end.finish;
    state.idle          = dut.u_regs.u_front_end.idle;
    state.read_done     = dut.u_regs.u_front_end.read_done;
    state.launch        = dut.u_regs.u_front_end.launch;
    state.request_q     = dut.u_regs.u_front_end.request_q;
    state.ack_q         = dut.u_regs.u_front_end.ack_q;
    state.load_enable_q = dut.u_regs.u_front_end.load_enable_q;
    state.read_data_q   = dut.u_regs.u_front_end.read_data_q;
    state.read_data     = dut.u_regs.u_front_end.read_data;
    return state;
  endfunction

  // next state of the handshake flops and the read data at a rising edge
  function automatic front_t front_next(input front_t state);
    front_t next = state;
    next.request_q     = state.launch ? 1'b1 : state.finish ? 1'b0 : state.request_q;
    next.ack_q         = state.done ? 1'b1 : state.finish ? 1'b0 : state.ack_q;
    next.load_enable_q = state.launch ? 1'b0 : state.idle ? 1'b1 : state.load_enable_q;
    next.read_data_q   = state.read_done ? state.read_data : state.read_data_q;
    return next;
  endfunction

  // flops that differ: bit 0 request_q, 1 ack_q, 2 load_enable_q, 3 read_data_q
  function automatic logic [3:0] flops_differ(input front_t a, input front_t b);
    return {a.read_data_q !== b.read_data_q, a.load_enable_q !== b.load_enable_q,
            a.ack_q !== b.ack_q, a.request_q !== b.request_q};
  endfunction

  function automatic string flops_text(input logic [3:0] mask, input front_t state);
    string text = "";
    if (mask[0]) text = {text, $sformatf(" request_q=%b", state.request_q)};
    if (mask[1]) text = {text, $sformatf(" ack_q=%b", state.ack_q)};
    if (mask[2]) text = {text, $sformatf(" load_enable_q=%b", state.load_enable_q)};
    if (mask[3]) text = {text, $sformatf(" read_data_q=%h", state.read_data_q)};
    return text;
  endfunction

  // ----------------------------------------------------------------
  // Monitor of the decision signals
  // ----------------------------------------------------------------

  bit     watching = 1'b0;
  longint rise_ps = -1;
  int     edge_index = 0;
  front_t seen;
  front_t before_async;
  bit     async_in_cycle = 1'b0;
  longint async_ps = -1;
  longint deposit_ps = -1;
  longint read_data_ps = -1;
  int     async_changes = 0;
  int     trial_async = 0;

  // the split that a trial saw, and the one that it plants
  int       hit_edge = -1;
  logic [3:0] hit_mask = '0;
  front_t   hit_before;
  front_t   hit_after;
  int       plant_edge = -1;
  logic [3:0] plant_mask = '0;
  front_t   plant_values;

  always @(dut.u_regs.u_front_end.done or dut.u_regs.u_front_end.finish or
           dut.u_regs.u_front_end.idle or dut.u_regs.u_front_end.read_done) begin
    longint now;
    now = now_ps();
    if (watching && now != rise_ps && now != deposit_ps) begin
      if (!async_in_cycle)
        before_async = seen;
      async_in_cycle = 1'b1;
      async_ps = now;
      async_changes++;
      trial_async++;
      if (trial_async == 1 && plant_edge < 0) begin
        $display("monitor: %s: done %b->%b finish %b->%b idle %b->%b read_done %b->%b %0.3f ns after a rising reg_clk edge",
                 trial_name, seen.done, dut.u_regs.u_front_end.done, seen.finish, dut.u_regs.u_front_end.finish,
                 seen.idle, dut.u_regs.u_front_end.idle, seen.read_done, dut.u_regs.u_front_end.read_done,
                 (now - rise_ps) / 1000.0);
        fail("monitor: a decision signal of the front end changed between reg_clk edges");
      end
    end
    seen.done      = dut.u_regs.u_front_end.done;
    seen.finish    = dut.u_regs.u_front_end.finish;
    seen.idle      = dut.u_regs.u_front_end.idle;
    seen.read_done = dut.u_regs.u_front_end.read_done;
  end

  always @(dut.u_regs.u_front_end.read_data) read_data_ps = now_ps();

  // Pre-edge values are read before the flops update, post-edge values 1 ps after. A planted
  // split is deposited then.
  always @(posedge reg_clk) begin
    front_t prior;
    front_t pre;
    front_t post;
    front_t model;
    bit     hit;
    int     edge_now;
    logic [3:0] mismatch;

    rise_ps = now_ps();
    edge_index++;
    edge_now = edge_index;
    if (watching) begin
      pre = front_state();
      hit = async_in_cycle && rise_ps - async_ps < WINDOW_PS;
      prior = pre;
      if (hit) begin
        prior.done      = before_async.done;
        prior.finish    = before_async.finish;
        prior.idle      = before_async.idle;
        prior.read_done = before_async.read_done;
      end
      async_in_cycle = 1'b0;

      // read data stable for a whole reg_clk cycle before it is loaded
      if (pre.read_done === 1'b1 && rise_ps - read_data_ps < REG_PERIOD_PS)
        fail($sformatf("core read data changed to %h %0.3f ns before the reg_clk edge that loads it",
                       pre.read_data, (rise_ps - read_data_ps) / 1000.0));

      #0.001;
      post = front_state();
      model = front_next(pre);
      mismatch = flops_differ(model, post);
      if (mismatch != 0)
        fail($sformatf("front end flops%s, the handshake gives%s", flops_text(mismatch, post),
                       flops_text(mismatch, model)));

      if (hit && hit_edge < 0) begin
        hit_edge = edge_now;
        hit_before = front_next(prior);
        hit_after = post;
        hit_mask = flops_differ(hit_before, post);
        if (plant_edge < 0)
          $display("monitor: %0.3f ns before reg_clk edge %0d, split flops:%s (or%s)",
                 (rise_ps - async_ps) / 1000.0, edge_now, flops_text(hit_mask, hit_before),
                 flops_text(hit_mask, post));
      end

      if (edge_now == plant_edge) begin
        deposit_ps = now_ps();
        if (plant_mask[0]) dut.u_regs.u_front_end.request_q = plant_values.request_q;
        if (plant_mask[1]) dut.u_regs.u_front_end.ack_q = plant_values.ack_q;
        if (plant_mask[2]) dut.u_regs.u_front_end.load_enable_q = plant_values.load_enable_q;
        if (plant_mask[3]) dut.u_regs.u_front_end.read_data_q = plant_values.read_data_q;
      end
    end
  end

  // ----------------------------------------------------------------
  // Transfers and core accesses
  // ----------------------------------------------------------------

  int          current = -1;
  longint      request_ps [TRANSFERS];
  longint      ack_ps [TRANSFERS];
  longint      ack_fall_ps [TRANSFERS];
  logic [31:0] read_value [TRANSFERS];
  int          accesses [TRANSFERS];
  int          accesses_after [TRANSFERS];
  longint      first_access_ps [TRANSFERS];
  logic [31:0] read_words [TRANSFERS][4];
  int          ack_rises [TRANSFERS];

  // the reset under test
  longint      reset_offset_ps = -1;
  int          reset_transfer = -1;
  bit          reset_busy = 1'b0;
  longint      fall_ps = -1;
  longint      core_out_ps = -1;
  string       fall_state = "";
  string       fall_phase = "";
  bit          fall_exposed = 1'b0;
  bit          fall_scenario = 1'b0;
  event        reset_go;

  always @(posedge clk) begin
    int index;
    index = current;
    if (watching && index >= 0 && dut.u_regs.u_file.access === 1'b1) begin
      if (dut.u_regs.u_file.write !== WRITES[index] || dut.u_regs.u_file.address !== ADDRESS_FRAME
          || (WRITES[index] && dut.u_regs.u_file.write_data !== DATA[index]))
        fail($sformatf("core served a %s of %03h (%h) during transfer %0d, a %s of FRAME",
                       pick(dut.u_regs.u_file.write, "write", "read"), dut.u_regs.u_file.address,
                       dut.u_regs.u_file.write_data, index, pick(WRITES[index], "write", "read")));
      if (accesses[index] < 4)
        read_words[index][accesses[index]] = dut.u_regs.u_file.read_word;
      if (accesses[index] == 0)
        first_access_ps[index] = now_ps();
      accesses[index]++;
      if (core_out_ps >= 0 && fall_ps >= 0)
        accesses_after[index]++;
    end
  end

  always @(posedge reg_ack) begin
    int index;
    index = current;
    if (watching && index >= 0) begin
      ack_rises[index]++;
      if (ack_ps[index] < 0)
        ack_ps[index] = now_ps();
    end
  end

  always @(negedge reg_ack) begin
    int index;
    index = current;
    if (watching && index >= 0 && ack_fall_ps[index] < 0)
      ack_fall_ps[index] = now_ps();
  end

  always @(posedge dut.core_rst_n) begin
    if (watching && fall_ps >= 0 && core_out_ps < 0)
      core_out_ps = now_ps();
  end

  // the front end and synchronizers as rst_n falls
  function automatic void capture_fall();
    logic in_q;
    logic request_q;
    logic request_sync;
    logic core_ack;
    logic stage1;
    logic ack_sync;
    logic ack_q;
    longint lead_ps;

    in_q         = dut.u_regs.u_front_end.request_in_q;
    request_q    = dut.u_regs.u_front_end.request_q;
    request_sync = dut.u_regs.request_sync;
    core_ack     = dut.u_regs.ack;
    stage1       = dut.u_regs.u_ack_sync.stage1_q;
    ack_sync     = dut.u_regs.ack_sync;
    ack_q        = dut.u_regs.u_front_end.ack_q;
    fall_state = $sformatf("%b%b%b%b%b%b%b%b", reg_req, in_q, request_q, request_sync, core_ack, stage1,
                           ack_sync, ack_q);
    if (ack_q)
      fall_phase = pick(reg_req, "acknowledge", "finish");
    else if (request_q)
      fall_phase = pick(ack_sync, "acknowledge", pick(core_ack || stage1, "access", "request"));
    else if (reg_req)
      fall_phase = "request";
    else
      fall_phase = pick(ack_sync || core_ack || stage1 || request_sync, "drain", "idle");

    // time to the next rising reg_clk edge
    lead_ps = REG_PERIOD_PS - ((now_ps() - epoch_ps - REG_HALF_PS) % REG_PERIOD_PS);
    fall_exposed = ack_sync && lead_ps < WINDOW_PS;
    fall_scenario = lead_ps == EDGE_LEAD_PS && reg_ack && !reg_req && !in_q && request_q && ack_q && ack_sync;
  endfunction

  initial begin
    forever begin
      @(reset_go);
      reset_busy = 1'b1;
      #(reset_offset_ps / 1000.0);
      capture_fall();
      fall_ps = now_ps();
      rst_n = 1'b0;
      #(RESET_PS / 1000.0);
      rst_n = 1'b1;
      reset_busy = 1'b0;
    end
  end

  // One four-phase transfer. The master drives 1 ns after a rising edge and samples reg_ack
  // at falling edges, clear of the rising edges that move them. ok is 0 when it did not end.
  task automatic transfer(input int index, output bit ok);
    longint start_ps;

    ok = 1'b0;
    @(posedge reg_clk);
    current = index;
    request_ps[index] = now_ps();
    if (index == reset_transfer)
      -> reset_go;
    #1.0;
    reg_req   = 1'b1;
    reg_write = WRITES[index];
    reg_addr  = ADDRESS_FRAME;
    reg_wdata = DATA[index];

    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b1 && now_ps() - request_ps[index] < LIMIT_PS);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for transfer %0d within %0d us", index, LIMIT_PS / 1_000_000));
      return;
    end
    read_value[index] = reg_rdata;
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b0;

    start_ps = now_ps();
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b0 && now_ps() - start_ps < LIMIT_PS);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack of transfer %0d still high %0d us after reg_req fell", index,
                     LIMIT_PS / 1_000_000));
      return;
    end
    ok = 1'b1;
  endtask

  // ----------------------------------------------------------------
  // Trials
  // ----------------------------------------------------------------

  string outcome = "";

  // finishing edge and end of the acknowledge's return, from the trial without a reset
  longint finish_edge_ps [KINDS];
  longint drain_end_ps [KINDS];

  task automatic start_trial(input string name);
    clocks_on = 1'b0;
    watching = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #40.0;

    trial_name = name;
    trial_failures = 0;
    trial_texts = "";
    trial_async = 0;
    current = -1;
    edge_index = 0;
    async_in_cycle = 1'b0;
    deposit_ps = -1;
    hit_edge = -1;
    hit_mask = '0;
    fall_ps = -1;
    core_out_ps = -1;
    fall_state = "";
    fall_phase = "";
    fall_exposed = 1'b0;
    fall_scenario = 1'b0;
    for (int i = 0; i < TRANSFERS; i++) begin
      request_ps[i] = -1;
      ack_ps[i] = -1;
      ack_fall_ps[i] = -1;
      read_value[i] = 'x;
      accesses[i] = 0;
      accesses_after[i] = 0;
      first_access_ps[i] = -1;
      ack_rises[i] = 0;
    end

    epoch_ps = now_ps();
    clocks_on = 1'b1;
    #130.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    seen = front_state();
    watching = 1'b1;
  endtask

  // the transfer that rst_n fell in, from its reg_req rising to the next
  function automatic int hit_transfer();
    int index = -1;
    for (int i = 0; i < TRANSFERS; i++)
      if (request_ps[i] >= 0 && request_ps[i] <= fall_ps)
        index = i;
    return index;
  endfunction

  // checks at the port, and the outcome of the transfer that the reset met
  task automatic close_trial(input bit ended);
    int     hit;
    bit     matched;
    string  ack_text;

    for (int i = 0; i < TRANSFERS && ended; i++) begin
      if (ack_rises[i] > 1)
        fail($sformatf("reg_ack rose %0d times in transfer %0d", ack_rises[i], i));
      if (accesses[i] == 0 || first_access_ps[i] > ack_ps[i])
        fail($sformatf("transfer %0d acknowledged with no core access before it", i));
      if (!WRITES[i]) begin
        matched = 1'b0;
        for (int a = 0; a < accesses[i] && a < 4; a++)
          if (read_value[i] === read_words[i][a])
            matched = 1'b1;
        if (!matched)
          fail($sformatf("read %0d returned %h, which no core access of it read", i, read_value[i]));
      end
      if (fall_ps < 0 || ack_fall_ps[i] < fall_ps || request_ps[i] > core_out_ps) begin
        if (accesses[i] != 1)
          fail($sformatf("transfer %0d clear of the reset had %0d core accesses", i, accesses[i]));
        if (EXPECTED[i] != 0 && read_value[i] !== EXPECTED[i])
          fail($sformatf("read %0d returned %h, expected %h", i, read_value[i], EXPECTED[i]));
      end
    end

    if (reset_offset_ps >= 0 && fall_ps < 0)
      fail("rst_n never fell");

    outcome = "";
    hit = hit_transfer();
    if (fall_ps >= 0 && hit >= 0 && ended) begin
      if (ack_fall_ps[hit] >= 0 && ack_fall_ps[hit] < fall_ps)
        outcome = "ended before the reset";
      else if (ack_ps[hit] < fall_ps)
        outcome = pick(accesses_after[hit] == 0, "ended as usual", "held through the reset, served again");
      else if (core_out_ps < 0 || ack_ps[hit] < core_out_ps)
        outcome = pick(accesses_after[hit] == 0, "other: acknowledged in the reset, not served again",
                       "acknowledged in the reset, served again");
      else
        outcome = pick(accesses_after[hit] > 0, "served after the reset", "other: no access after the reset");
      if (outcome.substr(0, 4) == "other")
        fail($sformatf("transfer %0d: %s", hit, outcome));
      if (hit != reset_transfer)
        outcome = {"+1 ", outcome};
    end

    repeat (4) @(posedge reg_clk);
    wait (!reset_busy);
    watching = 1'b0;
  endtask

  task automatic run_trial(input int kind, input longint offset_ps, input string name);
    bit ok;
    start_trial(name);
    reset_transfer = offset_ps >= 0 ? RESET_TRANSFER[kind] : -1;
    reset_offset_ps = offset_ps;
    for (int i = 0; i < TRANSFERS; i++) begin
      transfer(i, ok);
      if (!ok)
        break;
    end
    close_trial(ok);
  endtask

  // ----------------------------------------------------------------
  // Sweep
  // ----------------------------------------------------------------

  int     trials = 0;
  int     split_trials = 0;
  int     split_failed = 0;
  int     exposed = 0;
  bit     scenario_reached = 1'b0;
  int     phase_trials [string];

  // rows of the outcome table, one per trial
  longint row_offset [$];
  string  row_text [$];

  task automatic print_table(input int kind);
    longint first_ps;
    longint last_ps;
    int     count;

    $display("");
    $display("outcome: rst_n falling in the %s of FRAME (transfer %0d), offset from the reg_clk edge before reg_req rises",
             KIND_NAME[kind], RESET_TRANSFER[kind]);
    $display("  %s%s%s%s%s%s%s", pad("from ns", 10), pad("to ns", 10), pad("trials", 8), pad("phase", 13),
             pad("state", 10), pad("read 3", 10), "outcome (+1: of the next transfer)");
    for (int r = 0; r < row_text.size(); r++) begin
      if (r == 0 || row_text[r] != row_text[r - 1]) begin
        first_ps = row_offset[r];
        count = 0;
      end
      count++;
      last_ps = row_offset[r];
      if (r == row_text.size() - 1 || row_text[r] != row_text[r + 1])
        $display("  %s%s%s%s", pad($sformatf("%0.2f", first_ps / 1000.0), 10),
                 pad($sformatf("%0.2f", last_ps / 1000.0), 10), pad($sformatf("%0d", count), 8), row_text[r]);
    end
    $display("  state: reg_req, request_in_q, request_q, request_sync, core ack, ack stage 1, ack_sync, reg_ack");
    row_offset.delete();
    row_text.delete();
  endtask

  // times from the edge that launched the transfer under test
  function automatic string since(input int kind, input longint time_ps);
    if (time_ps < 0)
      return "none";
    return $sformatf("+%0.2f", (time_ps - request_ps[RESET_TRANSFER[kind]]) / 1000.0);
  endfunction

  function automatic void trial_line(input int kind);
    int hit = hit_transfer();
    if (hit < 0)
      return;
    $display("trial %s: transfer %0d, rst_n fell %s, core out of reset %s, reg_ack rose %s and fell %s, core accesses %0d (%0d after the reset), read 3 %h",
             trial_name, hit, since(kind, fall_ps), since(kind, core_out_ps), since(kind, ack_ps[hit]),
             since(kind, ack_fall_ps[hit]), accesses[hit], accesses_after[hit], read_value[3]);
  endfunction

  // one position of rst_n, then each split that the monitor saw in it
  task automatic sweep_point(input int kind, input longint offset_ps);
    string      name;
    int         edge_seen;
    logic [3:0] mask;
    front_t     prior;
    front_t     after;
    front_t     values;
    string      text;

    name = $sformatf("%s +%0.2f ns", KIND_NAME[kind], offset_ps / 1000.0);
    plant_edge = -1;
    run_trial(kind, offset_ps, name);
    trials++;
    if (fall_exposed)
      exposed++;
    if (fall_scenario) begin
      scenario_reached = 1'b1;
      $display("scenario: %s: reg_ack high, reg_req low, request_q, ack_q and ack_sync high, rst_n %0.2f ns before the finishing edge: %s%s",
               name, EDGE_LEAD_PS / 1000.0, outcome, pick(trial_failures == 0, "", ", FAILED"));
    end
    if (phase_trials.exists(fall_phase))
      phase_trials[fall_phase]++;
    else
      phase_trials[fall_phase] = 1;
    trial_line(kind);
    row_offset.push_back(offset_ps);
    row_text.push_back({pad(fall_phase, 13), pad(fall_state, 10), pad($sformatf("%h", read_value[3][7:0]), 10),
                        trial_failures == 0 ? outcome : trial_texts});
    if (hit_edge < 0)
      return;

    edge_seen = hit_edge;
    mask = hit_mask;
    prior = hit_before;
    after = hit_after;
    for (int combination = 0; combination < (1 << 4); combination++) begin
      if ((combination & ~int'(mask)) != 0 || combination == int'(mask))
        continue;
      // bits set in the combination take the value after the change
      values = after;
      for (int bit_index = 0; bit_index < 4; bit_index++)
        if (mask[bit_index] && !combination[bit_index])
          case (bit_index)
            0: values.request_q = prior.request_q;
            1: values.ack_q = prior.ack_q;
            2: values.load_enable_q = prior.load_enable_q;
            3: values.read_data_q = prior.read_data_q;
          endcase
      text = flops_text(mask, values);
      plant_edge = edge_seen;
      plant_mask = mask;
      plant_values = values;
      run_trial(kind, offset_ps, {name, " split", text});
      plant_edge = -1;
      split_trials++;
      if (hit_edge != edge_seen)
        fail($sformatf("the split trial saw its change at edge %0d, not %0d", hit_edge, edge_seen));
      if (trial_failures > 0)
        split_failed++;
      $display("split: %s at edge %0d:%s: %s", name, edge_seen, text,
               trial_failures == 0 ? outcome : trial_texts);
    end
  endtask

  initial begin
    longint end_ps;
    longint edge_ps;
    int     kind_failures;

    // reference trials, with no reset
    for (int kind = 0; kind < KINDS; kind++) begin
      plant_edge = -1;
      run_trial(kind, -1, $sformatf("%s without reset", KIND_NAME[kind]));
      edge_ps = request_ps[RESET_TRANSFER[kind]];
      finish_edge_ps[kind] = ack_fall_ps[RESET_TRANSFER[kind]] - edge_ps;
      drain_end_ps[kind] = request_ps[RESET_TRANSFER[kind] + 1] - edge_ps + 2 * REG_PERIOD_PS;
      $display("reference %s: reg_req rises at +1.00 ns, reg_ack at +%0.2f ns, reg_ack falls at +%0.2f ns (the finishing edge), the next transfer's edge is at +%0.2f ns",
               KIND_NAME[kind], (ack_ps[RESET_TRANSFER[kind]] - edge_ps) / 1000.0, finish_edge_ps[kind] / 1000.0,
               (request_ps[RESET_TRANSFER[kind] + 1] - edge_ps) / 1000.0);
    end

    // rst_n on a grid over the transfer and 0.05 ns before each rising reg_clk edge
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_failures = failures;
      end_ps = drain_end_ps[kind];
      edge_ps = REG_PERIOD_PS - EDGE_LEAD_PS;
      for (longint offset_ps = GRID_START_PS; offset_ps <= end_ps; offset_ps += STEP_PS) begin
        while (edge_ps < offset_ps && edge_ps <= end_ps) begin
          sweep_point(kind, edge_ps);
          edge_ps += REG_PERIOD_PS;
        end
        sweep_point(kind, offset_ps);
      end
      for (; edge_ps <= end_ps; edge_ps += REG_PERIOD_PS)
        sweep_point(kind, edge_ps);
      print_table(kind);
      $display("%s: %0d failures", KIND_NAME[kind], failures - kind_failures);
      $display("");
    end

    // The monitor must have seen the positions at which a core reset can split the handshake.
    trial_name = "summary";
    $display("monitor: %0d asynchronous changes of done, finish, idle or read_done in %0d trials and %0d split trials",
             async_changes, trials, split_trials);
    $display("monitor: %0d trials with rst_n falling within %0.1f ns before a rising reg_clk edge while ack_sync was high",
             exposed, WINDOW_PS / 1000.0);
    $display("split trials: %0d, failed %0d", split_trials, split_failed);
    foreach (phase_trials[phase])
      $display("phase %s%0d trials", pad(phase, 13), phase_trials[phase]);
    if (!scenario_reached)
      fail("scenario not reached: no trial had rst_n falling 0.05 ns before the finishing edge with reg_ack high and reg_req low");
    if (exposed == 0)
      fail("no trial had rst_n falling within the setup window of an edge while ack_sync was high");
    if (!phase_trials.exists("request") || !phase_trials.exists("access") || !phase_trials.exists("acknowledge")
        || !phase_trials.exists("finish") || !phase_trials.exists("drain"))
      fail("the sweep missed a phase of the transfer");

    if (failures > PRINT_LIMIT)
      $display("%0d failures, the first %0d printed", failures, PRINT_LIMIT);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
