Design review
=============

The plan was read against the requirements before design work, and a
second time later. Each row gives the failing case, its severity, the fix
that the specification now carries, and the test or run that covers it.
Bench runs are named by their plusarg (test=NAME). Rows R7, R11, R12 and R13
need a routed layout. On the final database of the clean-checkout rebuild
(runs/rebuild.rst) shift-mode hold at FF is +6.9 ps (R7); no SRAM clock
leads its lane's flops, skew is 32.5 ps at SS and 23.3 ps at FF (R11); port
registers lie within 10.3 ps of their mean at SS and 10.0 ps at FF, and
signoff's clocks check passes (R12); static drop is 1.15% at the stated feed
points (R13).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The gates close with eq_valid = 0x3FF, so the equalizer takes one frozen set of samples as valid for the whole gap and the frozen error drives the loop.
     - serious
     - The NCO stops marking strobes, the pipelines drain for 16 cycles with their valid flags falling, and only then do the gates close. The loop updates only on a valid error. Lanes are valid after wake only once the window is fresh.
     - test=wake (sleep request in each of a burst's last 16 cycles, profile change)
   * - R2
     - Loads are allowed only while idle, but idle lanes sit behind closed gates, so a load after reset writes nothing.
     - serious
     - The loader opens the gates of the lanes it touches and takes their SRAM ports. A wake waits for an access in progress. Each profile has a table-complete flag.
     - test=loads
   * - R3
     - Weighting the detector by lane number gives wrong symbol phases at 4.5 GBd and after a nine-lane cycle, and the loop never locks.
     - serious
     - A strobe count modulo 5 is kept in the NCO and travels with each strobe set.
     - test=relock9, test=relock45, tests/relock_tail, model relock cases
   * - R4
     - With p = -15.0 and a Q offset of -0.25, Q lane 0 reads window index -1.
     - serious
     - The drop threshold is tested on the lower of the I and Q positions of lane 0, with margin for the proportional step.
     - test=backlog
   * - R5
     - Loop latency ends at the NCO, which has no port.
     - serious
     - The specification states each segment's depth, and an own simulation measures ADC to NCO update.
     - tests/loop_latency
   * - R6
     - Synchronous resets cannot reach registers behind closed gates.
     - serious
     - Every gate is forced open while the synchronized rst_dsp_n is asserted, and SRAM enables are held low.
     - test=resets, the four-state reset simulation, gate-level simulation from random starts
   * - R7
     - A scan enable held at 1 hides shift-mode hold from the flow.
     - serious
     - The flow SDC leaves scan_en and scan_mode free; only the sign-off modes hold them.
     - sign-off timing in shift mode at FF on the routed design
   * - R8
     - With equal weights the two instances' phase difference is never corrected.
     - serious
     - Outside a paired burst the own error counts twice the partner's, and PARTNER_EN can remove the partner. A paired burst starts with one state in both instances (S2), and equal weights keep it.
     - test=partner, test=pairreset, model one-sided reset case
   * - R9
     - An APB access during rst_dsp_n alone waits for an acknowledge that never comes.
     - serious
     - A pclk-side dsp-reset flag ends such accesses at once with PSLVERR.
     - test=resets
   * - R10
     - The logic band is over-full while the macro slots are nearly empty.
     - serious
     - Each tributary's filter is placed in the slot beside its macro.
     - first placement, with band and slot utilizations and the congestion map
   * - R11
     - The skew budget adds up to more than 80 ps.
     - serious
     - One insertion target for every leaf and a 25 + 35 + 5 + 15 ps split (mean arrivals between regions, within a leaf, SRAM lead, margin), each share judged by the clock report.
     - clock report on the routed design at SS and FF
   * - R12
     - Port registers on different branches sit about 45 ps from their mean.
     - serious
     - One insertion target within ±15 ps for every clk_dsp port register.
     - sign-off clocks check and the clock report at SS and FF
   * - R13
     - One feed point per bump leaves no IR-drop margin in the macro rows.
     - serious
     - Feed along the M9 straps under each pad and M5 straps across every macro.
     - sign-off ir with the stated feed points
   * - R14
     - The selectors are too narrow for the slow rate, the Q offset and the loop step.
     - minor
     - Each lane's selector is sized from its own range (22 to 24 samples).
     - test=backlog, test=relock45
   * - R15
     - The throughput figure alone cannot show dropped strobes.
     - minor
     - The workload fails on any drop and checks the output count against the stimulus.
     - test=workload
   * - R16
     - A profile change can race a wake.
     - minor
     - Profile writes are accepted only in ASLEEP and latched at wake.
     - test=wake
   * - R17
     - RVT trunk cells reach the lane gates in about 210 ps.
     - minor
     - The gates cluster near the clock entry and clock cells are LVT.
     - clock report on the routed design
   * - R18
     - The gate-enable path has about 450 ps of slack, not 600.
     - minor
     - No exception on gate-enable paths; the enable register sits beside its gate.
     - sign-off timing (gating checks)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A burst ends with a backlog, renormalization in sleep skips strobes, and a count kept only by the detector falls behind, so the loop pulls the held phase off at wake. A dropped strobe does the same in mid-burst.
     - serious
     - The modulo-5 count lives in the always-on NCO and advances for every strobe taken, skipped or dropped.
     - test=sleep_skip, test=backlog
   * - S2
     - X and Y sleep at p = +0.001 and -0.001. Renormalization moves Y to 1.599, and the two streams stay one output sample apart for the whole burst.
     - serious
     - While its error is not valid an instance sends state words on the partner bus. At a wake that both take at the same edge, the instance with the lower key takes its partner's integrator, then its strobe train and count, so both carry the same instants in the same lanes with one count.
     - test=partner, test=pairreset, test=pairrelock, tb/pair.sh (two instances), model alignment case
   * - S3
     - rst_dsp_n falls just before a pclk edge while a write waits for its acknowledge, and the asynchronously set flag changes the APB outputs at that edge.
     - serious
     - The flag passes through two more pclk flops before the APB logic uses it. The clk_dsp side acts only on a rising request, with its edge detector reset high, so a request left high across the reset is never performed. Its response flag has no reset, so an acknowledge still crossing brings the access's own answer.
     - test=resets, test=refusedreset
   * - S4
     - A load that lost words to PSLVERR in mid-load, or a load of one macro, can still set the table-complete flag.
     - serious
     - The flag is set only by broadcast writes of phases 0 to 127 in order, and any single-macro write clears it.
     - test=loads
   * - S5
     - A wake with an incomplete table still sends detector errors to its own integrator and the partner's loop.
     - serious
     - Such a wake marks no strobe valid, so eq_valid, partner_out_valid and the loop updates all stay off.
     - test=loads

Release 1.1 review
------------------

The power and area recovery of release 1.1 was read against the power and
area record of release 1.0.1 (runs/power_area.rst) before its changes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Synthesis keeps module boundaries, so the loop filter's constant pitch byte reaches the NCO through a port and 522 NCO cells compute with it. Two registers (the NCO's first candidate bit 23 and the detector's negation counts) hold constants.
     - minor
     - PITCH_TOP is a parameter of the loop filter, NCO and register file, and the constant bits leave the registers.
     - make dead-logic (611 cells on 1.0.1, 0 required)
   * - P2
     - The floorplan sizes the core from the synthesized area, so a smaller netlist shrinks the die and moves every pin. The first floorplan of 1.1 came out at 177.3 x 136.9 um.
     - serious
     - The outline is the frozen one (core 183.924 x 141.480 um) whatever the synthesized area.
     - die_area_um2 goal, [[rebuilt]] abstract equal to 1.0.1's
   * - P3
     - The platform keeps every gate below x1 out, so logic maps to larger two-stage cells and hold delay is built of BUFx2 chains (1,718 hold buffers in 1.0.1).
     - moderate
     - The half-drive gates and HB hold buffers are used. The quarter- and third-drive gates stay out, since they left the NCO adders 7 ps short after global routing.
     - runs/power_area.rst, sign-off goals
   * - P4
     - Stitching by location lets an output-port register drive a scan input far away (14 registers over 10 um after global placement, up to 89.6 um), which loads the port path.
     - moderate
     - The stitching keeps every output-port register within 8 um of the scan input it drives, or at its chain end.
     - make scan-hops on the final database, make port-slack
   * - P5
     - The crossing constraints say that the pclk to clk_dsp bound covers synchronizer first stages, but 203 of its 204 endpoints are the held request bus.
     - minor
     - The comments and the specification say what each bound covers and why one clk_dsp period is right for a held bus. No bound changed.
     - make test-crossing-hold (at least 14 clk_dsp edges from a bus change to its first use)
   * - P6
     - The walk from a flop's clock pin to its gate is written three times, in the stitching, the hop check and the scan ECO, and the copies can drift apart.
     - minor
     - One sourced copy (flow/clock_walk.tcl). The ECO is built only from release 1.0.1's commit.
     - scan stitching and hop check give the same regions on 4,567 flops
   * - P7
     - The clock tree builder drives each 20-sink leaf cluster with BUFx8 and adds dummy loads that the later pads make unnecessary.
     - minor
     - BUFx6f leaf drivers and no dummy loads.
     - make clock-report

Six-tap derivative review
-------------------------

These rows are the findings on the plan of the six-tap derivative
leeboard_tr6, taken against leeboard_tr as released in release 1.1. The last
column names the test or run that covers each row at six taps. Its results
are not part of this review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A 48-bit word takes two APB accesses, and a wake request arrives after the low half has been staged and before the high half. With the rule of leeboard_tr that a wake waits for a write in progress, the wake waits at least 22.5 cycles for the second access and about 16 more to the first valid output, which breaks the 32-cycle limit, and it never ends if the second access never comes.
     - moderate
     - A wake waits only for a macro write that the clk_dsp side has already taken. The wake discards a staged half, and so does either reset. The completing access after it ends with PSLVERR and writes nothing.
     - sign-off bench at six taps: a wake in every cycle between the two halves (first valid output within 32 cycles, the word unchanged in the macros, PSLVERR on the completing access), and either reset between the halves
   * - D2
     - The loop latency and the port depths at six taps are not tied to a build. The plan gives 15 to 16 cycles where its part for leeboard_tr gives 15 to 17, and a third filter stage would move the ADC to eq_data and ADC to partner_out_error depths and the first valid output by one cycle each.
     - moderate
     - The figures count from the 15 cycles measured on leeboard_tr and add one per added filter stage. The filter stages of leeboard_tr6 are decided at its first placement, the specification gives stages and depths once, in one table per level, and the bench takes the depths of the build that it tests.
     - tests/loop_latency at six taps (fails above 20 cycles), the bench's depth checks at both levels
   * - D3
     - The plan does not say at which size leeboard_tr is built, and its part for leeboard_tr describes four taps. A rule that keeps one access per word at three taps and two at any other size would give a four-tap build the two-access map.
     - moderate
     - leeboard_tr is recorded at TAPS 3, and the one-access register map holds at TAPS 3 and 4, where a word fits 32 bits. Two accesses start at TAPS 5.
     - the bench's coefficient load and readback at three and six taps, the three-tap register map unchanged in the interface description
