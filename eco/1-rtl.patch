diff -ruN a/rtl/mazurka_ofd.sv b/rtl/mazurka_ofd.sv
--- a/rtl/mazurka_ofd.sv
+++ b/rtl/mazurka_ofd.sv
@@ -264,6 +264,9 @@
   logic [15:0][31:0] bank_result;
   logic [15:0]       bank_result_poisoned;
   logic [15:0]       bank_result_corrected;
+  logic [15:0]       bank_log_valid;
+  logic [15:0]       bank_log_uncorrectable;
+  logic [15:0][10:0] bank_log_word;
   logic [15:0][38:0] bank_ram_rdata;
 
   ofd_xbar u_xbar (
@@ -328,6 +331,9 @@
       .result           (bank_result[b]),
       .result_poisoned  (bank_result_poisoned[b]),
       .result_corrected (bank_result_corrected[b]),
+      .log_valid         (bank_log_valid[b]),
+      .log_uncorrectable (bank_log_uncorrectable[b]),
+      .log_word          (bank_log_word[b]),
       .ram_rdata        (bank_ram_rdata[b])
     );
   end
@@ -392,6 +398,9 @@
   logic              config_done;
   logic [31:0]       config_rdata;
   logic              config_error;
+  logic              log_clear;
+  logic [15:0]       log_poisoned;
+  logic [15:0]       log_corrected;
 
   ofd_config u_config (
     .feed_clk     (feed_clk),
@@ -422,7 +431,23 @@
     .twin_wdata   (twin_wdata),
     .twin_ack     (twin_ack),
     .twin_rdata   (twin_rdata),
-    .init_done    (init_done)
+    .init_done    (init_done),
+    .log_clear     (log_clear),
+    .log_poisoned  (log_poisoned),
+    .log_corrected (log_corrected)
+  );
+
+  ofd_error_log u_error_log (
+    .feed_clk            (feed_clk),
+    .feed_rst            (feed_rst),
+    .scan_en             (scan_en),
+    .clear               (log_clear),
+    .table_valid         (bank_log_valid),
+    .table_corrected     (bank_result_corrected),
+    .table_uncorrectable (bank_log_uncorrectable),
+    .table_word          (bank_log_word),
+    .poisoned_entry      (log_poisoned),
+    .corrected_entry     (log_corrected)
   );
 
   ofd_ahb_bridge u_bridge (
diff -ruN a/rtl/ofd_ahb_slave.sv b/rtl/ofd_ahb_slave.sv
--- a/rtl/ofd_ahb_slave.sv
+++ b/rtl/ofd_ahb_slave.sv
@@ -65,7 +65,7 @@
       end else begin
         case (word[5:4])
           2'd0:    mapped = word[3:0] <= 4'h9;
-          2'd3:    mapped = word[3:0] <= 4'h5;
+          2'd3:    mapped = word[3:0] <= 4'h7;
           default: mapped = 1'b1;
         endcase
       end
diff -ruN a/rtl/ofd_bank_update.sv b/rtl/ofd_bank_update.sv
--- a/rtl/ofd_bank_update.sv
+++ b/rtl/ofd_bank_update.sv
@@ -31,6 +31,11 @@
   output logic        result_poisoned,
   output logic        result_corrected,
 
+  // error log taps, after edge G+2
+  output logic        log_valid,
+  output logic        log_uncorrectable,
+  output logic [10:0] log_word,
+
   // raw table word, after edge G
   output logic [38:0] ram_rdata
 );
@@ -68,6 +73,7 @@
   logic [31:0] sum;
 
   logic        result_valid;
+  logic        result_uncorrectable;
   logic [10:0] result_word;
   logic [31:0] hold_value;
   logic        hold_poisoned;
@@ -210,9 +216,14 @@
     result <= sum;
     result_poisoned <= base_poisoned && !ecc_absolute;
     result_corrected <= ecc_corrected;
+    result_uncorrectable <= ecc_poisoned;
     result_word <= ecc_word;
   end
 
+  assign log_valid = result_valid;
+  assign log_uncorrectable = result_uncorrectable;
+  assign log_word = result_word;
+
   ofd_clock_gate u_hold_gate (
     .clk         (feed_clk),
     .enable      (result_valid || feed_rst),
diff -ruN a/rtl/ofd_config.sv b/rtl/ofd_config.sv
--- a/rtl/ofd_config.sv
+++ b/rtl/ofd_config.sv
@@ -41,7 +41,12 @@
   input  logic                   twin_ack,
   input  logic [38:0]            twin_rdata,
 
-  input  logic                   init_done
+  input  logic                   init_done,
+
+  // error log
+  output logic                   log_clear,
+  input  logic [15:0]            log_poisoned,
+  input  logic [15:0]            log_corrected
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4F46_4401;
@@ -71,6 +76,7 @@
   assign stage_select   = write_strobe & (config_addr[9:2] == 8'h01);
   assign scale_select   = write_strobe & (config_addr[9:4] == 6'h01);
   assign counter_clear  = write_strobe & (config_addr == ADDR_CTRL) & config_wdata[0];
+  assign log_clear      = write_strobe & (config_addr == ADDR_CTRL) & config_wdata[1];
   assign commit_select  = write_strobe & (config_addr == ADDR_COMMIT);
   assign commit_accept  = commit_select & stage_ok;
   assign window_select  = write_strobe & (config_addr == ADDR_TWIN_CMD);
@@ -332,6 +338,8 @@
             4'h2:    read_value = {25'd0, window_wdata_high};
             4'h4:    read_value = window_rdata[31:0];
             4'h5:    read_value = {25'd0, window_rdata[38:32]};
+            4'h6:    read_value = {log_poisoned[15], 16'd0, log_poisoned[14:0]};
+            4'h7:    read_value = {log_corrected[15], 16'd0, log_corrected[14:0]};
             default: read_value = 32'd0;
           endcase
         end
diff -ruN a/rtl/ofd_error_log.sv b/rtl/ofd_error_log.sv
--- a/rtl/ofd_error_log.sv
+++ b/rtl/ofd_error_log.sv
@@ -0,0 +1,90 @@
+// First-error logs of the tables. Each log takes, one edge after the result registers, the
+// lowest-numbered table whose update read was uncorrectable (or corrected), and keeps it until
+// a clear. An event at the edge of a clear is kept, so no error after a clear is lost.
+module ofd_error_log (
+  input  logic              feed_clk,
+  input  logic              feed_rst,
+  input  logic              scan_en,
+
+  input  logic              clear,
+
+  // result registers of the sixteen update units, after edge G+2
+  input  logic [15:0]       table_valid,
+  input  logic [15:0]       table_corrected,
+  input  logic [15:0]       table_uncorrectable,
+  input  logic [15:0][10:0] table_word,
+
+  // entries: bit 15 valid, bit 14 side, bits 13:0 series
+  output logic [15:0]       poisoned_entry,
+  output logic [15:0]       corrected_entry
+);
+
+  typedef struct packed {
+    logic        seen;
+    logic [3:0]  table_index;
+    logic [10:0] word;
+  } pick_t;
+
+  // The lower half wins wherever it has an event. The selection is a tree of four levels
+  // rather than a priority chain, because the sixteen tables lie across the whole block.
+  function automatic pick_t pick(pick_t low, pick_t high);
+    return low.seen ? low : high;
+  endfunction
+
+  logic [1:0][15:0] event_tables;
+  logic [1:0][15:0] entries;
+
+  assign event_tables[0] = table_valid & table_uncorrectable;
+  assign event_tables[1] = table_valid & table_corrected;
+
+  for (genvar kind = 0; kind < 2; kind++) begin : g_log
+    pick_t       level_0 [16];
+    pick_t       level_1 [8];
+    pick_t       level_2 [4];
+    pick_t       level_3 [2];
+    pick_t       first;
+    logic        seen;
+    logic [14:0] found;
+    logic        log_clk;
+    logic [15:0] entry;
+
+    for (genvar t = 0; t < 16; t++) begin : g_leaf
+      assign level_0[t] = '{seen: event_tables[kind][t], table_index: 4'(t), word: table_word[t]};
+    end
+    for (genvar i = 0; i < 8; i++) begin : g_level_1
+      assign level_1[i] = pick(level_0[2 * i], level_0[2 * i + 1]);
+    end
+    for (genvar i = 0; i < 4; i++) begin : g_level_2
+      assign level_2[i] = pick(level_1[2 * i], level_1[2 * i + 1]);
+    end
+    for (genvar i = 0; i < 2; i++) begin : g_level_3
+      assign level_3[i] = pick(level_2[2 * i], level_2[2 * i + 1]);
+    end
+    assign first = pick(level_3[0], level_3[1]);
+
+    assign seen  = first.seen;
+    assign found = {first.table_index[3], first.word, first.table_index[2:0]};
+
+    ofd_clock_gate u_gate (
+      .clk         (feed_clk),
+      .enable      (feed_rst | clear | (seen & ~entry[15])),
+      .test_enable (scan_en),
+      .gated_clk   (log_clk)
+    );
+
+    // The gate opens only for a reset, a clear, or an event while empty.
+    always_ff @(posedge log_clk) begin
+      if (feed_rst | (clear & ~seen)) begin
+        entry <= '0;
+      end else begin
+        entry <= {1'b1, found};
+      end
+    end
+
+    assign entries[kind] = entry;
+  end
+
+  assign poisoned_entry  = entries[0];
+  assign corrected_entry = entries[1];
+
+endmodule
