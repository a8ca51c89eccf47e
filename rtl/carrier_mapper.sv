// ----------------------------------------------------------------
// carrier_mapper.sv
// Carrier walk, pilots and symbol fill control
// ----------------------------------------------------------------

module carrier_mapper
  import fb_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // cell port
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [11:0] cell_i,
  input  logic [11:0] cell_q,
  input  logic [1:0]  cell_kind,
  input  logic [2:0]  cell_const,
  input  logic        cell_rotated,
  input  logic        cell_frame_start,

  // live settings
  input  logic        enable,
  input  logic        miso_group2,
  input  logic        extended,
  input  logic [2:0]  pattern,
  input  logic        ace_en,
  input  logic        l1ace_en,
  input  logic        tr_en,
  input  logic [7:0]  data_symbols,
  input  logic        closing_en,
  input  logic [11:0] outer_qpsk,
  input  logic [11:0] outer_16qam,
  input  logic [11:0] outer_64qam,
  input  logic [11:0] outer_256qam,
  input  logic [11:0] outer_bpsk,

  // symbol buffers
  input  logic [1:0]  buffer_empty,
  output logic        wr_en,
  output logic        wr_buffer,
  output logic [11:0] wr_word,
  output logic [63:0] wr_data,
  output logic        fill_done,
  output logic        fill_buffer,
  output logic        fill_frame_first,
  output logic        fill_extended,

  // status
  output logic        synchronized,
  output logic        frame_pulse
);

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------

  localparam logic [12:0] K_MAX_NORMAL        = 13'd6816;
  localparam logic [12:0] K_MAX_EXTENDED      = 13'd6912;
  localparam logic [11:0] START_WORD_NORMAL   = 12'd2392;
  localparam logic [11:0] START_WORD_EXTENDED = 12'd2368;
  localparam logic [11:0] AMPLITUDE_CP        = 12'd1365;
  localparam logic [11:0] AMPLITUDE_P2        = 12'd570;
  localparam logic [12:0] K_EXT               = 13'd48;

  typedef enum logic [2:0] {
    STATE_WAIT,
    STATE_SETUP,
    STATE_PRIME,
    STATE_WALK,
    STATE_DRAIN,
    STATE_NULLS,
    STATE_DONE
  } state_t;

  typedef struct packed {
    logic        miso_group2;
    logic        extended;
    logic [2:0]  pattern;
    logic        ace_en;
    logic        l1ace_en;
    logic        tr_en;
    logic [7:0]  data_symbols;
    logic        closing_en;
    logic [11:0] outer_qpsk;
    logic [11:0] outer_16qam;
    logic [11:0] outer_64qam;
    logic [11:0] outer_256qam;
    logic [11:0] outer_bpsk;
  } settings_t;

  // ----------------------------------------------------------------
  // Cell input
  // ----------------------------------------------------------------

  logic        head_valid;
  logic [30:0] head_data;
  logic        head_frame_start;
  logic        frame_accept;
  logic        pop;

  carrier_mapper_skid u_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .cell_valid   (cell_valid),
    .cell_ready   (cell_ready),
    .cell_data    ({cell_frame_start, cell_rotated, cell_const, cell_kind, cell_q, cell_i}),
    .frame_seen   (synchronized),
    .frame_accept (frame_accept),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_data    (head_data)
  );

  assign head_frame_start = head_data[30];

  // ----------------------------------------------------------------
  // Frame settings
  // ----------------------------------------------------------------

  // Settings are taken when a frame start is accepted at the port and
  // applied when that cell begins a symbol, so cells still queued for
  // the previous frame never see them.

  settings_t live;
  settings_t staged_q;
  settings_t active_q;
  state_t    state_q;
  logic      start;
  logic      frame_pulse_q;

  assign live = '{
    miso_group2:  miso_group2,
    extended:     extended,
    pattern:      pattern,
    ace_en:       ace_en,
    l1ace_en:     l1ace_en,
    tr_en:        tr_en,
    data_symbols: data_symbols,
    closing_en:   closing_en,
    outer_qpsk:   outer_qpsk,
    outer_16qam:  outer_16qam,
    outer_64qam:  outer_64qam,
    outer_256qam: outer_256qam,
    outer_bpsk:   outer_bpsk
  };

  logic [1:0] buffer_bit;
  logic       buffer_q;

  assign buffer_bit = buffer_q ? 2'b10 : 2'b01;
  assign start      = (state_q == STATE_WAIT) & head_valid & ((buffer_empty & buffer_bit) != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pulse_q <= 1'b0;
    end else begin
      frame_pulse_q <= frame_accept;
    end
  end

  // The settings load once a frame, so their clock is gated. Like every
  // gate of the mapper, it also opens in reset, so that a simulator that
  // sees no falling reset edge still loads the reset values.
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (frame_accept | (start & head_frame_start) | !rst_n),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_q <= '0;
      active_q <= '0;
    end else begin
      if (frame_accept) begin
        staged_q <= live;
      end
      if (start & head_frame_start) begin
        active_q <= staged_q;
      end
    end
  end

  assign frame_pulse = frame_pulse_q;

  // ----------------------------------------------------------------
  // Symbol constants
  // ----------------------------------------------------------------

  logic [8:0]  symbol_q;
  logic [8:0]  last_symbol;
  logic        p2_symbol;
  logic [12:0] k_max;
  logic [11:0] start_word;
  logic [11:0] last_null_word;
  logic [4:0]  dx_last;
  logic [3:0]  dy_mask;
  logic [3:0]  band_steps;
  logic [11:0] amplitude_sp;
  logic        pn_q;
  logic        closing;
  logic        closing_q;
  logic        p2_set;

  assign p2_symbol      = symbol_q[8:1] == 8'd0;
  assign last_symbol    = (active_q.data_symbols == 8'd0) ? 9'd2 : {1'b0, active_q.data_symbols} + 9'd1;
  assign k_max          = active_q.extended ? K_MAX_EXTENDED : K_MAX_NORMAL;
  assign start_word     = active_q.extended ? START_WORD_EXTENDED : START_WORD_NORMAL;
  assign last_null_word = start_word - 12'd1;

  // The last data symbol of a frame closes it where the frame's setting
  // asks for that, in every pattern but PP6 (code 5) and PP8 (code 7). The
  // closing symbol takes the P2 symbols' reserved set and offset.
  assign closing = active_q.closing_en
                 & (symbol_q == last_symbol)
                 & (active_q.pattern != 3'd5)
                 & (active_q.pattern != 3'd7);
  assign p2_set  = p2_symbol | closing;

  // scattered pilot pattern: Dx - 1, Dy - 1, K_ext / Dx mod 16 and A_SP
  always_comb begin
    case (active_q.pattern)
      3'd0:    {dx_last, dy_mask, band_steps, amplitude_sp} = {5'd2,  4'd3,  4'd0, 12'd683};
      3'd1:    {dx_last, dy_mask, band_steps, amplitude_sp} = {5'd5,  4'd1,  4'd8, 12'd683};
      3'd2:    {dx_last, dy_mask, band_steps, amplitude_sp} = {5'd5,  4'd3,  4'd8, 12'd896};
      3'd3:    {dx_last, dy_mask, band_steps, amplitude_sp} = {5'd11, 4'd1,  4'd4, 12'd896};
      3'd4:    {dx_last, dy_mask, band_steps, amplitude_sp} = {5'd11, 4'd3,  4'd4, 12'd1195};
      3'd5:    {dx_last, dy_mask, band_steps, amplitude_sp} = {5'd23, 4'd1,  4'd2, 12'd1195};
      3'd6:    {dx_last, dy_mask, band_steps, amplitude_sp} = {5'd23, 4'd3,  4'd2, 12'd1195};
      default: {dx_last, dy_mask, band_steps, amplitude_sp} = {5'd5,  4'd15, 4'd8, 12'd1195};
    endcase
  end

  // Extended mode counts the scattered pilot phase from carrier K_ext,
  // K_ext / Dx pilot spacings after carrier 0.
  logic [3:0] phase_steps;
  logic [3:0] phase_start;

  assign phase_steps = active_q.extended ? band_steps : 4'd0;
  assign phase_start = 4'd0 - phase_steps;

  // Reserved carriers of a data symbol follow its scattered pilots:
  // s(l) = Dx ((l + K_ext / Dx) mod Dy), at most 90 (PP8).
  logic [3:0]  shift_steps;
  logic [6:0]  reserved_shift;
  logic [6:0]  p2_offset;
  logic [6:0]  reserved_offset;
  logic [6:0]  reserved_offset_q;

  assign shift_steps     = (symbol_q[3:0] + phase_steps) & dy_mask;
  assign reserved_shift  = 7'(shift_steps * ({2'b00, dx_last} + 7'd1));
  assign p2_offset       = active_q.extended ? 7'(K_EXT) : 7'd0;
  assign reserved_offset = p2_symbol ? p2_offset
                         : closing   ? p2_offset
                         :             reserved_shift;

  // ----------------------------------------------------------------
  // Carrier walk
  // ----------------------------------------------------------------

  // The walk classifies one carrier per cycle into the carrier register,
  // which takes the input cell. Only registered flags reach the stall
  // logic, so the wide counter enables stay off the type decision.

  logic        prime_second_q;
  logic [12:0] carrier_q;
  logic [11:0] word_q;
  logic [2:0]  mod6_q;
  logic [4:0]  dx_pos_q;
  logic [3:0]  dx_count_q;
  logic [10:0] reference_q;

  logic        walking;
  logic        setup;
  logic        prime;
  logic        step;
  logic        cp_hit;
  logic        rc_hit;
  logic        rc_hit_next;
  logic [12:0] carrier_next;
  logic        prior_reserved_q;
  logic        last_carrier;
  logic        edge_carrier;
  logic        scattered;
  logic        band_carrier;
  logic        miso_edge;
  logic        p2_fixed;
  logic        p2_reserved;
  logic        p2_partner;
  logic        data_pilot;
  logic        closing_pilot;
  logic        closing_invert;
  logic        symbol_pilot;
  logic        pilot;
  logic        reserved;
  logic        cell_position;
  logic        invert;
  logic        negative;
  logic [11:0] amplitude;
  logic [11:0] pilot_value;

  assign walking = state_q == STATE_WALK;
  assign setup   = state_q == STATE_SETUP;
  assign prime   = state_q == STATE_PRIME;

  // The walk and carrier registers load on a setup, a step or a null
  // word, which leaves them idle in most cycles while cells trickle in.
  logic walk_clk;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (setup | step | (state_q == STATE_NULLS) | !rst_n),
    .test_enable (scan_en),
    .gclk        (walk_clk)
  );

  carrier_mapper_list #(
    .RESERVED (1'b0)
  ) u_continual (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .restart  (setup),
    .first    (CP_FIRST[active_q.pattern]),
    .count    ({1'b0, active_q.extended ? CP_COUNT_EXTENDED[active_q.pattern] : CP_COUNT_NORMAL[active_q.pattern]}),
    .offset   (7'd0),
    .prime    (prime),
    .advance  (step),
    .carrier      (carrier_q),
    .carrier_next (carrier_next),
    .hit          (cp_hit),
    .hit_next     ()
  );

  carrier_mapper_list #(
    .RESERVED (1'b1)
  ) u_reserved (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .restart  (setup),
    .first    (p2_set ? 9'(RC_DATA_COUNT) : 9'd0),
    .count    (p2_set ? 8'(RC_P2_COUNT) : 8'(RC_DATA_COUNT)),
    .offset   (reserved_offset_q),
    .prime    (prime),
    .advance  (step),
    .carrier      (carrier_q),
    .carrier_next (carrier_next),
    .hit          (rc_hit),
    .hit_next     (rc_hit_next)
  );

  // Carrier type, first match. K_max is a multiple of 3 in both modes,
  // so the P2 edge pilot needs no term of its own.
  assign last_carrier = carrier_q == k_max;
  assign edge_carrier = (carrier_q == 13'd0) | last_carrier;
  assign scattered    = (dx_pos_q == 5'd0) & (((dx_count_q ^ symbol_q[3:0]) & dy_mask) == 4'd0);
  assign data_pilot   = edge_carrier | scattered | cp_hit;

  // frame closing symbol: the edges and every carrier with k mod Dx = 0
  assign closing_pilot  = edge_carrier | (dx_pos_q == 5'd0);
  assign closing_invert = edge_carrier ? symbol_q[0] : dx_count_q[0];
  assign symbol_pilot   = closing_q ? closing_pilot : data_pilot;

  // P2: band and MISO edge pilots, reserved carriers, and the partner
  // pilot of a cell pair (3m + 1, 3m + 2) that a reserved carrier splits
  assign band_carrier = active_q.extended & ((carrier_q < K_EXT) | (carrier_q > K_MAX_EXTENDED - K_EXT));
  always_comb begin
    if (active_q.extended) begin
      miso_edge = (carrier_q == 13'd49) | (carrier_q == 13'd50) | (carrier_q == 13'd6862) | (carrier_q == 13'd6863);
    end else begin
      miso_edge = (carrier_q == 13'd1) | (carrier_q == 13'd2) | (carrier_q == 13'd6814) | (carrier_q == 13'd6815);
    end
  end

  assign p2_fixed    = (mod6_q == 3'd0) | (mod6_q == 3'd3) | band_carrier | miso_edge;
  assign p2_reserved = !p2_fixed & rc_hit;
  assign p2_partner  = !p2_fixed & !rc_hit & ((((mod6_q == 3'd1) | (mod6_q == 3'd4)) & rc_hit_next)
                                             | (((mod6_q == 3'd2) | (mod6_q == 3'd5)) & prior_reserved_q));

  // A P2 reserved carrier with TR off is written as a zero pilot.
  assign pilot         = p2_symbol ? (p2_fixed | p2_partner | (p2_reserved & !active_q.tr_en)) : symbol_pilot;
  assign reserved      = active_q.tr_en & (p2_symbol ? p2_reserved : (!symbol_pilot & rc_hit));
  assign cell_position = !pilot & !reserved;

  // pilot value
  always_comb begin
    if (p2_symbol) begin
      amplitude = p2_reserved ? 12'd0 : AMPLITUDE_P2;
      invert    = mod6_q == 3'd3;
    end else if (closing_q) begin
      amplitude = amplitude_sp;
      invert    = closing_invert;
    end else if (edge_carrier) begin
      amplitude = amplitude_sp;
      invert    = symbol_q[0];
    end else if (scattered) begin
      amplitude = amplitude_sp;
      invert    = dx_count_q[0];
    end else begin
      amplitude = AMPLITUDE_CP;
      invert    = (dx_pos_q == 5'd0) & dx_count_q[0];
    end
  end

  assign negative    = reference_q[0] ^ pn_q ^ (active_q.miso_group2 & invert);
  assign pilot_value = negative ? 12'd0 - amplitude : amplitude;

  // ----------------------------------------------------------------
  // Carrier register and cell take-up
  // ----------------------------------------------------------------

  logic        slot_valid_q;
  logic        slot_cell_q;
  logic        slot_reserved_q;
  logic        slot_odd_q;
  logic        slot_last_q;
  logic [11:0] slot_word_q;
  logic [11:0] slot_pilot_q;
  logic        pair_second_q;
  logic        has_cells_q;
  logic        abandon;
  logic        advance;
  logic        pack_idle;
  logic        null_write;

  // A frame start met after the first cell abandons the symbol, and the
  // same buffer restarts with that cell.
  assign abandon = slot_valid_q & slot_cell_q & head_valid & head_frame_start & has_cells_q;
  assign pop     = slot_valid_q & slot_cell_q & head_valid & !abandon;
  assign advance = slot_valid_q & (!slot_cell_q | pop);
  assign step    = walking & (!slot_valid_q | advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q    <= 1'b0;
      pair_second_q   <= 1'b0;
      has_cells_q     <= 1'b0;
    end else begin
      if (abandon) begin
        slot_valid_q <= 1'b0;
      end else if (step) begin
        slot_valid_q <= 1'b1;
      end else if (advance) begin
        slot_valid_q <= 1'b0;
      end
      if (setup) begin
        pair_second_q <= 1'b0;
        has_cells_q   <= 1'b0;
      end else if (pop) begin
        pair_second_q <= !pair_second_q;
        has_cells_q   <= 1'b1;
      end
    end
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cell_q     <= 1'b0;
      slot_reserved_q <= 1'b0;
      slot_odd_q      <= 1'b0;
      slot_last_q     <= 1'b0;
      slot_word_q     <= '0;
      slot_pilot_q    <= '0;
    end else if (step) begin
      slot_cell_q     <= cell_position;
      slot_reserved_q <= reserved;
      slot_odd_q      <= carrier_q[0];
      slot_last_q     <= last_carrier;
      slot_word_q     <= word_q;
      slot_pilot_q    <= pilot_value;
    end
  end

  // ----------------------------------------------------------------
  // Symbol sequence
  // ----------------------------------------------------------------

  logic fill_done_q;
  logic fill_buffer_q;
  logic fill_frame_first_q;
  logic fill_extended_q;

  assign null_write = state_q == STATE_NULLS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q            <= STATE_WAIT;
      buffer_q           <= 1'b0;
      symbol_q           <= '0;
      pn_q               <= 1'b0;
      closing_q          <= 1'b0;
      reserved_offset_q  <= '0;
      prime_second_q     <= 1'b0;
      fill_done_q        <= 1'b0;
      fill_buffer_q      <= 1'b0;
      fill_frame_first_q <= 1'b0;
      fill_extended_q    <= 1'b0;
    end else begin
      fill_done_q <= 1'b0;
      case (state_q)
        STATE_WAIT: begin
          if (start) begin
            state_q <= STATE_SETUP;
            if (head_frame_start) begin
              symbol_q <= '0;
            end
          end
        end

        STATE_SETUP: begin
          state_q           <= STATE_PRIME;
          prime_second_q    <= 1'b0;
          pn_q              <= (symbol_q < 9'(PN_LENGTH)) ? PN_BITS[symbol_q] : 1'b0;
          closing_q         <= closing;
          reserved_offset_q <= reserved_offset;
        end

        STATE_PRIME: begin
          prime_second_q <= 1'b1;
          if (prime_second_q) begin
            state_q <= STATE_WALK;
          end
        end

        STATE_WALK: begin
          if (abandon) begin
            state_q <= STATE_WAIT;
          end else if (step & last_carrier) begin
            state_q <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (!slot_valid_q & pack_idle) begin
            state_q <= STATE_NULLS;
          end
        end

        STATE_NULLS: begin
          if (word_q == last_null_word) begin
            state_q <= STATE_DONE;
          end
        end

        STATE_DONE: begin
          state_q            <= STATE_WAIT;
          buffer_q           <= !buffer_q;
          symbol_q           <= (symbol_q >= last_symbol) ? 9'd0 : symbol_q + 9'd1;
          fill_done_q        <= 1'b1;
          fill_buffer_q      <= buffer_q;
          fill_frame_first_q <= symbol_q == 9'd0;
          fill_extended_q    <= active_q.extended;
        end

        default: begin
          state_q <= STATE_WAIT;
        end
      endcase
    end
  end

  assign carrier_next = carrier_q + 13'd1;

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_q        <= '0;
      word_q           <= '0;
      mod6_q           <= '0;
      dx_pos_q         <= '0;
      dx_count_q       <= '0;
      reference_q      <= '0;
      prior_reserved_q <= 1'b0;
    end else if (setup) begin
      carrier_q        <= '0;
      word_q           <= start_word;
      mod6_q           <= '0;
      dx_pos_q         <= '0;
      dx_count_q       <= phase_start;
      reference_q      <= active_q.extended ? 11'h7ff : REFERENCE_NORMAL_START;
      prior_reserved_q <= 1'b0;
    end else if (step & !abandon) begin
      carrier_q        <= carrier_next;
      mod6_q           <= (mod6_q == 3'd5) ? 3'd0 : mod6_q + 3'd1;
      reference_q      <= {reference_q[0] ^ reference_q[2], reference_q[10:1]};
      prior_reserved_q <= p2_symbol & p2_reserved;
      if (carrier_q[0] | last_carrier) begin
        word_q <= word_q + 12'd1;
      end
      if (dx_pos_q == dx_last) begin
        dx_pos_q   <= 5'd0;
        dx_count_q <= dx_count_q + 4'd1;
      end else begin
        dx_pos_q <= dx_pos_q + 5'd1;
      end
    end else if (null_write) begin
      word_q <= word_q + 12'd1;
    end
  end

  assign fill_done        = fill_done_q;
  assign fill_buffer      = fill_buffer_q;
  assign fill_frame_first = fill_frame_first_q;
  assign fill_extended    = fill_extended_q;

  // ----------------------------------------------------------------
  // Datapath clock
  // ----------------------------------------------------------------

  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (state_q != STATE_WAIT),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ----------------------------------------------------------------
  // Cell values and word writes
  // ----------------------------------------------------------------

  carrier_mapper_pack u_pack (
    .clk              (clk),
    .gclk             (gclk),
    .rst_n            (rst_n),
    .advance          (advance),
    .flush            (abandon),
    .carrier_cell     (slot_cell_q),
    .carrier_reserved (slot_reserved_q),
    .pair_first       (active_q.miso_group2 & !pair_second_q),
    .pair_second      (active_q.miso_group2 & pair_second_q),
    .carrier_odd      (slot_odd_q),
    .carrier_last     (slot_last_q),
    .carrier_word     (slot_word_q),
    .pilot_value      (slot_pilot_q),
    .cell_data        (head_data[29:0]),
    .p2_symbol        (p2_symbol),
    .ace_en           (active_q.ace_en),
    .l1ace_en         (active_q.l1ace_en),
    .outer_qpsk       (active_q.outer_qpsk),
    .outer_16qam      (active_q.outer_16qam),
    .outer_64qam      (active_q.outer_64qam),
    .outer_256qam     (active_q.outer_256qam),
    .outer_bpsk       (active_q.outer_bpsk),
    .finish           ((state_q == STATE_DRAIN) & !slot_valid_q),
    .null_write       (null_write),
    .buffer           (buffer_q),
    .idle             (pack_idle),
    .wr_en            (wr_en),
    .wr_buffer        (wr_buffer),
    .wr_word          (wr_word),
    .wr_data          (wr_data)
  );

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  logic write_empty;

  null_word u_write_empty (
    .word     (wr_word),
    .extended (active_q.extended),
    .empty    (write_empty)
  );

  // the reset only disables the check
  /* verilator lint_off SYNCASYNCNET */
  null_write_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(wr_en && write_empty))
    else $error("carrier_mapper: write of null word %0d", $sampled(wr_word));
  /* verilator lint_on SYNCASYNCNET */

endmodule
