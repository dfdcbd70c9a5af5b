Scan ECO of release 1.0.1
=========================

Release 1.0 stitched its scan chains in vertical strips, one clock region
after another, so the last flop of a region's run hops to the next region.
Where that flop drives an output port, the hop loads the port path. The
worst case was partner_out_error[8], whose net also ran 79.6 um to a lane 5
coefficient register (15.2 fF), and the partner output setup slack at SS
was 105.4 ps. ``make scan-hops-bad`` lists eleven such registers over the
10 um limit in the 1.0 database (build/flow/reports/scan_hops.rpt).

The fix is a metal-only ECO on a copy of the released final.odb
(eco/scan_eco.tcl, ``make scan-eco``, database in build/flow/scan_eco).
eco/scan_plan.py reorders the chains by moves that take one flop out of its
place and put it after another, so each move changes three scan connections
and no cell. A move is taken only if the flops whose hops grow keep 15 ps of
setup slack at their outputs, counted at 0.5 ps per um of added wire. The
first attempt lacked that rule and handed the long hop of eq_data_i[8] to
u_ted/power[17], which then missed setup by 18.3 ps on its own paths, so
the rule was added before this run. A hold buffer on a hop belongs to the
scan input that it feeds and moves with it. The fill is taken out for the
reroute, as in the flow's own timing ECO, and put back in the released
places. A first attempt that routed with the fill in place was stopped at
153 violations after its first pass, before its cause was found.

Run: eco/scan_eco.tcl of commit d13dcc6 at 8 threads in the development
build, with the final.odb of runs/release.rst (sha256 c7ad6feb183e7aac) as
start, then ``make signoff-scan-eco SIGNOFF_FLAGS=--record``, and after the
GDS fix below a second whole ``signoff run --record`` of the ECO
configuration.

Lines from the stage::

    released database: 16 chains, 4567 scan flops
    16 moves; every output-port register now ends its chain or hops at most 10.0 um
    scan ECO: 33 scan inputs reconnected, 33 nets touched
    [INFO DRT-0199]   Number of violations = 130.  (then 46, 46, 3, 3, 0)
    every cell, fill included, is where the released database has it
    WNS 12.9 ps
    hold WNS 3.7 ps

The detailed route swept the whole die six times for the 33 nets and took
59 min at 8 threads with a peak of 24.4 GB; the stage took 65 min.

Scan hops
---------

.. list-table:: Registers over 10 um in release 1.0 (scripts/port_scan_hops.tcl)
   :header-rows: 1

   * - Register
     - Hop in 1.0 (um)
     - Net in 1.0 (fF)
     - Hop after (um)
     - Net after (fF)
     - Feeds after the ECO
   * - partner_out_error[8]
     - 79.6
     - 15.2
     - 5.7
     - 2.1
     - u_nco/candidate[239]
   * - partner_out_error[2]
     - 12.0
     - 3.3
     - 6.8
     - 2.3
     - u_loop/partner_pointer[9]
   * - eq_data_i[8]
     - 90.3
     - 13.6
     - 9.1
     - 4.5
     - u_ted/negative_inner[1], through a hold buffer
   * - eq_data_i[41]
     - 78.6
     - 12.8
     - 1.5
     - 1.6
     - u_ted/power[81]
   * - eq_data_i[30]
     - 30.8
     - 5.5
     - 6.5
     - 2.6
     - u_ted/power[9]
   * - eq_data_i[43]
     - 27.2
     - 8.8
     - 5.0
     - 6.2
     - u_ted/power[92]
   * - eq_data_q[31]
     - 19.8
     - 4.8
     - 3.6
     - 1.6
     - u_window_q/taps_out[156]
   * - eq_data_q[10]
     - 16.1
     - 3.7
     - 10.0
     - 3.4
     - u_output/eq_data_i[47]
   * - eq_data_q[18]
     - 14.1
     - 3.4
     - 3.6
     - 4.1
     - u_output/eq_data_q[7]
   * - eq_data_q[42]
     - 13.3
     - 6.0
     - 6.3
     - 5.5
     - u_output/eq_data_q[11]
   * - eq_data_q[15]
     - 13.2
     - 3.2
     - 1.6
     - 1.8
     - u_output/eq_data_q[2]

After the ECO all 176 output-port registers hop 10.0 um or less (``make
scan-hops``); none ends its chain and none needed the nearest-flop rule.
The long hops now start at flops inside the detector, the NCO, the loop
and window Q, which had the slack for them. Two moves crossed
between chains, so chain 13 now holds 302 flops and chain 14 holds 298.

Slack
-----

.. list-table:: Setup slack at SS, func mode (``make scan-eco-slack``, scripts/partner_slack.tcl)
   :header-rows: 1

   * - Ports
     - Release 1.0 (ps)
     - After the ECO (ps)
   * - partner outputs
     - 105.4
     - 178.7
   * - partner inputs
     - 165.4
     - 165.7
   * - equalizer outputs
     - 146.3
     - 220.8

Sign-off
--------

``signoff run signoff/leeboard_tr_scan_eco.toml`` (the configuration
leeboard_tr-scan_eco, with the locked limits of leeboard_tr) gave
SIGNOFF PASS (30 checks pass; antenna, levels and faults do not apply, and record wrote the configuration's rows of runs/signoff.csv). Its [frozen] check found no cell added, removed, resized or
moved, the base layers (fill included), pins, pin order, outline and clock
tree unchanged, and V7 to M9 untouched. The command's ``layers`` key lists
the layers that must stay unchanged, so it holds V7, M8, V8 and M9; the
reroute may change M2 to M7 and V1 to V6, and every new V1 via lands on an
M1 pin. Logic is left out of ``keep``, since the command compares scan
inputs as logic and counts each reconnected one; equiv and rtl compared the
functional mode and passed. The router rerouted 84 nets, 33 of them with
new pins and 51 neighbours, clock leaf nets among them, so the clock report
was run again on the ECO database.

.. list-table:: Timing and clock, release 1.0 against the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After the ECO
   * - setup, func at SS (ps)
     - +12.9
     - +12.9
   * - hold, worst over modes at FF (ps)
     - +6.9
     - +4.4, from window Q taps_out[156] to eq_data_i[38] over a new hop
   * - hold, worst at SS and TT (ps)
     -
     - +16.6 and +9.2, from eq_data_i[41] to u_ted/power[81] over a new hop
   * - port registers around their mean, SS and FF (ps)
     - 10.3, 10.0
     - 10.4, 10.1
   * - insertion, skew, trunk, gate matching at SS (ps)
     - 274.4, 32.5, 122.9, 6.3
     - 274.4, 32.5, 122.9, 6.3
   * - power, 9 GBd workload (mW)
     - 79.4
     - 79.4

No hop needed hold delay beyond what the released chains had, so no buffer
was added and the ECO stayed metal-only. The model comparison of the 1.0.1
views is within 1.70 ps (limit 3 ps). The abstract and both SDC files equal
those of 1.0; the two Liberty models differ.

The first whole run also failed frozen, whose configuration then listed
the layers that may change and kept logic, and rebuilt, which ran before
the 1.0.1 views were committed. It failed drc and lvs on a broken GDS: KLayout's layer
file names its LEFs relative to the DEF's folder, and the one of the 1.0
stage, read for the DEF in build/flow/scan_eco, found no LEF ("Invalid via
name", every cell off its place). The stage now writes a layer file beside
its own DEF (``make scan-eco-gds``) and fails on that warning.

``make signoff-scan-eco`` took 53 min, and all of its own checks passed:
the model comparison, the clock report at SS and FF, the layout report,
the hop check (and its failure on 1.0), the slack comparison (and its
failure with 1.0 in place of the ECO), the scan shift of all 16 chains of
the ECO netlist with its chain list, and the reset simulation of that
netlist. The whole sign-off run after the GDS fix took 25 min at 8 jobs.
``signoff run signoff/leeboard_tr.toml`` on the 1.0 database, with the
new bench hook and the configuration split into signoff/leeboard_tr.design.toml,
gave SIGNOFF PASS with 30 checks and the record within its bounds.

Not checked
-----------

* This is a development run on the released database. The clean-checkout
  ``make signoff`` of release 1.0.1 at 07e6867 (runs/release_1.0.1.rst)
  later built the same ECO database byte for byte and passed.
* The chain order is checked by the scan shift simulation of the ECO
  netlist with the new chain list. No ATPG was run on it.
