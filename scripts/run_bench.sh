#!/usr/bin/env bash
# Build and run the tile testbench
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=1.176
cell_models=${FLOW_HOME:?FLOW_HOME must point at the ORFS flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

runs=(
  "+test=workload"
  "+test=traversal +seed=1"
  "+test=reset_core +seed=2"
  "+test=reset_axi +seed=3"
  "+test=reset_both +seed=4"
  "+test=backpressure +seed=5"
  "+test=root_table +seed=6"
  "+test=phase +seed=7"
  "+test=registers +seed=8"
  "+test=latency +seed=9"
)

# pick the runs
selected=()
if [ $# -gt 0 ]; then
  if [ "$1" = model ]; then
    selected=("+test=model")
  else
    for run in "${runs[@]}"; do
      case "$run" in
        "+test=$1"|"+test=$1 "*) selected+=("$run") ;;
      esac
    done
    if [ ${#selected[@]} -eq 0 ]; then
      echo "run_bench: no run named $1; give a test name, model for the reference model alone, or nothing for every run" >&2
      exit 2
    fi
  fi
else
  selected=("${runs[@]}")
fi

# collect the sources
cd "$root"
sources=(rtl/vtu_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/vtu_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/*.sv "$cell_models" tb/vtu_ref_pkg.sv tb/vtu_tb.sv)

# build
mkdir -p "$build/logs"
echo "run_bench: building with $(verilator --version)"
if ! verilator --binary --timing -j 3 --top-module vtu_tb -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
     --x-assign unique --x-initial unique -Mdir "$build/obj" "${sources[@]}" > "$build/logs/build.log" 2>&1; then
  grep -E '%Error' "$build/logs/build.log" | head -20
  echo "run_bench: build failed, see $build/logs/build.log"
  echo "0 passed, ${#selected[@]} failed"
  exit 1
fi

# run each entry from the project's root, clock period last, from a random start state
passed=0
failed=0
for run in "${selected[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$build/logs/$name.log"
  echo "run_bench: $name"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vvtu_tb" $run +verilator+rand+reset+2 +verilator+seed+7 +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  grep -E '^FIGURE' "$log" | sed 's/^/  /'
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -E 'ERROR|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/  /'
  fi
  printf '  %s (%.1f s)\n' "$last" "$seconds"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
