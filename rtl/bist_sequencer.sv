// ----------------------------------------------------------------
// bist_sequencer.sv
// March C- elements, addresses and compare timing
// ----------------------------------------------------------------

module bist_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        running,
  output logic        finish,

  // requests to both buffers
  output logic        read,
  output logic        write,
  output logic [11:0] word,
  output logic        data_even,
  output logic        data_odd,

  // compare, three cycles after the read
  output logic        compare,
  output logic        expect_even,
  output logic        expect_odd,

  // result, four cycles after the read
  output logic        result,
  output logic [11:0] result_word,
  output logic [2:0]  element,
  output logic        background
);

  localparam logic [11:0] LAST_WORD = 12'hFFF;

  // ----------------------------------------------------------------
  // Element table
  // ----------------------------------------------------------------

  // M0 up w0, M1 up r0 w1, M2 up r1 w0, M3 down r0 w1, M4 down r1 w0, M5 up r0
  logic [2:0] element_q;
  logic       background_q;
  logic       two_ops;
  logic       down;
  logic       read_value;
  logic       write_value;

  assign two_ops     = (element_q != 3'd0) && (element_q != 3'd5);
  assign down        = (element_q == 3'd3) || (element_q == 3'd4);
  assign read_value  = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) || (element_q == 3'd3);

  // ----------------------------------------------------------------
  // Operations
  // ----------------------------------------------------------------

  logic [11:0] word_q;
  logic        phase_q;
  logic        waiting_q;
  logic [1:0]  wait_q;
  logic        issuing;
  logic        word_done;
  logic        element_done;
  logic        element_end;
  logic [2:0]  next_element;
  logic        next_down;

  assign issuing      = running && !waiting_q;
  assign word_done    = issuing && (!two_ops || phase_q);
  assign element_done = word_done && (word_q == (down ? 12'd0 : LAST_WORD));

  // Four idle cycles after each element, so that its last read reaches
  // the result stage before the element and background change.
  assign element_end  = running && waiting_q && (wait_q == 2'd3);
  assign finish       = element_end && (element_q == 3'd5) && background_q;
  assign next_element = (element_q == 3'd5) ? 3'd0 : element_q + 3'd1;
  assign next_down    = (next_element == 3'd3) || (next_element == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q    <= '0;
      background_q <= 1'b0;
      word_q       <= '0;
      phase_q      <= 1'b0;
      waiting_q    <= 1'b0;
      wait_q       <= '0;
    end else if (start) begin
      element_q    <= '0;
      background_q <= 1'b0;
      word_q       <= '0;
      phase_q      <= 1'b0;
      waiting_q    <= 1'b0;
      wait_q       <= '0;
    end else if (running) begin
      if (waiting_q) begin
        wait_q <= wait_q + 2'd1;
        if (element_end) begin
          waiting_q <= 1'b0;
          element_q <= next_element;
          word_q    <= next_down ? LAST_WORD : 12'd0;
          if (element_q == 3'd5) begin
            background_q <= 1'b1;
          end
        end
      end else begin
        phase_q <= two_ops && !phase_q;
        if (element_done) begin
          waiting_q <= 1'b1;
          wait_q    <= '0;
        end else if (word_done) begin
          word_q <= down ? word_q - 12'd1 : word_q + 12'd1;
        end
      end
    end
  end

  assign read       = issuing && (two_ops ? !phase_q : (element_q == 3'd5));
  assign write      = issuing && (two_ops ? phase_q : (element_q == 3'd0));
  assign word       = word_q;

  // checkerboard: bit i of value 0 is (i mod 2) xor (address mod 2)
  assign data_even  = write_value ^ (background_q & word_q[2]);
  assign data_odd   = write_value ^ (background_q & !word_q[2]);

  // ----------------------------------------------------------------
  // Compare and result timing
  // ----------------------------------------------------------------

  logic [3:0] read_q;
  logic [2:0] parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q   <= '0;
      parity_q <= '0;
    end else if (start) begin
      read_q   <= '0;
      parity_q <= '0;
    end else begin
      read_q   <= {read_q[2:0], read};
      parity_q <= {parity_q[1:0], word_q[2]};
    end
  end

  assign compare     = read_q[2];
  assign expect_even = read_value ^ (background_q & parity_q[2]);
  assign expect_odd  = read_value ^ (background_q & !parity_q[2]);

  // The result counter walks the element's words one read behind
  // another, so it names the word whose compare reaches the result stage.
  logic [11:0] result_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word_q <= '0;
    end else if (start) begin
      result_word_q <= '0;
    end else if (element_end) begin
      result_word_q <= next_down ? LAST_WORD : 12'd0;
    end else if (read_q[3]) begin
      result_word_q <= down ? result_word_q - 12'd1 : result_word_q + 12'd1;
    end
  end

  assign result      = read_q[3];
  assign result_word = result_word_q;
  assign element     = element_q;
  assign background  = background_q;

endmodule
