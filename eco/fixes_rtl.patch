--- a/rtl/range_code.sv
+++ b/rtl/range_code.sv
@@ -45,7 +45,8 @@
   logic [18:0] rotation_5;
   logic [22:0] rotation_6;
 
-  assign replicas = {rotation_6, rotation_5, rotation_4, rotation_3, rotation_2, rotation_1};
+  // c3, c4 and c6 enter the code negated, so the bank correlates against their complements
+  assign replicas = {~rotation_6, rotation_5, ~rotation_4, ~rotation_3, rotation_2, rotation_1};
 
   function automatic logic [4:0] advance(input logic [4:0] count, input logic [4:0] step, input logic [4:0] length);
     logic [5:0] total;
@@ -144,6 +145,7 @@
 
   // combined chip
   logic [5:0] chips;
+  logic [4:0] terms;
   logic       combined;
 
   assign chips[0] = SEQUENCE_1[count_1];
@@ -154,8 +156,9 @@
   assign chips[5] = TABLE_6[count_6];
   assign c1_positive = chips[0];
 
-  // sign(4 c1 + c2 + ... + c6) differs from c1 only when the other five all oppose it
-  assign combined = chips[0] ? (chips[5:1] != 5'b00000) : (chips[5:1] == 5'b11111);
+  // sign(4 c1 + c2 - c3 - c4 + c5 - c6) differs from c1 only when the other five terms all oppose it
+  assign terms = {!chips[5], chips[4], !chips[3], !chips[2], chips[1]};
+  assign combined = chips[0] ? (terms != 5'b00000) : (terms == 5'b11111);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/channel.sv
+++ b/rtl/channel.sv
@@ -109,11 +109,11 @@
         6'h00: control <= cfg_wdata[5:0];
         6'h03: carrier_base <= cfg_wdata;
         6'h04: carrier_step <= cfg_wdata;
-        6'h05: carrier_gain <= cfg_wdata[12:0];
+        6'h05: carrier_gain <= {cfg_wdata[12:8], 3'd0, cfg_wdata[4:0]};
         6'h06: integration <= cfg_wdata[15:0];
         6'h07: carrier_threshold <= cfg_wdata[27:0];
         6'h08: chip_rate <= cfg_wdata;
-        6'h09: chip_gain <= cfg_wdata[12:0];
+        6'h09: chip_gain <= {cfg_wdata[12:8], 3'd0, cfg_wdata[4:0]};
         6'h0A: range_interval <= cfg_wdata[3:0];
         6'h0B: range_threshold <= cfg_wdata;
         6'h14: bank_zero[31:0] <= cfg_wdata;
--- a/rtl/nav_filter.sv
+++ b/rtl/nav_filter.sv
@@ -76,7 +76,6 @@
     logic stop_request;
 
     assign busy = update_busy || switch_busy;
-    assign update_start = ka_dump && running && !busy;
 
     // sequencer
     logic       select;
@@ -388,7 +387,8 @@
     assign update_end = history_active && (history_step == 3'd7);
     assign switch_end = done && switch_busy;
     assign busy_end = update_end || switch_end;
-    assign switch_take = switch_pending && !busy && !update_start;
+    assign switch_take = switch_pending && !busy;
+    assign update_start = ka_dump && running && !busy && !switch_pending;
     assign start_switch = switch_waiting && ka_prediction_step_valid;
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -411,7 +411,7 @@
             if (update_start) begin
                 update_busy <= 1'b1;
             end
-            if (ka_dump && running && busy) begin
+            if (ka_dump && running && (busy || switch_pending)) begin
                 skipped_dumps <= skipped_dumps + 32'd1;
             end
 
@@ -458,12 +458,14 @@
 
     // start and stop
     logic control_write;
+    logic busy_next;
     logic stop_now;
 
     assign control_write = cfg_req && cfg_write && (cfg_addr == CONTROL);
     assign start_request = control_write && cfg_wdata[0] && !cfg_wdata[3] && !running;
     assign stop_request = control_write && (!cfg_wdata[0] || cfg_wdata[3]);
-    assign stop_now = (stop_request && (!busy || busy_end)) || (busy_end && stop_pending && !control_write);
+    assign busy_next = busy || update_start;
+    assign stop_now = (stop_request && (!busy_next || busy_end)) || (busy_end && stop_pending && !control_write);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -483,7 +485,7 @@
             if (control_write) begin
                 ka_aid_enable <= cfg_wdata[1];
                 x_aid_enable <= cfg_wdata[2];
-                stop_pending <= stop_request && busy && !busy_end;
+                stop_pending <= stop_request && busy_next && !busy_end;
             end
             if (stop_now) begin
                 running <= 1'b0;
