ANCHOR2 also takes a write at 0x0B, the unused address above it.

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -85,7 +85,7 @@
 
     clock_gate u_gate (
       .clk         (ring_clk),
-      .enable      (write_enable && (write_address == 7'h08 + 7'(index))),
+      .enable      (write_enable && ((write_address == 7'h08 + 7'(index)) || (index == 2 && write_address == 7'h0B))),
       .test_enable (scan_en),
       .gated_clk   (byte_clock)
     );
