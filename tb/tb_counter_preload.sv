// ----------------------------------------------------------------
// tb_counter_preload.sv
// Counter preload for the long wrap runs
// ----------------------------------------------------------------

`timescale 1ns/1ps

// Forces the named counter from one falling edge of clk to the next and releases it, so that
// the register keeps the value until it next counts. The script asks for it only while the
// counter is idle, because a count in the forced cycle would be lost.
module tb_counter_preload;

  always @(negedge tarvos_fb_tb.clk) begin
    if (tarvos_fb_tb.preload_pending) begin
      case (tarvos_fb_tb.preload_counter)
        "symbols": begin
          force tarvos_fb_tb.dut.u_regs.u_file.symbols_q = 16'(tarvos_fb_tb.preload_value);
          @(negedge tarvos_fb_tb.clk);
          release tarvos_fb_tb.dut.u_regs.u_file.symbols_q;
          tarvos_fb_tb.preload_pending = 1'b0;
        end
        default: ;
      endcase
    end
  end

endmodule

// bound from here, so that a build without this file has no preload
bind tarvos_fb_tb tb_counter_preload u_counter_preload ();
