// ----------------------------------------------------------------
// half_counts.sv
// Macro enables of each low-power SRAM wrapper
// ----------------------------------------------------------------

`timescale 1ns/1ps

// Counts the wrapper's accesses and each macro's enables at its pins, split by A_WEN. Every
// wrapper adds its line to the file of +access_halves at the end, so the make target removes
// the file ahead of each run.
module sram_half_counts (
  input  logic       clk,
  input  logic       enable,
  input  logic       write,
  input  logic [1:0] macro_enable,
  input  logic [1:0] macro_write
);

  longint wrapper_reads = 0;
  longint wrapper_writes = 0;
  longint macro_reads [2] = '{0, 0};
  longint macro_writes [2] = '{0, 0};

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      if (write === 1'b1)
        wrapper_writes++;
      else
        wrapper_reads++;
    end
    for (int h = 0; h < 2; h++)
      if (macro_enable[h] === 1'b1) begin
        if (macro_write[h] === 1'b1)
          macro_writes[h]++;
        else
          macro_reads[h]++;
      end
  end

  final begin
    string path;
    int    file;

    if (!$value$plusargs("access_halves=%s", path)) begin
      $display("ACCESS FAIL: no +access_halves=FILE given");
    end else begin
      file = $fopen(path, "a");
      if (file == 0) begin
        $display("ACCESS FAIL: cannot write %s", path);
      end else begin
        $fdisplay(file, "%m %0d %0d %0d %0d %0d %0d", wrapper_reads, wrapper_writes, macro_reads[0],
                  macro_writes[0], macro_reads[1], macro_writes[1]);
        $fclose(file);
      end
    end
  end

endmodule

bind sram_1024x64 sram_half_counts u_half_counts (
  .clk          (clk),
  .enable       (enable),
  .write        (write),
  .macro_enable ({u_macro_1.A_MEN, u_macro_0.A_MEN}),
  .macro_write  ({u_macro_1.A_WEN, u_macro_0.A_WEN})
);
