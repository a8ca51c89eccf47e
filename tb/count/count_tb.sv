// ----------------------------------------------------------------
// count_tb.sv
// Mapper counts, written words and null-phase timing
// ----------------------------------------------------------------

`timescale 1ns/1ps

module count_tb;

  // ----------------------------------------------------------------
  // Clock, reset and settings
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic       miso_group2;
  logic       extended;
  logic [2:0] pattern;
  logic       tr_en;
  logic [7:0] data_symbols;
  logic       closing_en;

  // ----------------------------------------------------------------
  // Cell source
  // ----------------------------------------------------------------

  // Cell n after the reset (n from 0) has I = 1 + 37n and Q = -(5 + 91n)
  // in 12 bits, constellation 1 + I[5:4] and kind data, and only cell 0
  // starts a frame. The check script builds the same stream for the model.
  logic        cell_ready;
  logic        start_sent_q;
  logic [11:0] cell_value_q;
  logic [11:0] cell_quadrature_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sent_q      <= 1'b0;
      cell_value_q      <= 12'd1;
      cell_quadrature_q <= 12'd0 - 12'd5;
    end else if (cell_ready) begin
      start_sent_q      <= 1'b1;
      cell_value_q      <= cell_value_q + 12'd37;
      cell_quadrature_q <= cell_quadrature_q - 12'd91;
    end
  end

  // ----------------------------------------------------------------
  // Mapper
  // ----------------------------------------------------------------

  logic        wr_en;
  logic        wr_buffer;
  logic [11:0] wr_word;
  logic [63:0] wr_data;
  logic        fill_done;
  logic        fill_buffer;
  logic        fill_frame_first;
  logic        fill_extended;

  carrier_mapper u_mapper (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cell_valid       (1'b1),
    .cell_ready       (cell_ready),
    .cell_i           (cell_value_q),
    .cell_q           (cell_quadrature_q),
    .cell_kind        (2'd0),
    .cell_const       (3'd1 + {1'b0, cell_value_q[5:4]}),
    .cell_rotated     (1'b0),
    .cell_frame_start (!start_sent_q),
    .enable           (1'b1),
    .miso_group2      (miso_group2),
    .extended         (extended),
    .pattern          (pattern),
    .ace_en           (1'b1),
    .l1ace_en         (1'b0),
    .tr_en            (tr_en),
    .data_symbols     (data_symbols),
    .closing_en       (closing_en),
    .outer_qpsk       (12'd400),
    .outer_16qam      (12'd700),
    .outer_64qam      (12'd1000),
    .outer_256qam     (12'd1300),
    .outer_bpsk       (12'd1000),
    .buffer_empty     (2'b11),
    .wr_en            (wr_en),
    .wr_buffer        (wr_buffer),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .fill_done        (fill_done),
    .fill_buffer      (fill_buffer),
    .fill_frame_first (fill_frame_first),
    .fill_extended    (fill_extended),
    .synchronized     (),
    .frame_pulse      ()
  );

  // ----------------------------------------------------------------
  // Counts and words per symbol
  // ----------------------------------------------------------------

  // Outputs are sampled on the falling edge, half a cycle after every
  // register and gated-clock update of the mapper.
  logic        counting = 1'b0;
  int unsigned config_index;
  int unsigned symbols_wanted;
  int unsigned cycle;
  int unsigned symbol;
  int unsigned cells;
  int unsigned tones;
  int unsigned unchanged;
  int unsigned words;
  int unsigned last_write_cycle;
  int unsigned last_word;

  always @(negedge clk) begin
    if (counting) begin
      cycle = cycle + 1;

      if (wr_en) begin
        words            = words + 1;
        last_write_cycle = cycle;
        last_word        = wr_word;
        if (symbol < symbols_wanted) begin
          $display("WORD %0d %0d %0d %0d %016h", config_index, symbol, wr_word, wr_buffer, wr_data);
        end
        for (int half = 0; half < 2; half++) begin
          case (wr_data[32 * half + 24 +: 2])
            2'd1, 2'd2: cells = cells + 1;
            2'd3:       tones = tones + 1;
            default:    unchanged = unchanged + 1;
          endcase
        end
      end

      if (fill_done) begin
        $display("SYMBOL config=%0d pattern=%0d extended=%0d tr=%0d miso=%0d closing=%0d l=%0d first=%0d cells=%0d tones=%0d unchanged=%0d words=%0d last_word=%0d gap=%0d fill_buffer=%0d",
                 config_index, pattern, extended, tr_en, miso_group2, closing_en, symbol, fill_frame_first,
                 cells, tones, unchanged, words, last_word, cycle - last_write_cycle, fill_buffer);
        symbol    = symbol + 1;
        cells     = 0;
        tones     = 0;
        unchanged = 0;
        words     = 0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Configurations
  // ----------------------------------------------------------------

  // Each line of the file gives pattern code, extended, TR, MISO group 2,
  // data symbols and frame closing. One symbol past the frame is filled to
  // see the symbol index return to 0.
  task automatic run_config(input string line);
    int          fields;
    int unsigned limit;
    int unsigned value_pattern;
    int unsigned value_extended;
    int unsigned value_tr;
    int unsigned value_miso;
    int unsigned value_symbols;
    int unsigned value_closing;

    fields = $sscanf(line, "%d %d %d %d %d %d", value_pattern, value_extended, value_tr, value_miso,
                     value_symbols, value_closing);
    if (fields != 6 || value_pattern > 7 || value_extended > 1 || value_tr > 1 || value_miso > 1
        || value_symbols > 255 || value_closing > 1) begin
      $display("COUNT ERROR bad configuration line: %s", line);
      $fatal(1);
    end

    // reset with the new settings
    counting = 1'b0;
    rst_n    = 1'b0;
    @(negedge clk);
    pattern      = 3'(value_pattern);
    extended     = 1'(value_extended);
    tr_en        = 1'(value_tr);
    miso_group2  = 1'(value_miso);
    data_symbols = 8'(value_symbols);
    closing_en   = 1'(value_closing);
    repeat (3) @(negedge clk);
    cycle            = 0;
    symbol           = 0;
    cells            = 0;
    tones            = 0;
    unchanged        = 0;
    words            = 0;
    last_write_cycle = 0;
    last_word        = 0;
    symbols_wanted   = 2 + ((value_symbols == 0) ? 1 : value_symbols) + 1;
    $display("CONFIG config=%0d pattern=%0d extended=%0d tr=%0d miso=%0d data_symbols=%0d closing=%0d",
             config_index, value_pattern, value_extended, value_tr, value_miso, value_symbols, value_closing);
    counting = 1'b1;
    rst_n    = 1'b1;

    // frame and one more symbol, with a generous time-out
    limit = 12000 * symbols_wanted;
    while (symbol < symbols_wanted && cycle < limit) begin
      @(negedge clk);
    end
    if (symbol < symbols_wanted) begin
      $display("COUNT ERROR config=%0d time-out after %0d cycles, %0d of %0d symbols", config_index, cycle,
               symbol, symbols_wanted);
      $fatal(1);
    end
    config_index = config_index + 1;
  endtask

  string path;
  string line;
  int    file;

  initial begin
    miso_group2    = 1'b0;
    extended       = 1'b0;
    pattern        = 3'd0;
    tr_en          = 1'b0;
    data_symbols   = 8'd1;
    closing_en     = 1'b0;
    config_index   = 0;
    symbols_wanted = 0;

    if (!$value$plusargs("configs=%s", path)) begin
      $display("COUNT ERROR no +configs file given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("COUNT ERROR cannot open %s", path);
      $fatal(1);
    end

    while ($fgets(line, file) != 0) begin
      if (line.len() > 1 && line[0] != "#") begin
        run_config(line);
      end
    end
    $fclose(file);

    $display("COUNT DONE configs=%0d", config_index);
    $finish;
  end

endmodule
