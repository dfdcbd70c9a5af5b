#!/bin/bash
# Sleep gap power
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${SLEEP_NETLIST:?set SLEEP_NETLIST}
database=${SLEEP_DB:?set SLEEP_DB}
parasitics=${SLEEP_SPEF:?set SLEEP_SPEF}
out=${SLEEP_DIR:?set SLEEP_DIR}
level=${LEVEL:-leeboard_tr}
window=${SLEEP_WINDOW:-gap}
threads=${SLEEP_THREADS:-2}
extra_plusargs=${SLEEP_PLUSARGS:-}

fail() {
  echo "SLEEP POWER FAIL: $*"
  exit 1
}
source tests/level_design.sh || fail "cannot read tests/level_design.sh"

# Check the tools and inputs
for tool in iverilog vvp yosys openroad python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in $netlist $database $parasitics tests/scan_shift/cells.v tests/scan_shift/cell_models.sh \
    scripts/sleep_gap_tb.sv scripts/vcd_activity.py scripts/sleep_power.tcl signoff/$level.toml; do
  [ -s $file ] || fail "$file missing or empty"
done

# Read the level's top, macro, coefficient table and taps
# The sign-off configuration of the level names its design file. The table is the bench's data file, and the taps
# are the TAPS parameter of the top's RTL file.
read_design top macro coefficients top_file
top=$(listed top)
table=$(listed coefficients)
top_file=$(listed top_file)
export MACRO=$macro
read_taps $top_file
coefficients=${SLEEP_COEFFICIENTS:-$table}

# Check the netlist against the level
netlist_top $netlist
netlist_macro $netlist

case $window in
  gap) plusargs="" ;;
  reset) plusargs="+during_reset" ;;
  half | full)
    plusargs="+rate=$window +coefficients=$coefficients"
    [ -s $coefficients ] || fail "$coefficients missing or empty"
    ;;
  *) fail "SLEEP_WINDOW must be gap, reset, half or full, not $window" ;;
esac
plusargs="$plusargs $extra_plusargs"
mkdir -p $out
echo "sleep power: level $level from $design_file, $taps taps, $macros_used instances"
echo "sleep power: $netlist, window $window, output in $out"

# Translate the cells
tests/scan_shift/cell_models.sh $out/models || fail "cell models"

# Start every cell's state at a random value in the burst windows
# Silicon powers up with each register and SRAM output at 0 or 1. In four-state simulation they start at X, and the gate models carry that X further than the logic does: the detector masks an idle lane's samples with its valid bit, but in a build of a66c909 the synthesized squares of a gated lane, whose pipeline took X from unwritten SRAM words, came out X with the valid bit at 0, and the X ran through the loop filter into the NCO and every lane (eq_valid[8] unknown). The burst windows therefore start each cell's state, each SRAM's read register and each SRAM word at a value of $random; the half-rate burst programs profile 1 alone, and a gated lane's macro also reads words of profile 0, which stay unwritten. The gap window keeps the four-state start, as release 1.0.1's figure was measured.
models=$out/models/cells_ss.v
macros=tests/scan_shift/cells.v
if [ $window = half ] || [ $window = full ]; then
  models=$out/models/cells_ss_random_start.v
  macros=$out/models/cells_random_start.v
  sed -E 's/^(  reg ([A-Za-z0-9_]+);)$/\1\n  initial \2 = $random;/' $out/models/cells_ss.v > $models || fail "random-start models"
  count=$(grep -c 'initial .* = \$random;' $models)
  [ $count -gt 0 ] || fail "no cell state found in $out/models/cells_ss.v"

  # Fill the 64-bit SRAM words from two calls, because $random gives 32 bits
  sed -E -e 's/^  reg \[31:0\] memory \[0:255\];$/&\n  initial begin\n    rd_out = $random;\n    for (int word = 0; word < 256; word++) memory[word] = $random;\n  end/' \
    -e 's/^  reg \[63:0\] memory \[0:255\];$/&\n  initial begin\n    rd_out = {$random, $random};\n    for (int word = 0; word < 256; word++) memory[word] = {$random, $random};\n  end/' \
    tests/scan_shift/cells.v > $macros || fail "random-start SRAM model"
  awk -v macro=$macro '$1 == "module" { inside = $2 == macro } inside && /^    rd_out = .*\$random/ { found = 1 }
    END { exit !found }' $macros || fail "no read register of $macro found in tests/scan_shift/cells.v"
  echo "sleep power: $count cell states, the SRAM read registers and the SRAM words start at random values"
fi

# Stub the physical cells
for cell in $(grep -hoE '^ *[A-Za-z0-9_]+ +[^ ]+ +\( *\) *;' $netlist | awk '{print $1}' | sort -u); do
  grep -q "^module $cell\b" $out/models/cells_ss.v || printf 'module %s ();\nendmodule\n' $cell
done > $out/stubs.v

# Build the bench
echo "sleep power: building the bench around $top with iverilog (log $out/build.log)"
timeout 1800 iverilog -g2012 -o $out/sleep_gap.vvp -s sleep_gap_tb -DTR_TOP=$top -DTR_TAPS=$taps $models $macros \
  $out/stubs.v $netlist scripts/sleep_gap_tb.sv > $out/build.log 2>&1 || fail "iverilog, see $out/build.log"

# Simulate the window
vcd=$out/sleep_$window.vcd
rm -f $vcd
echo "sleep power: simulating (log $out/sim_$window.log)"
timeout 3600 vvp -n $out/sleep_gap.vvp +vcd=$vcd $plusargs 2>&1 | tee $out/sim_$window.log
simulation=${PIPESTATUS[0]}
if ! grep -q "^SLEEP GAP DONE" $out/sim_$window.log; then
  [ $simulation -eq 0 ] || fail "simulation ended with an error"
  fail "the simulation did not finish its window"
fi
[ -s $vcd ] || fail "no VCD written"

# Go on to the gate checks after a failed lane check, then fail at the end
# The lane checks run after the window is dumped, so a run with gates left open reports both failures.
lane_checks=pass
if [ $simulation -ne 0 ]; then
  grep -q "^SLEEP GAP FAIL" $out/sim_$window.log || fail "simulation ended with an error"
  lane_checks=fail
  echo "sleep power: the window checks of the simulation failed, going on to the gate checks"
fi

# Count the activity of every net
activity=$out/activity_$window.tsv
python3 scripts/vcd_activity.py $vcd sleep_gap_tb/dut $activity || fail "no activity from $vcd"

# Compute the power
echo "sleep power: power at TT from $activity (log $out/power_$window.log)"
SLEEP_DB=$database SLEEP_SPEF=$parasitics SLEEP_ACTIVITY=$activity SLEEP_REPORT=$out/power_$window.rpt \
  SLEEP_WINDOW=$window timeout 3600 openroad -exit -no_init -threads $threads scripts/sleep_power.tcl > $out/power_$window.log 2>&1
status=$?
grep -v "STA-1212" $out/power_$window.log | tail -45
[ $status -eq 0 ] || fail "openroad ended with status $status"
grep -q "^SLEEP POWER PASS" $out/power_$window.log || fail "no power figure, see $out/power_$window.log"
[ $lane_checks = pass ] || fail "the window checks of the simulation failed, see $out/sim_$window.log"
