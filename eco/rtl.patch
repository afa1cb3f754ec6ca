--- a/rtl/reg_access.v
+++ b/rtl/reg_access.v
@@ -88,7 +88,7 @@
     reg [15:0] local_value;
 
     reg control_write_enable;
-    reg [6:0] status;
+    reg [7:0] status;
     reg [15:0] crc_errors;
     reg [15:0] bad_packets;
     reg [15:0] dropped;
@@ -130,8 +130,9 @@
     wire error_die_failure;
     wire [1:0] dropped_increment;
     wire [16:0] dropped_sum;
-    wire [6:0] status_set;
-    wire [6:0] status_clear;
+    wire error_write_protected;
+    wire [7:0] status_set;
+    wire [7:0] status_clear;
 
     // request register
     assign request_ready = ~held_valid & ~core_link_stop;
@@ -192,7 +193,7 @@
         case (register_address)
             ADDRESS_ID: read_value = IDENTIFICATION;
             ADDRESS_CONTROL: read_value = {15'd0, control_write_enable};
-            ADDRESS_STATUS: read_value = {9'd0, status};
+            ADDRESS_STATUS: read_value = {8'd0, status};
             ADDRESS_CRC_ERRORS: read_value = crc_errors;
             ADDRESS_BAD_PACKETS: read_value = bad_packets;
             ADDRESS_TASKS: read_value = {2'd0, tasks_dispatched, 2'd0, tasks_held};
@@ -237,7 +238,7 @@
     // writable registers
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            control_write_enable <= 1'b1;
+            control_write_enable <= 1'b0;
             scratch <= 16'd0;
             soft_reset_request <= 3'd0;
         end else begin
@@ -284,12 +285,14 @@
     // status, a new event wins over a clear in the same cycle
     assign error_task_ended = load & (grant_code == RESPONSE_ERROR) & (grant_value == 16'd4);
     assign error_die_failure = load & (grant_code == RESPONSE_ERROR) & (grant_value == 16'd5);
-    assign status_set = {error_die_failure | die_failure_event, malformed, event_crc, error_task_ended, event_dropped | dropped_event, flash_reset_done, link_reset_done};
-    assign status_clear = write_status ? held_word1[6:0] : 7'd0;
+    // bit 7, a write command answered REJECTED with reason 4 (write protected); only the task queue gives reason 4
+    assign error_write_protected = load & (grant_code == RESPONSE_REJECTED) & (grant_value == 16'd4);
+    assign status_set = {error_write_protected, error_die_failure | die_failure_event, malformed, event_crc, error_task_ended, event_dropped | dropped_event, flash_reset_done, link_reset_done};
+    assign status_clear = write_status ? held_word1[7:0] : 8'd0;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            status <= 7'd0;
+            status <= 8'd0;
         end else begin
             status <= (status & ~status_clear) | status_set;
         end
