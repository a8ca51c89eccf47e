// ----------------------------------------------------------------
// carrier_mapper_list.sv
// Pointer walk through a sorted carrier table
// ----------------------------------------------------------------

module carrier_mapper_list
  import fb_tables_pkg::*;
#(
  parameter bit RESERVED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // per symbol
  input  logic        restart,
  input  logic [8:0]  first,
  input  logic [7:0]  count,
  input  logic [6:0]  offset,
  input  logic        prime,

  // walk
  input  logic        advance,
  input  logic [12:0] carrier,
  input  logic [12:0] carrier_next,
  output logic        hit,
  output logic        hit_next
);

  logic [8:0]  address_q;
  logic [12:0] fetched_q;
  logic [12:0] current_q;
  logic [7:0]  remaining_q;
  logic [12:0] entry;
  logic        shift;

  // table read
  always_comb begin
    entry = '0;
    if (RESERVED) begin
      if (address_q < 9'(RC_TOTAL)) begin
        entry = RC_TABLE[address_q[7:0]];
      end
    end else begin
      if (address_q < 9'(CP_TOTAL)) begin
        entry = CP_TABLE[address_q];
      end
    end
  end

  assign hit      = (remaining_q != 8'd0) & (current_q == carrier);
  assign hit_next = (remaining_q != 8'd0) & (current_q == carrier_next);
  assign shift    = prime | (hit & advance);

  // The pointer moves only on a restart or a shift, so its clock is gated
  // on those, and opens in reset for simulators that see no reset edge.
  logic list_clk;

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (restart | shift | !rst_n),
    .test_enable (scan_en),
    .gclk        (list_clk)
  );

  // The entry under test and the next one are both held, so that
  // adjacent carriers of one list can hit in consecutive cycles.
  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q   <= '0;
      fetched_q   <= '0;
      current_q   <= '0;
      remaining_q <= '0;
    end else if (restart) begin
      address_q   <= first;
      remaining_q <= count;
    end else if (shift) begin
      address_q <= address_q + 9'd1;
      fetched_q <= entry;
      current_q <= fetched_q + 13'(offset);
      if (!prime) begin
        remaining_q <= remaining_q - 8'd1;
      end
    end
  end

endmodule
