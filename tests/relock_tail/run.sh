#!/bin/bash
# Relock over many symbol sequences: the sign-off bench's relock9 and relock45 tests, each with SEEDS symbol sequences
# and with the first strobes 0.45 symbol before and after the symbol centre, judged on the worst burst
set -u -o pipefail
cd "$(dirname "$0")/../.."

cells=tests/loop_latency/cells.sv
seeds=${RELOCK_SEEDS:-150}
jobs=${RELOCK_JOBS:-8}
tests=${RELOCK_TESTS:-relock9 relock45}
limit=4000

fail() {
  echo "RELOCK TAIL FAIL: $*"
  exit 1
}
source tests/level_design.sh || fail "cannot read tests/level_design.sh"

usage="usage: run.sh [--level LEVEL] [--out FOLDER] RTL_FOLDER; LEVEL leeboard_tr or leeboard_tr6 (default \$LEVEL, else leeboard_tr); RELOCK_SEEDS symbol sequences (default 150) at each rate and side, RELOCK_JOBS runs at a time (default 8), RELOCK_TESTS the bench tests (default relock9 relock45), RELOCK_TB a folder that stands for tb"
take_bench_arguments "$@"
[ ${#plusargs[@]} -eq 0 ] || fail "$usage"
out=${out:-build/$level/relock_tail/$(basename "$rtl")}
[[ "$seeds" =~ ^[1-9][0-9]*$ ]] && [[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "RELOCK_SEEDS and RELOCK_JOBS must be positive counts"

# Check the tools and inputs
for tool in verilator python3 timeout xargs; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -s $cells ] || fail "$cells missing or empty"

# Read the file lists, options and clk_dsp period from the level's design file, with the RTL taken from the folder under test
read_bench_design
if [ -n "${RELOCK_TB:-}" ]; then
  [ -d "$RELOCK_TB" ] || fail "RELOCK_TB $RELOCK_TB is not a folder"
  bench_files=$(sed "s|^tb/|$RELOCK_TB/|" <<< "$bench_files")
fi
period=$(listed clock | awk 'NR == 1 {print $2}')
[ -n "$rtl_files" ] && [ -n "$bench_files" ] && [ -n "$period" ] || fail "$design_file lacks RTL files, bench files or a clock period"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $design_file) || fail "$design_file names no bench top"
for file in $rtl_files $bench_files; do
  [ -s $file ] || fail "$file missing or empty"
done
echo "relock tail: level $level from $design_file, $seeds symbol sequences at each rate and side, options $(echo $options)"

# Build with the sign-off bench's Verilator options
rm -rf $out
mkdir -p $out/runs
echo "relock tail: building the bench around the RTL in $rtl (log $out/build.log)"
timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique $options \
  --top-module $top -Mdir $out/obj -o bench $cells $rtl_files $bench_files \
  > $out/build.log 2>&1 || { grep -m 10 "%Error" $out/build.log; fail "the bench does not build around $rtl"; }

# Run every burst, each in its own process; a run's log ends with the bench's verdict
for test in $tests; do
  for phase in -0.45 0.45; do
    for seed in $(seq 1 $seeds); do
      echo "$test $phase $seed"
    done
  done
done > $out/bursts.txt
export out period
xargs -P $jobs -L 1 bash -c 'timeout 600 $out/obj/bench +verilator+seed+1 +test=$0 +phase=$1 +seed=$2 +period_ns=$period \
  > $out/runs/$0_$1_$2.log 2>&1; echo "status $?" >> $out/runs/$0_$1_$2.log' < $out/bursts.txt

# Judge the worst burst of each rate and side
python3 - $out $limit <<'EOF' || fail "some bursts of $level missed the relock limit or did not run, see $out/runs"
import statistics
import sys

out, limit = sys.argv[1], int(sys.argv[2])
table = {}
misses = []
for line in open(f"{out}/bursts.txt"):
    test, phase, seed = line.split()
    name = f"{test}_{phase}_{seed}"
    lines = open(f"{out}/runs/{name}.log").read().splitlines()
    status = [x for x in lines if x.startswith("status ")]
    figures = [int(x.split()[2]) for x in lines if x.startswith("FIGURE relock_cycles ")]
    verdicts = [x for x in lines if not x.startswith("- ") and not x.startswith("FIGURE ") and not x.startswith("status ")]
    failures = [x for x in lines if "BENCH FAIL" in x]
    if not status or len(figures) > 1:
        misses.append(f"{name}: the log is incomplete or unparsed")
        cycles = None
    elif any("no relock" in x for x in failures):
        cycles = None
    elif len(figures) == 1:
        cycles = figures[0]
    else:
        misses.append(f"{name}: no relock figure ({status[-1]}, {failures[:1]})")
        cycles = None
    if cycles is None or cycles > limit:
        misses.append(f"{name}: relock after {cycles if cycles is not None else 'no lock within the burst'}")
    other = [x for x in failures if "relock after" not in x and "no relock" not in x and " failures in test " not in x]
    if other or (status and status[-1] != "status 0" and (cycles is not None and cycles <= limit)):
        misses.append(f"{name}: the run fails on another check: {other[:1]} {status[-1:]}")
    elif cycles is not None and cycles <= limit and (not verdicts or verdicts[-1] != "BENCH PASS"):
        misses.append(f"{name}: relock met but the bench did not pass (last line {verdicts[-1:]})")
    table.setdefault((test, phase), []).append(cycles)

print("| test | start phase | bursts | over 4,000 or none | worst | mean |")
for (test, phase), values in sorted(table.items()):
    met = [v for v in values if v is not None]
    over = sum(1 for v in values if v is None or v > limit)
    worst = "none" if len(met) < len(values) else max(met)
    mean = "%.0f" % statistics.mean(met) if met else "-"
    print(f"| {test} | {phase} | {len(values)} | {over} | {worst} | {mean} |")
every = [v for values in table.values() for v in values]
if every and all(v is not None for v in every):
    print(f"FIGURE relock_worst {max(every)}")
for miss in sorted(set(misses)):
    print("miss:", miss)
sys.exit(1 if misses or not every else 0)
EOF
echo "RELOCK TAIL PASS: $(wc -l < $out/bursts.txt) bursts on $rtl at $level, every one relocked within $limit cycles"
