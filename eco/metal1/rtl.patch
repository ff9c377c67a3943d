Metal revision 1: the REVISION register at 0x0024 reads 0x01010001 in place of 0x01010000

--- a/rtl/hyacinth_cf_pkg.sv
+++ b/rtl/hyacinth_cf_pkg.sv
@@ -8,11 +8,11 @@
   localparam int COUNT_BITS = 6;
   localparam int READ_PORTS = 4;
 
-  // Release 1.1, metal revision 0
+  // Release 1.1, metal revision 1
   // The REVISION register reads these through one tie cell a bit, so a metal-only change can alter any bit.
   localparam logic [7:0]  RELEASE_MAJOR  = 8'd1;
   localparam logic [7:0]  RELEASE_MINOR  = 8'd1;
-  localparam logic [15:0] METAL_REVISION = 16'd0;
+  localparam logic [15:0] METAL_REVISION = 16'd1;
 
   // Register file entry
   localparam int ENTRY_BITS = 80;
