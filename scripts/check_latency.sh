#!/usr/bin/env bash
# Restart and descent latency check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BUILD:-build}/latency
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "check_latency: FAIL ($1)"
  exit 1
}

# check the tools and collect the sources
command -v verilator > /dev/null || fail "verilator is not on PATH"
[ -f "$cell_models" ] || fail "no ASAP7 cell models at $cell_models"
sources=(rtl/vtu_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/vtu_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/*.sv "$cell_models" tb/vtu_ref_pkg.sv tb/latency/vtu_latency_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# build the bench when a source or the simulator changed
mkdir -p "$out" || fail "cannot create $out"
stamp=$out/sources.sha1
{ verilator --version; sha1sum "${sources[@]}"; } > "$stamp.new"
if [ -x "$out/obj/Vvtu_latency_tb" ] && cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
  echo "check_latency: the bench is up to date in $out/obj"
else
  rm -f "$stamp"
  echo "check_latency: building the bench with $(verilator --version)"
  start=$SECONDS
  if ! verilator --binary --timing -j 1 --top-module vtu_latency_tb -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
       --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
       -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20
    fail "the bench did not build, see $out/build.log"
  fi
  mv "$stamp.new" "$stamp"
  echo "check_latency: built in $((SECONDS - start)) s"
fi

# run it, showing the phases, the verdicts and every figure over its bound
name=run
[ $# -gt 0 ] && name=run$(echo "$*" | tr -c 'A-Za-z0-9=\n' '_' | tr '=' '_')
log=$out/$name.log
echo "check_latency: running the bench${*:+ with $*}, log in $log"
start=$SECONDS
"$out/obj/Vvtu_latency_tb" "$@" > "$log" 2>&1
status=$?
grep -E '^latency: (bounds|volume|phase|two|four|restart,|fill|descent,|OVER|ERROR|[0-9]+ rays)' "$log" \
  | awk '/^latency: OVER/ { if (++over > 10) next } { print } END { if (over > 10) print "latency: " over - 10 " more over their bounds in the log" }'
echo "check_latency: the run took $((SECONDS - start)) s"
verdict=$(grep -E '^check_latency: ' "$log" | tail -n 1)
[ -n "$verdict" ] || fail "the bench gave no verdict (exit status $status), see $log"
echo "$verdict"
[ $status -eq 0 ] && [ "$verdict" = "check_latency: PASS" ]
