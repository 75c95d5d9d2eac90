--- a/rtl/pda_control.sv
+++ b/rtl/pda_control.sv
@@ -100,6 +100,7 @@
   logic       bin_load;
   logic       pass_open;
   logic [1:0] pass_level;
+  logic [1:0] pass_level_load;
   logic [8:0] pass_drops;
   logic [7:0] pass_count;
   logic       acc_fresh;
@@ -182,7 +183,13 @@
   assign peak_abort = unit_abort;
 
   assign prod_bank = bank;
-  assign prod_level = bin_level;
+  // Release 1.6: every unit runs at the pass's level, which the pass's first
+  // bin loads, so the level field of a later bin reaches no unit. A first
+  // bin whose level reads 3, which no well-formed stream sends, opens its
+  // pass at level 0, and the header reports level 0.
+  assign pass_level_load[1] = bin_level[1] & !bin_level[0];
+  assign pass_level_load[0] = !bin_level[1] & bin_level[0];
+  assign prod_level = pass_level;
   assign prod_gain = bin_gain;
   assign prod_frame = frame;
   assign fft_level = pass_level;
@@ -190,7 +197,7 @@
   assign acc_level = pass_level;
   assign peak_level = pass_level;
   assign update_level = pass_level;
-  assign sv_level = bin_level;
+  assign sv_level = pass_level;
 
   // sequencing
   always_ff @(posedge clk or negedge rst_n) begin
@@ -307,7 +314,7 @@
             if (!sv_busy && !update_busy) begin
               coef_load <= bin_load;
               pass_open <= 1'b1;
-              pass_level <= bin_level;
+              pass_level <= pass_level_load;
               pass_drops <= bin_drops;
               acc_fresh <= 1'b1;
               pending <= 1'b0;
