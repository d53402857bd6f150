#!/usr/bin/env bash
# Full build and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
THREADS=${THREADS:-8}
RELEASE=${RELEASE:-0}
log=build/signoff-run
mkdir -p "$log"
started=$(date -u '+%Y-%m-%d %H:%M')

passed=0
failed=0
names=()
rows=()
steps=()

# Note the commit before the run records anything
commit=$(git rev-parse HEAD 2>/dev/null)
if [ -z "$commit" ]; then
  commit="unknown (git rev-parse HEAD failed)"
  failed=$((failed + 1))
  names+=(commit)
elif [ -z "$(git status --porcelain 2>/dev/null)" ]; then
  commit="$commit, tree clean"
else
  commit="$commit, tree not clean ($(git status --porcelain | wc -l) paths changed or untracked)"
fi
echo "signoff-run: commit $commit"

# Record one step's outcome, wall time and peak memory
# GNU time's peak is the largest resident set of any one process that the
# step waited for, not the sum of the processes that ran side by side.
record() {
  local name=$1 status=$2 wall=- peak=-
  if read -r seconds kilobytes 2>/dev/null < "$log/$name.time" && [[ $seconds =~ ^[0-9.]+$ && $kilobytes =~ ^[0-9]+$ ]]; then
    wall=$(printf '%.0f' "$seconds")
    peak=$(awk -v kilobytes="$kilobytes" 'BEGIN { printf "%.2f", kilobytes / 1048576 }')
  else
    echo "signoff-run: $name: no time report in $log/$name.time"
    [ "$status" -eq 0 ] && status=1
  fi
  steps+=("$name")
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    rows+=("$(printf '%-18s %-6s %10s %10s' "$name" PASS "$wall" "$peak")")
    echo "signoff-run: PASS $name ($wall s, peak $peak GB)"
  else
    failed=$((failed + 1))
    names+=("$name")
    rows+=("$(printf '%-18s %-6s %10s %10s' "$name" FAIL "$wall" "$peak")")
    echo "signoff-run: FAIL $name ($wall s, peak $peak GB, see $log/$name.log)"
  fi
}

# Time one command into its step's log
measure() {
  local name=$1
  shift
  rm -f "$log/$name.time"
  /usr/bin/time -q -o "$log/$name.time" -f '%e %M' "$@" > "$log/$name.log" 2>&1
}

# Run one make target into its own log
step() {
  local name=$1
  shift
  echo "signoff-run: $name"
  measure "$name" make --no-print-directory THREADS="$THREADS" "$@"
  record "$name" $?
}

# Judge one level with the sign-off command; OPEN counts as listed misses
# A run with --record must say that it wrote its figures to runs/signoff.csv.
judge() {
  local name=$1
  shift
  echo "signoff-run: $name"
  measure "$name" signoff run "$@" -j "$THREADS"
  local status=$?
  grep -E '^SIGNOFF' "$log/$name.log" | sed "s/^/signoff-run: $name: /"
  if ! grep -qE '^SIGNOFF' "$log/$name.log"; then
    echo "signoff-run: $name: no verdict in $log/$name.log"
    status=1
  fi
  if [[ " $* " == *" --record "* ]] && ! grep -qE '^N/A +record .*written to runs/signoff.csv' "$log/$name.log"; then
    echo "signoff-run: $name: the run wrote no figures to runs/signoff.csv"
    status=1
  fi
  record "$name" $status
}

# Build the slice to GDS and its views, then the top
step slice-gds LEVEL=vtu_slice gds
step slice-views slice-views
step top-gds vtu-gds

# Sign off each level and record its figures
judge vtu_slice signoff/vtu_slice.toml --out build/signoff/vtu_slice --record
judge vtu signoff/vtu.toml --out build/signoff/vtu --record

# Build the hand-off views and check them
step views views
step check-views check-views

# Run the project's own checks
step slice-floorplan LEVEL=vtu_slice CHECKED=final check-floorplan
step top-floorplan LEVEL=vtu CHECKED=final check-floorplan
step slice-scan LEVEL=vtu_slice check-scan
step top-scan LEVEL=vtu check-scan
step slice-vt-share LEVEL=vtu_slice check-vt-share
step top-vt-share LEVEL=vtu check-vt-share
step reset-x check-reset-x
step latency check-latency
step bumps check-bumps
step flat-timing flat-timing

# Judge both levels against the release bars, only when asked
judged=(vtu_slice vtu)
if [ "$RELEASE" = 1 ]; then
  judge vtu_slice-release signoff/vtu_slice.toml --release --out build/signoff/vtu_slice-release
  judge vtu-release signoff/vtu.toml --release --out build/signoff/vtu-release
  judged+=(vtu_slice-release vtu-release)
fi

# Write the summary
{
  echo "Sign-off run started $started UTC, threads $THREADS"
  echo "commit $commit"
  echo
  printf '%-18s %-6s %10s %10s\n' step result "wall (s)" "peak (GB)"
  printf '%s\n' "${rows[@]}"
  echo
  echo "Flow stages and OpenROAD sessions"
  for name in "${steps[@]}"; do
    grep -hE '^flow: (openroad .* (peak .*|was not measured.*)|[^ ]+ took [0-9]+ s)$' "$log/$name.log" 2>/dev/null | sed "s/^/$name: /"
  done
  echo
  echo "Verdicts"
  for name in "${judged[@]}"; do
    grep -E '^SIGNOFF' "$log/$name.log" 2>/dev/null | sed "s/^/$name: /" || echo "$name: no SIGNOFF line in $log/$name.log"
  done
  echo
  echo "failed: ${names[*]:-none}"
  echo "$passed passed, $failed failed"
} > "$log/summary.txt"
cat "$log/summary.txt"
echo "signoff-run: wrote $log/summary.txt"
[ "$failed" -eq 0 ]
