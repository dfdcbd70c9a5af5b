leeboard_tr repairs: trial to global route
==========================================

Main's RTL, with the four repairs made after release 2.0, was taken
through main's flow at leeboard_tr to global route, to see what the
repairs cost at three taps. The run used the build of CI's placement check
on a clean clone of commit 8f027d0 (`make LEVEL=leeboard_tr global-route`
after `make test`), whose flow scripts are those of main at commit 883d666.

.. list-table:: Setup and hold with the flow constraints at SS (hold at FF)
   :header-rows: 1

   * - Stage
     - Release 1.1 (run C, runs/power_area.rst)
     - Main's RTL
   * - tree, WNS and hold
     - +4.2 ps, hold not recorded
     - +8.8 and +6.0 ps
   * - global route, WNS, TNS and hold
     - +0.9 ps, not recorded
     - +10.0 ps, 0 ps and +6.8 ps
   * - global route overflow
     - 0
     - 0
   * - clock nets routed again on M4 to M7 after global route
     - step not in that flow
     - 459

The placement stage gave 194 output ports a BUFx4 at their pins and kept
the tie cells of the five constant read data bits (apb_prdata[24], [25],
[27], [29] and [31], above leeboard_tr's coefficient width) at their pins.
The floorplan check on the legalized placement found 0 of 21,060 filter
cells outside their slot.

Not run: detailed route, the Vt recovery, the clock and timing ECOs and
sign-off. main's RTL at leeboard_tr has no routed layout, and release 1.1
(8d98d98) carries the four faults.
