leeboard_tr6: main's RTL with the loop-gain repair
==================================================

Main's RTL at commit 1c23d15 (loop sums of about 3 e, GAIN0 reset 0x0605)
taken through main's flow at leeboard_tr6 in a development build (build/ a
link to a folder outside the checkout, 12 route threads, 6 for the tree and
global route, 8 elsewhere), ``make LEVEL=leeboard_tr6 final`` from
synthesis. The first start ran to the clock ECO's route and was ended at
20:12 UTC with the working session. The same command then started again at
20:55 on the same build, from the clock ECO, since the stamps of every
stage through the Vt recovery matched (later commits changed only
documents and run records). An earlier start of the same command at the
commit before was stopped in the tree stage when the reset gains changed
(runs/relock_tail.rst).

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
   * - clock ECO (second start)
     - 00:17 (3 h 22 min)
     - port registers 18.8 / 22.6 ps from their mean at SS / FF before,
       9.0 / 14.0 ps predicted; 16 edits, 13 pads added, 3 pads taken out
       of port runs (clock_segment_4 to 6). The route passed at its third
       attempt: the first two stopped with DRT-1231 at the start of the
       third iteration, each after about 62 min, on
       u_ted/power[63]/D and then on
       g_lane[2].u_lane/u_filter_i/valid_ws/D, flops that the ECO did not
       touch and had not swapped; the third, with both nets rerouted
       whole, went 860, 131, 3, 0 violations in 59 min. On its
       extraction: WNS -74.0 ps, hold -12.7 ps
   * - first timing ECO round
     - 01:42 (1 h 25 min)
     - 2 cells resized and 13 buffers for 11 slew misses, 19 Vt swaps, 192
       hold buffers: +10.2 / +8.0 ps before its route; 227 cells new,
       resized or moved, 3,659 nets rerouted; route clean at its first
       attempt in 1 h 14 min (15,016, 1,942, 1,225, 89, 5, 5, 0); +9.9 /
       +3.3 ps on its extraction
   * - second round
     - route running at 01:58
     - repaired to +15.9 / +7.0 ps, 5 cells new, resized or moved, 151
       nets rerouted

The routed setup misses before the Vt recovery, read with report_checks
on 7_route.odb and its SPEF (flow constraints, SS): u_apb/response_data[11]
and [10] at -73.8 and -73.7 ps, through the register read multiplexer of
u_apb (BUFx3 placement buffers and OAI gates in a chain from a 25-load
decode), and u_window_q/start_p2[22] at -8.8 ps; the next endpoint had
+6.4 ps. These are the paths that the timing ECO rounds after the clock
ECO repair; at global route the same design had +3.7 ps.

What this run shows so far: with the loop-gain repair, leeboard_tr6 routes
globally without overflow at +3.7 ps setup and -2.3 ps hold (the layout of
runs/tr6_main_layout.rst had -18.6 and +5.5 ps there), detailed routing
ends clean, the clock ECO's route ends clean once the nets of two
untouched flops are rerouted whole, and the first timing round takes the
routed -74.0 ps to +9.9 ps with hold +3.3 ps on its own extraction. Each
router pass over the whole die took 23 to 32 minutes here, against about
half that in the run of runs/tr6_main_layout.rst; the cause was not
traced (the flow's files were the same; in the second start no other
job shared cores 0 to 11, and the first start's detailed route, 1 h 54
min against 55 min, was not watched for other jobs). Whether the final database meets every
target is not known until its sign-off run.
