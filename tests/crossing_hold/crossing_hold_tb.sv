// Held crossing buses around the sign-off bench

package tr_crossing_hold_pkg;
  import tr_bench_env_pkg::*;

  // A path under the one clk_dsp period bound has settled by the second edge after its launch, so a capture must come at
  // that edge or later. Across the asynchronous clocks the hold check is cut, so a change must also wait one whole edge
  // after the last capture.
  localparam longint SETTLE_EDGES = 2;
  localparam longint HOLD_EDGES = 1;

  // Margins that the crossing constraints claim
  // With clk_dsp and pclk running, the request bus leads its first use by more than 13 clk_dsp periods, and the response
  // is captured at the third pclk edge after it changes. Under scan_clk both sides share one clock, so only the needed
  // margin applies to the request bus there.
  localparam longint BUS_LEAD_EDGES = 13;
  localparam longint RESPONSE_LEAD_EDGES = 3;
  localparam longint NONE = 64'd1 << 40;

  class CrossingHoldWatch extends BenchWatch;
    Bench bench;
    bit pclk_released = 0;
    bit dsp_released = 0;
    bit armed = 0;

    // pclk side as the last pclk edge found it
    bit request_before = 0;
    bit acknowledge_seen_before = 0;
    bit reset_apb_n_before = 0;
    bit dsp_reset_seen_before = 0;

    // clk_dsp side as the last clk_dsp edge found it
    bit request_seen_before = 0;
    bit rst_n_before = 0;
    bit acknowledge_before = 0;

    // Request bus against the clk_dsp edges that use it
    realtime bus_changed_at = -1.0;
    bit bus_changed_in_scan = 0;
    longint edges_since_bus = NONE;
    realtime used_at = -1.0;
    longint edges_since_use = NONE;
    longint least_settle = NONE;
    longint least_scan_settle = NONE;
    longint least_hold = NONE;

    // Response against the pclk edges that capture it
    realtime response_changed_at = -1.0;
    longint pclk_edges_since_response = NONE;
    realtime captured_at = -1.0;
    longint pclk_edges_since_capture = NONE;
    longint least_response_settle = NONE;
    longint least_response_hold = NONE;

    // Counts
    longint requests = 0;
    longint accesses = 0;
    longint use_edges = 0;
    longint acknowledges = 0;
    longint bus_changes = 0;
    longint response_changes = 0;
    longint captures = 0;

    function new(Bench bench);
      this.bench = bench;
    endfunction

    function string shown(longint value);
      return value == NONE ? "none" : $sformatf("%0d", value);
    endfunction

    // Judge a pclk edge from the values that it found
    // A change of request is seen one edge late, so it is judged against the values of the edge that made it.
    function void pclk_rise(bit request, bit pending, bit acknowledge_seen, bit reset_apb_n, bit dsp_reset_seen);
      if ($realtime > response_changed_at && pclk_edges_since_response < NONE)
        pclk_edges_since_response++;
      if ($realtime > captured_at && pclk_edges_since_capture < NONE)
        pclk_edges_since_capture++;

      if (armed) begin
        if (request && !request_before) begin
          requests++;
          if (acknowledge_seen_before)
            bench.fail($sformatf("crossing hold: request rose at the pclk edge before %0.3f ns with the acknowledge still seen high",
                                 $realtime));
        end
        if (!request && request_before && !acknowledge_seen_before && reset_apb_n_before && !dsp_reset_seen_before)
          bench.fail($sformatf("crossing hold: request fell at the pclk edge before %0.3f ns without an acknowledge or a reset",
                               $realtime));

        // Capture of response_data and response_error at this edge
        if (pending && request && acknowledge_seen) begin
          captures++;
          if (pclk_edges_since_response < least_response_settle)
            least_response_settle = pclk_edges_since_response;
          if (pclk_edges_since_response < RESPONSE_LEAD_EDGES)
            bench.fail($sformatf("crossing hold: response captured at %0.3f ns, %0d pclk edges after it changed at %0.3f ns",
                                 $realtime, pclk_edges_since_response, response_changed_at));
        end
      end
      if (pending && request && acknowledge_seen) begin
        captured_at = $realtime;
        pclk_edges_since_capture = 0;
      end

      request_before = request;
      acknowledge_seen_before = acknowledge_seen;
      reset_apb_n_before = reset_apb_n;
      dsp_reset_seen_before = dsp_reset_seen;
      if (reset_apb_n)
        pclk_released = 1;
      armed = pclk_released && dsp_released;
    endfunction

    // Judge a clk_dsp edge from the values that it found
    // The edge uses the request bus when it starts an access or steps one, which covers every register that samples the
    // bus: the access decode at the start, the registers and the loader at step 2, the read data at step 4.
    function void dsp_rise(bit start, logic [2:0] step, bit request_seen, bit acknowledge, bit rst_n, bit scan_mode);
      bit uses;
      bit scan;
      longint lead;
      uses = start || step != 3'd0;
      scan = scan_mode || bus_changed_in_scan;
      lead = scan ? SETTLE_EDGES : BUS_LEAD_EDGES;
      if ($realtime > bus_changed_at && edges_since_bus < NONE)
        edges_since_bus++;
      if ($realtime > used_at && edges_since_use < NONE)
        edges_since_use++;

      if (armed) begin
        if (acknowledge && !acknowledge_before) begin
          acknowledges++;
          if (!request_seen_before)
            bench.fail($sformatf("crossing hold: acknowledge rose at the clk_dsp edge before %0.3f ns with the request seen low",
                                 $realtime));
        end
        if (!acknowledge && acknowledge_before && request_seen_before && rst_n_before)
          bench.fail($sformatf("crossing hold: acknowledge fell at the clk_dsp edge before %0.3f ns with the request seen high",
                               $realtime));
        if (start)
          accesses++;
        if (uses) begin
          use_edges++;
          if (scan && edges_since_bus < least_scan_settle)
            least_scan_settle = edges_since_bus;
          if (!scan && edges_since_bus < least_settle)
            least_settle = edges_since_bus;
          if (edges_since_bus < lead)
            bench.fail($sformatf("crossing hold: clk_dsp edge at %0.3f ns uses the request bus %0d edges after it changed at %0.3f ns",
                                 $realtime, edges_since_bus, bus_changed_at));
        end
      end
      if (uses) begin
        used_at = $realtime;
        edges_since_use = 0;
      end

      request_seen_before = request_seen;
      acknowledge_before = acknowledge;
      rst_n_before = rst_n;
      if (rst_n)
        dsp_released = 1;
      armed = pclk_released && dsp_released;
    endfunction

    // Judge a change of request_address, request_data, request_staged or request_write
    // request_before is the value that the pclk edge making the change found, and request the value that it left.
    function void bus_change(bit request, bit start, logic [2:0] step, bit scan_mode);
      if (armed) begin
        bus_changes++;
        if (request_before || request)
          bench.fail($sformatf("crossing hold: request bus changed at %0.3f ns while the request was raised", $realtime));
        if (start || step != 3'd0)
          bench.fail($sformatf("crossing hold: request bus changed at %0.3f ns during a clk_dsp access (step %0d, start %0d)",
                               $realtime, step, start));
        if (edges_since_use < least_hold)
          least_hold = edges_since_use;
        if (edges_since_use < HOLD_EDGES)
          bench.fail($sformatf("crossing hold: request bus changed at %0.3f ns, %0d clk_dsp edges after the edge at %0.3f ns used it",
                               $realtime, edges_since_use, used_at));
      end
      bus_changed_at = $realtime;
      bus_changed_in_scan = scan_mode;
      edges_since_bus = 0;
    endfunction

    // Judge a change of response_data or response_error
    // acknowledge_before is the value that the clk_dsp edge making the change found.
    function void response_change();
      if (armed) begin
        response_changes++;
        if (acknowledge_before)
          bench.fail($sformatf("crossing hold: response changed at %0.3f ns while the acknowledge was high", $realtime));
        if (pclk_edges_since_capture < least_response_hold)
          least_response_hold = pclk_edges_since_capture;
        if (pclk_edges_since_capture < HOLD_EDGES)
          bench.fail($sformatf("crossing hold: response changed at %0.3f ns, %0d pclk edges after the capture at %0.3f ns",
                               $realtime, pclk_edges_since_capture, captured_at));
      end
      response_changed_at = $realtime;
      pclk_edges_since_response = 0;
    endfunction

    virtual function void close(Bench env);
      env.note($sformatf("crossing hold: %0d requests and %0d clk_dsp accesses watched, %0d acknowledges, %0d request bus changes, %0d response changes, %0d response captures",
                         requests, accesses, acknowledges, bus_changes, response_changes, captures));
      env.note($sformatf("crossing hold: request bus stable for at least %s clk_dsp edges before an edge that uses it (%0d claimed, %0d needed), %s under scan_clk, changed at least %s edges after the last such edge (%0d needed)",
                         shown(least_settle), BUS_LEAD_EDGES, SETTLE_EDGES, shown(least_scan_settle), shown(least_hold), HOLD_EDGES));
      env.note($sformatf("crossing hold: response stable for at least %s pclk edges before its capture (%0d claimed, %0d needed), changed at least %s edges after the last capture (%0d needed)",
                         shown(least_response_settle), RESPONSE_LEAD_EDGES, SETTLE_EDGES, shown(least_response_hold), HOLD_EDGES));

      // Fail a watch that saw nothing to judge
      if (!armed)
        env.fail("crossing hold: the resets were never released, so nothing was checked");
      if (requests == 0 || accesses == 0 || use_edges == 0)
        env.fail("crossing hold: no clk_dsp access seen, so the request bus was not checked");
      if (bus_changes == 0)
        env.fail("crossing hold: the request bus never changed, so no change was checked");
      if (response_changes == 0 || captures == 0)
        env.fail("crossing hold: no response changed and was captured, so the response was not checked");
    endfunction
  endclass
endpackage

module tr_crossing_hold_tb;
  import tr_bench_env_pkg::*;
  import tr_crossing_hold_pkg::*;

  leeboard_tr_tb bench ();

  CrossingHoldWatch watch;
  int level_taps;

  // Stop a bench whose design is not the level under test
  // A bench that ignored TR_TAPS would otherwise pass at six taps on the three-tap top.
  initial begin
    if (!$value$plusargs("level_taps=%d", level_taps)) begin
      $display("BENCH FAIL: crossing hold: no +level_taps given");
      $fatal(1);
    end
    if (bench.dut.TAPS != level_taps) begin
      $display("BENCH FAIL: crossing hold: the bench's design has %0d taps, the level has %0d", bench.dut.TAPS, level_taps);
      $fatal(1);
    end
  end

  // Join the bench once it has built its environment
  initial begin
    wait (bench.env != null);
    watch = new(bench.env);
    bench.env.watches.push_back(watch);
    bench.env.note("crossing hold: watching the request and response buses of u_apb");
  end

  // Sample each side on its root clock after the scan mux
  always @(posedge bench.dut.pclk_root)
    if (watch != null)
      watch.pclk_rise(bench.dut.u_apb.request, bench.dut.u_apb.pending, bench.dut.u_apb.acknowledge_seen,
                      bench.dut.u_apb.reset_apb_n, bench.dut.u_apb.dsp_reset_seen);

  always @(posedge bench.dut.clk)
    if (watch != null)
      watch.dsp_rise(bench.dut.u_apb.start, bench.dut.u_apb.access_step, bench.dut.u_apb.request_seen,
                     bench.dut.u_apb.acknowledge, bench.dut.u_apb.rst_n, bench.dut.scan_mode);

  // Judge every change of the held buses after the edge that made it has settled
  always @(bench.dut.u_apb.request_address or bench.dut.u_apb.request_data or bench.dut.u_apb.request_staged
           or bench.dut.u_apb.request_write)
    if (watch != null)
      watch.bus_change(bench.dut.u_apb.request, bench.dut.u_apb.start, bench.dut.u_apb.access_step, bench.dut.scan_mode);

  always @(bench.dut.u_apb.response_data or bench.dut.u_apb.response_error)
    if (watch != null)
      watch.response_change();

endmodule
