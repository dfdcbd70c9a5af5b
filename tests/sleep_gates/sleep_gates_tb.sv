// Regional clock gates against the sleep controller, around the sign-off bench

package tr_sleep_gates_pkg;
  import tr_bench_env_pkg::*;

  localparam int GATES = 15;
  localparam int LANES = 10;
  localparam int FIRST_LANE = 5;
  localparam int LOADER = 4;

  // Collect every tr_clock_gate instance
  string found [$];

  class SleepGateWatch extends BenchWatch;
    string names [GATES];
    Bench bench;

    // Root edge under judgement, and the samples of the edge before
    longint edge_count = 0;
    bit asleep_edge = 0;
    bit allowed [GATES];
    bit released_before = 0;
    logic [LANES-1:0] lanes_before = '0;
    bit loader_before = 0;

    // Counts per gate
    bit rose [GATES];
    longint total [GATES];
    longint opened [GATES];
    longint against [GATES];

    // Sleep intervals
    int intervals = 0;
    longint interval_edges = 0;
    longint interval_opened = 0;
    longint asleep_edges = 0;

    function new(Bench bench);
      this.bench = bench;
      names[0] = "u_gate_window_i";
      names[1] = "u_gate_window_q";
      names[2] = "u_gate_output";
      names[3] = "u_gate_ted";
      names[LOADER] = "u_gate_loader";
      for (int k = 0; k < LANES; k++)
        names[FIRST_LANE + k] = $sformatf("g_lane[%0d].u_gate_lane", k);
      foreach (names[g]) begin
        allowed[g] = 0;
        rose[g] = 0;
        total[g] = 0;
        opened[g] = 0;
        against[g] = 0;
      end
    endfunction

    // Judge a root edge from the controller as it stood when the edge came
    // Each enable is a flop, so what opens a gate at this edge was sampled at the edge before: the synchronized reset, which
    // forces every enable high, and the loader's lane and clock requests. The sleep term is the state at this edge.
    function void root_rise(bit asleep, bit reset_released, bit scan_enable, logic [LANES-1:0] lanes_asked, bit loader_asked);
      edge_count++;
      if (asleep_edge && !(asleep && released_before && !scan_enable))
        interval_close();
      asleep_edge = asleep && released_before && !scan_enable;
      foreach (allowed[g])
        allowed[g] = 0;
      for (int k = 0; k < LANES; k++)
        allowed[FIRST_LANE + k] = lanes_before[k];
      allowed[LOADER] = loader_before;
      if (asleep_edge) begin
        if (interval_edges == 0)
          intervals++;
        interval_edges++;
        asleep_edges++;
      end
      released_before = reset_released;
      lanes_before = lanes_asked;
      loader_before = loader_asked;
    endfunction

    function void gate_rise(int g);
      rose[g] = 1;
      total[g]++;
    endfunction

    // Count the gate edges of the last root edge
    // Run this at the falling edge, not at the rising one, because a gated edge may be seen before or after the root edge
    // that made it.
    function void settle();
      foreach (rose[g]) begin
        if (rose[g] && asleep_edge) begin
          if (allowed[g]) begin
            opened[g]++;
            interval_opened++;
          end
          else begin
            against[g]++;
            bench.fail($sformatf("sleep gates: %s ticked at root edge %0d while u_sleep is asleep, its edge %0d against the sleep",
                                 names[g], edge_count, against[g]));
          end
        end
        rose[g] = 0;
      end
    endfunction

    function void interval_close();
      bench.note($sformatf("sleep gates: sleep interval %0d held %0d root edges, %0d gate edges opened by the loader",
                           intervals, interval_edges, interval_opened));
      interval_edges = 0;
      interval_opened = 0;
    endfunction

    function string loader_counts();
      string text;
      text = "";
      foreach (names[g])
        if (opened[g] > 0)
          text = {text, $sformatf(" %s %0d", names[g], opened[g])};
      return text == "" ? " none" : text;
    endfunction

    virtual function void close(Bench env);
      longint edges_against;
      bit listed;
      settle();
      if (interval_edges > 0)
        interval_close();
      edges_against = 0;
      foreach (against[g])
        edges_against += against[g];
      env.note($sformatf("sleep gates: %0d gates watched over %0d sleep intervals of %0d root edges, %0d gate edges against the sleep",
                         GATES, intervals, asleep_edges, edges_against));
      env.note($sformatf("sleep gates: edges opened by the loader while asleep:%s", loader_counts()));

      // Fail a watch that saw nothing
      if (intervals == 0)
        env.fail("sleep gates: no sleep interval seen, so no gate was checked");
      foreach (names[g])
        if (total[g] == 0)
          env.fail($sformatf("sleep gates: %s never ticked, so the watch does not reach it", names[g]));

      // Check that the watched list is every gate of the design
      foreach (found[i]) begin
        listed = 0;
        foreach (names[g])
          if (found[i] == $sformatf("tr_sleep_gates_tb.bench.dut.%s.sleep_gate_probe", names[g]))
            listed = 1;
        if (!listed)
          env.fail($sformatf("sleep gates: %s is a clock gate outside the watched list", found[i]));
      end
      if (found.size() != GATES)
        env.fail($sformatf("sleep gates: the design holds %0d clock gates, the watch lists %0d", found.size(), GATES));
    endfunction
  endclass
endpackage

module tr_sleep_gate_probe;
  initial tr_sleep_gates_pkg::found.push_back($sformatf("%m"));
endmodule

// Probe every gate of the design
bind tr_clock_gate tr_sleep_gate_probe sleep_gate_probe ();

module tr_sleep_gates_tb;
  import tr_bench_env_pkg::*;
  import tr_sleep_gates_pkg::*;

  leeboard_tr_tb bench ();

  SleepGateWatch watch;
  wire [GATES-1:0] gated;

  int level_taps;

  // Stop a bench whose design is not the level under test
  // A bench that ignored TR_TAPS would otherwise pass at six taps on the three-tap top.
  initial begin
    if (!$value$plusargs("level_taps=%d", level_taps)) begin
      $display("BENCH FAIL: sleep gates: no +level_taps given");
      $fatal(1);
    end
    if (bench.dut.TAPS != level_taps) begin
      $display("BENCH FAIL: sleep gates: the bench's design has %0d taps, the level has %0d", bench.dut.TAPS, level_taps);
      $fatal(1);
    end
  end

  // Collect the gate outputs in the watch's order
  assign gated[0] = bench.dut.u_gate_window_i.clk_gated;
  assign gated[1] = bench.dut.u_gate_window_q.clk_gated;
  assign gated[2] = bench.dut.u_gate_output.clk_gated;
  assign gated[3] = bench.dut.u_gate_ted.clk_gated;
  assign gated[LOADER] = bench.dut.u_gate_loader.clk_gated;
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign gated[FIRST_LANE + k] = bench.dut.g_lane[k].u_gate_lane.clk_gated;
  end

  // Join the bench once it has built its environment
  initial begin
    wait (bench.env != null);
    watch = new(bench.env);
    bench.env.watches.push_back(watch);
    bench.env.note($sformatf("sleep gates: watching %0d regional clock gates against u_sleep", GATES));
  end

  // Sample u_sleep on the root clock after the scan mux
  always @(posedge bench.dut.clk)
    if (watch != null)
      watch.root_rise(bench.dut.u_sleep.state == 2'd0, bench.dut.u_sleep.rst_n, bench.dut.scan_en, bench.dut.u_sleep.loader_lanes,
                      bench.dut.u_sleep.loader_clock);

  // Judge the gate edges at each falling edge
  always @(negedge bench.dut.clk)
    if (watch != null)
      watch.settle();

  // Note each gate's rising edges
  for (genvar g = 0; g < GATES; g++) begin : g_watch
    always @(posedge gated[g])
      if (watch != null)
        watch.gate_rise(g);
  end

endmodule
