// ----------------------------------------------------------------
// tarvos_fb.sv
// Frame builder top level
// ----------------------------------------------------------------

module tarvos_fb #(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  // connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // cell input
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [11:0] cell_i,
  input  logic [11:0] cell_q,
  input  logic [1:0]  cell_kind,
  input  logic [2:0]  cell_const,
  input  logic        cell_rotated,
  input  logic        cell_frame_start,

  // loop buses
  input  logic        loop_sym_req,
  output logic        loop_sym_valid,
  output logic        loop_sym_start,
  output logic        loop_sym_final,
  output logic        loop_sym_frame,
  output logic [47:0] loop_sym_data,
  input  logic        loop_time_valid,
  input  logic        loop_time_start,
  input  logic [47:0] loop_time_data,
  output logic        loop_res_valid,
  output logic        loop_res_start,
  output logic [47:0] loop_res_data,
  input  logic        loop_corr_valid,
  input  logic        loop_corr_start,
  input  logic [47:0] loop_corr_data,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  // the checks also use the resets in their disable condition
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic front_rst_n;
  logic data_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        data_reset_in;
  logic        bist_select;
  logic        bist_read;
  logic        bist_write;
  logic [11:0] bist_word;
  logic        bist_data_even;
  logic        bist_data_odd;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // A memory test holds the datapath in reset and releases it through
  // its own synchronizer. In scan mode the bypass gives rst_n alone.
  assign data_reset_in = rst_n && !bist_select;

  reset_sync u_data_reset (
    .clk       (clk),
    .rst_n_in  (data_reset_in),
    .scan_mode (scan_mode),
    .rst_n_out (data_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (front_rst_n)
  );

  // Chains are stitched in the layout, which drives scan_out.
  assign scan_out = 8'd0;

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  logic        enable;
  logic        miso_group2;
  logic        extended;
  logic [2:0]  pattern;
  logic [1:0]  iterations;
  logic        ace_en;
  logic        l1ace_en;
  logic        tr_en;
  logic [7:0]  data_symbols;
  logic        closing_en;
  logic [11:0] clip_level;
  logic [7:0]  ace_gain;
  logic [11:0] ace_ext;
  logic [7:0]  l1_gain;
  logic [11:0] l1_ext;
  logic [7:0]  tr_gain;
  logic [11:0] tr_limit;
  logic [11:0] outer_qpsk;
  logic [11:0] outer_16qam;
  logic [11:0] outer_64qam;
  logic [11:0] outer_256qam;
  logic [11:0] outer_bpsk;

  logic        synchronized;
  logic        frame_pulse;
  logic        loop_busy;
  logic [1:0]  buffer_full;
  logic [3:0]  pending_requests;
  logic        drop_pulse;
  logic        drop_clear;
  logic        symbol_pulse;
  logic        clip_load;
  logic [13:0] clipped;

  logic        bist_start_request;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_refused;
  logic [7:0]  bist_fails;
  logic        bist_first_valid;
  logic [2:0]  bist_first_sram;
  logic [9:0]  bist_first_address;
  logic        bist_first_background;
  logic [2:0]  bist_first_element;

  // The datapath's reset asserts part way into the first cycle of a
  // test, through clear arcs that timing does not follow, so its status
  // and events reach the register file through a timed mask on busy.
  logic        status_open;

  assign status_open = !bist_busy;

  register_port u_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .reg_clk               (reg_clk),
    .reg_rst_n             (front_rst_n),
    .scan_en               (scan_en),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .enable                (enable),
    .miso_group2           (miso_group2),
    .extended              (extended),
    .pattern               (pattern),
    .iterations            (iterations),
    .ace_en                (ace_en),
    .l1ace_en              (l1ace_en),
    .tr_en                 (tr_en),
    .data_symbols          (data_symbols),
    .closing_en            (closing_en),
    .clip_level            (clip_level),
    .ace_gain              (ace_gain),
    .ace_ext               (ace_ext),
    .l1_gain               (l1_gain),
    .l1_ext                (l1_ext),
    .tr_gain               (tr_gain),
    .tr_limit              (tr_limit),
    .outer_qpsk            (outer_qpsk),
    .outer_16qam           (outer_16qam),
    .outer_64qam           (outer_64qam),
    .outer_256qam          (outer_256qam),
    .outer_bpsk            (outer_bpsk),
    .synchronized          (synchronized && status_open),
    .loop_busy             (loop_busy && status_open),
    .buffer_full           (buffer_full & {2{status_open}}),
    .pending_requests      (pending_requests & {4{status_open}}),
    .drop_pulse            (drop_pulse && status_open),
    .drop_clear            (drop_clear),
    .symbol_pulse          (symbol_pulse && status_open),
    .frame_pulse           (frame_pulse && status_open),
    .clipped               (clipped & {14{status_open}}),
    .bist_start_request    (bist_start_request),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_refused          (bist_refused),
    .bist_fails            (bist_fails),
    .bist_first_valid      (bist_first_valid),
    .bist_first_sram       (bist_first_sram),
    .bist_first_address    (bist_first_address),
    .bist_first_background (bist_first_background),
    .bist_first_element    (bist_first_element)
  );

  // ----------------------------------------------------------------
  // Carrier mapper
  // ----------------------------------------------------------------

  logic [1:0]  buffer_empty;
  logic        mapper_wr_en;
  logic        mapper_wr_buffer;
  logic [11:0] mapper_wr_word;
  logic [63:0] mapper_wr_data;
  logic        fill_done;
  logic        fill_buffer;
  logic        fill_frame_first;
  logic        fill_extended;

  carrier_mapper u_mapper (
    .clk              (clk),
    .rst_n            (data_rst_n),
    .scan_en          (scan_en),
    .cell_valid       (cell_valid),
    .cell_ready       (cell_ready),
    .cell_i           (cell_i),
    .cell_q           (cell_q),
    .cell_kind        (cell_kind),
    .cell_const       (cell_const),
    .cell_rotated     (cell_rotated),
    .cell_frame_start (cell_frame_start),
    .enable           (enable),
    .miso_group2      (miso_group2),
    .extended         (extended),
    .pattern          (pattern),
    .ace_en           (ace_en),
    .l1ace_en         (l1ace_en),
    .tr_en            (tr_en),
    .data_symbols     (data_symbols),
    .closing_en       (closing_en),
    .outer_qpsk       (outer_qpsk),
    .outer_16qam      (outer_16qam),
    .outer_64qam      (outer_64qam),
    .outer_256qam     (outer_256qam),
    .outer_bpsk       (outer_bpsk),
    .buffer_empty     (buffer_empty),
    .wr_en            (mapper_wr_en),
    .wr_buffer        (mapper_wr_buffer),
    .wr_word          (mapper_wr_word),
    .wr_data          (mapper_wr_data),
    .fill_done        (fill_done),
    .fill_buffer      (fill_buffer),
    .fill_frame_first (fill_frame_first),
    .fill_extended    (fill_extended),
    .synchronized     (synchronized),
    .frame_pulse      (frame_pulse)
  );

  // ----------------------------------------------------------------
  // Loop controller
  // ----------------------------------------------------------------

  logic [11:0] level;
  logic [7:0]  loop_ace_gain;
  logic [11:0] loop_ace_ext;
  logic [7:0]  loop_l1_gain;
  logic [11:0] loop_l1_ext;
  logic [7:0]  loop_tr_gain;
  logic [11:0] loop_tr_limit;
  logic [11:0] loop_outer_qpsk;
  logic [11:0] loop_outer_16qam;
  logic [11:0] loop_outer_64qam;
  logic [11:0] loop_outer_256qam;
  logic [11:0] loop_outer_bpsk;
  logic        loop_extended;

  logic        time_valid;
  logic        time_start;
  logic [47:0] time_data;
  logic        corr_valid;
  logic [12:0] corr_bin;
  logic [47:0] corr_data;
  logic        projector_busy;
  logic        stream_rd_en;
  logic [11:0] stream_rd_word;
  logic [63:0] rd_data;
  logic        loop_buffer;

  loop_controller #(
    .LANES (LANES)
  ) u_loop (
    .clk                  (clk),
    .rst_n                (data_rst_n),
    .scan_en              (scan_en),
    .loop_sym_req         (loop_sym_req),
    .loop_sym_valid       (loop_sym_valid),
    .loop_sym_start       (loop_sym_start),
    .loop_sym_final       (loop_sym_final),
    .loop_sym_frame       (loop_sym_frame),
    .loop_sym_data        (loop_sym_data),
    .loop_time_valid      (loop_time_valid),
    .loop_time_start      (loop_time_start),
    .loop_time_data       (loop_time_data),
    .loop_corr_valid      (loop_corr_valid),
    .loop_corr_start      (loop_corr_start),
    .loop_corr_data       (loop_corr_data),
    .enable               (enable),
    .iterations           (iterations),
    .clip_level           (clip_level),
    .ace_gain             (ace_gain),
    .ace_ext              (ace_ext),
    .l1_gain              (l1_gain),
    .l1_ext               (l1_ext),
    .tr_gain              (tr_gain),
    .tr_limit             (tr_limit),
    .outer_qpsk           (outer_qpsk),
    .outer_16qam          (outer_16qam),
    .outer_64qam          (outer_64qam),
    .outer_256qam         (outer_256qam),
    .outer_bpsk           (outer_bpsk),
    .latched_level        (level),
    .latched_ace_gain     (loop_ace_gain),
    .latched_ace_ext      (loop_ace_ext),
    .latched_l1_gain      (loop_l1_gain),
    .latched_l1_ext       (loop_l1_ext),
    .latched_tr_gain      (loop_tr_gain),
    .latched_tr_limit     (loop_tr_limit),
    .latched_outer_qpsk   (loop_outer_qpsk),
    .latched_outer_16qam  (loop_outer_16qam),
    .latched_outer_64qam  (loop_outer_64qam),
    .latched_outer_256qam (loop_outer_256qam),
    .latched_outer_bpsk   (loop_outer_bpsk),
    .latched_extended     (loop_extended),
    .buffer_empty         (buffer_empty),
    .fill_done            (fill_done),
    .fill_buffer          (fill_buffer),
    .fill_frame_first     (fill_frame_first),
    .fill_extended        (fill_extended),
    .time_valid           (time_valid),
    .time_start           (time_start),
    .time_data            (time_data),
    .res_valid            (loop_res_valid),
    .res_start            (loop_res_start),
    .corr_valid           (corr_valid),
    .corr_bin             (corr_bin),
    .corr_data            (corr_data),
    .projector_busy       (projector_busy),
    .rd_en                (stream_rd_en),
    .rd_word              (stream_rd_word),
    .rd_data              (rd_data),
    .loop_buffer          (loop_buffer),
    .busy                 (loop_busy),
    .buffer_full          (buffer_full),
    .pending_requests     (pending_requests),
    .drop_pulse           (drop_pulse),
    .drop_clear           (drop_clear),
    .symbol_pulse         (symbol_pulse),
    .clip_load            (clip_load)
  );

  // ----------------------------------------------------------------
  // Time-domain clipper
  // ----------------------------------------------------------------

  time_clipper #(
    .LANES (LANES)
  ) u_clipper (
    .clk        (clk),
    .rst_n      (data_rst_n),
    .scan_en    (scan_en),
    .level      (level),
    .clip_load  (clip_load),
    .time_valid (time_valid),
    .time_start (time_start),
    .time_data  (time_data),
    .res_valid  (loop_res_valid),
    .res_start  (loop_res_start),
    .res_data   (loop_res_data),
    .clipped    (clipped)
  );

  // ----------------------------------------------------------------
  // Projection unit
  // ----------------------------------------------------------------

  logic        projector_rd_en;
  logic [11:0] projector_rd_word;
  logic        projector_wr_en;
  logic [11:0] projector_wr_word;
  logic [63:0] projector_wr_data;

  projection_unit #(
    .LANES (LANES)
  ) u_projector (
    .clk          (clk),
    .rst_n        (data_rst_n),
    .scan_en      (scan_en),
    .ace_gain     (loop_ace_gain),
    .ace_ext      (loop_ace_ext),
    .l1_gain      (loop_l1_gain),
    .l1_ext       (loop_l1_ext),
    .tr_gain      (loop_tr_gain),
    .tr_limit     (loop_tr_limit),
    .outer_qpsk   (loop_outer_qpsk),
    .outer_16qam  (loop_outer_16qam),
    .outer_64qam  (loop_outer_64qam),
    .outer_256qam (loop_outer_256qam),
    .outer_bpsk   (loop_outer_bpsk),
    .extended     (loop_extended),
    .corr_valid   (corr_valid),
    .corr_bin     (corr_bin),
    .corr_data    (corr_data),
    .rd_en        (projector_rd_en),
    .rd_word      (projector_rd_word),
    .rd_data      (rd_data),
    .wr_en        (projector_wr_en),
    .wr_word      (projector_wr_word),
    .wr_data      (projector_wr_data),
    .busy         (projector_busy)
  );

  // ----------------------------------------------------------------
  // Buffer routing
  // ----------------------------------------------------------------

  // The mapper writes the buffer that it fills and the projector the
  // looped one. Both reads go to the looped buffer.
  logic [1:0]  mapper_write;
  logic [1:0]  projector_write;
  logic [1:0]  write_en;
  logic [11:0] write_word [2];
  logic [63:0] write_data [2];
  logic        read_en;
  logic [11:0] read_word;
  logic [63:0] read_data [2];

  assign mapper_write    = {mapper_wr_en && mapper_wr_buffer, mapper_wr_en && !mapper_wr_buffer};
  assign projector_write = {projector_wr_en && loop_buffer, projector_wr_en && !loop_buffer};

  for (genvar b = 0; b < 2; b++) begin : g_write
    assign write_en[b]   = mapper_write[b] || projector_write[b];
    assign write_word[b] = mapper_write[b] ? mapper_wr_word : projector_wr_word;
    assign write_data[b] = mapper_write[b] ? mapper_wr_data : projector_wr_data;
  end

  assign read_en   = stream_rd_en || projector_rd_en;
  assign read_word = stream_rd_en ? stream_rd_word : projector_rd_word;

  symbol_buffer u_buffer_a (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .wr_en          (write_en[0]),
    .wr_word        (write_word[0]),
    .wr_data        (write_data[0]),
    .rd_en          (read_en && !loop_buffer),
    .rd_word        (read_word),
    .rd_data        (read_data[0]),
    .bist_select    (bist_select),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_word      (bist_word),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd)
  );

  symbol_buffer u_buffer_b (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .wr_en          (write_en[1]),
    .wr_word        (write_word[1]),
    .wr_data        (write_data[1]),
    .rd_en          (read_en && loop_buffer),
    .rd_word        (read_word),
    .rd_data        (read_data[1]),
    .bist_select    (bist_select),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_word      (bist_word),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd)
  );

  // Each buffer drives zeros outside its read cycles.
  assign rd_data = read_data[0] | read_data[1];

  // ----------------------------------------------------------------
  // Memory test
  // ----------------------------------------------------------------

  bist_unit u_bist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .start_request    (bist_start_request),
    .enable           (enable),
    .loop_busy        (loop_busy),
    .select           (bist_select),
    .read             (bist_read),
    .write            (bist_write),
    .word             (bist_word),
    .data_even        (bist_data_even),
    .data_odd         (bist_data_odd),
    .read_data_a      (read_data[0]),
    .read_data_b      (read_data[1]),
    .busy             (bist_busy),
    .done             (bist_done),
    .refused          (bist_refused),
    .fails            (bist_fails),
    .first_valid      (bist_first_valid),
    .first_sram       (bist_first_sram),
    .first_address    (bist_first_address),
    .first_background (bist_first_background),
    .first_element    (bist_first_element)
  );

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // the reset only disables the checks
  /* verilator lint_off SYNCASYNCNET */
  one_writer : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    (mapper_write & projector_write) == 2'b00)
    else $error("tarvos_fb: mapper and projector write one buffer in one cycle");

  one_reader : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    !(stream_rd_en && projector_rd_en))
    else $error("tarvos_fb: stream and projector read in one cycle");

  logic read_empty;

  null_word u_read_empty (
    .word     (read_word),
    .extended (loop_extended),
    .empty    (read_empty)
  );

  null_read : assert property (
    @(posedge clk) disable iff (!data_rst_n)
    !(read_en && read_empty))
    else $error("tarvos_fb: read of null word %0d", $sampled(read_word));
  /* verilator lint_on SYNCASYNCNET */

endmodule
