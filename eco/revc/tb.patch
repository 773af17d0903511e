--- a/slx_model.sv
+++ b/slx_model.sv
@@ -198,6 +198,10 @@
 
     int processed;
 
+    // Flags of dropped records, held per plane until that plane's next load
+    bit carried_clamped[2];
+    bit carried_fit_error[2];
+
     typedef enum {EXPECT_START, IN_SLICE, IN_PACKET, DROPPING} input_state_t;
     input_state_t input_state;
     int beat_count;
@@ -221,6 +225,8 @@
       discarded_packets = 0;
       for (int p = 0; p < 2; p++) begin
         valid[p] = 0;
+        carried_clamped[p] = 0;
+        carried_fit_error[p] = 0;
         m_theta[p] = 0;
         m_tx[p] = 0;
         m_ty[p] = 0;
@@ -230,6 +236,22 @@
       end
     endfunction
 
+    // Pose record port
+    function void record_dropped(slx_result r);
+      carried_clamped[r.plane] |= r.clamped;
+      carried_fit_error[r.plane] |= r.fit_error;
+    endfunction
+
+    function longint unsigned record_loaded(slx_result r, int dropped);
+      longint unsigned data;
+      data = r.record(dropped);
+      data[49] = r.clamped | carried_clamped[r.plane];
+      data[50] = r.fit_error | carried_fit_error[r.plane];
+      carried_clamped[r.plane] = 0;
+      carried_fit_error[r.plane] = 0;
+      return data;
+    endfunction
+
     // Configuration packets
     function void packet_write(longint unsigned data);
       write_addr.push_back(int'(data[7:0]));
--- a/slx_tb.sv
+++ b/slx_tb.sv
@@ -7,6 +7,7 @@
   localparam int READY = 0;
   localparam int STALL = 1;
   localparam int RANDOM = 2;
+  localparam int PULSE = 3;
   localparam int MAX_ERRORS = 5;
 
   // Clocks, resets and ports
@@ -270,6 +271,19 @@
   int dropped_records = 0;
   int received_records = 0;
 
+  // Records taken, each with the drops before it, and the edges seen at the port
+  class taken_record;
+    slx_result result;
+    int dropped;
+    logic [63:0] data;
+    longint cycle;
+  endclass
+
+  taken_record taken_records[$];
+  longint made_cycle[int];
+  longint last_slice_cycle = 0;
+  longint pose_pulse_cycle = 0;
+
   // Source points of edge-mode slices, by region (below, inside, above the
   // slice in x and in y), and groups whose first point lies 1 to 3 samples
   // before the first column or row
@@ -358,6 +372,7 @@
       $display("%0.1f ns: slice %0d taken (plane %0d, count %0d)", $realtime, e.id, r.plane, r.count);
     pose_queue.push_back(r);
     taken_results.push_back(r);
+    last_slice_cycle = core_cycle;
     if (r.edge_mode)
       note_edge_slice(r);
     last_result = r;
@@ -376,6 +391,7 @@
   function automatic void check_record(logic [63:0] data);
     int index;
     longint unsigned want;
+    taken_record taken;
     index = -1;
     for (int n = 0; n < pose_queue.size(); n++)
       if (pose_queue[n].count % 256 == int'(data[63:56])) begin
@@ -386,12 +402,21 @@
       fail($sformatf("pose record %h matches no processed slice (count %0d)", data, data[63:56]));
       return;
     end
-    want = pose_queue[index].record(index);
+    // Every record ahead of the one taken was dropped while another was pending
+    for (int n = 0; n < index; n++)
+      model.record_dropped(pose_queue[n]);
+    want = model.record_loaded(pose_queue[index], index);
     if (data !== want)
       fail($sformatf("pose record of slice count %0d: expected %h, got %h (theta %0d/%0d, tx %0d/%0d, ty %0d/%0d, flags %b/%b, dropped %0d/%0d)",
                      data[63:56], want, data, $signed(want[15:0]), $signed(data[15:0]),
                      $signed(want[31:16]), $signed(data[31:16]), $signed(want[47:32]), $signed(data[47:32]),
                      want[51:48], data[51:48], want[55:52], data[55:52]));
+    taken = new();
+    taken.result = pose_queue[index];
+    taken.dropped = index;
+    taken.data = data;
+    taken.cycle = core_cycle;
+    taken_records.push_back(taken);
     dropped_records += index;
     received_records++;
     for (int n = 0; n <= index; n++)
@@ -423,6 +448,7 @@
 
   // The record of a slice is made before its first output pixel is read
   function automatic void record_made(int count);
+    made_cycle[count] = core_cycle;
     foreach (output_queue[n]) begin
       expected_slice e;
       e = output_queue[n];
@@ -505,6 +531,7 @@
     case (pose_ready_mode)
       READY: pose_ready <= 1'b1;
       STALL: pose_ready <= 1'b0;
+      PULSE: pose_ready <= (core_cycle + 1 == pose_pulse_cycle);
       default: pose_ready <= chance(pose_ready_percent);
     endcase
   end
@@ -878,6 +905,113 @@
     end
   endtask
 
+  // Every slice sent has been output, whatever records are still pending
+  task automatic wait_output_idle(real limit_ns);
+    real waited;
+    waited = 0.0;
+    while (input_beats.size() > 0 || s_axis_tvalid || outstanding_slices() > 0 || output_beat > 0
+           || output_sync) begin
+      #50;
+      waited += 50.0;
+      if (waited > limit_ns) begin
+        fail($sformatf("output not idle after %0.0f ns", limit_ns));
+        finish_run();
+      end
+    end
+  endtask
+
+  function automatic taken_record find_taken(slx_result r);
+    foreach (taken_records[n])
+      if (taken_records[n].result == r)
+        return taken_records[n];
+    return null;
+  endfunction
+
+  // One record of the carried-flag phases: its own flags in the model, and
+  // either not taken (dropped below 0) or taken after that many drops,
+  // showing those flags
+  function automatic void check_flags(slx_result r, bit own_clamped, bit own_fit_error, int dropped,
+                                      bit shown_clamped = 0, bit shown_fit_error = 0);
+    taken_record taken;
+    if (r.clamped != own_clamped || r.fit_error != own_fit_error)
+      fail($sformatf("model flags of slice count %0d (plane %0d) are clamped %b, fit error %b; the test needs %b, %b",
+                     r.count, r.plane, r.clamped, r.fit_error, own_clamped, own_fit_error));
+    taken = find_taken(r);
+    if (dropped < 0) begin
+      if (taken != null)
+        fail($sformatf("record of slice count %0d (plane %0d) was taken, where the test has it dropped or lost",
+                       r.count, r.plane));
+      return;
+    end
+    if (taken == null) begin
+      fail($sformatf("record of slice count %0d (plane %0d) was never taken, where the test has it taken after %0d drops",
+                     r.count, r.plane, dropped));
+      return;
+    end
+    if (taken.dropped != dropped || taken.data[49] !== shown_clamped || taken.data[50] !== shown_fit_error)
+      fail($sformatf("record of slice count %0d (plane %0d) came after %0d drops with clamped %b, fit error %b; the test needs %0d drops, %b, %b",
+                     r.count, r.plane, taken.dropped, taken.data[49], taken.data[50], dropped,
+                     shown_clamped, shown_fit_error));
+  endfunction
+
+  // Every template of a plane sits 12 samples from the slice centre, so a
+  // turn of 13 degrees stays inside the search and takes the cumulative angle
+  // past the correction range. After that turn a plane's record is clamped
+  // with gain 256 and not with gain 0. Templates placed together are cut
+  // there by the next slice, and the slice after it has the fit error.
+  localparam real TURN = 13.0 * DEGREE;
+  slx_slice flag_still[2];
+  slx_slice flag_turned[2];
+
+  function automatic int flag_position(int k, bit together);
+    int x[4] = '{44, 68, 56, 56};
+    int y[4] = '{56, 56, 44, 68};
+    return together ? position(56, 56) : position(x[k % 4], y[k % 4]);
+  endfunction
+
+  function automatic void place_templates(bit plane, bit together);
+    for (int k = 0; k < 8; k++)
+      config_write(8 * plane + k, flag_position(k, together), k == 7);
+  endfunction
+
+  function automatic void send_turned(bit plane, bit clamped);
+    config_write(8'h10 + plane, clamped ? 256 : 0, 1);
+    send_slice(flag_turned[plane]);
+  endfunction
+
+  // Both planes turned past the range, with their templates apart or, for
+  // the slices after the turn, together
+  task automatic turn_planes(bit together);
+    int first;
+    for (int p = 0; p < 2; p++) begin
+      flag_still[p] = make_slice(p, 0.0, 63.5, 63.5, 0.0, 0.0);
+      flag_turned[p] = make_slice(p, p ? -TURN : TURN, 63.5, 63.5, 0.0, 0.0);
+    end
+    place_templates(0, 0);
+    place_templates(1, 0);
+    config_write(8'h10, 256, 0);
+    config_write(8'h11, 256, 0);
+    config_write(8'h12, grid(64, 64, 8, 1), 1);
+    first = taken_results.size();
+    send_slice(flag_still[0]);
+    send_slice(flag_still[1]);
+    if (together) begin
+      place_templates(0, 1);
+      place_templates(1, 1);
+    end
+    send_slice(flag_turned[0]);
+    send_slice(flag_turned[1]);
+    wait_drain(40000.0);
+    for (int p = 0; p < 2; p++) begin
+      slx_result r;
+      r = taken_results[first + 2 + p];
+      $display("plane %0d turned: M %0d (%0d, %0d), P %0d (%0d, %0d)",
+               p, r.m_theta, r.m_tx, r.m_ty, r.p_theta, r.p_tx, r.p_ty);
+      if (!r.clamped || (p ? -r.m_theta : r.m_theta) <= THETA_P_LIMIT)
+        fail($sformatf("the turn of plane %0d did not pass the correction range", p));
+    end
+  endtask
+
   // Tests
 
   // Sustained run: alternating planes, sub-sample drift and slow rotation
@@ -1036,6 +1170,143 @@
       output_ready_mode = READY;
       wait_drain(40000.0);
     end
+
+    carried_flags();
+  endtask
+
+  // Carried flags of dropped records, with the controller stalled over
+  // each drop and ready for the loads after it
+  task automatic carried_flags();
+    int first;
+    int latency;
+    turn_planes(0);
+
+    // A clamped drop of each plane, with a load of the other plane in between
+    for (int p = 0; p < 2; p++) begin
+      first = taken_results.size();
+      pose_ready_mode = STALL;
+      send_turned(!p, 0);
+      send_turned(p, 1);
+      wait_output_idle(40000.0);
+      pose_ready_mode = READY;
+      send_turned(!p, 0);
+      send_turned(p, 0);
+      send_turned(p, 0);
+      wait_drain(40000.0);
+      check_flags(taken_results[first], 0, 0, 0);
+      check_flags(taken_results[first + 1], 1, 0, -1);
+      check_flags(taken_results[first + 2], 0, 0, 1);
+      check_flags(taken_results[first + 3], 0, 0, 0, 1, 0);
+      check_flags(taken_results[first + 4], 0, 0, 0);
+    end
+
+    // A fit-error drop of each plane. Its templates are placed together by
+    // the slice before the stall and apart again by the dropped slice, so
+    // that slice alone matches them at one position.
+    for (int p = 0; p < 2; p++) begin
+      first = taken_results.size();
+      place_templates(p, 1);
+      send_turned(p, 0);
+      wait_drain(40000.0);
+      pose_ready_mode = STALL;
+      send_turned(!p, 0);
+      place_templates(p, 0);
+      send_turned(p, 0);
+      wait_output_idle(40000.0);
+      pose_ready_mode = READY;
+      send_turned(!p, 0);
+      send_turned(p, 0);
+      send_turned(p, 0);
+      wait_drain(40000.0);
+      check_flags(taken_results[first], 0, 0, 0);
+      check_flags(taken_results[first + 1], 0, 0, 0);
+      check_flags(taken_results[first + 2], 0, 1, -1);
+      check_flags(taken_results[first + 3], 0, 0, 1);
+      check_flags(taken_results[first + 4], 0, 0, 0, 0, 1);
+      check_flags(taken_results[first + 5], 0, 0, 0);
+    end
+
+    // A clamped drop of plane 0 held across sixteen more drops, which
+    // saturate the count, the last of them a clamped drop of plane 1
+    first = taken_results.size();
+    pose_ready_mode = STALL;
+    send_turned(1, 0);
+    send_turned(0, 1);
+    for (int n = 0; n < 15; n++)
+      send_turned(n % 2, 0);
+    send_turned(1, 1);
+    wait_output_idle(200000.0);
+    pose_ready_mode = READY;
+    send_turned(0, 0);
+    send_turned(1, 0);
+    send_turned(0, 0);
+    wait_drain(40000.0);
+    check_flags(taken_results[first], 0, 0, 0);
+    check_flags(taken_results[first + 1], 1, 0, -1);
+    for (int n = 0; n < 15; n++)
+      check_flags(taken_results[first + 2 + n], 0, 0, -1);
+    check_flags(taken_results[first + 17], 1, 0, -1);
+    check_flags(taken_results[first + 18], 0, 0, 17, 1, 0);
+    check_flags(taken_results[first + 19], 0, 0, 0, 1, 0);
+    check_flags(taken_results[first + 20], 0, 0, 0);
+    if (taken_records[$].data[55:52] != 0 || find_taken(taken_results[first + 18]).data[55:52] != 15)
+      fail("the drop count did not saturate at 15 and restart");
+
+    // Pending record taken at the edge at which a clamped record of plane 0
+    // is ready, one edge before it and one edge after it. That edge is found
+    // from the latency of two like slices with the controller ready. At it
+    // and before it the newer record is loaded with its own flags, and after
+    // it the newer record is dropped and its flag carried.
+    latency = 0;
+    for (int n = 0; n < 2; n++) begin
+      int measured;
+      send_turned(0, 0);
+      wait_drain(40000.0);
+      measured = int'(made_cycle[last_result.count % 256] - last_slice_cycle);
+      if (n == 1 && measured != latency)
+        fail($sformatf("two like slices made their records %0d and %0d cycles after their last beat, so the edge cannot be placed",
+                       latency, measured));
+      latency = measured;
+    end
+    $display("pose record made %0d core cycles after the last beat of its slice", latency);
+    for (int offset = -1; offset <= 1; offset++) begin
+      slx_result pending;
+      slx_result newer;
+      longint newer_cycle;
+      taken_record taken;
+      first = taken_results.size();
+      pose_ready_mode = STALL;
+      send_turned(1, 0);
+      wait_output_idle(40000.0);
+      pending = last_result;
+      send_turned(0, 1);
+      wait_processed(processed_slices + 1, 20000.0);
+      newer = last_result;
+      newer_cycle = last_slice_cycle;
+      made_cycle.delete(newer.count % 256);
+      pose_pulse_cycle = newer_cycle + latency - 1 + offset;
+      if (pose_pulse_cycle <= core_cycle + 2)
+        fail("the slice was taken too late to place the edge");
+      pose_ready_mode = PULSE;
+      wait_output_idle(40000.0);
+      pose_ready_mode = READY;
+      send_turned(0, 0);
+      wait_drain(40000.0);
+      taken = find_taken(pending);
+      if (taken == null || taken.cycle != pose_pulse_cycle)
+        fail($sformatf("the pending record was not taken at core cycle %0d", pose_pulse_cycle));
+      check_flags(pending, 0, 0, 0);
+      if (offset <= 0) begin
+        if (!made_cycle.exists(newer.count % 256) || made_cycle[newer.count % 256] != newer_cycle + latency)
+          fail($sformatf("the newer record was not on the port at core cycle %0d, with the pending one taken %s it was ready",
+                         newer_cycle + latency, (offset == 0) ? "at the edge at which" : "one edge before"));
+        check_flags(newer, 1, 0, 0, 1, 0);
+        check_flags(taken_results[first + 2], 0, 0, 0);
+      end else begin
+        check_flags(newer, 1, 0, -1);
+        check_flags(taken_results[first + 2], 0, 0, 1, 1, 0);
+      end
+    end
   endtask
 
   // Template spots on a 3 x 3 grid, far enough apart that a moving patch
@@ -1339,6 +1610,7 @@
   // the full grid, so the small one is loaded again after each.
   task automatic test_reset_core();
     int small_grid;
+    int first;
     small_grid = grid(0, 56, 128, 16);
     start_up();
     config_write(8'h12, small_grid, 1);
@@ -1425,6 +1697,43 @@
     config_write(8'h12, small_grid, 1);
     send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.0, 0.0));
     wait_drain(30000.0);
+
+    // Carried flags against a core reset. With the templates together every
+    // record has a fit error, and a clamped drop of plane 1 shows on its next
+    // load. Drops of both planes with both flags then meet a reset, and the
+    // first loads after it show none.
+    turn_planes(1);
+    first = taken_results.size();
+    pose_ready_mode = STALL;
+    send_turned(0, 0);
+    send_turned(1, 1);
+    wait_output_idle(40000.0);
+    pose_ready_mode = READY;
+    send_turned(1, 0);
+    wait_drain(40000.0);
+    check_flags(taken_results[first], 0, 1, 0, 0, 1);
+    check_flags(taken_results[first + 1], 1, 1, -1);
+    check_flags(taken_results[first + 2], 0, 1, 1, 1, 1);
+
+    first = taken_results.size();
+    pose_ready_mode = STALL;
+    send_turned(0, 1);
+    send_turned(1, 1);
+    send_turned(0, 1);
+    wait_output_idle(40000.0);
+    core_edges(1);
+    core_reset_assert();
+    #64;
+    pose_ready_mode = READY;
+    core_reset_release();
+    config_write(8'h12, small_grid, 1);
+    send_slice(flag_turned[0]);
+    send_slice(flag_turned[1]);
+    wait_drain(30000.0);
+    for (int n = 0; n < 3; n++)
+      check_flags(taken_results[first + n], 1, 1, -1);
+    check_flags(taken_results[first + 3], 0, 0, 0);
+    check_flags(taken_results[first + 4], 0, 0, 0);
   endtask
 
   // Display resets: mid-handshake, swept over an output transfer, and long
