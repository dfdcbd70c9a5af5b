leeboard_tr6 closure pass
=========================

The first full pass of leeboard_tr6 (runs/tr6_first_pass.rst) left three
kinds of miss: the electrical check (two output ports over the slew limit
at SS, one net over its capacitance limit at FF), two shares of the skew
budget in the clock report (region skew 41.1 ps against 35, port registers
17.4 ps against 15), and hold buffers on the held request bus that cost the
first ECO round 54 ps of setup. This pass fixes each in the stage that made
it, on the RTL of afb2a61 and the floorplan of the first pass. Global
placement is byte for byte that of the first pass (5_1_global_place.odb
compared with cmp), so every change below starts at detailed placement.

Output ports
------------

buffer_ports, in global placement, takes the smallest buffer that is not
kept out, which is HB1xp67 since the hold buffers are allowed. Of the 199
output ports, 143 ended on HB cells, and the placer had pulled the buffers
up to 120 um from their pins towards their drivers. The two ports over the
limit were apb_prdata[19] and [26] (0.344 and 0.333 ns against 0.32 ns),
driven by HB1xp67 cells 90 um from their pins, and the slew repair could not
size them up within the HB family.

The placement stage now gives every output port a BUFx4_ASAP7_75t_R at its
pin before any repair, and marks the port net do-not-touch, so that no
later stage puts a buffer or a hold delay between that buffer and the pin.
The long wire now comes before the buffer, where repair_design buffers it.
The buffer itself is not marked, since global_connect skips a
do-not-touch cell (ODB-0383 in the first trial, which was stopped there). Placed timing stayed at +23.2 ps.

Changing buffer_ports itself, in global placement, was tried first. It
changed the placement of leeboard_tr too, and there the scan stitching
found no flop within 9.5 um of u_apb/apb_prdata[6] (FLW-0153), so the fix
went into the placement stage, which leaves global placement of both
levels as it was.

Fast-corner capacitance
-----------------------

u_window_q/_11180_/Y loaded 21.9 fF at SS and 24.3 fF at FF against its
23.04 fF limit, since the input pins are about 11% heavier at FF, and the
timing ECO's repair_design left it with both corners loaded. Every
repair_design (placement, global route, ECO) now keeps a 12% capacitance
margin.

Clock tree
----------

The first pass built one tree under each leaf driver beside its gate. In
the window regions, 200 um long and 25 um across, the tree builder's upper
levels drove clusters up to 100 um away, and the port registers fell into
whatever cluster was nearest. The trees were judged at placement, before
any route, with the project's clock report on the tree stage's database and
the clock wires estimated on M5 as the tree stage does
(``make clock-report CLOCK_WIRE_LAYER=M5 DB=.../6_cts.odb``). On the first
pass's tree that estimate read 33.1 ps of region skew, 12.9 ps of port
spread and 303.0 ps of insertion, against 41.1, 17.4 and 308.8 ps after
routing, so the route added about 8 ps of region skew in the windows and
the always-on region and about 1 ps in the lanes.

.. list-table:: Tree trials at placement, SS (tree target from the tree stage's own estimate, skews from the clock report with M5 clock wires)
   :header-rows: 1

   * - Tree
     - Insertion target (ps)
     - Region skew (ps)
     - Port registers (ps)
     - SRAM lead (ps)
     - Outcome
   * - first pass: one tree per leaf
     - 300.0
     - 33.1 (window Q)
     - 12.9
     - -16.2
     - 41.1 and 17.4 ps after routing
   * - runs of 50 um for every leaf over 80 um, a spine buffer, runs padded to the latest
     - 355.2
     - not measured
     - not measured
     - not measured
     - stopped: the far runs set each leaf, insertion over the 350 ps limit
   * - port runs on the leaf net, clusters padded to within 18 ps of the latest
     - 351.4
     - not measured
     - not measured
     - not measured
     - stopped: the west-edge ADC port runs on the window leaf net gave it 125 ps of slew and made the window trees 50 ps later
   * - port runs behind a branch buffer, clusters within 24 ps
     - 326.9
     - 29.0 (lanes, SRAMs 10 ps late)
     - 8.9
     - -3.7
     - kept, tightened below
   * - clusters within 16 ps, SRAM buffers also fed one level up, pclk tree padded
     - 328.3
     - 29.0
     - 7.9
     - +15.9
     - SRAM lead missed, leaf means 24.4 ps
   * - the same on the rebuilt placement
     - 347.2
     - not measured
     - not measured
     - not measured
     - stopped: one always-on cluster at 342 ps made the leaf lift 37 clusters by 30 ps
   * - late clusters fed one level up, clusters within 20 ps
     - 331.6
     - 32.3 (lane 1, its SRAM 15.6 ps early)
     - 8.1
     - +15.7
     - SRAM lead missed
   * - the same, SRAM buffers sized on their own parent net
     - 331.6
     - 27.4 (lane 1)
     - 8.1
     - -1.6
     - built on, 24.0, 10.1 and -4.5 ps at FF

The clock report on that tree's database (``make clock-report
LEVEL=leeboard_tr6 CLOCK_WIRE_LAYER=M5 DB=build/leeboard_tr6/flow/6_cts.odb``)
read at SS::

  PASS  insertion          327.0 ps  <= 350 ps  latest of 6555 flops and 20 SRAMs
  PASS  skew                35.5 ps  <=  80 ps  over 6555 flops and 20 SRAMs
  PASS  trunk              134.7 ps  <= 160 ps  latest of 15 gate outputs
  PASS  gate_matching        4.8 ps  <=  25 ps  over 15 gate outputs and the always-on end
  PASS  region_skew         27.4 ps  <=  35 ps  worst of 16 regions
  PASS  leaf_means          12.2 ps  <=  25 ps  between the mean flop arrivals of 16 regions
  PASS  sram_lead           -1.6 ps  <=   5 ps  largest over 20 SRAMs
  PASS  port_registers       8.1 ps  <=  15 ps  farthest of 360 from their mean
  PASS  gated_share         88.1 %   >=  80 %   5773 of 6555 flops

The same report on the first pass's tree read region skew 33.1 ps, port
registers 12.9 ps and SRAM lead -16.2 ps. If the route adds what it added
there (about 8 ps of region skew in the windows and the always-on region,
1 ps in the lanes, 4.5 ps of port spread), the worst region would end near
33 ps and the port registers near 13 ps, so both shares stay close to their
limits and are judged again on the routed database.

The tree that went on works as follows. Port registers come off their leaf
net in runs of at most 40 registers and about 50 um, each with its own
driver and tree, fed through a branch buffer beside the leaf driver, and
the rest of the leaf gets one driver and tree. After the trees are built,
every cluster buffer that ends more than 12 ps after its leaf's median is
fed from the net above its parent where that lands nearer the median (six
clusters moved, 342.2 to 323.6 ps at the worst). Then every cluster more
than 20 ps before its leaf's latest gets pads ahead of it aimed at 12 ps
before the latest, and each port run is aimed at the middle of that window
(54 units padded). Each SRAM clock buffer is sized to the mean of its lane's
flops, and the leaves are padded to one target as before.

SRAM buffers fed from one level up balanced to within 3 ps of their lanes
on the late arrival, which the tree stage measures, but read 13 to 16 ps
ahead of their lanes on the mid-point of early and late arrival, which the
clock report judges. That feed was dropped, and the SRAMs now end 1.3 to
13.6 ps after their lanes' means on the late arrival.

Request-bus hold
----------------

In scan capture both the pclk and the clk_dsp trees run on scan_clk. The
pclk tree was about 190 ps at SS against the clk_dsp target of about 330 ps,
and at FF the request bus was clocked 127 ps before the clk_dsp registers
that read it (u_apb/request_address[7] to u_apb/table_complete[1], 102.7
against 229.5 ps of clock network delay). Hold repair put that delay on the
request bus, where the pclk to clk_dsp bound runs too. The tree stage now pads the pclk
root to the clk_dsp insertion target (191.7 to 323.7 ps against 331.6 ps).
pclk runs at 100 MHz, its port budgets count from its own registers' mean
arrival, and the crossing bound ignores clock latency, so the longer tree
costs no setup.

With the padded pclk tree, the tree stage's hold repair put 34 hold buffers
in u_apb, against 135 in the first pass. It added 1,054 in all (623 in the
first pass), since the ADC port registers now sit at the port registers'
mean arrival, from which the input budgets count, instead of 49 ps before
it: 192 buffers sit on the ADC input nets and 611 more drive loads inside
the two window units. Setup read +19.1 ps and hold +6.1 ps after the tree
stage (+3.6 and +6.6 ps in the first pass).

Giving hold repair the setup margin of the repair before it
(``repair_timing -hold -setup_margin 20``) was tried first and dropped: it
added 16 hold buffers where 623 had been needed and left -16.8 ps of hold
at the tree stage.

Global route
------------

Global routing had no overflow (22.2% of the resources used, 759,455 um).
Its repair started from -33.9 ps (u_ted/power[11]), resized 175 cells and
added 30 buffers and 140 hold buffers, and left -0.7 ps of setup and
-3.1 ps of hold on the routed estimate, against -11.4 and -3.8 ps in the
first pass. The slew repair found no violation left, where the first pass
still had both apb_prdata ports over the limit at this stage.

Detailed route and threshold voltage
------------------------------------

The router needed eight iterations and 60 minutes at 12 threads (37,543
violations after the first, 275 after the fourth, none after the eighth),
with 34.6 GB at its peak. On the extraction of the routed wires setup read
-7.9 ps and hold -2.3 ps, against +5.9 and -3.5 ps in the first pass. The
threshold-voltage recovery swapped 20,911 SLVT cells to LVT without moving
the worst setup path, which took the SLVT share from 33.1% to 7.95%.

Timing ECO
----------

The first ECO round repaired on the recovery's extraction: 9 slew and
capacitance buffers, one resized cell and 135 hold buffers (200 in the first
pass), after which the estimate read +17.5 ps of setup and +8.0 ps of hold,
with 147 cells new, resized or moved and 1,980 nets to reroute.
Its route passed at the first attempt, with no DRT-1231 stop (7,360
violations after the first iteration, none after the fifth). On the
extraction of that route setup read +17.5 ps and hold +7.7 ps, where the
first pass's first round had lost 54 ps of setup to -38.9 ps on its hold
buffers on the request bus. The route took 32 minutes. The second round
found no setup or hold to repair at its margins of 15 and 4 ps and one net
inside the 12% capacitance margin, which repair_design left, so it changed
no cell, and its route only rechecked the wires.

Since the second round changed no cell, the router had nothing to reroute,
yet it reported 82 M1 to M3 spacing violations on the first round's wires
(67 on M2) in each of its first four iterations, with the wire length
unchanged. That route was stopped, and a round that changes no cell now
keeps its input database without a route (the Makefile's ECO round). The
final database is the first round's, filled (final.odb sha256
9586520e880fee3f).

Routed clock and ports
----------------------

The clock report on the final database (``make clock-report``, extracted
parasitics) misses two shares of the skew budget by less than 4 ps, where
the placement estimate had met them with 7 ps to spare:

.. list-table:: Clock targets on the routed database (SS, FF)
   :header-rows: 1

   * - Target
     - Limit (ps)
     - First pass
     - Closure pass
   * - insertion
     - 350
     - 308.8, 218.4
     - 338.7, 234.4
   * - region skew, worst region
     - 35
     - 41.1, 39.3
     - 36.8, 35.3 (always-on, 298.2 to 335.0 ps at SS)
   * - port registers from their mean
     - 15
     - 17.4, 15.7
     - 16.7, 18.8
   * - leaf means
     - 25
     - 14.7, 11.1
     - 19.5, 21.1
   * - SRAM lead
     - 5
     - -14.3, -8.8
     - -2.8, -5.0

In the always-on region the latest clusters are the two fed from one level
up at the far west end (clkbuf_leaf_0_clock_segment_3_out, 20 flops from
x 46 to 107 um, 331.6 to 335.0 ps), and the earliest is at the east end
(clkbuf_leaf_9_clock_segment_3_out, 298.2 ps). The route added 13 ps to the
always-on region and 6 ps to window Q against the placement estimate, more than the 7 to 8 ps that it added on the first
pass's tree. The port registers split by leaf: the ADC registers of window
Q sit 11.7 ps after the port mean on average (u_window_q/port_a[69] +16.7 ps
at SS), and those of the always-on leaf (u_loop partner registers, u_sleep
handshakes) 13 to 15 ps before it, while the equalizer registers sit 6 ps
before it. Each leaf's port runs were aimed at the middle of their own
leaf's cluster window, which the route then moved differently per leaf.

Partner slack moved the other way from the first pass: inputs 107.3 ps
(91.8), but outputs 38.4 ps (159.5) and equalizer outputs 166.1 ps (175.5).
With the output buffer at the pin, the 100 um from a partner register near
the timing core to the north edge is driven by the register itself, and no
repair touched that path, since it kept more than its margin. Both partner
figures keep the 0 ps that the port-slack check holds at six taps, but the
outputs lost most of the present-slack allowance.

Other checks on the final database: scan hops 183 output-port registers,
none over 10 um; layout report SLVT 7.9% (6,603 of 83,161 cells), outline
held, M7 reserve free, no signal above M7.

Sign-off run
------------

The whole ``signoff run signoff/leeboard_tr6.toml`` on the final database
(-j 12, 25 minutes) ended SIGNOFF FAIL with 27 checks passed::

  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row leeboard_tr6:electrical: remove the row
  FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 60.229 ps (at most 60), u_phase/candidate[31]$_DFF_P_/CLK; 1 of 6644 pins over
  SIGNOFF FAIL leeboard_tr6 (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Electrical now passes every item, so its pending row has been removed. The
clocks check finds one flop clock pin 0.23 ps over the 60 ps slew limit at
TT, in the always-on leaf, which the first pass did not have; it stands in
signoff/pending. Setup is +17.5 ps func at SS (u_nco/pointer[5]), hold
+3.9 ps (+4.7 ps func at FF, adc_data_q[17] into u_window_q), power
68.49 mW, cell area 9,429 um2, wire 621,650 um; drc, lvs, equiv, rtl,
routing, ir, gatesim, slack, corners, goals and record pass.

What this pass leaves
---------------------

- The two clock shares above, each one attempt after the first pass. The
  next attempt has to aim each leaf's port runs at the port registers'
  common mean instead of their own leaf's window, and to hold the
  always-on and window leaves to the window on routed wires, which a
  clock ECO on the routed database (pads ahead of the early port runs and
  clusters) can do without a new tree.
- The partner output slack: the output buffer belongs at the pin for the
  port's slew, and the long wire before it needs a driver of its own near
  the register.
- The clock-pin slew at u_phase/candidate[31] (60.229 ps at TT): the tree's
  slew sizing aims at 50 ps at SS on placement parasitics, which left no
  margin on this cluster's routed wires.
- Hand-off views, the model comparison, the clock document, the scan shift,
  reset, dead-logic, power-split and sleep-power checks and the release run
  of leeboard_tr6 were not run on this database.
