// ----------------------------------------------------------------
// diff_preload.sv
// Counter preload mirrored into the reference design
// ----------------------------------------------------------------

`timescale 1ns/1ps

// The bench's preload forces the counter of the design under test only. The same force is
// held on the reference's counter over the same falling edges, so that a preloaded run
// still compares. The bench clears preload_pending, not this module.
module diff_preload;

  always @(negedge tarvos_fb_tb.clk) begin
    if (tarvos_fb_tb.preload_pending) begin
      case (tarvos_fb_tb.preload_counter)
        "symbols": begin
          force tarvos_fb_tb.dut.u_reference.u_regs.u_file.symbols_q = 16'(tarvos_fb_tb.preload_value);
          @(negedge tarvos_fb_tb.clk);
          release tarvos_fb_tb.dut.u_reference.u_regs.u_file.symbols_q;
        end
        default: ;
      endcase
    end
  end

endmodule

bind tarvos_fb_tb diff_preload u_diff_preload ();
