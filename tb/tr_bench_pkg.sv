// leeboard-TR bench model and stimulus

package tr_bench_pkg;

  localparam int LANES = 10;
  localparam int TAPS = 3;
  localparam int MACROS = 20;
  localparam int FRAC = 18;
  localparam int ONE = 1 << FRAC;
  localparam int H_RESET = 24'h066666;
  localparam int INTEG_RESET = 32'h06666666;
  localparam int DROP_LIMIT = -3899392;
  localparam int DP_LIMIT = 32767;
  localparam int RING = 64;

  localparam longint INTEG_LOW = 64'h06333334;
  localparam longint INTEG_HIGH = 64'h06999999;

  localparam int FIRST_START [LANES] = '{0, 1, 3, 4, 6, 7, 9, 10, 12, 13};
  localparam int LAST_START [LANES] = '{18, 20, 22, 23, 25, 27, 28, 30, 31, 31};
  localparam int WEIGHT [5] = '{0, -61, -38, 38, 61};

  typedef enum int {ASLEEP = 0, WAKING = 1, ACTIVE = 2, DRAIN = 3} state_t;

  typedef struct {
    logic [95:0] adc_i;
    logic [95:0] adc_q;
    bit wake_req;
    bit sleep_req;
    logic [15:0] pin_error;
    bit pin_valid;
    bit reset_edge;
    bit reset_fell;
  } edge_in_t;

  typedef struct {
    bit known;
    bit eq_known;
    bit pointer_known;
    bit [9:0] eq_valid;
    logic [59:0] eq_i;
    logic [59:0] eq_q;
    bit pout_valid;
    logic [15:0] pout_error;
    bit wake_ack;
    bit sleep_ack;
  } edge_out_t;

  typedef struct {
    int p_next;
    int taken;
    int lanes;
    bit skip;
    bit drop;
    bit aligned;
  } step_t;

  function automatic int wrap24(longint v);
    logic [23:0] low;
    low = v[23:0];
    return int'($signed(low));
  endfunction

  function automatic int wrap16(longint v);
    logic [15:0] low;
    low = v[15:0];
    return int'($signed(low));
  endfunction

  function automatic int sample_of(logic [95:0] word, int index);
    logic [5:0] bits;
    bits = word[6 * index +: 6];
    return int'($signed(bits));
  endfunction

  function automatic int coef_of(logic [31:0] word, int index);
    logic [7:0] bits;
    bits = word[8 * index +: 8];
    return int'($signed(bits));
  endfunction

  // NCO step
  function automatic step_t nco_step(int p, int dp, int h, int stride, bit asleep, int q,
                                     bit align, int own16, int partner16);
    int c [13];
    int k_last;
    step_t r;
    for (int k = 0; k <= 12; k++)
      c[k] = wrap24(longint'(p) + dp + longint'(k) * h - 16 * ONE);
    k_last = 10;
    for (int k = 0; k < 10; k += stride)
      if (c[k] >= 0 && k_last == 10)
        k_last = k;
    r.p_next = c[k_last];
    r.taken = k_last / stride;
    r.lanes = k_last;
    r.skip = 0;
    r.drop = 0;
    r.aligned = 0;
    if (k_last == 10) begin
      if (asleep) begin
        if (c[10] < 0) begin
          r.p_next = c[10 + stride];
          r.taken++;
          r.skip = 1;
        end
      end
      else if (longint'(c[10]) + (q < 0 ? q * 256 : 0) < DROP_LIMIT) begin
        r.p_next = c[10 + stride];
        r.taken++;
        r.drop = 1;
      end
    end
    if (align && !r.skip && !r.drop && k_last >= stride && (longint'(own16) - partner16) * 256 > (longint'(stride) * h) / 2) begin
      r.p_next = c[k_last - stride];
      r.taken--;
      r.lanes = k_last - stride;
      r.aligned = 1;
    end
    return r;
  endfunction

  // Signal at the ADC: QPSK with raised-cosine pulses
  class Stimulus;
    real symbol_samples;
    real tau;
    real amplitude;
    real beta;
    int seed;
    real pulse [];
    localparam int SPAN = 8;
    localparam int STEPS = 1024;

    function new(int seed_value);
      seed = seed_value;
      symbol_samples = 2.0;
      tau = 0.0;
      // Put the 0.999 quantile of the samples at full scale
      amplitude = 15.8;
      beta = 0.2;
      build();
    endfunction

    function void build();
      real u;
      real x;
      real d;
      pulse = new[2 * SPAN * STEPS + 1];
      for (int i = 0; i <= 2 * SPAN * STEPS; i++) begin
        u = real'(i - SPAN * STEPS) / STEPS;
        if (u == 0.0)
          x = 1.0;
        else
          x = $sin(3.141592653589793 * u) / (3.141592653589793 * u);
        d = 1.0 - 4.0 * beta * beta * u * u;
        if (d > -1e-9 && d < 1e-9)
          x = x * 3.141592653589793 / 4.0;
        else
          x = x * $cos(3.141592653589793 * beta * u) / d;
        pulse[i] = x;
      end
    endfunction

    function bit symbol_bit(longint j, int stream);
      longint unsigned z;
      z = longint'(j) * 64'h9E3779B97F4A7C15 + longint'(seed) * 64'hBF58476D1CE4E5B9 + longint'(stream) * 64'h94D049BB133111EB;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      z = z ^ (z >> 31);
      return z[17];
    endfunction

    function real level(longint j, int stream);
      return symbol_bit(j, stream) ? amplitude : -amplitude;
    endfunction

    function int sample(longint i, int stream);
      real u;
      real x;
      longint j0;
      int index;
      u = (real'(i) - tau) / symbol_samples;
      j0 = longint'($floor(u));
      x = 0.0;
      for (longint j = j0 - SPAN + 1; j <= j0 + SPAN; j++) begin
        index = int'((u - real'(j)) * STEPS + 0.5) + SPAN * STEPS;
        if (index >= 0 && index <= 2 * SPAN * STEPS)
          x += level(j, stream) * pulse[index];
      end
      index = int'($floor(x + 0.5));
      if (index > 31)
        index = 31;
      if (index < -32)
        index = -32;
      return index;
    endfunction

    function logic [95:0] word(longint n, int stream);
      logic [95:0] w;
      int s;
      for (int k = 0; k < 16; k++) begin
        s = sample(16 * n + k, stream);
        w[6 * k +: 6] = s[5:0];
      end
      return w;
    endfunction

    // Symbol phase of a sample position, in symbols, in [-0.5, 0.5)
    function real phase_of(real position);
      real u;
      u = (position - tau) / symbol_samples;
      u = u - $floor(u + 0.5);
      return u;
    endfunction
  endclass

  // Port-level cycle model of one leeboard_tr instance
  class TrModel;
    string name;

    // Register shadows
    int q;
    bit partner_en;
    int reset_kp [2] = '{5, 3};
    int reset_ki [2] = '{7, 7};
    int gain_kp [2];
    int gain_ki [2];
    bit profile_reg;
    bit table_ok [2];
    logic [31:0] sram [MACROS][256];
    bit sram_known [MACROS][256];
    int drops;
    bit event_drop;
    bit event_miss;

    // Controller
    bit started;
    state_t st;
    int st_count;
    bit wake_reg;
    bit sleep_reg;
    bit wake_ack;
    bit sleep_ack;
    bit prof;
    bit table_latched;
    bit align_armed;
    bit gate_open;
    int wake_wait;
    int wake_waited;
    bit wake_may_wait;
    bit table_follows;

    // Timing core
    int p;
    int count;
    int cand_dp;
    int cand_h;
    int lf_dp;
    longint integ;
    bit u_valid;
    int u;
    bit pin_valid;
    int pin_error;
    int reset_edges;

    // A PITCH write lands at an edge that only the pointer shows, so the model tries both pitches
    bit pitch_pending;
    int pitch_value;
    int pitch_applied_edge;

    // Window words after each edge
    logic [95:0] a_i [3];
    logic [95:0] a_q [3];
    bit a_fresh [3];

    // Rings by edge
    int p_ring [RING];
    bit [9:0] set_mask [RING];
    int set_yi [RING][LANES];
    int set_yq [RING][LANES];
    int set_error [RING];
    bit set_error_valid [RING];
    real set_pos [RING][LANES];
    int set_count [RING][LANES];

    // Statistics
    int skips;
    int min_start [2];
    int aligned_edges;

    // Problems the model itself finds
    string problem;
    int problems;

    function new(string model_name);
      name = model_name;
      started = 0;
      problems = 0;
      for (int m = 0; m < MACROS; m++)
        for (int a = 0; a < 256; a++)
          sram_known[m][a] = 0;
      table_ok[0] = 0;
      table_ok[1] = 0;
      wake_may_wait = 0;
      table_follows = 0;
      pitch_pending = 0;
      skips = 0;
      min_start = '{99, 99};
      aligned_edges = 0;
      reset_edges = -3;
      registers_reset();
      core_reset();
    endfunction

    function void registers_reset();
      q = 0;
      partner_en = 1;
      gain_kp = reset_kp;
      gain_ki = reset_ki;
      profile_reg = 0;
      table_ok[0] = 0;
      table_ok[1] = 0;
      drops = 0;
      event_drop = 0;
      event_miss = 0;
    endfunction

    function void core_reset();
      st = ASLEEP;
      st_count = 0;
      wake_reg = 0;
      sleep_reg = 0;
      wake_ack = 0;
      sleep_ack = 0;
      prof = 0;
      table_latched = 0;
      align_armed = 0;
      gate_open = 1;
      wake_wait = 0;
      p = 0;
      count = 0;
      cand_dp = 0;
      cand_h = H_RESET;
      lf_dp = 0;
      integ = INTEG_RESET;
      u_valid = 0;
      u = 0;
      pin_valid = 0;
      pin_error = 0;
      for (int k = 0; k < 3; k++) begin
        a_i[k] = '0;
        a_q[k] = '0;
        a_fresh[k] = 0;
      end
      for (int r = 0; r < RING; r++) begin
        p_ring[r] = 0;
        set_mask[r] = '0;
        set_error_valid[r] = 0;
        set_error[r] = 0;
      end
    endfunction

    function void flag(string text);
      problems++;
      if (problems <= 10)
        problem = text;
    endfunction

    function int stride();
      return prof ? 2 : 1;
    endfunction

    function int h_now();
      return int'(integ >> 8);
    endfunction

    // Lane filter output
    function int filter(int position, int macro, int lane, bit profile, longint n);
      int whole;
      int phase;
      int start;
      int address;
      int acc;
      int y;
      int index;
      logic [95:0] w;
      logic [31:0] word;
      whole = position >>> FRAC;
      phase = (position >> 11) & 127;
      start = 16 + whole - (TAPS + 1) / 2 + 1;
      if (lane == 0 && start < min_start[macro >= 10])
        min_start[macro >= 10] = start;
      if (start < FIRST_START[lane] || start > LAST_START[lane])
        flag($sformatf("%s edge %0d lane %0d macro %0d: valid strobe at %0d needs start %0d outside %0d..%0d",
                       name, n, lane, macro, position, start, FIRST_START[lane], LAST_START[lane]));
      if (start < 0)
        start = 0;
      if (start > 48 - TAPS)
        start = 48 - TAPS;
      address = profile * 128 + phase;
      if (!sram_known[macro][address])
        flag($sformatf("%s edge %0d: valid strobe reads unloaded word %0d of macro %0d", name, n, address, macro));
      word = sram[macro][address];
      acc = 0;
      for (int i = 0; i < TAPS; i++) begin
        index = start + i;
        w = (macro < 10) ? a_i[index / 16] : a_q[index / 16];
        acc += coef_of(word, i) * sample_of(w, index % 16);
      end
      y = (acc + 32) >>> 6;
      if (y > 31)
        y = 31;
      if (y < -32)
        y = -32;
      return y;
    endfunction

    // One clk_dsp edge: inputs sampled at edge n, outputs after edge n
    function edge_out_t step(longint n, edge_in_t in, bit observed_valid, int observed_pointer, bit ack_ahead,
                             bit valid_ahead);
      edge_out_t o;
      step_t s;
      state_t st_next;
      int st_count_next;
      bit valid_set;
      bit align;
      int own16;
      int idx;
      int prev;
      int c;
      longint sum;
      int e;
      int position;
      int u_next;
      bit u_valid_next;
      int lf_dp_next;
      longint integ_next;
      int cand_dp_next;
      int cand_h_next;
      bit fresh_next;
      int shifted;
      step_t alt;

      idx = int'(n % RING);
      o.known = started;
      o.eq_known = started;
      o.pointer_known = started;

      if (in.reset_edge) begin
        registers_reset();
        core_reset();
        started = 1;
        reset_edges = in.reset_fell ? 0 : reset_edges + 1;
        o.known = reset_edges >= 0;
        o.eq_known = reset_edges >= 1;
        o.pointer_known = reset_edges >= 2;
        o.eq_valid = '0;
        o.eq_i = '0;
        o.eq_q = '0;
        o.pout_valid = 0;
        o.pout_error = '0;
        o.wake_ack = 0;
        o.sleep_ack = 0;
        p_ring[idx] = 0;
        set_mask[idx] = '0;
        set_error_valid[idx] = 0;
        return o;
      end
      if (!started) begin
        o.known = 0;
        return o;
      end

      // Controller
      st_next = st;
      st_count_next = st_count;
      case (st)
        ASLEEP: begin
          if (wake_reg && !sleep_reg) begin
            if (wake_may_wait && !ack_ahead) begin
              wake_wait++;
              if (wake_wait > 8)
                flag($sformatf("%s edge %0d: wake has waited %0d cycles", name, n, wake_wait));
            end
            else begin
              st_next = WAKING;
              st_count_next = 0;
            end
          end
        end
        WAKING: begin
          if (st_count == 2)
            st_next = ACTIVE;
          else
            st_count_next = st_count + 1;
        end
        ACTIVE: begin
          if (sleep_reg && !wake_reg) begin
            st_next = DRAIN;
            st_count_next = 0;
          end
        end
        DRAIN: begin
          if (st_count == 15)
            st_next = ASLEEP;
          else
            st_count_next = st_count + 1;
        end
      endcase

      // Window words, clocked while the gate was open
      fresh_next = gate_open;
      if (gate_open) begin
        a_i[0] = a_i[1];
        a_q[0] = a_q[1];
        a_fresh[0] = a_fresh[1];
        a_i[1] = a_i[2];
        a_q[1] = a_q[2];
        a_fresh[1] = a_fresh[2];
        a_i[2] = in.adc_i;
        a_q[2] = in.adc_q;
        a_fresh[2] = 1;
      end
      else begin
        a_fresh[0] = 0;
        a_fresh[1] = 0;
        a_fresh[2] = 0;
      end

      // NCO step
      valid_set = (st == ACTIVE) && table_latched;
      align = valid_set && align_armed && partner_en && !pin_valid;
      prev = int'((n - 3) % RING);
      own16 = p_ring[prev] >>> 8;
      s = nco_step(p, cand_dp, cand_h, stride(), st == ASLEEP, q, align, own16, pin_error);
      if (pitch_pending && observed_valid) begin
        alt = nco_step(p, cand_dp, pitch_value, stride(), st == ASLEEP, q, align, own16, pin_error);
        if ((s.p_next >>> 8) != observed_pointer && (alt.p_next >>> 8) == observed_pointer) begin
          s = alt;
          cand_h = pitch_value;
          integ = longint'(pitch_value) << 8;
          pitch_pending = 0;
          pitch_applied_edge = int'(n);
        end
      end
      if (valid_set)
        align_armed = 0;
      if (s.skip)
        skips++;
      if (s.aligned)
        aligned_edges++;
      if (s.drop) begin
        drops++;
        event_drop = 1;
      end

      // Strobe set n
      set_mask[idx] = '0;
      set_error_valid[idx] = 0;
      sum = 0;
      for (int k = 0; k < LANES; k += stride()) begin
        if (k < s.lanes && valid_set) begin
          if (!a_fresh[0] || !a_fresh[1] || !a_fresh[2])
            flag($sformatf("%s edge %0d: valid set over a stale window word", name, n));
          set_mask[idx][k] = 1;
          position = wrap24(longint'(p) + cand_dp + longint'(k) * cand_h);
          set_pos[idx][k] = 16.0 * real'(n - 1) + real'(position) / ONE;
          set_yi[idx][k] = filter(position, k, k, prof, n);
          shifted = wrap24(longint'(position) + q * 256);
          set_yq[idx][k] = filter(shifted, 10 + k, k, prof, n);
          c = (count + k / stride()) % 5;
          set_count[idx][k] = c;
          sum += longint'(set_yi[idx][k] * set_yi[idx][k] + set_yq[idx][k] * set_yq[idx][k]) * WEIGHT[c];
        end
      end
      if (set_mask[idx] != 0) begin
        e = int'(sum >>> 5);
        if (e > 32767)
          e = 32767;
        if (e < -32768)
          e = -32768;
        set_error[idx] = e;
        set_error_valid[idx] = 1;
      end
      count = (count + s.taken) % 5;
      if (count < 0)
        count += 5;

      // Loop filter, L1 then L2, and the candidate registers
      cand_dp_next = lf_dp;
      cand_h_next = int'(integ >> 8);
      lf_dp_next = 0;
      integ_next = integ;
      if (u_valid) begin
        if (gain_kp[prof] != 0) begin
          lf_dp_next = (16 * u) >>> gain_kp[prof];
          if (lf_dp_next > DP_LIMIT)
            lf_dp_next = DP_LIMIT;
          if (lf_dp_next < -DP_LIMIT)
            lf_dp_next = -DP_LIMIT;
        end
        if (gain_ki[prof] != 0)
          integ_next = integ + (u >>> gain_ki[prof]);
        if (integ_next < INTEG_LOW)
          integ_next = INTEG_LOW;
        if (integ_next > INTEG_HIGH)
          integ_next = INTEG_HIGH;
      end
      prev = int'((n - 11) % RING);
      u_valid_next = n >= 11 && set_error_valid[prev];
      u_next = 0;
      if (u_valid_next)
        u_next = 2 * set_error[prev] + ((partner_en && pin_valid) ? pin_error : 0);

      // Outputs after edge n
      o.eq_valid = '0;
      o.eq_i = '0;
      o.eq_q = '0;
      prev = int'((n - 6) % RING);
      o.eq_valid = set_mask[prev];
      for (int k = 0; k < LANES; k++)
        if (set_mask[prev][k]) begin
          o.eq_i[6 * k +: 6] = set_yi[prev][k][5:0];
          o.eq_q[6 * k +: 6] = set_yq[prev][k][5:0];
        end
      prev = int'((n - 9) % RING);
      o.pout_valid = set_error_valid[prev];
      o.pout_error = set_error_valid[prev] ? set_error[prev][15:0] : p_ring[int'((n - 1) % RING)][23:8];

      // Commit
      p = s.p_next;
      p_ring[idx] = p;
      u = u_next;
      u_valid = u_valid_next;
      lf_dp = lf_dp_next;
      integ = integ_next;
      cand_dp = cand_dp_next;
      cand_h = cand_h_next;
      pin_valid = in.pin_valid;
      pin_error = int'($signed(in.pin_error));
      if (st == ASLEEP && st_next == WAKING) begin
        prof = profile_reg;
        table_latched = table_follows ? valid_ahead : table_ok[profile_reg];
        align_armed = 1;
        wake_waited = wake_wait;
        wake_wait = 0;
        if (!table_latched)
          event_miss = 1;
      end
      o.wake_ack = wake_reg && st_next == ACTIVE;
      o.sleep_ack = sleep_reg && st_next == ASLEEP;
      wake_ack = o.wake_ack;
      sleep_ack = o.sleep_ack;
      st = st_next;
      st_count = st_count_next;
      gate_open = st_next != ASLEEP;
      wake_reg = in.wake_req;
      sleep_reg = in.sleep_req;
      return o;
    endfunction

    // Copy another instance's memory contents and flags
    function void take_tables(TrModel other);
      for (int m = 0; m < MACROS; m++)
        for (int a = 0; a < 256; a++) begin
          sram[m][a] = other.sram[m][a];
          sram_known[m][a] = other.sram_known[m][a];
        end
      table_ok[0] = other.table_ok[0];
      table_ok[1] = other.table_ok[1];
    endfunction

    // Pointer and count after quiet steps, asleep first
    function void predict(int steps_asleep, int stride_asleep, int steps_other, int stride_other,
                          output int p_out, output int count_out);
      step_t s;
      p_out = p;
      count_out = count;
      for (int i = 0; i < steps_asleep + steps_other; i++) begin
        if (i < steps_asleep)
          s = nco_step(p_out, 0, int'(integ >> 8), stride_asleep, 1, q, 0, 0, 0);
        else
          s = nco_step(p_out, 0, int'(integ >> 8), stride_other, 0, q, 0, 0, 0);
        p_out = s.p_next;
        count_out = (count_out + s.taken) % 5;
      end
    endfunction
  endclass

endpackage
