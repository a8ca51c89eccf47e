// ----------------------------------------------------------------
// register_file.sv
// Core registers, counters and access on clk
// ----------------------------------------------------------------

module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // crossing
  input  logic        request_sync,
  output logic        ack,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // settings
  output logic        enable,
  output logic        miso_group2,
  output logic        extended,
  output logic [2:0]  pattern,
  output logic [1:0]  iterations,
  output logic        ace_en,
  output logic        l1ace_en,
  output logic        tr_en,
  output logic [7:0]  data_symbols,
  output logic        closing_en,
  output logic [11:0] clip_level,
  output logic [7:0]  ace_gain,
  output logic [11:0] ace_ext,
  output logic [7:0]  l1_gain,
  output logic [11:0] l1_ext,
  output logic [7:0]  tr_gain,
  output logic [11:0] tr_limit,
  output logic [11:0] outer_qpsk,
  output logic [11:0] outer_16qam,
  output logic [11:0] outer_64qam,
  output logic [11:0] outer_256qam,
  output logic [11:0] outer_bpsk,

  // status
  input  logic        synchronized,
  input  logic        loop_busy,
  input  logic [1:0]  buffer_full,
  input  logic [3:0]  pending_requests,
  input  logic        drop_pulse,
  output logic        drop_clear,
  input  logic        symbol_pulse,
  input  logic        frame_pulse,
  input  logic [13:0] clipped,

  // memory test
  output logic        bist_start_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [7:0]  bist_fails,
  input  logic        bist_first_valid,
  input  logic [2:0]  bist_first_sram,
  input  logic [9:0]  bist_first_address,
  input  logic        bist_first_background,
  input  logic [2:0]  bist_first_element
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME   = 12'h008;
  localparam logic [11:0] ADDRESS_CLIP    = 12'h00C;
  localparam logic [11:0] ADDRESS_ACE     = 12'h010;
  localparam logic [11:0] ADDRESS_L1ACE   = 12'h014;
  localparam logic [11:0] ADDRESS_TR      = 12'h018;
  localparam logic [11:0] ADDRESS_OUTER0  = 12'h01C;
  localparam logic [11:0] ADDRESS_OUTER1  = 12'h020;
  localparam logic [11:0] ADDRESS_OUTER2  = 12'h024;
  localparam logic [11:0] ADDRESS_CLOSING = 12'h02C;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h040;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h044;
  localparam logic [11:0] ADDRESS_SYMBOLS = 12'h048;
  localparam logic [11:0] ADDRESS_FRAMES  = 12'h04C;
  localparam logic [11:0] ADDRESS_CLIPPED = 12'h050;
  localparam logic [11:0] ADDRESS_BIST_START  = 12'h060;
  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h064;
  localparam logic [11:0] ADDRESS_BIST_FIRST  = 12'h068;

  localparam logic [31:0] ID_VALUE        = 32'h5446_4201;
  localparam logic [27:0] BIST_KEY        = 28'hB15_7E57;

  logic        ack_q;
  logic        idle_q;
  logic        access;
  logic        write_access;
  logic        access_clock_enable;
  logic        access_clk;
  logic        read_clk;
  logic [10:0] control_q;
  logic [7:0]  frame_q;
  logic [11:0] clip_q;
  logic [19:0] ace_q;
  logic [19:0] l1ace_q;
  logic [19:0] tr_q;
  logic [23:0] outer0_q;
  logic [23:0] outer1_q;
  logic [11:0] outer2_q;
  logic        closing_q;
  logic [15:0] dropped_q;
  logic [15:0] symbols_q;
  logic [15:0] frames_q;
  logic [31:0] read_word;
  logic [31:0] read_data_q;
  logic        dropped_clear;

  // ----------------------------------------------------------------
  // Access
  // ----------------------------------------------------------------

  // One access per rising edge of the synchronized request. The core
  // acknowledge stays clear through a core reset. The access is taken
  // from idle_q, which the reset clears like the request, and not from
  // the inverted acknowledge, so that a core reset can only close the
  // read data's clock gate and never opens it for a moment.
  assign access       = request_sync & idle_q;
  assign write_access = access & write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q  <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      ack_q  <= request_sync;
      idle_q <= ~request_sync;
    end
  end

  // The gate also opens during reset, so that a simulator that sees no
  // falling reset edge after power-up still loads the reset values.
  assign access_clock_enable = access | ~rst_n;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_clock_enable),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= 11'h040;
      frame_q   <= 8'h10;
      clip_q    <= '0;
      ace_q     <= '0;
      l1ace_q   <= '0;
      tr_q      <= '0;
      outer0_q  <= '0;
      outer1_q  <= '0;
      outer2_q  <= '0;
      closing_q <= 1'b0;
    end else if (write) begin
      if (address == ADDRESS_CONTROL) begin
        control_q <= write_data[10:0];
      end
      if (address == ADDRESS_FRAME) begin
        frame_q <= write_data[7:0];
      end
      if (address == ADDRESS_CLIP) begin
        clip_q <= write_data[11:0];
      end
      if (address == ADDRESS_ACE) begin
        ace_q <= write_data[19:0];
      end
      if (address == ADDRESS_L1ACE) begin
        l1ace_q <= write_data[19:0];
      end
      if (address == ADDRESS_TR) begin
        tr_q <= write_data[19:0];
      end
      if (address == ADDRESS_OUTER0) begin
        outer0_q <= {write_data[27:16], write_data[11:0]};
      end
      if (address == ADDRESS_OUTER1) begin
        outer1_q <= {write_data[27:16], write_data[11:0]};
      end
      if (address == ADDRESS_OUTER2) begin
        outer2_q <= write_data[11:0];
      end
      if (address == ADDRESS_CLOSING) begin
        closing_q <= write_data[0];
      end
    end
  end

  assign enable       = control_q[0];
  assign miso_group2  = control_q[1];
  assign extended     = control_q[2];
  assign pattern      = control_q[5:3];
  assign iterations   = control_q[7:6];
  assign ace_en       = control_q[8];
  assign l1ace_en     = control_q[9];
  assign tr_en        = control_q[10];
  assign data_symbols = frame_q;
  assign closing_en   = closing_q;
  assign clip_level   = clip_q;
  assign ace_gain     = ace_q[7:0];
  assign ace_ext      = ace_q[19:8];
  assign l1_gain      = l1ace_q[7:0];
  assign l1_ext       = l1ace_q[19:8];
  assign tr_gain      = tr_q[7:0];
  assign tr_limit     = tr_q[19:8];
  assign outer_qpsk   = outer0_q[11:0];
  assign outer_16qam  = outer0_q[23:12];
  assign outer_64qam  = outer1_q[11:0];
  assign outer_256qam = outer1_q[23:12];
  assign outer_bpsk   = outer2_q;

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  // a write in the cycle of a drop leaves the count at zero
  assign dropped_clear = write_access & (address == ADDRESS_DROPPED);

  // The counters step a few times a symbol, so their clock is gated on
  // the events, and opens in reset like the access gate.
  logic counter_clk;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (dropped_clear | drop_pulse | symbol_pulse | frame_pulse | ~rst_n),
    .test_enable (scan_en),
    .gclk        (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= '0;
      symbols_q <= '0;
      frames_q  <= '0;
    end else begin
      if (dropped_clear) begin
        dropped_q <= '0;
      end else if (drop_pulse && dropped_q != 16'hFFFF) begin
        dropped_q <= dropped_q + 16'd1;
      end

      if (symbol_pulse) begin
        symbols_q <= symbols_q + 16'd1;
      end

      if (frame_pulse) begin
        frames_q <= frames_q + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Memory test start
  // ----------------------------------------------------------------

  // Bits 31:28 are not decoded, as for every other register.
  assign bist_start_request = write_access && (address == ADDRESS_BIST_START) &&
                              (write_data[27:0] == BIST_KEY);

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  always_comb begin
    read_word = '0;
    case (address)
      ADDRESS_ID:      read_word = ID_VALUE;
      ADDRESS_CONTROL: read_word = {21'd0, control_q};
      ADDRESS_FRAME:   read_word = {24'd0, frame_q};
      ADDRESS_CLIP:    read_word = {20'd0, clip_q};
      ADDRESS_ACE:     read_word = {12'd0, ace_q};
      ADDRESS_L1ACE:   read_word = {12'd0, l1ace_q};
      ADDRESS_TR:      read_word = {12'd0, tr_q};
      ADDRESS_OUTER0:  read_word = {4'd0, outer0_q[23:12], 4'd0, outer0_q[11:0]};
      ADDRESS_OUTER1:  read_word = {4'd0, outer1_q[23:12], 4'd0, outer1_q[11:0]};
      ADDRESS_OUTER2:  read_word = {20'd0, outer2_q};
      ADDRESS_CLOSING: read_word = {31'd0, closing_q};
      ADDRESS_STATUS:  read_word = {24'd0, pending_requests, buffer_full, loop_busy, synchronized};
      ADDRESS_DROPPED: read_word = {16'd0, dropped_q};
      ADDRESS_SYMBOLS: read_word = {16'd0, symbols_q};
      ADDRESS_FRAMES:  read_word = {16'd0, frames_q};
      ADDRESS_CLIPPED: read_word = {18'd0, clipped};
      ADDRESS_BIST_STATUS:
        read_word = {16'd0, bist_fails, 4'd0, bist_refused, |bist_fails, bist_done, bist_busy};
      ADDRESS_BIST_FIRST:
        read_word = {bist_first_valid, 14'd0, bist_first_element, bist_first_background, bist_first_sram,
                     bist_first_address};
      default:         read_word = '0;
    endcase
  end

  // The read data has a gate of its own, closed in reset, so that a core
  // reset never changes it while the front end may be sampling it.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // no reset: loaded only before the acknowledge rises, and sampled by
  // the front end only while it is high
  always_ff @(posedge read_clk) begin
    read_data_q <= read_word;
  end

  assign ack        = ack_q;
  assign read_data  = read_data_q;
  assign drop_clear = dropped_clear;

endmodule
