Placement at TAPS 3
===================

The full-size netlist at TAPS 3 (49,273 logic cells, 4,518 flops, 20
macros) was placed on the planned floorplan: core 183.9 x 141.5 um at 52.0%,
I macros along the north edge and Q macros along the south edge, each
tributary's filter fenced into the 9 um slot west of its macro during global
placement. Scan flops were swapped in before placement (4,512 of 4,518 flops,
the six others being the reset synchronizers).

The run was `make THREADS=6 global-place`, in a build folder of its own
(FLOW_BUILD), then
the placement stage (flow/place.tcl) with the global placement padding of
one site on each side set to zero. The stock stage, with the padding, gave
WNS -21.9 ps and TNS -56.7 ps on the same netlist.

.. list-table:: Placed timing at SS (flow constraints, ideal clocks)
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
   * - global placement, timing-driven
     - -105.8
     - -2,371.3
     - 56
   * - repair_timing, detailed placement
     - -18.3
     - -49.0
     - 5

repair_timing resized 910 cells (683 of them by threshold voltage), inserted
69 buffers and cloned 7 gates, +0.1% area. The bar for this stage is -44 ps.

.. list-table:: Utilization after placement (reports/utilization.rpt of that build folder)
   :header-rows: 1

   * - Area
     - Used
     - Capacity
     - Utilization
   * - band between the macro rows
     - 4,093.7 um2
     - 10,572.0 um2
     - 38.7%
   * - each slot
     - 159.7 to 162.8 um2
     - 374.6 to 396.9 um2
     - 40.3 to 43.5%

The band is now well inside the 40 to 50% that the plan asked for, and the
slots carry their filters, which answers the over-full band of the plan
review.

Worst paths
-----------

All five failing endpoints are bits of the detector's first-stage register
(u_ted/term). The worst path starts at lane 0's M2 output register at the
west end of the band and crosses about half the band to the detector at the
centre before it squares the sample:

::

   g_lane[0].u_lane/u_filter_i/sample_out[1]/CLK      0.0
   place9956/Y (BUFx10)                             126.1
   u_ted/_11425_/Y (XNOR2x2)                        253.7   long wire, 127.6 ps
   u_ted/term[12]/D                                 849.1
   required                                         830.7
   slack                                            -18.3

The fix belongs in the RTL: the detector's first stage added the powers of
lanes k and k+5 before registering them, so it carried four squares and a
pair sum behind a wire that spans half the band. The pair sums moved into
the second stage, which had slack, without changing the pipeline's depth
(commit 0c73c93; the bench and the model cross-check still pass
bit-exactly).

After the fix
-------------

The same flow, stock stages (`make THREADS=6 place` in its own build
folder, with the placement padding of one site), on the fixed RTL:

.. list-table::
   :header-rows: 1

   * - Step
     - Before the fix, WNS / TNS (ps)
     - After, WNS / TNS (ps)
   * - global placement
     - -105.8 / -2,371.3
     - -52.0 / -378.2
   * - placed
     - -21.9 / -56.7 (stock padding)
     - -5.7 / -6.3

Global routing of the placed design finds no overflow, with 13.8% of the
routing resource used (M2 28.2%, M3 26.8%, M7 0.3%). The band holds
4,000.0 um2 of 10,572.0 um2 (37.8%).

The worst path now starts at a lane's valid flag (g_lane[2] Q filter), which
gates the samples into the detector's squares, and ends at u_ted/power[35]
at -5.7 ps. The valid flag fans out through two buffers to the detector.
Clock-tree skew and the routed parasitics will move this by more than its
size, so it is left to the next stage.

Not run here: any clock tree. The first run's global route stopped without
a message; the congestion figures above are from the second run's own
congestion stage. The layout picture
(runs/place.png) shows the power grid over the floorplan.
