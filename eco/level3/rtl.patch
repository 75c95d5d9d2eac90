--- a/rtl/pda_ingest.sv
+++ b/rtl/pda_ingest.sv
@@ -102,6 +102,7 @@
   logic       load_now;
   logic       config_ok_now;
   logic       well_formed;
+  logic [1:0] level_now;
   logic [8:0] drop_next;
 
   assign cut = in_packet && (word_user != packet_user);
@@ -129,6 +130,7 @@
   assign load_now = starts ? word_data[10] : pass_load;
   assign config_ok_now = (starts || config_valid) && core_ok;
   assign well_formed = config_ok_now && (load_now ? (index == 10'd3) : (index == 10'd0));
+  assign level_now = starts ? word_data[9:8] : pass_level;
 
   // framing
   always_ff @(posedge clk or negedge rst_n) begin
@@ -191,7 +193,7 @@
         if (starts) begin
           pass_active <= 1'b0;
           last_index <= word_data[7:0];
-          pass_level <= (word_data[9:8] == 2'd3) ? 2'd2 : word_data[9:8];
+          pass_level <= word_data[9:8];
           pass_load <= word_data[10];
           pass_gain <= word_data[15:12];
         end
@@ -209,6 +211,13 @@
           bin_index <= '0;
           drop_count <= '0;
         end
+        // Release 1.3: a packet whose word 0 has level 3 is malformed and
+        // leaves no pass active, whatever its load bit and length. The level
+        // is kept as sent so that the last word of a four-word packet still
+        // sees it; no pass of level 3 starts, so no descriptor carries it.
+        if (word_last && level_now == 2'd3) begin
+          pass_active <= 1'b0;
+        end
       end
     end
   end
