leeboard_tr: clock nets routed first, on M3 to M7
=================================================

Main's RTL (commit 1c23d15, unchanged since) at leeboard_tr, in a
development build (build/ a link to a folder outside the checkout), with
two changes to the flow: the flow constraints ask the partner outputs at
this level for 185 ps beyond their 485 ps outside delay, and the clock
nets are detail-routed first, alone, before every other net
(flow/clock_route.tcl). ``make LEVEL=leeboard_tr global-route`` ran from
22:39 to 23:18 UTC on eight cores, with the flow of commit 48c53fb (the
stages to global route are the same in 7397373). The studies of the clock
route below ran from scratch copies of flow/clock_route.tcl on the
global-route database, at 12 threads unless they say otherwise, and
``make LEVEL=leeboard_tr route`` at commit 7397373 ran from 00:08 UTC.
``make LEVEL=leeboard_tr final`` at commit 1d04e4c then ran the flow's
own route stage on the same global route from 02:13, beside a CI trial
on three other cores.

Global route
------------

.. list-table:: Stages (setup at SS and hold at FF with the flow constraints)
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 53,076 cells (the RTL's netlist is unchanged)
   * - placement
     - WNS +23.3 ps
   * - tree
     - WNS +12.2 ps, hold +6.9 ps; 806 hold buffers
   * - global route
     - WNS +3.2 ps, hold +6.8 ps (57 hold buffers); no overflow; 462
       clock nets routed again on M4 to M7

Partner outputs at global route: timed with the sign-off functional
constraints (485 ps outside delay) and placement parasitics, the worst
partner output keeps 231.8 ps of setup slack at SS (170 ps asked;
main's layout before this change kept 96.6 ps on its extraction). Its
path runs from u_loop/partner_out_error[15], whose QN inverter is now an
INVx2 in SLVT driving 11.2 fF (35.6 ps), to the port buffer place9696
(49.4 ps). This is not a routed figure: ``make port-slack`` judges the
final database.

The clock nets' own route
-------------------------

Each run routed the 462 clock nets with the guides of the 55,527 other
nets taken off for the run, and M4 given track patterns at the heights of
the M2 tracks (flow/clock_route.tcl, header).

.. list-table::
   :header-rows: 1

   * - Run
     - Layer range and guides
     - Result
   * - ``make route`` at 48c53fb
     - ``detailed_route -bottom_routing_layer M4 -top_routing_layer M7``
     - refused: DRT-0509, the option is deprecated and the router takes
       its range from set_routing_layers
   * - ``make route`` with the range set by set_routing_layers
     - M4 to M7, the global router's guides
     - DRT-0255 on clock nets in the first iteration (15 when the run was
       stopped), each a pin of a router worker on M3 that the range cannot
       reach
   * - scratch
     - M4 to M7, guides below M4 moved up to M4
     - stopped after the first iteration with 39 DRT-0255
   * - scratch
     - M4 to M7, guides below M4 taken off
     - stopped with 39 DRT-0255, the last three on the same nets as in
       the run before
   * - scratch
     - M4 to M7, guides below M4 taken off and M4 and M5 guides added over
       each pin's cell and the span to the net's nearest guide
     - stopped with 39 DRT-0255, the last three on the same nets
   * - scratch, 23:43 to 00:02
     - M3 to M7, guides as in the run before
     - clean in 16.5 min of routing (peak 17.3 GB); 120.4 um below M4
       away from pin access in 145 of 462 nets, all on M3 (378 segments,
       longest 2.3 um; 100 segments, 86.8 um, touch a pin of their net;
       271 segments are under 300 nm)
   * - ``make route`` at 7397373, clock step
     - as in the run before
     - the same: clean, 145 nets with 120.414 um

With the range M3 to M7 no clock wire lies on M2 beyond the vias that
climb from each pin. Most segments left on M3 are short (271 of 378 under
300 nm, most of them touching no pin), as a step from one M4 track to
another through M3 would be; that reading comes from their lengths and
was not traced in the layout.

The route after it
------------------

In the route stage of 7397373, flow/route.tcl then routed every other net
beside these clock wires, from 00:28 UTC at 12 threads: the first
iteration ended with 16,606 violations (22.3 min), the second with 2,580
(29.8 min), the third with 1,626 (16.7 min), and the fourth stopped at
01:40 with DRT-0255 on five clock nets (clock_segment_6_out,
clock_segment_1_out, clknet_1_1__leaf_clock_segment_2_out,
clknet_0_clock_segment_12_out, clknet_0_clock_leaf_driver_4_out). Each
was a clock net that the router had ripped up near a violation and could
not join again to the part of its own wire left on M4 at the heights of
the M2 tracks, which lie off the platform's tracks once the clock run has
put them back. So a route stage cannot start from the clock nets' own run
with added tracks, and routing the clock nets first does not meet the
target of none either: it left 120.4 um before the other nets were routed.
Commit 1d04e4c took the run out of the route stage again, and commit
76e6c91 keeps it as ``make clock-first-route`` (scripts/clock_first_route.tcl),
which no stage reads.

A copy of the run without the added M4 tracks (range M3 to M7, three
threads on three other cores beside the route) had reached a fifth of its
first iteration after an hour and was stopped; it gave no figure.

The route stage of 1d04e4c
--------------------------

The flow's route stage, with no clock run ahead of it, on the same global
route: 0 violations after 55 min (52 min in the router, peak 23.4 GB);
its first iteration ended with 14,748 violations in 13.8 min, against
16,606 in 22.3 min beside the clock nets' own wires. The Vt recovery then
swapped 10,273 cells (SLVT from 29.0% to 10.3%) at setup +2.5 ps and hold
+0.1 ps with the flow constraints.

On the routed database (7_route.odb, before the Vt recovery) and its
extraction, scripts/partner_slack.tcl gives the partner outputs 224.6 ps
of setup slack at SS with the sign-off functional constraints (170 ps
asked; worst path as at global route, u_loop/partner_out_error[15], INVx2
over 11.5 fF, 34.5 ps, then place9696, 49.1 ps), the partner inputs 9.4 ps
and the equalizer outputs 194.6 ps. ``make clock-low-wire`` on the same
database finds 452.0 um of clock wire below M4 away from pin access: M2
91.3 um in 101 nets (longest 1.3 um), M3 360.7 um in 228 nets (longest
2.7 um), 379.4 um of it touching a pin of its own net.

The clock ECO followed from 03:13 (3 edits, 3 pads; its route clean at
the first attempt at about 04:05). Its extraction, the two timing rounds
and the final stage were still to run when this record was written, so
there is no final database, no ``make port-slack`` and no sign-off run of
this flow yet.
