// ----------------------------------------------------------------
// symbol_buffer.sv
// Four-macro symbol store with read capture
// ----------------------------------------------------------------

module symbol_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // write port
  input  logic        wr_en,
  input  logic [11:0] wr_word,
  input  logic [63:0] wr_data,

  // read port
  input  logic        rd_en,
  input  logic [11:0] rd_word,
  output logic [63:0] rd_data,

  // memory test
  input  logic        bist_select,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [11:0] bist_word,
  input  logic        bist_data_even,
  input  logic        bist_data_odd
);

  // ----------------------------------------------------------------
  // Request select
  // ----------------------------------------------------------------

  // The memory test enters ahead of the buffer's registers, so that the
  // SRAM pins and the read path keep their drivers and their timing.
  logic        write_enable;
  logic [11:0] write_word;
  logic [63:0] write_value;
  logic        read_enable;
  logic [11:0] read_word;

  assign write_enable = bist_select ? bist_write : wr_en;
  assign write_word   = bist_select ? bist_word : wr_word;
  assign write_value  = bist_select ? {32{bist_data_odd, bist_data_even}} : wr_data;
  assign read_enable  = bist_select ? bist_read : rd_en;
  assign read_word    = bist_select ? bist_word : rd_word;

  // ----------------------------------------------------------------
  // Macro decode
  // ----------------------------------------------------------------

  logic [3:0] write_hit;
  logic [3:0] read_hit;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_hit[m] = write_enable && (write_word[1:0] == 2'(m));
      read_hit[m]  = read_enable && (read_word[1:0] == 2'(m));
    end
  end

  // ----------------------------------------------------------------
  // Shared write data
  // ----------------------------------------------------------------

  logic        write_clk;
  logic [63:0] write_data_q;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // no reset: a macro takes it only with its write flag, loaded on the same edge
  always_ff @(posedge write_clk) begin
    write_data_q <= write_value;
  end

  // ----------------------------------------------------------------
  // Address and control per macro
  // ----------------------------------------------------------------

  logic [3:0] access_q;
  logic [3:0] write_q;
  logic [3:0] capture_enable_q;
  logic [3:0] select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q         <= '0;
      write_q          <= '0;
      capture_enable_q <= '0;
      select_q         <= '0;
    end else begin
      access_q         <= write_hit | read_hit;
      write_q          <= write_hit;
      capture_enable_q <= access_q & ~write_q;
      select_q         <= capture_enable_q;
    end
  end

  // Each macro takes a quarter of the accesses, so each address register
  // is clocked through a gate that opens on its own hits.
  logic [9:0] macro_address [4];

  for (genvar m = 0; m < 4; m++) begin : g_address
    logic       address_clk;
    logic [9:0] address_q;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (write_hit[m] | read_hit[m]),
      .test_enable (scan_en),
      .gclk        (address_clk)
    );

    // no reset: the macro reads its address only while access_q is set
    always_ff @(posedge address_clk) begin
      if (write_hit[m]) begin
        address_q <= write_word[11:2];
      end else if (read_hit[m]) begin
        address_q <= read_word[11:2];
      end
    end

    assign macro_address[m] = address_q;
  end

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  logic [63:0] macro_data [4];

  sram_1024x64 u_sram_0 (
    .clk     (clk),
    .enable  (access_q[0]),
    .write   (write_q[0]),
    .address (macro_address[0]),
    .wdata   (write_data_q),
    .rdata   (macro_data[0])
  );

  sram_1024x64 u_sram_1 (
    .clk     (clk),
    .enable  (access_q[1]),
    .write   (write_q[1]),
    .address (macro_address[1]),
    .wdata   (write_data_q),
    .rdata   (macro_data[1])
  );

  sram_1024x64 u_sram_2 (
    .clk     (clk),
    .enable  (access_q[2]),
    .write   (write_q[2]),
    .address (macro_address[2]),
    .wdata   (write_data_q),
    .rdata   (macro_data[2])
  );

  sram_1024x64 u_sram_3 (
    .clk     (clk),
    .enable  (access_q[3]),
    .write   (write_q[3]),
    .address (macro_address[3]),
    .wdata   (write_data_q),
    .rdata   (macro_data[3])
  );

  // ----------------------------------------------------------------
  // Capture banks
  // ----------------------------------------------------------------

  logic [3:0] capture_clk;

  clock_gate u_capture_gate_0 (
    .clk         (clk),
    .enable      (capture_enable_q[0]),
    .test_enable (scan_en),
    .gclk        (capture_clk[0])
  );

  clock_gate u_capture_gate_1 (
    .clk         (clk),
    .enable      (capture_enable_q[1]),
    .test_enable (scan_en),
    .gclk        (capture_clk[1])
  );

  clock_gate u_capture_gate_2 (
    .clk         (clk),
    .enable      (capture_enable_q[2]),
    .test_enable (scan_en),
    .gclk        (capture_clk[2])
  );

  clock_gate u_capture_gate_3 (
    .clk         (clk),
    .enable      (capture_enable_q[3]),
    .test_enable (scan_en),
    .gclk        (capture_clk[3])
  );

  // ----------------------------------------------------------------
  // Read select
  // ----------------------------------------------------------------

  logic [63:0] selected [4];

  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic [63:0] capture_q;

    // no reset: select_q masks the bank until a read has loaded it
    always_ff @(posedge capture_clk[m]) begin
      capture_q <= macro_data[m];
    end

    assign selected[m] = capture_q & {64{select_q[m]}};
  end

  assign rd_data = selected[0] | selected[1] | selected[2] | selected[3];

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // the reset only disables the check
  /* verilator lint_off SYNCASYNCNET */
  same_macro_access : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(write_enable && read_enable && (write_word[1:0] == read_word[1:0])))
    else $error("symbol_buffer: read and write of macro %0d in one cycle", write_word[1:0]);

  unread_zero : assert property (
    @(posedge clk) disable iff (!rst_n)
    select_q == '0 |-> rd_data == '0)
    else $error("symbol_buffer: read data without a read");
  /* verilator lint_on SYNCASYNCNET */

endmodule
