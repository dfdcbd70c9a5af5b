Release 1.1 run
===============

Release 1.1 of leeboard_tr is commit 8d98d98. This run is the
clean-checkout ``make signoff`` on which the release rests.

A fresh clone of main at 8d98d98 got build/ as a link to a new, empty
folder and ran ``make signoff SIGNOFF_FLAGS=--release`` alone. That target
builds release 1.1 through every flow stage at the committed thread counts
(8 for synthesis and placement, 6 for the tree and global route, 12 for the
detailed route and both timing ECO rounds), then its views, the model
comparison, ``signoff run signoff/leeboard_tr.toml --release`` and the own
checks on the same final database. The clone was not touched during the
run and stayed clean. signoff/pending holds no row at this commit.

Wall time: 3 h 4 min 20 s (18:32:05 to 21:36:25 UTC), exit status 0. A development
build's own checks (two 4.5 and 9 GBd bad cases, about 15 minutes, one core
each) and document generators shared the machine during the flow part.

Stages
------

Times are those of the stamps and logs in the build folder.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Result
   * - synth, floorplan, pdn, scan
     - 3 min 16 s, 20 s, 1 min 5 s, 14 s
     - stage hashes equal run C's
   * - global-place, place
     - 2 min 30 s, 1 min 19 s
     -
   * - cts, global-route
     - 6 min 14 s, 4 min 1 s
     -
   * - route
     - 43 min 6 s
     - 0 violations
   * - vt-swap
     - 4 min 10 s
     - setup +2.4 ps, hold -2.6 ps (flow constraints)
   * - eco (first round)
     - 48 min 9 s
     - repair to +16.9 / +8.0 ps, 130 cells new, resized or moved; the first route attempt stopped with DRT-1231 on u_output/eq_data_i[39]/SE, the second, with that pin's net rerouted, ended with 0 violations (3988, 370, 266, 2, 1, 1, 0); +9.5 / +4.7 ps on its extraction
   * - eco2 (second round)
     - 25 min 43 s
     - repair to +18.6 / +4.7 ps with 2 Vt swaps and 1 hold buffer, 3 cells changed, 83 nets rerouted, 0 violations at the first attempt (322, 57, 62, 2, 2, 0)
   * - final
     - 2 min 29 s
     - setup +18.2 ps, hold +5.4 ps (flow constraints); final.odb byte for byte run C's (sha256 c110e155cbc51365)
   * - views, model comparison
     - 4 min 45 s, 2 min 43 s
     - every difference within 3 ps
   * - signoff run --release
     - about 18 min (its longest check, rtl, ended after 1,052 s)
     - SIGNOFF PASS
   * - own checks
     - about 14 min
     - all pass, each failing case fails as it must

Verdict
-------

The last line of the sign-off run inside ``make signoff``::

    SIGNOFF PASS leeboard_tr: 30 passed; not applicable: frozen, antenna,
    levels, faults

The record check passed on 19 of 19 figures of runs/signoff.csv, and the
rebuilt check found the committed views/1.1 (LEF, Liberty at SS and FF,
func and shift SDC) equal to the ones built here. The goals passed:
standard-cell power 16.56 mW (at most 17.3), power 76.72 mW (at most
79.4), cell area 6,162.5 um2 (at most 6,700), setup +18.2 ps func at SS
(at least +10), hold +8.4 ps at FF (at least +4). Further figures: IR
drop 1.13%, coverage 99.0% of lines and 98.6% of branches, mutants 29 of
30 (survivor 28, bit 0 of 10 x pitch stuck at 1, caught by the model
comparison's NCO check in ``make test``), control mutants 20 of 20, wake
11 cycles, relock 1,300 cycles, 10 samples a cycle, wire length
357,703 um, 54,708 placed cells.

Own checks
----------

All passed in the same ``make signoff``, on build/flow/final.odb:

- grid feed points equal signoff/power_sources.toml;
- model comparison of the views: every difference within 3 ps;
- clock report at SS and FF: insertion 273.5 and 184.8 ps, skew 39.6 and
  29.4 ps, trunk 122.0 and 80.8 ps, gate matching 6.0 and 4.1 ps, worst
  region 25.5 and 23.7 ps, regions' mean arrivals 16.8 and 10.9 ps apart,
  SRAM lead -10.1 and -5.2 ps, port registers within 9.7 and 7.8 ps of
  their mean, 83.3% of the clk_dsp flops gated (3,701 of 4,444);
- layout report: SLVT 12.7%, aspect 1.300, the frozen core 183.924 x
  141.480 um (48.52% at synthesis, 51.51% routed), 988 of 2,908 M7 tracks
  reserved and free, nothing above M7; ``make layout-report-bad`` failed
  on a core one row lower, as it must;
- scan shift through the 16 chains of final.v (658 cycles), four-state
  reset simulation of final.v and of the RTL;
- scan hops: 176 output-port registers, 0 failing, with no ECO;
  ``make scan-hops-bad`` failed at a 1 um limit, as it must;
- port slack: partner outputs at least 170 ps at SS (202.9 ps); the
  comparison with 1.0 failed as it must (105.4 ps);
- dead logic: 0 cells;
- power split: sums equal the sign-off 16.5567 mW and 6,162.470 um2; the
  short table failed as it must;
- sleep gap 4.793 mW, within 5.361 mW; the 1 mW bound failed as it must;
- 4.5 GBd burst: 5 lanes carry 5.0000 samples a cycle, odd-lane gates
  closed, 54.216 mW at TT (SRAMs 32.844 mW).

A CI trial (.ci/run in a fresh clone of 156a708, which differs from
8d98d98 in documents only, empty HOME) passed in about 17 minutes on the
same machine after the run.

Not checked
-----------

- No ATPG ran on the netlist; the chains are checked by the shift
  simulation only.
- The sleep-gate and held-bus watches (tests/sleep_gates,
  tests/crossing_hold) run on the RTL in ``make test``, not on the netlist.
- The burst power windows start every cell and SRAM word at a random
  value; the four-state reset simulation covers the control outputs.
