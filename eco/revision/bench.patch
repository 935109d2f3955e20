The testbench expects REVISION 0x31.

--- a/tb/swath_deskew_tb.sv
+++ b/tb/swath_deskew_tb.sv
@@ -24,7 +24,7 @@
 
   // Identification registers: map version, and base-layer release and metal revision
   localparam bit [7:0] MAP_VERSION = 8'h02;
-  localparam bit [7:0] MASK_REVISION = 8'h30;
+  localparam bit [7:0] MASK_REVISION = 8'h31;
 
   // Clocks and pins
   real period_ns;
