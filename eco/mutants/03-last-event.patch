deliberate test bug: the log keeps the last event rather than the first
--- a/build/eco1/src/rtl/ofd_error_log.sv
+++ b/build/eco1/src/rtl/ofd_error_log.sv
@@ -47,7 +47,7 @@
 
     ofd_clock_gate u_gate (
       .clk         (feed_clk),
-      .enable      (feed_rst | clear | (seen & ~entry[15])),
+      .enable      (feed_rst | clear | seen),
       .test_enable (scan_en),
       .gated_clk   (log_clk)
     );
