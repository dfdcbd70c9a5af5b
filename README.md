# leeboard-TR

![leeboard_tr6: standard cells by unit, SRAM macros and the M7 reserve](runs/tr6_layout.png)

leeboard-TR is the timing-recovery block of a coherent-PON ONU DSP, one
instance per polarization. Every 1.125 GHz cycle it takes 16 I and 16 Q ADC
samples, interpolates up to ten output samples per tributary with polyphase
filters fed by 20 coefficient SRAMs, and passes them to the equalizer with a
lane-valid mask. A reduced-complexity Godard detector, summed with the
partner polarization's error, steers the NCO through a PI loop, and the block
sleeps behind regional clock gates between its bursts.

Two flat levels in ASAP7 are built from the same RTL and scripts, each in
its own build folder (build/LEVEL/):

| Level | Taps | Macros | Cells at synthesis | Configuration | State |
|---|---|---|---|---|---|
| `leeboard_tr` | 3 | 20 fakeram7_256x32 | 53,075 | signoff/leeboard_tr.toml, design.json | release 1.1, signed off (8d98d98); main's RTL last laid out with the flow of 95222ba in a development build (runs/tr_main_layout.rst): `signoff run` PASS, own checks open on clock wire below M4 and partner output slack; no layout of main's flow since (runs/tr_clock_route.rst), no release run |
| `leeboard_tr6` | 6 | 20 fakeram_256x64 | 81,585 | signoff/leeboard_tr6.toml, design_tr6.json | release 2.0, signed off (c6a0da8); main's RTL last laid out with the flow of 1c23d15 in a development build (runs/tr6_loop_gain_layout.rst): `signoff run` PASS, own clock report open on clock wire below M4, no release run |

Main carries five RTL repairs that neither release has (Repairs after
release 2.0 below). Main's last finished layout of each level passes
`signoff run` but is not signed off, and both open items are listed in
signoff/pending. At leeboard_tr6 (the flow of commit 1c23d15, final.odb
sha256 cca06c933e21e242, runs/tr6_loop_gain_layout.rst, views/2.1) the
clock report misses one target: 492.4 um of clock wire below M4. At
leeboard_tr (the flow of commit 95222ba, final.odb sha256
167b3b7951b398a4, runs/tr_main_layout.rst, views/1.2; setup +21.9 ps,
hold +7.8 ps, 77.27 mW, 6,277.1 um2 of cells, abstract equal to 1.0.1's)
two own checks miss: 508.1 um of clock wire below M4, and partner output
slack of 96.6 ps against the 170 ps that a drop-in for 1.0.1 keeps. Main's
flow now asks leeboard_tr's partner outputs for that margin in its own
constraints, and no layout of it has finished (runs/tr_clock_route.rst).
Neither level's layout of main has had a release run. Build a release
from its own commit.

The picture shows leeboard_tr6's layout of main's RTL (final.odb
sha256 cca06c933e21e242, runs/tr6_loop_gain_layout.rst), its SRAMs drawn from their own abstract with the
signal pins on the edge that faces the lanes (`make layout-picture
LEVEL=leeboard_tr6`). The leeboard_tr picture of release 1.1 is
runs/layout.png.

## Releases

| Release | Level | Commit | Build it with | State |
|---|---|---|---|---|
| 1.0 | leeboard_tr | a8c485b | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit | signed off (runs/release.rst) |
| 1.0.1 | leeboard_tr | 07e6867 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit (builds 1.0, then its scan ECO) | signed off (runs/release_1.0.1.rst) |
| 1.1 | leeboard_tr | 8d98d98 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit | signed off (runs/release_1.1.rst) |
| 2.0 | leeboard_tr6 | c6a0da8 | `make signoff LEVEL=leeboard_tr6 SIGNOFF_FLAGS=--release` on a clean checkout of that commit, build/ a link to an empty folder | signed off (runs/release_2.0.rst) |

Each release's views stay in views/1.0, views/1.0.1, views/1.1 and
views/2.0.

**leeboard_tr: release 1.1 is commit 8d98d98, signed off.** It recovers power and area
at the outline, pins, pin order, M7 reserve, power grid and clock of
release 1.0.1, as a drop-in for it, with no change of function and the
sign-off bench of 1.0.1 unchanged. Its clean-checkout `make signoff
SIGNOFF_FLAGS=--release` (runs/release_1.1.rst) took 3 h 4 min and gave
SIGNOFF PASS with every own check passing: 16.56 mW of standard cells
against 19.24 mW in 1.0.1, 76.72 mW in all, 6,162 um2 of cells against
7,055 um2, setup +18.2 ps at SS and hold +8.4 ps at FF, with its abstract
byte for byte that of 1.0.1 and no dead logic.

**leeboard_tr6: release 2.0 is commit c6a0da8, signed off.** Its RTL
is frozen at the RTL of commit afb2a61 with its outline, die 240.084 x
185.220 um and core 237.924 x 183.060 um, a locked die_area_um2 goal. The
first full pass (runs/tr6_first_pass.rst) reached a routed GDS and failed
electrical and two skew-budget shares; the closure pass
(runs/tr6_closure.rst) fixed electrical where it was made (a BUFx4 at every
output pin, a capacitance margin in every repair) and rebuilt the tree; a
clock ECO stage (runs/tr6_clock_eco.rst) then corrects the routed tree from
its routed arrivals. Its first version left the port registers at 15.0 ps
at FF and the regions' mean arrivals at 25.9 ps at SS, and a second, with
pad resizes, missed the port registers by more. The clock ECO of release
2.0 searches with BUFx4 and BUFx2 pads only, no resizes, and a leaf-means
aim of 17 ps (runs/tr6_release_candidate.rst, sections Trial and
Adoption). Its clean-checkout `make signoff LEVEL=leeboard_tr6
SIGNOFF_FLAGS=--release` (runs/release_2.0.rst) took 5 h 13 min and gave
SIGNOFF PASS with every own check passing, every target of the own clock
report met at both corners (port registers 9.2/14.5 ps, leaf means
18.5/18.7 ps at SS/FF), setup +8.7 ps at SS, hold +3.2 ps at FF, 68.58 mW
and 9,453.4 um2 of cells. All 21 databases of its build folder, final.odb
among them (sha256 3619e3155a5b108e), were byte for byte the development build's from
which views/2.0 and runs/signoff.csv were taken, and the rebuilt check
found views/2.0 equal.

Every release of leeboard_tr is built from its own commit. The commits
after 8d98d98 add leeboard_tr6 and move leeboard_tr's build folder to
build/leeboard_tr/, so main is not the place to rebuild release 1.1.

On main, `make signoff` judges one level, the one that `LEVEL` names, by
default leeboard_tr6: it builds that level to GDS, writes and compares its
views, and then runs `signoff run signoff/LEVEL.toml` whole beside two
groups of the project's own checks on the same final database. For
leeboard_tr6 the last whole run is release 2.0's release run below. On
main, leeboard_tr is judged by `make test`, as CI runs it: its function
checks (sign-off bench, coverage, mutants, the own simulations) and its
flow through global placement with the floorplan check and `signoff run
--early`, side by side with the same checks of leeboard_tr6, so that a
shared change cannot break it unseen.

## leeboard_tr6 release 2.0 targets

The figures are those of the release run of c6a0da8 (runs/release_2.0.rst,
clean checkout, `make signoff LEVEL=leeboard_tr6 SIGNOFF_FLAGS=--release`),
whose final database (sha256 3619e3155a5b108e) is byte for byte that of
the development build (runs/tr6_release_candidate.rst, section Trial). The
first full pass's figures are in runs/tr6_first_pass.rst. The SRAM has a
typical view only, so the SRAM timing in the setup and hold rows, the power
rows and the IR drop are estimates (marked est.).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, both modes, every corner | positive | +8.7 ps func at SS (SRAM paths est.) | signoff run (slack) |
| Hold, both modes, every corner | positive | +3.2 ps at FF (SRAM paths est.) | signoff run (slack) |
| Slew and capacitance | Liberty limits | clean | signoff run (electrical) |
| Clock-pin slew, port skew | 60 ps at TT; the port budgets | 46.3 ps; 24.1 ps | signoff run (clocks) |
| Clock insertion, skew, trunk, gates | 350, 80, 160 and 25 ps | 335.1, 46.8, 140.8 and 5.0 ps at SS; 234.3, 40.8, 95.9 and 4.4 ps at FF | make clock-report |
| Skew budget: regions, SRAM lead | 35 ps within a region, 5 ps | 33.1 and -2.8 ps at SS; 28.8 and -5.0 ps at FF | make clock-report |
| Skew budget: port registers | within 15 ps of their mean at SS and FF | 9.2 ps at SS, 14.5 ps at FF | make clock-report |
| Skew budget: regions' mean arrivals | 25 ps | 18.5 ps at SS, 18.7 ps at FF | make clock-report |
| Gated clk_dsp flops | at least 80% | 88.1% (5,773 of 6,555) | make clock-report |
| SLVT share | at most 28% | 8.0% | make layout-report |
| Outline | die_area_um2 at most 44,469 um2 | 44,468.4 um2, core as frozen | signoff run (goals), make layout-report |
| IR drop | at most 3% per rail | 0.84% (est.) | signoff run (ir) |
| M7 reserve, signal layers | a third free, M1 to M7 | 1,255 of 3,751 tracks reserved, none used; no signal above M7 | make layout-report, signoff run (routing) |
| Scan | 16 chains, port registers within 10 um | 16 chains shift (938 cycles), 183 registers, none over | tests/scan_shift, make scan-hops |
| Reset | no unknown control output after reset | passes on the final netlist and the RTL | tests/reset_xprop |
| Partner and equalizer ports | at least 0 ps at six taps | outputs 56.0 ps, inputs 109.6 ps; equalizer 167.2 ps | make port-slack |
| Throughput, wake, relock | 9.99, 32 and 4,000 cycles | 10.0, 11 and 2,100 | signoff run (bench) |
| Loop latency | 20 cycles | 15 | tests/loop_latency |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.1% lines, 98.6% branches; 30 of 30 and 20 of 20 | signoff run (coverage, mutants) |
| Routing, DRC, LVS, equivalence | clean | 0 router violations; drc, routing, lvs, equiv and rtl pass | signoff run |
| Power, 9 GBd workload at TT | stated | 68.58 mW est. (SRAMs 49.96 mW, cells 18.62 mW) | signoff run (power), make power-split |
| Sleep gap, 4.5 GBd | stated, no bound at six taps | 5.280 mW, 65.69 mW (est.) | make sleep-power, make half-rate-power |
| Dead logic | none | 0 cells | make dead-logic |
| Liberty models against the block | 3 ps | every difference within 3 ps (largest 0.38 ps) | make views-compare |
| Views | held by [[rebuilt]] | views/2.0, 5 of 5 equal | signoff run (rebuilt) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, every own check passing | make signoff LEVEL=leeboard_tr6 SIGNOFF_FLAGS=--release |

## Release 1.1 targets

The figures are those of the release run of 8d98d98 (runs/release_1.1.rst,
clean checkout, `make signoff SIGNOFF_FLAGS=--release`), whose final
database is byte for byte that of run C, the development build of
runs/power_area.rst. The partner input and equalizer output slacks and the
4.5 GBd figure of 1.0.1 come from `make partner-slack` and `make
half-rate-power` on run C's and 1.0.1's databases.

| Target | Limit | Result | Run |
|---|---|---|---|
| Standard-cell power, 9 GBd workload at TT | at most 17.3 mW (1.0.1: 19.24 mW) | 16.56 mW | signoff run (goals: power_mw - macro_power_mw) |
| Power, 9 GBd workload | at most 79.4 mW | 76.72 mW (SRAMs 60.16 mW by the specification's convention) | signoff run (power, goals) |
| Cell area | at most 6,700 um2 (1.0.1: 7,055 um2) | 6,162 um2 | signoff run (goals) |
| Dead logic | none (1.0.1: 611 cells, 76.4 um2) | 0 cells | make dead-logic |
| Sleep-gap power | at most 5.361 mW | 4.793 mW | make sleep-power, make sleep-power-limit |
| Power at 4.5 GBd, gate-level method | stated | 54.22 mW (1.0.1: 57.76 mW by the same method) | make half-rate-power |
| Setup, both modes, every corner | at least +10 ps | +18.2 ps func at SS (u_apb/request_address[0] into u_apb/response_data[12]) | signoff run (slack, goals) |
| Hold, both modes, every corner | at least +4 ps | +8.4 ps at FF | signoff run (slack, goals) |
| Partner output setup slack at SS | at least 170 ps | 202.9 ps (partner inputs 24.1 ps, equalizer outputs 175.2 ps) | make port-slack, make partner-slack |
| Scan hop of every output-port register | chain end or at most 10 um | 176 registers, 0 over | make scan-hops, no ECO |
| Clock targets at SS | insertion 350 ps, skew 80 ps, trunk 160 ps, gates 25 ps, regions 35 ps, leaf means 25 ps, SRAM lead 5 ps, port registers 15 ps | 273.5, 39.6, 122.0, 6.0, 25.5, 16.8, -10.1 and 9.7 ps | make clock-report |
| Clock targets at FF | the same | 184.8, 29.4, 80.8, 4.1, 23.7, 10.9, -5.2 and 7.8 ps | make clock-report |
| Gated clk_dsp flops | at least 80% | 83.3% (3,701 of 4,444) | make clock-report |
| SLVT share | at most 28% | 12.7% | make layout-report |
| IR drop | at most 3% per rail | 1.13% | signoff run (ir) |
| M7 reserve, signal layers | a third free, M1 to M7 | 988 of 2,908 tracks reserved, none used; no signal above M7 | make layout-report, signoff run (routing) |
| Throughput, wake, relock | 9.99, 32 and 4,000 cycles | 10.0, 11 and 1,300 | signoff run (bench) |
| Loop latency | 20 cycles | 15 | tests/loop_latency |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 | 99.0% lines, 98.6% branches; 29 of 30 (survivor 28 caught by tests/model_compare) and 20 of 20 control mutants | signoff run (coverage, mutants) |
| Equivalence | synthesis to layout and RTL to layout | equiv and rtl pass | signoff run |
| Routing, DRC, LVS | clean | 0 router violations; drc, routing and lvs pass | signoff run |
| Drop-in | outline, pins, pin order, reserve and feed points of 1.0.1 | die 186.084 x 143.640 um; abstract byte for byte views/1.0.1/leeboard_tr.lef; SDC commands equal, comments of the crossing bounds new; feed points equal signoff/power_sources.toml | rebuilt (views/1.1), die_area_um2 goal, make signoff |
| Liberty models against the block | 3 ps | every difference within 3 ps | make views-compare (runs/model_comparison.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, every own check passing | make signoff SIGNOFF_FLAGS=--release |

## Changed in release 1.1

- The half-drive gates (xp5, xp67) and the HB hold buffers join the cell
  set, which the platform keeps out to ease congestion; the quarter- and
  third-drive gates stay out, since they left the NCO and phase adders
  short at SS (flow/common.tcl, runs/power_area.rst).
- RTL: the pitch's fixed top byte is the parameter PITCH_TOP of the loop
  filter, NCO and register file instead of a port, the NCO registers only
  the bits of its candidates that vary over the pitch and step ranges, and
  the detector's two always-one negation counts are constants.
- The clock tree's leaf clusters are driven by BUFx6f, and the tree
  builder adds no dummy loads.
- Global route repairs setup to a 20 ps margin (10 ps before).
- The floorplan keeps the frozen outline instead of sizing the core from
  the synthesized area, and the floorplan check holds it.
- The flow's own scan stitching keeps every output-port register within
  8 um of the scan input it drives, so release 1.1 needs no scan ECO; one
  sourced clock walk (flow/clock_walk.tcl) serves the stitching and the hop
  check.
- The timing ECO runs in two rounds, the second on the extraction of the
  first round's route (+9.5 to +18.2 ps of setup in run C), and each
  round's route is a stage of its own that reroutes the whole net of a pin
  that loses its access point (DRT-1231) and routes again.
- The layout report judges the frozen outline, as the floorplan check does,
  instead of 52% at synthesis.
- The 4.5 and 9 GBd power windows start every cell state and SRAM word at a
  random value, since four-state X from unwritten SRAM words of a gated
  lane passed the detector's valid masks in the gate models.
- The crossing constraints say what each bound covers, and an own test
  watches the held request bus (tests/crossing_hold). No bound changed.
- New own checks: dead logic, power split, power at 4.5 and 9 GBd, the
  sleep-gap bound, port slack against 1.0.1, and the frozen outline.
- The 1.0.1 scan ECO (eco/, signoff/leeboard_tr_scan_eco.toml) is built
  only from 07e6867; the 1.0 views moved to views/1.0.

## Repairs after release 2.0

The RTL of both levels on main differs from that of releases 1.1 and 2.0
in five repairs, each with a test that fails on the RTL before it and
passes on main's:

| Fault in releases 1.1 and 2.0 | Repair on main | Test |
|---|---|---|
| A refused clk_dsp access ends OKAY when rst_dsp_n falls while its acknowledge crosses back | the response flag has no reset, like the read data | test=refusedreset |
| QOFFSET lowered in a burst at the drop threshold gives valid Q samples from a clamped window start | the drop threshold assumes the most negative Q offset and no longer reads QOFFSET | test=qoffsetdrop, tb/pair.sh |
| A wake raised during DRAIN starts with the last burst's backlog, and the alignment can take a set below the overflow limit | every step without a valid set renormalizes, and the alignment is gone | test=drainwake, tb/pair.sh |
| X and Y can settle on different strobes and counts and stay so | a wake that both instances take at the same edge copies one state into the other, and the burst then weighs both errors equally | test=pairreset, test=pairrelock, tb/pair.sh, tb/faults |
| With the paired sum e_own + e_partner, the loop had two thirds of the gain that the reset gains were set for, and some bursts relocked after 4,000 cycles | each loop sum gives about 3 e for alike errors (s + (s >> 1) with s = e_own + e_partner in a paired burst, 3 e_own without the partner), and GAIN0 resets to KI 6 | tests/relock_tail (`make test-relock`, `make test-relock-bad`) |

In the sign-off bench, whose partner is the bench's own model of a
second instance, test=pairreset runs 3,000 cycles before the one-sided reset and 4,000
after it, and test=pairrelock four bursts of 3,000 cycles. tb/pair.sh and
the clean pair runs of tb/faults (in `make test`) join a second RTL
instance at the partner bus and run the full lengths (+pair_full): 6,000
and 8,000 cycles, and eight bursts of 6,000; there X and Y were compared in
14,006 and 48,024 sets and none differed.

WAKING now lasts 14 cycles, so the first eq_valid follows the registered
wake request by 22 cycles (limit 32). Over 600 bursts a level (150 symbol
sequences at each rate, from both sides of the symbol centre), the worst
relock on main's RTL is 3,700 cycles at leeboard_tr and 2,900 at
leeboard_tr6 (limit 4,000; runs/relock_tail.rst), and the loop latency
stays 15 cycles. Every stage that
routes clock nets now asks for M4 to M7 and routes the clock nets once
more there, and the clock report gives the clock wire length per layer and
fails on clock wire below M4 away from pin access. The sleep controller
has no asleep output, since the NCO's renormalization no longer reads it.
The Vt recovery undoes a batch of swaps only if it costs the worst hold
slack more than 1 ps below the lower of zero and its value before the
swap, so a routed database that fails hold, as the timing ECO rounds then
repair, is still recovered.

## leeboard_tr6 on main: the repaired layout

Main's RTL with all five repairs (commit 1c23d15) was taken through main's
flow to GDS at leeboard_tr6 in a development build (final.odb sha256
cca06c933e21e242, runs/tr6_loop_gain_layout.rst), and views/2.1 holds its
views. The parts of `make signoff` after the final database ran on it one
by one: `signoff run` gave SIGNOFF PASS with 29 checks passing (frozen,
antenna, levels and faults not applicable; record not compared, since
`--record` wrote this run's figures to runs/signoff.csv). The own checks
pass but the clock report, which misses one target, listed in
signoff/pending, so it counts as open: 492.4 um of clock wire lies below
M4 away from pin access, in 322 of 625 clock nets (8,612 um in release
2.0's flow). It has had no release run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, both modes, every corner | positive | +13.3 ps | signoff run (slack) |
| Hold, both modes, every corner | positive | +8.6 ps | signoff run (slack) |
| Clock insertion, skew, trunk, gates | 350, 80, 160 and 25 ps | 340.6, 41.8, 145.8 and 4.7 ps at SS; 236.8, 32.9, 101.0 and 3.3 ps at FF | make clock-report |
| Skew budget: regions, leaf means, SRAM lead, port registers | 35, 25, 5 and 15 ps | 28.8, 17.9, 1.7 and 8.3 ps at SS; 28.8, 16.0, -2.1 and 14.6 ps at FF | make clock-report |
| Clock nets on M4 to M7 | no clock wire below M4 away from pins | 492.4 um (open) | make clock-report |
| Gated clk_dsp flops, SLVT share | 80%, 28% | 86.7%, 11.0% | make clock-report, make layout-report |
| Partner and equalizer ports | at least 0 ps | outputs 86.4 ps, inputs 83.1 ps; equalizer 188.7 ps | make port-slack |
| Throughput, wake, relock | 9.99, 32 and 4,000 cycles | 10.0, 22 and 2,000 in the sign-off bench; worst relock of the relock test 2,900 (runs/relock_tail.rst) | signoff run (bench), make test-relock |
| Power, 9 GBd workload at TT | stated | 69.15 mW est. | signoff run (power) |
| Scan | 16 chains, port registers within 10 um | 16 chains shift (952 cycles), 183 registers, none over | tests/scan_shift, make scan-hops |
| Dead logic | none | 0 cells | make dead-logic |
| Liberty models against the block | 3 ps | largest 0.38 ps | make views-compare |
| Views | held by [[rebuilt]] | views/2.1, 5 of 5 equal | signoff run (rebuilt) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; own checks pass but the clock report, open on clock wire below M4 | the parts of make signoff after the final database |

The layout before it, of the RTL at 0877361 without the loop-gain repair
(final.odb sha256 e03dbdd902eeb01c, runs/tr6_main_layout.rst), also
passed `signoff run` but missed the port registers at FF (15.2 ps); its
views are in the history of views/2.1.

## RTL freeze

Each level's RTL is frozen with the outline that 52% utilization gave at its
first full-size synthesis, and the floorplan check and the layout report
hold each level to its outline (flow/level.tcl). Later RTL changes need a
reason from a report, a review or a failing test.

| Level | Frozen from | Die | Core |
|---|---|---|---|
| leeboard_tr | commit 3fc3512 | 186.084 x 143.640 um | 183.924 x 141.480 um |
| leeboard_tr6 | the RTL of commit afb2a61, declared after its first full pass | 240.084 x 185.220 um | 237.924 x 183.060 um |

The RTL is shared, so a change for one level reaches the other, and both
levels' benches run in CI. Release 1.1 changed the RTL for the dead logic
that its record found (review rows P1, doc/design_review.rst). The first
full pass of leeboard_tr6 called for no RTL change: its placed timing met
setup with two filter stages (runs/tr6_first_pass.rst). Its outline is a die_area_um2 goal of at most 44,469 um2 in the locked limits
(signoff/leeboard_tr6.limits.toml).

## Using it

The project needs these installed tools: OpenROAD with OpenROAD-flow-scripts
($FLOW_HOME, ASAP7 platform), Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout with its Python module, Python 3 with NumPy and pytest, and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make -k -j3 -Oline test` | the test command, as CI runs it: once, the model tests, the model-against-RTL cross-check with its check of the NCO sums and its failing copy, the bench's own RTL faults (tb/faults) and the dead-logic check's own tests; then for each level in its own make, side by side, `signoff run --only lock,design,bench,coverage,mutants`, the bench with every regional clock gate watched in sleep (tests/sleep_gates) and with the held crossing buses watched (tests/crossing_hold), each with its failing cases, the relock test over 150 symbol sequences at each rate and side (tests/relock_tail, with its failing case at leeboard_tr), the loop-latency simulation (with a half-written table that must fail at six taps), the four-state reset simulation on the RTL, the flow through placement with the floorplan check on the legalized database and its two failing cases, `signoff run --early` on the placed database, and the scan shift simulation on the placed chains |
| `make LEVEL=leeboard_tr6 synth floorplan pdn scan global-place place cts global-route route vt-swap clock-eco eco eco2 final` | the flow stages of a level (leeboard_tr6 by default, or leeboard_tr), each saving a database in build/LEVEL/flow/; `clock-eco` corrects the routed clock tree from the clock report's routed arrivals (flow/clock_eco.tcl), with its failing cases in `make clock-eco-bad`; `final` also writes final.def, final.v and final.gds |
| `make signoff` | builds the level to GDS, writes its views and compares the Liberty models with the block, then runs `signoff run signoff/LEVEL.toml` whole beside two groups of the project's own checks below (`make -j3`), then the power split, and fails if any part fails; a clock report that misses only the targets that signoff/pending lists for the level counts as open (`make clock-report-open`), not failed; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make views` | the hand-off views in build/LEVEL/flow/views: abstract LEF with the M7 reserve open, Liberty models at SS and FF in functional mode, netlist, SPEF and one SDC per mode, each read back; `make views-update` copies the committed ones to views/1.2 (leeboard_tr; views/1.1 is release 1.1's) or views/2.1 (leeboard_tr6; views/2.0 is release 2.0's) |
| `make views-compare` | the Liberty models against the block's own timing at ADC, partner and equalizer ports (runs/model_comparison.rst, runs/tr6_model_comparison.rst), with its failing cases in `make views-compare-bad` |
| `make clock-report`, `make clock-doc`, `make clock-picture` | the clock report at SS and FF with every clock target, the level's part of doc/clock_report.rst from it (written only if it misses no target but those that signoff/pending lists for the level), and the picture of the clk_dsp tree (`DB=` picks the database; `CLOCK_WIRE_LAYER=M5` estimates an unrouted tree's wires as the tree stage does); `make clock-report-bad` shows the report and the document failing on ten bad inputs, one of them a copy of the database with 2 um of M3 on a leaf clock net |
| `make clock-low-wire` | where the clock wire below M4 that the clock report counts lies: each segment on M1 to M3 away from pin access, whether it touches a pin of its own net and whether it lies wholly inside its net's own guides, one line a segment in the report folder and a summary a layer in the log; it stops on a database without clock wires or guides, as on the placed one |
| `make clock-alone-route`, `make clock-first-route` | studies of the clock nets' detailed route that no stage reads, each from the level's global-route database and measured by `make clock-low-wire`: the clock nets routed alone with the signal range (485.7 um below M4 at leeboard_tr, runs/tr_main_layout.rst), or first and alone with the router's range at M3 to M7 and M4 tracks added at the M2 tracks' heights (120.4 um, runs/tr_clock_route.rst), from which the route of the other nets stopped with DRT-0255; both run at commit 76e6c91 |
| `make layout-report` | SLVT share, the frozen outline and aspect, M7 reserve use and signal layers; `make layout-report-bad` shows it failing on a core one row lower |
| `make scan-hops`, `make port-slack` | every output-port register at a chain end or within 10 um of the scan input it drives, and partner setup slack at SS (outputs at least 170 ps at leeboard_tr, outputs and inputs at least 0 ps at leeboard_tr6, where no earlier release sets a figure), each with a failing case |
| `make dead-logic` | the cells of build/LEVEL/flow/final.v that constants, propagated across module boundaries, leave constant or unobserved (scripts/dead_logic.py) |
| `make power-split` | power and cell area by unit and class from the sign-off power report, netlist and SPEF (scripts/power_split.py) |
| `make sleep-power`, `make half-rate-power`, `make full-rate-power` | gate-level power at TT in the sleep gap, at 4.5 GBd with the odd lanes gated and at 9 GBd, with their own gate and lane checks; `make sleep-power-limit` holds the gap to 5.361 mW |
| `make pin-map grid-map partner-slack layout-picture` | the other figures of doc/integration.rst: pin and strap maps, partner slack and wire budget, and runs/layout.png |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

The project's own checks cover what the `signoff` command does not measure:
scripts/clock_report.tcl (insertion, skew per region and overall, trunk
latency and gate matching, SRAM lead, port-register spread, gated-flop
share), scripts/layout_report.tcl, tests/scan_shift (a pattern through every
chain of a netlist), tests/reset_xprop (four-state Icarus simulation of the
final netlist and of a Yosys elaboration of the RTL, in which no control
output may be unknown after reset), the model comparison, the scan hop,
port slack, dead-logic and sleep-gap checks, and the power split. The SDC
sets no clock slew limit, so there is no own clock-slew script, and the
`signoff` clocks check holds clock-pin slew to 60 ps at TT.

Make build/ a link to a folder outside the checkout before long runs. Each
stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the function, arithmetic and cycle timing, floorplan and clocking of both levels.
- doc/interface.rst: ports, registers and the outcome wherever requests meet, with the two-access coefficient words of leeboard_tr6.
- doc/integration.rst: placing, connecting, clocking and powering the two instances of leeboard_tr release 1.1 in the ONU DSP, and a section on leeboard_tr6 with the release 2.0 flow's figures and views/2.0, its clock insertion delays (clk_dsp, pclk, scan_clk) and the differing figures of main's layout (views/2.1).
- doc/clock_report.rst: the clock report of each level at SS and FF against every clock target: leeboard_tr's release 1.1 development database and leeboard_tr6's layout of main's RTL (runs/tr6_loop_gain_layout.rst).
- doc/design_review.rst: the review findings and the test or run for each.
- views/1.0, views/1.0.1, views/1.1, views/2.0: the hand-off abstract, Liberty models and constraints of each release, generated by `make views`; views/2.1 and views/1.2: those of main's layouts of leeboard_tr6 and leeboard_tr, which have had no release run.
- runs/: the table of runs and a record of each run that decided something; runs/tr6_synthesis.rst, runs/tr6_first_pass.rst, runs/tr6_closure.rst, runs/tr6_clock_eco.rst, runs/tr6_release_candidate.rst, runs/release_2.0.rst, runs/tr6_repairs_layout.rst, runs/tr6_main_layout.rst and runs/tr6_loop_gain_layout.rst for leeboard_tr6; runs/relock_tail.rst for the relock test at both levels; runs/tr_main_global_route.rst for main's RTL at leeboard_tr to global route; runs/tr_clock_route.rst for main's flow at leeboard_tr with the partner output margin, to global route, and the clock nets routed first.
- signoff/pending: the open items of the specification's limits, each with its figure and cause; on main it holds the clock wire below M4 of main's layout at each level (492.4 um at leeboard_tr6, 508.1 um at leeboard_tr) and leeboard_tr's partner output slack (96.6 ps against 170 ps). `make signoff` and `make clock-doc` accept exactly the own clock report misses that it lists for the level and no other.

## Open items

### leeboard_tr6

- Each release is built from its own commit: release 2.0 from c6a0da8.
  Main's RTL and flow differ from it (Repairs after release 2.0), and the
  items below on port registers, hold margin and partner outputs are
  release 2.0's.
- Main's layout (runs/tr6_loop_gain_layout.rst) is not signed off: 492.4
  um of clock wire lies below M4 away from pin access (signoff/pending).
  It has had no release run. Each router pass over the die took 23 to 32
  minutes in its run, about twice as long as in the layout before
  (runs/tr6_main_layout.rst); the cause was not traced. Its clock ECO's
  route stopped twice with DRT-1231 on flops outside the ECO's edits
  before it passed.
- Main's layout puts the port registers at FF 14.6 ps from their mean,
  0.4 ps inside the 15 ps target.
- Main's layout keeps 9.4 ps of the 350 ps insertion target at SS (340.6
  ps, latest sink) and 14.2 ps of the trunk target (145.8 ps).
- An ECO route that stops with DRT-1231 keeps its list of pins under the
  stage's hash, so a stage started again with the same inputs reroutes
  those nets from its first attempt; the list is lost if the stage's
  inputs change.
- The clock ECO and the timing ECO rounds leave an overflow of their
  incremental global route to the detailed router, which must still end
  clean; main's layout had none in any of them.
- The second timing round's route of the layout before main's
  (runs/tr6_main_layout.rst) found 62 violations before it changed
  anything, where only one cell had changed its Vt since the first round's
  clean route; it ended clean, and the cause was not traced. In main's
  layout that round changed 5 cells and its route began with 1,224
  violations over its 151 rerouted nets.
- Port registers at FF in release 2.0: 14.5 ps against 15 ps, 0.5 ps of margin. The
  partner registers of clock_segment_2, whose clock delay is mostly cells,
  run earlier at FF than at SS against the mean, and any pad adds about
  8 ps more at SS than at FF; the first timing ECO round's route had them
  at 15.3 ps, and the second round's moved them back.
- Hold margin +3.2 ps at FF at sign-off (+4.3 ps with the flow
  constraints; the first clock ECO version's build had +6.9 ps), on the
  path from lane 9's filter register sample_out[1] to the output register
  eq_data_q[55]. Its cause has not been traced.
- Partner outputs: 56.0 ps of setup slack at SS (159.5 ps in the first
  pass): the 100 um from the partner registers to the north edge is driven
  by the register itself ahead of the buffer at the pin. The port-slack
  check holds 0 ps at six taps.
- Hold at the ADC inputs: with the port registers at their mean arrival,
  from which the input budgets count, the tree stage adds 192 hold buffers
  on the ADC input nets and 1,054 in all (623 in the first pass).
- The selectors of lanes 0 and 9 span 23 samples, not 24: lane 0's reach is
  bounded by the drop limit and the largest pointer, lane 9's by the end of
  W1, and every reachable start is covered (doc/specification.rst).
- No full-rate power window and no sleep-gap bound at six taps; `make
  sleep-power-limit` reports the gap without a verdict there.
- The clock ECO stage is in the shared Makefile, so main's leeboard_tr flow
  has it too; it has not run at that level (release 1.1 builds from
  8d98d98).
- The clock ECO's pad removal repeats the shape of the one in flow/cts.tcl
  (7 lines), left because changing cts.tcl reruns the flow from the tree.

### leeboard_tr

- Main's last finished layout (the flow of 95222ba, runs/tr_main_layout.rst)
  passes `signoff run` but misses two own checks, both in signoff/pending:
  508.1 um of clock wire below M4 away from pin access, and partner output
  slack of 96.6 ps at SS against the 170 ps that a drop-in for 1.0.1 keeps
  (worst path from u_loop/partner_out_error[8], whose INVx1 drives 13.7 fF
  with a 215.6 ps slew). Main's flow constraints now ask these outputs for
  185 ps beyond their 485 ps outside delay at this level; on the routed
  database of that flow, with the sign-off constraints and its extraction,
  the worst keeps 224.6 ps and the partner inputs 9.4 ps
  (runs/tr_clock_route.rst), but no final database of that flow has been
  made, so the miss stands. It has had no release run; the items below are
  release 1.1's unless they say otherwise. Its route took 79 minutes
  against release 1.1's 43, as leeboard_tr6's passes did against the
  layout before them, and the route of main's flow at 1d04e4c took 55; the
  cause was not traced.
- The partner inputs keep 24.1 ps of setup slack at SS in run C (165.7 ps
  in 1.0.1): the timing ECO's hold repair put a 160 ps HB4xp67 on
  partner_in_error[9]. The port budgets are met, and the wire budget
  between the instances stays the SDC's 108.2 ps, but the present-slack
  allowance fell from 452.6 to 335.2 ps (doc/integration.rst).
- The flow's own constraints leave scan_en free, so scan_clk also times the
  register file's pclk registers into clk_dsp registers through their D
  pins, a hold that neither sign-off mode checks, and the timing ECO puts
  hold buffers on the held request bus; the second ECO round now repairs
  the setup that they cost on the routed wires.
- The ECO route's retry reroutes a whole net per DRT-1231 and allows six
  attempts; run C needed two in its first round and one in its second.
- The burst power windows start every cell and SRAM word at a random
  value, so an X that a register without reset would carry in silicon
  does not show there; tests/reset_xprop checks the control outputs after
  reset in four states, on the RTL and the final netlist.
- The dead-logic check propagates constants gate by gate; reconvergent
  constants are found only with `--cone-depth`, which is not part of the
  verdict.
- The 4.5 and 9 GBd power windows drive random full-scale ADC words, so
  their figures compare releases, not traffic.
- The sleep watch (tests/sleep_gates) and the held-bus watch
  (tests/crossing_hold) run on the RTL only, since the sign-off bench may
  not reach inside the design and the netlists rename the nets.
- No ATPG on the netlist; the chains are checked by shift simulation.
- The model comparison's setup and hold come from the same timer as the
  models, so they show that each model was written from the right
  constraints, parasitics and corner, not an independent timing of its
  arcs.
- The timing ECO reroutes the signal nets of every cell beside a changed
  one, since the router otherwise stops with DRT-1231 on a neighbour's pin.
- runs/signoff.csv still holds the figures of the 1.0.1 scan-ECO
  configuration, which main no longer signs off, beside those that the signoff runs of main's two layouts wrote.
- 1_synth.v carries the checkout's folder in its source attributes, so two
  checkouts give netlists that differ in those comments only.
- OpenROAD's global router applies the clock layer range only to clock
  nets that drive no register clock pin, and its detailed router has none
  and can leave its guides. The flow therefore routes every clock net once
  more on M4 to M7 after global route and after each ECO reroute, and the
  clock report fails on clock wire below M4 away from pin access. On the
  detailed route of the release 2.0 flow (before this step existed),
  8,612 um of clock wire lay on M2 and M3 away from pin access, in 441 of
  628 clock nets; on the leeboard_tr6 layout of the RTL at 0877361, with
  the step, 564.7 um in 352 of 642; on main's leeboard_tr6 layout, 492.4
  um in 322 of 625, and on main's leeboard_tr layout 508.1 um in 267 of
  462 (signoff/pending). Routed alone from leeboard_tr's global route,
  with no signal wire competing (runs/tr_main_layout.rst), the clock nets
  still left 485.7 um, so routing them first would not meet the target. Routed
  first and alone with the router's range narrowed to M3 to M7 and M4
  tracks added at the heights of the M2 tracks, so that a pin can be
  reached by a stack of vias (`make clock-first-route`, the fourth
  approach), they left 120.4 um on M3 in 145 of 462 nets; with M4 to M7 the
  router stopped (DRT-0255) at worker pins on M3, and the route of the
  other nets beside the result stopped with DRT-0255 on clock nets that it
  had ripped up, whose wire lay off the platform's tracks
  (runs/tr_clock_route.rst). None of the four approaches meets the target
  of none, and the flow uses none of the last two. `make clock-low-wire` sorts
  what is left on main's layout: every piece is a short segment (longest
  1.8 um on M2, 3.9 um on M3), 411.4 um of it touches a pin of its own net
  and runs on past the one global-route cell (0.570 um) that the report
  counts as pin access, and only 177.1 um lies wholly inside its net's own
  guides below M4. The router's guides below M4 are whole global-route
  cells around each pin, so no guide can hold a clock net tighter to its
  pins than that, and the router leaves its guides where it finds them
  blocked.
- The slot-mouth soft blockages are lifted during global placement, because
  the placer counts them against each slot fence (GPL-0301), and restored
  for legalization.
- The reference model's detector at 1.25 samples per symbol wanders by 0.03
  to 0.065 symbol RMS when locked.
