// Self-checking top-level testbench of the slice extractor
module slx_tb;
  import slx_model_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam real DEGREE = PI / 180.0;
  localparam int READY = 0;
  localparam int STALL = 1;
  localparam int RANDOM = 2;
  localparam int MAX_ERRORS = 5;

  // Clocks, resets and ports
  real core_period_ns = 1.0;
  real disp_period_ns = 2.5;
  string test_name = "workload";
  bit verbose = 0;
  int unsigned seed = 1;

  logic clk_core = 1'b0;
  logic clk_disp = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_disp_n = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] pose_data;
  logic pose_valid;
  logic pose_ready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [15:0] scan_out;

  slx_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .pose_data     (pose_data),
    .pose_valid    (pose_valid),
    .pose_ready    (pose_ready),
    .clk_disp      (clk_disp),
    .rst_disp_n    (rst_disp_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Results and errors
  slx_model model = new();
  bit started_core = 0;
  bit started_disp = 0;
  int errors = 0;
  longint core_cycle = 0;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns (core cycle %0d), test %s: %s", $realtime, core_cycle, test_name, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  // Own generator, so that both simulators draw the same numbers
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Each function call in the initial block gets its own copy of the
  // function from Verilator. The slice builders are kept out of line
  // (no_inline_task), or the bench takes most of an hour to compile.

  // Smooth texture and known tissue motion
  // Tissue point q of the first slice appears at R(theta) (q - a) + a + t.
  function automatic real field(bit plane, real u, real v);
    /*verilator no_inline_task*/
    real phase;
    phase = plane ? 1.7 : 0.0;
    return 128.0 + 40.0 * $sin(0.31 * u + 0.17 * v + 0.4 + phase)
                 + 35.0 * $sin(-0.12 * u + 0.27 * v + 1.3 + phase)
                 + 25.0 * $sin(0.21 * u - 0.23 * v + 2.1 + phase)
                 + 20.0 * $sin(0.07 * u + 0.09 * v + phase);
  endfunction

  function automatic slx_slice make_slice(bit plane, real theta, real ax, real ay, real tx, real ty);
    /*verilator no_inline_task*/
    slx_slice s;
    real c;
    real d;
    s = new();
    s.plane = plane;
    c = $cos(theta);
    d = $sin(theta);
    for (int y = 0; y < 128; y++)
      for (int x = 0; x < 128; x++) begin
        real px;
        real py;
        real value;
        px = x - ax - tx;
        py = y - ay - ty;
        value = field(plane, c * px + d * py + ax, -d * px + c * py + ay);
        if (value < 0.0)
          value = 0.0;
        if (value > 255.0)
          value = 255.0;
        s.sample[y][x] = 8'(int'($floor(value + 0.5)));
      end
    return s;
  endfunction

  // Tissue that stands still but for a patch around each given point,
  // which moves by the given shift. The patch moves rigidly within 12
  // samples of its centre and not at all beyond 22.
  function automatic slx_slice make_patch_slice(bit plane, real base_x, real base_y, real centre_x[$],
                                                real centre_y[$], real shift_x, real shift_y);
    /*verilator no_inline_task*/
    slx_slice s;
    s = new();
    s.plane = plane;
    for (int y = 0; y < 128; y++)
      for (int x = 0; x < 128; x++) begin
        real weight;
        real value;
        weight = 0.0;
        foreach (centre_x[n]) begin
          real distance;
          distance = $sqrt((x - centre_x[n]) ** 2 + (y - centre_y[n]) ** 2);
          if (distance <= 12.0)
            weight += 1.0;
          else if (distance < 22.0)
            weight += 0.5 + 0.5 * $cos(PI * (distance - 12.0) / 10.0);
        end
        if (weight > 1.0)
          weight = 1.0;
        value = field(plane, x - base_x - weight * shift_x, y - base_y - weight * shift_y);
        if (value < 0.0)
          value = 0.0;
        if (value > 255.0)
          value = 255.0;
        s.sample[y][x] = 8'(int'($floor(value + 0.5)));
      end
    return s;
  endfunction

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // Cumulative motion that the model should report for that tissue motion
  function automatic void check_truth(bit plane, real theta, real ax, real ay, real tx, real ty,
                                      real fraction, real floor_samples);
    real want_theta;
    real want_x;
    real want_y;
    real got_theta;
    real got_x;
    real got_y;
    want_theta = theta;
    want_x = $cos(theta) * (63.5 - ax) - $sin(theta) * (63.5 - ay) + ax + tx - 63.5;
    want_y = $sin(theta) * (63.5 - ax) + $cos(theta) * (63.5 - ay) + ay + ty - 63.5;
    got_theta = model.m_theta[plane] / 65536.0;
    got_x = model.m_tx[plane] / 256.0;
    got_y = model.m_ty[plane] / 256.0;
    $display("plane %0d motion: model %.4f rad (%.3f, %.3f), truth %.4f rad (%.3f, %.3f)",
             plane, got_theta, got_x, got_y, want_theta, want_x, want_y);
    if (magnitude(got_theta - want_theta) > fraction * magnitude(want_theta) + floor_samples / 64.0
        || magnitude(got_x - want_x) > fraction * magnitude(want_x) + floor_samples
        || magnitude(got_y - want_y) > fraction * magnitude(want_y) + floor_samples)
      fail($sformatf("model motion of plane %0d is off the true motion", plane));
  endfunction

  // Input driver and monitor
  typedef struct {
    longint unsigned data;
    bit [2:0] user;
    bit last;
  } beat_t;

  beat_t input_beats[$];
  beat_t bus_beat;
  int input_gap_percent = 0;
  int accepted_beats = 0;
  int processed_slices = 0;
  slx_result last_result;
  slx_result plane_result[2];

  function automatic void push_beat(longint unsigned data, bit [2:0] user, bit last);
    beat_t b;
    b.data = data;
    b.user = user;
    b.last = last;
    input_beats.push_back(b);
  endfunction

  function automatic void send_slice(slx_slice s);
    for (int n = 0; n < 2048; n++)
      push_beat(s.beat(n / 16, n % 16), {1'b0, n % 16 == 0, s.plane}, n == 2047);
  endfunction

  // Bits 31:8 and tuser bits 1:0 of a configuration beat are ignored, so they carry noise
  function automatic void config_write(int addr, int unsigned value, bit last);
    longint unsigned data;
    data = {32'(value), 24'(next_random()), 8'(addr)};
    push_beat(data, {1'b1, 2'(next_random())}, last);
  endfunction

  function automatic int position(int x, int y);
    return (y << 8) | x;
  endfunction

  function automatic int grid(int x, int y, int width, int height);
    return ((height - 1) << 24) | ((width / 8 - 1) << 16) | (y << 8) | x;
  endfunction

  function automatic void flush_input();
    input_beats.delete();
    s_axis_tvalid = 1'b0;
  endfunction

  // Expected output slices and pose records
  class expected_slice;
    slx_result result;
    int id;
    int epoch;
    int beats_out;
    bit fill_ok;
    bit skippable;
    bit record_seen;
    bit done;
  endclass

  expected_slice output_queue[$];
  expected_slice newest_slice;
  expected_slice held_slice;
  int core_epoch = 0;
  slx_result pose_queue[$];
  int next_id = 0;
  int dropped_records = 0;
  int received_records = 0;

  function automatic void expect_slice(slx_result r);
    expected_slice e;
    e = new();
    e.result = r;
    e.id = next_id++;
    e.epoch = core_epoch;
    e.beats_out = 0;
    e.fill_ok = 0;
    e.skippable = started_disp && !rst_disp_n;
    e.record_seen = 0;
    e.done = 0;
    output_queue.push_back(e);
    held_slice = processing(newest_slice) ? newest_slice : null;
    newest_slice = e;
    if (verbose)
      $display("%0.1f ns: slice %0d taken (plane %0d, count %0d)", $realtime, e.id, r.plane, r.count);
    pose_queue.push_back(r);
    last_result = r;
    plane_result[r.plane] = r;
    processed_slices++;
  endfunction

  function automatic void accept_beat(beat_t b);
    slx_result r;
    accepted_beats++;
    r = model.input_beat(b.data, b.user, b.last);
    if (r != null)
      expect_slice(r);
  endfunction

  function automatic void check_record(logic [63:0] data);
    int index;
    longint unsigned want;
    index = -1;
    for (int n = 0; n < pose_queue.size(); n++)
      if (pose_queue[n].count % 256 == int'(data[63:56])) begin
        index = n;
        break;
      end
    if (index < 0) begin
      fail($sformatf("pose record %h matches no processed slice (count %0d)", data, data[63:56]));
      return;
    end
    want = pose_queue[index].record(index);
    if (data !== want)
      fail($sformatf("pose record of slice count %0d: expected %h, got %h (theta %0d/%0d, tx %0d/%0d, ty %0d/%0d, flags %b/%b, dropped %0d/%0d)",
                     data[63:56], want, data, $signed(want[15:0]), $signed(data[15:0]),
                     $signed(want[31:16]), $signed(data[31:16]), $signed(want[47:32]), $signed(data[47:32]),
                     want[51:48], data[51:48], want[55:52], data[55:52]));
    dropped_records += index;
    received_records++;
    for (int n = 0; n <= index; n++)
      void'(pose_queue.pop_front());
  endfunction

  // Core side
  int pose_ready_mode = READY;
  int pose_ready_percent = 50;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_ready_seen = 0;
  bit pose_hold = 0;
  logic [63:0] pose_held_data = '0;
  bit pose_was_valid = 0;
  bit pose_was_taken = 0;

  // A slice is in processing until it has made its pose record and has at
  // most half a slice left to output, because the FIFO and the mapper's
  // queue hold far less than that. A record can be dropped unseen unless
  // the controller is always ready, so only then is the record waited for.
  function automatic bit processing(expected_slice e);
    if (e == null || e.epoch != core_epoch || e.skippable || e.done)
      return 0;
    if (!e.record_seen && pose_ready_mode == READY)
      return 1;
    return e.result.beats() - e.beats_out > 1024;
  endfunction

  // The record of a slice is made before its first output pixel is read
  function automatic void record_made(int count);
    foreach (output_queue[n]) begin
      expected_slice e;
      e = output_queue[n];
      if (e.epoch == core_epoch && e.result.count % 256 == count) begin
        e.record_seen = 1;
        if (e.beats_out > 0)
          fail($sformatf("pose record of slice count %0d appears after %0d of its output beats", count, e.beats_out));
        return;
      end
    end
    fail($sformatf("pose record of slice count %0d appears after its slice was output", count));
  endfunction

  always @(posedge clk_core) begin
    bit in_reset;
    core_cycle++;
    in_reset = !rst_core_n;

    // Reset rules
    if (in_reset) begin
      core_low_edges++;
      core_high_edges = 0;
      core_ready_seen = 0;
      if (core_low_edges >= 3 && (s_axis_tready !== 1'b0 || pose_valid !== 1'b0))
        fail($sformatf("s_axis_tready %b, pose_valid %b at core edge %0d of a reset",
                       s_axis_tready, pose_valid, core_low_edges));
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (s_axis_tready === 1'b1)
        core_ready_seen = 1;
      if (started_core && core_high_edges == 5 && !core_ready_seen)
        fail("s_axis_tready still low at the fifth core edge after the reset ended");
      if ($isunknown({s_axis_tready, pose_valid}))
        fail($sformatf("unknown handshake output after reset: s_axis_tready %b, pose_valid %b",
                       s_axis_tready, pose_valid));
    end

    // Pose record made, and the input held while a slice is in processing
    if (!in_reset && started_core && pose_valid === 1'b1 && (!pose_was_valid || pose_was_taken))
      record_made(int'(pose_data[63:56]));
    pose_was_valid = !in_reset && pose_valid === 1'b1;
    pose_was_taken = pose_was_valid && pose_ready;
    if (!in_reset && held_slice != null) begin
      if (!processing(held_slice)) begin
        held_slice = null;
      end else if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready %b after the last beat of slice %0d while slice %0d is in processing (record %s, %0d of %0d beats out)",
                       s_axis_tready, newest_slice.id, held_slice.id, held_slice.record_seen ? "made" : "not made",
                       held_slice.beats_out, held_slice.result.beats()));
        held_slice = null;
      end
    end

    // Input beat
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (!in_reset && started_core)
        accept_beat(bus_beat);
      s_axis_tvalid <= 1'b0;
    end
    if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      if (input_beats.size() > 0 && !chance(input_gap_percent)) begin
        bus_beat = input_beats.pop_front();
        s_axis_tdata <= bus_beat.data;
        s_axis_tuser <= bus_beat.user;
        s_axis_tlast <= bus_beat.last;
        s_axis_tvalid <= 1'b1;
      end
    end
    if (!in_reset && started_core && model.dropping() && s_axis_tready !== 1'b1)
      fail("s_axis_tready low while a discarded slice or packet is being dropped");

    // Pose record
    if (pose_hold && !in_reset && (pose_valid !== 1'b1 || pose_data !== pose_held_data))
      fail($sformatf("pose record changed while pending: %h to %h (valid %b)", pose_held_data, pose_data, pose_valid));
    if (pose_valid === 1'b1 && pose_ready && started_core)
      check_record(pose_data);
    pose_hold = !in_reset && pose_valid === 1'b1 && !pose_ready;
    pose_held_data = pose_data;
    case (pose_ready_mode)
      READY: pose_ready <= 1'b1;
      STALL: pose_ready <= 1'b0;
      default: pose_ready <= chance(pose_ready_percent);
    endcase
  end

  // Display side
  int output_ready_mode = READY;
  int output_ready_percent = 50;
  int disp_low_edges = 0;
  int output_beat = 0;
  bit output_cut = 0;
  bit output_sync = 0;
  int output_slices = 0;
  int output_beats = 0;
  longint tlast_cycle[$];
  logic [63:0] sync_data[$];
  bit [1:0] sync_user[$];
  bit sync_last[$];
  bit output_hold = 0;
  logic [66:0] output_held = '0;

  function automatic string beat_text(expected_slice e, int index);
    return $sformatf("slice %0d (plane %0d, count %0d, %0dx%0d), beat %0d (line %0d, word %0d)",
                     e.id, e.result.plane, e.result.count, 8 * e.result.width_words, e.result.height,
                     index, index / e.result.width_words, index % e.result.width_words);
  endfunction

  // Compare one beat, allowing zero fill after a core reset
  function automatic bit beat_matches(expected_slice e, int index, logic [63:0] data, logic [1:0] user,
                                      logic last, inout bit cut);
    if (index >= e.result.beats())
      return 0;
    if (user !== e.result.user(index) || last !== e.result.last(index))
      return 0;
    if (cut)
      return data === 64'h0;
    if (data === e.result.word[index])
      return 1;
    if (e.fill_ok && data === 64'h0) begin
      cut = 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic void slice_done(expected_slice e);
    e.done = 1;
    output_slices++;
    tlast_cycle.push_back(core_cycle);
    if (verbose)
      $display("%0.1f ns: output slice %0d done (plane %0d, count %0d)", $realtime, e.id, e.result.plane, e.result.count);
  endfunction

  // First slice after a display reset: any whole slice that may have been skipped
  function automatic void resolve_sync();
    int found;
    string tried;
    found = -1;
    tried = "";
    for (int n = 0; n < output_queue.size(); n++) begin
      bit cut;
      int b;
      cut = 0;
      b = 0;
      while (b < sync_data.size() && beat_matches(output_queue[n], b, sync_data[b], sync_user[b], sync_last[b], cut))
        b++;
      if (b == sync_data.size() && b == output_queue[n].result.beats()) begin
        found = n;
        break;
      end
      tried = {tried, $sformatf("; not slice %0d, which differs at beat %0d", output_queue[n].id, b)};
      if (!output_queue[n].skippable)
        break;
    end
    if (found < 0) begin
      fail($sformatf("an output slice of %0d beats (first word %h) matches no expected slice%s",
                     sync_data.size(), sync_data[0], tried));
    end else begin
      slice_done(output_queue[found]);
      for (int n = 0; n <= found; n++)
        void'(output_queue.pop_front());
    end
    sync_data.delete();
    sync_user.delete();
    sync_last.delete();
    output_sync = 0;
  endfunction

  function automatic void check_output(logic [63:0] data, logic [1:0] user, logic last);
    expected_slice e;
    output_beats++;
    if (!output_sync && output_beat == 0) begin
      if (output_queue.size() == 0) begin
        fail($sformatf("output beat %h (tuser %b, tlast %b) when no slice was expected", data, user, last));
        return;
      end
      output_sync = output_queue[0].skippable;
    end
    if (output_sync) begin
      sync_data.push_back(data);
      sync_user.push_back(user);
      sync_last.push_back(last);
      if (last === 1'b1 || sync_data.size() > 2048)
        resolve_sync();
      return;
    end
    e = output_queue[0];
    if (!beat_matches(e, output_beat, data, user, last, output_cut)) begin
      fail($sformatf("%s: expected %h tuser %b tlast %b, got %h tuser %b tlast %b%s",
                     beat_text(e, output_beat), e.result.word[output_beat], e.result.user(output_beat),
                     e.result.last(output_beat), data, user, last, output_cut ? " (zero fill)" : ""));
    end
    output_beat++;
    e.beats_out = output_beat;
    if (output_beat == e.result.beats()) begin
      void'(output_queue.pop_front());
      output_beat = 0;
      output_cut = 0;
      slice_done(e);
    end
  endfunction

  // From the third display edge of a reset no beat moves, and the slice in flight is lost
  function automatic void display_reset_takes_effect();
    if (output_beat > 0)
      void'(output_queue.pop_front());
    output_beat = 0;
    output_cut = 0;
    sync_data.delete();
    sync_user.delete();
    sync_last.delete();
    output_sync = 0;
    foreach (output_queue[n])
      output_queue[n].skippable = 1;
  endfunction

  always @(posedge clk_disp) begin
    bit in_reset;
    in_reset = !rst_disp_n;
    if (in_reset) begin
      disp_low_edges++;
      if (disp_low_edges >= 3 && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid %b at display edge %0d of a reset", m_axis_tvalid, disp_low_edges));
      if (disp_low_edges == 3 && started_disp)
        display_reset_takes_effect();
    end else begin
      disp_low_edges = 0;
      if ($isunknown(m_axis_tvalid))
        fail("unknown m_axis_tvalid after reset");
    end

    if (output_hold && !in_reset && (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== output_held))
      fail($sformatf("output beat changed while stalled: %h to %h (tvalid %b)",
                     output_held, {m_axis_tuser, m_axis_tlast, m_axis_tdata}, m_axis_tvalid));
    if (m_axis_tvalid === 1'b1 && m_axis_tready && started_disp)
      check_output(m_axis_tdata, m_axis_tuser, m_axis_tlast);
    output_hold = !in_reset && m_axis_tvalid === 1'b1 && !m_axis_tready;
    output_held = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    case (output_ready_mode)
      READY: m_axis_tready <= 1'b1;
      STALL: m_axis_tready <= 1'b0;
      default: m_axis_tready <= chance(output_ready_percent);
    endcase
  end

  // Resets
  // A core reset loses every slice but the one in flight at the output, which
  // is finished with zeros. The model restarts when the reset ends.
  function automatic void core_reset_assert();
    expected_slice head;
    rst_core_n = 1'b0;
    core_epoch++;
    if (output_queue.size() == 0)
      return;
    if (output_sync) begin
      foreach (output_queue[n])
        output_queue[n].fill_ok = 1;
      return;
    end
    head = output_queue[0];
    head.fill_ok = 1;
    if (output_beat == 0)
      head.skippable = 1;
    output_queue.delete();
    output_queue.push_back(head);
  endfunction

  function automatic void core_reset_release();
    model.reset();
    pose_queue.delete();
    rst_core_n = 1'b1;
  endfunction

  task automatic core_reset(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic disp_reset(real length_ns);
    rst_disp_n = 1'b0;
    #(length_ns);
    rst_disp_n = 1'b1;
  endtask

  // Resets change 0.3 ns after a core edge, away from every display edge
  task automatic core_edges(int count);
    repeat (count) @(posedge clk_core);
    #0.3;
  endtask

  task automatic start_up();
    #100.3;
    $asserton;
    core_reset_release();
    rst_disp_n = 1'b1;
    started_core = 1;
    started_disp = 1;
  endtask

  // Slices that a display reset may have lost are not waited for
  function automatic int outstanding_slices();
    int count;
    count = 0;
    foreach (output_queue[n])
      if (!output_queue[n].skippable)
        count++;
    return count;
  endfunction

  // Waits
  task automatic wait_drain(real limit_ns);
    real waited;
    waited = 0.0;
    while (input_beats.size() > 0 || s_axis_tvalid || outstanding_slices() > 0 || output_beat > 0
           || output_sync || pose_queue.size() > 0) begin
      #50;
      waited += 50.0;
      if (waited > limit_ns) begin
        fail($sformatf("no drain after %0.0f ns: %0d input beats, %0d slices and %0d records outstanding",
                       limit_ns, input_beats.size(), output_queue.size(), pose_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_processed(int count, real limit_ns);
    real waited;
    waited = 0.0;
    while (processed_slices < count) begin
      #10;
      waited += 10.0;
      if (waited > limit_ns) begin
        fail($sformatf("slice %0d not taken after %0.0f ns", count, limit_ns));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(int count, real limit_ns);
    real waited;
    waited = 0.0;
    while (accepted_beats < count) begin
      @(posedge clk_core);
      waited += core_period_ns;
      if (waited > limit_ns) begin
        fail($sformatf("input beat %0d not accepted after %0.0f ns", count, limit_ns));
        finish_run();
      end
    end
  endtask

  task automatic wait_output_beats(int count, real limit_ns);
    real waited;
    waited = 0.0;
    while (output_beats < count) begin
      @(posedge clk_disp);
      waited += disp_period_ns;
      if (waited > limit_ns) begin
        fail($sformatf("output beat %0d not seen after %0.0f ns", count, limit_ns));
        finish_run();
      end
    end
  endtask

  task automatic wait_pose_pending(real limit_ns);
    real waited;
    waited = 0.0;
    while (pose_valid !== 1'b1) begin
      @(posedge clk_core);
      waited += core_period_ns;
      if (waited > limit_ns) begin
        fail("no pose record became pending");
        finish_run();
      end
    end
  endtask

  function automatic void check_identity(slx_slice s);
    for (int n = 0; n < 2048; n++)
      if (last_result.word[n] != s.beat(n / 16, n % 16)) begin
        fail($sformatf("model output of an identity pose differs from the slice at beat %0d", n));
        return;
      end
  endfunction

  // Tests

  // Sustained run: alternating planes, sub-sample drift and slow rotation
  // about an off-centre point, both sinks always ready
  task automatic test_workload();
    real mean;
    start_up();
    for (int n = 0; n < 12; n++) begin
      int k;
      k = n / 2;
      if (n % 2 == 0)
        send_slice(make_slice(0, 0.3 * k * DEGREE, 40.0, 48.0, 0.3 * k, 0.2 * k));
      else
        send_slice(make_slice(1, -0.25 * k * DEGREE, 90.0, 80.0, -0.25 * k, 0.3 * k));
    end
    wait_drain(150000.0);
    check_truth(0, 0.3 * 5 * DEGREE, 40.0, 48.0, 1.5, 1.0, 0.25, 0.25);
    check_truth(1, -0.25 * 5 * DEGREE, 90.0, 80.0, -1.25, 1.5, 0.25, 0.25);
    if (tlast_cycle.size() != 12)
      fail($sformatf("%0d output slices, expected 12", tlast_cycle.size()));
    else begin
      mean = real'(tlast_cycle[11] - tlast_cycle[1]) / 10.0;
      $display("FIGURE slice_cycles %0d", int'(mean));
      if (mean > 8192.0)
        fail($sformatf("%0.1f core cycles per slice, above 8192", mean));
    end
  endtask

  // Identity pose, then an excursion past the correction range and back
  task automatic test_identity();
    slx_slice s;
    real theta;
    real shift;
    start_up();
    s = make_slice(0, 0.0, 0.0, 0.0, 0.0, 0.0);
    send_slice(s);
    wait_processed(1, 5000.0);
    check_identity(s);
    s = make_slice(1, 0.0, 0.0, 0.0, 0.0, 0.0);
    send_slice(s);
    wait_processed(2, 5000.0);
    check_identity(s);

    // Gain 0 holds the pose at zero while the tissue moves
    config_write(8'h10, 0, 1);
    s = make_slice(0, 2.0 * DEGREE, 30.0, 30.0, 1.3, -0.7);
    send_slice(s);
    wait_processed(3, 20000.0);
    check_identity(s);
    if (last_result.first || last_result.m_tx == 0)
      fail("the identity slice measured no motion");

    // Excursion of plane 1 with the corrected pose following at once
    config_write(8'h11, 256, 0);
    config_write(8'h12, grid(0, 62, 128, 4), 1);
    theta = 0.0;
    shift = 0.0;
    for (int n = 0; n < 5; n++) begin
      shift += 3.4;
      send_slice(make_slice(1, theta, 63.5, 63.5, shift, 0.0));
    end
    wait_processed(8, 40000.0);
    if (!last_result.clamped || last_result.m_tx <= 4096)
      fail("the shift did not pass the correction range");
    for (int n = 0; n < 5; n++) begin
      theta += 2.2 * DEGREE;
      send_slice(make_slice(1, theta, 63.5, 63.5, shift, 0.0));
    end
    wait_processed(13, 40000.0);
    if (!last_result.clamped || last_result.m_theta <= 11438)
      fail("the rotation did not pass the correction range");
    for (int n = 0; n < 5; n++) begin
      theta -= 2.2 * DEGREE;
      send_slice(make_slice(1, theta, 63.5, 63.5, shift, 0.0));
    end
    for (int n = 0; n < 5; n++) begin
      shift -= 3.4;
      send_slice(make_slice(1, theta, 63.5, 63.5, shift, 0.0));
    end
    wait_drain(100000.0);
    if (last_result.clamped)
      fail("the corrected pose is still clamped after the return");
    check_truth(1, 0.0, 63.5, 63.5, 0.0, 0.0, 0.0, 0.5);
  endtask

  // Small grids behind a stalled output, grid changes, random and long
  // back-pressure on both sinks, and dropped pose records
  task automatic test_backpressure();
    int drops;
    start_up();
    output_ready_mode = STALL;
    config_write(8'h12, grid(60, 60, 8, 8), 1);
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.0, 0.0));
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.0, 0.0));
    config_write(8'h12, grid(0, 120, 16, 8), 1);
    send_slice(make_slice(0, 0.5 * DEGREE, 64.0, 64.0, 0.4, 0.0));
    config_write(8'h12, grid(8, 8, 8, 2), 1);
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.0, -0.6));
    wait_processed(2, 10000.0);
    #20000;

    // Records pile up while the controller stalls
    pose_ready_mode = STALL;
    config_write(8'h12, grid(0, 0, 128, 1), 1);
    send_slice(make_slice(0, 1.0 * DEGREE, 64.0, 64.0, 0.8, 0.3));
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.0, -1.2));
    output_ready_mode = RANDOM;
    output_ready_percent = 30;
    config_write(8'h12, grid(32, 16, 64, 3), 1);
    send_slice(make_slice(0, 1.5 * DEGREE, 64.0, 64.0, 1.2, 0.6));
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.3, -1.8));
    wait_processed(8, 60000.0);
    output_ready_mode = STALL;
    #5000;
    output_ready_mode = RANDOM;
    output_ready_percent = 70;
    pose_ready_mode = RANDOM;
    pose_ready_percent = 5;
    send_slice(make_slice(0, 2.0 * DEGREE, 64.0, 64.0, 1.6, 0.9));
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.6, -2.4));
    wait_processed(10, 30000.0);
    #6000;
    pose_ready_mode = READY;
    output_ready_mode = READY;
    send_slice(make_slice(0, 2.5 * DEGREE, 64.0, 64.0, 2.0, 1.2));
    wait_drain(40000.0);

    // More drops than the record's count can hold
    pose_ready_mode = STALL;
    config_write(8'h12, grid(64, 64, 8, 1), 1);
    for (int n = 0; n < 18; n++)
      send_slice(make_slice(n % 2, 0.0, 64.0, 64.0, 0.1 * n, 0.0));
    wait_processed(processed_slices + 18, 80000.0);
    #4000;
    pose_ready_mode = READY;
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 2.0, 0.0));
    wait_drain(20000.0);
    $display("%0d pose records received, %0d dropped", received_records, dropped_records);
    if (dropped_records < 20)
      fail("too few pose records were dropped");

    // Full slices behind a stalled output. The slice in processing cannot
    // write its last word, so the input stays closed after the next slice.
    begin
      int closed_at;
      output_ready_mode = STALL;
      config_write(8'h12, grid(0, 0, 128, 128), 1);
      for (int n = 0; n < 3; n++)
        send_slice(make_slice(n % 2, 0.0, 64.0, 64.0, 0.3 * n, 0.2 * n));
      wait_processed(processed_slices + 2, 20000.0);
      closed_at = accepted_beats;
      #20000;
      if (accepted_beats != closed_at)
        fail($sformatf("%0d beats accepted while the output was stalled with both buffers full",
                       accepted_beats - closed_at));
      output_ready_mode = READY;
      wait_drain(40000.0);
    end
  endtask

  // Template spots on a 3 x 3 grid, far enough apart that a moving patch
  // around one spot leaves a template on any other spot still
  function automatic int spot_x(int n);
    return 8 + 46 * (n % 3);
  endfunction

  function automatic int spot_y(int n);
    return 8 + 46 * (n / 3);
  endfunction

  function automatic void check_patch_motion(bit plane, int k);
    slx_result r;
    r = plane_result[plane];
    if (r.plane != plane || r.match_dx[k] != 2 || r.match_dy[k] != -1)
      fail($sformatf("template %0d of plane %0d matched at (%0d, %0d), not at the patch motion (2, -1)",
                     k, plane, r.match_dx[k], r.match_dy[k]));
  endfunction

  // Configuration packets at every legal point
  task automatic test_config();
    real patch_x[2][$];
    real patch_y[2][$];
    int final_x[2][8];
    int final_y[2][8];
    start_up();

    // Before the first slice: two grid writes (the later wins), clamped
    // positions, a gain above 256 and writes to unused addresses
    config_write(8'h12, grid(10, 20, 64, 8), 0);
    config_write(8'h13, 32'hffffffff, 0);
    config_write(8'h00, position(2, 120), 0);
    config_write(8'h03, position(127, 0), 0);
    config_write(8'h05, position(60, 90), 0);
    config_write(8'h11, 300, 0);
    config_write(8'hff, 32'h12345678, 0);
    config_write(8'h12, grid(100, 120, 64, 16), 1);
    send_slice(make_slice(0, 0.0, 50.0, 60.0, 0.0, 0.0));
    send_slice(make_slice(1, 0.0, 70.0, 60.0, 0.0, 0.0));

    // Between slices
    config_write(8'h10, 200, 0);
    config_write(8'h12, grid(0, 0, 128, 4), 1);
    send_slice(make_slice(0, 0.0, 50.0, 60.0, 1.0, 0.5));
    send_slice(make_slice(1, 1.0 * DEGREE, 70.0, 60.0, -0.6, 0.4));

    // While the input is held off: new plane 0 positions during live motion
    wait_processed(4, 30000.0);
    for (int k = 0; k < 8; k++)
      config_write(k, position(16 + 12 * k, 24 + 9 * k), k == 7);
    config_write(8'h12, grid(40, 40, 48, 2), 1);
    send_slice(make_slice(0, 0.0, 50.0, 60.0, 2.0, 1.0));
    send_slice(make_slice(0, 0.0, 50.0, 60.0, 3.0, 1.5));
    send_slice(make_slice(0, 0.0, 50.0, 60.0, 4.0, 2.0));

    // All plane 1 templates at one place leave no rotation to fit
    config_write(8'h08, position(50, 50), 0);
    for (int k = 1; k < 8; k++)
      config_write(8 + k, position(50, 50), k == 7);
    send_slice(make_slice(1, 2.0 * DEGREE, 70.0, 60.0, -1.2, 0.8));
    send_slice(make_slice(1, 3.0 * DEGREE, 70.0, 60.0, -1.8, 1.2));
    wait_processed(9, 40000.0);
    if (!last_result.fit_error || last_result.theta != 0)
      fail("the last slice did not report a fit error");

    // Packet while the output is stalled
    output_ready_mode = STALL;
    send_slice(make_slice(0, 0.0, 50.0, 60.0, 5.0, 2.5));
    config_write(8'h12, grid(0, 64, 128, 2), 0);
    config_write(8'h10, 64, 1);
    send_slice(make_slice(0, 0.0, 50.0, 60.0, 6.0, 3.0));
    #8000;
    output_ready_mode = READY;
    wait_drain(40000.0);
    check_truth(0, 0.0, 50.0, 60.0, 6.0, 3.0, 0.0, 0.25);

    // Single position writes. Template k starts on spot k + 1, a packet
    // moves it alone to spot k, and the slice after the one that cuts it
    // there moves the tissue around spot k only. A template left on its old
    // spot would measure no motion.
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 8; k++)
        config_write(8 * p + k, position(spot_x(k + 1), spot_y(k + 1)), k == 7);
    for (int p = 0; p < 2; p++)
      send_slice(make_patch_slice(p, 6.0, 3.0, patch_x[p], patch_y[p], 2.0, -1.0));
    wait_processed(processed_slices + 2, 20000.0);
    for (int k = 0; k <= 8; k++) begin
      if (k < 8) begin
        config_write(k, position(spot_x(k), spot_y(k)), 1);
        config_write(8 + k, position(spot_x(k), spot_y(k)), 1);
      end
      if (k > 0)
        for (int p = 0; p < 2; p++) begin
          patch_x[p].push_back(spot_x(k - 1) + 7.5);
          patch_y[p].push_back(spot_y(k - 1) + 7.5);
        end
      for (int p = 0; p < 2; p++)
        send_slice(make_patch_slice(p, 6.0, 3.0, patch_x[p], patch_y[p], 2.0, -1.0));
      wait_processed(processed_slices + 2, 20000.0);
      if (k > 0)
        for (int p = 0; p < 2; p++)
          check_patch_motion(p, k - 1);
    end

    // Many packets between two slices of a plane, with a slice of the other
    // plane in between. Only the last packet puts template 3 on spot 8, and
    // its positions must be the ones cut by the plane's next slice.
    for (int n = 0; n < 17; n++) begin
      for (int p = 0; p < 2; p++) begin
        if (p == 1 && n == 16)
          continue;
        for (int k = 0; k < 8; k++) begin
          int x;
          int y;
          if (n == 16 - p) begin
            x = (k == 3) ? spot_x(8) : model.tpos_x[p][k];
            y = (k == 3) ? spot_y(8) : model.tpos_y[p][k];
          end else if (k == 3) begin
            x = spot_x(n % 8);
            y = spot_y(n % 8);
          end else begin
            x = 4 + next_random() % 105;
            y = 4 + next_random() % 105;
          end
          final_x[p][k] = x;
          final_y[p][k] = y;
          config_write(8 * p + k, position(x, y), k == 7);
        end
      end
    end
    send_slice(make_patch_slice(1, 6.0, 3.0, patch_x[1], patch_y[1], 2.0, -1.0));
    send_slice(make_patch_slice(0, 6.0, 3.0, patch_x[0], patch_y[0], 2.0, -1.0));
    wait_processed(processed_slices + 2, 20000.0);
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 8; k++)
        if (model.tpos_x[p][k] != final_x[p][k] || model.tpos_y[p][k] != final_y[p][k])
          fail($sformatf("model cut template %0d of plane %0d at (%0d, %0d), not at the last configured (%0d, %0d)",
                         k, p, model.tpos_x[p][k], model.tpos_y[p][k], final_x[p][k], final_y[p][k]));
    for (int p = 0; p < 2; p++) begin
      patch_x[p].push_back(spot_x(8) + 7.5);
      patch_y[p].push_back(spot_y(8) + 7.5);
      send_slice(make_patch_slice(p, 6.0, 3.0, patch_x[p], patch_y[p], 2.0, -1.0));
    end
    wait_processed(processed_slices + 2, 20000.0);
    for (int p = 0; p < 2; p++)
      check_patch_motion(p, 3);
    wait_drain(20000.0);
  endtask

  // Full-contrast vertical stripes. Inside the box of template k the first
  // slice is inverted in columns 0 to 7 (even k) or 8 to 15 (odd k). On the
  // plain stripes all 81 candidates then have the same SAD, and in the
  // columns that were not inverted every lane differs by 0 at even dx and
  // by 255 at odd dx. A stuck or inverted bit at any adder-tree input of
  // those lanes therefore moves the minimum from (0, 0) to (-1, 0).
  function automatic slx_slice stripe_slice(bit plane, bit inverted);
    /*verilator no_inline_task*/
    slx_slice s;
    s = new();
    s.plane = plane;
    for (int y = 0; y < 128; y++)
      for (int x = 0; x < 128; x++)
        s.sample[y][x] = (x % 2 == 1) ? 8'hff : 8'h00;
    if (inverted)
      for (int k = 0; k < 8; k++)
        for (int j = 0; j < 16; j++)
          for (int i = 0; i < 8; i++) begin
            int x;
            int y;
            x = 20 + 28 * (k % 4) + 8 * (k % 2) + i;
            y = 36 + 40 * (k / 4) + j;
            s.sample[y][x] = ~s.sample[y][x];
          end
    return s;
  endfunction

  // Flat slice in which the search window of each template at its reset
  // position is filled with random values, except for the boxes of the
  // listed candidates, so that exactly those candidates have SAD 0
  function automatic slx_slice spot_slice(bit plane, int box_k[$], int box_dx[$], int box_dy[$]);
    slx_slice s;
    bit clear[128][128];
    s = new();
    s.plane = plane;
    for (int y = 0; y < 128; y++)
      for (int x = 0; x < 128; x++) begin
        s.sample[y][x] = 8'd128;
        clear[y][x] = 0;
      end
    foreach (box_k[n])
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < 16; i++)
          clear[36 + 40 * (box_k[n] / 4) + box_dy[n] + j][20 + 28 * (box_k[n] % 4) + box_dx[n] + i] = 1;
    // Not unrolled, because this fill would be copied into each of the three calls
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      for (int y = 32 + 40 * (k / 4); y < 56 + 40 * (k / 4); y++)
        for (int x = 16 + 28 * (k % 4); x < 40 + 28 * (k % 4); x++)
          if (!clear[y][x])
            s.sample[y][x] = 8'(129 + next_random() % 255);
    return s;
  endfunction

  // SAD ties: an 81-way tie on the stripes of plane 0, and on plane 1 ties
  // between a far and a near candidate and at equal distance, and minima
  // in the first and last candidate of the scan
  task automatic test_match();
    int box_k[$] = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 6, 7, 7};
    int box_dx[$] = '{0, 0, -3, -2, -1, 0, 1, 0, 2, -2, -4, 4, -1, 1};
    int box_dy[$] = '{-2, -1, 0, 0, 0, -1, 0, 1, -2, 2, -4, 4, 1, -1};
    int pick_dx[8] = '{0, -2, 0, 1, 2, -4, 4, 1};
    int pick_dy[8] = '{-1, 0, -1, 0, -2, -4, 4, -1};
    int flat_k[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int flat_shift[$] = '{0, 0, 0, 0, 0, 0, 0, 0};
    start_up();
    config_write(8'h12, grid(0, 60, 128, 4), 1);
    send_slice(stripe_slice(0, 1));
    send_slice(spot_slice(1, flat_k, flat_shift, flat_shift));
    send_slice(stripe_slice(0, 0));
    send_slice(spot_slice(1, box_k, box_dx, box_dy));
    wait_processed(4, 30000.0);
    for (int k = 0; k < 8; k++) begin
      if (plane_result[0].match_dx[k] != 0 || plane_result[0].match_dy[k] != 0)
        fail($sformatf("model matched stripe template %0d at (%0d, %0d), not (0, 0)",
                       k, plane_result[0].match_dx[k], plane_result[0].match_dy[k]));
      if (plane_result[1].match_dx[k] != pick_dx[k] || plane_result[1].match_dy[k] != pick_dy[k])
        fail($sformatf("model broke the tie of template %0d at (%0d, %0d), not (%0d, %0d)",
                       k, plane_result[1].match_dx[k], plane_result[1].match_dy[k], pick_dx[k], pick_dy[k]));
    end
    send_slice(stripe_slice(0, 0));
    send_slice(spot_slice(1, box_k, box_dx, box_dy));
    wait_drain(30000.0);
  endtask

  // Every malformed input case, each followed by normal processing
  task automatic slice_with_fault(slx_slice s, int fault, int at);
    for (int n = 0; n < 2048; n++) begin
      bit [2:0] user;
      bit last;
      user = {1'b0, n % 16 == 0, s.plane};
      last = n == 2047;
      if (n == at) begin
        case (fault)
          0: user[1] = 1'b0;
          1: user[1] = 1'b1;
          2: user[0] = !s.plane;
          3: begin
            config_write(8'h12, grid(0, 0, 128, 128), 0);
            continue;
          end
          4: begin
            last = 1'b1;
            push_beat(s.beat(n / 16, n % 16), user, last);
            return;
          end
          default: last = 1'b0;
        endcase
      end
      push_beat(s.beat(n / 16, n % 16), user, last);
    end
  endtask

  task automatic test_malformed();
    slx_slice s;
    start_up();
    config_write(8'h12, grid(24, 40, 16, 4), 1);
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.0, 0.0));
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.0, 0.0));

    slice_with_fault(make_slice(0, 0.0, 64.0, 64.0, 0.7, 0.0), 0, 0);
    slice_with_fault(make_slice(0, 0.0, 64.0, 64.0, 0.7, 0.0), 0, 16 * 5);
    slice_with_fault(make_slice(0, 0.0, 64.0, 64.0, 0.7, 0.0), 1, 16 * 7 + 3);
    slice_with_fault(make_slice(0, 0.0, 64.0, 64.0, 0.7, 0.0), 2, 900);
    slice_with_fault(make_slice(0, 0.0, 64.0, 64.0, 0.7, 0.0), 3, 300);
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.6, 0.3));

    slice_with_fault(make_slice(1, 0.0, 64.0, 64.0, 0.5, 0.5), 4, 1000);
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.4, 0.4));

    // A slice without tlast swallows the whole next slice
    slice_with_fault(make_slice(0, 0.0, 64.0, 64.0, 1.0, 0.0), 5, 2047);
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 1.1, 0.5));
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 1.2, 0.6));

    // Data beat inside a packet, then a lone beat with line start and tlast
    config_write(8'h12, grid(0, 0, 128, 128), 0);
    config_write(8'h11, 256, 0);
    push_beat(64'h0123456789abcdef, 3'b011, 1'b0);
    config_write(8'h10, 0, 1);
    push_beat(64'h0123456789abcdef, 3'b010, 1'b1);
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.9, 0.9));
    wait_drain(80000.0);
    $display("%0d slices and %0d packets discarded", model.discarded_slices, model.discarded_packets);
    if (model.discarded_slices != 8 || model.discarded_packets != 1)
      fail("the malformed cases were not all seen");
  endtask

  // Core resets: in mid-input, mid-tracking, mid-handshake, a resumed slice,
  // and swept over the cycles of an output transfer. A core reset restores
  // the full grid, so the small one is loaded again after each.
  task automatic test_reset_core();
    int small_grid;
    small_grid = grid(0, 56, 128, 16);
    start_up();
    config_write(8'h12, small_grid, 1);
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.0, 0.0));
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.5, 0.2));
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.0, 0.0));

    // Input handshake, slice in flight and output in flight
    wait_accepted(2048 * 2 + 700, 30000.0);
    core_edges(1);
    core_reset_assert();
    #64;
    flush_input();
    config_write(8'h12, small_grid, 1);
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.2, 0.0));
    core_reset_release();
    wait_drain(30000.0);

    // Mid-tracking, with a longer reset
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.6, 0.0));
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.0, 0.0));
    wait_processed(processed_slices + 2, 20000.0);
    #1200;
    core_edges(1);
    core_reset_assert();
    #150;
    flush_input();
    config_write(8'h12, small_grid, 1);
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.3, 0.0));
    core_reset_release();
    wait_drain(30000.0);

    // Pose handshake pending through a reset
    pose_ready_mode = STALL;
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.1, 0.0));
    wait_pose_pending(20000.0);
    core_edges(3);
    core_reset_assert();
    #64;
    flush_input();
    pose_ready_mode = READY;
    config_write(8'h12, small_grid, 1);
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.4, 0.0));
    core_reset_release();
    wait_drain(30000.0);

    // Pose record taken at the second edge of a reset
    pose_ready_mode = STALL;
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.7, 0.0));
    wait_pose_pending(20000.0);
    core_edges(2);
    core_reset_assert();
    pose_ready_mode = READY;
    #64;
    core_reset_release();
    wait_drain(30000.0);

    // The beamformer resumes in the middle of a slice (line 57 carries line
    // start, its tlast comes at beat 1,136), which is discarded
    config_write(8'h12, small_grid, 1);
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.0, 0.0));
    wait_accepted(accepted_beats + 1 + 57 * 16 - 3, 20000.0);
    core_edges(0);
    core_reset_assert();
    #64;
    core_reset_release();
    config_write(8'h12, small_grid, 1);
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.8, 0.0));
    wait_drain(30000.0);
    if (model.discarded_slices != 1)
      fail("the resumed slice was not discarded");

    // Core reset swept over the cycles of a transfer between the clocks
    for (int j = 0; j < 10; j++) begin
      config_write(8'h12, small_grid, 1);
      send_slice(make_slice(j % 2, 0.0, 64.0, 64.0, 0.1 * j, 0.0));
      wait_output_beats(output_beats + 40, 20000.0);
      repeat (j) @(posedge clk_core);
      #(j % 2 == 0 ? 0.3 : 0.85);
      core_reset_assert();
      #64;
      core_reset_release();
    end
    config_write(8'h12, small_grid, 1);
    send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.0, 0.0));
    wait_drain(30000.0);
  endtask

  // Display resets: mid-handshake, swept over an output transfer, and long
  task automatic test_reset_disp();
    start_up();
    config_write(8'h12, grid(0, 24, 128, 16), 1);
    for (int n = 0; n < 4; n++)
      send_slice(make_slice(n % 2, 0.0, 64.0, 64.0, 0.37 * n, 0.0));

    // Output handshake pending
    output_ready_mode = STALL;
    wait (m_axis_tvalid === 1'b1);
    core_edges(1);
    disp_reset(64.0);
    output_ready_mode = READY;
    wait_drain(30000.0);

    // Swept over the cycles of a transfer between the clocks
    for (int j = 0; j < 10; j++) begin
      int start_beats;
      send_slice(make_slice(j % 2, 0.0, 64.0, 64.0, 0.37 * (j + 4), 0.1 * j));
      start_beats = output_beats;
      wait_output_beats(start_beats + 40, 20000.0);
      repeat (j) @(posedge clk_core);
      #(j % 2 == 0 ? 0.3 : 0.85);
      disp_reset(64.0);
    end
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.0, 2.0));
    wait_drain(30000.0);

    // Long reset while the core keeps processing
    for (int n = 0; n < 3; n++)
      send_slice(make_slice(1, 0.0, 64.0, 64.0, 0.2 * n, 1.0));
    wait_output_beats(output_beats + 10, 20000.0);
    core_edges(0);
    disp_reset(6000.0);
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.5, 2.0));
    wait_drain(30000.0);
  endtask

  // Both resets at the minimum length, in every order of assertion and release
  task automatic both_resets(real core_fall, real core_rise, real disp_fall, real disp_rise);
    real now;
    now = 0.0;
    for (int step = 0; step < 4; step++) begin
      real next;
      next = 1.0e9;
      if (core_fall >= now && core_fall < next) next = core_fall;
      if (disp_fall >= now && disp_fall < next) next = disp_fall;
      if (core_rise >= now && core_rise < next) next = core_rise;
      if (disp_rise >= now && disp_rise < next) next = disp_rise;
      #(next - now);
      now = next;
      if (core_fall == now) begin
        core_reset_assert();
        core_fall = -1.0;
      end else if (disp_fall == now) begin
        rst_disp_n = 1'b0;
        disp_fall = -1.0;
      end else if (core_rise == now) begin
        core_reset_release();
        core_rise = -1.0;
      end else begin
        rst_disp_n = 1'b1;
        disp_rise = -1.0;
      end
    end
  endtask

  task automatic test_reset_both();
    start_up();
    for (int n = 0; n < 5; n++) begin
      config_write(8'h12, grid(0, 80, 128, 16), 1);
      send_slice(make_slice(n % 2, 0.0, 64.0, 64.0, 0.3 * n, 0.0));
      wait_output_beats(output_beats + 30, 20000.0);
      core_edges(n);
      case (n)
        0: both_resets(0.0, 64.0, 0.0, 64.0);
        1: both_resets(0.0, 64.0, 20.0, 84.0);
        2: both_resets(20.0, 84.0, 0.0, 90.0);
        3: both_resets(0.0, 100.0, 10.0, 74.0);
        default: both_resets(30.0, 94.0, 0.0, 64.0);
      endcase
    end
    config_write(8'h12, grid(0, 80, 128, 16), 1);
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.0, 0.0));
    send_slice(make_slice(0, 0.0, 64.0, 64.0, 0.4, 0.3));
    wait_drain(30000.0);
  endtask

  // Clocks, watchdog and test selection
  // Assertions in the design are off until both resets have acted. Their
  // disable condition is the synchronized reset, which is unknown or random
  // for the first two edges of a four-state or random-start run.
  initial begin
    real disp_ps;
    int core_ps;
    int display_ps;
    $assertoff;
    disp_ps = 2500.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if ($value$plusargs("disp_ps=%f", disp_ps))
      disp_period_ns = disp_ps / 1000.0;
    random_state = (seed == 0) ? 1 : seed;

    // Each delay rounds to the 1 ps step, so a period is split into two
    // whole-ps halves. A half of 457.5 ps would otherwise run a 915 ps
    // clock at 916 ps.
    core_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    display_ps = $rtoi(disp_period_ns * 1000.0 + 0.5);
    fork
      forever begin
        #(real'(core_ps / 2) / 1000.0) clk_core = ~clk_core;
        #(real'(core_ps - core_ps / 2) / 1000.0) clk_core = ~clk_core;
      end
      begin
        #0.37;
        forever begin
          #(real'(display_ps / 2) / 1000.0) clk_disp = ~clk_disp;
          #(real'(display_ps - display_ps / 2) / 1000.0) clk_disp = ~clk_disp;
        end
      end
    join_none
  end

  initial begin
    #2000000;
    fail("watchdog: the test did not finish within 2 ms");
    finish_run();
  end

  initial begin
    #0;
    case (test_name)
      "workload": test_workload();
      "identity": test_identity();
      "backpressure": test_backpressure();
      "config": test_config();
      "match": test_match();
      "malformed": test_malformed();
      "reset_core": test_reset_core();
      "reset_disp": test_reset_disp();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d slices processed, %0d output, %0d output beats, %0d pose records",
             test_name, processed_slices, output_slices, output_beats, received_records);
    finish_run();
  end

endmodule
