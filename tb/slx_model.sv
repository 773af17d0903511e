// Untimed, bit-exact reference model of the slice extractor

package slx_model_pkg;

  localparam int SIZE = 128;
  localparam int POS_MIN = 4;
  localparam int POS_MAX = 108;
  localparam longint THETA_M_LIMIT = 131071;
  localparam longint OFFSET_M_LIMIT = 65535;
  localparam longint THETA_P_LIMIT = 11438;
  localparam longint OFFSET_P_LIMIT = 4096;
  localparam longint CENTRE = 4161536;
  localparam longint EDGE = 127 * 65536;

  function automatic longint sat(longint value, longint limit);
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic int clamp_position(int value);
    if (value < POS_MIN)
      return POS_MIN;
    if (value > POS_MAX)
      return POS_MAX;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Equiangular fit through the minimum and its two neighbours, in 1/16 sample
  function automatic int vfit(int left, int centre, int right, bit on_edge);
    int den;
    int diff;
    int mag;
    den = ((left > right) ? left : right) - centre;
    if (on_edge || den == 0)
      return 0;
    diff = left - right;
    mag = (16 * abs_int(diff) + den) / (2 * den);
    return (diff < 0) ? -mag : mag;
  endfunction

  function automatic void sincos(longint angle, output longint sine, output longint cosine);
    longint a2;
    longint a3;
    longint a4;
    a2 = (angle * angle) >>> 16;
    a3 = (a2 * angle) >>> 16;
    a4 = (a2 * a2) >>> 16;
    sine = angle - ((a3 * 10923) >>> 16);
    cosine = 65536 - (a2 >>> 1) + ((a4 * 2731) >>> 16);
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  class slx_slice;
    byte unsigned sample[SIZE][SIZE];  // [row][column]
    bit plane;

    function longint unsigned beat(int row, int word);
      longint unsigned data;
      data = 0;
      for (int b = 0; b < 8; b++)
        data[8*b +: 8] = sample[row][8*word + b];
      return data;
    endfunction
  endclass

  class slx_config;
    int pos_x[2][8];
    int pos_y[2][8];
    bit new_positions[2];
    int gain[2];
    int grid_x;
    int grid_y;
    int width_words;
    int height;

    function new();
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 8; k++) begin
          pos_x[p][k] = 20 + 28 * (k % 4);
          pos_y[p][k] = 36 + 40 * (k / 4);
        end
        new_positions[p] = 0;
        gain[p] = 64;
      end
      grid_x = 0;
      grid_y = 0;
      width_words = 16;
      height = 128;
    endfunction

    function slx_config copy();
      slx_config c;
      c = new();
      c.pos_x = pos_x;
      c.pos_y = pos_y;
      c.new_positions = new_positions;
      c.gain = gain;
      c.grid_x = grid_x;
      c.grid_y = grid_y;
      c.width_words = width_words;
      c.height = height;
      return c;
    endfunction
  endclass

  class slx_result;
    bit plane;
    bit first;
    bit clamped;
    bit fit_error;
    int count;
    longint p_theta;
    longint p_tx;
    longint p_ty;
    longint m_theta;
    longint m_tx;
    longint m_ty;
    longint theta;
    longint tx;
    longint ty;
    int disp_x[8];
    int disp_y[8];
    int match_dx[8];
    int match_dy[8];
    int width_words;
    int height;
    longint unsigned word[$];

    // Record without the dropped-record count, which depends on timing
    function longint unsigned record(int dropped);
      longint unsigned data;
      data = 0;
      data[15:0] = p_theta[15:0];
      data[31:16] = p_tx[15:0];
      data[47:32] = p_ty[15:0];
      data[48] = plane;
      data[49] = clamped;
      data[50] = fit_error;
      data[51] = first;
      data[55:52] = (dropped > 15) ? 4'd15 : dropped[3:0];
      data[63:56] = count[7:0];
      return data;
    endfunction

    function int beats();
      return width_words * height;
    endfunction

    function bit [1:0] user(int index);
      return {plane, (index % width_words) == 0};
    endfunction

    function bit last(int index);
      return index == beats() - 1;
    endfunction
  endclass

  class slx_model;
    slx_config current;
    int write_addr[$];
    longint unsigned write_value[$];

    bit valid[2];
    int tpos_x[2][8];
    int tpos_y[2][8];
    byte unsigned template_sample[2][8][16][16];

    longint m_theta[2];
    longint m_tx[2];
    longint m_ty[2];
    longint p_theta[2];
    longint p_tx[2];
    longint p_ty[2];

    int processed;

    typedef enum {EXPECT_START, IN_SLICE, IN_PACKET, DROPPING} input_state_t;
    input_state_t input_state;
    int beat_count;
    slx_slice filling;
    slx_config filling_config;
    int discarded_slices;
    int discarded_packets;

    function new();
      reset();
    endfunction

    function void reset();
      current = new();
      write_addr.delete();
      write_value.delete();
      processed = 0;
      input_state = EXPECT_START;
      beat_count = 0;
      discarded_slices = 0;
      discarded_packets = 0;
      for (int p = 0; p < 2; p++) begin
        valid[p] = 0;
        m_theta[p] = 0;
        m_tx[p] = 0;
        m_ty[p] = 0;
        p_theta[p] = 0;
        p_tx[p] = 0;
        p_ty[p] = 0;
      end
    endfunction

    // Configuration packets
    function void packet_write(longint unsigned data);
      write_addr.push_back(int'(data[7:0]));
      write_value.push_back(data[63:32]);
    endfunction

    function void packet_abort();
      write_addr.delete();
      write_value.delete();
    endfunction

    function void packet_commit();
      bit new_positions[2];
      new_positions[0] = 0;
      new_positions[1] = 0;
      foreach (write_addr[n]) begin
        int addr;
        longint unsigned value;
        addr = write_addr[n];
        value = write_value[n];
        if (addr < 16) begin
          current.pos_x[addr / 8][addr % 8] = clamp_position(int'(value[6:0]));
          current.pos_y[addr / 8][addr % 8] = clamp_position(int'(value[14:8]));
          new_positions[addr / 8] = 1;
        end else if (addr == 16 || addr == 17) begin
          current.gain[addr - 16] = (value[8:0] > 256) ? 256 : int'(value[8:0]);
        end else if (addr == 18) begin
          current.grid_x = int'(value[6:0]);
          current.grid_y = int'(value[14:8]);
          current.width_words = int'(value[19:16]) + 1;
          current.height = int'(value[30:24]) + 1;
        end
      end
      for (int p = 0; p < 2; p++)
        if (new_positions[p])
          current.new_positions[p] = 1;
      packet_abort();
    endfunction

    // Input framing. Returns a result when the beat completes a good slice.
    function slx_result input_beat(longint unsigned data, bit [2:0] user, bit last);
      case (input_state)
        EXPECT_START: begin
          if (user[2]) begin
            packet_write(data);
            if (last)
              packet_commit();
            else
              input_state = IN_PACKET;
          end else if (!user[1] || last) begin
            discarded_slices++;
            input_state = last ? EXPECT_START : DROPPING;
          end else begin
            filling = new();
            filling.plane = user[0];
            filling_config = snapshot();
            store(0, data);
            beat_count = 1;
            input_state = IN_SLICE;
          end
        end

        IN_SLICE: begin
          bit framing_ok;
          framing_ok = !user[2] && user[0] == filling.plane && user[1] == (beat_count % 16 == 0)
                       && last == (beat_count == 2047);
          if (!framing_ok) begin
            discarded_slices++;
            input_state = last ? EXPECT_START : DROPPING;
          end else begin
            store(beat_count, data);
            beat_count++;
            if (last) begin
              input_state = EXPECT_START;
              return process(filling, filling_config);
            end
          end
        end

        IN_PACKET: begin
          if (!user[2]) begin
            discarded_packets++;
            packet_abort();
            input_state = last ? EXPECT_START : DROPPING;
          end else begin
            packet_write(data);
            if (last) begin
              packet_commit();
              input_state = EXPECT_START;
            end
          end
        end

        DROPPING: begin
          if (last)
            input_state = EXPECT_START;
        end
      endcase
      return null;
    endfunction

    function void store(int index, longint unsigned data);
      for (int b = 0; b < 8; b++)
        filling.sample[index / 16][8 * (index % 16) + b] = data[8*b +: 8];
    endfunction

    function bit dropping();
      return input_state == DROPPING;
    endfunction

    function slx_config snapshot();
      return current.copy();
    endfunction

    // Tracker
    function int sad(bit plane, int k, slx_slice s, int x, int y);
      int sum;
      sum = 0;
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < 16; i++)
          sum += abs_int(int'(template_sample[plane][k][j][i]) - int'(s.sample[y + j][x + i]));
      return sum;
    endfunction

    function void match(bit plane, int k, slx_slice s, output int best_dx, output int best_dy,
                        output int disp_x, output int disp_y);
      int table_sad[9][9];
      int best;
      int best_distance;
      for (int dy = -4; dy <= 4; dy++)
        for (int dx = -4; dx <= 4; dx++)
          table_sad[dy + 4][dx + 4] = sad(plane, k, s, tpos_x[plane][k] + dx, tpos_y[plane][k] + dy);

      best = 1 << 30;
      best_distance = 0;
      best_dx = 0;
      best_dy = 0;
      for (int dy = -4; dy <= 4; dy++)
        for (int dx = -4; dx <= 4; dx++) begin
          int value;
          int distance;
          value = table_sad[dy + 4][dx + 4];
          distance = abs_int(dx) + abs_int(dy);
          if (value < best || (value == best && distance < best_distance)) begin
            best = value;
            best_distance = distance;
            best_dx = dx;
            best_dy = dy;
          end
        end

      disp_x = 16 * best_dx;
      disp_y = 16 * best_dy;
      if (best_dx > -4 && best_dx < 4)
        disp_x += vfit(table_sad[best_dy + 4][best_dx + 3], best, table_sad[best_dy + 4][best_dx + 5], 0);
      if (best_dy > -4 && best_dy < 4)
        disp_y += vfit(table_sad[best_dy + 3][best_dx + 4], best, table_sad[best_dy + 5][best_dx + 4], 0);
    endfunction

    function void cut(bit plane, int k, slx_slice s, int x, int y);
      tpos_x[plane][k] = x;
      tpos_y[plane][k] = y;
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < 16; i++)
          template_sample[plane][k][j][i] = s.sample[y + j][x + i];
    endfunction

    // Bilinear sample of one output pixel
    function byte unsigned pixel(slx_slice s, longint x, longint y);
      int xi;
      int yi;
      int xr;
      int yb;
      int fx;
      int fy;
      int sum;
      if (x < 0 || x > EDGE || y < 0 || y > EDGE)
        return 0;
      xi = int'(x >>> 16);
      yi = int'(y >>> 16);
      fx = int'((x >>> 10) & 63);
      fy = int'((y >>> 10) & 63);
      xr = (xi + 1 > 127) ? 127 : xi + 1;
      yb = (yi + 1 > 127) ? 127 : yi + 1;
      sum = (64 - fx) * (64 - fy) * s.sample[yi][xi] + fx * (64 - fy) * s.sample[yi][xr]
          + (64 - fx) * fy * s.sample[yb][xi] + fx * fy * s.sample[yb][xr] + 2048;
      return byte'(sum / 4096);
    endfunction

    function slx_result process(slx_slice s, slx_config c);
      slx_result r;
      bit p;
      int match_x[8];
      int match_y[8];
      int best_dx[8];
      int best_dy[8];
      longint sum_x;
      longint sum_y;
      longint q;
      longint n;
      longint sum_dx;
      longint sum_dy;
      longint wx;
      longint wy;
      longint target;
      longint sine;
      longint cosine;
      longint x0;
      longint y0;
      bit limited;

      r = new();
      p = s.plane;
      r.plane = p;
      r.first = !valid[p];

      // Match and cut again
      for (int k = 0; k < 8; k++) begin
        if (r.first) begin
          match_x[k] = c.pos_x[p][k];
          match_y[k] = c.pos_y[p][k];
          r.disp_x[k] = 0;
          r.disp_y[k] = 0;
          best_dx[k] = 0;
          best_dy[k] = 0;
        end else begin
          match_x[k] = tpos_x[p][k];
          match_y[k] = tpos_y[p][k];
          match(p, k, s, best_dx[k], best_dy[k], r.disp_x[k], r.disp_y[k]);
        end
        r.match_dx[k] = best_dx[k];
        r.match_dy[k] = best_dy[k];
      end
      for (int k = 0; k < 8; k++) begin
        if (r.first || c.new_positions[p])
          cut(p, k, s, c.pos_x[p][k], c.pos_y[p][k]);
        else
          cut(p, k, s, clamp_position(match_x[k] + best_dx[k]), clamp_position(match_y[k] + best_dy[k]));
      end
      valid[p] = 1;

      // The mark of new positions goes with this slice. No packet can end
      // between a slice's first and last beat, so the snapshot still agrees.
      current.new_positions[p] = 0;

      // Rigid fit
      sum_x = 0;
      sum_y = 0;
      sum_dx = 0;
      sum_dy = 0;
      for (int k = 0; k < 8; k++) begin
        sum_x += match_x[k];
        sum_y += match_y[k];
        sum_dx += r.disp_x[k];
        sum_dy += r.disp_y[k];
      end
      q = 0;
      n = 0;
      for (int k = 0; k < 8; k++) begin
        longint rx;
        longint ry;
        rx = 8 * match_x[k] - sum_x;
        ry = 8 * match_y[k] - sum_y;
        q += rx * rx + ry * ry;
        n += rx * r.disp_y[k] - ry * r.disp_x[k];
      end
      r.fit_error = (q == 0);
      if (q == 0) begin
        r.theta = 0;
      end else begin
        int e;
        longint rm;
        e = bit_length(q);
        rm = (longint'(1) << (e + 15)) / q;
        r.theta = sat((n * rm) >>> e, THETA_M_LIMIT);
      end

      // Offset moved to the shifted slice centre
      wx = 14336 - 32 * sum_x + m_tx[p];
      wy = 14336 - 32 * sum_y + m_ty[p];
      r.tx = 2 * sum_dx + ((-r.theta * wy) >>> 16);
      r.ty = 2 * sum_dy + ((r.theta * wx) >>> 16);

      // Cumulative and corrected pose
      m_theta[p] = sat(m_theta[p] + r.theta, THETA_M_LIMIT);
      m_tx[p] = sat(m_tx[p] + r.tx, OFFSET_M_LIMIT);
      m_ty[p] = sat(m_ty[p] + r.ty, OFFSET_M_LIMIT);

      limited = 0;
      target = p_theta[p] + ((c.gain[p] * (m_theta[p] - p_theta[p])) >>> 8);
      limited |= (target > THETA_P_LIMIT || target < -THETA_P_LIMIT);
      p_theta[p] = sat(target, THETA_P_LIMIT);
      target = p_tx[p] + ((c.gain[p] * (m_tx[p] - p_tx[p])) >>> 8);
      limited |= (target > OFFSET_P_LIMIT || target < -OFFSET_P_LIMIT);
      p_tx[p] = sat(target, OFFSET_P_LIMIT);
      target = p_ty[p] + ((c.gain[p] * (m_ty[p] - p_ty[p])) >>> 8);
      limited |= (target > OFFSET_P_LIMIT || target < -OFFSET_P_LIMIT);
      p_ty[p] = sat(target, OFFSET_P_LIMIT);

      r.clamped = limited;
      r.m_theta = m_theta[p];
      r.m_tx = m_tx[p];
      r.m_ty = m_ty[p];
      r.p_theta = p_theta[p];
      r.p_tx = p_tx[p];
      r.p_ty = p_ty[p];
      processed++;
      r.count = processed % 256;

      // Inverse map onto the output grid
      sincos(p_theta[p], sine, cosine);
      x0 = (((2 * c.grid_x - 127) * cosine - (2 * c.grid_y - 127) * sine) >>> 1) + CENTRE + 256 * p_tx[p];
      y0 = (((2 * c.grid_x - 127) * sine + (2 * c.grid_y - 127) * cosine) >>> 1) + CENTRE + 256 * p_ty[p];
      r.width_words = c.width_words;
      r.height = c.height;
      for (int j = 0; j < c.height; j++)
        for (int w = 0; w < c.width_words; w++) begin
          longint unsigned data;
          data = 0;
          for (int b = 0; b < 8; b++) begin
            int i;
            i = 8 * w + b;
            data[8*b +: 8] = pixel(s, x0 + i * cosine - j * sine, y0 + i * sine + j * cosine);
          end
          r.word.push_back(data);
        end
      return r;
    endfunction
  endclass

endpackage
