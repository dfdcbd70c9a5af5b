leeboard_tr: main's RTL to global route
=======================================

Main's RTL at commit 1c23d15, with every repair made after release 2.0
including the loop gain, taken through main's flow at leeboard_tr to
global route in a development build (build/ a link to a folder outside the
checkout), with ``make LEVEL=leeboard_tr global-route`` at the committed
thread counts (8 for synthesis and placement, 6 for the tree and global
route). It ran on three cores (taskset 12-14) beside the clock ECO of the
leeboard_tr6 run of runs/tr6_loop_gain_layout.rst, from 20:57 to 21:57 UTC.
Detailed routing was not started: a leeboard_tr6 route holds up to 35.5 GB
of the machine's 47 GB, and no route runs beside another. So this level
has no routed database, views or sign-off run of main's RTL; release 1.1
(commit 8d98d98) is its signed-off layout.

.. list-table:: Stages (UTC times of the stage's stamp; results at SS with
   the flow constraints, hold at FF)
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 21:01
     - 53,096 cells (release 1.1: 53,075)
   * - floorplan, grid, scan, global placement, placement
     - 21:15
     - placement WNS +20.7 ps, TNS 0
   * - tree
     - 21:41
     - WNS +4.6 ps, hold +7.0 ps; 819 hold buffers
   * - global route
     - 21:57
     - WNS +8.9 ps, TNS 0, hold +5.9 ps (71 hold buffers); no overflow,
       443,114 um of global-route wire; 460 clock nets routed again on M4
       to M7

What this run shows: main's flow, including the clock-layer step that
release 1.1's flow did not have, takes main's RTL at leeboard_tr to global
route without overflow and with setup and hold met at the flow's
constraints. The detailed route, Vt recovery, clock ECO (never run at this
level), timing rounds and sign-off are not known.
