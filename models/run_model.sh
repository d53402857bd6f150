#!/bin/bash
# Run one Murphi model with rumur

set -u

if [ $# -lt 6 ]; then
  echo "usage: run_model.sh BUILD THREADS LIMIT MODEL NAME pass|MESSAGE [CONSTANT=VALUE ...]"
  exit 1
fi
build=$1
threads=$2
limit=$3
model=$4
name=$5
expect=$6
shift 6

here=$(cd "$(dirname "$0")" && pwd)
source="$build/$name.m"
log="$build/$name.log"
mkdir -p "$build"

fail() {
  echo "$name: FAIL, $1"
  exit 1
}

command -v rumur > /dev/null || fail "rumur is not installed (apt-get install rumur)"

# Set the sizes and design rules of this run
cp "$here/$model.m" "$source"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  count=$(grep -c "^  $key: [^;]*;" "$source")
  [ "$count" = 1 ] || fail "$model.m declares constant $key $count times"
  sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$source"
done

# Generate and compile the verifier
echo "$name: generating and compiling $model.m ${*:-(own sizes)}"
rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$source" \
  > "$build/$name.rumur.log" 2>&1 || fail "rumur rejected the model, see $build/$name.rumur.log"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  > "$build/$name.cc.log" 2>&1 || fail "cc failed, see $build/$name.cc.log"

# Explore, within the time limit
echo "$name: exploring"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -o "[0-9]* states, [0-9]* rules fired" "$log" | tail -1)
error=$(grep -A2 "error trace for the error" "$log" | tail -1 | sed 's/^[[:space:]]*//')
steps=$(grep -c "^Rule " "$log")

[ $status -ne 124 ] || fail "ran past $limit s, cut the model down"

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: PASS, $explored in $seconds s"
    exit 0
  fi
  fail "${error:-exit status $status}, trace of $steps steps in $log"
fi

# A counterexample run passes when the checker finds the expected error
if [ $status -ne 0 ] && printf '%s\n' "$error" | grep -qF "$expect"; then
  echo "$name: PASS, counterexample of $steps steps: $expect"
  exit 0
fi
fail "expected the counterexample \"$expect\", got \"${error:-no error}\""
