--- a/slx_cfg.sv
+++ b/slx_cfg.sv
@@ -26,7 +26,8 @@
     output logic [6:0]   act_grid_x,
     output logic [6:0]   act_grid_y,
     output logic [3:0]   act_width,
-    output logic [6:0]   act_height
+    output logic [6:0]   act_height,
+    output logic         act_edge
 );
 
     // Reset values
@@ -65,17 +66,17 @@
     // Staged and next sets
     logic [111:0] staged_pos [2];
     logic [8:0]   staged_gain [2];
-    logic [24:0]  staged_grid;
+    logic [25:0]  staged_grid;
     logic [1:0]   staged_moved;
 
     logic [111:0] next_pos [2];
     logic [8:0]   next_gain [2];
-    logic [24:0]  next_grid;
+    logic [25:0]  next_grid;
     logic [1:0]   next_moved;
 
     logic [111:0] write_pos [2];
     logic [8:0]   write_gain [2];
-    logic [24:0]  write_grid;
+    logic [25:0]  write_grid;
     logic [1:0]   write_moved;
 
     // The staged set with this cycle's write, so that the last beat of a
@@ -95,7 +96,7 @@
                 write_gain[p] = gain_value;
             end
         end
-        write_grid = grid_write ? {cfg_data[30:24], cfg_data[19:16], cfg_data[14:8], cfg_data[6:0]} : staged_grid;
+        write_grid = grid_write ? {cfg_data[31], cfg_data[30:24], cfg_data[19:16], cfg_data[14:8], cfg_data[6:0]} : staged_grid;
     end
 
     always_ff @(posedge clk) begin
@@ -106,8 +107,8 @@
                 next_pos[p] <= RESET_POS;
                 next_gain[p] <= RESET_GAIN;
             end
-            staged_grid <= {7'd127, 4'd15, 7'd0, 7'd0};
-            next_grid <= {7'd127, 4'd15, 7'd0, 7'd0};
+            staged_grid <= {1'b0, 7'd127, 4'd15, 7'd0, 7'd0};
+            next_grid <= {1'b0, 7'd127, 4'd15, 7'd0, 7'd0};
             staged_moved <= 2'b00;
         end else if (cfg_abort) begin
             staged_pos <= next_pos;
@@ -164,13 +165,13 @@
             act_pos <= RESET_POS;
             act_new_pos <= 1'b0;
             act_gain <= RESET_GAIN;
-            {act_height, act_width, act_grid_y, act_grid_x} <= {7'd127, 4'd15, 7'd0, 7'd0};
+            {act_edge, act_height, act_width, act_grid_y, act_grid_x} <= {1'b0, 7'd127, 4'd15, 7'd0, 7'd0};
         end else if (swap) begin
             act_plane <= fill_plane;
             act_pos <= next_pos[fill_plane];
             act_new_pos <= next_moved[fill_plane];
             act_gain <= next_gain[fill_plane];
-            {act_height, act_width, act_grid_y, act_grid_x} <= next_grid;
+            {act_edge, act_height, act_width, act_grid_y, act_grid_x} <= next_grid;
         end
     end
 
--- a/slx_map.sv
+++ b/slx_map.sv
@@ -3,7 +3,9 @@
 // words that hold every source point and its neighbours, pick sixteen samples and
 // interpolate four pixels, and two groups make one FIFO word. A group that completes a word
 // is sent only while a queue slot is free for it, so the read pipeline never has to stop
-// and a full FIFO stalls only the walk.
+// and a full FIFO stalls only the walk. In edge mode a source point outside the slice is
+// clamped to its edge before the pixel is formed, while the read window is still placed
+// from the unclamped points.
 module slx_map (
     input  logic         clk,
     input  logic         rst,
@@ -17,6 +19,7 @@
     input  logic [6:0]   act_grid_y,
     input  logic [3:0]   act_width,
     input  logic [6:0]   act_height,
+    input  logic         act_edge,
     input  logic         recut_reads_done,
     input  logic [511:0] fb_rdata,
     input  logic         ff_wr_ready,
@@ -70,6 +73,16 @@
         end
     end
 
+    // The mapper's own copy of the edge mode, so that the mode has a whole cycle from the
+    // configuration registers
+    logic edge_mode;
+
+    always_ff @(posedge clk) begin
+        if (map_start) begin
+            edge_mode <= act_edge;
+        end
+    end
+
     assign origin_x = (rotated_x >>> 1) + SLICE_CENTRE + (28'($signed(map_tx)) <<< 8);
     assign origin_y = (rotated_y >>> 1) + SLICE_CENTRE + (28'($signed(map_ty)) <<< 8);
 
@@ -163,13 +176,17 @@
     // Along the group x grows by at most 3 samples and y moves by less than one, so rows
     // base to base + 2 and words word to word + 1 hold all sixteen neighbours. Pixel n
     // lies between columns n - 1 and n + 7 of the window and selects from the ten samples
-    // that start at column sample_base(n).
+    // that start at column sample_base(n). The window's first word is saturated to
+    // [-1, 15] and its first row to [-1, 127]. A point clamped to an edge then lies at the
+    // edge column or row of the window, which keeps it inside its pixel's ten samples.
     function automatic logic [3:0] sample_base(input int n);
         return (n == 0) ? 4'd0 : 4'(n - 1);
     endfunction
 
-    logic signed [11:0] base_row;
-    logic signed [8:0]  base_word;
+    logic signed [11:0] first_row;
+    logic signed [8:0]  first_word;
+    logic [1:0]         base_row_phase;
+    logic               base_word_odd;
     logic [3:0]         in_slice;
     logic [5:0]         weight_x [4];
     logic [5:0]         weight_y [4];
@@ -178,24 +195,69 @@
     logic               row_top [4];
     logic [1:0]         row_bottom [4];
 
-    assign base_row = map_sin[17] ? point_y[3][27:16] : point_y[0][27:16];
-    assign base_word = point_x[0][27:19];
+    assign first_row = map_sin[17] ? point_y[3][27:16] : point_y[0][27:16];
+    assign first_word = point_x[0][27:19];
+
+    // Window saturation
+    logic row_low;
+    logic row_high;
+    logic word_low;
+    logic word_high;
+
+    assign row_low = first_row < -12'sd1;
+    assign row_high = first_row > 12'sd127;
+    assign word_low = first_word < -9'sd1;
+    assign word_high = first_word > 9'sd15;
+
+    // Both saturated rows (-1 and 127) are 3 modulo 4, and both saturated words
+    // (-1 and 15) are odd.
+    assign base_row_phase = (row_low || row_high) ? 2'd3 : first_row[1:0];
+    assign base_word_odd = word_low || word_high || first_word[0];
+
+    // Source points, clamped in edge mode
+    logic signed [27:0] source_x [4];
+    logic signed [27:0] source_y [4];
+
+    always_comb begin
+        for (int n = 0; n < 4; n++) begin
+            logic below_x;
+            logic above_x;
+            logic below_y;
+            logic above_y;
+            below_x = point_x[n] < 0;
+            above_x = point_x[n] > LAST_SAMPLE;
+            below_y = point_y[n] < 0;
+            above_y = point_y[n] > LAST_SAMPLE;
+            in_slice[n] = !below_x && !above_x && !below_y && !above_y;
+            source_x[n] = point_x[n];
+            source_y[n] = point_y[n];
+            if (edge_mode && below_x) begin
+                source_x[n] = '0;
+            end else if (edge_mode && above_x) begin
+                source_x[n] = LAST_SAMPLE;
+            end
+            if (edge_mode && below_y) begin
+                source_y[n] = '0;
+            end else if (edge_mode && above_y) begin
+                source_y[n] = LAST_SAMPLE;
+            end
+        end
+    end
 
     always_comb begin
         for (int n = 0; n < 4; n++) begin
             logic [3:0] column;
-            in_slice[n] = point_x[n] >= 0 && point_x[n] <= LAST_SAMPLE && point_y[n] >= 0 && point_y[n] <= LAST_SAMPLE;
-            weight_x[n] = point_x[n][15:10];
-            weight_y[n] = point_y[n][15:10];
-            column = point_x[n][19:16] - {base_word[0], 3'b000};
+            weight_x[n] = source_x[n][15:10];
+            weight_y[n] = source_y[n][15:10];
+            column = source_x[n][19:16] - {base_word_odd, 3'b000};
             column_left[n] = column - sample_base(n);
-            if (point_x[n][27:16] == 12'sd127) begin
+            if (source_x[n][27:16] == 12'sd127) begin
                 column_right[n] = column_left[n];
             end else begin
                 column_right[n] = column_left[n] + 4'd1;
             end
-            row_top[n] = point_y[n][16] ^ base_row[0];
-            if (point_y[n][27:16] == 12'sd127) begin
+            row_top[n] = source_y[n][16] ^ base_row_phase[0];
+            if (source_y[n][27:16] == 12'sd127) begin
                 row_bottom[n] = {1'b0, row_top[n]};
             end else begin
                 row_bottom[n] = {1'b0, row_top[n]} + 2'd1;
@@ -205,22 +267,51 @@
 
     // Bank requests
     // Bank pair p holds the window row whose index is p modulo 4. Rows and words outside
-    // the slice are not read, and neither is a group with no pixel inside. The first group
-    // of a slice reads every bank even so, so that the pose loop always ends on a read
-    // within the same number of cycles, whatever the grid.
-    logic [7:0]  bank_used;
-    logic [7:0]  bank_address [8];
+    // the slice are not read, and neither is a group with no pixel inside unless the edge
+    // mode forms its pixels from the edge samples. The first group of a slice reads every
+    // bank even so, so that the pose loop always ends on a read within the same number of
+    // cycles, whatever the grid.
+    // A saturated window has fixed rows and words, so each bank's row and word are
+    // worked out from the unsaturated window as before and then replaced by the fixed
+    // ones. The saturation then adds one select to this path rather than a compare and
+    // a select ahead of the row and word arithmetic.
+    function automatic logic [5:0] window_row(input int k, input logic signed [11:0] first);
+        logic [1:0]         offset;
+        logic signed [11:0] row;
+        offset = 2'(k / 2) - first[1:0];
+        row = first + 12'(offset);
+        return {offset != 2'd3 && row >= 0 && row <= 12'sd127, row[6:2]};
+    endfunction
+
+    function automatic logic [3:0] window_word(input int k, input logic signed [8:0] first);
+        logic signed [8:0] word;
+        word = (k % 2 == int'(first[0])) ? first : first + 9'sd1;
+        return {word >= 0 && word <= 9'sd15, word[3:1]};
+    endfunction
+
+    logic [7:0] bank_used;
+    logic [7:0] bank_address [8];
 
     always_comb begin
         for (int k = 0; k < 8; k++) begin
-            logic [1:0]         row_offset;
-            logic signed [11:0] row;
-            logic signed [8:0]  word;
-            row_offset = 2'(k / 2) - base_row[1:0];
-            row = base_row + 12'(row_offset);
-            word = (k % 2 == int'(base_word[0])) ? base_word : base_word + 9'sd1;
-            bank_used[k] = row_offset != 2'd3 && row >= 0 && row <= 12'sd127 && word >= 0 && word <= 9'sd15;
-            bank_address[k] = {row[6:2], word[3:1]};
+            logic [5:0] row;
+            logic [3:0] word;
+            if (row_low) begin
+                row = window_row(k, -12'sd1);
+            end else if (row_high) begin
+                row = window_row(k, 12'sd127);
+            end else begin
+                row = window_row(k, first_row);
+            end
+            if (word_low) begin
+                word = window_word(k, -9'sd1);
+            end else if (word_high) begin
+                word = window_word(k, 9'sd15);
+            end else begin
+                word = window_word(k, first_word);
+            end
+            bank_used[k] = row[5] && word[3];
+            bank_address[k] = {row[4:0], word[2:0]};
         end
     end
 
@@ -233,7 +324,7 @@
             if (rst) begin
                 map_bank_en[k] <= 1'b0;
                 map_bank_addr[8*k +: 8] <= '0;
-            end else if (issue && (point_first || (in_slice != '0 && bank_used[k]))) begin
+            end else if (issue && (point_first || ((in_slice != '0 || edge_mode) && bank_used[k]))) begin
                 map_bank_en[k] <= 1'b1;
                 map_bank_addr[8*k +: 8] <= bank_address[k];
             end else begin
@@ -244,7 +335,11 @@
     end
 
     // Group details, delayed to the read data
+    // Pixel 0's column needs a fourth bit only in edge mode, for a point clamped
+    // to column 0 of a window that starts at word -1. The bit is the first field,
+    // so that the fields of revision A keep their places.
     typedef struct packed {
+        logic        column_left_high;
         logic        odd;
         logic        last;
         logic        word_odd;
@@ -263,11 +358,12 @@
     logic [2:0] delay_valid;
 
     always_comb begin
+        group_issued.column_left_high = column_left[0][3];
         group_issued.odd = point_odd;
         group_issued.last = point_last;
-        group_issued.word_odd = base_word[0];
-        group_issued.row_phase = base_row[1:0];
-        group_issued.in_slice = in_slice;
+        group_issued.word_odd = base_word_odd;
+        group_issued.row_phase = base_row_phase;
+        group_issued.in_slice = edge_mode ? 4'b1111 : in_slice;
         for (int n = 0; n < 4; n++) begin
             group_issued.weight_x[6*n +: 6] = weight_x[n];
             group_issued.weight_y[6*n +: 6] = weight_y[n];
@@ -328,7 +424,7 @@
                 default: bottom_line = window_line[2][8*sample_base(n) +: 80];
             endcase
             if (n == 0) begin
-                left = {1'b0, group_read.column_left[2:0]};
+                left = {group_read.column_left_high, group_read.column_left[2:0]};
             end else begin
                 left = group_read.column_left[4*n-1 +: 4];
             end
@@ -502,7 +598,7 @@
                 else $error("map_start while the previous slice is still being mapped");
         end
         for (int n = 0; n < 4; n++) begin
-            if (!rst && issue && in_slice[n]) begin
+            if (!rst && issue && (in_slice[n] || edge_mode)) begin
                 assert (column_left[n] <= 4'd8)
                     else $error("pixel %0d outside its ten-sample column range", n);
             end
--- a/slx_top.sv
+++ b/slx_top.sv
@@ -95,6 +95,7 @@
     logic [6:0]   act_grid_y;
     logic [3:0]   act_width;
     logic [6:0]   act_height;
+    logic         act_edge;
 
     logic         trk_pos_valid;
     logic [111:0] trk_pos;
@@ -196,7 +197,8 @@
         .act_grid_x  (act_grid_x),
         .act_grid_y  (act_grid_y),
         .act_width   (act_width),
-        .act_height  (act_height)
+        .act_height  (act_height),
+        .act_edge    (act_edge)
     );
 
     slx_ctrl u_ctrl (
@@ -315,6 +317,7 @@
         .act_grid_y       (act_grid_y),
         .act_width        (act_width),
         .act_height       (act_height),
+        .act_edge         (act_edge),
         .recut_reads_done (recut_reads_done),
         .fb_rdata         (fb_rdata),
         .ff_wr_ready      (ff_wr_ready),
