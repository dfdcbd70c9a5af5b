Global and detailed routing
===========================

The first tree (commit c763bae) was routed with ``make global-route`` and
``make route`` at 8 threads, and the tree of commit 3fc3512 was globally
routed in a scratch folder at 6 threads. Both take M2 to M7 for signals, M4
to M7 for clocks, and the platform's layer adjustment of 0.25.

.. list-table:: After global routing and repair (SS setup, FF hold, estimated wires)
   :header-rows: 1

   * - Tree
     - Overflow
     - Usage
     - WNS
     - TNS
     - Hold WNS
     - Hold buffers
   * - c763bae
     - 0
     - 20.1% (M2 35.7%, M3 35.4%, M7 0.7%)
     - -14.0 ps
     - -125.4 ps
     - +1.5 ps
     - 148 more
   * - 3fc3512
     - 0
     - 20.1%
     - -8.0 ps
     - -116.1 ps
     - +1.3 ps
     - not counted

The worst setup paths end in the detector's power registers
(``u_ted/power[47]``), as at placement. Repair before routing reached
-0.5 ps, and the incremental route after it lost the rest.

The logic checks of ``signoff run`` were run on the globally routed
database of the first tree, whose netlist lacks only the filler cells::

    PASS  size         the design has 49110 of the 100000 cells planned
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed (compared only with scan_en = 0)
    PASS  crossings    7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          13 of 14977 compare points rest on 20000 random cycles

Detailed routing of the first tree reached zero violations after 54
minutes at 8 threads (``detailed_route`` passes: 19,787, 3,784, 2,951, then
102, 5 and 0 violations). The stage then stopped in filler placement with
``[ERROR DPL-0050] No fillers found for LVTN``, since only RVT fillers were
listed, and the routed database was lost because it was written only after
fill. The stage now writes 7_0_detailed_route.odb right after the router,
and places plain fillers of all three threshold voltages, without decap
cells, which can break the spacing to wires already drawn. A trial on the
globally routed database placed 377,910 fillers with a clean
check_placement. The current tree was then routed with 12 threads.

Fourth tree: route, Vt recovery and timing ECO
----------------------------------------------

The fourth tree (runs/clock_tree.rst) was globally routed at 6 threads in a
scratch folder and adopted, then routed, Vt-recovered and repaired by
``make route``, ``make vt-swap``, ``make eco`` and ``make final`` at the
committed thread counts (8, and 12 for the router).

- Global route: 0 overflow, 20.2% usage (M2 35.6%, M3 35.3%, M7 0.7%);
  setup WNS -9.4 ps, TNS -119.8 ps, hold WNS +6.9 ps on estimated wires.
  flow/slew_fix.tcl sized up three u_nco inverters of a constant (INVx1 to
  INVx4), which repair_design had left at 558 ps of slew.
- Detailed route: 0 violations after 8 passes (19,782, 3,822, 3,285, 92, 6,
  1, 1, 0), about 55 minutes at 12 threads.
- Vt recovery: 12,708 cells from SLVT to LVT, SLVT share 7.09%, setup WNS
  +0.6 ps, hold WNS -2.9 ps on the flow's extraction.
- Timing ECO (flow/eco.tcl) on the same parasitics: no slew violation left
  after repair_design, no setup violation, 182 hold endpoints; 13 hold
  buffers and resized cells gave 172 new, resized or moved cells, hold WNS
  +8.0 ps. With the signal nets of their neighbours, 2,043 nets were
  rerouted: 0 violations after 7 passes (3,812, 300, 161, 6, 1, 1, 0),
  with no DRT-1231. The stage took 45 minutes.
- Final database: setup WNS +0.6 ps, hold WNS +4.3 ps on the flow's own
  extraction of the final wires.

Repeatability of the tree and global route
------------------------------------------

The tree and global-route stages were run again at the pinned 6 threads
(``make global-route`` with TREE_THREADS of commit 10ec033) in a fresh
folder from the same placed database. 6_cts.odb, 7_1_global_route.odb and
the route guides came out byte for byte the same as those of the signed-off
database. ``make route`` at its 12 threads then repeated the same eight
passes (19,782 down to 0 violations), and 7_0_detailed_route.odb and the
filled 7_route.odb were byte for byte the same too. The Vt recovery and the
ECO were not repeated.
