// ----------------------------------------------------------------
// sram_1024x64.sv
// One SRAM from two 512x64 macros
// ----------------------------------------------------------------

// Address bit 3 picks the macro. Only the picked macro sees enable,
// write or read high, because a clock edge with write or read high costs
// energy even while a macro is not enabled.
//
// The select loads on reads only: neither macro changes its output on a
// write, so rdata keeps the last word read, as the single macro does.

module sram_1024x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic       read;
  logic       select;
  logic [1:0] enable_half;
  logic [1:0] write_half;
  logic [1:0] read_half;
  logic [8:0] local_address;
  logic       read_select_q;
  logic [63:0] rdata_half [2];

  assign read          = enable & ~write;
  assign select        = address[3];
  assign local_address = {address[9:4], address[2:0]};

  assign enable_half = {enable & select, enable & ~select};
  assign write_half  = {write & enable & select, write & enable & ~select};
  assign read_half   = {read & select, read & ~select};

  always_ff @(posedge clk) begin
    if (read) begin
      read_select_q <= select;
    end
  end

  assign rdata = read_select_q ? rdata_half[1] : rdata_half[0];

  // whole-word writes, BIST port idle
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro_0 (
    .A_CLK       (clk),
    .A_MEN       (enable_half[0]),
    .A_WEN       (write_half[0]),
    .A_REN       (read_half[0]),
    .A_ADDR      (local_address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_half[0]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro_1 (
    .A_CLK       (clk),
    .A_MEN       (enable_half[1]),
    .A_WEN       (write_half[1]),
    .A_REN       (read_half[1]),
    .A_ADDR      (local_address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_half[1]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // No reset reaches the wrapper, so the checks are written to pass on the
  // unknown pins ahead of the core reset: $onehot0 counts only ones, and
  // an unknown enable leaves the implication vacuous.
  one_macro_enabled : assert property (
    @(posedge clk)
    $onehot0(enable_half))
    else $error("sram_1024x64: both macros enabled in one cycle");

  for (genvar h = 0; h < 2; h++) begin : g_check
    idle_macro : assert property (
      @(posedge clk)
      !enable_half[h] |-> !write_half[h] && !read_half[h])
      else $error("sram_1024x64: macro %0d not enabled, with A_WEN %b and A_REN %b", h,
                  $sampled(write_half[h]), $sampled(read_half[h]));
  end

endmodule
