deliberate test bug: the side bit and series bit 0 change places
--- a/build/eco1/src/rtl/ofd_error_log.sv
+++ b/build/eco1/src/rtl/ofd_error_log.sv
@@ -63,7 +63,7 @@
     assign first = pick(level_3[0], level_3[1]);
 
     assign seen  = first.seen;
-    assign found = {first.table_index[3], first.word, first.table_index[2:0]};
+    assign found = {first.table_index[0], first.word, first.table_index[2:1], first.table_index[3]};
 
     ofd_clock_gate u_gate (
       .clk         (feed_clk),
