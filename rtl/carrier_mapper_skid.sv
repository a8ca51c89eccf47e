// ----------------------------------------------------------------
// carrier_mapper_skid.sv
// Cell input register with two-entry skid
// ----------------------------------------------------------------

module carrier_mapper_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // cell port
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [30:0] cell_data,

  // status
  output logic        frame_seen,
  output logic        frame_accept,

  // walk side
  input  logic        pop,
  output logic        head_valid,
  output logic [30:0] head_data
);

  localparam int FRAME_START = 30;

  logic        ready_q;
  logic        frame_seen_q;
  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic [30:0] entry0_q;
  logic [30:0] entry1_q;
  logic        accept;
  logic        push;
  logic        load0_port;
  logic        load0_shift;
  logic        load1;

  // handshake and discard
  assign accept       = cell_valid & ready_q;
  assign frame_accept = accept & cell_data[FRAME_START];
  assign push         = accept & (frame_seen_q | cell_data[FRAME_START]);

  // occupancy
  always_comb begin
    count_next = count_q;
    if (push & !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop & !push) begin
      count_next = count_q - 2'd1;
    end
  end

  // head stays in entry 0
  assign load0_port  = push & ((count_q == 2'd0) | ((count_q == 2'd1) & pop));
  assign load0_shift = pop & (count_q == 2'd2);
  assign load1       = push & (count_q == 2'd1) & !pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      frame_seen_q   <= 1'b0;
      count_q        <= 2'd0;
    end else begin
      ready_q <= enable & (count_next != 2'd2);
      count_q <= count_next;
      if (frame_accept) begin
        frame_seen_q <= 1'b1;
      end

      // handshake rules
      assert (!(pop && count_q == 2'd0))
        else $error("carrier_mapper_skid: pop while empty");
      assert (!(push && count_q == 2'd2))
        else $error("carrier_mapper_skid: push while full");
    end
  end

  // The entries load only on a push or a pop, so their clock is gated on
  // those, and opens in reset for simulators that see no reset edge.
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push | pop | !rst_n),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_q <= '0;
      entry1_q <= '0;
    end else begin
      if (load0_port) begin
        entry0_q <= cell_data;
      end else if (load0_shift) begin
        entry0_q <= entry1_q;
      end
      if (load1) begin
        entry1_q <= cell_data;
      end
    end
  end

  assign cell_ready   = ready_q;
  assign frame_seen   = frame_seen_q;
  assign head_valid   = count_q != 2'd0;
  assign head_data    = entry0_q;

endmodule
