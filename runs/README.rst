Runs
====

Each row is one run that reached a stage. WNS and TNS are setup slack at SS
with the flow constraints (5% OCV, 10% on the SRAMs, 27 ps uncertainty,
ideal clocks before the tree). Area is standard-cell area from the stage's
own report.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, TAPS 4
     - synthesis
     -
     -
     -
     -
     -
     - 8,139
     - first_synthesis.rst
   * - placement, TAPS 3
     - detailed placement
     - -18.3
     - -49.0
     - not timed
     - not run
     - not run
     - 6,520 at synthesis
     - placement.rst
   * - placement, TAPS 3, detector fix
     - detailed placement, global route
     - -5.7
     - -6.3
     - not timed
     - 0
     - not run
     - 6,520 at synthesis
     - placement.rst
   * - placement, gate cluster and scan chains
     - detailed placement, global route
     - -0.6
     - -0.7
     - not timed
     - 0
     - not run
     - not reported
     - clock_tree.rst
   * - first tree, LVT clock cells
     - clock tree (stopped)
     - -62.5
     - not read
     - not repaired
     - not run
     - not run
     - not reported
     - clock_tree.rst
   * - tree with SLVT trunk (c763bae)
     - clock tree, global route, detailed route (lost at fill)
     - -14.0
     - -125.4
     - +1.5 at FF
     - 0
     - 0, database lost
     - not reported
     - routing.rst
   * - tree with a pad on every leaf (3fc3512)
     - clock tree, global route
     - -8.0
     - -116.1
     - +1.3 at FF
     - 0
     - not run
     - not reported
     - routing.rst
   * - same, routed, Vt recovery, whole sign-off
     - GDS, signoff run
     - +3.7
     - 0
     - -8.5 at FF (shift), -6.1 (func)
     - 0
     - router 0; signoff drc fails on lost patches
     - 7,062 cells (signoff)
     - signoff.rst
   * - fourth tree: clusters of 20, SRAM clock buffers, ECO (e7a73c5)
     - GDS, signoff run
     - +0.6
     - 0
     - +3.1 at FF (func and shift)
     - 0
     - router 0; signoff drc, routing, lvs pass
     - 7,059 (signoff)
     - clock_tree.rst, routing.rst, signoff.rst
   * - repair margins, scan chains by clock region (dc21c66), scratch folder
     - global route
     - -2.0
     - -2.0
     - +6.6 at FF (estimated)
     - 0
     - not run
     - not reported
     - closure.rst
   * - clean-checkout rebuild, ECO setup margin (16980b0, make signoff at 142df39)
     - GDS, views, signoff run
     - +12.9
     - 0
     - +6.9 at FF (func and shift)
     - 0
     - router 0; signoff drc, routing, lvs pass
     - 7,055 (signoff)
     - rebuild.rst, closure.rst, signoff_paths.rst
   * - release 1.0 run: fresh clone of a8c485b, empty build folder, make signoff SIGNOFF_FLAGS=--release
     - GDS, views, model comparison, signoff run --release
     - +12.9
     - 0
     - +6.9 at FF (func and shift)
     - 0
     - router 0; signoff drc, routing, lvs pass
     - 7,055 (signoff)
     - release.rst, model_comparison.rst
   * - release 1.0.1 scan ECO: eco/scan_eco.tcl (d13dcc6) on the release 1.0 final.odb, make signoff-scan-eco, signoff run of leeboard_tr-scan_eco
     - metal-only ECO, views, signoff run
     - +12.9
     - 0
     - +4.4 at FF (func and shift)
     - 0
     - router 0 after 6 passes; signoff drc, routing, lvs pass
     - 7,055 (no cell changed)
     - scan_eco.rst
   * - release 1.0.1 run: fresh clone of 07e6867, empty build folder, make signoff SIGNOFF_FLAGS=--release (1.0, then the scan ECO, both configurations)
     - GDS and views of 1.0 and 1.0.1, signoff run --release of both
     - +12.9
     - 0
     - +6.9 (1.0), +4.4 (1.0.1) at FF
     - 0
     - router 0 in both; signoff drc, routing, lvs pass
     - 7,055 (no cell changed by the ECO)
     - release_1.0.1.rst
   * - release 1.1 trials from placement to global route: placer's buffers undone, every gate below x1 allowed, xp25 and xp33 kept out, BUFx6f leaf drivers (power_area.rst)
     - placement, tree, global route
     - +1.8 to -11.7 after global route
     - 0 to -28.4
     - +3.1 to +7.4 (flow)
     - 0
     - not run
     - 5,764 to 6,930 at placement, 5,945 to 6,254 after global route
     - power_area.rst
   * - release 1.1, run B: the flow of 09bcdd9 with the RTL of 493dc02, development build, signoff run --record
     - GDS, views, signoff run
     - +10.8 (signoff)
     - 0
     - +5.3 at FF (shift)
     - 0
     - router 0; signoff drc, routing, lvs pass; rebuilt failed (Liberty models not yet committed), dead logic 53 cells
     - 6,081 (signoff)
     - power_area.rst
   * - release 1.1, run C: the flow of 93cdb04 with the RTL of fe6085a (NCO fix), development build
     - timing ECO, stopped
     - +2.4 before the ECO, +16.9 after its repair
     - 0
     - +8.0 after the ECO's repair (flow)
     - 0
     - router 0 after the detailed route; the ECO's reroute stopped with DRT-1231 on u_output/eq_data_i[39]/SE in three attempts
     - not measured
     - power_area.rst
   * - release 1.1, run C continued with the flow of a66c909: ECO route with the DRT-1231 retry, second ECO round; signoff run --record
     - GDS, views, signoff run
     - +9.5 after the first ECO round, +18.2 after the second (signoff +18.2)
     - 0
     - +8.4 at FF (signoff)
     - 0
     - router 0 in both rounds; SIGNOFF PASS, 29 checks; own checks failed on the layout report's 52% rule and the 4.5 GBd window's X, both fixed
     - 6,162 (signoff)
     - power_area.rst
   * - release 1.1: clean clone of 8d98d98, make signoff SIGNOFF_FLAGS=--release, 3 h 4 min
     - GDS, views, signoff run, own checks
     - +18.2 (signoff)
     - 0
     - +8.4 at FF (signoff)
     - 0
     - router 0 in the route and both ECO rounds; SIGNOFF PASS, 30 checks; every own check passes; final.odb byte for byte run C's
     - 6,162 (signoff)
     - release_1.1.rst
   * - leeboard_tr6 synthesis, TAPS 6, RTL of afb2a61
     - synthesis
     -
     -
     -
     -
     -
     - 8,591 (81,585 cells)
     - tr6_synthesis.rst
   * - leeboard_tr6 placement, filter strips 18.9 um
     - detailed placement
     - -165.7
     - -2,843.1
     - not timed
     - not run
     - not run
     - not measured
     - tr6_first_pass.rst
   * - leeboard_tr6 placement, filter strips 27 um, setup repaired again after legalization
     - detailed placement, trial global route
     - +23.2
     - 0
     - not timed
     - 0
     - not run
     - not measured
     - tr6_first_pass.rst
   * - leeboard_tr6 first full pass: the flow of 61da40a on the RTL of afb2a61, clock tree to GDS, signoff run whole
     - GDS, signoff run, own checks
     - +5.9 after the route, -38.9 after the first ECO round's route, +14.3 final (signoff +14.3)
     - 0
     - +6.7 at FF (signoff)
     - 0
     - router 0 in the route and both ECO rounds; SIGNOFF FAIL, 26 checks passed, crossings (entry added since), electrical (3 pins) and record (no row) failed; a second whole run with the entry and --record passed 27 and failed electrical; own clock report missed region skew and port-register spread
     - 9,414 (signoff)
     - tr6_first_pass.rst
   * - leeboard_tr6 closure: output buffers at the pins, capacitance margin, eight clock tree trials on the first pass's global placement
     - clock tree, global route
     - +19.1 after the tree, -0.7 after global route
     - not measured
     - +6.1 after the tree, -3.1 after global route (both at FF, flow)
     - 0
     - not run
     - not measured
     - tr6_closure.rst
   * - leeboard_tr6 closure pass: the flow of 1088926 (tree), route to GDS, second ECO round kept without a route
     - GDS, own checks, signoff run
     - -7.9 after the route, +17.5 after the first ECO round's route (final)
     - not measured
     - -2.3 after the route, +7.7 after the first ECO round's route (flow, FF)
     - 0
     - router 0 in the route and the first ECO round; the second round's unneeded route repeated 82 spacing violations and was stopped; own clock report missed region skew 36.8 ps and port registers 16.7 ps
     - not measured
     - tr6_closure.rst
   * - leeboard_tr6 clock ECO pass: the flow of de22ec7 from the closure pass's Vt recovery, clock ECO routed, two timing ECO rounds, signoff run whole
     - GDS, signoff run, own clock report
     - -7.9 after the clock ECO's route, +3.5 after the first round's route, +3.6 final (signoff +3.6)
     - not measured
     - -8.4 after the clock ECO's route, +7.7 after the first round's route (flow, FF); +6.9 (signoff)
     - 0
     - router 0 in all three routes (the clock ECO's second attempt, after DRT-1231); SIGNOFF FAIL, 28 passed, clocks failed only on its stale pending row (removed; --only clocks then passed); own clock report met region skew (30.8 ps) and missed leaf means (25.9 ps at SS) and port registers (15.0 ps at FF)
     - 9,443 (signoff)
     - tr6_clock_eco.rst
   * - leeboard_tr6 release candidate: main's flow from the closure pass's Vt recovery (clock ECO, two timing ECO rounds), make signoff --record; a clean clone rebuilt synthesis to global route
     - GDS, views/2.0, make signoff whole
     - +3.6 final (signoff +3.6)
     - not measured
     - +6.9 (signoff)
     - 0
     - router 0; final.odb byte for byte the clock ECO pass's; SIGNOFF PASS, 28 checks; own checks pass but port registers (15.0 ps at FF) and leaf means (25.9 ps at SS), both listed open; rebuilt 5 of 5
     - 9,443 (signoff)
     - tr6_release_candidate.rst
   * - leeboard_tr6 clock ECO with a leaf-means aim of 17 ps (search of the second version without resizes), trial from the same Vt recovery, make signoff --record; adopted as main's flow at c6a0da8
     - GDS, views, make signoff whole
     - +10.3 after the first round's route, +8.7 final (signoff +8.7)
     - not measured
     - +6.1 after the first round's route, +4.3 final (flow, FF); +3.2 (signoff)
     - 0
     - router 0 in all three routes (DRT-1231 retries in the clock ECO's and the first round's); SIGNOFF FAIL, 27 passed, rebuilt failed against the first version's views/2.0 (replaced); every own check passes, the clock report with every target met (port registers 9.2/14.5 ps, leaf means 18.5/18.7 ps)
     - 9,453 (signoff)
     - tr6_release_candidate.rst
   * - release 2.0: clean clone of c6a0da8, make signoff LEVEL=leeboard_tr6 SIGNOFF_FLAGS=--release, 5 h 13 min
     - GDS, views, signoff run, own checks
     - +8.7 (signoff)
     - 0
     - +3.2 at FF (signoff)
     - 0
     - router 0 in all four routes (DRT-1231 retries in the clock ECO's and the first round's); SIGNOFF PASS, 29 checks; every own check passes, every clock target met; all 21 databases byte for byte the trial's
     - 9,453 (signoff)
     - release_2.0.rst
   * - repairs after release 2.0, first version (dp and shift as two operands), make LEVEL=leeboard_tr6 global-route
     - global route
     - -23.4 (u_nco/g_candidate[6].varying[21])
     - not recorded
     - -1.8
     - 0
     -
     - not recorded
     - tr6_repairs_trial.rst
   * - repairs after release 2.0, second version (dp and shift merged by an OR)
     - global route
     - -12.9 (u_ted/power[34])
     - not recorded
     - +2.4
     - 0
     -
     - not recorded
     - tr6_repairs_trial.rst
   * - leeboard_tr, main's RTL with the repairs after release 2.0, make LEVEL=leeboard_tr global-route
     - global route
     - +10.0
     - 0
     - +6.8
     - 0
     -
     - not recorded
     - tr_repairs_trial.rst
   * - leeboard_tr6, main's layout with the repairs after release 2.0, make signoff LEVEL=leeboard_tr6 (development build at f5108f5)
     - sign-off: SIGNOFF PASS at the second run, after the first failed the record on release 2.0's figures; dead logic failed, 1 cell
     - +10.9 (sign-off +10.9)
     - 0
     - +6.7 (sign-off +3.2, shift)
     - 0
     - 0
     - 9,618
     - tr6_repairs_layout.rst
   * - leeboard_tr6, main's layout without the asleep output, make LEVEL=leeboard_tr6 final and the parts of make signoff after its views (development build at 0877361)
     - sign-off: SIGNOFF PASS; clock report open on port registers at FF (15.2 ps) and clock wire below M4
     - +15.4 (sign-off +15.4)
     - 0
     - +5.1 (sign-off +6.9, shift)
     - 0
     - 0
     - 9,601
     - tr6_main_layout.rst
   * - leeboard_tr6, main's RTL with the loop-gain repair, make LEVEL=leeboard_tr6 final (development build at 1c23d15; started again from the clock ECO) and the parts of make signoff after the final database
     - sign-off: SIGNOFF PASS (record written, not compared); clock report open on clock wire below M4
     - +13.3 (sign-off +13.3)
     - 0
     - +7.0 (sign-off +8.6)
     - 0
     - 0
     - 9,677 (sign-off cell area)
     - tr6_loop_gain_layout.rst
   * - leeboard_tr, main's RTL with the loop-gain repair, make LEVEL=leeboard_tr global-route (development build at 1c23d15)
     - global route
     - +8.9
     - 0
     - +5.9
     - 0
     - not run
     - not recorded (53,096 cells at synthesis)
     - tr_main_global_route.rst
   * - leeboard_tr, main's RTL, make LEVEL=leeboard_tr final from the global route above and the parts of make signoff after the final database (development build)
     - sign-off: SIGNOFF PASS (record written, not compared); own checks fail on clock wire below M4 (508.1 um) and partner output slack (96.6 ps against 170)
     - +18.3 (sign-off +21.9)
     - 0
     - +8.0 (sign-off +7.8)
     - 0
     - 0
     - 6,277 (sign-off cell area)
     - tr_main_layout.rst
   * - leeboard_tr, main's RTL and flow with the partner output margin, make LEVEL=leeboard_tr global-route (development build at 48c53fb)
     - global route
     - +3.2
     - 0
     - +6.8
     - 0
     - not run
     - not recorded (53,076 cells at synthesis)
     - tr_clock_route.rst
   * - leeboard_tr, the same global route, route stage of 7397373 with the clock nets routed first on M3 to M7
     - detailed route: stopped in its fourth iteration with DRT-0255 on five clock nets
     - not timed
     - not timed
     - not timed
     - 0
     - 1,626 after the third iteration
     - not recorded
     - tr_clock_route.rst
   * - leeboard_tr, the same global route, make LEVEL=leeboard_tr final at 1d04e4c (development build), to the Vt recovery
     - Vt recovery (later stages still running)
     - +2.5
     - 0
     - +0.1
     - 0
     - 0
     - not recorded
     - tr_clock_route.rst
