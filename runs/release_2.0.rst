Release 2.0 run
===============

Release 2.0 of leeboard-TR is leeboard_tr6 at commit c6a0da8. This run is
the clean-checkout ``make signoff`` on which the release rests.

A fresh clone of main at c6a0da8 got build/ as a link to a new, empty
folder and ran ``make signoff LEVEL=leeboard_tr6 SIGNOFF_FLAGS=--release``.
That target builds leeboard_tr6 through every flow stage at the committed
thread counts, then its views, the model comparison,
``signoff run signoff/leeboard_tr6.toml --release`` and the own checks on
the same final database. The clone was not touched during the run and
stayed clean. signoff/pending holds no row at this commit. A CI trial
(.ci/run in its own clone of c6a0da8, empty HOME, 1,169 s) shared the
machine during synthesis and placement; nothing else ran beside the
routes.

Wall time: 5 h 13 min 1 s (23:02:45 to 04:15:46 UTC), exit status 0.

Stages
------

Times are those of the stage stamps in the build folder. All 21
databases of the build folder (2_floorplan.odb to final.odb) are byte for
byte those of the development build from which views/2.0 and
runs/signoff.csv were taken (runs/tr6_release_candidate.rst, sections
Trial and Adoption), compared by sha256; the hashes below are their first
16 digits.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Result
   * - synth, floorplan, pdn, scan
     - 3 min 54 s, 20 s, 1 min 9 s, 13 s
     - 2_floorplan e5278b1ff21b18d6, 4_scan a57fab06663d8a66
   * - global-place, place
     - 3 min 17 s, 1 min 51 s
     - 5_place 4e8103a337b86ff5
   * - cts, global-route
     - 13 min 46 s, 4 min 58 s
     - 6_cts 4fedb92908cc96e1, 7_1_global_route d612584c3c5be635
   * - route
     - 66 min 1 s
     - 0 violations; 7_route 1835ebaa7abbeb92, also equal to the first clock ECO version's build
   * - vt-swap
     - 10 min 10 s
     - 7_3_vt 12543b1bf71d1bf1
   * - clock-eco
     - 67 min 35 s
     - 27 edits, 24 pads (BUFx4 and BUFx2); placed database 08cc13146065dd48; the first route attempt stopped with DRT-1231 on u_window_i/word_2[16]/SI, a pin of an untouched net, and the second, with that net rerouted, ended with 0 violations; on its extraction setup -7.9 ps, hold -10.7 ps (flow constraints)
   * - eco (first round)
     - 66 min 31 s
     - repair to +11.1 / +6.8 ps, 372 cells new, resized or moved, 4,672 nets rerouted; the first route attempt stopped with DRT-1231 on g_lane[9].u_lane/u_filter_i/product_m1[61]/SI, the second ended with 0 violations; 7_4_eco 6a12421300842f19
   * - eco2 (second round)
     - 31 min 14 s
     - on the first round's extraction +10.3 / +6.1 ps, repaired to +16.4 / +6.1 ps with 10 cells new, resized or moved, 175 nets rerouted, 0 violations at the first attempt
   * - final
     - 3 min 42 s
     - setup +8.7 ps, hold +4.3 ps (flow constraints); final.odb sha256 3619e3155a5b108e, byte for byte the development build's
   * - views, model comparison
     - about 6 min 40 s, 2 min 40 s
     - every difference within 3 ps (largest 0.38 ps, partner_out_valid clock to output); both bad models failed the comparison, as they must
   * - signoff run --release
     - about 28 min beside the own checks (its longest check, rtl, ended after 1,699 s)
     - SIGNOFF PASS, 29 checks
   * - own checks
     - beside the sign-off run, then the power split (40 s)
     - all pass, each failing case fails as it must

The flow took 4 h 35 min to the final database (03:37:26), 50 minutes
over the estimate of about 3 h 45 min: the clock ECO's and the first ECO
round's routes each needed their second attempt after DRT-1231, about half
an hour each.

Verdict
-------

The last line of the sign-off run inside ``make signoff``::

    SIGNOFF PASS leeboard_tr6: 29 passed; not applicable: lock, frozen,
    antenna, levels, faults

lock is not applicable because the clone has no locked limits beside it;
``signoff lock`` passed in main's working copy before and after the
run, with no locked file changed in between. The record
check passed 18 of 18 items (each of its 16 figures equal to runs/signoff.csv), and the rebuilt
check found the committed views/2.0 (LEF, Liberty at SS and FF, func and
shift SDC) equal to the ones built here. The goals passed (4 of 4).
Figures: setup +8.7 ps func at SS, hold +3.2 ps at FF (on
g_lane[9].u_lane/u_filter_q/sample_out[1] to u_output/eq_data_q[55]),
power 68.579 mW at TT (SRAMs 49.958 mW), cell area 9,453.4 um2, die
44,468 um2, wire length 621,785 um, clock-pin slew 46.3 ps at TT, port
skew of clk_dsp 18.0 ps at SS (at most 44.4 ps), IR drop 0.84% on VDD and
0.74% on VSS, wake 11 cycles, relock 2,100 cycles, 10 samples a cycle,
81,585 cells at synthesis.

Own checks
----------

All passed in the same ``make signoff``, on build/leeboard_tr6/flow/final.odb:

- grid feed points equal signoff/leeboard_tr6.power_sources.toml;
- model comparison of the views: every difference within 3 ps;
- clock report at SS and FF: insertion 335.1 and 234.3 ps, skew 46.8 and
  40.8 ps, trunk 140.8 and 95.9 ps, gate matching 5.0 and 4.4 ps, worst
  region 33.1 and 28.8 ps, regions' mean arrivals 18.5 and 18.7 ps apart,
  SRAM lead -2.8 and -5.0 ps, port registers within 9.2 and 14.5 ps of
  their mean, 88.1% of the clk_dsp flops gated (5,773 of 6,555); the clock
  ECO refused a truncated and an other level's dump, as it must;
- layout report: SLVT 8.0% (6,643 of 83,400 cells), aspect 1.300, the
  frozen core 237.924 x 183.060 um (51.97% at synthesis, 54.53% routed),
  1,255 of 3,751 M7 tracks reserved and free, nothing above M7; the
  report failed on a core one row lower, as it must;
- scan shift through the 16 chains of final.v (938 cycles), four-state
  reset simulation of final.v and of the RTL;
- scan hops: 183 output-port registers, 0 failing; the check failed at a
  1 um limit, as it must;
- port slack at SS: partner outputs 56.0 ps, partner inputs 109.6 ps,
  equalizer outputs 167.2 ps, against 0 ps; both moved figures failed, as
  they must;
- dead logic: 0 cells;
- power split (runs/tr6_power_split.rst): sums equal the sign-off
  18.6217 mW of standard cells and 9,453.4 um2; the short table failed as
  it must;
- sleep gap 5.280 mW (2.706 mW leakage), not judged, since no bound is set
  at six taps; the 1 mW bound failed as it must;
- 4.5 GBd burst: 5 lanes carry 5.0000 samples a cycle, 65.692 mW at TT
  (standard cells 32.848 mW, SRAMs 32.844 mW); the check refused
  leeboard_tr6's netlist at leeboard_tr and the three-tap table, as it
  must.

After the run, ``make clock-doc LEVEL=leeboard_tr6`` in the same clone
wrote the leeboard_tr6 part of doc/clock_report.rst from a new clock
report on this final database, which main took over. ``make
clock-report-bad LEVEL=leeboard_tr6``, which ``make signoff`` does not
run, then ran from main at 3a0200c over the same build folder: all nine
bad cases failed, as they must.

Not checked
-----------

- No ATPG ran on the netlist; the chains are checked by the shift
  simulation only.
- The sleep-gate and held-bus watches run on the RTL in ``make test``, not
  on the netlist.
- No full-rate power window and no sleep-gap bound at six taps.
