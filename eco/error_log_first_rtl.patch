--- a/rtl/gtr_config_regs.sv
+++ b/rtl/gtr_config_regs.sv
@@ -58,6 +58,7 @@
   logic [COUNTERS-1:0]         count_event;
   logic [COUNTERS-1:0][15:0]   event_count;
   logic [27:0]                 error_log;
+  logic                        error_log_open;
 
   // take one request at a time
   assign req_ready = rst_n & ~rsp_valid;
@@ -157,11 +158,16 @@
     end
   end
 
-  // keep the last logged error
+  // keep the first error logged while STATUS bits 1 to 4 were clear
+  // The register's own bits decide, so a clear takes effect from the next
+  // cycle. Reading the clear itself would put the configuration queue's read
+  // path in series with the log's enable.
+  assign error_log_open = (sticky[4:1] == 4'd0);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_log <= 28'd0;
-    end else if (log_valid) begin
+    end else if (log_valid && error_log_open) begin
       error_log <= {log_page, log_decoder, log_class};
     end
   end
