Release 1.0.1 run
=================

Release 1.0.1 of leeboard_tr is commit 07e6867. This run is the
clean-checkout ``make signoff`` on which the release rests.

A fresh clone of main at 07e6867 got build/ as a link to a new, empty
folder on a newly set up machine, and ran ``make signoff
SIGNOFF_FLAGS=--release`` alone. That target first builds release 1.0
through every flow stage at the committed thread counts (8 for synthesis
and placement, 6 for the tree and global route, 12 for the detailed route
and the timing ECO), then its views, model comparison, ``signoff run
signoff/leeboard_tr.toml --release`` and the own checks; then it applies
the scan ECO (``make scan-eco``, 8 threads) to a copy of that final
database and runs ``make signoff-scan-eco``: the 1.0.1 views, their model
comparison, ``signoff run signoff/leeboard_tr_scan_eco.toml --release`` and
the own checks on the ECO database. The clone was not touched during the
run and stayed clean. signoff/pending holds no row at this commit.

Wall time: 2 h 53 min 9 s (06:00:01 to 08:53:10 UTC), exit status 0. For
the first 16 minutes (synthesis to the tree) a CI trial shared the machine.

Stages
------

Times are those of the stamps and logs in the build folder.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Result
   * - synth, floorplan, pdn, scan
     - 3 min 30 s, 25 s, 1 min 10 s, 14 s
     -
   * - global-place, place
     - 2 min 31 s, 1 min 57 s
     -
   * - cts, global-route
     - 8 min 19 s, 4 min 58 s
     -
   * - route
     - 38 min 6 s
     - 0 violations
   * - vt-swap, eco, final
     - 4 min 22 s, 23 min 9 s, 2 min 33 s
     - final.odb byte for byte the released one (sha256 c7ad6feb183e7aac)
   * - release 1.0 parts of make signoff
     - 24 min 20 s
     - SIGNOFF PASS, own checks pass
   * - scan-eco
     - 28 min 2 s, of which the detailed route 24 min 14 s (six passes: 130, 46, 46, 3, 3, 0 violations), peak 24.5 GB
     - ECO final.odb byte for byte the one of the development build of runs/scan_eco.rst (sha256 a25dd6dfa4c85c01)
   * - make signoff-scan-eco
     - 29 min 33 s
     - SIGNOFF PASS, own checks pass

The databases between the floorplan and the final one were not compared
with earlier builds, since those builds were on the previous machine; the
two compared databases are the ones that each release hands off.

Verdicts
--------

The last lines of the two sign-off runs inside ``make signoff``::

    SIGNOFF PASS leeboard_tr: 30 passed; not applicable: frozen, antenna,
    levels, faults

    SIGNOFF PASS leeboard_tr-scan_eco: 31 passed; not applicable: antenna,
    levels, faults

In the ECO configuration the frozen check ran and passed 9 of 9 items
with the freshly built release 1.0 database as start: no cell added,
removed, resized or moved, and base layers, pins, pin order, outline,
clock tree and the layers V7 to M9 unchanged. Its goals passed 8 of 8 and
printed ``nets_rerouted = 84, with no bound``. In both runs the record
check passed on all 18 figures of runs/signoff.csv, and the rebuilt check
found the committed views (views/ and views/1.0.1/) equal to the ones
built here. The ECO run's figures: setup +12.9 ps (func at SS), hold
+4.4 ps (FF), power 79.4 mW, wire length 358,950 um.

Own checks
----------

All passed in the same ``make signoff``.

Release 1.0, on build/flow/final.odb:

- model comparison: every model value within 1.70 ps of the block at SS
  and FF, against 3 ps;
- clock report at SS and FF: insertion 274.4 and 185.1 ps, skew 32.5 and
  23.3 ps, trunk 122.9 and 81.8 ps, gate matching 6.3 and 4.5 ps, worst
  region 23.1 and 18.4 ps, regions' mean arrivals 19.1 and 12.8 ps apart,
  no SRAM lead, port registers within 10.3 and 10.0 ps of their mean,
  82.4% of the clk_dsp flops gated;
- layout report: SLVT 7.3%, aspect 1.300, 51.98% at synthesis and 54.94%
  routed, 988 of 2,908 M7 tracks reserved and free, nothing above M7;
- the grid's feed points equal signoff/power_sources.toml;
- scan shift through the 16 chains of final.v (664 cycles), four-state
  reset simulation of final.v and of the RTL.

Release 1.0.1, on build/flow/scan_eco/final.odb:

- model comparison of the 1.0.1 views: within 1.70 ps;
- clock report: as for 1.0 but for skew 23.6 ps at FF, worst region
  18.6 ps at FF, and port registers within 10.4 ps at SS and 10.1 ps at FF;
- layout report: as for 1.0;
- scan hops (``make scan-hops``): 176 output-port registers, 0 failing,
  longest hop 10.0 um (eq_data_q[10]); ``make scan-hops-bad`` failed on
  the 1.0 database as it must (partner_out_error[8]: 79.6 um, 15.2 fF);
- port slack at SS (``make scan-eco-slack``): partner outputs 105.4 to
  178.7 ps, partner inputs 165.4 to 165.7 ps, equalizer outputs 146.3 to
  220.8 ps; the comparison with 1.0 in place of the ECO failed as it must;
- scan shift through the 16 chains of the ECO netlist with its chain
  list (668 cycles), four-state reset simulation of the ECO netlist.

A CI trial (.ci/run in a fresh clone of 07e6867, empty HOME) passed in
15 min 58 s on the same machine at the start of the run.

Not checked
-----------

- No ATPG ran on either netlist; the chains are checked by the shift
  simulation only.
- The sleep-gate watch of the bench (tests/sleep_gates) runs on the RTL in
  ``make test``, not on the netlists.
