--- a/tb/pda_tb.sv
+++ b/tb/pda_tb.sv
@@ -417,8 +417,9 @@
       first_of_packet = !in_started || in_previous_last || (s_axis_tuser != in_previous_user);
       packet_words = first_of_packet ? 1 : packet_words + 1;
       if (s_axis_tuser && first_of_packet) begin
-        pass_level = (s_axis_tdata[9:8] == 2'd3) ? 2 : int'(s_axis_tdata[9:8]);
-        pass_bins = int'(s_axis_tdata[7:0]) + 1;
+        // a level-3 packet starts no pass, so its bins are not recorded
+        pass_level = int'(s_axis_tdata[9:8]);
+        pass_bins = (s_axis_tdata[9:8] == 2'd3) ? 0 : int'(s_axis_tdata[7:0]) + 1;
         pass_bin_index = 0;
         passes_in++;
       end
@@ -1270,6 +1271,31 @@
     note($sformatf("refit window: %0d of %0d resets came before the header", before_header, window + 3));
     if (before_header < window - 4)
       fail("the refit-window resets missed the end of the pass");
+
+    // level 3 offered while rst_core_n is low, after the front end has seen it
+    fork
+      pulse_reset(1'b1, 1'b0, RESET_NS, 1'b0);
+      begin
+        #(RESET_NS / 2.0 + 5.0);
+        level3_after_release("level 3 during a core reset", 1'b0);
+      end
+    join
+
+    // level 3 in the first cycle after a core reset
+    pulse_reset(1'b1, 1'b0, RESET_NS, 1'b1);
+    level3_after_release("level 3 just after a core reset", 1'b1);
+  endtask
+
+  // The level3_reset case runs from zero coefficients and leaves them at zero. Its
+  // first word must be the one waiting at the port when s_axis_tready rises.
+  task automatic level3_after_release(input string label, input bit ended);
+    int offers_before;
+    offers_before = rise_offers;
+    if (ended)
+      end_reset();
+    run_case("level3_reset", 0, 0);
+    if (rise_offers != offers_before + 1)
+      fail($sformatf("%s: the level-3 word was not waiting when s_axis_tready rose", label));
   endtask
 
   // pass B again, with A's coefficients loaded in its configuration
@@ -1372,6 +1398,24 @@
       send_load_probe(kept[0] + step, kept[1], kept[2]);
       wait_results(5000, "load after a front-end reset");
     end
+
+    // level 3 as the first packet after an idle front-end reset
+    expect_probe(0, 0, 0, "coefficients cleared for level 3");
+    send_load_probe(0, 0, 0);
+    wait_results(5000, "coefficients cleared for level 3");
+    pulse_reset(1'b0, 1'b1, RESET_NS, 1'b1);
+    end_reset();
+    wait_core_cycles(100);
+    run_case("level3_reset", 0, 0);
+
+    // Level 3 in the first cycle after a reset that cuts a pass. The core has
+    // long finished the pass's first bin, so the pass ends as aborted.
+    expect_aborted(0, 0, 0, 0, "pass cut before level 3");
+    send_config(3, 0, template_gain, 1'b1, 0, 0, 0);
+    send_template(512);
+    wait_core_cycles(1600);
+    pulse_reset(1'b0, 1'b1, RESET_NS, 1'b1);
+    level3_after_release("level 3 just after a front-end reset", 1'b1);
   endtask
 
   // both resets together at the minimum length
@@ -1428,6 +1472,10 @@
     for (int offset = return_start(); offset <= return_start() + 26; offset++)
       core_reset_at(offset, 1'b1);
     run_case("after_core_reset", 0, 0);
+
+    // level 3 in the first cycle after both resets
+    pulse_reset(1'b1, 1'b1, RESET_NS, 1'b1);
+    level3_after_release("level 3 just after both resets", 1'b1);
   endtask
 
   // pass ends under a front-end reset
@@ -1965,7 +2013,10 @@
     case (test_name)
       "workload": test_workload();
       "levels": run_case("levels", 0, 0);
-      "config": run_case("config", 20, 30);
+      "config": begin
+        run_case("config", 20, 30);
+        run_case("level3", 0, 20);
+      end
       "malformed": run_case("malformed", 10, 20);
       "fullscale": begin
         run_case("fullscale", 0, 0);
