// ----------------------------------------------------------------
// tb_reg_master.sv
// Four-phase register port master
// ----------------------------------------------------------------

`timescale 1ns/1ps

module tb_reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int TIMEOUT = 4000;

  bit      busy = 1'b0;
  int      transfers = 0;
  int      aborted = 0;
  int      longest = 0;

  // With fast set, reg_ack is sampled on falling edges of reg_clk and the next request is
  // driven on the falling edge at which reg_ack is first seen low. The front end then sees
  // it at the first rising edge after reg_ack fell, as from a master that answers reg_ack
  // within the 10 ns input delay of the port.
  bit      fast = 1'b0;
  int      fast_transfers = 0;
  realtime fast_end = -1.0;

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  task automatic fail(input string text);
    $display("BENCH FAIL: register port: %s at %0t", text, $time);
    $finish;
  endtask

  task automatic wait_edge();
    if (fast)
      @(negedge reg_clk or negedge reg_rst_n);
    else
      @(posedge reg_clk or negedge reg_rst_n);
  endtask

  // One transfer. ok is 0 when a front-end reset abandoned it before reg_ack was seen.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit ok);
    int waited;
    int edges;

    ok = 1'b0;
    rdata = '0;
    busy = 1'b1;
    if (!reg_rst_n)
      @(posedge reg_rst_n);
    if (!fast)
      @(posedge reg_clk);
    else if ($realtime != fast_end)
      @(negedge reg_clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;

    // wait for the acknowledge
    waited = 0;
    edges = 0;
    forever begin
      wait_edge();
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        aborted++;
        busy = 1'b0;
        return;
      end
      edges++;
      if (reg_ack)
        break;
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("no acknowledge for address %03h", address));
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    forever begin
      wait_edge();
      if (!reg_rst_n)
        break;
      edges++;
      if (!reg_ack)
        break;
      if (!write && reg_rdata !== rdata)
        fail($sformatf("read data of %03h changed while reg_ack was high", address));
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("reg_ack stuck high after address %03h", address));
    end
    transfers++;
    if (fast) begin
      fast_transfers++;
      fast_end = $realtime;
    end
    if (edges > longest)
      longest = edges;
    ok = 1'b1;
    busy = 1'b0;
  endtask

endmodule
