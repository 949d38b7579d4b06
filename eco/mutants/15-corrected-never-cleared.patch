deliberate test bug: CTRL bit 1 clears the poisoned log only
--- a/build/eco1/src/rtl/ofd_error_log.sv
+++ b/build/eco1/src/rtl/ofd_error_log.sv
@@ -54,7 +54,7 @@
 
     // The gate opens only for a reset, a clear, or an event while empty.
     always_ff @(posedge log_clk) begin
-      if (feed_rst | (clear & ~seen)) begin
+      if (feed_rst | (clear & ~seen & (kind == 0))) begin
         entry <= '0;
       end else begin
         entry <= {1'b1, found};
