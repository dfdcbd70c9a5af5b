leeboard_tr6 first full pass
============================

The first full pass took leeboard_tr6 from its first full-size synthesis
(81,585 cells and 20 fakeram_256x64, runs/tr6_synthesis.rst) through the
flow of leeboard_tr to a routed, filled GDS, then through `signoff run
signoff/leeboard_tr6.toml` whole and the project's own checks. Every stage
ran at the Makefile's pinned thread counts (`make final LEVEL=leeboard_tr6`,
build folder build/leeboard_tr6/flow). The figures below are from that build
unless a row names another.

Floorplan
---------

The core was sized from the synthesis at 52% of cells and macros by LEF
area and an aspect of 1.3: 4,406 sites by 678 rows, 237.924 x 183.060 um
(die 240.084 x 185.220 um). The ten I macros stand along the north edge and
the ten Q macros along the south edge on a 23.8 um column pitch, all facing
west, so that each narrow slot (6.0 um) opens onto its macro's 139 pins.
Each lane filter is fenced into its slot and a strip of the band under the
I macro or over the Q macro. The clock gates stand together 46 um above the
band's south edge, near the middle of the die, so that the farthest flop is
about 210 um away.

Placement
---------

The first placement used strips 18.9 um deep. Timing-driven repair reached
+31 ps, but legalization then moved strip cells by up to 13 um (total
displacement 76,572 um) and the filters' Booth products ended at -165.7 ps.
The strips were too dense: the filter cells crowd to the band's edge, where
their taps arrive, and leave the far end of the slot nearly empty. Strips
27 um deep gave the legalizer room (total displacement 26,763 um, largest
9.9 um) and a second setup repair after legalization found nothing left.

.. list-table:: Placed timing at SS (flow constraints, ideal clocks, scan flops and clock gates in, 5% OCV, 27 ps uncertainty)
   :header-rows: 1

   * - Run
     - Global placement WNS (ps)
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Worst path
   * - strips 18.9 um
     - -57.0
     - -165.7
     - -2,843.1
     - g_lane[1] Q filter coef_r[36] to product_m1[68]
   * - strips 27 um
     - -82.5
     - +23.2
     - 0
     - none failing

The placed timing met the bound of -44 ps (5% of the period) with two filter stages,
so leeboard_tr6 keeps two filter stages and the depths of leeboard_tr
(design review row D2). The trial global route of the placed design
(reports/congestion.rpt) had no overflow on any layer (M2 28.8%, M3 27.7%
of their resources). Its report gives totals per layer, not a map, so the
slot mouths were judged by the detailed route below, which left no
violation there.

.. image:: tr6_place.png

Clock tree and global route
---------------------------

The tree was built to an insertion target of 300 ps at placement parasitics
(SS), with 17 leaf nets from the gate cluster. The tree stage's repair left
+3.6 ps of setup and +6.6 ps of hold and added 623 hold buffers; the input
ports got 20 ps of extra hold margin there, so that their hold delay sits at
the port registers. Global routing had no overflow (M2 34.7%, M3 35.6%),
and its repair left -11.4 ps of setup and -3.8 ps of hold on estimated
wires, with 155 more hold buffers.

Detailed routing
----------------

The router needed seven iterations and about 68 minutes (29,584 violations
after the first, 241 after the fourth, none after the seventh) and 34.7 GB
at its peak. On extracted wires the routed database had +5.9 ps of setup
and -3.5 ps of hold. The threshold-voltage recovery swapped 20,896 SLVT
cells to LVT without losing setup, which took the SLVT share from 33.0% to
7.8%.

Timing ECO and GDS
------------------

The first ECO round repaired on the Vt recovery's extraction: 14 slew
buffers, two resized cells for setup (+5.9 to +15.8 ps) and 200 hold
buffers, after which the estimate read +4.3 ps of setup and +8.0 ps of hold.
Its route stopped once with DRT-1231 on g_lane[3].u_lane/u_filter_q/taps_s[35]/SI,
a net that the round did not touch, and the retry rerouted that net and
passed at the second attempt. On the extraction of that route setup read
-38.9 ps, at u_apb/table_next[6] and the other request-bus paths into
clk_dsp, where hold buffers had gone onto the held request bus. The second
round took it back to +15.5 ps with four threshold-voltage swaps and added
two hold buffers, and its route ended with no violation. The final database
read +14.3 ps of setup and +7.4 ps of hold in the flow. Each ECO route took
about 20 to 25 minutes, since the router works over the whole die in every
iteration.

.. list-table:: Flow timing by stage (setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Parasitics
   * - placement
     - +23.2
     - not timed
     - placement estimate, ideal clocks
   * - clock tree
     - +3.6
     - +6.6
     - placement estimate
   * - global route
     - -11.4
     - -3.8
     - global-route estimate
   * - detailed route, Vt recovery
     - +5.9
     - -3.5
     - extracted
   * - first ECO round, after its route
     - -38.9
     - +7.4
     - extracted
   * - second ECO round, final
     - +14.3
     - +7.4
     - extracted

Sign-off
--------

`signoff run signoff/leeboard_tr6.toml` on the final database (final.odb
sha256 aeaffebcf6519e18, GDS 178 MB) took 32 minutes and ended SIGNOFF FAIL
with 26 checks passed and three failed:

* crossings: u_apb.response_error (clk_dsp) to u_apb.apb_staged (pclk) had
  no [[crossing]] entry. The flag that discards a staged half at presetn
  takes the response only on the synchronized acknowledge, as apb_pslverr
  does, so it joins that qualified crossing in signoff/leeboard_tr6.design.toml.
* electrical: two HB1xp67 output-port buffers left by the hold repair drive
  their ports at 0.344 and 0.333 ns of slew (limit 0.32 ns at SS), and
  u_window_q/_11180_/Y loads 24.3 fF (limit 23.04 fF at FF). The flow's slew
  repair only upsizes within a cell family, and HB1xp67 has no larger size.
* record: runs/signoff.csv had no row for leeboard_tr6.

A second whole run on the same database, with the crossing entry and
`--record`, took 35 minutes and ended SIGNOFF FAIL with 27 checks passed and
electrical alone failed; it wrote leeboard_tr6's 16 figures into
runs/signoff.csv, so record was not compared. Its figures equal the first
run's. In both runs the rtl check noted that 982 of 21,757 compare points,
the Booth products of the filters among them, rest on 20,000 random cycles
rather than a full proof.

.. list-table:: Sign-off figures of the first full pass
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func at SS
     - +14.3 ps (u_apb/request_address[9] to u_nco/drop_varying[17], the pclk to clk_dsp bound)
   * - Hold, func at FF
     - +6.7 ps (g_lane[9] Q filter sample_out[0] to u_output/eq_data_q[54])
   * - Shift mode
     - setup +5.61 ns, hold +6.7 ps
   * - Partner output setup at SS
     - +159.5 ps (partner_out_error[8])
   * - Power, 9 GBd workload at TT
     - 68.02 mW, of it 49.96 mW in the SRAMs and 18.06 mW in standard cells
   * - Cell area, cells
     - 9,414 um2, 83,500 placed cells, 54.44% of the core with the macros
   * - Wire
     - 621,285 um, 966,173 vias, no router violation, no signal on the M7 reserve
   * - IR drop
     - 0.84% on VDD, 0.77% on VSS
   * - DRC, LVS, equivalence
     - drc, lvs, equiv and rtl pass
   * - Bench
     - 10.0 samples per cycle, wake 11 cycles, relock 2,100 cycles; coverage 99.1% lines, 98.6% branches; 30 of 30 and 20 of 20 mutants

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report, SS
     - insertion 308.8 ps (350), skew 42.5 ps (80), trunk 138.8 ps (160), gates 5.3 ps (25), leaf means 14.7 ps (25), SRAM lead -14.3 ps (5), gated 88.1% (80); missed: region skew 41.1 ps (35) and port registers 17.4 ps (15)
   * - Clock report, FF
     - insertion 218.4, skew 41.3, trunk 95.9, gates 3.5, leaf means 11.1, SRAM lead -8.8 ps; missed: region skew 39.3 ps and port registers 15.7 ps
   * - Layout report
     - SLVT 7.8% (28), outline and aspect held, M7 reserve 1,255 of 3,751 tracks and free, no signal above M7; fails as it must on a core one row lower
   * - Scan shift
     - 16 chains, 938 cycles, pass
   * - Reset simulation
     - final netlist and RTL, pass
   * - Scan hops
     - 183 output-port registers, none over 10 um; fails as it must at 1 um
   * - Dead logic
     - 0 cells (after the check learned the 64-bit macro's name)
   * - Power split
     - standard cells 18.064 mW and 9,414.1 um2, equal to sign-off's
   * - Sleep gap at TT
     - 5.037 mW (leeboard_tr 4.793 mW); no limit judged at six taps
   * - 4.5 GBd, odd lanes gated
     - 64.73 mW, five lanes at 5.0000 samples per cycle
   * - Feed points
     - equal to signoff/leeboard_tr6.power_sources.toml
   * - Partner slack at SS (make partner-slack)
     - outputs 159.5 ps, inputs 91.8 ps (partner_in_error[6] through an HB3xp67 input buffer, 86.6 ps, into a port register clocked 49 ps before the mean arrival), equalizer outputs 175.5 ps

What it calls for
-----------------

The pass calls for no RTL change. The placed timing met setup with two
filter stages, and the worst paths at sign-off are the pclk to clk_dsp
request-bus bound, which the flow's free scan_en loads with hold buffers, and
hold at the equalizer port registers, which the closure ECO can answer. The
closure job needs the output buffers of another cell family, the region
skew of the window Q and always-on regions, and the port-register spread.
The filter strips and the slot mouths routed with no violation.

Not run or not judged in this pass: the hand-off views and their model
comparison, the partner slack against release 1.0.1 (both belong to
leeboard_tr's release), the full-rate power window, and a sleep-gap limit
at six taps.
