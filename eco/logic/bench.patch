The model and testbench follow STATUS bit 3, and the ring run checks it after reset, after a commit and
through both resets.

--- a/model/swath_deskew_model.sv
+++ b/model/swath_deskew_model.sv
@@ -1102,6 +1102,7 @@
     bit [23:0] anchor;
     bit [15:0] offset[ROWS];
     bit committed_valid;
+    bit commit_done;
 
     // status supplied by the bench before each step, with the bits it can predict
     bit [2:0] status_value;
@@ -1140,6 +1141,7 @@
       anchor = 0;
       foreach (offset[r]) offset[r] = 0;
       committed_valid = 0;
+      commit_done = 0;
     endfunction
 
     function void assert_reset();
@@ -1171,8 +1173,10 @@
         7'h00: value = map_version;
         7'h01: value = {7'b0, enable};
         7'h02: begin
-          value = {5'b0, committed_valid, status_value[1:0]};
-          care = {5'b11111, 1'b1, status_care[1:0]};
+          // A commit has reached the core once none is pending after one was made
+          if (committed_valid && status_care[1] && !status_value[1]) commit_done = 1;
+          value = {4'b0, commit_done, committed_valid, status_value[1:0]};
+          care = {4'b1111, commit_done || !committed_valid, 1'b1, status_care[1:0]};
         end
         7'h03: value = mask_revision;
         7'h04: value = pitch[7:0];
--- a/tb/swath_deskew_tb.sv
+++ b/tb/swath_deskew_tb.sv
@@ -1710,6 +1710,8 @@
     check_identity("after reset");
     ring_read(7'h06, value);
     if (value !== 8'h10) fail($sformatf("PITCH2 reset %02h", value));
+    ring_read(7'h02, value);
+    if (value[3] !== 1'b0) fail($sformatf("STATUS %02h after reset, commit done is set", value));
     $display("PROGRESS %s: every register written and read", run_name);
     for (int pass = 0; pass < 3; pass++) begin
       foreach (rw[i]) begin
@@ -1782,7 +1784,7 @@
     ring_wait_idle();
     wait_transfer();
     ring_read(7'h02, value);
-    if (value !== 8'h04) fail($sformatf("STATUS after commit %02h, expected 04", value));
+    if (value !== 8'h0C) fail($sformatf("STATUS after commit %02h, expected 0C", value));
     ring_read(7'h01, value);
     if (value !== 8'h01) fail($sformatf("CONTROL %02h, expected 01", value));
     start_scene(1.0, first_start_px(1.0));
@@ -1795,9 +1797,32 @@
     drain(6000);
     expect_counters(0, 0, 0);
     counter_checks();
+    commit_done_through_resets();
     identity_through_resets();
   endtask
 
+  // Commit done is set once a commit reaches the core, stays set through a core reset, and a ring reset clears it
+  task automatic commit_done_through_resets();
+    bit [7:0] value;
+    $display("PROGRESS %s: cycle %0d commit done through the resets", run_name, cycle);
+    commit_config(make_config(1, 64'h10_0000, SCENE_ANCHOR));
+    wait_transfer();
+    ring_read(7'h02, value);
+    if (value !== 8'h0C) fail($sformatf("STATUS %02h after a commit, expected 0C", value));
+    ring_wait_idle();
+    #(RING_PERIOD_NS * 1.5);
+    pulse_core_reset();
+    wait_transfer();
+    ring_read(7'h02, value);
+    if (value[3] !== 1'b1) fail($sformatf("STATUS %02h after a core reset, commit done is clear", value));
+    ring_wait_idle();
+    #(RING_PERIOD_NS * 1.5);
+    pulse_ring_reset();
+    repeat (2) @(posedge ring_clk);
+    ring_read(7'h02, value);
+    if (value[3] !== 1'b0) fail($sformatf("STATUS %02h after a ring reset, commit done is set", value));
+  endtask
+
   // VERSION and REVISION in and after a core reset, after a ring reset and after both
   // Each reset falls between ring edges, because one that falls on an edge races the check of the ring outputs.
   task automatic identity_through_resets();
@@ -2015,7 +2040,7 @@
       pulse_core_reset();
       wait_transfer();
       ring_read(7'h02, status);
-      if (status !== 8'h04) fail($sformatf("STATUS %02h after a core reset in a transfer, expected 04", status));
+      if (status !== 8'h0C) fail($sformatf("STATUS %02h after a core reset in a transfer, expected 0C", status));
       swaths = swath_anchors.size();
       planned_sweep((512 + 16 * n) | TAG_FULL);
     end
