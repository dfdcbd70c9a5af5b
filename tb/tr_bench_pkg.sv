// leeboard-TR bench model and stimulus

package tr_bench_pkg;

  // Level under test
  // The build's define sets the tap count and the filter depth, because the bench may not override the parameters of dut.
`ifdef TR_TAPS
  localparam int TAPS = `TR_TAPS;
`else
  localparam int TAPS = 3;
`endif
`ifdef TR_FILTER_STAGES
  localparam int FILTER_STAGES = `TR_FILTER_STAGES;
`else
  localparam int FILTER_STAGES = 2;
`endif

  localparam int LANES = 10;
  localparam int MACROS = 20;
  localparam int FRAC = 18;
  localparam int ONE = 1 << FRAC;
  localparam int H_RESET = 24'h066666;
  localparam int INTEG_RESET = 32'h06666666;
  localparam int DP_LIMIT = 32767;
  localparam int RING = 64;

  localparam longint INTEG_LOW = 64'h06333334;
  localparam longint INTEG_HIGH = 64'h06999999;

  // Taps below and above a strobe, drop threshold, overflow limit and coefficient word
  localparam int HALF = (TAPS + 1) / 2;
  localparam int DROP_LIMIT = -((17 - HALF) * ONE - 5 * ONE / 8);
  localparam int OVERFLOW_LIMIT = -(17 - HALF) * ONE;
  localparam int WORD_BITS = 8 * TAPS;
  localparam logic [63:0] WORD_MASK = (64'h1 << WORD_BITS) - 64'h1;
  localparam bit TWO_HALVES = TAPS > 4;

  // Depths in cycles, one more for each filter stage past the second
  // EQ_DEPTH, ERROR_DEPTH and LOOP_DEPTH count from the NCO step of a set, WAKE_CYCLES from the edge that registers a wake.
  localparam int EQ_DEPTH = 4 + FILTER_STAGES;
  localparam int ERROR_DEPTH = 7 + FILTER_STAGES;
  localparam int LOOP_DEPTH = 9 + FILTER_STAGES;
  localparam int WAKE_CYCLES = 20 + FILTER_STAGES;

  // Controller counts and the wake cycles of the partner exchange
  localparam int WAKING_LAST = 13;
  localparam int DRAIN_LAST = 15;
  localparam int SEND_INTEGRATOR_LOW = 1;
  localparam int TAKE_INTEGRATOR = 3;
  localparam int SEND_POINTER_HIGH = 6;
  localparam int SEND_POINTER_LOW = 7;
  localparam int TAKE_POINTER = 9;
  localparam int SHIFT_STEP = 11;

  // NCO steps from the pointer that the pointer words carry to the pointer of the first valid set
  localparam int SNAPSHOT_STEPS = WAKING_LAST + 1 - SEND_POINTER_HIGH;

  localparam int WEIGHT [5] = '{0, -61, -38, 38, 61};

  // Selector range of lane k
  function automatic int first_start(int lane);
    return (155 * lane) / 100;
  endfunction

  function automatic int last_start(int lane);
    int value;
    value = 17 - HALF + (1650 * (lane + 2) + 625) / 1000;
    return value < 33 - HALF ? value : 33 - HALF;
  endfunction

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
    longint below;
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

  function automatic int coef_of(logic [63:0] word, int index);
    logic [7:0] bits;
    bits = word[8 * index +: 8];
    return int'($signed(bits));
  endfunction

  // NCO step
  // A set that is not marked valid renormalizes, a valid one drops below the threshold. shift is the partner shift, zero
  // outside the shift step of a wake.
  function automatic step_t nco_step(int p, int dp, int h, int stride, bit valid, int shift);
    int c [13];
    int k_last;
    step_t r;
    for (int k = 0; k <= 12; k++)
      c[k] = wrap24(longint'(p) + dp + shift + longint'(k) * h - 16 * ONE);
    k_last = 10;
    for (int k = 0; k < 10; k += stride)
      if (c[k] >= 0 && k_last == 10)
        k_last = k;
    r.p_next = c[k_last];
    r.taken = k_last / stride;
    r.lanes = k_last;
    r.skip = 0;
    r.drop = 0;
    r.below = 0;
    if (k_last == 10) begin
      if (!valid) begin
        if (c[10] < 0) begin
          r.p_next = c[10 + stride];
          r.taken++;
          r.skip = 1;
        end
      end
      else if (c[10] < DROP_LIMIT) begin
        r.p_next = c[10 + stride];
        r.taken++;
        r.drop = 1;
        r.below = DROP_LIMIT - longint'(c[10]);
      end
    end
    return r;
  endfunction

  // Signal at the ADC: QPSK with raised-cosine pulses
  class Stimulus;
    real symbol_samples;
    real tau;
    real amplitude;
    real beta;
    real noise;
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
      noise = 0.0;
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

    function longint unsigned mix(longint j, int stream);
      longint unsigned z;
      z = longint'(j) * 64'h9E3779B97F4A7C15 + longint'(seed) * 64'hBF58476D1CE4E5B9 + longint'(stream) * 64'h94D049BB133111EB;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function bit symbol_bit(longint j, int stream);
      longint unsigned z;
      z = mix(j, stream);
      return z[17];
    endfunction

    // Gaussian noise of unit variance for sample i, by Box-Muller from two hashed uniforms
    function real gaussian(longint i, int stream);
      longint unsigned z;
      real u1;
      real u2;
      z = mix(i, stream + 16);
      u1 = (real'(z[63:32]) + 1.0) / 4294967297.0;
      u2 = real'(z[31:0]) / 4294967296.0;
      return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * 3.141592653589793 * u2);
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
      if (noise > 0.0)
        x += noise * gaussian(i, stream);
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
    int reset_ki [2] = '{6, 7};
    int gain_kp [2];
    int gain_ki [2];
    bit profile_reg;
    bit table_ok [2];
    logic [63:0] sram [MACROS][256];
    bit sram_known [MACROS][256];
    int drops;
    longint first_below;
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
    bit gate_open;
    int wake_wait;
    int wake_waited;
    bit wake_may_wait;
    bit table_follows;
    bit profile_follows;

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
    logic [15:0] pin_word;
    bit pin_earlier_valid;
    logic [15:0] pin_earlier;
    int reset_edges;

    // Partner exchange
    bit trained;
    bit follow;
    bit follow_tie;
    bit paired;
    int snap_p;
    int snap_count;
    int held_shift;
    int held_count_shift;

    // A PITCH write lands at an edge that only the integrator word shows, so the model waits for that word
    bit pitch_pending;
    int pitch_value;
    longint pitch_integ;
    int pitch_applied_edge;

    // A QOFFSET write in a burst lands at an edge that only the Q samples show, so the model tries the next value at each
    // valid set. Once the edge after which the bench saw the write end has passed, the value stands.
    int q_queue [$];
    longint q_deadline [$];
    int q_landings;
    int q_taken;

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
    int set_pointer [RING];

    // Statistics
    int skips;
    int min_start [2];
    int lowest_pointer;
    int integrator_takes;
    int pointer_follows;
    int last_shift;
    int last_count_shift;
    longint first_valid_edge;
    int first_valid_pointer;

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
      profile_follows = 0;
      pitch_pending = 0;
      q_landings = 0;
      q_taken = 0;
      skips = 0;
      min_start = '{99, 99};
      lowest_pointer = 99 * ONE;
      integrator_takes = 0;
      pointer_follows = 0;
      last_shift = 0;
      last_count_shift = 0;
      first_valid_edge = -1;
      first_valid_pointer = 0;
      first_below = 0;
      reset_edges = -3;
      registers_reset();
      core_reset();
    endfunction

    function void registers_reset();
      q = 0;
      q_taken += q_queue.size();
      q_queue.delete();
      q_deadline.delete();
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
      pin_word = '0;
      pin_earlier_valid = 0;
      pin_earlier = '0;
      trained = 0;
      follow = 0;
      follow_tie = 0;
      paired = 0;
      snap_p = 0;
      snap_count = 0;
      held_shift = 0;
      held_count_shift = 0;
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

    // Wake cycle of the current state, or -1 outside WAKING
    function int wake_cycle();
      return st == WAKING ? st_count : -1;
    endfunction

    // Lane filter output; quiet leaves the statistics and problems alone
    function int filter(int position, int macro, int lane, bit profile, longint n, bit quiet = 0);
      int whole;
      int phase;
      int start;
      int address;
      int acc;
      int y;
      int index;
      logic [95:0] w;
      logic [63:0] word;
      whole = position >>> FRAC;
      phase = (position >> 11) & 127;
      start = 16 + whole - HALF + 1;
      if (!quiet && lane == 0 && start < min_start[macro >= 10])
        min_start[macro >= 10] = start;
      if (!quiet && (start < first_start(lane) || start > last_start(lane)))
        flag($sformatf("%s edge %0d lane %0d macro %0d: valid strobe at %0d needs start %0d outside %0d..%0d",
                       name, n, lane, macro, position, start, first_start(lane), last_start(lane)));
      if (start < 0)
        start = 0;
      if (start > 48 - TAPS)
        start = 48 - TAPS;
      address = profile * 128 + phase;
      if (!quiet && !sram_known[macro][address])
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

    // State word registered at the end of this cycle while the own error is not valid
    function logic [15:0] state_word();
      case (wake_cycle())
        SEND_INTEGRATOR_LOW: return {2'd1, integ[9:0], trained, 3'b000};
        SEND_POINTER_HIGH: return {2'd2, 14'(p >>> 10)};
        SEND_POINTER_LOW: return {2'd3, 10'(snap_p), 3'(snap_count), 1'b0};
        default: return {2'd0, integ[23:10]};
      endcase
    endfunction

    // Take the partner's integrator in wake cycle 3 if its key is higher, and judge a tie
    function void take_integrator(ref longint integ_next, ref bit trained_next);
      bit matched;
      logic [24:0] own_key;
      logic [24:0] partner_key;
      matched = partner_en && !pin_valid && !pin_earlier_valid && pin_earlier[15:14] == 2'd0 && pin_word[15:14] == 2'd1;
      own_key = {trained, integ[23:0]};
      partner_key = {pin_word[3], pin_earlier[13:0], pin_word[13:4]};
      follow = matched && partner_key > own_key;
      follow_tie = matched && partner_key == own_key;
      if (follow) begin
        integ_next = {8'h06, partner_key[23:0]};
        trained_next = partner_key[24];
        integrator_takes++;
      end
    endfunction

    // Set the partner shift in wake cycle 9 from the pointer words, and mark a burst whose wake completed the exchange
    function void take_pointer();
      logic [23:0] partner_pointer;
      logic [2:0] partner_count;
      int shift;
      int count_shift;
      paired = partner_en && !pin_valid && !pin_earlier_valid && pin_earlier[15:14] == 2'd2 && pin_word[15:14] == 2'd3;
      partner_pointer = {pin_earlier[13:0], pin_word[13:4]};
      partner_count = pin_word[3:1];
      held_shift = 0;
      held_count_shift = 0;
      if (paired && (follow || (follow_tie && {partner_pointer, partner_count} > {24'(snap_p), 3'(snap_count)}))) begin
        shift = int'($signed(partner_pointer)) - snap_p;
        count_shift = (int'(partner_count) - snap_count + 5) % 5;
        if (shift > 0) begin
          shift -= stride() * h_now();
          count_shift = (count_shift + 4) % 5;
        end
        held_shift = shift;
        held_count_shift = count_shift;
        last_shift = shift;
        last_count_shift = count_shift;
        pointer_follows++;
      end
    endfunction

    // One clk_dsp edge: inputs sampled at edge n, outputs after edge n
    // With look set, word_seen holds the ports after edge n+1, ack_ahead the wake acknowledge 14 edges on, lanes_ahead
    // the first valid lanes of a burst and eq_ahead the ports that carry this set's samples.
    function edge_out_t step(longint n, edge_in_t in, bit look, edge_out_t word_seen, bit ack_ahead, bit [9:0] lanes_ahead,
                             edge_out_t eq_ahead);
      edge_out_t o;
      step_t s;
      state_t st_next;
      int st_count_next;
      bit valid_set;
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
      bit trained_next;
      int cand_dp_next;
      int cand_h_next;
      int shift;
      int count_shift;
      int wake_at;
      logic [15:0] word;
      bit old_match;
      bit new_match;
      int y_old;
      int y_new;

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

      // State word of this cycle, from the registers before the edge
      word = state_word();
      wake_at = wake_cycle();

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
          if (st_count == WAKING_LAST)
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
          if (st_count == DRAIN_LAST)
            st_next = ASLEEP;
          else
            st_count_next = st_count + 1;
        end
      endcase

      // Window words, clocked while the gate was open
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

      // Partner shift of this step
      shift = 0;
      count_shift = 0;
      if (wake_at == SHIFT_STEP) begin
        shift = held_shift;
        count_shift = held_count_shift;
        held_shift = 0;
        held_count_shift = 0;
      end
      if (wake_at == SEND_POINTER_HIGH) begin
        snap_p = p;
        snap_count = count;
      end

      // NCO step
      valid_set = (st == ACTIVE) && table_latched;
      s = nco_step(p, cand_dp, cand_h, stride(), valid_set, shift);
      if (s.skip)
        skips++;
      if (s.drop) begin
        if (drops == 0)
          first_below = s.below;
        drops++;
        event_drop = 1;
      end

      // Q offset of this set, where a write is on its way
      while (q_queue.size() > 0 && n > q_deadline[0]) begin
        q = q_queue.pop_front();
        void'(q_deadline.pop_front());
        q_taken++;
      end
      if (q_queue.size() > 0 && look && valid_set && s.lanes > 0) begin
        old_match = 1;
        new_match = 1;
        for (int k = 0; k < LANES; k += stride())
          if (k < s.lanes && eq_ahead.eq_valid[k]) begin
            position = wrap24(longint'(p) + cand_dp + shift + longint'(k) * cand_h);
            y_old = filter(wrap24(longint'(position) + q * 256), 10 + k, k, prof, n, 1);
            y_new = filter(wrap24(longint'(position) + q_queue[0] * 256), 10 + k, k, prof, n, 1);
            if (6'(y_old) !== eq_ahead.eq_q[6 * k +: 6])
              old_match = 0;
            if (6'(y_new) !== eq_ahead.eq_q[6 * k +: 6])
              new_match = 0;
          end
        if (new_match && !old_match) begin
          q = q_queue.pop_front();
          void'(q_deadline.pop_front());
          q_taken++;
          q_landings++;
        end
      end

      // Strobe set n
      set_mask[idx] = '0;
      set_error_valid[idx] = 0;
      set_pointer[idx] = wrap24(longint'(p) + cand_dp + shift);
      sum = 0;
      for (int k = 0; k < LANES; k += stride()) begin
        if (k < s.lanes && valid_set) begin
          if (!a_fresh[0] || !a_fresh[1] || !a_fresh[2])
            flag($sformatf("%s edge %0d: valid set over a stale window word", name, n));
          set_mask[idx][k] = 1;
          position = wrap24(longint'(p) + cand_dp + shift + longint'(k) * cand_h);
          set_pos[idx][k] = 16.0 * real'(n - 1) + real'(position) / ONE;
          set_yi[idx][k] = filter(position, k, k, prof, n);
          set_yq[idx][k] = filter(wrap24(longint'(position) + q * 256), 10 + k, k, prof, n);
          c = (count + k / stride()) % 5;
          set_count[idx][k] = c;
          sum += longint'(set_yi[idx][k] * set_yi[idx][k] + set_yq[idx][k] * set_yq[idx][k]) * WEIGHT[c];
        end
      end
      if (set_mask[idx] != 0) begin
        if (first_valid_edge < 0) begin
          first_valid_edge = n;
          first_valid_pointer = set_pointer[idx];
        end
        if (set_pointer[idx] < lowest_pointer)
          lowest_pointer = set_pointer[idx];
        e = int'(sum >>> 5);
        if (e > 32767)
          e = 32767;
        if (e < -32768)
          e = -32768;
        set_error[idx] = e;
        set_error_valid[idx] = 1;
      end
      count = (count + s.taken + count_shift) % 5;

      // Loop filter, L1 then L2, and the candidate registers
      cand_dp_next = lf_dp;
      cand_h_next = int'(integ >> 8);
      lf_dp_next = 0;
      integ_next = integ;
      trained_next = trained;
      if (u_valid) begin
        trained_next = 1;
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
      if (wake_at == TAKE_INTEGRATOR)
        take_integrator(integ_next, trained_next);
      if (wake_at == TAKE_POINTER)
        take_pointer();
      if (pitch_pending && look && !word_seen.pout_valid && word_seen.pout_error[15:14] == 2'd0 &&
          word_seen.pout_error[13:0] == pitch_integ[23:10] && integ_next[23:10] != pitch_integ[23:10]) begin
        integ_next = pitch_integ;
        pitch_pending = 0;
        pitch_applied_edge = int'(n);
      end
      prev = int'((n - LOOP_DEPTH) % RING);
      u_valid_next = n >= LOOP_DEPTH && set_error_valid[prev];
      u_next = 0;
      if (u_valid_next) begin
        u_next = 3 * set_error[prev];
        if (partner_en && pin_valid && paired)
          u_next = (set_error[prev] + int'($signed(pin_word))) + ((set_error[prev] + int'($signed(pin_word))) >>> 1);
        else if (partner_en && pin_valid)
          u_next = 2 * set_error[prev] + int'($signed(pin_word));
      end

      // Outputs after edge n
      o.eq_valid = '0;
      o.eq_i = '0;
      o.eq_q = '0;
      prev = int'((n - EQ_DEPTH) % RING);
      o.eq_valid = set_mask[prev];
      for (int k = 0; k < LANES; k++)
        if (set_mask[prev][k]) begin
          o.eq_i[6 * k +: 6] = set_yi[prev][k][5:0];
          o.eq_q[6 * k +: 6] = set_yq[prev][k][5:0];
        end
      prev = int'((n - ERROR_DEPTH) % RING);
      o.pout_valid = set_error_valid[prev];
      o.pout_error = set_error_valid[prev] ? set_error[prev][15:0] : word;

      // Commit
      p = s.p_next;
      p_ring[idx] = p;
      u = u_next;
      u_valid = u_valid_next;
      lf_dp = lf_dp_next;
      integ = integ_next;
      trained = trained_next;
      cand_dp = cand_dp_next;
      cand_h = cand_h_next;
      pin_earlier = pin_word;
      pin_earlier_valid = pin_valid;
      pin_valid = in.pin_valid;
      pin_word = in.pin_error;
      if (st == ASLEEP && st_next == WAKING) begin
        prof = profile_reg;

        // Where the bench cannot know the write's outcome in time, take the profile from the lanes of the first valid set
        if (profile_follows && lanes_ahead != 0)
          prof = (lanes_ahead & 10'h2AA) == 0;
        table_latched = table_follows ? lanes_ahead != 0 : table_ok[prof];
        wake_waited = wake_wait;
        wake_wait = 0;
        first_valid_edge = -1;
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

    // Pointer and count after quiet steps, each renormalizing since no set is valid
    function void predict(int steps_asleep, int stride_asleep, int steps_other, int stride_other,
                          output int p_out, output int count_out);
      step_t s;
      p_out = p;
      count_out = count;
      for (int i = 0; i < steps_asleep + steps_other; i++) begin
        s = nco_step(p_out, 0, int'(integ >> 8), i < steps_asleep ? stride_asleep : stride_other, 0, 0);
        p_out = s.p_next;
        count_out = (count_out + s.taken) % 5;
      end
    endfunction
  endclass

endpackage
