#!/bin/bash
# Scan shift simulation of a netlist
set -u -o pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}
source tests/level_design.sh || fail "cannot read tests/level_design.sh"

usage="usage: run.sh [--level LEVEL] [NETLIST [CHAINS]]; LEVEL leeboard_tr or leeboard_tr6 (default \$LEVEL, else leeboard_tr)"
take_level "$@"
shift $option_words
[ $# -le 2 ] || fail "$usage"
netlist=${1:-build/$level/flow/final.v}
chain_file=${2:-build/$level/flow/scan_chains.txt}
fault=${FAULT:-0}
here=tests/scan_shift
models=build/$level/tests-scan/models
out=build/$level/tests-scan/scan_shift/$(basename $netlist .v)
[ "$fault" = 1 ] && out=$out-fault

# Check the tools and inputs
for tool in iverilog vvp yosys python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in $netlist $chain_file $here/cells.v $here/check_chains.py $here/scan_shift_tb.sv; do
  [ -s $file ] || fail "$file missing or empty"
done

# Read the level's top and macro
# The sign-off configuration of the level names its design file. MACRO, when set, must be the macro that it lists.
read_design top macro
top=$(listed top)
grep -q "^module $macro (" $here/cells.v || fail "$here/cells.v holds no model of $macro"
rm -rf $out
mkdir -p $out
echo "scan shift: level $level from $design_file, netlist $netlist, chains $chain_file, output in $out"

# Take a snapshot of the inputs
# The flow may rewrite them while this runs, and both the walk and the build must see the same netlist.
cp $netlist $out/input.v && cp $chain_file $out/scan_chains.txt || fail "cannot copy the inputs"
source_netlist=$netlist
netlist=$out/input.v
chain_file=$out/scan_chains.txt

# Check the netlist's top and macros against the level
netlist_top $netlist $source_netlist
netlist_macro $netlist $source_netlist
echo "scan shift: top $top, $macros_used instances"

# Translate the cells
$here/cell_models.sh $models || fail "cell models"

# Cross two chains in a copy
if [ "$fault" = 1 ]; then
  python3 $here/check_chains.py $netlist $chain_file --models $here/cells.v --liberty $models/lib/*INVBUF* \
    --table /dev/null --extra-models /dev/null --fault $out/fault.v || fail "fault copy"
  netlist=$out/fault.v
fi

# Walk the chains in the netlist
python3 $here/check_chains.py $netlist $chain_file \
  --models $here/cells.v $models/cells_ss.v --liberty $models/lib/*INVBUF* \
  --table $out/chains.hex --extra-models $out/extra_models.v | tee $out/structure.log
structure=$?
[ $structure -le 2 ] && [ -s $out/chains.hex ] || fail "cannot read the netlist or the chain list, see $out/structure.log"

# Build
echo "scan shift: building with iverilog (log $out/build.log)"
timeout 1200 iverilog -g2012 -o $out/sim.vvp -s scan_shift_tb -DTR_TOP=$top $models/cells_ss.v $here/cells.v \
  $out/extra_models.v $netlist $here/scan_shift_tb.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; fail "iverilog build"; }

# Shift
echo "scan shift: simulating (log $out/sim.log)"
timeout 3600 vvp -n $out/sim.vvp +table=$out/chains.hex 2>&1 | tee $out/sim.log
simulation=$?

# Verdict
[ $simulation -eq 0 ] || fail "simulation ended with status $simulation"
grep -q "^SCAN SHIFT PASS" $out/sim.log || fail "the simulation gave no pass"
[ $(grep -c "^chain .*, PASS$" $out/sim.log) -eq 16 ] || fail "fewer than 16 chains passed"
[ $structure -eq 0 ] || fail "the chains in the netlist differ from $chain_file"
echo "SCAN SHIFT PASS: 16 chains, level $level"
