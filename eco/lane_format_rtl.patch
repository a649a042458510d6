--- a/rtl/channel.sv
+++ b/rtl/channel.sv
@@ -36,7 +36,7 @@
 );
 
   // registers
-  logic [3:0]   control;
+  logic [5:0]   control;
   logic [31:0]  carrier_base;
   logic [31:0]  carrier_step;
   logic [12:0]  carrier_gain;
@@ -60,12 +60,16 @@
   logic aid_enable;
   logic carrier_loop_enable;
   logic chip_loop_enable;
+  logic falling_start;
+  logic upper_second;
   logic write;
 
   assign enable = control[0];
   assign aid_enable = control[1];
   assign carrier_loop_enable = control[2];
   assign chip_loop_enable = control[3];
+  assign falling_start = control[4];
+  assign upper_second = control[5];
   assign write = cfg_req && cfg_write;
 
   logic        break_event;
@@ -102,7 +106,7 @@
       load_doppler <= '0;
     end else if (write) begin
       case (cfg_addr)
-        6'h00: control <= cfg_wdata[3:0];
+        6'h00: control <= cfg_wdata[5:0];
         6'h03: carrier_base <= cfg_wdata;
         6'h04: carrier_step <= cfg_wdata;
         6'h05: carrier_gain <= cfg_wdata[12:0];
@@ -164,7 +168,7 @@
 
   always_comb begin
     case (cfg_addr)
-      6'h00: read_value = {28'd0, control};
+      6'h00: read_value = {26'd0, control};
       6'h01: read_value = {20'd0, sticky, 4'd0, starved, acquiring, range_lock, carrier_lock};
       6'h03: read_value = carrier_base;
       6'h04: read_value = carrier_step;
@@ -216,6 +220,40 @@
     end
   end
 
+  // sample format
+  // The formed sample and its valid are kept as nets of their own, because the layout of the
+  // format is patched in at the nets that the channel reads.
+  (* keep *) logic        formed_valid;
+  (* keep *) logic [11:0] formed_sample;
+  logic [5:0]  held_half;
+  logic        half_held;
+  logic        break_delayed;
+  logic [5:0]  first_half;
+  logic [5:0]  second_half;
+
+  assign first_half = falling_start ? held_half : sample[11:6];
+  assign second_half = falling_start ? sample[11:6] : sample[5:0];
+  assign formed_sample = upper_second ? {second_half, first_half} : {first_half, second_half};
+  assign formed_valid = sample_valid && (!falling_start || half_held);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_half <= '0;
+      half_held <= 1'b0;
+      break_delayed <= 1'b0;
+    end else begin
+      break_delayed <= lane_break;
+      if (sample_valid) begin
+        held_half <= sample[5:0];
+      end
+      if (!enable || !falling_start || break_delayed) begin
+        half_held <= 1'b0;
+      end else if (sample_valid) begin
+        half_held <= 1'b1;
+      end
+    end
+  end
+
   // stage 0
   logic        processed;
   logic        last;
@@ -227,7 +265,7 @@
   logic        nco_load;
   logic [31:0] nco_word;
 
-  assign processed = sample_valid && enable;
+  assign processed = formed_valid && enable;
 
   carrier_nco u_carrier_nco (
     .clk            (clk),
@@ -261,7 +299,7 @@
     .rst_n       (rst_n),
     .enable      (enable),
     .sample_valid(processed),
-    .sample      (sample),
+    .sample      (formed_sample),
     .phase_index (carrier_phase[31:24]),
     .tag_in      ({last, chip_edge, chip_phase[31:30]}),
     .out_valid   (stage3_valid),
@@ -403,7 +441,7 @@
     .clk                   (clk),
     .rst_n                 (rst_n),
     .enable                (enable),
-    .sample_valid          (sample_valid),
+    .sample_valid          (formed_valid),
     .lane_break            (lane_break),
     .time_tag              (time_tag),
     .dump                  (dump),
