Metal revision 1 on the four-macro derivative's base-layer release 4: REVISION reads 0x41.

--- a/rtl/four_macro/swath_deskew_pkg.sv
+++ b/rtl/four_macro/swath_deskew_pkg.sv
@@ -17,7 +17,7 @@
   // Identification
   localparam logic [7:0] VERSION = 8'h02;
   localparam logic [3:0] BASE_RELEASE = 4'h4;
-  localparam logic [3:0] METAL_REVISION = 4'h0;
+  localparam logic [3:0] METAL_REVISION = 4'h1;
   localparam logic [7:0] REVISION = {BASE_RELEASE, METAL_REVISION};
 
   // Configuration set
