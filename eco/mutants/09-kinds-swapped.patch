deliberate test bug: corrected and uncorrectable reads go to each other's log
--- a/build/eco1/src/rtl/ofd_error_log.sv
+++ b/build/eco1/src/rtl/ofd_error_log.sv
@@ -22,8 +22,8 @@
   logic [1:0][15:0] event_tables;
   logic [1:0][15:0] entries;
 
-  assign event_tables[0] = table_valid & table_uncorrectable;
-  assign event_tables[1] = table_valid & table_corrected;
+  assign event_tables[0] = table_valid & table_corrected;
+  assign event_tables[1] = table_valid & table_uncorrectable;
 
   for (genvar kind = 0; kind < 2; kind++) begin : g_log
     logic        seen;
