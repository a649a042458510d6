--- a/rtl/channel.sv
+++ b/rtl/channel.sv
@@ -88,7 +88,17 @@
 
   assign sticky_set = {acquisition_failed, doppler_saturated, overflow_event, break_event};
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // configuration clock, open in reset so that every reset value is taken
+  logic config_clock;
+
+  clock_gate config_gate (
+    .clk        (clk),
+    .enable     (write || !rst_n),
+    .test_enable(scan_en),
+    .clk_gated  (config_clock)
+  );
+
+  always_ff @(posedge config_clock or negedge rst_n) begin
     if (!rst_n) begin
       control <= '0;
       carrier_base <= '0;
@@ -440,6 +450,7 @@
   ) u_observables (
     .clk                   (clk),
     .rst_n                 (rst_n),
+    .scan_en               (scan_en),
     .enable                (enable),
     .sample_valid          (formed_valid),
     .lane_break            (lane_break),
--- a/rtl/nav_filter.sv
+++ b/rtl/nav_filter.sv
@@ -400,14 +400,10 @@
             switch_waiting <= 1'b0;
             prediction_switch <= 1'b0;
             prediction_bank <= 1'b0;
-            update_count <= 32'd0;
             skipped_dumps <= 32'd0;
             kinds <= 4'd0;
-            kinds_last <= 4'd0;
             delivered_ka <= 1'b0;
             delivered_x <= 1'b0;
-            ka_aid_word <= 32'd0;
-            x_aid_word <= 32'd0;
         end else begin
             prediction_switch <= switch_take;
             if (update_start) begin
@@ -435,10 +431,6 @@
 
             if (update_end) begin
                 update_busy <= 1'b0;
-                update_count <= update_count + 32'd1;
-                kinds_last <= kinds;
-                ka_aid_word <= ka_aid_next;
-                x_aid_word <= x_aid_next;
             end
 
             if (switch_take) begin
@@ -455,6 +447,30 @@
         end
     end
 
+    // results of an update, on a clock open only at its end and in reset
+    logic update_clock;
+
+    clock_gate update_gate (
+        .clk         (clk),
+        .enable      (update_end || !rst_n),
+        .test_enable (scan_en),
+        .clk_gated   (update_clock)
+    );
+
+    always_ff @(posedge update_clock or negedge rst_n) begin
+        if (!rst_n) begin
+            update_count <= 32'd0;
+            kinds_last <= 4'd0;
+            ka_aid_word <= 32'd0;
+            x_aid_word <= 32'd0;
+        end else if (update_end) begin
+            update_count <= update_count + 32'd1;
+            kinds_last <= kinds;
+            ka_aid_word <= ka_aid_next;
+            x_aid_word <= x_aid_next;
+        end
+    end
+
     assign ka_aid_active = running && aid_valid && ka_aid_enable;
     assign x_aid_active = running && aid_valid && x_aid_enable;
 
--- a/rtl/observables.sv
+++ b/rtl/observables.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         sample_valid,
   input  logic         lane_break,
@@ -68,6 +69,27 @@
     end
   end
 
+  // Clocks of the prediction and of the dump results. Both gates are open in reset, so that every
+  // reset value is taken, and their enables come from registers through a few gates.
+  logic [6:3] switch_late;
+  logic       prediction_clock;
+  logic       result_clock;
+
+  clock_gate prediction_gate (
+    .clk        (clk),
+    .enable     (dump || load_prediction || prediction_switch || !rst_n),
+    .test_enable(scan_en),
+    .clk_gated  (prediction_clock)
+  );
+
+  clock_gate result_gate (
+    .clk        (clk),
+    .enable     (dump_delay[1] || dump_delay[2] || dump_delay[6] || dump_delay[7] || dump_delay[8] ||
+                 switch_late[5] || switch_late[6] || !rst_n),
+    .test_enable(scan_en),
+    .clk_gated  (result_clock)
+  );
+
   // running prediction
   logic [63:0] range_rate;
   logic [31:0] range_accel;
@@ -99,7 +121,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge prediction_clock or negedge rst_n) begin
     if (!rst_n) begin
       predicted_range <= '0;
       predicted_doppler <= '0;
@@ -112,7 +134,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge prediction_clock or negedge rst_n) begin
     if (!rst_n) begin
       range_rate <= '0;
       range_accel <= '0;
@@ -136,7 +158,7 @@
   logic signed [65:0] doppler_fixed;
   logic signed [65:0] rate_fixed;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge prediction_clock or negedge rst_n) begin
     if (!rst_n) begin
       range_difference <= '0;
       doppler_difference <= '0;
@@ -146,33 +168,36 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge result_clock or negedge rst_n) begin
     if (!rst_n) begin
       range_fixed <= '0;
       doppler_fixed <= '0;
       rate_fixed <= '0;
+    end else if (dump_delay[1]) begin
+      if (range_difference >= $signed(HALF_SPAN)) begin
+        range_fixed <= range_difference - $signed(CODE_SPAN);
+      end else if (range_difference < -$signed(HALF_SPAN)) begin
+        range_fixed <= range_difference + $signed(CODE_SPAN);
+      end else begin
+        range_fixed <= range_difference;
+      end
+      if (doppler_difference > $signed(DOPPLER_LIMIT)) begin
+        doppler_fixed <= $signed(DOPPLER_LIMIT);
+      end else if (doppler_difference < -$signed(DOPPLER_LIMIT)) begin
+        doppler_fixed <= -$signed(DOPPLER_LIMIT);
+      end else begin
+        doppler_fixed <= doppler_difference;
+      end
+      rate_fixed <= 66'($signed(doppler_rate));
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       doppler_saturated <= 1'b0;
     end else begin
-      doppler_saturated <= 1'b0;
-      if (dump_delay[1]) begin
-        if (range_difference >= $signed(HALF_SPAN)) begin
-          range_fixed <= range_difference - $signed(CODE_SPAN);
-        end else if (range_difference < -$signed(HALF_SPAN)) begin
-          range_fixed <= range_difference + $signed(CODE_SPAN);
-        end else begin
-          range_fixed <= range_difference;
-        end
-        if (doppler_difference > $signed(DOPPLER_LIMIT)) begin
-          doppler_fixed <= $signed(DOPPLER_LIMIT);
-          doppler_saturated <= 1'b1;
-        end else if (doppler_difference < -$signed(DOPPLER_LIMIT)) begin
-          doppler_fixed <= -$signed(DOPPLER_LIMIT);
-          doppler_saturated <= 1'b1;
-        end else begin
-          doppler_fixed <= doppler_difference;
-        end
-        rate_fixed <= 66'($signed(doppler_rate));
-      end
+      doppler_saturated <= dump_delay[1] && (doppler_difference > $signed(DOPPLER_LIMIT) ||
+                                             doppler_difference < -$signed(DOPPLER_LIMIT));
     end
   end
 
@@ -204,16 +229,14 @@
     .result   (converted)
   );
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge result_clock or negedge rst_n) begin
     if (!rst_n) begin
       range_hold <= '0;
       doppler_hold <= '0;
       range_residual <= '0;
       doppler_residual <= '0;
       predicted_doppler_rate <= '0;
-      residual_valid <= 1'b0;
     end else begin
-      residual_valid <= 1'b0;
       if (dump_delay[6]) begin
         range_hold <= converted;
       end
@@ -224,11 +247,18 @@
         range_residual <= range_hold;
         doppler_residual <= doppler_hold;
         predicted_doppler_rate <= converted;
-        residual_valid <= 1'b1;
       end
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      residual_valid <= 1'b0;
+    end else begin
+      residual_valid <= dump_delay[8];
+    end
+  end
+
   // prediction switch steps
   logic        [2:1]  switch_delay;
   logic signed [65:0] rate_step_fixed;
@@ -236,21 +266,24 @@
   logic               step_converted_valid;
   logic        [31:0] step_converted;
   logic        [31:0] rate_step_hold;
-  logic        [6:3]  switch_late;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       switch_delay <= '0;
       switch_late <= '0;
-      rate_step_fixed <= '0;
-      accel_step_fixed <= '0;
     end else begin
       switch_delay <= {switch_delay[1], prediction_switch};
       switch_late <= {switch_late[5:3], switch_delay[2]};
-      if (prediction_switch) begin
-        rate_step_fixed <= $signed({{2{doppler_rate_stepped[63]}}, doppler_rate_stepped}) - $signed({{2{switch_doppler_rate[63]}}, switch_doppler_rate});
-        accel_step_fixed <= $signed({{34{doppler_accel[31]}}, doppler_accel}) - $signed({{34{switch_doppler_accel[31]}}, switch_doppler_accel});
-      end
+    end
+  end
+
+  always_ff @(posedge prediction_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      rate_step_fixed <= '0;
+      accel_step_fixed <= '0;
+    end else if (prediction_switch) begin
+      rate_step_fixed <= $signed({{2{doppler_rate_stepped[63]}}, doppler_rate_stepped}) - $signed({{2{switch_doppler_rate[63]}}, switch_doppler_rate});
+      accel_step_fixed <= $signed({{34{doppler_accel[31]}}, doppler_accel}) - $signed({{34{switch_doppler_accel[31]}}, switch_doppler_accel});
     end
   end
 
@@ -263,25 +296,30 @@
     .result   (step_converted)
   );
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge result_clock or negedge rst_n) begin
     if (!rst_n) begin
       rate_step_hold <= '0;
       doppler_rate_step <= '0;
       doppler_accel_step <= '0;
-      prediction_step_valid <= 1'b0;
     end else begin
-      prediction_step_valid <= 1'b0;
       if (switch_late[5]) begin
         rate_step_hold <= step_converted;
       end
       if (switch_late[6]) begin
         doppler_rate_step <= rate_step_hold;
         doppler_accel_step <= step_converted;
-        prediction_step_valid <= 1'b1;
       end
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      prediction_step_valid <= 1'b0;
+    end else begin
+      prediction_step_valid <= switch_late[6];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst_n) begin
       assert (converted_valid == (dump_delay[6] || dump_delay[7] || dump_delay[8]))
@@ -296,7 +334,7 @@
   logic [3:0]  sequence_count;
   logic        discontinuity_pending;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge prediction_clock or negedge rst_n) begin
     if (!rst_n) begin
       tag_at_dump <= '0;
     end else if (dump) begin
@@ -304,10 +342,19 @@
     end
   end
 
+  always_ff @(posedge result_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      record <= '0;
+    end else if (dump_delay[2] && enable) begin
+      record[31:0] <= tag_at_dump;
+      record[63:32] <= {measured_cycles[19:0], measured_phase[31:20]};
+      record[95:64] <= {measured_code_phase, measured_chip_phase[31:28], BAND == 1, carrier_lock, range_lock, discontinuity_pending, sequence_count};
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       record_valid <= 1'b0;
-      record <= '0;
       sequence_count <= '0;
       discontinuity_pending <= 1'b0;
     end else begin
@@ -320,9 +367,6 @@
       end
       if (dump_delay[2] && enable) begin
         record_valid <= 1'b1;
-        record[31:0] <= tag_at_dump;
-        record[63:32] <= {measured_cycles[19:0], measured_phase[31:20]};
-        record[95:64] <= {measured_code_phase, measured_chip_phase[31:28], BAND == 1, carrier_lock, range_lock, discontinuity_pending, sequence_count};
         sequence_count <= sequence_count + 4'd1;
         if (!break_event) begin
           discontinuity_pending <= 1'b0;
--- a/rtl/record_buffer.sv
+++ b/rtl/record_buffer.sv
@@ -163,7 +163,6 @@
     if (!rst_n) begin
       window_pending <= 1'b0;
       window_slot <= '0;
-      window_record <= '0;
     end else begin
       if (window_start) begin
         window_pending <= 1'b1;
@@ -171,9 +170,24 @@
       end else if (present_window) begin
         window_pending <= 1'b0;
       end
-      if (window_stage2) begin
-        window_record <= sram_read_data;
-      end
+    end
+  end
+
+  // window record clock
+  logic window_clock;
+
+  clock_gate window_gate (
+    .clk        (clk),
+    .enable     (window_stage2 || !rst_n),
+    .test_enable(scan_en),
+    .clk_gated  (window_clock)
+  );
+
+  always_ff @(posedge window_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      window_record <= '0;
+    end else if (window_stage2) begin
+      window_record <= sram_read_data;
     end
   end
 
