deliberate test bug: the valid bit is never set
--- a/build/eco1/src/rtl/ofd_error_log.sv
+++ b/build/eco1/src/rtl/ofd_error_log.sv
@@ -57,7 +57,7 @@
       if (feed_rst | (clear & ~seen)) begin
         entry <= '0;
       end else begin
-        entry <= {1'b1, found};
+        entry <= {1'b0, found};
       end
     end
 
