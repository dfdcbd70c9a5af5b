#!/bin/bash
# Four-state reset simulation of the RTL or a netlist
set -u -o pipefail
cd "$(dirname "$0")/../.."

here=tests/reset_xprop
cells=tests/scan_shift

fail() {
  echo "RESET XPROP FAIL: $*"
  exit 1
}
source tests/level_design.sh || fail "cannot read tests/level_design.sh"

usage="usage: run.sh [--level LEVEL] NETLIST, or run.sh [--level LEVEL] --rtl [RTL_FOLDER]; LEVEL leeboard_tr or leeboard_tr6 (default \$LEVEL, else leeboard_tr)"
take_level "$@"
shift $option_words
[ $# -ge 1 ] || fail "$usage"
models=build/$level/tests-scan/models

# Check the tools and inputs
for tool in iverilog vvp yosys yosys-config python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in $cells/cells.v $cells/cell_models.sh $here/reset_xprop_tb.sv; do
  [ -s $file ] || fail "$file missing"
done

# Read the level's design description
# The sign-off configuration of the level names its design file, which gives the top, the RTL and its include folders.
read_design top rtl inc define
top=$(listed top)

library=()
if [ "$1" = --rtl ]; then
  rtl=${2:-rtl}
  [ -d "$rtl" ] || fail "$rtl is not a folder"
  design="RTL of $top in $rtl"
  out=build/$level/reset_xprop_rtl/$(basename "$rtl")
  files=$(listed rtl | awk -v rtl="$rtl" '{sub(/^rtl\//, ""); print rtl "/" $0}')
  [ -n "$files" ] || fail "$design_file lists no RTL files"
  for file in $files; do
    [ -s $file ] || fail "$file missing or empty"
  done
  slang_options=$(awk -v rtl="$rtl" '$1 == "inc" {sub(/^rtl(\/|$)/, rtl "/", $2); print "-I " $2} $1 == "define" {print "-D " $2}' <<< "$listing")
  simlib=$(yosys-config --datdir)/simlib.v
  [ -s $simlib ] || fail "$simlib missing"
  library=(-l $simlib)
  sources=$out/${top}_rtl.v
else
  netlist=$1
  [ -s "$netlist" ] || fail "$netlist missing or empty"
  design="netlist $netlist"
  sources=$netlist
  out=build/$level/tests-scan/reset_xprop/$(basename $netlist .v)
  netlist_top $netlist
fi
rm -rf $out
mkdir -p $out
echo "reset xprop: level $level from $design_file, $design, output in $out"

# Translate the cells
$cells/cell_models.sh $models || fail "cell models"

# Elaborate the RTL
# proc runs without -ifx to make an unknown if condition merge both branches, as gates do. A Verilog simulator takes the
# else branch instead, which hides an unreset state register. proc ends with opt_expr -keepdc, opt_clean drops only unused
# logic, and no other opt, abc or techmap pass runs, so no unknown bit is folded away. The kit cells and the macro stay
# black boxes and take the models of the netlist runs.
if [ -n "${rtl:-}" ]; then
  echo "reset xprop: elaborating $(echo $files | wc -w) RTL files with yosys read_slang (log $out/yosys.log)"
  if ! timeout 600 yosys -q -l $out/yosys.log -p "
      read_verilog -lib $cells/cells.v $models/cells_ss.v
      read_slang --no-proc --keep-hierarchy --ignore-assertions $(echo $slang_options) --top $top $(echo $files)
      hierarchy -check -top $top
      proc
      opt_clean
      check -assert
      write_verilog -noattr $sources" > /dev/null 2>&1; then
    grep -iE "error|warning" $out/yosys.log | head -20
    fail "yosys cannot elaborate $design"
  fi
  [ -s $sources ] || fail "yosys wrote no $sources"
fi

# Stub the physical cells
# Tap, filler and decap cells have no Liberty function and no connections.
for cell in $(grep -hoE '^ *[A-Za-z0-9_]+ +[^ ]+ +\( *\) *;' $sources | awk '{print $1}' | sort -u); do
  grep -q "^module $cell\b" $models/cells_ss.v || printf 'module %s ();\nendmodule\n' $cell
done > $out/stubs.v

# Build
# Icarus takes $bwmux, which write_verilog cannot express, from the Yosys simulation library.
echo "reset xprop: building with iverilog (log $out/build.log)"
if ! timeout 1200 iverilog -g2012 -o $out/sim.vvp -s reset_xprop_tb -DTR_TOP=$top "${library[@]}" $models/cells_ss.v $cells/cells.v \
    $out/stubs.v $sources $here/reset_xprop_tb.sv > $out/build.log 2>&1; then
  grep -v "constant selects in always_" $out/build.log | head -30
  fail "iverilog cannot build $design"
fi

# Simulate
echo "reset xprop: simulating (log $out/sim.log)"
timeout 1200 vvp -n $out/sim.vvp 2>&1 | tee $out/sim.log
status=$?

# Verdict
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^RESET XPROP PASS" $out/sim.log || fail "the simulation gave no pass"
echo "RESET XPROP PASS: $design, level $level"
