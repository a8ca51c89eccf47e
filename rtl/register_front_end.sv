// ----------------------------------------------------------------
// register_front_end.sv
// Register port handshake on reg_clk
// ----------------------------------------------------------------

module register_front_end (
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

  // crossing
  output logic        request,
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] write_data,
  input  logic        ack_sync,
  input  logic [31:0] read_data
);

  logic        request_in_q;
  logic        request_q;
  logic        load_enable_q;
  logic        ack_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;
  logic        load_clk;
  logic        read_clk;
  logic        launch;
  logic        done;
  logic        finish;
  logic        idle;
  logic        read_done;

  // ----------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------

  // The request is dropped only while the synchronized acknowledge is
  // high. If a core reset withdraws the acknowledge of a finished
  // transfer, the request stays up until the core has served it again,
  // so no late acknowledge can reach the next transfer.
  assign launch    = load_enable_q & request_in_q;
  assign done      = request_q & ack_sync & ~ack_q;
  assign finish    = ack_q & ack_sync & ~request_in_q;
  assign idle      = ~request_q & ~ack_sync;
  assign read_done = done & ~write_q;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_in_q  <= 1'b0;
      request_q     <= 1'b0;
      load_enable_q <= 1'b0;
      ack_q         <= 1'b0;
    end else begin
      request_in_q <= reg_req;

      if (launch) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end

      if (launch) begin
        load_enable_q <= 1'b0;
      end else if (idle) begin
        load_enable_q <= 1'b1;
      end

      if (done) begin
        ack_q <= 1'b1;
      end else if (finish) begin
        ack_q <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Address, data and read data
  // ----------------------------------------------------------------

  clock_gate u_load_gate (
    .clk         (reg_clk),
    .enable      (load_enable_q),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // no reset, so that a reset never changes a bit that the core samples
  always_ff @(posedge load_clk) begin
    write_q      <= reg_write;
    address_q    <= reg_addr;
    write_data_q <= reg_wdata;
  end

  // no reset, loaded when a read completes
  always_ff @(posedge read_clk) begin
    read_data_q <= read_data;
  end

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------

  assign request    = request_q;
  assign write      = write_q;
  assign address    = address_q;
  assign write_data = write_data_q;
  assign reg_ack    = ack_q;
  assign reg_rdata  = read_data_q;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
                   !(load_enable_q && request_q))
    else $error("register_front_end: address flops open during a transfer");

  assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
                   !(ack_q && !request_q))
    else $error("register_front_end: acknowledge without a request");

endmodule
