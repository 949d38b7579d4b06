deliberate test bug: CTRL bit 0 also clears the logs
--- a/build/eco1/src/rtl/ofd_config.sv
+++ b/build/eco1/src/rtl/ofd_config.sv
@@ -76,7 +76,7 @@
   assign stage_select   = write_strobe & (config_addr[9:2] == 8'h01);
   assign scale_select   = write_strobe & (config_addr[9:4] == 6'h01);
   assign counter_clear  = write_strobe & (config_addr == ADDR_CTRL) & config_wdata[0];
-  assign log_clear      = write_strobe & (config_addr == ADDR_CTRL) & config_wdata[1];
+  assign log_clear      = write_strobe & (config_addr == ADDR_CTRL) & (config_wdata[1] | config_wdata[0]);
   assign commit_select  = write_strobe & (config_addr == ADDR_COMMIT);
   assign commit_accept  = commit_select & stage_ok;
   assign window_select  = write_strobe & (config_addr == ADDR_TWIN_CMD);
