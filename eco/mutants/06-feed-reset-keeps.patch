deliberate test bug: a feed reset leaves the logs as they were
--- a/build/eco1/src/rtl/ofd_error_log.sv
+++ b/build/eco1/src/rtl/ofd_error_log.sv
@@ -54,7 +54,8 @@
 
     // The gate opens only for a reset, a clear, or an event while empty.
     always_ff @(posedge log_clk) begin
-      if (feed_rst | (clear & ~seen)) begin
+      if (feed_rst) begin
+      end else if (clear & ~seen) begin
         entry <= '0;
       end else begin
         entry <= {1'b1, found};
