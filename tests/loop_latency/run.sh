#!/bin/bash
# Loop latency, ADC port to the NCO pointer, with the partner exchange
set -u -o pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "LOOP LATENCY FAIL: $*"
  exit 1
}
source tests/level_design.sh || fail "cannot read tests/level_design.sh"

usage="usage: run.sh [--level LEVEL], with LEVEL leeboard_tr or leeboard_tr6 (default \$LEVEL, else leeboard_tr)"
take_level "$@"
shift $option_words
[ $# -eq 0 ] || fail "$usage"
bound=${BOUND:-20}
fault=${FAULT:-0}
out=build/$level/tests/loop_latency
[ "$bound" = 20 ] || out=$out-bound$bound
[ "$fault" = 1 ] && out=$out-fault

# Check the tools
for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# Read the level's design description
# The sign-off configuration of the level names its design file, which gives the top, the RTL and the coefficient table.
read_design top rtl inc define table
top=$(listed top)
rtl_files=$(listed rtl)
options=$(awk '$1 == "inc" {print "+incdir+" $2} $1 == "define" {print "-D" $2}' <<< "$listing")
table=$(listed table)
for file in $table $rtl_files tests/loop_latency/cells.sv tests/loop_latency/loop_latency_tb.sv; do
  [ -s "$file" ] || fail "$file missing or empty"
done
echo "loop latency: level $level from $design_file, table $table, bound $bound cycles"

# Build
echo "loop latency: building the four-instance simulation in $out"
rm -rf $out
mkdir -p $out
timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module loop_latency_tb -Mdir $out/obj $options -DTR_TOP=$top tests/loop_latency/cells.sv $rtl_files \
  tests/loop_latency/loop_latency_tb.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; fail "build"; }

# Leave out the high halves of the table
plusargs="+bound=$bound +coef=$table"
samples="16 $(seq 0 15)"
if [ "$fault" = 1 ]; then
  echo "loop latency: loading the low halves only"
  plusargs="$plusargs +low_only"
  samples=16
fi

# Change the whole word, then each sample alone
worst=0
used=0
for sample in $samples; do
  log=$out/sample_$sample.log
  timeout 300 $out/obj/Vloop_latency_tb +sample=$sample $plusargs > $log 2>&1
  status=$?
  grep "^sample" $log
  if [ $status -ne 0 ] || grep -q "LOOP LATENCY FAIL" $log; then
    grep "LOOP LATENCY FAIL" $log
    fail "run for sample $sample, see $log"
  fi
  if grep -q "LOOP LATENCY UNUSED" $log; then
    continue
  fi
  line=$(grep "^LOOP LATENCY PASS" $log) || fail "no verdict in $log"
  used=$((used + 1))
  for value in $(echo $line | cut -d' ' -f4-5); do
    [ $value -gt $worst ] && worst=$value
  done
done
[ $used -gt 0 ] || fail "no run moved a pointer"

# Verdict
echo "FIGURE loop_latency_cycles $worst"
[ $worst -le $bound ] || fail "$worst cycles against $bound at $level"
echo "LOOP LATENCY PASS: $worst cycles, bound $bound, level $level"
