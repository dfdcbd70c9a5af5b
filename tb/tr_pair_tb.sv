// Two-instance bench around the sign-off bench

`ifdef TR_TAPS
`define TR_PAIR_TOP leeboard_tr6
`else
`define TR_PAIR_TOP leeboard_tr
`endif

package tr_pair_pkg;
  import tr_bench_pkg::*;
  import tr_bench_env_pkg::*;

  // Internal state of one instance at a falling edge, for the NCO step of the next rising edge
  typedef struct {
    logic [9:0] strobe;
    logic [9:0][15:0] position;
    logic [23:0] pointer;
    logic [2:0] count;
    logic [15:0] pitch_low;
    bit profile;
    logic [9:0] lane_valid;
    int start_i [LANES];
    int start_q [LANES];
  } core_t;

  class PairWatch extends BenchWatch;
    Bench bench;
    string names [2] = '{"X", "Y"};

    // Window starts of valid lanes before the clamp
    longint starts_checked;
    longint starts_outside;

    // Pointers of valid sets, and the first one of each burst
    bit valid_before [2];
    int bursts [2];
    int lowest [2];
    longint sets_checked;
    longint sets_low;
    longint bursts_outside;

    // X against Y inside the bench's pair windows
    longint pair_sets;
    longint pair_differences;
    bit pair_seen;

    function new(Bench bench);
      this.bench = bench;
      starts_checked = 0;
      starts_outside = 0;
      sets_checked = 0;
      sets_low = 0;
      bursts_outside = 0;
      pair_sets = 0;
      pair_differences = 0;
      pair_seen = 0;
      foreach (names[i]) begin
        valid_before[i] = 0;
        bursts[i] = 0;
        lowest[i] = 99 * ONE;
      end
    endfunction

    // Pointer that a set uses, from lane 0's candidate c_0 = p + dp - 16
    function int set_pointer(core_t core);
      return int'($signed(core.position[0])) * 256 + 16 * ONE;
    endfunction

    // Check the starts of the registered set and the pointer of the set about to be computed
    function void check_core(int which, core_t core);
      int pointer;
      int spacing;
      for (int k = 0; k < LANES; k++)
        if (core.lane_valid[k]) begin
          starts_checked += 2;
          if (core.start_i[k] < first_start(k) || core.start_i[k] > last_start(k) ||
              core.start_q[k] < first_start(k) || core.start_q[k] > last_start(k)) begin
            starts_outside++;
            if (starts_outside <= 10)
              bench.fail($sformatf("pair watch: %s edge %0d lane %0d valid with window starts I %0d Q %0d, range %0d..%0d, clamped",
                                   names[which], bench.edge_no, k, core.start_i[k], core.start_q[k], first_start(k),
                                   last_start(k)));
          end
        end
      if (core.strobe == 0) begin
        valid_before[which] = 0;
        return;
      end
      sets_checked++;
      pointer = set_pointer(core);
      spacing = (core.profile ? 2 : 1) * int'({8'h06, core.pitch_low});
      if (pointer < lowest[which])
        lowest[which] = pointer;
      if (pointer < OVERFLOW_LIMIT + ONE / 2) begin
        sets_low++;
        if (sets_low <= 3)
          bench.fail($sformatf("pair watch: %s edge %0d valid set at pointer %0.4f, below P + 1/2 = %0.4f", names[which],
                               bench.edge_no + 1, real'(pointer) / ONE, real'(OVERFLOW_LIMIT + ONE / 2) / ONE));
      end
      if (!valid_before[which]) begin
        bursts[which]++;
        if (pointer < 0 || pointer >= spacing) begin
          bursts_outside++;
          if (bursts_outside <= 10)
            bench.fail($sformatf("pair watch: %s edge %0d first valid set of a burst at pointer %0.4f, outside [0, %0.4f)",
                                 names[which], bench.edge_no + 1, real'(pointer) / ONE, real'(spacing) / ONE));
        end
      end
      valid_before[which] = 1;
    endfunction

    // Compare X and Y in a pair window, in every set that either marks valid
    function void compare_pair(core_t x, core_t y);
      string what;
      if (!(bench.partner_mode == Bench::PIN_PAIR && bench.in_pair(bench.edge_no)))
        return;
      pair_seen = 1;
      if (x.strobe == 0 && y.strobe == 0)
        return;
      pair_sets++;
      what = "";
      if (x.strobe !== y.strobe)
        what = $sformatf("lanes %03h and %03h", x.strobe, y.strobe);
      else if (x.pointer !== y.pointer || x.count !== y.count)
        what = $sformatf("pointers %06h and %06h, counts %0d and %0d", x.pointer, y.pointer, x.count, y.count);
      else
        for (int k = 0; k < LANES; k++)
          if (x.strobe[k] && x.position[k] !== y.position[k] && what == "")
            what = $sformatf("lane %0d at %04h and %04h", k, x.position[k], y.position[k]);
      if (what != "") begin
        pair_differences++;
        if (pair_differences <= 10)
          bench.fail($sformatf("pair watch: edge %0d X and Y differ: %s", bench.edge_no + 1, what));
      end
    endfunction

    virtual function void close(Bench env);
      env.note($sformatf("pair watch: %0d valid window starts checked, %0d outside their lane's range", starts_checked,
                         starts_outside));
      env.note($sformatf("pair watch: %0d valid sets checked, %0d below P + 1/2, lowest pointer X %0.4f Y %0.4f",
                         sets_checked, sets_low, real'(lowest[0]) / ONE, real'(lowest[1]) / ONE));
      env.note($sformatf("pair watch: %0d and %0d bursts, %0d starting outside [0, s)", bursts[0], bursts[1],
                         bursts_outside));
      env.note($sformatf("pair watch: %0d sets of X and Y compared, %0d differences", pair_sets, pair_differences));
      if (starts_checked == 0)
        env.fail("pair watch: no valid window start checked");
      if (pair_seen && pair_sets == 0)
        env.fail("pair watch: a pair window held no valid set");
    endfunction
  endclass
endpackage

module tr_pair_tb;
  import tr_bench_pkg::*;
  import tr_bench_env_pkg::*;
  import tr_pair_pkg::*;

  localparam int START_OFFSET = 17 - HALF;

  leeboard_tr_tb bench ();
  tr_bench_if pair_bus ();

  PairWatch watch;

  // Inputs of the second instance
  // They are copied at the times the sign-off bench copies the design's own. Resets, requests and the APB enable are read
  // from the environment, because a test may set them at the falling edge after the environment has driven the bus.
  logic rst_dsp_n = 1'b0;
  logic [95:0] adc_data_i = '0;
  logic [95:0] adc_data_q = '0;
  logic [15:0] partner_in_error = '0;
  logic partner_in_valid = '0;
  logic sched_sleep_req = '0;
  logic sched_wake_req = '0;
  logic apb_psel = '0;
  logic apb_penable = '0;
  logic apb_pwrite = '0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;

  always @(posedge bench.bus.clk_dsp or negedge bench.bus.clk_dsp) begin
    #(bench.RESET_COPY_NS);
    if (bench.env != null)
      rst_dsp_n = bench.env.partner_rst_n;
  end

  always @(negedge bench.bus.clk_dsp) begin
    #(bench.DSP_COPY_NS);
    adc_data_i = pair_bus.adc_data_i;
    adc_data_q = pair_bus.adc_data_q;
    partner_in_error = bench.bus.partner_out_error;
    partner_in_valid = bench.bus.partner_out_valid;
    if (bench.env != null) begin
      sched_wake_req = bench.env.partner_wake;
      sched_sleep_req = bench.env.partner_sleep;
    end
  end

  // Share the APB while the environment enables it, for loads and registers that both instances take
  always @(negedge bench.bus.pclk) begin
    #(bench.APB_COPY_NS);
    apb_psel = bench.env != null && bench.env.pair_apb && bench.bus.apb_psel;
    apb_penable = bench.bus.apb_penable;
    apb_pwrite = bench.bus.apb_pwrite;
    apb_paddr = bench.bus.apb_paddr;
    apb_pwdata = bench.bus.apb_pwdata;
    apb_pstrb = bench.bus.apb_pstrb;
    apb_pprot = bench.bus.apb_pprot;
  end

  `TR_PAIR_TOP partner (
    .clk_dsp(bench.bus.clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .pclk(bench.bus.pclk),
    .presetn(bench.presetn),
    .scan_clk(bench.bus.scan_clk),
    .scan_mode(bench.bus.scan_mode),
    .scan_en(bench.bus.scan_en),
    .scan_in(16'h0),
    .scan_out(pair_bus.scan_out),
    .adc_data_i(adc_data_i),
    .adc_data_q(adc_data_q),
    .eq_data_i(pair_bus.eq_data_i),
    .eq_data_q(pair_bus.eq_data_q),
    .eq_valid(pair_bus.eq_valid),
    .partner_out_error(pair_bus.partner_out_error),
    .partner_out_valid(pair_bus.partner_out_valid),
    .partner_in_error(partner_in_error),
    .partner_in_valid(partner_in_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(pair_bus.apb_prdata),
    .apb_pready(pair_bus.apb_pready),
    .apb_pslverr(pair_bus.apb_pslverr),
    .sched_sleep_req(sched_sleep_req),
    .sched_wake_req(sched_wake_req),
    .sched_sleep_ack(pair_bus.sched_sleep_ack),
    .sched_wake_ack(pair_bus.sched_wake_ack)
  );

  // Window starts before the clamp, by lane
  int x_start_i [LANES];
  int x_start_q [LANES];
  int y_start_i [LANES];
  int y_start_q [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_start
    assign x_start_i[k] = int'(bench.dut.u_phase.whole_i[k]) + START_OFFSET;
    assign x_start_q[k] = int'(bench.dut.u_phase.whole_q[k]) + START_OFFSET;
    assign y_start_i[k] = int'(partner.u_phase.whole_i[k]) + START_OFFSET;
    assign y_start_q[k] = int'(partner.u_phase.whole_q[k]) + START_OFFSET;
  end

  // Join the environment with the second instance and the watch
  initial begin
    wait (bench.env != null);
    bench.env.pair_vif = pair_bus;
    bench.env.has_pair = 1;
    watch = new(bench.env);
    bench.env.watches.push_back(watch);
    bench.env.note("pair watch: second instance joined at the partner bus, window starts and pointers watched in both");
  end

  // Sample both instances between the edges, where the NCO step of the next edge is settled
  always @(negedge bench.bus.clk_dsp) begin
    core_t x;
    core_t y;
    x.strobe = bench.dut.u_nco.lane_strobe;
    x.position = bench.dut.u_nco.lane_position;
    x.pointer = bench.dut.u_nco.pointer;
    x.count = bench.dut.u_nco.strobe_count;
    x.pitch_low = bench.dut.u_nco.pitch_low;
    x.profile = bench.dut.u_nco.profile;
    x.lane_valid = bench.dut.u_phase.lane_valid;
    x.start_i = x_start_i;
    x.start_q = x_start_q;
    y.strobe = partner.u_nco.lane_strobe;
    y.position = partner.u_nco.lane_position;
    y.pointer = partner.u_nco.pointer;
    y.count = partner.u_nco.strobe_count;
    y.pitch_low = partner.u_nco.pitch_low;
    y.profile = partner.u_nco.profile;
    y.lane_valid = partner.u_phase.lane_valid;
    y.start_i = y_start_i;
    y.start_q = y_start_q;
    if (watch != null) begin
      watch.check_core(0, x);
      watch.check_core(1, y);
      watch.compare_pair(x, y);
    end
  end

endmodule
