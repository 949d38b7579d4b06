deliberate test bug: word bit 0 of table 12 is inverted in the poisoned log
--- a/build/eco1/src/rtl/ofd_error_log.sv
+++ b/build/eco1/src/rtl/ofd_error_log.sv
@@ -49,7 +49,7 @@
     logic [15:0] entry;
 
     for (genvar t = 0; t < 16; t++) begin : g_leaf
-      assign level_0[t] = '{seen: event_tables[kind][t], table_index: 4'(t), word: table_word[t]};
+      assign level_0[t] = '{seen: event_tables[kind][t], table_index: 4'(t), word: table_word[t] ^ 11'(kind == 0 && t == 12)};
     end
     for (genvar i = 0; i < 8; i++) begin : g_level_1
       assign level_1[i] = pick(level_0[2 * i], level_0[2 * i + 1]);
