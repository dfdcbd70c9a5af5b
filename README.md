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

**Release 1.0 is commit a8c485b.** A fresh clone of that commit with an
empty build folder ran every flow stage (Vt recovery and the scripted
timing ECO on the routed database included) and then `make signoff
SIGNOFF_FLAGS=--release` in 3 h 5 min: `signoff run
signoff/leeboard_tr.toml --release` ran whole in both modes at SS, TT and
FF with the verdict SIGNOFF PASS (30 checks pass, the record check against
runs/signoff.csv and the rebuilt check on the committed views among them;
frozen, antenna, levels and faults do not apply), and the project's own
model comparison, clock, layout, scan-shift and reset checks passed on the
same database (runs/release.rst). No item is pending: signoff/pending is gone. The
release run's final database is byte for byte the one of the earlier
clean-checkout rebuild (runs/rebuild.rst), whose `make signoff` passed at
142df39 and f23a950. RTL is frozen (see below).

## Targets and results

leeboard_tr is one flat level, so its own timing is the flat timing. Every
timing figure through a macro rests on the SRAM's typical-only view, derated
10%, so it is an estimate. Unless a row says otherwise, the run is the release
run, the clean-checkout `make signoff SIGNOFF_FLAGS=--release` at commit
a8c485b (runs/release.rst); the clean-checkout rebuild at 142df39
(runs/rebuild.rst, runs/signoff.csv) gave the same figures from the same
database.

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
| SRAM clock lead | 20 ps | none (SRAMs 7.4 ps or more after their lane's flops at SS) | same |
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
| `make test` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the model-against-RTL cross-check, the loop-latency simulation, the four-state reset simulation on the RTL, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check with its own failing case, and the scan shift simulation on the placed chains |
| `make synth floorplan pdn scan global-place place cts global-route route vt-swap eco final` | the flow stages, each saving a database in build/flow/; `final` also writes final.def, final.v and final.gds |
| `make signoff` | builds the level to GDS and its views, compares the Liberty models with the block, runs `signoff run signoff/leeboard_tr.toml` whole, then the project's own checks below, and fails if any part fails; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make views` | the hand-off views in build/flow/views: abstract LEF with the M7 reserve open, Liberty models at SS and FF in functional mode, netlist, SPEF and one SDC per mode, each read back; `make views-update` copies the committed ones to views/ |
| `make views-compare` | the Liberty models against the block's own timing at ADC, partner and equalizer ports (runs/model_comparison.rst) |
| `make clock-report`, `make clock-doc`, `make clock-picture` | the clock report at SS and FF with every clock target, doc/clock_report.rst from it, and the picture of the clk_dsp tree (`DB=` picks the database) |
| `make layout-report` | SLVT share, outline, M7 reserve use and signal layers |
| `make pin-map grid-map partner-slack sleep-power layout-picture` | the figures of doc/integration.rst: pin and strap maps, partner slack and wire budget, sleep-gap power at TT, and runs/layout.png |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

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
- doc/clock_report.rst: the clock report at SS and FF against every clock target.
- doc/design_review.rst: the review findings and the test or run for each.
- views/: the hand-off abstract, Liberty models and constraints, generated by `make views`.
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

## Open items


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
- The spread of the regions' mean flop arrivals is 19.1 ps at SS and
  12.8 ps at FF, over the 10 ps share of residual gate mismatch in the
  skew budget, while total skew (32.5 ps) and gate matching (6.3 ps) meet
  their limits. The clock report prints it as a note and does not judge it.
- Inside each strip the scan chain now visits a clock region's flops
  together, and the always-on flops lie sparse, so some of their hops are
  long. The partner output register partner_out_error[8] also drives the
  scan input of a lane 5 coefficient register over a 15.2 fF net, and the
  partner output's setup slack at SS fell from 173.4 ps to 105.4 ps (it
  still meets, and the 108.2 ps budget of doc/integration.rst stands).
  Port registers should end their chain or hop only to a neighbour.
- The sleep check of test=clocks sees only the window gates at the ports.
  A lane, detector, loader or output gate that passed edges in sleep would
  reload unchanged values, which no port shows.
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
