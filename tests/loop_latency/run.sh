#!/bin/bash
# Loop latency, ADC port to the NCO pointer, with the partner exchange
set -u -o pipefail
cd "$(dirname "$0")/../.."
bound=${BOUND:-20}
out=build/tb/loop_latency
for tool in verilator make; do
  command -v $tool >/dev/null || { echo "LOOP LATENCY FAIL: $tool not found"; exit 1; }
done
for file in tests/cases/coefficients.hex $(ls rtl/*.sv); do
  [ -f "$file" ] || { echo "LOOP LATENCY FAIL: $file missing"; exit 1; }
done

# Build
echo "building the four-instance simulation in $out"
mkdir -p $out
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module loop_latency_tb -Mdir $out/obj tests/loop_latency/cells.sv rtl/*.sv \
  tests/loop_latency/loop_latency_tb.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; echo "LOOP LATENCY FAIL: build"; exit 1; }

# Change the whole word, then each sample alone
worst=0
for sample in 16 $(seq 0 15); do
  log=$out/sample_$sample.log
  timeout 300 $out/obj/Vloop_latency_tb +sample=$sample +bound=$bound > $log 2>&1
  status=$?
  grep "^sample" $log
  if [ $status -ne 0 ] || grep -q "LOOP LATENCY FAIL" $log; then
    grep "LOOP LATENCY FAIL" $log
    echo "LOOP LATENCY FAIL: run for sample $sample, see $log"
    exit 1
  fi
  if grep -q "LOOP LATENCY UNUSED" $log; then
    continue
  fi
  line=$(grep "^LOOP LATENCY PASS" $log) || { echo "LOOP LATENCY FAIL: no verdict in $log"; exit 1; }
  for value in $(echo $line | cut -d' ' -f4-5); do
    [ $value -gt $worst ] && worst=$value
  done
done
echo "FIGURE loop_latency_cycles $worst"
if [ $worst -gt $bound ]; then
  echo "LOOP LATENCY FAIL: $worst cycles against $bound"
  exit 1
fi
echo "LOOP LATENCY PASS: $worst cycles, bound $bound"
