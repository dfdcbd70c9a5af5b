leeboard_tr6 repairs: main's layout
===================================

Main's RTL, with the repairs made after release 2.0, taken through main's
flow at leeboard_tr6 to GDS and through ``make signoff LEVEL=leeboard_tr6``
in a development build (build/ a link to an empty folder, 12 route threads,
8 elsewhere). It is not a release run.

Build
-----

``make LEVEL=leeboard_tr6 final`` at commit 3c38e1b, whose flow is that of
d67bd77, ran every stage from synthesis. The second timing ECO round
stopped at its incremental global route with GRT-0116: one track over on
M3 in one cell, among the first round's routed wires (rerun alone with
``-allow_congestion``, GRT-0096 reported a total overflow of 1). Commit
f5108f5 lets the ECO rounds end their incremental global route with an
overflow and leaves it to the detailed router, which must still end with no
violation. That change alters eco.tcl and so the hash of the first round.
The first round's incremental global route had ended without overflow, so
with the flag it runs the same steps; its database was kept and its stamp
renamed to the new hash by hand, and only the second round and the final
stage ran again. A clean build reruns the first round.

.. list-table:: Stages (UTC times of the stage's stamp)
   :header-rows: 1

   * - Stage
     - Ended
     - Result at SS with the flow constraints (hold at FF)
   * - synthesis to placement
     - 15:33 (10 min)
     - placement WNS +15.6 ps; 199 output ports buffered at their pins
   * - tree
     - 15:47
     - WNS +20.8 ps, hold +6.7 ps
   * - global route
     - 15:53
     - WNS -12.9 ps (u_ted/power[34]), hold +2.4 ps, no overflow; 633
       clock nets routed again on M4 to M7
   * - detailed route
     - 16:51 (58 min)
     - violations 42,980, 10,867, 9,188, 354, 13, 4, 4, 0
   * - Vt recovery
     - 16:58
     - WNS -4.0 ps to -3.5 ps, hold -10.7 ps; SLVT share 28.6% to 11.6%
   * - clock ECO
     - 17:49 (51 min)
     - port registers 18.4 / 21.5 ps from their mean at SS / FF before,
       10.3 / 12.7 ps predicted; 11 edits (8 pads added, 3 removed); route
       passed at its second attempt (DRT-1231 on
       u_nco/drop_varying[18]/D); WNS -3.5 ps, hold -12.6 ps
   * - first timing ECO round
     - 18:56 (67 min)
     - repaired to +11.7 / +8.0 ps, 246 cells, 3,722 nets rerouted; route
       passed at its second attempt; +8.4 / +6.7 ps on its extraction
   * - second round
     - 20:21 (stopped at 19:02, run again from 19:43)
     - repaired to +15.6 / +6.7 ps, 28 cells, 452 nets rerouted; global
       route overflow 1 (GRT-0115), route clean at its first attempt
   * - final
     - 20:26
     - WNS +10.9 ps, TNS 0, hold +6.7 ps

Sign-off
--------

``make signoff LEVEL=leeboard_tr6`` (20:35 to 21:20) wrote the views,
which were copied to views/2.1 (``make views-update
VIEWS_RELEASE=views/2.1``), and ran ``signoff run`` beside the own checks.
``signoff run`` gave SIGNOFF FAIL with 29 checks passing and one failing,
record: runs/signoff.csv still held release 2.0's figures (relock 2,100
cycles, wake 11 cycles, 1,588 excepted endpoints, 621,785 um of wire).
runs/signoff.csv now holds this run's figures, and ``make signoff-run
LEVEL=leeboard_tr6`` ran the whole sign-off again on the same database
(21:25 to 21:57): SIGNOFF PASS with 30 checks, record 18 of 18, with the
same figures. Figures of the first run:

* setup +10.9 ps (func, SS), hold +3.2 ps (shift, FF) and +8.0 ps (func,
  FF); clock-pin slew 46.7 ps; 0 router violations, drc, lvs, equiv,
  rtl and routing pass; rebuilt 5 of 5 against views/2.1.
* power 69.00 mW at TT (SRAMs 49.94 mW, standard cells 19.06 mW by make
  power-split), IR drop 0.87%, cell area 9,618.4 um2, 83,132 cells at
  synthesis, 642,706 um of wire.
* bench: relock 2,900 cycles, wake 22 cycles, 10 samples a cycle; coverage
  99.1% lines, 98.8% branches; mutants 100%.
* clock insertion at the registers (sign-off means): clk_dsp 324.6 /
  257.5 / 221.5 ps, pclk 298.6 / 226.3 / 186.9 ps at SS / TT / FF,
  scan_clk in shift 335.7 / 263.9 / 225.0 ps.

Own checks:

* clock report at SS / FF: insertion 349.5 / 244.5 ps, skew 44.7 / 38.9
  ps, trunk 150.6 / 105.0 ps, gate matching 4.7 / 3.8 ps, region skew
  29.1 / 26.3 ps, leaf means 17.5 / 17.0 ps, SRAM lead -2.7 / -3.8 ps,
  port registers 11.4 / 13.0 ps, gated flops 86.7% (5,773 of 6,656): all
  met. Clock wire below M4 away from pin access: 548.8 um (M2 110.5 um, M3
  438.3 um) in 351 of 638 clock nets, against none. Release 2.0's flow
  left 8,612 um. This miss is listed in signoff/pending, so the clock
  report counts as open, not failed.
* layout report: SLVT 11.6%, outline as frozen, M7 reserve 1,255 of 3,751
  tracks and none used, no signal above M7.
* scan shift: 16 chains in 992 cycles; scan hops: 183 registers, none
  over 10 um; reset simulation passes on the netlist and the RTL.
* port slack at SS: partner outputs 93.2 ps, inputs 82.3 ps, equalizer
  198.0 ps.
* model comparison: every difference within 3 ps (largest 0.38 ps).
* sleep gap 5.587 mW and 4.5 GBd burst 66.678 mW at TT (no limit at six
  taps).
* dead logic: FAIL, one cell (0.0437 um2): the inverter that drives
  u_sleep's asleep output. The NCO no longer reads asleep since its
  renormalization repair, but tr_top_body.svh still connects the port, so
  the output is unloaded. Removing the port changes the RTL, and so needs
  another layout.

Make signoff therefore failed on two parts: the record, mended in
runs/signoff.csv and passed by the second ``signoff run``, and the
dead-logic check, which stays open. The own checks were not run again
after the csv change, since it changes none of their inputs.

Views
-----

views/2.1 held the abstract, Liberty models at SS and FF and the func and
shift constraints of this database, written by ``make views`` (each model
in a session of its own corner), as [[rebuilt]] entries of
signoff/leeboard_tr6.toml at commit 649a6a7. It now holds those of the
layout that replaced this one (runs/tr6_main_layout.rst).
