leeboard-TR integration notes
=============================

leeboard_tr is a flat hard block in ASAP7, 186.084 um wide and 143.640 um
high, with its core of 183.924 x 141.480 um inset by 1.08 um on every side.
The ONU DSP carries two instances, X and Y, one per polarization. Both run on
the same clk_dsp and the same ADC word timing, and they exchange timing
errors over the partner bus on their north edges. Signals use M1 to M7, and
M8 and M9 carry power only. A third of the M7 tracks over the block are left
free for the DSP's feedthrough buses. Function and cycle timing are given in
the leeboard-TR specification, and ports and registers in the leeboard-TR
interface description. The six-tap level leeboard_tr6 is covered in its own
section at the end of this guide (`leeboard_tr6`_).

Every figure below names the run that made it. Unless stated otherwise the
database is build/flow/final.odb of the clean-checkout rebuild
(runs/rebuild.rst, sha256 c7ad6feb183e7aac), made by the flow of commit
16980b0. The release run of release 1.0 (runs/release.rst), a fresh clone
of commit a8c485b built from an empty folder, made a byte-identical
final.odb, and its ``make signoff`` passed with the same figures. The
project's own scripts of this guide ran on the database at commit 16980b0
or at 142df39, which adds only the rebuilt Liberty models; the model
comparison and the clock report come from the release run. The
targets of scripts/integration.mk (``make pin-map``, ``make grid-map``,
``make partner-slack``, ``make sleep-power`` and ``make layout-picture``)
regenerate the figures of this guide from a newer database. Their reports
go to build/integration unless you set ``INTEGRATION_DIR``.

.. image:: ../runs/layout.png
   :alt: Cells of leeboard_tr coloured by unit, with the SRAM macros, pins and the M7 reserve

The picture (runs/layout.png, from ``make layout-picture`` on
build/flow/final.def) shows the standard cells by unit, the twenty SRAM
macros as outlines, the pins as ticks outside the die edge and the reserved
M7 stripes. Wires and the supply grid are left out.

Hand-off views
--------------

Release 1.1 (commit 8d98d98) is the final database build/flow/final.odb of
that commit, and its views are in views/1.1/. Its clean-checkout ``make
signoff`` (runs/release_1.1.rst) gave SIGNOFF PASS and rebuilt run C's
database byte for byte. Its abstract is byte for byte that of 1.0.1 and
its SDC files hold the same commands, so it drops into the same place. Its
flow stitches the scan chains itself, so no scan ECO follows it. The
figures of release 1.1 below come from run C (runs/power_area.rst), the
development build of the flow of a66c909, whose views are the committed
ones; sections that name no release give those of 1.0.1. It draws
16.56 mW of standard cells (19.24 mW in 1.0.1), 76.72 mW in all, 4.79 mW
in the sleep gap and 54.22 mW at 4.5 GBd by the gate-level method
(57.76 mW in 1.0.1 by the same method).

Two earlier releases are handed off. Release 1.0 (commit a8c485b) is the final
database build/flow/final.odb of that commit, and its views are in views/1.0/. Release 1.0.1
(commit 07e6867) is the same database after a metal-only scan ECO
(build/flow/scan_eco, runs/scan_eco.rst), and its views are in
views/1.0.1/. Its clean-checkout ``make signoff`` (runs/release_1.0.1.rst)
built both databases and gave SIGNOFF PASS on both configurations; its ECO
database is byte for byte the one from which the 1.0.1 figures of this
guide were taken. The ECO changes scan
connections and the wires of 84 nets, some clock leaf nets among them.
Cells, places, pins, outline, clock tree cells and supply grid are those of
1.0, so the abstract and the constraints are the same. Clock to output in the slow Liberty model comes up to 102 ps
earlier at the outputs whose registers lost a long scan wire
(eq_data_i[41], partner_out_error[8], eq_data_i[8]). Its values move by 1
to 28 ps at 26 more pins whose nets or neighbours were rerouted, and by
less than 1 ps elsewhere. Take both models from the same
release as the netlist and SPEF that you use.

``make views`` writes the views from build/flow/final.odb into
build/flow/views (``VIEWS_DIR`` moves them) and reads each one back, and
``make signoff-scan-eco`` writes those of 1.0.1 into
build/flow/scan_eco/views. The netlist and SPEF are written there but not
committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How to use it
   * - leeboard_tr.lef
     - abstract with every signal pin, VDD and VSS pins on the grid's shapes, and obstructions over the whole block on M1 to M9, except the 31 reserved M7 stripes
     - placement and top-level routing
   * - leeboard_tr_slow.lib, leeboard_tr_fast.lib
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional mode only
     - top-level timing in functional mode
   * - leeboard_tr.v
     - netlist without taps, fillers and decaps
     - gate-level simulation and top-level timing with the SPEF
   * - leeboard_tr_slow.spef, leeboard_tr_fast.spef
     - parasitics of the routed block
     - flat top-level timing with the netlist
   * - leeboard_tr_func.sdc, leeboard_tr_shift.sdc
     - the block's constraints of each mode, flattened into one file
     - the budgets that the block was signed off against
   * - build/flow/final.gds (``make final``)
     - the routed, filled layout
     - stream-out of the DSP

Note these points when you read them:

* The Liberty models hold the functional mode only. Shift-mode timing of
  the block is given by the netlist, the SPEF and leeboard_tr_shift.sdc,
  where it was signed off with +792 ps of setup slack at SS and +6.9 ps of
  hold at FF.
* The models were written from the functional constraints without the
  port driver and the 4 fF output load, so their arcs contain neither. Your
  top-level netlist supplies both.
* The kit has one extraction rule set, so the slow and fast SPEF files are
  the same extraction.
* If you time the block flat in OpenSTA, put set_load in the constraints
  that you read. A set_load given after the constraints had been read and
  timed was not added to a net's extracted capacitance here: the net's
  total read the larger of the two (6.3 fF at partner_out_valid instead
  of 10.3 fF).
* Both SDC files source /opt/signoff/sdc.tcl, which provides
  ``at_mean_arrival``. The port delays count from the mean clock arrival at
  the block's registers, so a top-level tool that reads these files needs
  that script, or you replace the reference pins by the insertion delays of
  the table in the section on clocks (leeboard_tr) or in Clocks at six
  taps (leeboard_tr6).
* fakeram7_256x32 has no layout in the kit, so its 20 instances are empty
  cells in final.gds. You merge the SRAM layout at the top.
* The SRAM has a typical view only. Its delays are derated by 10% (0.90
  early, 1.10 late) at every corner instead of the 5% of the cells. Every
  timing figure through an SRAM, in the models as in the sign-off, is
  therefore an estimate, and so are the SRAM's power and the IR drop.

Timing model accuracy
~~~~~~~~~~~~~~~~~~~~~

runs/model_comparison.rst (``make views-compare``) compares each Liberty
model with the block's own timing at the same corner, on the final database
with its extracted parasitics: setup and hold at ADC and partner inputs, and
clock to output at equalizer and partner outputs. The file names the command
that writes it, the limit on the difference and the result. Read its table
before you rely on the models for the partner exchange, where the two
instances meet without a register between them.

Each output pin of the models carries the capacitance of its net inside
the block (6.7 fF at partner_out_error[15], 6.3 fF at partner_out_valid,
about 0.3 fF at the equalizer outputs), and your timer adds it to the load
outside.

The block is timed there under the conditions that the models were
written in: no derates, no driving cells, and at each input the slew that
the constraints' driving cell gives. Setup and hold of the models then
equal the block's to 0.01 ps at both corners, since write_timing_model
takes them from the same timing. Clock to output of the models is 0.2 to
1.7 ps earlier than the block's, within the 3 ps limit: a model adds the
outside load through its output buffer's delay table, and leaves out the
delay that the load adds on the net's own wire. The partner outputs show
most of it, since the net from output5204 to partner_out_valid runs about
49 um up to the north edge.

The last column of that table times the block under sign-off conditions,
with the constraints' driving cells and derates. It is 22 to 25 ps later
for clock to output at SS, of which about 3 ps is the clock port's driving
cell; your top-level timing adds its own drivers and on-chip variation in
the same way. An earlier comparison timed the block under sign-off
driving cells and set the derates aside: the clock's driving cell then
made every clock-to-output arc of the models look 3.3 to 4.7 ps early.

Pins
----

Every signal pin is a 0.084 um deep, 0.024 um wide shape on M4 (east and
west edges) or M5 (north and south edges), at least 0.096 um from the next.
clk_dsp alone is 0.384 um deep. The table gives each bus's edge, layer and
span along the edge, measured from the die's lower left corner. It comes
from ``make pin-map`` (scripts/pin_map.tcl), which also writes pin_map.tsv
with the layer and position of each of the 487 pins.

.. list-table:: Pins by edge (make pin-map on build/flow/final.odb)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Bit 0 at (um)
   * - north
     - partner_in_error[15:0], partner_in_valid, partner_out_error[15:0], partner_out_valid
     - M5
     - x 94.140 to 97.308
     - see below
   * - east
     - eq_data_i[59:0]
     - M4
     - y 74.844 to 80.508
     - 80.508
   * - east
     - eq_valid[9:0]
     - M4
     - y 71.772 to 72.636
     - 72.636
   * - east
     - eq_data_q[59:0]
     - M4
     - y 55.644 to 61.308
     - 61.308
   * - south
     - scan_in[15:0]
     - M5
     - x 4.092 to 5.532
     - 5.532
   * - south
     - APB, scheduler, resets, clocks, scan_mode, scan_en
     - M5
     - x 57.084 to 58.236 and 87.420 to 95.388
     - see pin_map.tsv
   * - south
     - clk_dsp
     - M5
     - x 93.036
     -
   * - south
     - scan_out[15:0]
     - M5
     - x 131.100 to 132.540
     - 132.540
   * - west
     - adc_data_i[95:0]
     - M4
     - y 81.180 to 90.300
     - 90.300
   * - west
     - adc_data_q[95:0]
     - M4
     - y 61.692 to 70.812
     - 70.812

The ADC, equalizer and scan buses run in bit order from bit 0 at the end
given in the table. The partner pins and the south cluster are placed in
the order of their names, not of their bits (partner_in_error[10] to [15]
come before [1] on the partner span), so take the position of each bit from
pin_map.tsv.

Placing the two instances
~~~~~~~~~~~~~~~~~~~~~~~~~

Place Y directly north of X and mirrored about the x axis (MX), so that the
two north edges face each other across the channel between them. Because
MX keeps every x coordinate, each partner_out pin of one instance then lies
1.632 um from the partner_in pin of the same bit on the other instance, for
all 17 pairs. Turned R180 instead, Y would put its partner pins 3.828 to
6.900 um away (``make pin-map``, partner pairs). MX also keeps the ADC bus on
the west and the equalizer bus on the east of both instances. Y's south-edge
pins (clocks, resets, APB, scheduler and scan) then face north, away from X.
The die height is 532 rows of 0.270 um, so the mirrored instance stays on
the row grid.

Connect partner_out_error and partner_out_valid of each instance straight to
partner_in_error and partner_in_valid of the other. Add no register, since
the loop latency counts the partner_out registers as the only registers on
the way.

Partner wire budget
~~~~~~~~~~~~~~~~~~~

Both sides of the partner bus have 485 ps of outside delay in the block's
constraints. Each instance therefore keeps its own share of the period for
its inside path, and what is left after two shares is the wire.

.. list-table:: Wire budget between X and Y
   :header-rows: 1

   * - Item
     - ps
   * - clk_dsp period
     - 888.8
   * - setup uncertainty
     - 27.0
   * - inside share of each side (888.8 - 27.0 - 485)
     - 376.8
   * - wire and clock skew between the instances, both shares used (888.8 - 27.0 - 2 x 376.8)
     - 108.2
   * - setup slack of partner_out ports at SS, release 1.0
     - 105.4
   * - setup slack of partner_in ports at SS, release 1.0
     - 165.4
   * - wire and clock skew with the present slack, release 1.0 (108.2 + 105.4 + 165.4)
     - 379.0
   * - setup slack of partner_out ports at SS, release 1.0.1
     - 178.7
   * - setup slack of partner_in ports at SS, release 1.0.1
     - 165.7
   * - wire and clock skew with the present slack, release 1.0.1 (108.2 + 178.7 + 165.7)
     - 452.6
   * - setup slack of partner_out ports at SS, release 1.1
     - 202.9
   * - setup slack of partner_in ports at SS, release 1.1
     - 24.1
   * - wire and clock skew with the present slack, release 1.1 (108.2 + 202.9 + 24.1)
     - 335.2

The slacks are from ``make partner-slack`` (scripts/partner_slack.tcl, func
mode, SS), on build/flow/final.spef for 1.0 and on build/flow/scan_eco/final.spef
for 1.0.1 (``make scan-eco-slack``, runs/scan_eco.rst). Release 1.0.1 gains
73 ps at the partner outputs because partner_out_error[8] no longer drives
a 79.6 um scan wire. In release 1.1 (run C, ``make partner-slack`` on its
build/flow/final.spef) the partner inputs keep only 24.1 ps, since the
timing ECO's hold repair put an HB4xp67 of 160 ps on partner_in_error[9];
the outputs gain 24 ps. The 108.2 ps hold for any instance that
meets its own constraints. The larger figure holds for this database and
will change with the next one, so budget the top to 108.2 ps. The clock
skew between the partner registers of X and Y counts against the same
figure, and for hold the budgets assume the same mean clock arrival at both
instances (minimum outside delay 0 on both sides).

M7 feedthrough reserve
----------------------

The M7 tracks are vertical, on a 0.064 um pitch from x = 0.016 um. The
floorplan (flow/floorplan.tcl) blocks the first 32 tracks of every period of
96 tracks with an M7 routing obstruction over the full die height.

.. list-table:: Reserved M7 stripes in die coordinates
   :header-rows: 1

   * - Item
     - Value
   * - period
     - 6.144 um (96 tracks)
   * - offset of the first stripe
     - x = 0, at the die's west edge
   * - width
     - 2.016 um (32 tracks)
   * - stripe n
     - x = 6.144 n to 6.144 n + 2.016 um, y = 0 to 143.640 um, n = 0 to 30
   * - track centres in stripe n
     - x = 6.144 n + 0.016 + 0.064 j, j = 0 to 31

The last stripe (n = 30) ends at the die edge, 186.084 um, and holds 28
tracks. ``make layout-report`` on the final database found 988 of the 2,908
M7 tracks reserved (34.0%) under 31 obstructions, no signal shape inside
them, and block signals on 53 of the other 1,920 tracks. The grid's M7
straps lie in the free columns between the stripes, as the power grid table
shows.

The M7 obstruction of leeboard_tr.lef leaves out the 31 reserved stripes,
so a router that reads the abstract can route the feedthrough buses inside
them. Keep the DSP's own M7 wiring out of the rest of the block.

Power grid
----------

The block has one supply, VDD, and its ground, VSS. Both are fed from above
through the M9 straps. There are no supply pins on the block's edges, and
the abstract's VDD and VSS pins are the grid's own shapes.

.. list-table:: Grid layers (flow/pdn.tcl, straps from make grid-map)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Centres in die coordinates (um)
   * - M1, M2
     - horizontal rails
     - 0.018
     - on every row boundary, 0.54 pitch per net
   * - M5
     - vertical
     - 0.12
     - 5.4 pitch per net over the core, 1.92 pitch per net across each macro
   * - M6
     - horizontal
     - 0.288
     - VSS from 1.593, VDD from 1.977, 5.4 pitch
   * - M7
     - vertical, in pairs between the reserved stripes
     - 0.544
     - VSS from 3.036, VDD from 4.580, 12.288 pitch
   * - M8
     - horizontal
     - 1.6
     - VSS 3.080 to 139.080, VDD 7.080 to 135.080, 8.0 pitch
   * - M9
     - vertical
     - 1.6
     - VSS 3.080 to 179.080, VDD 7.080 to 183.080, 8.0 pitch

The grid was checked against bumps of 16 um on a 50 um pitch for each rail,
with the array centred on the die and VSS offset from VDD by half a pitch
in both axes. This stands for the chip's bump array over the block and is
an assumption that your package plan must confirm. Over the die the VDD
bumps sit at x = 30.542 + 50 i and y = 9.320 + 50 j um, and the VSS bumps
at x = 5.542 + 50 i and y = 34.320 + 50 j um, for i = 0 to 3 and j = 0 to
2. Each bump feeds the M9 straps of its own net that run under it, at up to
three points 6 um apart. That gives 64 feed points
per rail, listed in signoff/power_sources.toml, which ``make pdn`` writes
and ``make signoff`` compares with the grid.

The sign-off ir check found a static drop of 1.15% (8.02 mV of 0.7 V) on
VSS at lane 9's I macro and 1.09% (7.65 mV) on VDD near a leaf clock
buffer, against a limit of 3% per rail. It ran at TT with the power of the 9
GBd workload below, in which each SRAM draws its Liberty power of 1.81 mW
plus the 1.2 mW that the specification states for one read per cycle. The
SRAMs therefore carry 3.0 mW each in that run, and the drop at the stated
1.2 mW per SRAM is lower than the figure above.

Clocks
------

.. list-table:: Clock ports (constraints/)
   :header-rows: 1

   * - Port
     - Period
     - Modes
     - Uncertainty, setup and hold
   * - clk_dsp
     - 888.8 ps
     - func
     - 27 ps, 10 ps
   * - pclk
     - 10 ns, asynchronous to clk_dsp
     - func
     - 27 ps, 10 ps
   * - scan_clk
     - 10 ns
     - shift
     - 27 ps, 10 ps

Every input port, clock ports included, is driven by BUFx2_ASAP7_75t_R in
the constraints, and every output carries 4 fF. Cells and wires are derated
by 5% (0.95 early, 1.05 late) and the SRAM by 10%.

The port budgets count from the mean clock arrival at the block's
registers. Balance your clock tree so that the registers on the other side
of each interface see the clock at that same time. The insertion delays
below are the ones to balance each clock port to.

.. list-table:: Insertion delay from the clock port, mean over the registers
   :header-rows: 1

   * - Clock
     - SS
     - FF
     - Registers
     - Run
   * - clk_dsp, all flops and SRAMs
     - 257.4 ps (241.9 to 274.4)
     - 171.2 ps (161.8 to 185.1)
     - 4,501 flops, 20 SRAMs
     - make clock-doc (doc/clock_report.rst)
   * - clk_dsp, port registers only
     - 258.8 ps
     - 175.1 ps
     - 360
     - same
   * - pclk
     - 152.4 ps
     - 89.3 ps
     - pclk registers
     - sign-off clocks figures (report.json)
   * - scan_clk, shift mode
     - 265.6 ps
     - 173.4 ps
     - every scan flop
     - same

At TT the sign-off measured 201.3 ps for clk_dsp and 111.9 ps for pclk. The
clk_dsp port registers lie within 10.3 ps of their mean at SS and 10.0 ps at
FF, so every clk_dsp interface sees the same insertion delay. The clk_dsp
figures are from ``make clock-doc`` on the same database, with extracted
parasitics, and the sign-off's own ``make clock-report`` gave the same.

Resets, scan and test controls
------------------------------

.. list-table:: Resets
   :header-rows: 1

   * - Port
     - Minimum assertion
     - Release
   * - rst_dsp_n
     - 64 clk_dsp cycles (56.9 ns) with clk_dsp and pclk running
     - two clk_dsp flops; for the APB flag, a two-flop pclk synchronizer and two more pclk flops
   * - presetn
     - 4 pclk cycles with pclk running
     - two pclk flops

Both resets may be asserted asynchronously and may overlap in any way. The
block synchronizes each release itself. Its constraints bound each reset
wire to one clk_dsp period (888.8 ps) from the port and check no hold on
it.

.. list-table:: Scan and test ports
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - scan_mode
     - tie low
     - high, the root clock muxes pass scan_clk to both the clk_dsp and the pclk trees
   * - scan_en
     - tie low
     - high, every scan flop shifts and every regional clock gate is open
   * - scan_clk
     - may stay low
     - 10 ns shift clock
   * - scan_in[15:0], scan_out[15:0]
     - scan_in held still, scan_out not read
     - chain k runs from scan_in[k] to scan_out[k], with 4 ns of outside delay on both

Every flop except the reset synchronizers is a scan flop. In release 1.0
chains 0 to 14 are on the clk_dsp tree with 300 flops each, except chain 7
with 299, and chain 15 holds the 68 pclk flops. The chain order is written
to build/flow/scan_chains.txt by the scan stitching, and tests/scan_shift
passed a pattern through every chain of final.v in the sign-off run.

Release 1.0.1 moves 16 flops inside the clk_dsp chains, so that every
output-port register feeds a scan input within 10 um. Its chain order is
written to build/flow/scan_eco/scan_chains.txt, and the moves to
scan_moves.tsv beside it. Release 1.1 has 45 flops fewer in the NCO; its
own stitching keeps every output-port register within 10 um and writes its
order to build/flow/scan_chains.txt. Use the list of the release whose
netlist you test.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chains
     - Release 1.0
     - Release 1.0.1
     - Release 1.1
   * - 0 to 2, 4 to 6, 8 to 10, 12
     - 300
     - 300
     - 296
   * - 3, 11
     - 300
     - 300
     - 297
   * - 7
     - 299
     - 299
     - 296
   * - 13
     - 300
     - 302
     - 296
   * - 14
     - 300
     - 298
     - 296
   * - 15 (pclk)
     - 68
     - 68
     - 68

The first and last flop of every chain are the same in releases 1.0 and
1.0.1. The scan flops have only an inverted output, so a chain whose length
is odd (7 in 1.0 and 1.0.1, 3 and 11 in 1.1) returns its pattern inverted.

Coefficient load
~~~~~~~~~~~~~~~~

The twenty coefficient SRAMs must be loaded after every power-up, since
both table-complete flags are clear after rst_dsp_n. Load while the block is
in ASLEEP, which it is after reset:

1. Set COEF_SEL.BROADCAST (0x028, its reset value 0x100 already has it).
2. Write the 128 phases of a profile in order, phase 0 first, to
   0x400 + 4 x (128 profile + phase). Each word holds three coefficients,
   tap i in bits 8i+7:8i, with bits 31:24 zero.
3. Check STATUS (0x004): bit 3 is set when profile 0 is complete and bit 4
   when profile 1 is.
4. Repeat steps 2 and 3 for the other profile if you use both rates.
5. Write CONTROL, QOFFSET, GAIN0, GAIN1 and PITCH as needed, still in
   ASLEEP.
6. Raise sched_wake_req.

Each COEF access crosses to clk_dsp and typically takes 6 to 8 pclk
cycles. A write out of order, or a write to a single macro, clears the flag
of its profile until the next broadcast write of phase 0. A COEF read always
comes from the macro that COEF_SEL[4:0] selects (0 to 9 for the I macros of
lanes 0 to 9, 10 to 19 for the Q macros), so you can read a table back with
BROADCAST left set. An access outside ASLEEP ends with PSLVERR and changes
nothing.

Power
-----

Both figures are estimates. The SRAM's power is only what its Liberty and
the sign-off configuration state, and the activity comes from simulations
without cell delays, so glitch power is left out.

.. list-table:: Power at TT (0.7 V, 25 C)
   :header-rows: 1

   * - Case
     - Total
     - SRAMs
     - Run
   * - 9 GBd workload, sign-off convention
     - 79.4 mW
     - 60.2 mW (20 x (1.81 + 1.2) mW)
     - signoff run, power check (test=workload, 20.3 us, func mode)
   * - 9 GBd workload, SRAMs at 1.2 mW each
     - 43.2 mW
     - 24.0 mW
     - the same run, with the Liberty SRAM power replaced by the stated 1.2 mW
   * - sleep gap, all 15 regional gates closed
     - 5.36 mW
     - 2.58 mW (leakage)
     - make sleep-power
   * - release 1.1: 9 GBd workload, sign-off convention
     - 76.7 mW
     - 60.2 mW
     - signoff run of run C, power check
   * - release 1.1: 9 GBd workload, SRAMs at 1.2 mW each
     - 40.6 mW
     - 24.0 mW
     - the same run, 76.7 - 60.2 + 24.0 mW
   * - release 1.1: 4.5 GBd burst, odd lanes gated
     - 54.2 mW
     - 32.8 mW
     - make half-rate-power (1.0.1: 57.8 mW)
   * - release 1.1: sleep gap, all 15 regional gates closed
     - 4.79 mW
     - 2.58 mW (leakage)
     - make sleep-power

The sign-off power check adds the specification's 1.2 mW for one read per
cycle to each SRAM's Liberty power, which came to 1.81 mW per SRAM in that
run. The second row takes the Liberty SRAM power out and puts the stated
1.2 mW in its place (79.4 - 60.2 + 24.0 mW).

The sleep-gap figure comes from ``make sleep-power``. scripts/sleep_gap_tb.sv
simulates build/flow/final.v in Icarus through both resets at their minimum
lengths, waits 64 cycles in ASLEEP and then dumps 1,125 clk_dsp cycles (1 us)
with clk_dsp and pclk running, fresh random ADC words and a changing partner
pointer on every cycle. scripts/vcd_activity.py turns the VCD into the
activity of every net, and scripts/sleep_power.tcl annotates every pin with
it and runs report_power at TT on build/flow/final.odb with
build/flow/final.spef, which is the corner of the sign-off power check. The
script fails unless all 15 regional gate outputs stay still through the
window and the always-on branch toggles at the clk_dsp rate, and
``make sleep-power-bad`` shows it failing on a window taken inside
rst_dsp_n, where every gate is forced open.

``make half-rate-power`` and ``make full-rate-power`` run the same bench
through a burst at 4.5 or 9 GBd after loading the coefficients of that
profile, check that exactly the active lanes carry samples and that the
gated lanes' regional gates stay closed, and give the power of a 1 us
window. These burst windows start every cell state, SRAM read register and
SRAM word at a random value, since in four-state simulation X from
unwritten SRAM words of a gated lane passed the detector's valid masks in
the gate models of release 1.1. The gap window keeps the four-state start.

.. list-table:: Sleep-gap power by unit, mW (make sleep-power)
   :header-rows: 1

   * - Unit
     - Release 1.0.1
     - Release 1.1
   * - SRAMs (leakage only)
     - 2.578
     - 2.578
   * - clock tree (trunk, gates and always-on branch)
     - 0.812
     - 0.679
   * - NCO
     - 0.715
     - 0.575
   * - port buffers, repair buffers and reset synchronizers
     - 0.432
     - 0.155
   * - loop filter
     - 0.274
     - 0.257
   * - phase generator
     - 0.245
     - 0.244
   * - APB
     - 0.148
     - 0.144
   * - sleep control
     - 0.046
     - 0.047
   * - window I and Q, lanes, detector, output
     - 0.111
     - 0.114
   * - total
     - 5.361
     - 4.793
   * - of which leakage
     - 2.690
     - 2.677

The SRAMs are not clocked in a gap, so the sign-off's 1.2 mW per SRAM for
one read per cycle does not apply there. Half of the gap power is SRAM
leakage. Most of the rest is on the always-on branch: the clock trunk and
branch themselves, and the NCO, phase generator and loop filter, since the
NCO keeps stepping the pointer every cycle while the block sleeps.

leeboard_tr6
------------

leeboard_tr6 is the six-tap level, a flat hard block in ASAP7 built from the
RTL, flow scripts and constraints of leeboard_tr with 20 fakeram_256x64
macros (16.72 x 42 um). Its ports, handshakes and registers are those of
leeboard_tr except the coefficient window. Release 2.0 hands it off. The
figures of this section come from the release run of release 2.0, ``make
signoff LEVEL=leeboard_tr6 SIGNOFF_FLAGS=--release`` on a clean checkout of
commit c6a0da8 (build/leeboard_tr6/flow/final.odb, sha256
3619e3155a5b108e, record release 2.0 run), which gave SIGNOFF PASS with
every own check passing, every target of the project's own clock report
met at both corners among them. Pins, chains and the grid come from the floorplan and
placement stages, which a clean clone rebuilt byte for byte.

Outline and pins
~~~~~~~~~~~~~~~~

The cell leeboard_tr6 has a die of 240.084 x 185.220 um and a core of
237.924 x 183.060 um (4,406 sites by 678 rows), inset by 1.08 um on every
side. The die height is 686 rows of 0.270 um, so a mirrored instance stays
on the row grid. The pins have the shapes and layers of leeboard_tr, and
each port group sits on the same edge at both levels, since one floorplan
script places both.

.. list-table:: Pins of leeboard_tr6 by edge (``make pin-map LEVEL=leeboard_tr6`` on the earlier release candidate database, sha256 abff7242b526b432, as in the first full pass; the floorplan places the pins)
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Bit 0 at (um)
   * - north
     - partner_in_error[15:0], partner_in_valid, partner_out_error[15:0], partner_out_valid
     - x 121.116 to 124.284
     - in name order
   * - east
     - eq_data_i[59:0], eq_valid[9:0], eq_data_q[59:0]
     - y 95.676 to 101.340, 92.508 to 93.372, 82.524 to 88.188
     - 101.340, 93.372, 88.188
   * - south
     - scan_in[15:0], scan_out[15:0]
     - x 4.092 to 5.532, 158.076 to 159.516
     - 5.532, 159.516
   * - south
     - APB, scheduler, resets, clocks, scan_mode, scan_en
     - x 84.060 to 84.444 and 113.436 to 122.364, clk_dsp at 120.060
     - see the pin map
   * - west
     - adc_data_i[95:0], adc_data_q[95:0]
     - y 103.548 to 112.668, 82.428 to 91.548
     - 112.668, 91.548

The ADC, equalizer and scan buses keep the bit order of leeboard_tr. The ADC
and equalizer spans lie 20.7 to 26.9 um higher in the taller band, and the
partner span, clk_dsp and scan_out have moved about 27 um east with the
die's middle. The partner pins keep their name order, so with Y directly
north of X and mirrored (MX), as in Placing the two instances, each
partner_out pin lies 1.632 um from the partner_in pin of the same bit on
the other instance, for all 17 pairs.

The south cluster is where the levels differ. Only the five APB inputs that
the block does not read (apb_paddr[1:0], apb_pprot[2:0]) stand apart at
x 84.060 to 84.444 um. At leeboard_tr the unread apb_pwdata[31:24] stood
with them, but the low coefficient half of leeboard_tr6 reads all 32 bits.
The order inside the cluster has changed as well (pclk and scan_en lie east
of clk_dsp at leeboard_tr6 and west of it at leeboard_tr). Take each cluster
pin from the pin map of this level, which ``make pin-map LEVEL=leeboard_tr6``
writes to build/leeboard_tr6/integration/pin_map.tsv.

M7 reserve and power feed
~~~~~~~~~~~~~~~~~~~~~~~~~

The M7 reserve and the grid follow the rules of leeboard_tr. Stripe n of the
reserve covers x = 6.144 n to 6.144 n + 2.016 um over the full height, here
for n = 0 to 39, and the last stripe holds 7 tracks from x = 239.616 um to
the east edge. The feed points assume the same bump array, centred on the
die. The VDD bumps sit at
x = 7.542 + 50 i and y = 30.110 + 50 j um, and the VSS bumps at
x = 32.542 + 50 i and y = 5.110 + 50 j um, for i = 0 to 4 and j = 0 to 3.
Each bump feeds the two M9 straps of its net under it at three points 6 um
apart, or two near the die edge. ``make pdn LEVEL=leeboard_tr6`` writes the
points to signoff/leeboard_tr6.power_sources.toml, and ``make signoff``
compares them with the grid.

.. list-table:: M7 reserve and feed points by level
   :header-rows: 1

   * - Item
     - leeboard_tr
     - leeboard_tr6
   * - reserved M7 stripes
     - 31
     - 40
   * - reserved M7 tracks, none used by the block
     - 988 of 2,908 (34.0%)
     - 1,255 of 3,751 (33.5%)
   * - feed points per rail, all on M9 (bumps)
     - 64 (12)
     - 110 (20)

Coefficient load at six taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A coefficient word of leeboard_tr6 holds six taps in 48 bits and takes two
APB writes, the low half first. Load in ASLEEP with BROADCAST set, as for
leeboard_tr, and write both halves of word n = 128 profile + phase before
the next phase. Both writes need apb_pstrb 4'hF, and each crosses to clk_dsp.

.. list-table:: Accesses for one word (profile 1, phase 3, so n = 131)
   :header-rows: 1

   * - Access
     - Address
     - apb_pwdata
     - Outcome
   * - low half, COEF
     - 0x400 + 4n (0x60C)
     - taps 3 to 0, tap i in bits 8i+7:8i
     - OKAY, the half is staged and no macro is written
   * - high half, COEF_HIGH
     - 0x800 + 4n (0xA0C)
     - tap 5 in 15:8, tap 4 in 7:0, bits 31:16 ignored
     - OKAY, the word goes into the macros that COEF_SEL selects at this write (all twenty with BROADCAST), bits 63:48 as 0

A read of 0x60C returns taps 3 to 0 of the selected macro, and a read of
0xA0C returns taps 5 and 4 in bits 15:0 with 0 above. Reads and accesses to
other registers between the halves leave the staged half in place, and a
second low-half write replaces it. A high-half write with no low half
staged, or with the low half of another word, ends with PSLVERR and writes
nothing. Any high-half write that reaches the clk_dsp side empties the
staging register whatever its outcome, so after PSLVERR you must write both
halves again. A refused write leaves the table-complete flags alone, so the
load goes on with the same phase.

A wake, rst_dsp_n or presetn between the halves discards the staged half,
and the next high-half write ends with PSLVERR. A low-half write that meets the start of a wake still ends OKAY
with its half discarded, and no register shows a staged half, so judge each
word by its high-half response. rst_dsp_n also clears both table-complete
flags, and the load then starts again at phase 0. Any COEF or COEF_HIGH
access outside ASLEEP ends with PSLVERR, as does a write with apb_pstrb
other than 4'hF, which leaves a staged half in place. STATUS counts only
completing broadcast writes, in phase order as at leeboard_tr. The full list
of outcomes is in the leeboard-TR interface description (Coefficient words
at six taps).

Clocks at six taps
~~~~~~~~~~~~~~~~~~

Balance each clock port of leeboard_tr6 to the insertion delays below, not
to those of leeboard_tr (Clocks), whose port registers see the clock
earlier. They are those of main's layout (Main's layout below, final.odb
sha256 cca06c933e21e242): the means over all registers come from the
sign-off clocks figures of its signoff run (report.json), and the ranges and
port-register means from make clock-doc (doc/clock_report.rst). Release
2.0's database gave 311.6 and 210.5 ps for clk_dsp over all sinks (make
clock-doc), and its pclk and scan_clk figures were not kept.

.. list-table:: Insertion delay of leeboard_tr6 from the clock port, mean over the registers (main's layout, final.odb sha256 cca06c933e21e242)
   :header-rows: 1

   * - Clock
     - SS
     - FF
     - Registers
     - Run
   * - clk_dsp, all flops and SRAMs
     - 321.6 ps (298.8 to 340.6)
     - 218.6 ps (203.9 to 236.8)
     - 6,656 flops, 20 SRAMs
     - sign-off clocks figures (report.json); range from make clock-doc (latest sink less the skew)
   * - clk_dsp, port registers only
     - 326.8 ps
     - 229.2 ps
     - 360
     - make clock-doc
   * - pclk
     - 298.7 ps
     - 187.8 ps
     - pclk registers
     - sign-off clocks figures (report.json)
   * - scan_clk, shift mode
     - 332.7 ps
     - 222.1 ps
     - every scan flop
     - same

At TT the sign-off measured 254.6 ps for clk_dsp, 226.9 ps for pclk and
261.0 ps for scan_clk. The pclk tree is padded towards the clk_dsp target,
since both trees run on scan_clk in capture.

Scan chains at six taps
~~~~~~~~~~~~~~~~~~~~~~~

leeboard_tr6 has the 16 chains and scan ports of leeboard_tr. The lengths
below are those of the release 2.0 flow
(build/leeboard_tr6/flow/scan_chains.txt) of the release run, the same as in the first full
pass. The chains are stitched by location at placement, so use the list of
the build whose netlist you test.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chains
     - leeboard_tr6, release 2.0 flow
     - leeboard_tr, release 1.1
   * - 0 to 2, 4 to 10, 12 to 14
     - 437
     - 296
   * - 3, 11
     - 436
     - 297
   * - 15 (pclk)
     - 85
     - 68

The clk_dsp chains other than 3 and 11 have an odd length and return their
pattern inverted. On the database above, tests/scan_shift passed a
pattern through all 16 chains of the final netlist in 938 cycles, and
``make scan-hops`` found each of the 183 output-port registers at its
chain's end or feeding a scan input within 10 um.

Timing and power at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

leeboard_tr6 is timed with the constraints of leeboard_tr, so the port
budgets apply unchanged, and you budget the top to the same 108.2 ps of
partner wire. The partner and equalizer figures come from ``make
port-slack LEVEL=leeboard_tr6`` (partner_slack.rpt), the 9 GBd figure from
the sign-off power check and ``make power-split`` (runs/tr6_power_split.rst),
and the 4.5 GBd and sleep-gap figures from the gate-level method of
leeboard_tr (``make half-rate-power``, ``make sleep-power``), all on the
database above.

.. list-table:: Port slack and power of leeboard_tr6 (final.odb sha256 3619e3155a5b108e)
   :header-rows: 1

   * - Figure
     - Release 2.0 flow
     - First full pass
   * - setup slack of partner_out ports at SS
     - 56.0 ps
     - 159.5 ps
   * - setup slack of partner_in ports at SS
     - 109.6 ps
     - 91.8 ps
   * - setup slack of equalizer outputs at SS
     - 167.2 ps
     - 175.5 ps
   * - partner wire budget with the present slack
     - 273.8 ps
     - not recorded
   * - power, 9 GBd workload at TT, sign-off convention
     - 68.58 mW (standard cells 18.62 mW, SRAMs 49.96 mW)
     - 68.02 mW
   * - power, 4.5 GBd burst at TT, odd lanes gated, gate-level method
     - 65.69 mW (standard cells 32.85 mW, SRAMs 32.84 mW)
     - 64.73 mW
   * - power, sleep gap at TT
     - 5.280 mW, 2.706 mW of it leakage
     - 5.037 mW

The partner outputs keep 56.0 ps of setup slack at SS, far less than the
170 ps that release 1.1 of leeboard_tr holds for itself: each
partner_out register drives the 100 um to the north edge itself, ahead of
the BUFx4 at the pin. Budget the partner wire from the 108.2 ps
of the SDC, not from the present slack. The 4.5 and 9 GBd windows drive
random full-scale ADC words and compare releases, not traffic, and the two
methods differ, so the two power rows do not subtract. The specification
sets no sleep-gap bound at six taps, so ``make sleep-power-limit`` reports
the gap without a verdict.

Main's layout
~~~~~~~~~~~~~

Main's RTL, with the repairs made after release 2.0, has its own layout
from main's flow, checked by the parts of ``make signoff
LEVEL=leeboard_tr6`` after its final database in a development build of
commit 1c23d15: ``signoff run`` passes, and the own clock report is open on
one target, clock wire below M4 (final.odb sha256 cca06c933e21e242, record
runs/tr6_loop_gain_layout.rst). It has the outline, pins, grid and feed
points of release 2.0, and views/2.1 holds its abstract, Liberty models and
constraints, held by the [[rebuilt]] entries. It has had no release run.

.. list-table:: Figures of main's layout that differ from release 2.0
   :header-rows: 1

   * - Figure
     - Main's layout
     - Release 2.0
   * - chain lengths (scan_chains.txt)
     - 443 and 444 on clk_dsp, 85 on pclk; 952 shift cycles
     - 436 and 437, 85; 938 cycles
   * - setup slack of partner_out and partner_in ports at SS
     - 86.4 ps and 83.1 ps
     - 56.0 ps and 109.6 ps
   * - setup slack of equalizer outputs at SS
     - 188.7 ps
     - 167.2 ps
   * - partner wire budget with the present slack
     - 277.6 ps
     - 273.8 ps
   * - power, 9 GBd workload at TT, sign-off convention
     - 69.15 mW
     - 68.58 mW
   * - power, 4.5 GBd burst and sleep gap at TT, gate-level method
     - 66.89 mW and 5.640 mW
     - 65.69 mW and 5.280 mW

The Liberty models of views/2.1 were compared with the block as for
release 2.0, and every difference was within 3 ps (largest 0.38 ps).

Hand-off views of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

views/2.0 holds the abstract (cell leeboard_tr6), the Liberty models at SS
and FF in the functional mode, and the constraints of the func and shift
modes, written by ``make views LEVEL=leeboard_tr6`` from the database
above. signoff/leeboard_tr6.toml holds each of them as a [[rebuilt]] view,
so the release run must rebuild them equal. ``make views`` also
writes the netlist, the GDS and one SPEF for each corner into
build/leeboard_tr6/flow/views; they are not committed, so take them from
the build of the release commit. Each model is written in a session with
its own corner alone, so the fast model carries the fast clock to output.
The model comparison (``make views-compare``) timed the block at eight ports
at both corners under the models' conditions and under sign-off's, and
every difference was within 3 ps (largest 0.38 ps, at partner_out_valid).
