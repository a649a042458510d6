--- a/rtl/cittern_nav.sv
+++ b/rtl/cittern_nav.sv
@@ -380,6 +380,7 @@
   record_buffer u_ka_records (
     .clk           (clk_core),
     .rst_n         (rst_n_core),
+    .scan_en       (scan_en),
     .record_valid  (ka_record_valid),
     .record        (ka_record),
     .cfg_req       (records_cfg_req && !records_cfg_addr[3]),
@@ -397,6 +398,7 @@
   record_buffer u_x_records (
     .clk           (clk_core),
     .rst_n         (rst_n_core),
+    .scan_en       (scan_en),
     .record_valid  (x_record_valid),
     .record        (x_record),
     .cfg_req       (records_cfg_req && records_cfg_addr[3]),
--- a/rtl/nav_filter.sv
+++ b/rtl/nav_filter.sv
@@ -176,6 +176,7 @@
 
     sram_256x32 state_memory (
         .clk        (clk),
+        .scan_en    (scan_en),
         .enable     (state_enable),
         .write      (state_write),
         .address    (state_address),
@@ -185,6 +186,7 @@
 
     sram_512x32 history_memory (
         .clk        (clk),
+        .scan_en    (scan_en),
         .enable     (history_enable),
         .write      (history_write),
         .address    (history_address),
--- a/rtl/record_buffer.sv
+++ b/rtl/record_buffer.sv
@@ -1,6 +1,7 @@
 module record_buffer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        record_valid,
   input  logic [95:0] record,
@@ -70,6 +71,7 @@
 
   sram_512x32 u_word0 (
     .clk       (clk),
+    .scan_en   (scan_en),
     .enable    (sram_enable),
     .write     (record_valid),
     .address   (sram_address),
@@ -79,6 +81,7 @@
 
   sram_512x32 u_word1 (
     .clk       (clk),
+    .scan_en   (scan_en),
     .enable    (sram_enable),
     .write     (record_valid),
     .address   (sram_address),
@@ -88,6 +91,7 @@
 
   sram_512x32 u_word2 (
     .clk       (clk),
+    .scan_en   (scan_en),
     .enable    (sram_enable),
     .write     (record_valid),
     .address   (sram_address),
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -1,5 +1,6 @@
 module sram_256x32 (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        enable,
     input  logic        write,
     input  logic [7:0]  address,
@@ -9,10 +10,24 @@
 
     logic [31:0] macro_data;
     logic        read_pending;
+    logic        macro_clock;
+    logic        select;
+
+    // macro clock only in a cycle that reads or writes
+    clock_gate macro_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_en),
+        .clk_gated   (macro_clock)
+    );
+
+    // The gate is open in every shift cycle, so the macro is deselected while scan_en is high and no
+    // shifted value can write it.
+    assign select = enable && !scan_en;
 
     sky130_sram_1kbyte_1rw1r_32x256_8 macro (
-        .clk0   (clk),
-        .csb0   (!enable),
+        .clk0   (macro_clock),
+        .csb0   (!select),
         .web0   (!write),
         .wmask0 (4'hF),
         .addr0  (address),
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -1,5 +1,6 @@
 module sram_512x32 (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        enable,
     input  logic        write,
     input  logic [8:0]  address,
@@ -9,10 +10,24 @@
 
     logic [31:0] macro_data;
     logic        read_pending;
+    logic        macro_clock;
+    logic        select;
+
+    // macro clock only in a cycle that reads or writes
+    clock_gate macro_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_en),
+        .clk_gated   (macro_clock)
+    );
+
+    // The gate is open in every shift cycle, so the macro is deselected while scan_en is high and no
+    // shifted value can write it.
+    assign select = enable && !scan_en;
 
     sky130_sram_2kbyte_1rw1r_32x512_8 macro (
-        .clk0   (clk),
-        .csb0   (!enable),
+        .clk0   (macro_clock),
+        .csb0   (!select),
         .web0   (!write),
         .wmask0 (4'hF),
         .addr0  (address),
