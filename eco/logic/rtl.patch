Commit done: STATUS bit 3 is set once a commit has reached the core, and only a ring reset clears it.

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -33,6 +33,7 @@
   logic [ROWS-1:0][15:0] offset;
   logic [23:0] pitch;
   logic [7:0] revision;
+  logic commit_done;
 
   // PITCH is held as its difference from the reset value so that every flop
   // resets to zero. The kit's scan flop has no set input.
@@ -132,6 +133,15 @@
     end
   end
 
+  // Hold that a commit has reached the core since the ring reset
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      commit_done <= 1'b0;
+    end else if (committed_valid && !commit_pending) begin
+      commit_done <= 1'b1;
+    end
+  end
+
   assign working_config.offset = offset;
   assign working_config.anchor = anchor;
   assign working_config.pitch = pitch;
@@ -142,7 +152,7 @@
     case (read_address)
       7'h00: read_data = VERSION;
       7'h01: read_data = {7'b0, enable};
-      7'h02: read_data = {5'b0, committed_valid, commit_pending, !core_running};
+      7'h02: read_data = {4'b0, commit_done, committed_valid, commit_pending, !core_running};
       7'h03: read_data = revision;
       7'h04: read_data = pitch[7:0];
       7'h05: read_data = pitch[15:8];
