diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -2,6 +2,7 @@
 rtl/clock_gate.sv
 rtl/sync_cell.sv
 rtl/reset_sync.sv
+rtl/read_bound.sv
 rtl/regfile_128x64_wrapper.sv
 rtl/sram_256x64_wrapper.sv
 rtl/sram_64x256_wrapper.sv
diff -ruN a/rtl/line_scheduler.sv b/rtl/line_scheduler.sv
--- a/rtl/line_scheduler.sv
+++ b/rtl/line_scheduler.sv
@@ -608,6 +608,7 @@
   // Group table macros: bank b holds bits 63:0 in its low half
   regfile_128x64_wrapper u_table_bank0_low (
     .clk          (clk),
+    .test_mode    (test_mode),
     .read_enable  (table_read_enable[0]),
     .read_address (table_read_address[0]),
     .read_data    (table_read_data[0][63:0]),
@@ -627,6 +628,7 @@
 
   regfile_128x64_wrapper u_table_bank0_high (
     .clk          (clk),
+    .test_mode    (test_mode),
     .read_enable  (table_read_enable[0]),
     .read_address (table_read_address[0]),
     .read_data    (table_read_data[0][127:64]),
@@ -646,6 +648,7 @@
 
   regfile_128x64_wrapper u_table_bank1_low (
     .clk          (clk),
+    .test_mode    (test_mode),
     .read_enable  (table_read_enable[1]),
     .read_address (table_read_address[1]),
     .read_data    (table_read_data[1][63:0]),
@@ -665,6 +668,7 @@
 
   regfile_128x64_wrapper u_table_bank1_high (
     .clk          (clk),
+    .test_mode    (test_mode),
     .read_enable  (table_read_enable[1]),
     .read_address (table_read_address[1]),
     .read_data    (table_read_data[1][127:64]),
@@ -684,6 +688,7 @@
 
   sram_256x64_wrapper u_entries_low (
     .clk          (clk),
+    .test_mode    (test_mode),
     .enable       (entry_enable[0]),
     .write_enable (entry_write_enable[0]),
     .address      (entry_address[0]),
@@ -701,6 +706,7 @@
 
   sram_256x64_wrapper u_entries_high (
     .clk          (clk),
+    .test_mode    (test_mode),
     .enable       (entry_enable[1]),
     .write_enable (entry_write_enable[1]),
     .address      (entry_address[1]),
@@ -718,6 +724,7 @@
 
   sram_64x256_wrapper u_buffer0 (
     .clk          (clk),
+    .test_mode    (test_mode),
     .enable       (buffer_enable[0]),
     .write_enable (buffer_write_enable[0]),
     .address      (buffer_address[0]),
@@ -735,6 +742,7 @@
 
   sram_64x256_wrapper u_buffer1 (
     .clk          (clk),
+    .test_mode    (test_mode),
     .enable       (buffer_enable[1]),
     .write_enable (buffer_write_enable[1]),
     .address      (buffer_address[1]),
@@ -752,6 +760,7 @@
 
   sram_64x256_wrapper u_buffer2 (
     .clk          (clk),
+    .test_mode    (test_mode),
     .enable       (buffer_enable[2]),
     .write_enable (buffer_write_enable[2]),
     .address      (buffer_address[2]),
@@ -769,6 +778,7 @@
 
   sram_64x256_wrapper u_buffer3 (
     .clk          (clk),
+    .test_mode    (test_mode),
     .enable       (buffer_enable[3]),
     .write_enable (buffer_write_enable[3]),
     .address      (buffer_address[3]),
diff -ruN a/rtl/read_bound.sv b/rtl/read_bound.sv
--- a/rtl/read_bound.sv
+++ b/rtl/read_bound.sv
@@ -0,0 +1,20 @@
+// Test-mode bound on a macro's read data: each bit passes unchanged in function and memory BIST, and reads 1 in
+// test mode, so that scan capture never takes the macro's unknown output. The gate is the kit's cell, held by
+// synthesis, so that the layout change is one cell between each read pin and its loads.
+module read_bound #(
+  parameter int WIDTH = 64
+) (
+  input  logic [WIDTH-1:0] macro_data,
+  input  logic             test_mode,
+  output logic [WIDTH-1:0] bound_data
+);
+
+  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
+    OR2x2_ASAP7_75t_R u_cell (
+      .A(macro_data[i]),
+      .B(test_mode),
+      .Y(bound_data[i])
+    );
+  end
+
+endmodule
diff -ruN a/rtl/regfile_128x64_wrapper.sv b/rtl/regfile_128x64_wrapper.sv
--- a/rtl/regfile_128x64_wrapper.sv
+++ b/rtl/regfile_128x64_wrapper.sv
@@ -1,6 +1,7 @@
 // Group table bank half: 128 x 64 register file with its BIST multiplexer
 module regfile_128x64_wrapper (
   input  logic        clk,
+  input  logic        test_mode,
 
   input  logic        read_enable,
   input  logic [6:0]  read_address,
@@ -27,6 +28,8 @@
   logic [63:0] macro_write_data;
   logic [63:0] macro_write_mask;
 
+  logic [63:0] macro_read_data;
+
   // BIST multiplexer
   assign macro_read_enable = bist_select ? (bist_enable & ~bist_write) : read_enable;
   assign macro_read_address = bist_select ? bist_address : read_address;
@@ -36,7 +39,7 @@
   assign macro_write_mask = bist_select ? {64{1'b1}} : write_mask;
 
   fakeregfile_128x64 u_macro (
-    .rdata_out(read_data),
+    .rdata_out(macro_read_data),
     .raddr_in (macro_read_address),
     .ren_in   (macro_read_enable),
     .rclk     (clk),
@@ -47,6 +50,14 @@
     .wclk     (clk)
   );
 
+  // Test-mode bound: in test mode every read bit reads 1, so that scan capture takes no unknown from the
+  // macro. The BIST compare below reads the bounded data, which equals the macro's in function and BIST.
+  read_bound #(.WIDTH(64)) u_read_bound (
+    .macro_data(macro_read_data),
+    .test_mode (test_mode),
+    .bound_data(read_data)
+  );
+
   // Read compare
   assign bist_mismatch = bist_check & (|(read_data ^ {64{bist_expect}}));
 
diff -ruN a/rtl/sram_256x64_wrapper.sv b/rtl/sram_256x64_wrapper.sv
--- a/rtl/sram_256x64_wrapper.sv
+++ b/rtl/sram_256x64_wrapper.sv
@@ -1,6 +1,7 @@
 // MSHR entry bank: 256 x 64 SRAM with its BIST multiplexer
 module sram_256x64_wrapper (
   input  logic clk,
+  input  logic test_mode,
 
   input  logic enable,
   input  logic write_enable,
@@ -23,6 +24,8 @@
   logic [7:0] macro_address;
   logic [63:0] macro_write_data;
 
+  logic [63:0] macro_read_data;
+
   // BIST multiplexer
   assign macro_enable = bist_select ? bist_enable : enable;
   assign macro_write_enable = bist_select ? bist_write : write_enable;
@@ -30,7 +33,7 @@
   assign macro_write_data = bist_select ? {64{bist_data}} : write_data;
 
   fakeram_256x64 u_macro (
-    .rd_out (read_data),
+    .rd_out (macro_read_data),
     .addr_in(macro_address),
     .we_in  (macro_write_enable),
     .wd_in  (macro_write_data),
@@ -38,6 +41,14 @@
     .ce_in  (macro_enable)
   );
 
+  // Test-mode bound: in test mode every read bit reads 1, so that scan capture takes no unknown from the
+  // macro. The BIST compare below reads the bounded data, which equals the macro's in function and BIST.
+  read_bound #(.WIDTH(64)) u_read_bound (
+    .macro_data(macro_read_data),
+    .test_mode (test_mode),
+    .bound_data(read_data)
+  );
+
   // Read compare
   assign bist_mismatch = bist_check & (|(read_data ^ {64{bist_expect}}));
 
diff -ruN a/rtl/sram_64x256_wrapper.sv b/rtl/sram_64x256_wrapper.sv
--- a/rtl/sram_64x256_wrapper.sv
+++ b/rtl/sram_64x256_wrapper.sv
@@ -1,6 +1,7 @@
 // Return buffer bank: 64 x 256 SRAM with its BIST multiplexer
 module sram_64x256_wrapper (
   input  logic clk,
+  input  logic test_mode,
 
   input  logic enable,
   input  logic write_enable,
@@ -23,6 +24,8 @@
   logic [5:0] macro_address;
   logic [255:0] macro_write_data;
 
+  logic [255:0] macro_read_data;
+
   // BIST multiplexer
   assign macro_enable = bist_select ? bist_enable : enable;
   assign macro_write_enable = bist_select ? bist_write : write_enable;
@@ -30,7 +33,7 @@
   assign macro_write_data = bist_select ? {256{bist_data}} : write_data;
 
   fakeram7_64x256 u_macro (
-    .rd_out (read_data),
+    .rd_out (macro_read_data),
     .addr_in(macro_address),
     .we_in  (macro_write_enable),
     .wd_in  (macro_write_data),
@@ -38,6 +41,14 @@
     .ce_in  (macro_enable)
   );
 
+  // Test-mode bound: in test mode every read bit reads 1, so that scan capture takes no unknown from the
+  // macro. The BIST compare below reads the bounded data, which equals the macro's in function and BIST.
+  read_bound #(.WIDTH(256)) u_read_bound (
+    .macro_data(macro_read_data),
+    .test_mode (test_mode),
+    .bound_data(read_data)
+  );
+
   // Read compare
   assign bist_mismatch = bist_check & (|(read_data ^ {256{bist_expect}}));
 
