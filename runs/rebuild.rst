Clean-checkout rebuild
======================

The level was rebuilt from a fresh clone of main with build/ a new, empty
link, at the committed thread counts (8 for synthesis and placement, 6 for
the tree and global route, 12 for the detailed route and the ECO), one make
target a stage, then ``make signoff`` without --record, so that the record
check compared the run with runs/signoff.csv.

The clone started at commit dc21c66. Its detailed route gave +0.7 ps of
setup at SS on the flow's own extraction (u_nco/drop_candidate[23]), and the
ECO of that commit repairs only negative slack, so the ECO was stopped six
minutes in and the clone moved to commit 16980b0, whose ECO repairs setup to
10 ps (runs/closure.rst). Every stage before the ECO has the same input
hash at both commits, so make kept them and ran the ECO and the final stage
again. ``make views`` then wrote the hand-off views, which were committed as
142df39, and the clone moved to that commit for ``make signoff``. Neither
move changed an input of any flow stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synth
     - 3 min 52 s
     - 1_synth.v equal to the earlier build's but for the source-file attributes, which name the checkout's folder
   * - floorplan, pdn, scan
     - 0 min 27 s, 1 min 31 s, 0 min 21 s
     - databases byte for byte equal to the earlier build's
   * - global-place
     - 2 min 53 s
     - 52 clock-region crossings on 16 chains
   * - place
     - 1 min 56 s
     - WNS +26.8 ps, TNS 0
   * - cts
     - 10 min 43 s
     - WNS +9.3 ps after repair, 1,421 hold buffers
   * - global-route
     - 6 min 17 s
     - 0 overflow, 20.38% usage, WNS -2.0 ps, TNS -2.0 ps, hold WNS +6.6 ps
   * - route
     - 62 min 20 s
     - 0 violations after 6 passes (19,823, 3,804, 3,106, 158, 9, 0)
   * - vt-swap
     - 5 min 26 s
     - 12,722 cells from SLVT to LVT, SLVT share 30.27% to 7.30%, setup WNS +0.7 ps
   * - eco (16980b0)
     - 44 min 27 s
     - 2 cells resized for setup, 27 hold buffers, 223 cells new, resized or moved, 2,526 nets rerouted to 0 violations in 7 passes; setup WNS +13.4 ps before the reroute
   * - final
     - 3 min 43 s
     - setup WNS +12.9 ps, hold WNS +3.7 ps on the flow's extraction of the final wires
   * - views
     - 8 min 28 s
     - abstract with 31 open M7 columns, models, netlist, SPEF and constraints read back
   * - make signoff (142df39)
     - 41 min 58 s
     - views rebuilt, then the verdict and the own checks below

The verdict of ``signoff run signoff/leeboard_tr.toml`` inside ``make
signoff``::

    SIGNOFF PASS leeboard_tr: 30 passed; not applicable: frozen, antenna,
    levels, faults

The record check passed on all 18 figures of runs/signoff.csv, none of
them beyond its 2% (a slack within 17.8 ps). Against the record, these
figures moved with the flow changes of runs/closure.rst:

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded (second whole sign-off run)
     - Rebuild
   * - setup slack (func, SS)
     - +0.6 ps
     - +12.9 ps
   * - hold slack (FF, func and shift)
     - +3.1 ps
     - +6.9 ps
   * - setup slack at TT (func)
     - +239 ps
     - +197 ps
   * - cell area
     - 7,058.7 um2
     - 7,055.0 um2
   * - wire length
     - 356,152 um
     - 358,996 um
   * - power
     - 79.3 mW
     - 79.4 mW

The TT setup figure is set by partner_out_error[8] against its output
budget, not by a register path. The rebuilt check found the committed views
equal to those that ``make views`` wrote in the same run. The own checks in
the same ``make signoff`` passed:

- clock report: insertion 274.4 ps at SS and 185.1 ps at FF, skew 32.5 and
  23.3 ps, trunk 122.9 and 81.8 ps, gate matching 6.3 and 4.5 ps, worst
  region skew 23.1 and 18.4 ps, no SRAM lead, port registers within 10.3
  and 10.0 ps of their mean, 82.4% of the clk_dsp flops gated;
- layout report: SLVT 7.3% (4,045 of 55,605 cells), aspect 1.300, 51.98% at
  synthesis and 54.94% routed, 988 of 2,908 M7 tracks reserved and free, 53
  used, nothing above M7;
- scan shift through the 16 chains of final.v;
- four-state reset simulation on final.v and on the RTL elaboration.

A later ``signoff run --record`` on the same build folder renewed
runs/signoff.csv with this run's figures.

The clone then moved to commit f23a950, which holds the renewed record, and
``make signoff`` ran again on the same build folder (36 min 57 s): views
rebuilt, SIGNOFF PASS with 30 checks (the record check now against the
renewed runs/signoff.csv, the rebuilt check again on the committed views),
and the same own checks passed with the same figures. Later commits change
only documents, run records, the pending list and the model comparison
script, none of which a flow stage or the views read.
