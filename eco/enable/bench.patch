The model writes ANCHOR2 from 0x0B as well, and the ring run checks it after its sweep of the unused
addresses.

--- a/model/swath_deskew_model.sv
+++ b/model/swath_deskew_model.sv
@@ -1213,7 +1213,7 @@
         7'h06: pitch[23:16] = d;
         7'h08: anchor[7:0] = d;
         7'h09: anchor[15:8] = d;
-        7'h0A: anchor[23:16] = d;
+        7'h0A, 7'h0B: anchor[23:16] = d;
         default: ;
       endcase
     endfunction
--- a/tb/swath_deskew_tb.sv
+++ b/tb/swath_deskew_tb.sv
@@ -1740,6 +1740,10 @@
       ring_write(7'(a), 8'(random_next()));
       ring_read(7'(a), value);
     end
+    ring_write(7'h0B, 8'h5A);
+    ring_read(7'h0A, value);
+    if (value !== 8'h5A) fail($sformatf("ANCHOR2 %02h after a write of 5A at 0x0B", value));
+    ring_read(7'h0B, value);
     $display("PROGRESS %s: frames for other blocks", run_name);
     for (int i = 0; i < 40; i++) begin
       bit [7:0] id = 8'(random_next());
