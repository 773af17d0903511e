--- a/slx_model.sv
+++ b/slx_model.sv
@@ -88,6 +88,7 @@
     int grid_y;
     int width_words;
     int height;
+    bit edge_mode;
 
     function new();
       for (int p = 0; p < 2; p++) begin
@@ -102,6 +103,7 @@
       grid_y = 0;
       width_words = 16;
       height = 128;
+      edge_mode = 0;
     endfunction
 
     function slx_config copy();
@@ -115,6 +117,7 @@
       c.grid_y = grid_y;
       c.width_words = width_words;
       c.height = height;
+      c.edge_mode = edge_mode;
       return c;
     endfunction
   endclass
@@ -140,6 +143,11 @@
     int match_dy[8];
     int width_words;
     int height;
+    bit edge_mode;
+    longint x0;
+    longint y0;
+    longint sine;
+    longint cosine;
     longint unsigned word[$];
 
     // Record without the dropped-record count, which depends on timing
@@ -253,6 +261,7 @@
           current.grid_y = int'(value[14:8]);
           current.width_words = int'(value[19:16]) + 1;
           current.height = int'(value[30:24]) + 1;
+          current.edge_mode = value[31];
         end
       end
       for (int p = 0; p < 2; p++)
@@ -390,7 +399,7 @@
     endfunction
 
     // Bilinear sample of one output pixel
-    function byte unsigned pixel(slx_slice s, longint x, longint y);
+    function byte unsigned pixel(slx_slice s, longint x, longint y, bit edge_mode);
       int xi;
       int yi;
       int xr;
@@ -398,6 +407,10 @@
       int fx;
       int fy;
       int sum;
+      if (edge_mode) begin
+        x = (x < 0) ? 0 : (x > EDGE) ? EDGE : x;
+        y = (y < 0) ? 0 : (y > EDGE) ? EDGE : y;
+      end
       if (x < 0 || x > EDGE || y < 0 || y > EDGE)
         return 0;
       xi = int'(x >>> 16);
@@ -537,6 +550,11 @@
       y0 = (((2 * c.grid_x - 127) * sine + (2 * c.grid_y - 127) * cosine) >>> 1) + CENTRE + 256 * p_ty[p];
       r.width_words = c.width_words;
       r.height = c.height;
+      r.edge_mode = c.edge_mode;
+      r.x0 = x0;
+      r.y0 = y0;
+      r.sine = sine;
+      r.cosine = cosine;
       for (int j = 0; j < c.height; j++)
         for (int w = 0; w < c.width_words; w++) begin
           longint unsigned data;
@@ -544,7 +562,7 @@
           for (int b = 0; b < 8; b++) begin
             int i;
             i = 8 * w + b;
-            data[8*b +: 8] = pixel(s, x0 + i * cosine - j * sine, y0 + i * sine + j * cosine);
+            data[8*b +: 8] = pixel(s, x0 + i * cosine - j * sine, y0 + i * sine + j * cosine, c.edge_mode);
           end
           r.word.push_back(data);
         end
--- a/slx_tb.sv
+++ b/slx_tb.sv
@@ -240,8 +240,8 @@
     return (y << 8) | x;
   endfunction
 
-  function automatic int grid(int x, int y, int width, int height);
-    return ((height - 1) << 24) | ((width / 8 - 1) << 16) | (y << 8) | x;
+  function automatic int grid(int x, int y, int width, int height, bit edge_mode = 0);
+    return (int'(edge_mode) << 31) | ((height - 1) << 24) | ((width / 8 - 1) << 16) | (y << 8) | x;
   endfunction
 
   function automatic void flush_input();
@@ -270,6 +270,76 @@
   int dropped_records = 0;
   int received_records = 0;
 
+  // Source points of edge-mode slices, by region (below, inside, above the
+  // slice in x and in y), and groups whose first point lies 1 to 3 samples
+  // before the first column or row
+  slx_result taken_results[$];
+  bit region_seen[3][3];
+  bit early_group_x = 0;
+  bit early_group_y = 0;
+
+  function automatic int region(longint value);
+    return (value < 0) ? 0 : (value > EDGE) ? 2 : 1;
+  endfunction
+
+  function automatic bit before_edge(longint value);
+    return value >= -3 * 65536 && value <= -65536;
+  endfunction
+
+  function automatic int outside_points(slx_result r);
+    int count;
+    count = 0;
+    for (int j = 0; j < r.height; j++)
+      for (int i = 0; i < 8 * r.width_words; i++) begin
+        longint x;
+        longint y;
+        x = r.x0 + i * r.cosine - j * r.sine;
+        y = r.y0 + i * r.sine + j * r.cosine;
+        if (region(x) != 1 || region(y) != 1)
+          count++;
+      end
+    return count;
+  endfunction
+
+  // The slices of the edge tests hold no zero sample, so no pixel of theirs may be zero
+  function automatic void note_edge_slice(slx_result r);
+    for (int j = 0; j < r.height; j++)
+      for (int i = 0; i < 8 * r.width_words; i++) begin
+        longint x;
+        longint y;
+        x = r.x0 + i * r.cosine - j * r.sine;
+        y = r.y0 + i * r.sine + j * r.cosine;
+        region_seen[region(y)][region(x)] = 1;
+        if (i % 4 == 0 && before_edge(x))
+          early_group_x = 1;
+        if (i % 4 == 0 && before_edge(y))
+          early_group_y = 1;
+        if (result_pixel(r, i, j) == 0)
+          fail($sformatf("model pixel (%0d, %0d) of an edge-mode slice is zero", i, j));
+      end
+  endfunction
+
+  function automatic byte unsigned result_pixel(slx_result r, int i, int j);
+    longint unsigned data;
+    data = r.word[j * r.width_words + i / 8];
+    return data[8 * (i % 8) +: 8];
+  endfunction
+
+  function automatic void check_regions();
+    string missing;
+    missing = "";
+    for (int row = 0; row < 3; row++)
+      for (int column = 0; column < 3; column++)
+        if (!region_seen[row][column])
+          missing = {missing, $sformatf(" (%0d, %0d)", column, row)};
+    if (!early_group_x)
+      missing = {missing, " early group in x"};
+    if (!early_group_y)
+      missing = {missing, " early group in y"};
+    if (missing != "")
+      fail($sformatf("edge-mode slices missed these regions (x, y):%s", missing));
+  endfunction
+
   function automatic void expect_slice(slx_result r);
     expected_slice e;
     e = new();
@@ -287,6 +357,9 @@
     if (verbose)
       $display("%0.1f ns: slice %0d taken (plane %0d, count %0d)", $realtime, e.id, r.plane, r.count);
     pose_queue.push_back(r);
+    taken_results.push_back(r);
+    if (r.edge_mode)
+      note_edge_slice(r);
     last_result = r;
     plane_result[r.plane] = r;
     processed_slices++;
@@ -737,6 +810,74 @@
       end
   endfunction
 
+  // With the zero pose every source point is a sample, so an edge-mode pixel
+  // is the sample at the clamped column and row
+  function automatic void check_edge_identity(slx_slice s, slx_result r, int origin_x, int origin_y);
+    if (r.p_theta != 0 || r.p_tx != 0 || r.p_ty != 0 || !r.edge_mode) begin
+      fail("the edge identity slice has a pose or is not in edge mode");
+      return;
+    end
+    for (int j = 0; j < r.height; j++)
+      for (int i = 0; i < 8 * r.width_words; i++) begin
+        int column;
+        int row;
+        column = (origin_x + i > 127) ? 127 : origin_x + i;
+        row = (origin_y + j > 127) ? 127 : origin_y + j;
+        if (result_pixel(r, i, j) != s.sample[row][column]) begin
+          fail($sformatf("model pixel (%0d, %0d) of an edge identity slice is %0d, not sample (%0d, %0d) = %0d",
+                         i, j, result_pixel(r, i, j), column, row, s.sample[row][column]));
+          return;
+        end
+      end
+  endfunction
+
+  // Ramps whose half-sample shifts are measured exactly. Region A ramps up by
+  // 2 a sample in x and is flat in y, region B the other way round, both in
+  // tissue coordinates. Templates on A measure only dx and those on B only dy,
+  // so with four on each at (30, 70) and (70, 30) and equal shifts in x and y
+  // the fit has no rotation and the offset is half the shift.
+  function automatic slx_slice ramp_slice(bit plane, int shift_x, int shift_y);
+    /*verilator no_inline_task*/
+    slx_slice s;
+    s = new();
+    s.plane = plane;
+    for (int y = 0; y < 128; y++)
+      for (int x = 0; x < 128; x++) begin
+        int u;
+        int v;
+        real value;
+        u = x - shift_x;
+        v = y - shift_y;
+        if (u >= 16 && u < 60 && v >= 60 && v < 118)
+          value = 20 + 2 * (u - 16);
+        else if (u >= 60 && u < 118 && v >= 16 && v < 60)
+          value = 20 + 2 * (v - 16);
+        else
+          value = field(plane, u, v);
+        s.sample[y][x] = 8'(int'($floor(value + 0.5)));
+      end
+    return s;
+  endfunction
+
+  function automatic void check_pose(bit plane, longint theta, longint tx, longint ty);
+    if (model.p_theta[plane] != theta || model.p_tx[plane] != tx || model.p_ty[plane] != ty)
+      fail($sformatf("plane %0d pose is (%0d, %0d, %0d), the test needs (%0d, %0d, %0d)",
+                     plane, model.p_theta[plane], model.p_tx[plane], model.p_ty[plane], theta, tx, ty));
+  endfunction
+
+  task automatic wait_input_sent(real limit_ns);
+    real waited;
+    waited = 0.0;
+    while (input_beats.size() > 0 || s_axis_tvalid) begin
+      @(posedge clk_core);
+      waited += core_period_ns;
+      if (waited > limit_ns) begin
+        fail($sformatf("input not taken after %0.0f ns", limit_ns));
+        finish_run();
+      end
+    end
+  endtask
+
   // Tests
 
   // Sustained run: alternating planes, sub-sample drift and slow rotation
@@ -1374,6 +1515,199 @@
     wait_drain(30000.0);
   endtask
 
+  // Edge mode at fixed poses: grids past every edge and corner. Plane 1 keeps
+  // the zero pose (gain 0), and plane 0 follows the ramps (gain 256) to
+  // offsets of -1.5, -3.5, -5.5, -7.5 and -9.5 samples in x and y.
+  task automatic test_edge_points();
+    slx_slice s;
+    int ramp_shift[4] = '{-7, -11, -15, -19};
+    int ramp_x[4] = '{1, 100, 0, 0};
+    int ramp_y[4] = '{1, 0, 100, 0};
+    start_up();
+    config_write(8'h10, 256, 0);
+    config_write(8'h11, 0, 0);
+    for (int k = 0; k < 8; k++)
+      config_write(k, (k < 4) ? position(30, 70) : position(70, 30), 0);
+    config_write(8'h12, grid(100, 100, 128, 128, 1), 1);
+    s = ramp_slice(0, 0, 0);
+    send_slice(s);
+    wait_processed(1, 20000.0);
+    check_edge_identity(s, last_result, 100, 100);
+
+    // Zero pose, corner and edge strips
+    config_write(8'h12, grid(127, 127, 8, 2, 1), 1);
+    s = make_slice(1, 0.0, 64.0, 64.0, 0.0, 0.0);
+    send_slice(s);
+    wait_processed(2, 20000.0);
+    check_edge_identity(s, last_result, 127, 127);
+    config_write(8'h12, grid(120, 0, 16, 128, 1), 1);
+    s = make_slice(1, 0.0, 64.0, 64.0, 0.5, 0.0);
+    send_slice(s);
+    wait_processed(3, 20000.0);
+    check_edge_identity(s, last_result, 120, 0);
+    config_write(8'h12, grid(0, 124, 128, 8, 1), 1);
+    s = make_slice(1, 0.0, 64.0, 64.0, 0.0, 0.5);
+    send_slice(s);
+    wait_processed(4, 20000.0);
+    check_edge_identity(s, last_result, 0, 124);
+
+    // Offset -1.5 samples without rotation: the groups at the left edge
+    // read X = -1.5, -0.5, 0.5, 1.5, and line 0 lies at Y = -1.5
+    config_write(8'h12, grid(0, 0, 128, 128, 1), 1);
+    send_slice(ramp_slice(0, -3, -3));
+    wait_processed(5, 20000.0);
+    check_pose(0, 0, -384, -384);
+    for (int j = 0; j < 128; j++)
+      if (result_pixel(last_result, 0, j) != result_pixel(last_result, 1, j))
+        fail($sformatf("model pixels 0 and 1 of line %0d differ, though both lie left of the slice", j));
+    for (int i = 0; i < 128; i++)
+      if (result_pixel(last_result, i, 0) != result_pixel(last_result, i, 1))
+        fail($sformatf("model pixels %0d of lines 0 and 1 differ, though both lie above the slice", i));
+
+    // The same pose at the right and bottom edges: 125.5, 126.5, 127.5, 128.5
+    config_write(8'h12, grid(127, 127, 16, 4, 1), 1);
+    send_slice(ramp_slice(0, -3, -3));
+    wait_processed(6, 20000.0);
+    check_pose(0, 0, -384, -384);
+
+    // Further out, until the read window's first word and row saturate
+    for (int n = 0; n < 4; n++) begin
+      config_write(8'h12, grid(ramp_x[n], ramp_y[n], 128, 128, 1), 1);
+      send_slice(ramp_slice(0, ramp_shift[n], ramp_shift[n]));
+      wait_processed(7 + n, 20000.0);
+      check_pose(0, 0, 128 * ramp_shift[n], 128 * ramp_shift[n]);
+    end
+    wait_drain(40000.0);
+    check_regions();
+  endtask
+
+  // Edge mode at the largest corrected pose: plane 0 moves past -16, -16
+  // samples and turns past +10 degrees, plane 1 past -16, +16 samples and
+  // -10 degrees, with the full grid and grids that start inside the slice
+  // and end past it
+  task automatic test_edge_pose();
+    real shift;
+    real theta;
+    start_up();
+    config_write(8'h10, 256, 0);
+    config_write(8'h11, 256, 0);
+    config_write(8'h12, grid(0, 0, 128, 128, 1), 1);
+    shift = 0.0;
+    theta = 0.0;
+    for (int n = 0; n < 6; n++) begin
+      send_slice(make_slice(0, 0.0, 63.5, 63.5, -shift, -shift));
+      send_slice(make_slice(1, 0.0, 63.5, 63.5, -shift, shift));
+      shift += 3.4;
+    end
+    shift -= 3.4;
+    for (int n = 0; n < 5; n++) begin
+      theta += 2.4 * DEGREE;
+      send_slice(make_slice(0, theta, 63.5, 63.5, -shift, -shift));
+      send_slice(make_slice(1, -theta, 63.5, 63.5, -shift, shift));
+    end
+    wait_processed(22, 200000.0);
+    check_pose(0, 11438, -4096, -4096);
+    check_pose(1, -11438, -4096, 4096);
+
+    config_write(8'h12, grid(64, 0, 128, 64, 1), 1);
+    send_slice(make_slice(0, theta, 63.5, 63.5, -shift, -shift));
+    send_slice(make_slice(1, -theta, 63.5, 63.5, -shift, shift));
+    config_write(8'h12, grid(64, 64, 128, 128, 1), 1);
+    send_slice(make_slice(1, -theta, 63.5, 63.5, -shift, shift));
+    send_slice(make_slice(0, theta, 63.5, 63.5, -shift, -shift));
+    wait_processed(26, 40000.0);
+    check_pose(0, 11438, -4096, -4096);
+    check_pose(1, -11438, -4096, 4096);
+    wait_drain(60000.0);
+    check_regions();
+  endtask
+
+  // Mode changes between slices of both planes, packets that change the
+  // mode while a slice is in flight, and a core reset that clears it
+  task automatic test_edge_mode();
+    bit plane_of[8] = '{0, 1, 1, 0, 0, 1, 0, 1};
+    bit mode_of[8] = '{1, 0, 1, 0, 1, 1, 0, 0};
+    int first;
+    start_up();
+
+    // Mode per slice, planes interleaved
+    for (int n = 0; n < 8; n++) begin
+      config_write(8'h12, grid(112, 120, 32, 16, mode_of[n]), 1);
+      send_slice(make_slice(plane_of[n], 0.0, 64.0, 64.0, 0.3 * n, 0.2 * n));
+    end
+    wait_processed(8, 80000.0);
+    for (int n = 0; n < 8; n++) begin
+      if (taken_results[n].edge_mode != mode_of[n])
+        fail($sformatf("model took slice %0d in mode %0d, not %0d", n, taken_results[n].edge_mode, mode_of[n]));
+      if (outside_points(taken_results[n]) == 0)
+        fail($sformatf("slice %0d has no source point outside the slice", n));
+    end
+    wait_drain(40000.0);
+
+    // The packet that flips the mode is taken while slice A is tracked,
+    // mapped, stalled at the output, and half output
+    for (int n = 0; n < 4; n++) begin
+      bit mode;
+      expected_slice a;
+      mode = n % 2;
+      first = processed_slices;
+      config_write(8'h12, grid(64, 64, 128, 128, mode), 1);
+      send_slice(make_slice(n % 2, 0.0, 64.0, 64.0, 0.2 * n, 0.0));
+      wait_processed(first + 1, 20000.0);
+      a = newest_slice;
+      case (n)
+        1: wait_output_beats(output_beats + 8, 20000.0);
+        2: begin
+          output_ready_mode = STALL;
+          #6000;
+        end
+        3: wait_output_beats(output_beats + 1024, 20000.0);
+        default: ;
+      endcase
+      config_write(8'h12, grid(64, 64, 128, 128, !mode), 1);
+      wait_input_sent(20000.0);
+      if (a.done || a.beats_out == a.result.beats())
+        fail($sformatf("slice %0d was output before the packet that follows it was taken", a.id));
+      send_slice(make_slice(n % 2, 0.0, 64.0, 64.0, 0.2 * n, 0.1));
+      wait_processed(first + 2, 40000.0);
+      output_ready_mode = READY;
+      if (taken_results[first].edge_mode != mode || taken_results[first + 1].edge_mode == mode)
+        fail("model did not take the mode from the packet before each slice");
+      wait_drain(40000.0);
+    end
+
+    // A core reset while a slice in edge mode is output, after a packet that
+    // set it again and with another one cut short. The packet after the reset
+    // commits the staged set, which must hold the reset grid without the mode.
+    config_write(8'h12, grid(0, 0, 128, 128, 1), 1);
+    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.5, 0.0));
+    wait_processed(processed_slices + 1, 20000.0);
+    wait_output_beats(output_beats + 40, 20000.0);
+    config_write(8'h12, grid(0, 0, 128, 128, 1), 1);
+    config_write(8'h12, grid(100, 100, 128, 128, 1), 0);
+    wait_input_sent(20000.0);
+    core_edges(1);
+    core_reset_assert();
+    #64;
+    flush_input();
+    core_reset_release();
+    config_write(8'h10, 200, 0);
+    config_write(8'h11, 200, 1);
+    first = processed_slices;
+    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.0, 0.0));
+    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.0, 0.0));
+    send_slice(make_slice(0, 0.0, 64.0, 64.0, -4.0, -4.0));
+    send_slice(make_slice(1, 0.0, 64.0, 64.0, 4.0, 4.0));
+    wait_processed(first + 4, 40000.0);
+    for (int n = first + 2; n < first + 4; n++) begin
+      if (taken_results[n].edge_mode)
+        fail("model kept the edge mode through the core reset");
+      if (outside_points(taken_results[n]) == 0)
+        fail("a slice after the reset has no source point outside the slice");
+    end
+    wait_drain(40000.0);
+  endtask
+
   // Clocks, watchdog and test selection
   // Assertions in the design are off until both resets have acted. Their
   // disable condition is the synchronized reset, which is unknown or random
@@ -1416,6 +1750,9 @@
       "reset_core": test_reset_core();
       "reset_disp": test_reset_disp();
       "reset_both": test_reset_both();
+      "edge_points": test_edge_points();
+      "edge_pose": test_edge_pose();
+      "edge_mode": test_edge_mode();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("test %s: %0d slices processed, %0d output, %0d output beats, %0d pose records",
