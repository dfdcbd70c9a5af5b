leeboard_tr6: main's RTL with the loop-gain repair, to the clock ECO
=====================================================================

Main's RTL at commit 1c23d15 (loop sums of about 3 e, GAIN0 reset 0x0605)
taken through main's flow at leeboard_tr6 in a development build (build/ a
link to a folder outside the checkout, 12 route threads, 6 for the tree and
global route, 8 elsewhere), ``make LEVEL=leeboard_tr6 final`` from
synthesis. The run had not passed the clock ECO's route when the working
session ended, so it has no final database, views or sign-off run. It is
recorded for what it showed up to there. An earlier start of the same
command at the commit before was stopped in the tree stage when the reset
gains changed (runs/relock_tail.rst).

.. list-table:: Stages (UTC times of the stage's stamp)
   :header-rows: 1

   * - Stage
     - Ended
     - Result at SS with the flow constraints (hold at FF)
   * - synthesis to placement
     - 15:38 to 15:50
     - placement WNS +21.1 ps
   * - tree
     - 16:12
     - WNS +21.0 ps, hold +2.7 ps
   * - global route
     - 16:24
     - WNS +3.7 ps, hold -2.3 ps, no overflow
   * - detailed route
     - 18:22 (1 h 54 min, against 55 min for the layout of
       runs/tr6_main_layout.rst; the cause was not traced)
     - violations 43,533, 9,934, 8,383, 365, 19, 0; 642,321 um of wire;
       peak 35.5 GB
   * - Vt recovery
     - 18:34
     - before the swap on extracted wires: WNS -73.8 ps, hold -7.8 ps;
       16,298 cells swapped, SLVT share 29.95% to 10.95%, slack unchanged
   * - clock ECO
     - not ended
     - port registers 18.8 / 22.6 ps from their mean at SS / FF before,
       9.0 / 14.0 ps predicted; 16 edits, 13 pads added, 3 pads taken out
       of port runs (clock_segment_4 to 6); its detailed route was still
       running when the run was ended at 20:12

The routed setup misses before the Vt recovery, read with report_checks
on 7_route.odb and its SPEF (flow constraints, SS): u_apb/response_data[11]
and [10] at -73.8 and -73.7 ps, through the register read multiplexer of
u_apb (BUFx3 placement buffers and OAI gates in a chain from a 25-load
decode), and u_window_q/start_p2[22] at -8.8 ps; the next endpoint had
+6.4 ps. These are the paths that the timing ECO rounds after the clock
ECO repair; at global route the same design had +3.7 ps.

What this run shows: with the loop-gain repair, leeboard_tr6 routes
globally without overflow at +3.7 ps setup and -2.3 ps hold (the layout of
runs/tr6_main_layout.rst had -18.6 and +5.5 ps there), detailed routing
ends clean, and the clock ECO's plan predicts the port registers at FF
1 ps inside the 15 ps target. Whether the final database meets every
target is not known.
