diff -ruN a/rtl/clip_count.sv b/rtl/clip_count.sv
--- a/rtl/clip_count.sv
+++ b/rtl/clip_count.sv
@@ -0,0 +1,43 @@
+// ----------------------------------------------------------------
+// clip_count.sv
+// Clipped-sample count of the last time pass
+// ----------------------------------------------------------------
+
+module clip_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        valid,
+  input  logic        start,
+  input  logic [1:0]  clip,
+  input  logic        load,
+  output logic [13:0] clipped
+);
+
+  logic [13:0] count_q;
+  logic [13:0] clipped_q;
+  logic [13:0] base;
+  logic [1:0]  step;
+
+  // the first sample of a pass replaces the count of an earlier one
+  assign base = start ? 14'd0 : count_q;
+  assign step = {1'b0, clip[0]} + {1'b0, clip[1]};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_q <= '0;
+    end else if (valid) begin
+      count_q <= base + 14'(step);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clipped_q <= '0;
+    end else if (load) begin
+      clipped_q <= count_q;
+    end
+  end
+
+  assign clipped = clipped_q;
+
+endmodule
diff -ruN a/rtl/clipper_lane.sv b/rtl/clipper_lane.sv
--- a/rtl/clipper_lane.sv
+++ b/rtl/clipper_lane.sv
@@ -10,7 +10,8 @@
   input  logic [23:0] level_square,
   input  logic        emit,
   input  logic [23:0] sample,
-  output logic [23:0] residue
+  output logic [23:0] residue,
+  output logic        clipped
 );
 
   // Stages 2 to 7 have no reset. The residue register loads zero for every
@@ -169,6 +170,8 @@
     q_s5        <= q_s4;
   end
 
+  assign clipped = clip_s5;
+
   // ----------------------------------------------------------------
   // Stage 6: gain
   // ----------------------------------------------------------------
diff -ruN a/rtl/loop_controller.sv b/rtl/loop_controller.sv
--- a/rtl/loop_controller.sv
+++ b/rtl/loop_controller.sv
@@ -84,7 +84,8 @@
   output logic [1:0]  buffer_full,
   output logic [3:0]  pending_requests,
   output logic        drop_pulse,
-  output logic        symbol_pulse
+  output logic        symbol_pulse,
+  output logic        clip_load
 );
 
   localparam logic [14:0] HOLD_OFF  = (LANES == 2) ? 15'd13114 : 15'd25402;
@@ -468,6 +469,9 @@
     end
   end
 
+  // the last residue of the last iteration's time pass
+  assign clip_load        = residue_done && (iterations_left_q == 2'd0);
+
   assign loop_buffer      = loop_buffer_q;
   assign busy             = active;
   assign buffer_full      = full_q;
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -46,7 +46,8 @@
   input  logic [3:0]  pending_requests,
   input  logic        drop_pulse,
   input  logic        symbol_pulse,
-  input  logic        frame_pulse
+  input  logic        frame_pulse,
+  input  logic [13:0] clipped
 );
 
   // ----------------------------------------------------------------
@@ -67,6 +68,7 @@
   localparam logic [11:0] ADDRESS_DROPPED = 12'h044;
   localparam logic [11:0] ADDRESS_SYMBOLS = 12'h048;
   localparam logic [11:0] ADDRESS_FRAMES  = 12'h04C;
+  localparam logic [11:0] ADDRESS_CLIPPED = 12'h050;
 
   localparam logic [31:0] ID_VALUE        = 32'h5446_4201;
 
@@ -249,6 +251,7 @@
       ADDRESS_DROPPED: read_word = {16'd0, dropped_q};
       ADDRESS_SYMBOLS: read_word = {16'd0, symbols_q};
       ADDRESS_FRAMES:  read_word = {16'd0, frames_q};
+      ADDRESS_CLIPPED: read_word = {18'd0, clipped};
       default:         read_word = '0;
     endcase
   end
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -48,7 +48,8 @@
   input  logic [3:0]  pending_requests,
   input  logic        drop_pulse,
   input  logic        symbol_pulse,
-  input  logic        frame_pulse
+  input  logic        frame_pulse,
+  input  logic [13:0] clipped
 );
 
   logic        request;
@@ -148,7 +149,8 @@
     .pending_requests (pending_requests),
     .drop_pulse       (drop_pulse),
     .symbol_pulse     (symbol_pulse),
-    .frame_pulse      (frame_pulse)
+    .frame_pulse      (frame_pulse),
+    .clipped          (clipped)
   );
 
 endmodule
diff -ruN a/rtl/tarvos_fb.sv b/rtl/tarvos_fb.sv
--- a/rtl/tarvos_fb.sv
+++ b/rtl/tarvos_fb.sv
@@ -117,6 +117,8 @@
   logic [3:0]  pending_requests;
   logic        drop_pulse;
   logic        symbol_pulse;
+  logic        clip_load;
+  logic [13:0] clipped;
 
   register_port u_regs (
     .clk              (clk),
@@ -157,7 +159,8 @@
     .pending_requests (pending_requests),
     .drop_pulse       (drop_pulse),
     .symbol_pulse     (symbol_pulse),
-    .frame_pulse      (frame_pulse)
+    .frame_pulse      (frame_pulse),
+    .clipped          (clipped)
   );
 
   // ----------------------------------------------------------------
@@ -304,7 +307,8 @@
     .buffer_full          (buffer_full),
     .pending_requests     (pending_requests),
     .drop_pulse           (drop_pulse),
-    .symbol_pulse         (symbol_pulse)
+    .symbol_pulse         (symbol_pulse),
+    .clip_load            (clip_load)
   );
 
   // ----------------------------------------------------------------
@@ -318,12 +322,14 @@
     .rst_n      (core_rst_n),
     .scan_en    (scan_en),
     .level      (level),
+    .clip_load  (clip_load),
     .time_valid (time_valid),
     .time_start (time_start),
     .time_data  (time_data),
     .res_valid  (loop_res_valid),
     .res_start  (loop_res_start),
-    .res_data   (loop_res_data)
+    .res_data   (loop_res_data),
+    .clipped    (clipped)
   );
 
   // ----------------------------------------------------------------
diff -ruN a/rtl/time_clipper.sv b/rtl/time_clipper.sv
--- a/rtl/time_clipper.sv
+++ b/rtl/time_clipper.sv
@@ -10,6 +10,7 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic [11:0] level,
+  input  logic        clip_load,
 
   // time samples from stage 1
   input  logic        time_valid,
@@ -22,7 +23,8 @@
   // residues of stage 8
   output logic        res_valid,
   output logic        res_start,
-  output logic [47:0] res_data
+  output logic [47:0] res_data,
+  output logic [13:0] clipped
 );
 
   // ----------------------------------------------------------------
@@ -77,6 +79,8 @@
   // Lanes
   // ----------------------------------------------------------------
 
+  logic [1:0] lane_clip;
+
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     clipper_lane u_lane (
       .clk          (datapath_clk),
@@ -85,12 +89,30 @@
       .level_square (level_square_q),
       .emit         (valid_q[7]),
       .sample       (time_data[24*lane +: 24]),
-      .residue      (res_data[24*lane +: 24])
+      .residue      (res_data[24*lane +: 24]),
+      .clipped      (lane_clip[lane])
     );
   end
 
   if (LANES == 1) begin : g_single
     assign res_data[47:24] = '0;
+    assign lane_clip[1]    = 1'b0;
   end
 
+  // ----------------------------------------------------------------
+  // Clipped-sample count
+  // ----------------------------------------------------------------
+
+  // counted at stage 5, and loaded with the last residue of the pass,
+  // while valid_q[8] keeps the datapath gate open
+  clip_count u_clip_count (
+    .clk     (datapath_clk),
+    .rst_n   (rst_n),
+    .valid   (valid_q[5]),
+    .start   (start_q[5]),
+    .clip    (lane_clip),
+    .load    (clip_load),
+    .clipped (clipped)
+  );
+
 endmodule
