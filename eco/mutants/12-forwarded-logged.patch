deliberate test bug: an update logs the poison of a forwarded value as if it had read it
--- a/build/eco1/src/rtl/ofd_bank_update.sv
+++ b/build/eco1/src/rtl/ofd_bank_update.sv
@@ -216,7 +216,7 @@
     result <= sum;
     result_poisoned <= base_poisoned && !ecc_absolute;
     result_corrected <= ecc_corrected;
-    result_uncorrectable <= ecc_poisoned;
+    result_uncorrectable <= base_poisoned;
     result_word <= ecc_word;
   end
 
