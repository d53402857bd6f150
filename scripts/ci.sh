#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci

passed=0
failed=0
names=()

# Record one check's outcome
record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "ci: FAIL $name (see build/ci/$name.log)"
  fi
}

# Judge a signoff run by its exit code and its verdict line
signoff_check() {
  local name=$1
  shift
  signoff run "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' "build/ci/$name.log" | sed "s/^/ci: $name: /"
  if [ $status -eq 0 ] && ! grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "build/ci/$name.log"; then
    status=1
  fi
  return $status
}

# Run the function checks of each level alone
# A mutant whose proof is still undecided after a minute counts as a survivor,
# and both levels stand at the bar, so the proofs get the machine to
# themselves: side by side with each other and a flow, one proof ran past its
# minute and failed a CI run.
echo "ci: function checks of vtu_slice"
signoff_check slice-function signoff/vtu_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-slice-function -j 6
record slice-function $?
echo "ci: function checks of vtu"
signoff_check top-function signoff/vtu.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-top-function -j 6
record top-function $?

# Measure throughput at one and at three engines per slice, beside the slice flow
echo "ci: throughput runs, beside the slice flow"
make bench-throughput > build/ci/bench-throughput.log 2>&1 &
throughput=$!

# Build the slice through global placement and hold it to its targets
echo "ci: slice flow through global placement"
make THREADS=8 ci-flow > build/ci/slice-flow.log 2>&1
record slice-flow $?
wait $throughput
record bench-throughput $?
grep -E '^bench-throughput: ENGINES = [0-9], ' build/ci/bench-throughput.log | sed 's/^/ci: /'
grep -E '^(flow|check_floorplan|test|scan|synth):' build/ci/slice-flow.log | tail -25 | sed 's/^/ci: slice-flow: /'

# Judge each level's constraints early, beside the top's synthesis
make THREADS=4 vtu-synth > build/ci/top-synth.log 2>&1 &
top_synth=$!
signoff_check slice-early signoff/vtu_slice.toml --early build/vtu_slice/global_place.odb --out build/signoff/ci-slice-early -j 4
record slice-early $?
wait $top_synth
record top-synth $?
signoff_check top-early signoff/vtu.toml --early build/vtu/synth.v --out build/signoff/ci-top-early -j 4
record top-early $?

echo "ci: failed: ${names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
