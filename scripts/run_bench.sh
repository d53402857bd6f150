#!/usr/bin/env bash
# Build and run the tile testbench
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=1.176
cell_models=${FLOW_HOME:?FLOW_HOME must point at the ORFS flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# runs of the sign-off bench, which run when no run is named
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

# throughput runs, which run only when named
throughput_runs=(
  "+test=workload_block +seed=10"
  "+test=workload_diagonal +seed=11"
)

# pick the runs
selected=()
for name in "$@"; do
  if [ "$name" = model ]; then
    selected+=("+test=model")
    continue
  fi
  found=0
  for run in "${runs[@]}" "${throughput_runs[@]}"; do
    case "$run" in
      "+test=$name"|"+test=$name "*) selected+=("$run"); found=1 ;;
    esac
  done
  if [ $found -eq 0 ]; then
    echo "run_bench: no run named $name; give test names, model for the reference model alone, or nothing for every sign-off run" >&2
    exit 2
  fi
done
[ $# -gt 0 ] || selected=("${runs[@]}")

# Use the package as it is, or a copy with BENCH_ENGINES engines in a build folder of its own
cd "$root"
package=rtl/vtu_pkg.sv
if [ -n "${BENCH_ENGINES:-}" ]; then
  case "$BENCH_ENGINES" in
    1|2|3) ;;
    *) echo "run_bench: BENCH_ENGINES must be 1, 2 or 3, not $BENCH_ENGINES" >&2; exit 2 ;;
  esac
  build=${BENCH_BUILD:-$root/build/bench_engines_$BENCH_ENGINES}
  mkdir -p "$build/rtl"
  package=$build/rtl/vtu_pkg.sv
  sed "s/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $BENCH_ENGINES;/" rtl/vtu_pkg.sv > "$package"
  if [ "$(grep -c 'localparam int ENGINES = ' "$package")" -ne 1 ] || ! grep -q "localparam int ENGINES = $BENCH_ENGINES;" "$package"; then
    echo "run_bench: cannot set ENGINES = $BENCH_ENGINES in $package"
    echo "0 passed, ${#selected[@]} failed"
    exit 1
  fi
  echo "run_bench: ENGINES = $BENCH_ENGINES from $package"
fi

# collect the sources
sources=("$package")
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
