#!/usr/bin/env bash
# Slice unit tests: build each bench with Verilator, run it, and print one verdict line
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/slice"
build="${BUILD_DIR:-$root/build/slice_core}"
rtl="${RTL_DIR:-$root/rtl}"
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Each run names its bench, its engine count (0 keeps the package's) and its plusargs
runs=(
  "engine vtu_dda_engine 0"
  "slice vtu_slice 0"
  "slice_fast vtu_slice 0 +fast"
  "slice_warm vtu_slice 0 +warm +slow +verilator+seed+2"
  "slice_long vtu_slice 0 +long"
  "slice_merge vtu_slice 0 +long +slow"
  "slice_flush vtu_slice 0 +flush"
  "slice_engines_2 vtu_slice 2"
  "slice_engines_3 vtu_slice 3"
  "slice_long_engines_2 vtu_slice 2 +long"
)

passed=0
failed=0

# Stop early when a source is missing, so nothing passes by default
for file in "$cell_model" "$rtl/vtu_pkg.sv" "$rtl/vtu_clock_gate.sv" "$root/tb/vtu_ref_pkg.sv" \
            "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram7_64x256.sv"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "UNIT SLICE FAIL: 0 passed, ${#runs[@]} failed"
    exit 1
  fi
done

for run in "${runs[@]}"; do
  read -r name bench engines plusargs <<< "$run"
  out="$build/$name"
  mkdir -p "$out"

  # Use the package as it is, or a copy with another engine count
  package="$rtl/vtu_pkg.sv"
  if [ "$engines" != 0 ]; then
    package="$out/vtu_pkg.sv"
    sed "s/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $engines;/" "$rtl/vtu_pkg.sv" > "$package"
    if ! grep -q "localparam int ENGINES = $engines;" "$package"; then
      echo "== $name: cannot set ENGINES"
      failed=$((failed + 1))
      continue
    fi
  fi

  # Find the other modules by file name in the RTL and model folders
  files=("$package" "$cell_model")
  if [ "$bench" = vtu_slice ]; then
    files+=("$root/tb/vtu_ref_pkg.sv")
  fi

  # Build the bench
  echo "== $name: building"
  if ! verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$out" --top-module "${bench}_tb" -o sim -y "$rtl" -y "$root/tb/models" \
      "${files[@]}" "$here/${bench}_tb.sv" > "$out/build.log" 2>&1; then
    grep -m 10 -A 3 '%Error' "$out/build.log"
    echo "== $name: build failed"
    failed=$((failed + 1))
    continue
  fi

  # Run it and judge by its verdict
  echo "== $name: running"
  # shellcheck disable=SC2086
  "$out/sim" $plusargs | tee "$out/run.log" | grep -v '^- '
  if grep -q "^$bench: PASS\$" "$out/run.log" && ! grep -q "FAIL" "$out/run.log"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    echo "== $name: fail"
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "UNIT SLICE PASS: $passed passed, $failed failed"
  exit 0
fi
echo "UNIT SLICE FAIL: $passed passed, $failed failed"
exit 1
