leeboard_tr: main's layout
==========================

Main's RTL with every repair made after release 2.0 (the RTL of commit
1c23d15, unchanged since), taken on from the global-route database of
runs/tr_main_global_route.rst with ``make LEVEL=leeboard_tr final`` at the
committed thread counts in a development build (build/ a link to a folder
outside the checkout), from 05:44 to 09:31 UTC, then the parts of
``make signoff`` after the final database, one by one from a script
(views, views-update into views/1.2, feed points, ``make signoff-run
SIGNOFF_FLAGS=--record``, views-compare and its bad case, power split and
its bad case, and ``make -k -j2 signoff-layout-checks
signoff-simulation-checks`` beside them), then ``make clock-low-wire`` and
``make clock-doc``. ``make signoff`` itself was not run as one command.
A CI trial on three other cores and a study route (below) shared the
machine during the route. final.odb sha256 167b3b7951b398a4.

.. list-table:: Stages (setup at SS and hold at FF with the flow constraints)
   :header-rows: 1

   * - Stage
     - Wall time (stage stamps)
     - Result
   * - route
     - 82 min (router 79 min)
     - 0 violations, 356,523 um; release 1.1's flow took 43 min
       (runs/release_1.1.rst)
   * - Vt recovery
     - 6 min
     - setup +8.3 ps, hold -0.8 ps after the swaps, repaired by the rounds
       below
   * - clock ECO (first at this level)
     - 43 min
     - 2 edits, 2 pads, 34 nets rerouted; route clean at its first
       attempt
   * - eco (first timing round)
     - 42 min
     - repair to +10.1 / +8.0 ps, 125 cells new, resized or moved, 1,419
       nets rerouted, route clean at its first attempt; +9.5 / +8.0 ps on
       its extraction
   * - eco2 (second round)
     - 50 min
     - repair to +17.9 / +8.0 ps, 3 cells, 81 nets rerouted, route clean at
       its first attempt
   * - final
     - 4 min
     - setup +18.3 ps, hold +8.0 ps

Sign-off
--------

``signoff run signoff/leeboard_tr.toml --record``: SIGNOFF PASS, 29 checks
passing (frozen, antenna, levels and faults not applicable; record not
compared, since --record wrote this run's 17 figures to runs/signoff.csv
in place of release 1.1's). Setup +21.9 ps, hold +7.8 ps, power 77.27 mW,
of it 17.12 mW in standard cells, cell area 6,277.1 um2, 53,076 cells at
synthesis, 356,590 um of wire, relock 1,400 cycles and first output 22
cycles after the wake in the sign-off bench. The release 1.1 goals of
signoff/leeboard_tr.toml (17.3 mW, 79.4 mW, 6,700 um2, +10 / +4 ps) hold.

Views: the abstract equals views/1.0.1/leeboard_tr.lef byte for byte, so
the layout is still a drop-in for the outline, pins and reserve; both
Liberty models differ from views/1.1 and both mode SDCs equal them; feed
points equal signoff/power_sources.toml; the model comparison's largest
difference is 0.30 ps (runs/model_comparison.rst).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, SS / FF
     - insertion 281.9 / 191.2, skew 33.5 / 27.7, trunk 119.6 / 78.6,
       gate matching 5.4 / 3.6, worst region 28.1 / 20.4, leaf means
       17.4 / 14.1, SRAM lead -2.0 / -2.4, port registers 6.9 / 11.8 ps,
       gated 81.5%; clock wire below M4 away from pin access 508.1 um in
       267 of 462 clock nets: missed, listed in signoff/pending
   * - make clock-low-wire
     - M2 94.6 um, M3 413.5 um; 416.9 um touches a pin of its own net,
       182.0 um lies wholly inside its net's guides; longest piece 3.8 um
   * - layout report
     - pass; SLVT 10.2%, core 51.95% used, M7 reserve free
   * - scan shift, scan hops
     - 16 chains, 670 cycles; 176 output-port registers, none failing
   * - reset X, netlist and RTL; dead logic
     - pass; 0 cells
   * - sleep gap, half-rate power
     - 5.190 mW at TT (bound 5.361 mW); half-rate check and its bad case
       pass
   * - port slack
     - FAIL: partner outputs 96.6 ps against 170 ps (1.0.1: 178.7 ps),
       partner inputs 24.6 ps, equalizer outputs 176.7 ps; listed in
       signoff/pending
   * - each check's bad case
     - failed as it must

The partner output miss: the worst path starts at
u_loop/partner_out_error[8], whose QN inverter (INVx1) drives 13.7 fF with
a 215.6 ps slew and then the port buffer place9688 (BUFx4), 210.8 ps from
the flop's output to the port; that register's scan hop is 2.6 um, so the
load is not its chain. The route of the wire was not inspected and no
repair was laid out. At leeboard_tr6 the same outputs must keep only 0 ps,
since that level replaces no release.

Clock wire below M4: a study
----------------------------

The steps of ``make clock-alone-route`` were run first from a scratch copy
of its script, on three threads from 06:00 to 07:53 UTC: the clock nets
alone detail-routed from this run's global-route database, with the guides
of all 55,575 other nets taken off, so that no signal wire competes for the
tracks. The 460 clock nets routed clean and left 485.7 um below M4 away
from pin access (M2 117.1 um, M3 368.6 um, longest piece 2.2 um; 422.9 um
touching a pin of its net). With every signal net routed too, this run
left 508.1 um. So the wire below M4 comes from the router's own pin
access of the clock pins, not from congestion, and routing the clock nets
first, which this stood for, would remove about 4% of it. This is the
third approach after routing every clock net again on M4 to M7 after
global route and after each ECO reroute, and none of the three meets the
target of none. ``make LEVEL=leeboard_tr clock-alone-route``,
committed afterwards, was then run on the same three cores from 08:42 and
gave the same figures (460 nets routed clean, M2 117.1 um in 143
segments, M3 368.6 um in 454).

What this run shows
-------------------

Main's RTL at leeboard_tr passes signoff run on its own layout with the
release 1.1 goals met, and its abstract is still a drop-in for 1.0.1. Two
own checks fail: clock wire below M4 and the partner output slack that a
drop-in for 1.0.1 must keep. It has had no release run; release 1.1
(commit 8d98d98) remains the signed-off release of this level.
