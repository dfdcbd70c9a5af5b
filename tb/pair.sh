#!/bin/bash
# Sign-off bench with a second instance at the partner bus, on the RTL or a copy of it
set -u -o pipefail
cd "$(dirname "$0")/.."

cells=tests/loop_latency/cells.sv
wrapper=tb/tr_pair_tb.sv

fail() {
  echo "PAIR BENCH FAIL: $*"
  exit 1
}
source tests/level_design.sh || fail "cannot read tests/level_design.sh"

usage="usage: pair.sh [--level LEVEL] [--out FOLDER] RTL_FOLDER [+PLUSARG ...]; LEVEL leeboard_tr or leeboard_tr6 (default \$LEVEL, else leeboard_tr); with no plusargs the pair tests at their full lengths and the QOFFSET and DRAIN tests, one run each"
take_bench_arguments "$@"
out=${out:-build/$level/pair/$(basename "$rtl")}

# Check the tools and inputs
for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in $cells $wrapper; do
  [ -s $file ] || fail "$file missing or empty"
done

# Read the file lists and options from the level's design file, with the RTL taken from the folder under test
read_bench_design
period=$(listed clock | awk 'NR == 1 {print $2}')
[ -n "$rtl_files" ] && [ -n "$bench_files" ] && [ -n "$period" ] || fail "$design_file lacks RTL files, bench files or a clock period"
for file in $rtl_files $bench_files; do
  [ -s $file ] || fail "$file missing or empty"
done
if [ ${#plusargs[@]} -gt 0 ]; then
  runs=("${plusargs[*]}")
else
  runs=("+test=pairreset +pair_full" "+test=pairrelock +pair_full" "+test=qoffsetdrop" "+test=drainwake")
fi
echo "pair bench: level $level from $design_file, options $(echo $options)"

# Build with the sign-off bench's Verilator options
rm -rf $out
mkdir -p $out
echo "pair bench: building around the RTL in $rtl (log $out/build.log)"
timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique $options \
  --top-module tr_pair_tb -Mdir $out/obj -o bench $cells $rtl_files $bench_files $wrapper \
  > $out/build.log 2>&1 || { grep -m 10 "%Error" $out/build.log; fail "the bench does not build around $rtl"; }

# Run each case, four at a time
run_one() {
  local words=$1
  local name log code verdict
  name=$(tr -d '+' <<< "$words" | tr ' ' ',')
  log=$out/run.$name.log
  timeout 300 $out/obj/bench +verilator+seed+1 $words +period_ns=$period > $log 2>&1
  code=$?
  verdict=$(grep -v "^- " $log | grep -v "^FIGURE " | tail -1)
  grep "pair watch: .* checked\|pair watch: .* compared\|pair watch: .* bursts," $log | sed "s/^/pair bench: $name: /"
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $log; then
    grep -m 3 "BENCH FAIL: pair watch" $log
    grep -m 3 "BENCH FAIL" $log
    echo "pair bench: $name fails (status $code, last line '$verdict'), see $log"
    return 1
  elif ! grep -q "pair watch: second instance joined" $log; then
    echo "pair bench: $name passed without the second instance, see $log"
    return 1
  fi
  echo "pair bench: $name passes"
}

status=0
pids=()
for words in "${runs[@]}"; do
  run_one "$words" > $out/verdict.$(tr -d '+' <<< "$words" | tr ' ' ',').txt &
  pids+=($!)
  if [ ${#pids[@]} -eq 4 ]; then
    for pid in "${pids[@]}"; do wait $pid || status=1; done
    pids=()
  fi
done
for pid in "${pids[@]}"; do wait $pid || status=1; done
for words in "${runs[@]}"; do
  cat $out/verdict.$(tr -d '+' <<< "$words" | tr ' ' ',').txt
done

# Give the verdict
[ $status -eq 0 ] || fail "some of the runs on $rtl at $level failed"
echo "PAIR BENCH PASS: every run on $rtl at $level (${#runs[@]} in all)"
