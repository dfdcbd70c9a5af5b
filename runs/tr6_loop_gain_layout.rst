leeboard_tr6: main's RTL with the loop-gain repair
==================================================

Main's RTL at commit 1c23d15 (loop sums of about 3 e, GAIN0 reset 0x0605)
taken through main's flow at leeboard_tr6 in a development build (build/ a
link to a folder outside the checkout, 12 route threads, 6 for the tree and
global route, 8 elsewhere), ``make LEVEL=leeboard_tr6 final`` from
synthesis. The first start ran to the clock ECO's route and was ended at
20:12 UTC with the working session. The same command then started again at
20:55 on the same build, from the clock ECO, since the stamps of every
stage through the Vt recovery matched (later commits changed only
documents and run records). An earlier start of the same command at the
commit before was stopped in the tree stage when the reset gains changed
(runs/relock_tail.rst).

.. list-table:: Stages (UTC times of the stage's stamp)
   :header-rows: 1

   * - Stage
     - Ended
     - Result at SS with the flow constraints (hold at FF)
   * - synthesis to placement
     - 15:38 to 15:50
     - placement WNS +21.1 ps
   * - tree
     - 16:12
     - WNS +21.0 ps, hold +2.7 ps
   * - global route
     - 16:24
     - WNS +3.7 ps, hold -2.3 ps, no overflow
   * - detailed route
     - 18:22 (1 h 54 min, against 55 min for the layout of
       runs/tr6_main_layout.rst; the cause was not traced)
     - violations 43,533, 9,934, 8,383, 365, 19, 0; 642,321 um of wire;
       peak 35.5 GB
   * - Vt recovery
     - 18:34
     - before the swap on extracted wires: WNS -73.8 ps, hold -7.8 ps;
       16,298 cells swapped, SLVT share 29.95% to 10.95%, slack unchanged
   * - clock ECO (second start)
     - 00:17 (3 h 22 min)
     - port registers 18.8 / 22.6 ps from their mean at SS / FF before,
       9.0 / 14.0 ps predicted; 16 edits, 13 pads added, 3 pads taken out
       of port runs (clock_segment_4 to 6). The route passed at its third
       attempt: the first two stopped with DRT-1231 at the start of the
       third iteration, each after about 62 min, on
       u_ted/power[63]/D and then on
       g_lane[2].u_lane/u_filter_i/valid_ws/D, flops that the ECO did not
       touch and had not swapped; the third, with both nets rerouted
       whole, went 860, 131, 3, 0 violations in 59 min. On its
       extraction: WNS -74.0 ps, hold -12.7 ps
   * - first timing ECO round
     - 01:42 (1 h 25 min)
     - 2 cells resized and 13 buffers for 11 slew misses, 19 Vt swaps, 192
       hold buffers: +10.2 / +8.0 ps before its route; 227 cells new,
       resized or moved, 3,659 nets rerouted; route clean at its first
       attempt in 1 h 14 min (15,016, 1,942, 1,225, 89, 5, 5, 0); +9.9 /
       +3.3 ps on its extraction
   * - second round
     - 02:43 (1 h 1 min)
     - repaired to +15.9 / +7.0 ps, 5 cells new, resized or moved, 151
       nets rerouted; route clean at its first attempt (1,224, 172, 4, 0)
   * - final
     - 02:49
     - WNS +13.3 ps, TNS 0, hold +7.0 ps; final.odb sha256
       cca06c933e21e242

The routed setup misses before the Vt recovery, read with report_checks
on 7_route.odb and its SPEF (flow constraints, SS): u_apb/response_data[11]
and [10] at -73.8 and -73.7 ps, through the register read multiplexer of
u_apb (BUFx3 placement buffers and OAI gates in a chain from a 25-load
decode), and u_window_q/start_p2[22] at -8.8 ps; the next endpoint had
+6.4 ps. These are the paths that the timing ECO rounds after the clock
ECO repair; at global route the same design had +3.7 ps.

Sign-off
--------

The parts of ``make signoff LEVEL=leeboard_tr6`` after the final database
ran one by one from a script in the development build: ``make views``
(02:49 to 03:04) beside ``make -k -j2 signoff-layout-checks
signoff-simulation-checks``; ``make views-update
VIEWS_RELEASE=views/2.1`` (the Liberty models changed; the abstract and
both SDCs were equal); the feed-point comparison (equal); ``make
signoff-run SIGNOFF_FLAGS=--record`` (03:04 to 03:44); ``make
views-compare`` and ``make views-compare-bad``. Before it, ``signoff run
--only bench --record`` had renewed the three bench figures in
runs/signoff.csv (relock 2,000 cycles against 2,900 of the loop before).

``signoff run``: SIGNOFF PASS with 29 checks passing (frozen, antenna,
levels and faults not applicable; record not compared, since --record
wrote this run's 16 figures to runs/signoff.csv in its place).

* setup +13.3 ps, hold +8.6 ps (sign-off slack figures); drc, lvs,
  equiv, rtl, routing, gatesim and rebuilt (5 of 5 against the new
  views/2.1) pass.
* power 69.15 mW at TT, cell area 9,676.9 um2, 83,724 cells at
  synthesis, 642,610 um of wire.
* bench: relock 2,000 cycles, wake 22 cycles, 10 samples a cycle.

Own checks:

* clock report at SS / FF: insertion 340.6 / 236.8 ps, skew 41.8 / 32.9
  ps, trunk 145.8 / 101.0 ps, gate matching 4.7 / 3.3 ps, region skew
  28.8 / 28.8 ps, leaf means 17.9 / 16.0 ps, SRAM lead 1.7 / -2.1 ps,
  port registers 8.3 / 14.6 ps, gated flops 86.7% (5,773 of 6,656): met.
  Clock wire below M4 away from pin access: 492.4 um (M2 108.1 um, M3
  384.3 um) in 322 of 625 clock nets, against none: missed, listed in
  signoff/pending. In ``make signoff-layout-checks`` the open report
  failed, since signoff/pending still listed the port registers, which
  both corners now meet; with that row taken out, ``make
  clock-report-open`` passed on the same reports.
* layout report: SLVT 11.0% (9,424 of 85,985 cells), outline as frozen,
  M7 reserve 1,255 of 3,751 tracks and none used, no signal above M7.
* scan shift: 16 chains of 443 or 444 flops on clk_dsp and 85 on pclk in
  952 cycles; scan hops: 183 registers, none failing; reset simulation
  passes on the netlist and the RTL; dead logic: 0 cells.
* port slack at SS: partner outputs 86.4 ps, inputs 83.1 ps, equalizer
  188.7 ps; wire budget with the present slack 277.6 ps.
* sleep gap 5.640 mW and 4.5 GBd burst 66.889 mW at TT (no limit at six
  taps).
* model comparison: every difference within 3 ps (largest 0.38 ps).
* the failing cases of the clock ECO, layout report, scan hops, port
  slack, sleep-gap bound and model comparison failed as they must.

What this run shows: with the loop-gain repair, leeboard_tr6 routes
globally without overflow at +3.7 ps setup and -2.3 ps hold (the layout of
runs/tr6_main_layout.rst had -18.6 and +5.5 ps there), and after the clock
ECO and two timing rounds ``signoff run`` passes, the port registers lie
within 15 ps of their mean at both corners, and only the clock wire below
M4 stays open. Each router pass over the whole die took 23 to 32 minutes
here, against about half that in the run of runs/tr6_main_layout.rst;
the cause was not traced (the flow's files were the same; in the second
start no other job shared cores 0 to 11, and the first start's detailed
route, 1 h 54 min against 55 min, was not watched for other jobs). It is
not a release run.
