deliberate test bug: the logs take their events one feed cycle late, at edge G+4
--- a/build/eco1/src/rtl/ofd_error_log.sv
+++ b/build/eco1/src/rtl/ofd_error_log.sv
@@ -34,8 +34,16 @@
   logic [1:0][15:0] event_tables;
   logic [1:0][15:0] entries;
 
-  assign event_tables[0] = table_valid & table_uncorrectable;
-  assign event_tables[1] = table_valid & table_corrected;
+  logic [1:0][15:0]  event_early;
+  logic [15:0][10:0] word_late;
+
+  assign event_early[0] = table_valid & table_uncorrectable;
+  assign event_early[1] = table_valid & table_corrected;
+
+  always_ff @(posedge feed_clk) begin
+    event_tables <= feed_rst ? '0 : event_early;
+    word_late <= table_word;
+  end
 
   for (genvar kind = 0; kind < 2; kind++) begin : g_log
     pick_t       level_0 [16];
@@ -49,7 +57,7 @@
     logic [15:0] entry;
 
     for (genvar t = 0; t < 16; t++) begin : g_leaf
-      assign level_0[t] = '{seen: event_tables[kind][t], table_index: 4'(t), word: table_word[t]};
+      assign level_0[t] = '{seen: event_tables[kind][t], table_index: 4'(t), word: word_late[t]};
     end
     for (genvar i = 0; i < 8; i++) begin : g_level_1
       assign level_1[i] = pick(level_0[2 * i], level_0[2 * i + 1]);
