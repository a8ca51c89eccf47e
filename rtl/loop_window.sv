// ----------------------------------------------------------------
// loop_window.sv
// Inbound loop bus port register and pass window
// ----------------------------------------------------------------

module loop_window #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // loop bus port
  input  logic        port_valid,
  input  logic        port_start,
  // upper lane ignored at one lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] port_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // window control
  input  logic        arm,
  output logic        open,

  // accepted words
  output logic        word_valid,
  output logic        word_start,
  output logic [12:0] word_index,
  output logic [47:0] word_data,
  output logic        pass_done,
  output logic        drop
);

  localparam int          DATA_BITS = 24 * LANES;
  localparam logic [12:0] LAST_WORD = (LANES == 2) ? 13'd4095 : 13'd8191;

  // ----------------------------------------------------------------
  // Port register
  // ----------------------------------------------------------------

  logic                 valid_q;
  logic                 start_q;
  logic [DATA_BITS-1:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
      data_q  <= '0;
    end else begin
      valid_q <= port_valid;
      start_q <= port_start;
      data_q  <= port_data[DATA_BITS-1:0];
    end
  end

  // ----------------------------------------------------------------
  // Acceptance
  // ----------------------------------------------------------------

  logic        open_q;
  logic        in_pass_q;
  logic [12:0] count_q;
  logic        take_start;
  logic        take_word;
  logic        last_word;

  // A start inside an open window restarts the pass at word 0.
  assign take_start = valid_q && start_q && open_q;
  assign take_word  = take_start || (valid_q && !start_q && in_pass_q);
  assign word_index = take_start ? 13'd0 : count_q;
  assign last_word  = take_word && (word_index == LAST_WORD);

  assign open       = open_q;
  assign word_valid = take_word;
  assign word_start = take_start;
  assign pass_done  = last_word;
  assign drop       = valid_q && !take_word;

  // Data goes straight from the port register, because the consumers
  // start with a multiplier and look at the data only with word_valid.
  if (LANES == 2) begin : g_two_lanes
    assign word_data = data_q;
  end else begin : g_one_lane
    assign word_data = {24'd0, data_q};
  end

  // ----------------------------------------------------------------
  // Window state
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q    <= 1'b0;
      in_pass_q <= 1'b0;
      count_q   <= '0;
    end else begin
      if (arm) begin
        open_q    <= 1'b1;
        in_pass_q <= 1'b0;
      end else if (last_word) begin
        open_q    <= 1'b0;
        in_pass_q <= 1'b0;
      end else if (take_start) begin
        in_pass_q <= 1'b1;
      end

      if (take_word) begin
        count_q <= word_index + 13'd1;
      end
    end
  end

endmodule
