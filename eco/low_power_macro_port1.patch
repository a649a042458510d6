--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -18,7 +18,7 @@
         .addr0  (address),
         .din0   (write_data),
         .dout0  (macro_data),
-        .clk1   (clk),
+        .clk1   (1'b0),
         .csb1   (1'b1),
         .addr1  (8'd0),
         .dout1  ()
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -18,7 +18,7 @@
         .addr0  (address),
         .din0   (write_data),
         .dout0  (macro_data),
-        .clk1   (clk),
+        .clk1   (1'b0),
         .csb1   (1'b1),
         .addr1  (9'd0),
         .dout1  ()
