deliberate test bug: the log takes the highest table number of a cycle instead of the lowest
--- a/build/eco1/src/rtl/ofd_error_log.sv
+++ b/build/eco1/src/rtl/ofd_error_log.sv
@@ -28,7 +28,7 @@
   // The lower half wins wherever it has an event. The selection is a tree of four levels
   // rather than a priority chain, because the sixteen tables lie across the whole block.
   function automatic pick_t pick(pick_t low, pick_t high);
-    return low.seen ? low : high;
+    return high.seen ? high : low;
   endfunction
 
   logic [1:0][15:0] event_tables;
