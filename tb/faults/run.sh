#!/bin/bash
# Bench faults that the sign-off bench must catch
set -u -o pipefail
cd "$(dirname "$0")/../.."

root=$PWD
here=tb/faults
cells=tests/loop_latency/cells.sv
pair=tb/tr_pair_tb.sv
out=${1:-build/tb_faults}

fail() {
  echo "BENCH FAULTS FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in verilator python3 patch timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in design.json design_tr6.json $cells $pair; do
  [ -s $file ] || fail "$file missing or empty"
done

# Build the bench of one design file around a copy of the RTL, with an optional patch
# A fourth argument "pair" builds the two-instance bench around the sign-off bench.
build() {
  local name=$1 design=$2 fault=$3 kind=${4:-}
  local folder=$out/$name
  local top=leeboard_tr_tb extra=""
  if [ "$kind" = pair ]; then
    top=tr_pair_tb
    extra=$pair
  fi
  rm -rf $folder
  mkdir -p $folder
  cp -r rtl $folder/rtl
  if [ -n "$fault" ]; then
    [ -s $here/$fault ] || fail "$here/$fault missing or empty"
    (cd $folder && patch -p1 --quiet < "$root/$here/$fault") > $folder/patch.log 2>&1 || fail "$fault does not apply, see $folder/patch.log"
  fi
  local listing
  listing=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print("rtl", sys.argv[2] + "/" + name)
for name in design["bench"]["files"]:
    print("bench", name)
for define in design["bench"].get("defines", []):
    print("define", define)' $design $folder) || fail "cannot read $design"
  local files defines
  files=$(awk '$1 == "rtl" || $1 == "bench" {print $2}' <<< "$listing")
  defines=$(awk '$1 == "define" {print "+define+" $2}' <<< "$listing")
  echo "bench faults: building $name from $design (log $folder/build.log)"
  timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -I$folder/rtl $defines --top-module $top -Mdir $folder/obj -o bench \
    $cells $files $extra > $folder/build.log 2>&1 || { grep -m 10 "%Error" $folder/build.log; fail "$name does not build"; }
}

# Run one case and expect the bench to fail with the given text
expect_caught() {
  local name=$1 says=$2
  shift 2
  local log=$out/$name/run.log
  echo "bench faults: $name, $*"
  timeout 300 $out/$name/obj/bench "$@" +period_ns=0.8888 > $log 2>&1
  local code=$?
  [ $code -le 1 ] || fail "$name: the bench crashed or timed out (status $code), see $log"
  grep -q "BENCH PASS" $log && fail "$name: the bench passed, see $log"
  grep -q "BENCH FAIL" $log || fail "$name: no verdict, see $log"
  grep -m 1 -F "$says" $log || fail "$name: the bench failed, but not with '$says', see $log"
  caught=$((caught + 1))
}

# Run one case and expect the bench to pass
expect_passed() {
  local name=$1
  shift
  local log=$out/$name/run.$(tr -d '+' <<< "$*" | tr ' ' ',').log
  echo "bench faults: $name, $*, must pass"
  timeout 300 $out/$name/obj/bench "$@" +period_ns=0.8888 > $log 2>&1
  local code=$?
  [ $code -eq 0 ] || fail "$name: the bench crashed or timed out (status $code), see $log"
  grep -q "BENCH FAIL" $log && { grep -m 3 "BENCH FAIL" $log; fail "$name: the bench failed on the clean RTL, see $log"; }
  grep -q "BENCH PASS" $log || fail "$name: no verdict, see $log"
  grep -q "pair watch: second instance joined" $log || fail "$name: the second instance never joined, see $log"
  passed=$((passed + 1))
}

caught=0
passed=0
build staged_kept_at_wake design_tr6.json staged_kept_at_wake.patch
expect_caught staged_kept_at_wake "high half after a wake between the halves: ended OKAY" +test=resets +seed=1
build wake_waits_for_stage design_tr6.json wake_waits_for_stage.patch
expect_caught wake_waits_for_stage "the completing access was refused, but the wake waited" +test=wake
build high_window_at_three design.json high_window_at_three.patch
expect_caught high_window_at_three "unused address 0x800" +test=loads
build clean_six design_tr6.json ""
expect_caught clean_six "is for 3 taps, the bench is at 6" +test=clocks +coef=tests/cases/coefficients.hex
build response_reset_by_dsp design.json response_reset_by_dsp.patch
expect_caught response_reset_by_dsp "ended OKAY, PSLVERR expected" +test=refusedreset
build backlog_kept_asleep design.json backlog_kept_asleep.patch
expect_caught backlog_kept_asleep "in wake cycle 6, outside" +test=drainwake
build drop_margin_without_q design_tr6.json drop_margin_without_q.patch pair
expect_caught drop_margin_without_q "clamped" +test=qoffsetdrop
build pointer_not_followed design.json pointer_not_followed.patch pair
expect_caught pointer_not_followed "X and Y differ" +test=pairreset
build clean_pair design_tr6.json "" pair
expect_passed clean_pair +test=pairreset +pair_full
expect_passed clean_pair +test=pairrelock +pair_full
echo "BENCH FAULTS PASS: $caught faults caught, $passed clean pair runs passed"
