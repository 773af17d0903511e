--- a/slx_pose.sv
+++ b/slx_pose.sv
@@ -515,9 +515,30 @@
     // taken at this very edge is no longer pending, so the new one replaces it.
     logic record_load;
     logic record_drop;
+    logic record_clamped;
 
     assign record_drop = stage_valid[7] && pose_valid && !pose_ready;
     assign record_load = stage_valid[7] && !record_drop;
+    assign record_clamped = angle_clamped || offset_clamped;
+
+    // Carried flags
+    // A dropped record leaves its clamped and fit-error flags with its plane, and the next
+    // record of that plane to be loaded reports them and clears them.
+    logic [1:0] carried_clamped;
+    logic [1:0] carried_fit_error;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            carried_clamped <= '0;
+            carried_fit_error <= '0;
+        end else if (record_drop) begin
+            carried_clamped[plane] <= carried_clamped[plane] || record_clamped;
+            carried_fit_error[plane] <= carried_fit_error[plane] || fit_error;
+        end else if (record_load) begin
+            carried_clamped[plane] <= 1'b0;
+            carried_fit_error[plane] <= 1'b0;
+        end
+    end
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -536,8 +557,8 @@
                 pose_data[31:16] <= 16'(pose_x_limited);
                 pose_data[47:32] <= 16'(pose_y_limited);
                 pose_data[48] <= plane;
-                pose_data[49] <= angle_clamped || offset_clamped;
-                pose_data[50] <= fit_error;
+                pose_data[49] <= record_clamped || carried_clamped[plane];
+                pose_data[50] <= fit_error || carried_fit_error[plane];
                 pose_data[51] <= first;
                 pose_data[55:52] <= drop_count;
                 pose_data[63:56] <= slice_count + 8'd1;
