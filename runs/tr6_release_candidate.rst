leeboard_tr6 release candidate
==============================

This is the development build of main's flow for release 2.0, the database
from which views/2.0, the [[rebuilt]] entries, runs/signoff.csv and the
release candidate's figures in the README, the clock report and the
integration notes were taken. It is not the release run: that is ``make
signoff LEVEL=leeboard_tr6 SIGNOFF_FLAGS=--release`` on a clean checkout
with build/ a link to an empty folder, and it has not been made.

Build
-----

The build folder build/leeboard_tr6/flow held every stage of the closure
pass through the Vt recovery (stage hashes synth 2b050962855844e1 to vt
83d1992528c8d70c, all equal to main's) and a clock ECO database of the
second version, taken back in 71cf2d1. ``make final LEVEL=leeboard_tr6`` at
71cf2d1 therefore reran the clock ECO (hash bfecb187f3c6ff75), both timing
ECO rounds and the final stage:

.. list-table:: Stages from the Vt recovery (12 route threads, 8 elsewhere)
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - clock ECO
     - 53 min (17:02 to 17:55 UTC)
     - the first version's 20 edits (17 pads, one clock pin moved, two
       pads out), 410 nets rerouted; the route stopped at its first attempt
       with DRT-1231 on u_window_i/word_2[16]/SI, a pin that the stage did
       not touch, and passed at the second with that net rerouted (23 and
       24 minutes)
   * - first timing ECO round
     - 32 min
     - -7.9 / -8.4 ps on the clock ECO's extraction, repaired to +10.1 /
       +8.0 ps, 269 cells new, resized or moved, route clean at the first
       attempt; +3.5 / +7.7 ps on its extraction
   * - second round
     - 30 min
     - repaired to +15.5 ps of setup with 3 cells changed, 49 nets
       rerouted, route clean
   * - final
     - 3 min
     - final.odb sha256 abff7242b526b432

The final database is byte for byte that of the clock ECO pass
(runs/tr6_clock_eco.rst), which the flow of de22ec7 made from the same Vt
recovery: the shared open, legalize and reroute procedures of e2e1448 and
the return to the first search in 71cf2d1 changed no edit, no order and
no route.

Front stages from an empty folder
---------------------------------

A clean clone of 71cf2d1, with build/ a link to an empty folder, ran
``make global-route LEVEL=leeboard_tr6`` beside the build above (17:22 to
17:55 UTC, 33 minutes, slowed by the routes that shared the machine).
2_floorplan.odb, 3_pdn.odb, 4_scan.odb, 5_1_global_place.odb,
5_place.odb, 6_1_tree.odb, 6_cts.odb and 7_1_global_route.odb were each
byte for byte the development build's (equal sha256), and 1_synth.v
differed only in the checkout's folder in its source attributes. The
detailed route and the stages after it were not rerun from that clone.
Adding the times above and the closure pass's detailed route (64 minutes)
and Vt recovery (9 minutes), a release run reaches the final database in
about 3 h 45 min.

make signoff
------------

``make signoff LEVEL=leeboard_tr6 SIGNOFF_FLAGS=--record`` ran on that
database with the Makefile of 2c9a62f (uncommitted at the time, committed
unchanged there), 19:02 to 19:35 UTC, 33 minutes, exit status 0:

- Views in 8 minutes, each read back. The model comparison at eight ports,
  both corners, under model and sign-off conditions: every difference
  within 3 ps, the largest 0.38 ps (partner_out_valid, clock to output at
  SS); both bad models failed it. The feed points equal
  signoff/leeboard_tr6.power_sources.toml.
- ``signoff run signoff/leeboard_tr6.toml -j 8 --record`` beside the two
  groups of own checks: SIGNOFF PASS, 28 passed, not applicable frozen,
  antenna, rebuilt (no entry yet when it read the configuration), levels,
  faults and record (written by --record). Its longest check, routing,
  ended after 1,463 s. Setup +3.6 ps (func, SS), hold +6.9 ps (FF), worst
  clock-pin slew 46.3 ps at TT, IR drop 0.84%, power 68.547 mW (SRAMs
  49.958 mW), cell area 9,442.6 um2, wire 621,762 um, 0 router and 0 DRC
  violations.
- Layout group: the clock report missed port registers at FF (15.0 ps
  against 15) and leaf means at SS (25.9 ps against 25), exactly the two
  rows of signoff/pending, so ``make clock-report-open`` counted them open;
  every other clock target met (region skew 30.8 / 28.2 ps, insertion
  337.8 / 234.4 ps, SRAM lead -2.8 / -5.0 ps, gated share 88.1%). The clock
  ECO refused its two bad dumps. Layout report: SLVT 8.0%, outline as
  frozen, 1,255 of 3,751 M7 tracks reserved and none used, no signal above
  M7; it failed on the lower core. Scan hops: 183 registers, 0 over 10 um,
  and the check failed at 1 um. Port slack: partner outputs 17.7 ps,
  inputs 109.0 ps, equalizer outputs 167.2 ps, each at least 0 ps, and the
  check failed on both figures moved 0.1 ps below.
- Simulation group: scan shift through all 16 chains of the final netlist
  (938 cycles), reset simulation of the final netlist and of the RTL, dead
  logic 0 cells, sleep gap 5.261 mW (no bound at six taps, so not judged;
  the bound check failed at 1 mW), 4.5 GBd 65.656 mW (cells 32.812 mW,
  SRAMs 32.844 mW), and the level and table bad cases refused.
- Power split after the sign-off run (runs/tr6_power_split.rst): the
  standard cells' 18.589 mW and 9,442.6 um2 equal the sign-off figures;
  the short table failed it.

After the run, ``make views-update LEVEL=leeboard_tr6`` copied the five
committed views to views/2.0, five [[rebuilt]] entries went into
signoff/leeboard_tr6.toml, and ``signoff run --only rebuilt`` (its own
--out) passed 5 of 5. ``make clock-report-bad`` passed its nine bad cases,
the new one among them (a listed miss that both corners meet is refused).
``make clock-doc`` wrote the leeboard_tr6 part of doc/clock_report.rst from
a clock report on a clean clone of 2c9a62f over the same build folder.

Open
----

- The two clock rows of signoff/pending stay open; leeboard_tr6 is not
  signed off.
- No clean checkout has run the detailed route and the later stages at
  this commit, so the release run is the first to show that they repeat.

Trial: leaf-means aim of 17 ps
------------------------------

The second version's search with its resizes taken out, BUFx4 and BUFx2
pads only and a leaf-means aim of 17 ps (the aim that ``Second version``
in runs/tr6_clock_eco.rst left at 20 ps) ran as a trial in its own clone
and build folder, from the same Vt recovery and the same dumps (byte for
byte equal), with the flow's thread counts. It is not main's flow. A copy
of that script with its comments brought up to date and its dead resize
branches removed wrote a placed database byte for byte equal to the
trial's (sha256 08cc13146065dd48).

- Clock ECO: 27 edits (24 pads, 11 of them ahead of lane clusters, the
  pin move, two pads out), 528 nets rerouted; predicted port registers
  10.7 / 14.5 ps and leaf means 16.4 / 16.9 ps at SS / FF, SRAM lead -1.9 /
  -3.7 ps. The route passed at its second attempt (DRT-1231 on the same
  untouched pin as main's).
- Clock report on the clock ECO's routed database: leaf means 17.9 / 17.8
  ps, region skew 32.9 / 28.8 ps, port registers 8.8 / 14.9 ps, SRAM lead
  -2.8 / -5.0 ps, every target met.
- First timing ECO round: -7.9 / -10.7 ps on the clock ECO's extraction,
  repaired with 372 cells new, resized or moved (main's 269); its route
  stopped once with DRT-1231 on
  g_lane[9].u_lane/u_filter_i/product_m1[61]/SI, a net that the round did
  not touch, and passed at the second attempt. On its extraction: setup
  +10.3 ps, hold +6.1 ps (main's +3.5 / +7.7).
- Clock report on that round's routed database: leaf means 17.8 ps at SS
  and 18.5 ps at FF (met, against main's 25.9 ps at SS after both rounds),
  region skew 32.9 / 28.8 ps, SRAM lead -2.8 / -5.0 ps, port registers
  8.3 ps at SS and 15.3 ps at FF (missed, as on main).
- Second round: +10.3 / +6.1 ps, repaired to +16.4 ps with 10 cells
  changed, 175 nets rerouted, route clean. Final database sha256
  3619e3155a5b108e: setup +8.7 ps, hold +4.3 ps with the flow
  constraints.
- Clock report on the final database: every target met at both corners,
  port registers 9.2 ps at SS and 14.5 ps at FF, leaf means 18.5 / 18.7
  ps, region skew 33.1 / 28.8 ps, SRAM lead -2.8 / -5.0 ps, insertion
  335.1 / 234.3 ps, skew 46.8 / 40.8 ps, gated share 88.1%.

This is the fourth attempt at the port registers and the first at which
both open rows of signoff/pending are met on a final database. It is not
main's flow, and its views, sign-off figures and own checks are not those
of views/2.0 and the README. ``make signoff LEVEL=leeboard_tr6
SIGNOFF_FLAGS=--record`` on its build folder (22:14 to 22:45 UTC) ended
SIGNOFF FAIL with 27 checks passed and one failed, rebuilt, since
views/2.0 holds main's views: its abstract and both constraint files were
equal, and its Liberty models differed (789 entries at SS, 702 at FF, pin
capacitances among them). Setup +8.7 ps at SS, hold +3.2 ps at FF,
68.579 mW, 9,453.4 um2 of cells, 0 router and 0 DRC violations, clock-pin
slew 46.3 ps at TT; model comparison every difference within 3 ps. Every
own check passed, the clock report with every target met: scan shift
through 16 chains, reset simulation, scan hops 0 of 183 over 10 um, dead
logic 0 cells, partner outputs 56.0 ps and inputs 109.6 ps of setup slack
(main's 17.7 and 109.0 ps), equalizer outputs 167.2 ps, SLVT 8.0%, sleep
gap 5.280 mW, 4.5 GBd 65.692 mW.

Adoption
--------

Commit c6a0da8 made the trial main's flow: the cleaned copy of its script
became flow/clock_eco.tcl, the two Liberty models that ``make views``
wrote on the trial's build went to views/2.0 (its abstract and constraint
files were already equal to the committed ones), the trial's recorded figures to the leeboard_tr6
rows of runs/signoff.csv, and both clock rows left signoff/pending, which
now holds no row. The release run of c6a0da8 (runs/release_2.0.rst)
rebuilt all 21 databases of the trial's build folder byte for byte and
gave SIGNOFF PASS with every own check passing; the README and
doc/integration.rst give its figures.
