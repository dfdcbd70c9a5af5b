Release 1.0 run
===============

Release 1.0 of leeboard_tr is commit a8c485b. This run is the clean-checkout
``make signoff`` on which the release rests.

A fresh clone of main at a8c485b got build/ as a link to a new, empty
folder. Each flow stage then ran as one make target, at the committed
thread counts (8 for synthesis and placement, 6 for the tree and global
route, 12 for the detailed route and the ECO), and last came ``make
signoff SIGNOFF_FLAGS=--release``. That target builds the hand-off views,
compares the Liberty models with the block, runs ``signoff run
signoff/leeboard_tr.toml --release`` whole in both modes at SS, TT and FF,
and then runs the project's own checks. The clone was not touched during
the run and stayed clean. signoff/pending holds no row at this commit.

Wall time: 3 h 5 min 25 s from the first stage to the end of ``make
signoff`` (19:14:45 to 22:20:10 UTC). For part of the global placement a
CI trial shared the machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synth
     - 4 min 11 s
     - 1_synth.v equal to the rebuild's but for the source-file attributes, which name the checkout's folder
   * - floorplan, pdn, scan
     - 0 min 21 s, 1 min 11 s, 0 min 22 s
     - databases byte for byte equal to those of runs/rebuild.rst
   * - global-place
     - 6 min 3 s
     - byte for byte equal (slower while the CI trial ran)
   * - place
     - 2 min 7 s
     - byte for byte equal
   * - cts
     - 9 min 50 s
     - byte for byte equal
   * - global-route
     - 6 min 19 s
     - byte for byte equal
   * - route
     - 62 min 53 s
     - 0 violations; detailed-route and routed databases byte for byte equal
   * - vt-swap
     - 5 min 35 s
     - byte for byte equal
   * - eco
     - 42 min 35 s
     - 0 violations after the reroute; byte for byte equal
   * - final
     - 2 min 52 s
     - final.odb byte for byte equal (sha256 c7ad6feb183e7aac), final.v equal; final.gds and final.spef differ only in the dates they carry
   * - make signoff SIGNOFF_FLAGS=--release
     - 41 min 6 s
     - views, model comparison, the verdict and the own checks below

Verdict
-------

The last line of ``signoff run signoff/leeboard_tr.toml --release`` inside
``make signoff``::

    SIGNOFF PASS leeboard_tr: 30 passed; not applicable: frozen, antenna,
    levels, faults

The four checks do not apply: the configuration freezes nothing, the kit
has no antenna rules, no macro is a hardened block with a GDS, and no
fault is listed. The record check passed on all 18 figures of
runs/signoff.csv, and the rebuilt check found the committed views equal to
the ones built in this run (all five files byte for byte). The figures of
the run equal those of the rebuild:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - setup slack, func at SS
     - +12.9 ps
   * - hold slack, FF, func and shift
     - +6.9 ps
   * - cell area
     - 7,055 um2
   * - wire length
     - 359,000 um (3.59e+05 as the run prints it)
   * - power, 9 GBd workload
     - 79.4 mW
   * - synthesized cells
     - 53,534
   * - die, core
     - 26,729 um2, 26,022 um2
   * - bench: samples per cycle, relock, first output after wake
     - 10.0, 1,300 cycles, 11 cycles

Own checks
----------

All passed in the same ``make signoff``:

- model comparison (runs/model_comparison.rst, written by this run): every
  model value within 1.70 ps of the block at SS and FF, against 3 ps;
- clock report (doc/clock_report.rst, written from this run's reports):
  insertion 274.4 ps at SS and 185.1 ps at FF, skew 32.5 and 23.3 ps, trunk
  122.9 and 81.8 ps, gate matching 6.3 and 4.5 ps, worst region skew 23.1
  and 18.4 ps, no SRAM lead, port registers within 10.3 and 10.0 ps of
  their mean, 82.4% of the clk_dsp flops gated; the spread of the regions'
  mean arrivals, 19.1 ps at SS and 12.8 ps at FF, is printed as a note and
  not judged;
- layout report: SLVT 7.3% (4,045 of 55,605 cells), aspect 1.300, 51.98% at
  synthesis and 54.94% routed, 988 of 2,908 M7 tracks reserved and free, 53
  used, nothing above M7;
- the grid's feed points equal signoff/power_sources.toml;
- scan shift through the 16 chains of final.v;
- four-state reset simulation on final.v and on the RTL elaboration.

A CI trial (.ci/run in a fresh clone of a8c485b, empty HOME) passed in 17
min 33 s on the same machine during the run.
