// ----------------------------------------------------------------
// register_port.sv
// Register port, crossing and register file
// ----------------------------------------------------------------

module register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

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

  logic        request;
  logic        request_sync;
  logic        ack;
  logic        ack_sync;
  logic        write;
  logic [11:0] address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  // ----------------------------------------------------------------
  // Front end on reg_clk
  // ----------------------------------------------------------------

  register_front_end u_front_end (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .ack_sync   (ack_sync),
    .read_data  (read_data)
  );

  // ----------------------------------------------------------------
  // Handshake synchronizers
  // ----------------------------------------------------------------

  sync_bits #(.WIDTH(1)) u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear_n (1'b1),
    .d       (request),
    .q       (request_sync)
  );

  // The core reset clears the first stage of the acknowledge
  // synchronizer and reaches the front end through the second stage on
  // reg_clk, so an acknowledge that is already in the second stage still
  // reaches the front end. Its release is safe without timing because
  // the core acknowledge stays low for two clk cycles after it.
  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk     (reg_clk),
    .rst_n   (reg_rst_n),
    .clear_n (rst_n),
    .d       (ack),
    .q       (ack_sync)
  );

  // ----------------------------------------------------------------
  // Register file on clk
  // ----------------------------------------------------------------

  register_file u_file (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .request_sync          (request_sync),
    .ack                   (ack),
    .write                 (write),
    .address               (address),
    .write_data            (write_data),
    .read_data             (read_data),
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
    .synchronized          (synchronized),
    .loop_busy             (loop_busy),
    .buffer_full           (buffer_full),
    .pending_requests      (pending_requests),
    .drop_pulse            (drop_pulse),
    .drop_clear            (drop_clear),
    .symbol_pulse          (symbol_pulse),
    .frame_pulse           (frame_pulse),
    .clipped               (clipped),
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

endmodule
