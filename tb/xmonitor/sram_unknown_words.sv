// ----------------------------------------------------------------
// sram_unknown_words.sv
// Unknown words left in each SRAM at the end
// ----------------------------------------------------------------

`timescale 1ns/1ps

// A run from power-up must end with words that were never written, so that its clean ports
// show that no access reached them.
module sram_unknown_words;

  final begin
    int count = 0;
    int first = -1;
    int last = -1;
    for (int word = 0; word < 1024; word++)
      if ($isunknown(RM_IHPSG13_1P_1024x64_c2_bm_bist.memory[word])) begin
        count++;
        if (first < 0)
          first = word;
        last = word;
      end
    $display("XMONITOR SRAM %s: %0d unknown words, addresses %0d to %0d",
             RM_IHPSG13_1P_1024x64_c2_bm_bist.path, count, first, last);
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_unknown_words u_unknown_words ();
