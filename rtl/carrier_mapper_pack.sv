// ----------------------------------------------------------------
// carrier_mapper_pack.sv
// Cell values, Alamouti pairs and buffer word writes
// ----------------------------------------------------------------

module carrier_mapper_pack (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,

  // carrier from the walk
  input  logic        advance,
  input  logic        flush,
  input  logic        carrier_cell,
  input  logic        carrier_reserved,
  input  logic        pair_first,
  input  logic        pair_second,
  input  logic        carrier_odd,
  input  logic        carrier_last,
  input  logic [11:0] carrier_word,
  input  logic [11:0] pilot_value,
  input  logic [29:0] cell_data,

  // frame settings
  input  logic        p2_symbol,
  input  logic        ace_en,
  input  logic        l1ace_en,
  input  logic [11:0] outer_qpsk,
  input  logic [11:0] outer_16qam,
  input  logic [11:0] outer_64qam,
  input  logic [11:0] outer_256qam,
  input  logic [11:0] outer_bpsk,

  // symbol end
  input  logic        finish,
  // only checked: the null-word phase takes no write slot
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        null_write,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        buffer,
  output logic        idle,

  // buffer write port
  output logic        wr_en,
  output logic        wr_buffer,
  output logic [11:0] wr_word,
  output logic [63:0] wr_data
);

  localparam logic [1:0] PARK_EMPTY   = 2'd0;
  localparam logic [1:0] PARK_WAITING = 2'd1;
  localparam logic [1:0] PARK_READY   = 2'd2;

  localparam logic [7:0] TAG_RESERVED = 8'h03;

  // ----------------------------------------------------------------
  // Written values
  // ----------------------------------------------------------------

  logic [31:0] plain;
  logic [31:0] conjugate;
  logic [31:0] negated_conjugate;
  logic [31:0] hold_plain_q;
  logic [31:0] hold_conjugate_q;
  logic [31:0] value;
  logic        stage_valid_q;
  logic        stage_first_q;
  logic        stage_second_q;
  logic        stage_odd_q;
  logic        stage_last_q;
  logic [11:0] stage_word_q;
  logic [31:0] stage_value_q;
  logic [31:0] stage_resolve_q;

  carrier_mapper_cell u_cell (
    .cell_i            (cell_data[11:0]),
    .cell_q            (cell_data[23:12]),
    .kind              (cell_data[25:24]),
    .constellation     (cell_data[28:26]),
    .rotated           (cell_data[29]),
    .p2_symbol         (p2_symbol),
    .ace_en            (ace_en),
    .l1ace_en          (l1ace_en),
    .outer_qpsk        (outer_qpsk),
    .outer_16qam       (outer_16qam),
    .outer_64qam       (outer_64qam),
    .outer_256qam      (outer_256qam),
    .outer_bpsk        (outer_bpsk),
    .plain             (plain),
    .conjugate         (conjugate),
    .negated_conjugate (negated_conjugate)
  );

  // The second cell of a pair takes conj(e0) from the hold register.
  always_comb begin
    if (carrier_cell & pair_second) begin
      value = hold_conjugate_q;
    end else if (carrier_cell) begin
      value = plain;
    end else if (carrier_reserved) begin
      value = {TAG_RESERVED, 24'd0};
    end else begin
      value = {20'd0, pilot_value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= advance;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first_q       <= 1'b0;
      stage_second_q      <= 1'b0;
      stage_odd_q         <= 1'b0;
      stage_last_q        <= 1'b0;
      stage_word_q        <= '0;
      stage_value_q       <= '0;
      stage_resolve_q     <= '0;
      hold_plain_q     <= '0;
      hold_conjugate_q <= '0;
    end else if (advance) begin
      stage_first_q   <= carrier_cell & pair_first;
      stage_second_q  <= carrier_cell & pair_second;
      stage_odd_q     <= carrier_odd;
      stage_last_q    <= carrier_last;
      stage_word_q    <= carrier_word;
      stage_value_q   <= value;
      stage_resolve_q <= negated_conjugate;
      if (carrier_cell & pair_first) begin
        hold_plain_q     <= plain;
        hold_conjugate_q <= conjugate;
      end
    end
  end

  // ----------------------------------------------------------------
  // Word assembly and the parked word
  // ----------------------------------------------------------------

  // A word whose first-of-pair cell still waits for the second cell of
  // the pair is parked. Only one pair is open at a time, so one parked
  // word is enough, and it is written in a cycle without a word write.

  logic [31:0] low_q;
  logic        low_pending_q;
  logic [63:0] park_data_q;
  logic [11:0] park_word_q;
  logic        park_high_q;
  logic [1:0]  park_state_q;
  logic        complete;
  logic        keep_open;
  logic        resolve_low;
  logic        resolve_park;
  logic        word_write;
  logic        park_write;
  logic        park_close;
  logic [31:0] low_value;
  logic [63:0] word_data;
  logic        any_write;

  assign complete     = stage_valid_q & (stage_odd_q | stage_last_q);
  assign keep_open    = stage_valid_q & stage_odd_q & (stage_first_q | (low_pending_q & !stage_second_q));
  assign resolve_low  = stage_valid_q & stage_odd_q & stage_second_q & low_pending_q;
  assign resolve_park = stage_valid_q & stage_second_q & !resolve_low;
  assign word_write   = complete & !keep_open;
  assign park_write   = (park_state_q == PARK_READY) & !word_write;
  assign park_close   = finish & !stage_valid_q & (park_state_q == PARK_WAITING);
  assign low_value    = resolve_low ? stage_resolve_q : low_q;
  assign word_data    = stage_last_q ? {32'd0, stage_value_q} : {stage_value_q, low_value};
  // The null-word phase keeps its cycles but writes nothing: no pass
  // reads a null word of its own symbol's mode.
  assign any_write    = !flush & (word_write | park_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pending_q <= 1'b0;
      park_state_q  <= PARK_EMPTY;
    end else if (flush) begin
      low_pending_q <= 1'b0;
      park_state_q  <= PARK_EMPTY;
    end else begin
      if (stage_valid_q) begin
        low_pending_q <= !stage_odd_q & !stage_last_q & stage_first_q;
      end
      if (keep_open) begin
        park_state_q <= PARK_WAITING;
      end else if (park_write) begin
        park_state_q <= PARK_EMPTY;
      end else if (resolve_park | park_close) begin
        park_state_q <= PARK_READY;
      end

      // one open pair at a time
      assert (!(keep_open && park_state_q == PARK_WAITING))
        else $error("carrier_mapper_pack: second word parked");
      assert (!(resolve_park && park_state_q != PARK_WAITING))
        else $error("carrier_mapper_pack: pair closed without a parked word");
      assert (!(null_write && (word_write || park_write)))
        else $error("carrier_mapper_pack: null word in a busy cycle");
      assert (!(finish && !stage_valid_q && low_pending_q))
        else $error("carrier_mapper_pack: open pair at symbol end");
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      low_q       <= '0;
      park_data_q <= '0;
      park_word_q <= '0;
      park_high_q <= 1'b0;
    end else begin
      if (stage_valid_q & !stage_odd_q) begin
        low_q <= stage_value_q;
      end
      if (keep_open) begin
        park_data_q <= {stage_value_q, low_q};
        park_word_q <= stage_word_q;
        park_high_q <= stage_first_q;
      end else if (resolve_park | park_close) begin
        if (park_high_q) begin
          park_data_q[63:32] <= resolve_park ? stage_resolve_q : hold_plain_q;
        end else begin
          park_data_q[31:0] <= resolve_park ? stage_resolve_q : hold_plain_q;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Write port
  // ----------------------------------------------------------------

  logic        wr_en_q;
  logic        wr_buffer_q;
  logic [11:0] wr_word_q;
  logic [63:0] wr_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q     <= 1'b0;
      wr_buffer_q <= 1'b0;
    end else begin
      wr_en_q <= any_write;
      if (any_write) begin
        wr_buffer_q <= buffer;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_word_q <= '0;
      wr_data_q <= '0;
    end else if (any_write) begin
      if (word_write) begin
        wr_word_q <= stage_word_q;
        wr_data_q <= word_data;
      end else begin
        wr_word_q <= park_word_q;
        wr_data_q <= park_data_q;
      end
    end
  end

  assign wr_en     = wr_en_q;
  assign wr_buffer = wr_buffer_q;
  assign wr_word   = wr_word_q;
  assign wr_data   = wr_data_q;
  assign idle      = !stage_valid_q & (park_state_q == PARK_EMPTY);

endmodule
