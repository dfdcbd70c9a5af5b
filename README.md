# leeboard-TR

leeboard-TR is the timing-recovery block of a coherent-PON ONU DSP, one
instance per polarization. Every 1.125 GHz cycle it takes 16 I and 16 Q ADC
samples, interpolates up to ten output samples per tributary with polyphase
filters fed by 20 coefficient SRAMs, and passes them to the equalizer with a
lane-valid mask. A reduced-complexity Godard detector, summed with the
partner polarization's error, steers the NCO through a PI loop, and the block
sleeps behind regional clock gates between its bursts. It is one flat level,
`leeboard_tr`, in ASAP7, about 50,000 cells and 20 fakeram7_256x32 macros.

![Routed layout](runs/final.png)

The design is **signed off**: `make signoff` built the level to a routed,
filled GDS (fourth clock tree, Vt recovery and a scripted timing ECO on the
routed database) and ran `signoff run signoff/leeboard_tr.toml` whole in
both modes at SS, TT and FF with the verdict SIGNOFF PASS (28 checks pass;
frozen, antenna, rebuilt, levels, faults and record do not apply), and the
project's own clock, layout, scan-shift and reset checks pass on the same
database (runs/signoff.rst, second whole sign-off run). One own item stays
open in signoff/pending: the four-state reset simulation cannot run on the
RTL in Icarus (see Open items). RTL is frozen (see below).

## Targets and results

leeboard_tr is one flat level, so its own timing is the flat timing. Every
timing figure through a macro rests on the SRAM's typical-only view, derated
10%, so it is an estimate. Unless a row says otherwise, the run is the
second whole sign-off run, on the routed database of the fourth tree
(flow of commit e7a73c5 and later: tree, global route, detailed route, Vt
recovery, timing ECO, final), recorded in runs/signoff.rst and
runs/signoff.csv.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, both modes, SS, TT (5% OCV, 27 ps uncertainty) | 888.8 ps | met: +0.6 ps func at SS, +239 ps at TT; shift +790 ps | signoff run, runs/signoff.rst |
| Hold, both modes, every corner | 0 | met: +3.1 ps at FF in func and shift | signoff run |
| Slew, capacitance | Liberty's limits (320 ps slew) | met | signoff run (electrical) |
| Logic cells (buffers and ties aside) | 100,000 ceiling | 49,110 | signoff size |
| Core outline | 1.3:1 at 52% | core 183.924 x 141.480 um, die 186.084 x 143.640 um, 51.98% at synthesis, 54.95% routed | make layout-report |
| Router violations | none | 0 after 8 passes of the full route and 7 of the ECO reroute, at 12 threads | make route, make eco, runs/routing.rst |
| M7 reserve | a third of the tracks, unused | 988 of 2,908 tracks blocked; no signal inside; 52 tracks carry signals | make layout-report |
| Signal layers | M1 to M7 | no signal above M7 | make layout-report |
| Insertion delay, clk_dsp flops and SRAMs | 350 ps | 270.7 ps at SS, 180.3 ps at FF | make clock-report (extracted), runs/clock_tree.rst |
| Skew over every clk_dsp flop and SRAM | 80 ps | 32.8 ps at SS, 23.6 ps at FF | same |
| Trunk to each gate output, gate matching | 160 ps, 25 ps | 118.2 ps and 5.0 ps at SS, 77.6 and 3.4 ps at FF | same |
| Port registers around their mean | ±15 ps at SS and FF | 9.1 ps at SS, 9.4 ps at FF (signoff clocks check: pass) | same |
| SRAM clock lead | 20 ps | none (SRAMs 7.5 to 12 ps after their lane's flops at SS) | same |
| Gated clk_dsp flops | at least 80% | 82.4% (3,707 of 4,501) | same |
| SLVT share | at most 28% | 7.1% after the Vt recovery stage (3,938 of 55,713 cells) | make layout-report |
| Scan chains | 16, by location, no mixed trees | 16 chains (15 of 299 or 300 clk_dsp flops, one of 68 pclk flops), shift simulation on final.v passes | tests/scan_shift |
| Valid lanes per cycle, 9 GBd workload | at least 9.99 | 10.0 | bench run test=workload, f8e45e3 |
| Loop latency, ADC to NCO update | 20 cycles | 15 cycles | tests/loop_latency, f8e45e3 |
| First valid output after wake | 32 cycles | 11 cycles | bench run test=wake, f8e45e3 |
| Relock, both rates | 4,000 cycles | 1,886 worst in the model; 1,300 worst in the bench | python3 model/relock.py (dc85311), bench runs relock9 and relock45 (f8e45e3) |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff --only mutants, 5c92770 |
| RTL coverage | 90% of lines and branches | 98.7% of lines, 98.1% of branches | signoff --only coverage, 5c92770 |
| Static IR drop | 3% per rail | 1.15% (8.0 mV) at the stated feed points | signoff run |
| Power, 9 GBd workload | none stated | 79.3 mW (SRAMs from power.macro_mw, 60.2 mW of it) | signoff run |
| Clock-pin slew at TT | 60 ps | 46.9 ps worst | signoff run (clocks) |
| Routing, DRC, LVS | clean | pass (drc: no marker outside the stock blocks' 17 rules on the sampled windows) | signoff run |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 pass, 6 not applicable) | signoff run, runs/signoff.rst |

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
| `make test` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the model-against-RTL cross-check, the loop-latency simulation, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check with its own failing case, and the scan shift simulation on the placed chains |
| `make synth floorplan pdn scan global-place place cts global-route route vt-swap eco final` | the flow stages, each saving a database in build/flow/; `final` also writes final.def, final.v and final.gds |
| `make signoff` | builds the level to GDS, runs `signoff run signoff/leeboard_tr.toml` whole, then the project's own checks below, and fails if any part fails |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make clock-report`, `make layout-report` | the clock report at SS and FF, and SLVT share, outline, M7 reserve use and signal layers (`DB=` picks the database) |

The project's own checks cover what the `signoff` command does not measure:
scripts/clock_report.tcl (insertion, skew per region and overall, trunk
latency and gate matching, SRAM lead, port-register spread, gated-flop
share), scripts/layout_report.tcl, tests/scan_shift (a pattern through every
chain of a netlist) and tests/reset_xprop (four-state Icarus simulation in
which no control output may be unknown after reset). The SDC sets no clock
slew limit, so there is no own clock-slew script, and the `signoff` clocks
check holds clock-pin slew to 60 ps at TT.

Make build/ a link to a folder outside the checkout before long runs. Each
stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the function, arithmetic and cycle timing, floorplan and clocking.
- doc/interface.rst: ports, registers and the outcome wherever requests meet.
- doc/design_review.rst: the review findings and the test or run for each.
- runs/: the table of runs and a record of each run that decided something.

## Open items

- Setup at SS is met by +0.6 ps only. The worst path runs from the loop
  filter's integrator into the NCO's candidate registers
  (u_loop/integrator[21] to u_nco/candidate[143], runs/signoff_paths.rst),
  with 134 ps in one BUFx2 placement buffer of fanout 20. The Vt recovery
  swaps only cells with at least 150 ps of setup slack, so it leaves that
  margin as routing gave it. Any later change to the routed database needs
  a setup check at SS.
- Synthesis keeps the module boundaries, so constants that one module drives
  into another are not folded. Three inverters of such a constant in u_nco
  drove up to 40 pins at 558 ps; repair_design leaves constant nets alone,
  so flow/slew_fix.tcl sizes those drivers up (INVx1 to INVx4) after
  repair at global route and in the ECO. The dead logic behind them stays.
- The ECO reroutes the signal nets of every cell beside a changed one,
  since the router otherwise stops with DRT-1231 on a neighbour's pin; in
  the run above that was 2,043 nets for 172 changed cells, and the stage
  took 45 minutes at 12 threads.
- Icarus cannot parse the RTL (packed-array parameters in tr_apb_regs,
  unpacked subroutine ports in tr_ted, variable part-selects in tr_nco and
  tr_phase_gen), so the four-state reset simulation runs on the synthesized,
  placed and final netlists, where it passes, and not on the RTL.
- Synthesis merges the enable registers of the window, detector and output
  gates into one register, where the plan gives each gate its own.
- The trunk is routed on the clock layers M4 to M7, not held to M5 and M6,
  since the global router has one layer range for all clock nets.
- The slot-mouth soft blockages are lifted during global placement, because
  the placer counts them against each slot fence (GPL-0301), and restored
  for legalization, so they shape only the detailed placement.
- Two mutants survive with the bars met: the scan clock mux of clk_dsp
  stuck on its functional input, which only a run clocked by scan_clk would
  show, and an inverted reset condition of the window I gate enable, which
  keeps that gate open and changes no port.
- The reference model's detector at 1.25 samples per symbol wanders by 0.03
  to 0.065 symbol RMS when locked.
- The layout picture is drawn from the DEF and is dominated by the power
  grid.
