deliberate test bug: a fabric reset clears the logs
--- a/build/eco1/src/rtl/mazurka_ofd.sv
+++ b/build/eco1/src/rtl/mazurka_ofd.sv
@@ -439,7 +439,7 @@
 
   ofd_error_log u_error_log (
     .feed_clk            (feed_clk),
-    .feed_rst            (feed_rst),
+    .feed_rst            (feed_rst | fabric_rst),
     .scan_en             (scan_en),
     .clear               (log_clear),
     .table_valid         (bank_log_valid),
