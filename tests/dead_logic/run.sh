#!/bin/bash
# Dead logic check on its small netlists
set -u -o pipefail
cd "$(dirname "$0")/../.."

here=tests/dead_logic
out=${DEAD_LOGIC_TEST_OUT:-build/tests/dead_logic}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
failures=0

fail() {
  echo "DEAD LOGIC TESTS FAIL: $*"
  exit 1
}

for file in scripts/dead_logic.py $here/clean.v $here/bad.v; do
  [ -s $file ] || fail "$file missing or empty"
done
command -v python3 >/dev/null || fail "python3 not found"
rm -rf "$out"
mkdir -p "$out"

# Run one case and compare its exit status and last line
run_case() {
  local name=$1 expected_status=$2 expected_line=$3
  shift 3
  echo "case $name"
  python3 scripts/dead_logic.py "$@" --report "$out/$name.rpt" --tsv "$out/$name.tsv" > "$out/$name.log" 2>&1
  local status=$?
  local last
  last=$(tail -n 1 "$out/$name.log")
  if [ $status -ne $expected_status ] || [ "$last" != "$expected_line" ]; then
    echo "  wrong verdict: exit $status, '$last'; expected exit $expected_status, '$expected_line'"
    failures=$((failures + 1))
  else
    echo "  $last"
  fi
}

run_case clean 0 "DEAD LOGIC PASS: 0 cells" $here/clean.v
run_case bad 1 "DEAD LOGIC FAIL: 5 cells, 0.9769 um2" $here/bad.v

# Check each dead cell of the bad netlist and its class
expected="output3	constant 1
u_core/_6_	constant 0
u_core/_9_	unobserved
u_core/r3\$_DFF_P_	constant 1
u_core/r4\$_DFF_P_	constant 0"
found=$(tail -n +2 "$out/bad.tsv" 2>/dev/null | cut -f1,4)
if [ "$found" != "$expected" ]; then
  echo "  dead cells of bad.v differ from the expected list:"
  diff <(echo "$expected") <(echo "$found") | sed 's/^/    /'
  failures=$((failures + 1))
fi

# Check that the cone search adds the reconvergent constant and the cells behind it
run_case clean_cones 0 "DEAD LOGIC PASS: 0 cells" $here/clean.v --cone-depth 4
run_case bad_cones 1 "DEAD LOGIC FAIL: 8 cells, 1.1518 um2" $here/bad.v --cone-depth 4
added=$(tail -n +2 "$out/bad_cones.tsv" 2>/dev/null | cut -f1,4 | grep '^u_core/_1[56]')
if [ "$added" != "u_core/_15_	unobserved
u_core/_16_	constant 1
u_core/_16__6	unobserved" ]; then
  echo "  cone search did not add u_core/_15_, u_core/_16_ and its tie"
  failures=$((failures + 1))
fi

# Check that a kept cell leaves the count and that a stale keep row stops the check
printf 'u_core/_9_  open output kept to test the keep list\n' > "$out/keep_one.txt"
run_case keep_one 1 "DEAD LOGIC FAIL: 4 cells, 0.8894 um2" $here/bad.v --keep "$out/keep_one.txt"
printf 'u_core/_1_  matches a live cell only\n' > "$out/keep_stale.txt"
run_case keep_stale 2 "DEAD LOGIC ERROR: 1 keep rows match nothing" $here/clean.v --keep "$out/keep_stale.txt"

# Check that unreadable input is an error, never a pass
sed 's/^ INVx1_ASAP7_75t_R \\u_core\/_3_ /&%/' $here/clean.v > "$out/unparsed.v"
run_case unparsed 2 "DEAD LOGIC ERROR: input could not be read" "$out/unparsed.v"
sed 's/AND2x2_ASAP7_75t_R/AND2x2_ASAP7_75t_Q/' $here/clean.v > "$out/unknown_cell.v"
run_case unknown_cell 2 "DEAD LOGIC ERROR: input could not be read" "$out/unknown_cell.v"
sed 's/\.ENA(en)/.EN(en)/' $here/clean.v > "$out/unknown_pin.v"
run_case unknown_pin 2 "DEAD LOGIC ERROR: input could not be read" "$out/unknown_pin.v"
run_case missing_netlist 2 "DEAD LOGIC ERROR: input could not be read" "$out/missing.v"

if [ $failures -ne 0 ]; then
  fail "$failures checks wrong, logs in $out"
fi
echo "DEAD LOGIC TESTS PASS"
