// ----------------------------------------------------------------
// bist_result.sv
// Start decision, status and first fail record
// ----------------------------------------------------------------

module bist_result (
  input  logic        clk,
  input  logic        rst_n,

  // start
  input  logic        start_request,
  input  logic        enable,
  input  logic        loop_busy,
  input  logic        scan_mode,
  output logic        start,
  output logic        busy,
  input  logic        finish,

  // compare results
  input  logic        result,
  input  logic [1:0]  mismatch,
  input  logic [11:0] result_word,
  input  logic [2:0]  element,
  input  logic        background,

  // status
  output logic        done,
  output logic        refused,
  output logic [7:0]  fails,
  output logic        first_valid,
  output logic [2:0]  first_sram,
  output logic [9:0]  first_address,
  output logic        first_background,
  output logic [2:0]  first_element
);

  // ----------------------------------------------------------------
  // Start and run
  // ----------------------------------------------------------------

  logic busy_q;
  logic done_q;
  logic refused_q;
  logic allowed;

  assign allowed = !enable && !loop_busy && !busy_q && !scan_mode;
  assign start   = start_request && allowed;

  // A refused request clears done, so that done names the request that
  // was answered last; the end of a test wins over a request in its cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      done_q    <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
      end else if (finish || scan_mode) begin
        busy_q <= 1'b0;
      end

      if (finish && !scan_mode) begin
        done_q <= 1'b1;
      end else if (start_request) begin
        done_q <= 1'b0;
      end

      if (start_request) begin
        refused_q <= !allowed;
      end
    end
  end

  assign busy    = busy_q;
  assign done    = done_q;
  assign refused = refused_q;

  // ----------------------------------------------------------------
  // Fail flags and first fail
  // ----------------------------------------------------------------

  logic [7:0] fails_q;
  logic       first_valid_q;
  logic [2:0] first_sram_q;
  logic [9:0] first_address_q;
  logic       first_background_q;
  logic [2:0] first_element_q;
  logic       failed;
  logic [2:0] failed_sram;

  assign failed      = result && (|mismatch);
  assign failed_sram = {!mismatch[0], result_word[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fails_q            <= '0;
      first_valid_q      <= 1'b0;
      first_sram_q       <= '0;
      first_address_q    <= '0;
      first_background_q <= 1'b0;
      first_element_q    <= '0;
    end else if (start) begin
      fails_q            <= '0;
      first_valid_q      <= 1'b0;
      first_sram_q       <= '0;
      first_address_q    <= '0;
      first_background_q <= 1'b0;
      first_element_q    <= '0;
    end else if (failed) begin
      if (mismatch[0]) begin
        fails_q[{1'b0, result_word[1:0]}] <= 1'b1;
      end
      if (mismatch[1]) begin
        fails_q[{1'b1, result_word[1:0]}] <= 1'b1;
      end
      if (!first_valid_q) begin
        first_valid_q      <= 1'b1;
        first_sram_q       <= failed_sram;
        first_address_q    <= result_word[11:2];
        first_background_q <= background;
        first_element_q    <= element;
      end
    end
  end

  assign fails            = fails_q;
  assign first_valid      = first_valid_q;
  assign first_sram       = first_sram_q;
  assign first_address    = first_address_q;
  assign first_background = first_background_q;
  assign first_element    = first_element_q;

endmodule
