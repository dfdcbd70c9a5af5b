leeboard_tr6 first synthesis
============================

The first full-size synthesis of leeboard_tr6 (TAPS 6, 20 fakeram_256x64)
ran with the flow settings of release 1.1 (`make synth LEVEL=leeboard_tr6`,
build/leeboard_tr6/flow/reports/synth_stat.txt) on the RTL of commit
afb2a61. It gave 81,585 standard cells and the 20 macros, against the
planned 90,000. Since TAPS is 6 by definition of this level, the
specification's planned size is corrected to about 82,000, and the function
is neither padded nor cut.

The table compares each unit with the release 1.1 synthesis of leeboard_tr
at TAPS 3. Cells include buffers and ties. Area is Liberty cell area at
synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - leeboard_tr cells
     - leeboard_tr6 cells
     - leeboard_tr6 area (um2)
     - Scales with taps
   * - Lane filters (20)
     - 25,100
     - 44,460
     - 4,868.0
     - yes
   * - Sample windows and selectors (2)
     - 11,516
     - 18,972
     - 1,866.3
     - yes
   * - Detector (tr_ted)
     - 5,914
     - 6,194
     - 600.7
     - no
   * - NCO
     - 4,750
     - 4,933
     - 516.0
     - no
   * - Register file and loader
     - 2,182
     - 3,446
     - 336.5
     - word width
   * - Phase generator
     - 1,677
     - 1,644
     - 178.3
     - no
   * - Loop filter
     - 1,453
     - 1,453
     - 153.1
     - no
   * - Output, sleep controller, gates, synchronizers, top
     - 483
     - 483
     - 72.3
     - no
   * - Total
     - 53,075
     - 81,585
     - 8,591.1
     -

The lane filters came to 2,223 cells each, near the 2,320 that the plan's
scaling of the four-tap synthesis gave. Each sample window came to 9,486
cells against the 11,000 of that scaling, because the six-tap selectors
cover only the starts that each lane can reach (floor(1.55 k) upward), one
start fewer at the low end than a four-tap selector shifted by a sample
would. The register file grew by 1,264 cells for the staged low half, the
48-bit load data and the wider read mux.

The macros add 13,760 um2 of Liberty area (14,045 um2 by their LEF
outline). The core is sized from this synthesis at 52% of cells and macros
by LEF area (8,592 and 14,045 um2) and an aspect of 1.3: 4,406 sites by 678
rows, 237.924 x 183.060 um (flow/level.tcl), 51.97% at synthesis.
