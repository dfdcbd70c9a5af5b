# leeboard-TR

leeboard-TR is the timing-recovery block of a coherent-PON ONU DSP, one
instance per polarization. Every 1.125 GHz cycle it takes 16 I and 16 Q ADC
samples, interpolates up to ten output samples per tributary with polyphase
filters fed by 20 coefficient SRAMs, and passes them to the equalizer with a
lane-valid mask. A reduced-complexity Godard detector, summed with the
partner polarization's error, steers the NCO through a PI loop, and the block
sleeps behind regional clock gates between its bursts. It is one flat level,
`leeboard_tr`, in ASAP7, about 50,000 cells and 20 fakeram7_256x32 macros.

![Placed layout](runs/place.png)

The design is **not signed off**. It is placed; clock tree, routing, GDS and
the whole sign-off run are the next stage.

## Targets and results

| Target | Limit | Result | Run and commit |
|---|---|---|---|
| Clock (SS, 5% OCV, 27 ps uncertainty) | 888.8 ps | placed WNS -5.7 ps, TNS -6.3 ps, with scan flops, clock gates, ideal clocks | runs/placement.rst, 0c73c93 |
| Placed timing bar | WNS no worse than -44 ps | met | same |
| Logic cells at synthesis (buffers and ties aside) | about 50,000 | 49,273 at TAPS 3 (61,673 at TAPS 4) | runs/first_synthesis.rst, 61ad847 |
| Core outline | 1.3:1 at 52% | 183.9 x 141.5 um, 52.0% | make floorplan, 61ad847 |
| Global-route overflow at placement | none | 0 (13.8% usage, M7 0.3%) | flow/congestion.tcl, 0c73c93 |
| M7 reserve | a third of the tracks | 960 of 2,908 tracks blocked (33.0%) | make check-floorplan, 61ad847 |
| Valid lanes per cycle, 9 GBd workload | at least 9.99 | 10.0 | bench run test=workload, f8e45e3 |
| Loop latency, ADC to NCO update | 20 cycles | 15 cycles | tests/loop_latency, f8e45e3 |
| First valid output after wake | 32 cycles | 11 cycles | bench run test=wake, f8e45e3 |
| Relock, both rates | 4,000 cycles | 1,886 worst in the model; 1,300 worst in the bench | python3 model/relock.py (dc85311), bench runs relock9 and relock45 (f8e45e3) |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff --only mutants, this commit |
| RTL coverage | 90% of lines and branches | 98.7% of lines, 98.1% of branches | signoff --only coverage, this commit |
| Gated clk_dsp flops | at least 80% | not measured on the layout yet | |
| Insertion delay, skew, trunk, port-register spread | 350, 80, 160/25, ±15 ps | not built yet (clock tree is the next stage) | |
| SLVT share | at most 28% | 31.4% after placement, open | make check-floorplan, 61ad847 |
| Static IR drop | 3% per rail | not run yet | |
| Sign-off | SIGNOFF PASS | not run whole | |

Figures from the placement are from the run recorded in runs/placement.rst.
The SRAM model has a typical view only, so every timing figure through a
macro is an estimate, derated 10%.

## Using it

The project needs these installed tools: OpenROAD with OpenROAD-flow-scripts
($FLOW_HOME, ASAP7 platform), Yosys with read_slang, Verilator 5, Python 3
with NumPy and pytest, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the model-against-RTL cross-check, the loop-latency simulation, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its own failing case |
| `make synth floorplan pdn scan global-place place` | the flow stages, each saving a database in build/flow/ |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

Make build/ a link to a folder outside the checkout before long runs. Each
stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the function, arithmetic and cycle timing, floorplan and clocking.
- doc/interface.rst: ports, registers and the outcome wherever requests meet.
- doc/design_review.rst: the review findings and the test or run for each.
- runs/: the table of runs and a record of each run that decided something.

## Open items

- The clock tree, scan stitching, routing, GDS and the whole sign-off run in
  both modes at every corner are not done. The clock, IR-drop and
  gated-share figures are therefore not measured. leeboard_tr is one flat
  level, so its own timing will be the flat timing.
- SLVT is 31.4% of the placed cells against at most 28% (signoff/pending).
- The worst placed path (-5.7 ps) runs from a lane's valid flag into the
  detector's squares (runs/placement.rst).
- The slot-mouth soft blockages are lifted during global placement, because
  the placer counts them against each slot fence (GPL-0301), and restored
  for legalization, so they shape only the detailed placement.
- Once the chains are stitched, scan_in and scan_out need their functional
  mode treatment in the constraints again.
- Two mutants survive with the bars met: the scan clock mux of clk_dsp
  stuck on its functional input, which only a run clocked by scan_clk would
  show, and an inverted reset condition of the window I gate enable, which
  keeps that gate open and changes no port.
- The reference model's detector at 1.25 samples per symbol wanders by 0.03
  to 0.065 symbol RMS when locked.
- The layout picture is drawn from the DEF and is dominated by the power
  grid.
