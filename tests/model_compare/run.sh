#!/bin/bash
# Model cross-check against the RTL

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/model_compare"
work="${COMPARE_WORK:-$root/build/model/compare}"
rtl="${COMPARE_RTL:-$root/rtl}"
threads="${COMPARE_THREADS:-2}"

fail() {
  echo "COMPARE FAIL: $*"
  exit 1
}

# Check the tools and sources
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f "$rtl/leeboard_tr.sv" ] || fail "missing $rtl/leeboard_tr.sv"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
sources=(
  "$rtl"/*.sv
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"
  "$here/compare_tb.sv"
)
for file in "${sources[@]}" "$root/tests/cases/coefficients.hex"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# Generate the ADC stimulus
echo "writing the stimulus to $work"
python3 "$here/stimulus.py" --first "$work/first.hex" --second "$work/second.hex" \
  || fail "stimulus generation"

# Build the harness
echo "building compare_tb with verilator, $threads threads (log $work/build.log)"
if ! timeout 1800 verilator --binary --timing -j "$threads" --threads "$threads" \
    -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -I"$rtl" \
    --top-module compare_tb -Mdir "$work/obj" -o compare_tb \
    "${sources[@]}" >"$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  fail "verilator build"
fi

# Run the scenario
echo "running the scenario (log $work/sim.log)"
rm -f "$work/trace.txt"
if ! timeout 1800 "$work/obj/compare_tb" \
    "+first=$work/first.hex" "+second=$work/second.hex" \
    "+coefficients=$root/tests/cases/coefficients.hex" "+trace=$work/trace.txt" \
    >"$work/sim.log" 2>&1; then
  tail -20 "$work/sim.log"
  fail "simulation"
fi
cat "$work/sim.log"
grep -q "compare_tb: wrote" "$work/sim.log" || fail "the simulation did not finish its scenario"

# Replay the trace through the model
echo "replaying the trace through the model"
python3 "$here/compare.py" "$work/trace.txt" --report "$work/report.txt" "$@"
