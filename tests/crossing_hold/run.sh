#!/bin/bash
# Held crossing buses watched over the sign-off bench runs, on the RTL or a copy of it
set -u -o pipefail
cd "$(dirname "$0")/../.."

here=tests/crossing_hold
cells=tests/loop_latency/cells.sv

fail() {
  echo "CROSSING HOLD FAIL: $*"
  exit 1
}
source tests/level_design.sh || fail "cannot read tests/level_design.sh"

usage="usage: run.sh [--level LEVEL] [--out FOLDER] RTL_FOLDER [+PLUSARG ...]; LEVEL leeboard_tr or leeboard_tr6 (default \$LEVEL, else leeboard_tr); with no plusargs every run of the level's design file"
take_bench_arguments "$@"
out=${out:-build/$level/crossing_hold/$(basename "$rtl")}

# Check for the tools and inputs
for tool in verilator make python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -s signoff/$level.toml ] || fail "no signoff/$level.toml for level $level"
for file in $cells $here/crossing_hold_tb.sv; do
  [ -s $file ] || fail "$file missing or empty"
done

# Read the file lists, options, runs and clk_dsp period from the level's design file
# The sign-off configuration of the level names the design file. Its RTL files and include folders are taken from the
# folder under test, and the defines of the design and of the bench are passed as the sign-off bench build passes them.
# Every run starts with APB reads of clk_dsp registers, so every run crosses the clocks and is taken.
read_bench_design
period=$(awk '$1 == "clock" && $2 == "clk_dsp" {count++; period = $3} END {if (count == 1) print period}' <<< "$listing")
[ -n "$rtl_files" ] && [ -n "$bench_files" ] && [ -n "$period" ] || fail "$design_file lacks RTL files, bench files or one clk_dsp period"
take_runs_and_taps
echo "crossing hold: level $level from $design_file, $taps taps, options $(echo $options)"

# Build with the options of the sign-off bench
# Take the project's own models of the kit cells and the RAM, since signoff keeps its models in its own build folder.
rm -rf "$out"
mkdir -p "$out"
echo "crossing hold: building the bench around the RTL in $rtl (log $out/build.log)"
timeout 900 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique $options \
  --top-module tr_crossing_hold_tb -Mdir "$out/obj" -o bench $cells $rtl_files $bench_files $here/crossing_hold_tb.sv \
  > "$out/build.log" 2>&1 || { grep -m 10 "%Error" "$out/build.log"; fail "the bench does not build around $rtl"; }

# Run every case and read its verdict
status=0
for words in "${runs[@]}"; do
  name=$(tr -d '+' <<< "$words" | tr ' ' ',')
  log=$out/run.$name.log
  echo "crossing hold: running $words"
  timeout 600 "$out/obj/bench" +verilator+seed+1 $words +level_taps=$taps +period_ns=$period > "$log" 2>&1
  code=$?
  grep "crossing hold: .* watched\|crossing hold: .* stable for" "$log"
  verdict=$(grep -v "^- " "$log" | grep -v "^FIGURE " | tail -1)
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    grep -m 5 "BENCH FAIL" "$log"
    echo "crossing hold: $name fails (status $code, last line '$verdict'), see $log"
    status=1
  elif ! grep -q "crossing hold: .* watched" "$log"; then
    echo "crossing hold: $name passed without the watch closing, see $log"
    status=1
  else
    echo "crossing hold: $name passes"
  fi
done

# Sum up
[ $status -eq 0 ] || fail "some of the runs on $rtl at $level failed"
echo "CROSSING HOLD PASS: every run on $rtl at $level (${#runs[@]} in all)"
