Power and area recovery of release 1.1
======================================

Release 1.0.1 draws 79.4 mW at TT on the 9 GBd workload of the sign-off
power check. The 20 SRAMs take 60.2 mW of it by the specification's SRAM
power and the standard cells 19.2 mW, on 7,055 um2 of cells. Release 1.1
must take the standard cells to 17.3 mW or less and the cell area to
6,700 um2 or less at the same outline, pins, grid and clock, with the bench
of 1.0.1 locked. This record splits the power and area of 1.0.1 by unit and
class, weighs each cause and lists the trial runs that chose the fixes.

Where release 1.0.1's power and area go
---------------------------------------

The split is made by scripts/power_split.py (``make power-split``) from the
per-instance power table of the 1.0.1 release run's sign-off power check,
its final netlist and SPEF, and the Liberty areas. Its sums equal the
sign-off figures (19.236 mW, 7,055.0 um2). The whole generated split is
runs/power_split_1.0.1.rst.

.. list-table:: Release 1.0.1 by class, 9 GBd workload at TT
   :header-rows: 1

   * - Class
     - Cells
     - Dynamic power (mW)
     - Share
     - Area (um2)
   * - clock tree (buffers, pads, dummy loads)
     - 449
     - 3.122
     - 16.2%
     - 85.9
   * - clock gates
     - 15
     - 0.028
     - 0.1%
     - 4.2
   * - flops
     - 4,573
     - 6.339
     - 33.0%
     - 1,666.9
   * - repair buffers
     - 3,865
     - 2.028
     - 10.5%
     - 330.4
   * - port buffers
     - 466
     - 0.172
     - 0.9%
     - 34.1
   * - hold buffers
     - 1,718
     - 0.374
     - 1.9%
     - 125.2
   * - tie cells
     - 189
     - 0.000
     - 0.0%
     - 8.3
   * - combinational logic
     - 44,519
     - 7.081
     - 36.8%
     - 4,799.9
   * - leakage, all classes
     -
     - 0.092
     - 0.5%
     -
   * - standard cells
     - 55,794
     - 19.236
     -
     - 7,055.0

By unit, the ten lanes take 7.22 mW (0.72 mW each), the cells added at the
top (clock tree, hold and port buffers) 4.08 mW, the two window halves
1.80 and 1.78 mW, the detector 1.70 mW and the NCO 1.43 mW.

The repair buffers come mostly from the timing pass of global placement,
which kept 3,625 buffers (463 um2 by its own count). Their power is the
wire that they drive: the lane outputs crossing the band to the output
registers (0.39 mW), the window words fanned out to the lane selectors
(0.86 mW) and the lane tap registers (0.22 mW). 1,064 of the hold buffers
sit at the top, 750 of them on the ADC inputs, whose minimum input delay
of 0 ps at the port registers' mean clock arrival needs about four BUFx2
per bit at FF.

The dead logic is counted by scripts/dead_logic.py (``make dead-logic``)
on the final netlist, with constants propagated across module boundaries.
On 1.0.1 it fails with 611 cells (76.4 um2, 0.05 mW):

.. list-table:: Dead logic of release 1.0.1
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Cause
   * - u_nco
     - 522
     - 60.0
     - the pitch's top byte, a constant 0x06 driven by u_loop through a port
   * - u_nco
     - 1
     - 0.4
     - bit 23 of the first candidate, always 1 but registered
   * - u_ted
     - 22
     - 4.0
     - the two negation counts, always 1 but registered
   * - top
     - 66
     - 12.1
     - dummy loads of the clock tree builder, with open outputs

At 4.5 GBd, with the odd lanes gated, the block draws 57.7 mW on the
gate-level activity of ``make half-rate-power``, of which 24.9 mW in the
standard cells. The same method gives 97.3 mW at 9 GBd, because it drives
random full-scale ADC words and clocks every SRAM on every cycle, and
5.36 mW in the sleep gap (``make sleep-power``). These three figures
compare releases with each other, not with the sign-off workload.

Causes weighed
--------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Share in 1.0.1
     - Taken
   * - The platform keeps every gate below x1 out of synthesis and repair, so logic maps to larger two-stage cells and hold delay is built of BUFx2 chains
     - combinational logic 36.8% of power and 68% of area, hold buffers 1.9%
     - yes: the half-drive gates and the HB hold buffers join the cell set
   * - Constants across module boundaries, and two constant registers
     - 611 cells, 76.4 um2, 0.3% of power
     - yes: the pitch's top byte is a parameter, the constant bits leave the registers, and the tree builder adds no dummy loads
   * - Clock tree with 274 of 350 ps insertion and 32.5 of 80 ps skew
     - 16.2% of power
     - yes, in part: BUFx6f leaf drivers where the builder chose BUFx8
   * - Repair margins of 30, 20 and 10 ps, and the placer's own buffering
     - repair buffers 10.5%
     - no: undoing the placer's buffers gave more area at placement (below), and the margins hold the setup target
   * - Cells upsized off the critical paths
     - part of the logic
     - no separate pass: the smaller cell set already maps most logic to the smallest gates, and the Vt recovery stays
   * - Registers loaded every cycle
     - flops 33.0%
     - no: at 9 GBd all ten lanes are valid in every cycle, so the large register groups (products, taps, window words, coefficients) change every cycle, and the always-on registers that could hold are about 100 flops (about 0.14 mW)

Trial runs
----------

Each trial ran from the stage that changed, in a development build at the
thread counts of the flow. Area is standard-cell area from the stage's
database, WNS is setup at SS with the flow constraints.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement area (um2)
     - WNS after the tree (ps)
     - WNS after global route (ps)
     - Area after global route (um2)
     - Outcome
   * - 1.0.1 as released
     - 6,830
     - +9.3
     - -2.0 (10 ps margin)
     - 7,039
     - reference
   * - placer's buffers undone (keep_resize_below_overflow 0)
     - 6,930
     - not run
     - not run
     - not run
     - dropped: repair on the legal placement inserted 1,923 buffers and 913 long-wire buffers, more area than the placer's 3,625
   * - every gate below x1 allowed
     - 5,764
     - +16.2
     - -11.7 (10 ps margin), -6.7 (20 ps margin)
     - 5,945
     - dropped: quarter- and third-drive compound gates (A2O1A1O1Ixp25, OAI321xp33) in the NCO and phase adders reach 60 to 80 ps slews at SS
   * - the same with ABC told 715 ps instead of 888.8 ps
     - 5,764
     - not run
     - not run
     - not run
     - dropped: the platform's ABC script ignores the delay target, so the netlist did not change
   * - half-drive gates allowed, xp25 and xp33 kept out
     - 6,073
     - -3.8
     - +1.8 (20 ps margin)
     - 6,254
     - taken
   * - with the RTL fixes and the new scan stitching
     - 5,917
     - +3.0
     - -0.5
     -
     - taken
   * - with BUFx6f leaf drivers and no dummy loads
     - 5,917
     - +5.3
     - -0.6
     -
     - taken

The first full build with these fixes (run B, the flow of 09bcdd9 with the
RTL of 493dc02) reached SIGNOFF FAIL on the rebuilt check alone, since its
Liberty models were not yet committed: 16.35 mW of standard cells, 76.51 mW
in all, 6,081 um2, setup +10.8 ps at SS and hold +5.3 ps at FF. Its
dead-logic check failed with 53 cells in u_nco: once the pitch's top byte
was a parameter, synthesis tied the D pins of 29 candidate bits that the
pitch and step ranges fix, but kept the flops, which have no reset. The NCO
now registers only the bits that vary, and run C is the build with that
fix. In run B's timing ECO, 11 hold buffers took the flow's worst setup
slack from +12.0 to +1.7 ps on the held request bus. A rerun of that stage
with a 10 ps setup margin on the hold repair inserted the same 11 buffers
and ended equal, so the margin was not kept.

Run C is the flow of 93cdb04 with the NCO fix (RTL of fe6085a). Its scan
stitching first stopped on eq_data_q[33], whose 9.7 um hop no move
shortened, and now turns round the stretch after such a register
(ed2b8af), which left the longest port-register hop at 7.9 um. The tree
gave +4.2 ps and global route +0.9 ps, the detailed route ended with 0
violations, and the Vt recovery left +2.4 ps. The timing ECO repaired to
+16.9 ps setup and +8.0 ps hold with 108 hold buffers (130 changed cells)
and then stopped in its reroute with DRT-1231 on the scan enable pin of
u_output/eq_data_i[39]. Rerouting the neighbours within two rows and 3 um
(4,313 nets, 3079d4e) and legalizing with the placement padding (1e88cee)
each stopped the same way in the second pass, and both were taken back
(d80d52e).

A dump of the ECO database before its detailed route showed that no cell
within two rows and 3 um of u_output/eq_data_i[39] was new, resized or
moved. Its scan enable net (net9856, 38 pins) kept its wires, so the router
had not computed access points for its pins, and it ripped that net up
where it crossed a rerouted region. A route of the same database with
net9856's wires also taken away, its global-route guides kept, ended with
0 violations. The ECO's route is now a stage of its own (a66c909): on
DRT-1231 it adds the pin to a list and routes the same placed database
again with that pin's whole net rerouted. Run C's first ECO round routed
clean at the second attempt. Its route took the flow's setup slack from
+16.9 ps (estimated wires of the new cells) to +9.5 ps: the worst path was
then the pclk to clk_dsp bound from u_apb/request_data[4] into
u_loop/integrator[22] through two HB4xp67 hold buffers of the ECO, the
second driving six loads at a 197 ps slew. A second ECO round now repairs
on the extraction of the first round's route, to 15 ps of setup and 4 ps
of hold: it swapped two cells to a faster Vt and added one hold buffer,
which gave +18.2 ps setup and +5.4 ps hold in the flow's constraints after
its own route, with 0 violations at the first attempt.

Run C's ``signoff run --record`` (development build of a66c909 with the
views of aabb3f2 committed) gave SIGNOFF PASS with 29 checks: 16.56 mW of
standard cells, 76.72 mW in all, 6,162 um2 of cells, setup +18.2 ps func
SS, hold +8.4 ps FF, IR drop 1.13%, coverage 99.0% lines and 98.6%
branches, mutants 29 of 30 (survivor 28, caught by the model comparison's
NCO check). Its own checks found two faults, fixed before the release run:
the layout report still judged 52% utilization at synthesis, which the
frozen outline no longer gives (48.52%; 8683979 judges the outline, as the
floorplan check does), and the 4.5 GBd window failed with eq_valid[8]
unknown. X from unwritten profile-0 SRAM words in a gated lane passed the
detector's valid masks in the gate models, though the netlist is
equivalent to the RTL, which masks them, and reached the loop, the NCO and
every lane. The burst windows now start every cell state, SRAM read
register and SRAM word at a random value (8d98d98): no net is then unknown
and every lane check passes. Release 1.0.1 by the same method draws
57.76 mW at 4.5 GBd (57.74 mW with the four-state start), run C 54.22 mW.
Its split by class is in runs/power_split_1.1.rst.

.. list-table:: Runs B and C against release 1.0.1, standard-cell power by class at the 9 GBd workload
   :header-rows: 1

   * - Class
     - 1.0.1 (mW)
     - run B (mW)
     - run C (mW)
   * - clock tree
     - 3.122
     - 2.749
     - 2.763
   * - clock gates
     - 0.028
     - 0.028
     - 0.028
   * - flops
     - 6.339
     - 6.298
     - 6.212
   * - repair buffers
     - 2.028
     - 1.641
     - 1.725
   * - port buffers
     - 0.172
     - 0.140
     - 0.141
   * - hold buffers
     - 0.374
     - 0.100
     - 0.100
   * - combinational logic
     - 7.081
     - 5.314
     - 5.506
   * - leakage
     - 0.092
     - 0.076
     - 0.082
   * - standard cells
     - 19.236
     - 16.346
     - 16.557

Run B's and run C's splits come from ``make power-split`` on their sign-off power reports.
Run C draws 4.793 mW in the sleep gap and 54.22 mW at 4.5 GBd (burst
windows with the random start); its partner output setup slack at SS is
202.9 ps and its partner input slack 24.1 ps, where an HB4xp67 hold buffer
of the ECO on partner_in_error[9] takes 160 ps (``make partner-slack``).
Its sleep gap draws 4.856 mW (``make sleep-power``, 5.361 mW in 1.0.1), and
the gate-level method gives 53.98 mW at 4.5 GBd (57.74 mW in 1.0.1). Its
partner output setup slack at SS is 188.5 ps, its clock targets are met at
SS and FF (skew 36.4 and 25.5 ps), and every output-port register hops at
most 10 um with no ECO. Not run on run B: the model comparison of its
Liberty models.

The tree trial was judged on the tree's own power at placement parasitics
with every clock toggling (OpenSTA, vectorless): 1.01 mW against 1.17 mW,
with the worst leaf slew at 54.5 ps at SS against the 60 ps clock-pin
limit at TT.
