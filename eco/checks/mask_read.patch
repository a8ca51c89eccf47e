--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -251,7 +251,6 @@
       ADDRESS_DROPPED: read_word = {16'd0, dropped_q};
       ADDRESS_SYMBOLS: read_word = {16'd0, symbols_q};
       ADDRESS_FRAMES:  read_word = {16'd0, frames_q};
-      ADDRESS_CLIPPED: read_word = {18'd0, clipped};
       default:         read_word = '0;
     endcase
   end
