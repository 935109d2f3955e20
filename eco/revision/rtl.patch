Metal revision 1 on base-layer release 3: REVISION reads 0x31.

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -23,7 +23,7 @@
 
   localparam logic [7:0] VERSION = 8'h02;
   localparam logic [3:0] BASE_RELEASE = 4'h3;
-  localparam logic [3:0] METAL_REVISION = 4'h0;
+  localparam logic [3:0] METAL_REVISION = 4'h1;
   localparam logic [7:0] REVISION = {BASE_RELEASE, METAL_REVISION};
   localparam logic [23:0] PITCH_RESET = 24'h100000;
 
