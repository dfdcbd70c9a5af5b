Runs
====

Each row is one run that reached a stage. WNS and TNS are setup slack at SS
with the flow constraints (5% OCV, 10% on the SRAMs, 27 ps uncertainty,
ideal clocks before the tree). Area is standard-cell area from the stage's
own report.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, TAPS 4
     - synthesis
     -
     -
     -
     -
     -
     - 8,139
     - first_synthesis.rst
   * - placement, TAPS 3
     - detailed placement
     - -18.3
     - -49.0
     - not timed
     - not run
     - not run
     - 6,520 at synthesis
     - placement.rst
   * - placement, TAPS 3, detector fix
     - detailed placement, global route
     - -5.7
     - -6.3
     - not timed
     - 0
     - not run
     - 6,520 at synthesis
     - placement.rst
