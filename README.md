# leeboard-TR

![Standard cells by unit, SRAM macros and the M7 reserve](runs/layout.png)

leeboard-TR is the timing-recovery block of a coherent-PON ONU DSP, one
instance per polarization. Every 1.125 GHz cycle it takes 16 I and 16 Q ADC
samples, interpolates up to ten output samples per tributary with polyphase
filters fed by 20 coefficient SRAMs, and passes them to the equalizer with a
lane-valid mask. A reduced-complexity Godard detector, summed with the
partner polarization's error, steers the NCO through a PI loop, and the block
sleeps behind regional clock gates between its bursts. It is one flat level,
`leeboard_tr`, in ASAP7, about 50,000 cells and 20 fakeram7_256x32 macros.

**Release 1.0.1 is commit 07e6867.** It is release 1.0 after a metal-only
scan ECO (eco/, `make scan-eco`, runs/scan_eco.rst): 16 flops change place
in the scan chains, 33 scan inputs are reconnected and 84 nets rerouted,
and no cell is added, removed, resized or moved. Every register that drives
an output port now feeds a scan input within 10 um, and the partner output
setup slack at SS rose from 105.4 ps to 178.7 ps. A fresh clone of
07e6867 with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--release` in 2 h 53 min (runs/release_1.0.1.rst): it built
release 1.0 through every stage, its final.odb byte for byte the released
one, gave SIGNOFF PASS on `signoff/leeboard_tr.toml --release` (30 checks
pass), applied the ECO to a copy, and gave SIGNOFF PASS on
`signoff/leeboard_tr_scan_eco.toml --release` (31 checks pass, frozen
among them; antenna, levels and faults do not apply), with every own check
of both databases passing. The ECO database of that run is byte for byte
the one of the development build in runs/scan_eco.rst.

**Release 1.0 is commit a8c485b.** A fresh clone of that commit with an
empty build folder ran every flow stage (Vt recovery and the scripted
timing ECO on the routed database included) and then `make signoff
SIGNOFF_FLAGS=--release` in 3 h 5 min: `signoff run
signoff/leeboard_tr.toml --release` ran whole in both modes at SS, TT and
FF with the verdict SIGNOFF PASS (30 checks pass, the record check against
runs/signoff.csv and the rebuilt check on the committed views among them;
frozen, antenna, levels and faults do not apply), and the project's own
model comparison, clock, layout, scan-shift and reset checks passed on the
same database (runs/release.rst). The release run's final database is byte
for byte the one of the earlier clean-checkout rebuild (runs/rebuild.rst).
RTL is frozen (see below).

## Release 1.0.1 targets

The run is the release run of 1.0.1, the clean-checkout `make signoff
SIGNOFF_FLAGS=--release` at commit 07e6867 (runs/release_1.0.1.rst). Its
figures equal those of the development build (runs/scan_eco.rst), whose
ECO database it reproduced byte for byte.

| Target | Limit | Result | Run |
|---|---|---|---|
| Scan hop of every output-port register | ends its chain or at most 10 um | 176 registers, longest hop 10.0 um (1.0: eleven over, up to 90.3 um) | make scan-hops, make scan-hops-bad |
| Partner output setup slack at SS | at least 170 ps | 178.7 ps (1.0: 105.4 ps) | make scan-eco-slack |
| Equalizer output setup slack at SS | no worse than 1.0 | 220.8 ps (1.0: 146.3 ps) | make scan-eco-slack |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | signoff run (frozen, goals) |
| Base layers, pins, pin order, outline, clock tree, layers V7 to M9 | unchanged | unchanged | signoff run (frozen) |
| Nets rerouted | recorded | 84 (33 with new pins, 51 neighbours, clock leaf nets among them) | signoff run (goals) |
| Setup and hold, both modes, every corner | met | setup +12.9 ps func at SS; hold +4.4 ps at FF over the new hop from window Q to eq_data_i[38], with no buffer added | signoff run (slack) |
| Clock targets at SS and FF | as for 1.0 | all met; as 1.0 at SS but for the port registers, 10.4 ps from their mean; at FF skew 23.6 ps, worst region 18.6 ps, port registers 10.1 ps | make clock-report on the ECO database |
| Liberty models of 1.0.1 against the block | 3 ps | within 1.70 ps | make views-compare on the ECO database |
| Scan shift and reset | pass | a pattern through all 16 chains of the ECO netlist with its chain list; no unknown control output after reset | tests/scan_shift, tests/reset_xprop |
| Sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS with --release (31 pass, frozen among them; antenna, levels and faults not applicable), no pending row; 1.0 in the same run: SIGNOFF PASS with --release (30 pass) | make signoff SIGNOFF_FLAGS=--release, runs/release_1.0.1.rst |

## Targets and results

leeboard_tr is one flat level, so its own timing is the flat timing. Every
timing figure through a macro rests on the SRAM's typical-only view, derated
10%, so it is an estimate. Unless a row says otherwise, the run is the release
run, the clean-checkout `make signoff SIGNOFF_FLAGS=--release` at commit
a8c485b (runs/release.rst); the clean-checkout rebuild at 142df39
(runs/rebuild.rst, runs/signoff.csv) gave the same figures from the same
database, and so did the 1.0 part of the release 1.0.1 run
(runs/release_1.0.1.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, both modes, SS, TT (5% OCV, 27 ps uncertainty) | 888.8 ps | met: +12.9 ps func at SS, +197 ps at TT; shift +792 ps | signoff run (slack) |
| Hold, both modes, every corner | 0 | met: +6.9 ps at FF in func and shift | signoff run (slack) |
| Slew, capacitance | Liberty's limits (320 ps slew) | met | signoff run (electrical) |
| Logic cells (buffers and ties aside) | 100,000 ceiling | 49,110 | signoff run (size) |
| Core outline | 1.3:1 at 52%, die at most 26,730 um2 | core 183.924 x 141.480 um, die 186.084 x 143.640 um (26,729 um2), 51.98% at synthesis, 54.94% routed | make layout-report, signoff run (goals) |
| Router violations | none | 0 after 6 passes of the full route and 7 of the ECO reroute, at 12 threads | make route, make eco, runs/rebuild.rst, runs/release.rst |
| M7 reserve | a third of the tracks, unused | 988 of 2,908 tracks blocked; no signal inside; open in the abstract LEF | make layout-report, make views |
| Signal layers | M1 to M7 | no signal above M7 | make layout-report |
| Insertion delay, clk_dsp flops and SRAMs | 350 ps | 274.4 ps at SS, 185.1 ps at FF | make clock-report (extracted), doc/clock_report.rst |
| Skew over every clk_dsp flop and SRAM | 80 ps | 32.5 ps at SS, 23.3 ps at FF | same |
| Trunk to each gate output, gate matching | 160 ps, 25 ps | 122.9 ps and 6.3 ps at SS, 81.8 and 4.5 ps at FF | same |
| Port registers around their mean | ±15 ps at SS and FF | 10.3 ps at SS, 10.0 ps at FF (signoff clocks check: pass) | same |
| SRAM clock lead | 5 ps share of the skew budget | none (SRAMs 7.4 ps or more after their lane's flops at SS) | same |
| Spread of the regions' mean flop arrivals | 25 ps share of the skew budget | 19.1 ps at SS, 12.8 ps at FF | same, judged since a5ffd34 |
| Gated clk_dsp flops | at least 80% | 82.4% (3,707 of 4,501) | same |
| SLVT share | at most 28% | 7.3% after the Vt recovery stage (4,045 of 55,605 cells) | make layout-report |
| Scan chains | 16, by location, no mixed trees | 16 chains (15 of 299 or 300 clk_dsp flops, one of 68 pclk flops), each clock region contiguous in its strip (52 region crossings), shift simulation on final.v passes | tests/scan_shift |
| Valid lanes per cycle, 9 GBd workload | at least 9.99 | 10.0 | signoff run (bench, test=workload) |
| Loop latency, ADC to NCO update | 20 cycles | 15 cycles | tests/loop_latency, in make test |
| First valid output after wake | 32 cycles | 11 cycles | signoff run (bench, test=wake) |
| Relock, both rates | 4,000 cycles | 1,886 worst in the model; 1,300 worst in the bench | python3 model/relock.py (dc85311), signoff run (bench, relock9 and relock45) |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff run (mutants) |
| RTL coverage | 90% of lines and branches | 98.7% of lines, 98.1% of branches | signoff run (coverage) |
| Static IR drop | 3% per rail | 1.15% (8.0 mV) at the stated feed points | signoff run (ir) |
| Power, 9 GBd workload | none stated | 79.4 mW (SRAMs from power.macro_mw, 60.2 mW of it) | signoff run (power) |
| Clock-pin slew at TT | 60 ps | 48.7 ps worst | signoff run (clocks) |
| Routing, DRC, LVS | clean | pass (drc: 0 markers outside the 17 rules that stock blocks break too, on 57 of 285 windows) | signoff run |
| Hand-off views | committed views equal to the rebuilt ones | LEF, two Liberty models and two SDC files equal | signoff run (rebuilt) |
| Liberty models against the block | 3 ps at the sampled ports | setup and hold equal; clock to output 0.2 to 1.7 ps early at SS and FF | make signoff of the release run (runs/model_comparison.rst) |
| Sign-off | SIGNOFF PASS, nothing open | SIGNOFF PASS with --release (30 pass, 4 not applicable), no pending row | make signoff SIGNOFF_FLAGS=--release, runs/release.rst |

## RTL freeze

The RTL is frozen from commit 3fc3512 with the outline that the 52%
utilization gave at the first full-size synthesis: die 186.084 x 143.640 um,
core 183.924 x 141.480 um. Later RTL changes need a reason from a report, a
review or a failing test.

## Using it

The project needs these installed tools: OpenROAD with OpenROAD-flow-scripts
($FLOW_HOME, ASAP7 platform), Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout with its Python module, Python 3 with NumPy and pytest, and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the bench with every regional clock gate watched in sleep (tests/sleep_gates) and its failing case, the model-against-RTL cross-check, the loop-latency simulation, the four-state reset simulation on the RTL, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check with its own failing case, and the scan shift simulation on the placed chains |
| `make synth floorplan pdn scan global-place place cts global-route route vt-swap eco final` | the flow stages, each saving a database in build/flow/; `final` also writes final.def, final.v and final.gds |
| `make signoff` | builds the level to GDS and its views, compares the Liberty models with the block, runs `signoff run signoff/leeboard_tr.toml` whole, then the project's own checks below, and fails if any part fails; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make views` | the hand-off views in build/flow/views: abstract LEF with the M7 reserve open, Liberty models at SS and FF in functional mode, netlist, SPEF and one SDC per mode, each read back; `make views-update` copies the committed ones to views/ |
| `make views-compare` | the Liberty models against the block's own timing at ADC, partner and equalizer ports (runs/model_comparison.rst) |
| `make clock-report`, `make clock-doc`, `make clock-picture` | the clock report at SS and FF with every clock target, doc/clock_report.rst from it, and the picture of the clk_dsp tree (`DB=` picks the database) |
| `make layout-report` | SLVT share, outline, M7 reserve use and signal layers |
| `make pin-map grid-map partner-slack sleep-power layout-picture` | the figures of doc/integration.rst: pin and strap maps, partner slack and wire budget, sleep-gap power at TT, and runs/layout.png |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-eco` | release 1.0.1: the metal-only scan ECO on a copy of final.odb, with its database, DEF, netlist, SPEF, GDS and chain list in build/flow/scan_eco |
| `make signoff-scan-eco` | the 1.0.1 views, model comparison, `signoff run signoff/leeboard_tr_scan_eco.toml`, clock and layout reports, scan hops (`make scan-hops`, and `make scan-hops-bad`, which must fail on 1.0), port slack against 1.0 (`make scan-eco-slack`), scan shift with the new chain list and the reset simulation; `make signoff` runs it after the 1.0 parts |

The project's own checks cover what the `signoff` command does not measure:
scripts/clock_report.tcl (insertion, skew per region and overall, trunk
latency and gate matching, SRAM lead, port-register spread, gated-flop
share), scripts/layout_report.tcl, tests/scan_shift (a pattern through every
chain of a netlist), tests/reset_xprop (four-state Icarus simulation of the
final netlist and of a Yosys elaboration of the RTL, in which no control
output may be unknown after reset) and the model comparison. The SDC sets
no clock slew limit, so there is no own clock-slew script, and the
`signoff` clocks check holds clock-pin slew to 60 ps at TT.

Make build/ a link to a folder outside the checkout before long runs. Each
stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the function, arithmetic and cycle timing, floorplan and clocking.
- doc/interface.rst: ports, registers and the outcome wherever requests meet.
- doc/integration.rst: placing, connecting, clocking and powering the two instances in the ONU DSP.
- doc/clock_report.rst: the clock report of the release 1.0.1 database (build/flow/scan_eco/final.odb) at SS and FF against every clock target; release 1.0 differs only in the port-register spread (10.3 and 10.0 ps).
- doc/design_review.rst: the review findings and the test or run for each.
- views/: the hand-off abstract, Liberty models and constraints of release 1.0, generated by `make views`; views/1.0.1/ holds those of release 1.0.1 (abstract and constraints equal to 1.0's).
- runs/: the table of runs and a record of each run that decided something.

## Closed for release 1.0

- The Liberty models lie within 1.7 ps of the block (runs/model_comparison.rst,
  limit 3 ps). The 3.3 to 4.7 ps offset of the earlier comparison came from
  timing the block with the constraints' driving cell on clk_dsp, which
  added 3.1 ps to every clock-to-output value, and the driving cells on the
  data inputs; the models are written without them, since the top drives
  the ports. The comparison now times the block under the model's own
  conditions and shows the sign-off timing beside it.
- Hand-off views, clock report, integration notes and layout picture are in
  place (views/, doc/clock_report.rst, doc/integration.rst, runs/layout.png,
  runs/clock_tree.rst), and `make signoff` rebuilds and checks them.

## Changed in release 1.0.1

- Output-port registers no longer drive long scan hops (runs/scan_eco.rst).
- The skew budget is rederived from the tree (doc/specification.rst,
  clocking): 25 ps between the regions' mean arrivals, 35 ps within a
  leaf, 5 ps of SRAM lead and 15 ps of margin, and the clock report judges
  every share that it prints.
- The bench watches every regional clock gate in sleep (tests/sleep_gates),
  and fails on a copy whose lane 6 gate is held open.
- Views of 1.0.1 in views/1.0.1/: the abstract and both SDC files equal
  those of 1.0, the Liberty models differ; doc/integration.rst gives the
  new chain lengths, partner slack and wire budget, and which views belong
  to which release.
- RTL, constraints and flow stages of 1.0 are unchanged, so `make` still
  builds the 1.0 database byte for byte.

## Open items

- The scan ECO's detailed route sweeps the whole die on every pass, so 33
  changed nets took six passes, 24 min at 8 threads in the release run
  (59 min in the development build, with the machine shared), and the router
  also rerouted 51 neighbour nets, clock leaf nets among them. The clock
  tree's cells and sinks are unchanged; its wires are judged by the clock
  report of the ECO database.
- The frozen check of the ECO leaves logic out: the command compares scan
  inputs as logic, so each of the 33 reconnected scan inputs counts as a
  change. equiv and rtl compare the functional mode of the ECO netlist
  instead. Its `layers` key lists the layers that must stay unchanged (V7
  to M9); M1 cannot be among them, since every new V1 via lands on an M1
  pin.
- The sleep watch (tests/sleep_gates) runs on the RTL only. The sign-off
  bench may not reach inside the design and its netlist runs rename the
  nets, so it wraps the bench instead. By design the loader opens the lane
  and loader gates for coefficient accesses in sleep; the watch allows an
  edge only on the gate that the loader asked for at the edge before.
- eco/scan_eco.tcl and scripts/port_scan_hops.tcl each carry their own
  copy of the walk from a flop's clock pin to its clock gate, as
  flow/scan_chains.tcl does.

- The model comparison's setup and hold come from the same timer as the
  models and equal them to 0.01 ps: they show that each model was written
  from the right constraints, parasitics and corner, not an independent
  timing of its arcs. Clock to output is the part that the models derive
  (0.2 to 1.7 ps early, from the wire delay that an outside load adds on
  the long partner output nets).
- Setup at SS is met by +12.9 ps. The worst path is a pclk-to-clk_dsp
  crossing under its one-period max delay, from the register file's
  request_address[5] into u_nco/drop_candidate[23], the endpoint that the
  detailed route had brought to +0.7 ps before the ECO's 10 ps repair; the
  worst clk_dsp path has +16.8 ps (runs/closure.rst,
  runs/signoff_paths.rst).
- Synthesis keeps the module boundaries, so constants that one module drives
  into another are not folded. Three inverters of such a constant in u_nco
  drove up to 40 pins at 558 ps; repair_design leaves constant nets alone,
  so flow/slew_fix.tcl sizes those drivers up (INVx1 to INVx4) after
  repair at global route and in the ECO. The dead logic behind them stays.
- The ECO reroutes the signal nets of every cell beside a changed one,
  since the router otherwise stops with DRT-1231 on a neighbour's pin; in
  the rebuild that was 2,526 nets for 223 changed cells, and the stage took
  44 minutes at 12 threads.
- 1_synth.v carries the checkout's folder in its source attributes, so two
  checkouts give netlists that differ in those comments only; every
  database from the floorplan on was equal in the rebuild.
- The trunk is routed on the clock layers M4 to M7, not held to M5 and M6,
  since the global router has one layer range for all clock nets.
- The slot-mouth soft blockages are lifted during global placement, because
  the placer counts them against each slot fence (GPL-0301), and restored
  for legalization, so they shape only the detailed placement.
- The reference model's detector at 1.25 samples per symbol wanders by 0.03
  to 0.065 symbol RMS when locked.
