#!/bin/bash
# Sleep gap power
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${SLEEP_NETLIST:?set SLEEP_NETLIST}
database=${SLEEP_DB:?set SLEEP_DB}
parasitics=${SLEEP_SPEF:?set SLEEP_SPEF}
out=${SLEEP_DIR:?set SLEEP_DIR}
window=${SLEEP_WINDOW:-gap}
threads=${SLEEP_THREADS:-2}
extra_plusargs=${SLEEP_PLUSARGS:-}

fail() {
  echo "SLEEP POWER FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp yosys openroad python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in $netlist $database $parasitics tests/scan_shift/cells.v tests/scan_shift/cell_models.sh \
    scripts/sleep_gap_tb.sv scripts/vcd_activity.py scripts/sleep_power.tcl; do
  [ -s $file ] || fail "$file missing or empty"
done
case $window in
  gap) plusargs="" ;;
  reset) plusargs="+during_reset" ;;
  half | full)
    plusargs="+rate=$window +coefficients=tests/cases/coefficients.hex"
    [ -s tests/cases/coefficients.hex ] || fail "tests/cases/coefficients.hex missing or empty"
    ;;
  *) fail "SLEEP_WINDOW must be gap, reset, half or full, not $window" ;;
esac
plusargs="$plusargs $extra_plusargs"
mkdir -p $out
echo "sleep power: $netlist, window $window, output in $out"

# Translate the cells
tests/scan_shift/cell_models.sh $out/models || fail "cell models"

# Stub the physical cells
for cell in $(grep -hoE '^ *[A-Za-z0-9_]+ +[^ ]+ +\( *\) *;' $netlist | awk '{print $1}' | sort -u); do
  grep -q "^module $cell\b" $out/models/cells_ss.v || printf 'module %s ();\nendmodule\n' $cell
done > $out/stubs.v

# Build the bench
echo "sleep power: building with iverilog (log $out/build.log)"
timeout 1800 iverilog -g2012 -o $out/sleep_gap.vvp -s sleep_gap_tb $out/models/cells_ss.v tests/scan_shift/cells.v \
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
