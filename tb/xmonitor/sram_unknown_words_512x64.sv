// ----------------------------------------------------------------
// sram_unknown_words_512x64.sv
// Unknown words left in each 512x64 macro at the end
// ----------------------------------------------------------------

`timescale 1ns/1ps

// The low-power derivative's form of sram_unknown_words: the model keeps a macro's words
// by local address, so the addresses reported are the macro's own.
module sram_unknown_words_512x64;

  final begin
    int count = 0;
    int first = -1;
    int last = -1;
    for (int word = 0; word < 512; word++)
      if ($isunknown(RM_IHPSG13_1P_512x64_c2_bm_bist.memory[word])) begin
        count++;
        if (first < 0)
          first = word;
        last = word;
      end
    $display("XMONITOR SRAM %s: %0d unknown words, local addresses %0d to %0d",
             RM_IHPSG13_1P_512x64_c2_bm_bist.path, count, first, last);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_unknown_words_512x64 u_unknown_words ();
