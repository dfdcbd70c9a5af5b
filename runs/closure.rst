Setup margin and scan stitching
===============================

The second whole sign-off run met setup at SS by +0.6 ps and hold at FF by
+3.1 ps. This record follows both worst paths to where they were made, and
compares the flow of commit cee7315 with that of commits dc21c66 and
16980b0 stage by stage. The placement, tree and global-route figures of
dc21c66 were first read in a scratch build folder, and the clean-checkout
rebuild (runs/rebuild.rst) repeated its databases and route guides byte for
byte and gave the later rows.

Worst setup path
----------------

The worst path ran from the loop filter's integrator into the NCO's
candidate registers::

    u_loop/integrator[21] -> u_loop/_1509_ (INVx4) -> u_nco/place10022 (BUFx6f, fanout 26)
      -> u_nco/place10020 (BUFx2, fanout 20, 134 ps at SS) -> ... -> u_nco/candidate[143]

Each integrator bit feeds the step of all candidate adders, about 46 loads.
Placement repair buffered that net with a BUFx6f and a BUFx2 placed 23 um
away, and timed on ideal clocks and estimated wires the path then had
+35.5 ps (96 ps in the BUFx2), so the setup repair, which works only on
negative slack, had no reason to size the BUFx2. The tree's skew and the
routed wire took those 35 ps, and the repairs after the tree and at global
route again saw a positive path. The same pattern held for the whole class:
19 endpoints of the integrator-to-candidate paths ended under 20 ps.

Setup repair now keeps a margin that covers what the later stages take:
30 ps at placement, 20 ps after the tree and 10 ps at global route
(flow/place.tcl, flow/cts.tcl, flow/global_route.tcl). The Vt recovery may
cost 1 ps of the routed setup slack at most, where before it could spend
any positive slack down to -1 ps (flow/vt_swap.tcl).

With these margins the candidate paths left global route with 19 ps or
more, but the detailed route took u_nco/drop_candidate[23], fed by
u_loop/integrator[15] through a BUFx10 of fanout 39, from +3.2 ps to
+0.7 ps. The repair before routing works on estimated wires, so the ECO now
repairs setup to 10 ps on the extracted routed wires as well
(flow/eco.tcl). It resized two cells to a faster threshold voltage.

Next worst paths at SS, by class, in the second whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Endpoints under 20 ps
     - Cause
   * - integrator to NCO candidates
     - +0.6
     - 19
     - fanout of each integrator bit to every candidate adder, repaired to zero slack only
   * - lane filters to detector power registers
     - +8.9
     - 5
     - the detector's first stage gathers outputs of all ten lanes from the slots
   * - NCO pointer to pointer, strobe count and phase candidates
     - +11.9
     - 13
     - the pointer's 24-bit carry chain
   * - detector internal
     - +16.7
     - 1
     - power sums into the inner and outer totals
   * - register file to loop filter (max delay across clocks)
     - +18.9
     - 2
     - six hold buffers on u_apb/request_data[4]'s output, which the pclk register and scan paths share with the crossing

All of these classes were repaired with the same margins. No register was
duplicated, since the fanout is met by buffering once the repair sees it.

Worst hold path
---------------

The worst hold path at FF, in func and shift, ran from
g_lane[5].u_lane/u_filter_q/address_p2[0] to u_apb/coef_load_enable[15].
It is a scan hop: chain position 2,745 to 2,746 in the stitching of
cee7315. The two flops stand 6 um apart (slot 5 Q at 99.1, 41.9 um, and the
band at 100.0, 47.5 um), so the hop does not cross the band, but it joins
flops of unrelated units in different clock regions, the lane 5 gate and the
always-on branch. Such a hop sees the skew between two gates, and hold
repair pays for it with buffers.

The chains are still cut into 16 strips of equal flop count by location,
but inside a strip the flops of each clock region (the first clock gate up
the clock path) now follow each other, regions in order of their mean
height, each in rows of 5.4 um of alternating direction
(flow/scan_chains.tcl). The stitching reports its region crossings. The
always-on flops lie sparse in a strip, so some of their hops grew long: in
the rebuild the partner output register partner_out_error[8] also drives
the scan input of a lane 5 coefficient register over 15.2 fF, and the
partner output's setup slack at SS fell from 173.4 to 105.4 ps. It still
meets, but port registers should end a chain or hop only to a neighbour.

Before and after
----------------

SS setup with the flow constraints, FF hold, as the stages report them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - cee7315
     - dc21c66
   * - scan stitching
     - clock-region crossings on the 16 chains
     - 375
     - 52
   * - placement
     - setup repair: resized cells, buffers
     - 193, 19
     - 352, 65
   * - placement
     - WNS, TNS after legalization
     - -0.6 ps, -0.7 ps
     - +26.8 ps, 0
   * - tree
     - WNS, TNS after repair
     - -5.3 ps, -5.3 ps
     - +9.3 ps, 0
   * - tree
     - hold buffers
     - 1,639
     - 1,421
   * - global route
     - WNS before repair
     - -29.2 ps
     - -19.8 ps
   * - global route
     - WNS, TNS after repair and incremental route
     - -9.4 ps, -119.8 ps
     - -2.0 ps, -2.0 ps
   * - global route
     - hold WNS, hold buffers
     - +6.9 ps, 101
     - +6.6 ps, 76
   * - global route
     - usage, wire length
     - 20.21%, 448,788 um
     - 20.38%, 451,546 um
   * - detailed route
     - violations by pass
     - 19,782 to 0 in 8 passes
     - 19,823 to 0 in 6 passes
   * - Vt recovery
     - setup WNS, SLVT share after
     - +0.6 ps, 7.09%
     - +0.7 ps, 7.30%
   * - ECO
     - setup cells, hold buffers, cells changed, nets rerouted
     - 0, 13, 172, 2,043
     - 2, 27, 223, 2,526
   * - final
     - setup WNS, hold WNS (flow extraction)
     - +0.6 ps, +4.3 ps
     - +12.9 ps, +3.7 ps
   * - sign-off
     - setup at SS (func), hold at FF (func and shift)
     - +0.6 ps, +3.1 ps
     - +12.9 ps, +6.9 ps
   * - sign-off
     - worst setup path, worst hold path
     - integrator to NCO candidate, scan hop from lane 5 into the register file
     - register-file crossing to the NCO drop candidate, lane 8 filter to the equalizer output register

The sign-off figures of dc21c66 and 16980b0 are those of the clean-checkout
rebuild (runs/rebuild.rst), and those of cee7315 are the second whole
sign-off run (runs/signoff.rst).
