Placement at TAPS 3
===================

The full-size netlist at TAPS 3 (49,273 logic cells, 4,518 flops, 20
macros) was placed on the planned floorplan: core 183.9 x 141.5 um at 52.0%,
I macros along the north edge and Q macros along the south edge, each
tributary's filter fenced into the 9 um slot west of its macro during global
placement. Scan flops were swapped in before placement (4,512 of 4,518 flops,
the six others being the reset synchronizers).

The run was `make FLOW_BUILD=build/lead-flow THREADS=6 global-place`, then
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

.. list-table:: Utilization after placement (build/lead-flow/reports/utilization.rpt)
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

The fix belongs in the RTL: the detector's first stage adds the powers of
lanes k and k+5 before registering them, so it carries a square and an add
behind a wire that spans half the band. Moving the pair sum into the second
stage, which already reduces the terms, shortens it without changing the
pipeline's depth.

Not run here: congestion from global routing (the router stopped without a
message in this run), and any clock tree. The layout picture
(runs/place.png) shows the power grid over the floorplan.
