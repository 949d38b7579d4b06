deliberate test bug: ERR_POISONED and ERR_CORRECTED read each other's log
--- a/build/eco1/src/rtl/ofd_config.sv
+++ b/build/eco1/src/rtl/ofd_config.sv
@@ -338,8 +338,8 @@
             4'h2:    read_value = {25'd0, window_wdata_high};
             4'h4:    read_value = window_rdata[31:0];
             4'h5:    read_value = {25'd0, window_rdata[38:32]};
-            4'h6:    read_value = {log_poisoned[15], 16'd0, log_poisoned[14:0]};
-            4'h7:    read_value = {log_corrected[15], 16'd0, log_corrected[14:0]};
+            4'h6:    read_value = {log_corrected[15], 16'd0, log_corrected[14:0]};
+            4'h7:    read_value = {log_poisoned[15], 16'd0, log_poisoned[14:0]};
             default: read_value = 32'd0;
           endcase
         end
