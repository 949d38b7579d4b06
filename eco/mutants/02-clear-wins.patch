deliberate test bug: a clear wins over an event of the same feed cycle
--- a/build/eco1/src/rtl/ofd_error_log.sv
+++ b/build/eco1/src/rtl/ofd_error_log.sv
@@ -54,7 +54,7 @@
 
     // The gate opens only for a reset, a clear, or an event while empty.
     always_ff @(posedge log_clk) begin
-      if (feed_rst | (clear & ~seen)) begin
+      if (feed_rst | clear) begin
         entry <= '0;
       end else begin
         entry <= {1'b1, found};
