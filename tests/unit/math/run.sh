#!/usr/bin/env bash
# Arithmetic unit tests: build each bench with Verilator, run it, and print one verdict line
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/math"
build="${BUILD_DIR:-$root/build/slice_math}"
rtl="${RTL_DIR:-$root/rtl}"
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

benches=(vtu_divider vtu_ray_setup vtu_cell_exit vtu_hit_unit)
declare -A sources=(
  [vtu_divider]="vtu_divider.sv"
  [vtu_ray_setup]="vtu_multiplier.sv vtu_divider.sv vtu_ray_setup.sv"
  [vtu_cell_exit]="vtu_multiplier.sv vtu_cell_exit.sv"
  [vtu_hit_unit]="vtu_hit_unit.sv"
)

if [ $# -gt 0 ]; then
  benches=("$@")
fi

passed=0
failed=0

# Stop early when a source is missing, so nothing passes by default
for file in "$cell_model" "$rtl/vtu_pkg.sv" "$rtl/vtu_clock_gate.sv"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "UNIT MATH FAIL: 0 passed, ${#benches[@]} failed"
    exit 1
  fi
done

for bench in "${benches[@]}"; do
  out="$build/$bench"
  mkdir -p "$out"
  files=()
  for file in ${sources[$bench]}; do
    files+=("$rtl/$file")
  done

  # Build the bench
  echo "== $bench: building"
  if ! verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$out" --top-module "${bench}_tb" -o sim \
      "$rtl/vtu_pkg.sv" "$rtl/vtu_clock_gate.sv" "$cell_model" "${files[@]}" \
      "$here/vtu_math_model.sv" "$here/vtu_math_stimulus.sv" "$here/${bench}_tb.sv" \
      > "$out/build.log" 2>&1; then
    grep -m 10 -A 3 '%Error' "$out/build.log"
    echo "== $bench: build failed"
    failed=$((failed + 1))
    continue
  fi

  # Run it and judge by its last verdict
  echo "== $bench: running"
  "$out/sim" | tee "$out/run.log" | grep -v '^- '
  if grep -q "^TEST PASS $bench\$" "$out/run.log" && ! grep -q "FAIL" "$out/run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "UNIT MATH PASS: $passed passed, $failed failed"
  exit 0
fi
echo "UNIT MATH FAIL: $passed passed, $failed failed"
exit 1
