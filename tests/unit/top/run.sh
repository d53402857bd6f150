#!/usr/bin/env bash
# Unit tests of the top-level units
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/tests/unit/top
cell_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_model" ] || { echo "FAIL unit/top: no cell model at $cell_model"; exit 1; }
mkdir -p "$build"

common=(rtl/vtu_pkg.sv rtl/vtu_clock_gate.sv "$cell_model")
declare -A sources=(
  [tb_registers]="rtl/vtu_clock_divider.sv rtl/vtu_registers.sv rtl/vtu_root_table.sv rtl/vtu_counters.sv"
  [tb_node_fetch]="rtl/vtu_node_fetch.sv"
  [tb_ray_path]="rtl/vtu_ray_port.sv rtl/vtu_dispatch.sv rtl/vtu_hit_merge.sv"
  [tb_upper_cache]="rtl/vtu_sram_256x128.sv tb/models/fakeram_256x128.sv rtl/vtu_root_table.sv rtl/vtu_upper_cache.sv rtl/vtu_node_fetch.sv"
)

failed=0
for test in tb_registers tb_node_fetch tb_upper_cache tb_ray_path; do
  echo "unit/top: building $test"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
       --top-module "$test" -Mdir "$build/$test" "${common[@]}" ${sources[$test]} \
       "tests/unit/top/$test.sv" >"$build/$test.build.log" 2>&1; then
    echo "FAIL $test: build failed, see $build/$test.build.log"
    failed=1
    continue
  fi
  echo "unit/top: running $test"
  "$build/$test/V$test" | tee "$build/$test.log" | grep -v '^- ' || true
  grep -q "^PASS $test" "$build/$test.log" || failed=1
done

if [ "$failed" -eq 0 ]; then
  echo "PASS unit/top"
else
  echo "FAIL unit/top"
  exit 1
fi
