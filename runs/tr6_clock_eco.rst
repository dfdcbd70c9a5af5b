leeboard_tr6 clock ECO pass
===========================

The closure pass (runs/tr6_closure.rst) built its clock tree on placement
parasitics, and the routed wires moved it: its own clock report on the
final database read 36.8 ps of region skew in the always-on region
(35.3 ps at FF) against the 35 ps share of the skew budget, port registers
up to 16.7 ps at SS and 18.8 ps at FF from their mean against 15 ps, and
sign-off's clocks check failed on one clock pin, u_phase/candidate[31], at
60.229 ps of slew against 60 ps at TT. At the tree the same figures read
27.4 ps, 8.1 ps and 54.5 ps: each miss came from the route, so this pass
corrects the tree on the routed database, where the wires are known,
instead of building it again.

Cause of each miss
------------------

The clock report was run on the Vt recovery's database (7_3_vt.odb) with a
dump of every clk_dsp sink: its arrival and clock-pin slew at SS and FF,
its region, whether it is a port register, the tree buffers above it and
the worst setup and hold slack of the paths that it launches and captures.
Its figures equal those of the closure pass's final database (region skew
36.8/35.3 ps, port registers 16.7/18.7 ps), since the timing ECO rounds
did not touch the tree.

- Clock-pin slew: u_phase/candidate[31] (65.4 ps at SS) hangs on
  clkbuf_leaf_3_clock_segment_3_out, a BUFx24 whose other 18 sinks lie at
  x = 97 to 123 um; this flop lies at x = 36 um, 72 um from its driver.
  The next worst clock pin in the block reads 57.7 ps at SS. The cluster
  clkbuf_leaf_37_clock_segment_3_out, with 5 sinks, stands 5.3 um from it.
- Port registers, by port run (offset from the port mean at SS / FF):
  clock_segment_1 (19 partner registers in u_loop) -15.3 / -18.7 ps,
  clock_segment_2 (19) -7.9 / -15.5 ps, clock_segment_13 to 15 (98
  equalizer registers) about -9 / -3 ps, clock_segment_4 and 5 (64 window
  Q ADC registers) +15 to +16.7 / +10.4 to +11.7 ps, the others within
  5 ps. The window Q runs each have two pads of their own; the partner runs
  are early at FF by more than at SS because their delay is mostly cells,
  while the window and equalizer runs end 100 um or more from their branch
  buffers and their delay is mostly wire, which is the same at both
  corners.
- Region skew: in the always-on region the clusters east of x = 150 um
  (clkbuf_leaf_9, 10, 23 and 25 to 28) arrive at 298 to 304 ps at SS and
  the refed cluster clkbuf_leaf_0 at 332 to 335 ps.

The edits
---------

flow/clock_eco.tcl reads both dumps, checks that they come from its input
database and are complete, and decides three kinds of edit by arithmetic on
the routed arrivals, before it touches the database:

- a clock pin over 60 ps of slew at SS moves to the nearest other flop
  cluster of its region within 25 um;
- a delay pad (BUFx4 or BUFx2, SLVT) goes ahead of a port run's driver or
  of a flop cluster, or one of a port run's own pads comes out, in one
  greedy search that lowers the sum over both corners of each port
  register's squared excess over 6 ps from the port mean and each region
  sink's squared lag behind its region's latest sink less 27 ps;
- no edit takes a sink's setup slack below 5 ps at SS or its hold slack
  below -10 ps at FF (or lower than it was, where it was already below):
  the timing ECO rounds after the stage repair both.

A new pad's delay is the median stage delay of the tree's own pads of the
same size that drive one buffer beside them, on the routed wires: BUFx4
22.2 ps at SS and 14.1 ps at FF (51 pads), BUFx2 23.4 and 15.8 ps (6
pads).


On the closure pass's database the search took 20 edits: the far clock pin
moved to clkbuf_leaf_37_clock_segment_3_out, one pad ahead of
clock_segment_1, one of each window Q run's own pads out (clock_pad_58 and
59, 16.0 ps at SS and 9.9 ps at FF each), pads ahead of 12 east and middle
always-on clusters, two in lane 6 and two in the window Q region
(reports/clock_eco.rpt of the build). It left clock_segment_2 alone, since
a pad there (+22 ps at SS, +14 ps at FF) would put its registers 16 ps late
at SS to bring them to 0 at FF. Its prediction: port registers 10.7 ps at
SS and 14.5 ps at FF from their mean, always-on region 32.9 and 31.2 ps,
leaf means 19.8 and 19.5 ps.

Run and figures
---------------

Flow of de22ec7 on the stages of the closure pass up to the Vt recovery
(their stamps unchanged), build/leeboard_tr6/flow, ``make final
LEVEL=leeboard_tr6``; then ``signoff run signoff/leeboard_tr6.toml`` whole
and the clock report on the final database (final.odb sha256
abff7242b526b432).

- Clock ECO route: the first attempt stopped on DRT-1231 at
  u_window_i/word_2[16]/SI, a pin that the ECO did not touch; the second,
  with that net rerouted whole, routed clean in 29 minutes. Its extraction
  read setup -7.9 ps and hold -8.4 ps (flow constraints, both corners),
  against -7.9 and -2.3 ps before: the pads cost hold where flops now
  capture later.
- Clock report on that database (7_3_clock.odb), before any timing ECO:
  every target met at both corners: region skew 30.9 ps at SS (window Q)
  and 28.0 ps at FF, port registers 8.8 and 14.9 ps, leaf means 21.9 and
  18.8 ps, SRAM lead -2.8 and -4.9 ps, insertion 337.8 ps. The always-on
  region read 28.4 ps against the predicted 32.9 ps: its earliest sink
  arrived at 306.9 ps where the prediction had clkbuf_leaf_27's at
  302.3 ps (the setup floor kept that cluster unpadded, since its
  u_nco/pointer[5] launches the path of 17.5 ps). The prediction adds
  stage delays only and does not model the loads that the moved pin and
  the pads change on shared nets; that cause was not measured.
- First timing ECO round: 250 hold buffers (the closure pass's took 135),
  9 buffers for slew and capacitance, 9 threshold-voltage swaps, route at
  the first attempt in 38 minutes, extraction +3.5 ps setup and +7.7 ps
  hold. Second round: one swap, 6 pin swaps and 2 buffers, +15.5 ps
  before its route, which took 30 minutes; the final report read +3.6 ps
  setup and +7.8 ps hold.
- Sign-off (whole run, -j 8, 23 minutes): SIGNOFF FAIL with 28 checks
  passed. Clocks failed only on the pending row of the closure pass's
  clock-pin slew, since nothing failed under it any more; that row was
  removed, and ``signoff run signoff/leeboard_tr6.toml --only clocks``
  (its own --out) then passed 13 of 13 items. The worst clock pin reads
  46.3 ps of slew at TT (was 60.229 ps), port skew 18.6 ps at SS against
  44.4 ps (was 29.0 ps). Setup +3.6 ps at SS (u_nco/pointer[1] to
  u_phase/candidate[12], launched by a padded cluster), hold +6.9 ps,
  output setup +17.7 ps (partner_out_error[6]: the pad ahead of
  clock_segment_1 clocks the partner registers 21.7 ps later), power
  68.55 mW, cell area 9,442.6 um2, wire 621,760 um.
- Clock report on the final database: at SS every target but leaf means,
  25.9 ps against 25 (region skew 30.8 ps, port registers 8.6 ps); at FF
  every target but port registers, 15.0 ps against 15 (region skew
  28.2 ps, leaf means 19.3 ps). Between the clock ECO's database and the
  final one no clock tree cell changed (the lists of tree buffers, pads and gates, with masters and places, compared equal),
  yet lane 9's mean flop arrival fell from 299.7 to 295.3 ps at SS: the
  timing ECO rounds' routes moved the wires of its tree. With the always-on
  mean raised from 312.1 to 321.2 ps by the pads, that took the leaf means
  over their limit.
- ``make clock-eco-bad``: the stage refused a dump without its closing line
  (FLW-0247) and one written from another database (FLW-0243).

Second version, tried and taken back
------------------------------------

Two limits of the first version showed: a pad's steps of 22 ps at SS and
14 ps at FF cannot bring clock_segment_2 within the port aim at both
corners, and the cost had no term for the regions' mean arrivals. The
version of 6896acf also resized a port run's own pads (from the median
stage delays, BUFx4 to BUFx2 adds 1.2 ps at SS and 1.7 ps at FF; to
BUFx6f, -1.1 and +0.7 ps), offered BUFx3 and BUFx6f pads, could pad a
region's leaf driver, and added the squared excess of the leaf means over
20 ps to its cost; e2e1448 made it unlock the pads that it resizes before
legalisation. On the same dumps it chose 29 edits and predicted port
registers 8.3 ps at SS and 11.6 ps at FF, always-on 32.9 and 31.2 ps and
leaf means 19.7 and 19.4 ps.

Its first two routes were ended by the kernel's out-of-memory killer a few
minutes in (the router holds about 33 GB, and other runs were holding the
rest of the machine's 47 GB; the second time it was a report target whose
make rebuilt the stale clock ECO stage in the main build folder beside
it). The third routed clean at its second attempt (DRT-1231 on the same
untouched pin as before). The clock report on that database, before any
timing ECO, read worse than the first version's and far from the
prediction: port registers 18.0 ps at SS and 17.2 ps at FF, always-on
region 35.8 ps at FF, leaf means 20.0 and 19.1 ps. By port run, SS
offsets against the predicted ones: clock_segment_5 +17.2 to +18.0 ps
(predicted +1.2 to +2.0), clock_segment_8 -17.4 to -15.7 (+1.4 to +3.1),
clock_segment_12 +8.4 to +11.2 (+1.2 to +4.0), clock_segment_1 -6.8 to
-4.7 (+6.2 to +8.3). The timing ECO rounds of that run were stopped, and
main's clock ECO went back to the first version's search (with the shared
open and legalize procedures), which on the same dumps makes the first
version's 20 edits, 17 changed cells and 410 rerouted nets.

The cause was found afterwards, from the second version's databases: the
edits landed as chosen, and the resizes did not move their runs as the
model said. The tree walk of each port run on its placed database
(clock_pad_1 and clock_pad_55 now BUFx2, clock_pad_2, clock_pad_57,
clock_pad_19, clock_pad_21 and clock_pad_38 now BUFx6f, clock_pad_58 and
clock_pad_59 gone) matches the 29 steps, and the clock report's dump of
its routed database (``CLOCK_DUMP``, at SS) gives each pad's output
arrival against the closure database's:

.. list-table:: Resized pads, output arrival at SS in ps
   :header-rows: 1

   * - Pad
     - Resize
     - Model
     - Closure database
     - Second version, routed
   * - clock_pad_38 (clock_segment_8)
     - BUFx4 to BUFx6f
     - -1.1
     - 273.6
     - 247.9 (-25.7)
   * - clock_pad_19 (clock_segment_6)
     - BUFx4 to BUFx6f
     - -1.1
     - 274.7
     - 264.9 (-9.8)
   * - clock_pad_21 (clock_segment_4)
     - BUFx4 to BUFx6f
     - -1.1
     - 274.2
     - 265.7 (-8.5)
   * - clock_pad_2 (clock_segment_1)
     - BUFx4 to BUFx6f
     - -1.1
     - 226.8
     - 220.1 (-6.7)
   * - clock_pad_1 (clock_segment_2)
     - BUFx4 to BUFx2
     - +1.2
     - 227.9
     - 222.9 (-5.0)

Each of these pads sits beside its run's driver at the end of a long wire
from its port branch (40 to 70 ps of the stage), so its delay follows the
wire's slew into it and its input load on that wire, not the median of
pads that drive a buffer beside them: a smaller pad loads the wire less and
is earlier, a larger one is faster at the same slew. The runs moved 5 to
26 ps earlier where the model said about 1 ps, and their mean with them:
the 360 port registers' mean arrival fell from 322.0 to 312.8 ps at SS, so
the runs that nothing touched (clock_segment_12 to clock_segment_15) read
about 9 ps later against it. A resize on a routed tree needs its own
timing on the routed parasitics before it is chosen; the median stage
delays serve only for a pad added beside a buffer and for a pad taken
out, which the first version uses and whose routed figures matched.

With the resizes taken out (and only BUFx4 and BUFx2 pads), the second
version's search on the same dumps was run without its route, to see what
the leaf-means term alone would choose. At its leaf aim of 20 ps it makes
the first version's 20 edits but one (a BUFx2 for a BUFx4 at one lane 6
cluster) and predicts leaf means 19.8 ps at SS: the first version's edits
already meet that aim by the model, and the 25.9 ps at sign-off is the
model's error on the routed clock ECO database (21.9 ps read against 19.8)
plus the timing ECO's routes (lane 9 -4.4 ps). At an aim of 14 ps it
makes 43 edits (40 pads, 23 of them ahead of lane clusters), predicts
leaf means 14.0 ps at SS and 14.1 ps at FF, and raises the SRAM lead from
-2.8 to +2.5 ps at SS against its 5 ps share, with port registers at
14.5 ps at FF as before. Neither was routed. Port registers at FF stay out
of reach of any pad: clock_segment_2 reads 7.8 ps later at SS than at FF
against the mean, and every pad adds about 8 ps more at SS than at FF, so
that run needs wire delay (equal at both corners) in place of one of its
pads' cell delay.
