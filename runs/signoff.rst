First whole sign-off run
========================

``signoff run signoff/leeboard_tr.toml -j 8 --record`` ran whole on the
routed, filled and streamed database of the third tree (routed at 12
threads, Vt recovery of commit cbf3059, finish of 7c77ecb), in func and
shift mode at SS, TT and FF. It wrote runs/signoff.csv. The verdict::

    SIGNOFF FAIL leeboard_tr (not signed off): 22 passed; failed: routing, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, goals
     - pass (10 valid lanes per cycle, relock 1,300 cycles, first output 11 cycles after wake)
   * - size, structure, equiv, rtl, crossings, gatesim
     - pass (49,110 logic cells; rtl rests on random cycles for 13 of 14,977 points)
   * - placement, grid, macros, corners, parasitics
     - pass
   * - constrained, exceptions, sdc
     - pass (20 exceptions over 1,452 endpoints)
   * - power, ir
     - pass (79.0 mW; static drop 1.14%, 8.0 mV, at the 64 feed points per rail)
   * - slack
     - setup met (worst +3.7 ps); hold at FF -6.1 ps in func (6 endpoints) and -8.5 ps in shift (9 endpoints)
   * - electrical
     - 98 pins over the 320 ps slew limit at SS, worst 558 ps on a u_nco net
   * - clocks
     - 193 of 4,573 clock pins over 60 ps at TT, worst 96 ps in lane 8
   * - routing, drc, lvs
     - fail: no wire has a router patch (Min_Area on M2: 14,910, corner spacing on M2 to M6, V1.M2.EN.2: 13,605), and three M2 shapes are missing from the GDS

The routing, drc and lvs failures have one cause, which the check names:
``no wire has a patch: extract_parasitics drops them``. The Vt recovery
stage extracted parasitics and then wrote its database, so every patch that
the router had added was lost. The stage now writes only a list of swaps,
and a second session applies them to the routed database, which keeps its
patches. The router itself had finished with zero violations.

The hold misses are left from routing, after which no repair had run. The
func misses end at lane 8's SRAM write enable from the loader, whose SRAM
clock arrives about 56 ps after the always-on launch at FF; the shift
misses run from scan_in ports into the first flop of a chain. The slew
misses come from the same missing repair.

A scripted ECO stage (``flow/eco.tcl``) then ran on the Vt-swapped routed
database with the extracted parasitics of the same wires. It found 1 slew
violation and 91 hold endpoints, inserted 1 repair and 78 hold buffers, and
rerouted the 78 changed nets. The router's passes went from 218 to 61
violations, and the next pass stopped with
``[ERROR DRT-1231] Pin u_ted/power\[87\]$_DFF_P_/D does not have access
point``, on a net that the ECO had not touched. The ECO is therefore not in
the chain to the final database yet. The next round destroys the wires of
the nets at such pins as well and routes again.

The clock-pin slew at TT is a tree fault: leaf clusters of 30 sinks over
50 um are too much for the SLVT BUFx8 leaf buffers. The project's own clock
report on the same database passes every target, since it does not judge
slew.

.. list-table:: Own checks on the same database
   :header-rows: 1

   * - Check
     - Result
   * - make clock-report (extracted, SS and FF)
     - pass: insertion 328.9 / 222.6 ps, skew 57.2 / 48.6 ps, trunk 120.1 / 79.4 ps, gate matching 6.6 / 4.7 ps, port registers 12.5 / 10.3 ps, SRAM lead none, gated share 82.4%
   * - make layout-report
     - pass: SLVT 7.0%, aspect 1.300, 51.98% at synthesis and 54.96% routed, 988 of 2,908 M7 tracks reserved and free of signals, 45 tracks used, nothing above M7
   * - tests/scan_shift on final.v
     - pass, 16 chains
   * - tests/reset_xprop on final.v
     - pass

Routing, DRC and LVS on the patch-preserving database
-----------------------------------------------------

``make final`` was rerun on the Vt-recovered database that keeps the
router's patches (same tree and route as above), and ``signoff run
signoff/leeboard_tr.toml --only routing,drc,lvs,antenna -j 6`` ran on it.
routing, drc and lvs each passed every item of their own and failed only
because their pending rows had nothing left to cover, so the rows were
removed. drc ran its deck on 57 of the die's 285 windows (the command's
sample) and found markers only in the 17 rules that stock blocks break too.

Second whole sign-off run: fourth tree, timing ECO
--------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt nothing (every stage
stamp matched) and ran ``signoff run signoff/leeboard_tr.toml -j 8
--record`` whole on the final database of the fourth tree (tree of commit
e7a73c5, Vt recovery, timing ECO; runs/clock_tree.rst and
runs/routing.rst), then the project's own checks. It wrote
runs/signoff.csv. The verdict::

    SIGNOFF PASS leeboard_tr: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

A first pass on the same database an hour earlier had every check of its
own passing, and failed slack, clocks and electrical only because their
pending rows (hold, slew, clock slew) had nothing left to cover; the rows
were removed and the run above repeated with the same database.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT; shift, SS
     - +0.6 ps / +239 ps; +790 ps
   * - Hold slack at FF, func and shift
     - +3.1 ps (worst path from lane 5's filter address into an APB load enable)
   * - Clock-pin slew at TT
     - 46.9 ps worst (limit 60)
   * - Slew, capacitance
     - no violation
   * - Static IR drop
     - 1.15% (8.0 mV) at the 64 feed points per rail
   * - Power, 9 GBd workload
     - 79.3 mW, of which 60.2 mW in the SRAMs (power.macro_mw)
   * - Cell area, utilization
     - 7,059 um2 of cells, 54.95% of the core
   * - Wire length
     - 356,152 um, nothing on M1, M8 or M9
   * - DRC
     - 0 markers outside the 17 rules that stock blocks break too, on the 57 sampled windows of 285
   * - Coverage, mutants
     - 98.7% of lines, 98.1% of branches; 29 of 30 and 19 of 20 mutants caught
   * - rtl
     - 9 of 14,977 compare points rest on 20,000 random cycles (u_ted power registers)

.. list-table:: Own checks in the same make signoff
   :header-rows: 1

   * - Check
     - Result
   * - make clock-report (extracted, SS and FF)
     - pass: insertion 270.7 / 180.3 ps, skew 32.8 / 23.6 ps, trunk 118.2 / 77.6 ps, gate matching 5.0 / 3.4 ps, port registers 9.1 / 9.4 ps, no SRAM lead, gated share 82.4%
   * - make layout-report
     - pass: SLVT 7.1% (3,938 of 55,713 cells), aspect 1.300, 51.98% at synthesis and 54.95% routed, 988 of 2,908 M7 tracks reserved and free of signals, 52 tracks used, nothing above M7
   * - tests/scan_shift on final.v
     - pass, 16 chains, 664 cycles
   * - tests/reset_xprop on final.v
     - pass

Its worst paths are given in runs/closure.rst.

Third whole sign-off run: clean-checkout rebuild
------------------------------------------------

The flow with the repair margins and the region-wise scan chains of
runs/closure.rst was rebuilt from a clean checkout, and its ``make
signoff`` gave SIGNOFF PASS with 30 checks, the record and rebuilt checks
among them (runs/rebuild.rst). Its worst paths are in
runs/signoff_paths.rst.
