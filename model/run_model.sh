#!/bin/bash
# ============================================================================
# run_model.sh
# Builds and runs one Murphi model variant
# ============================================================================
# usage: run_model.sh MODEL FAULT BUILD_DIR THREADS LIMIT_SECONDS
# FAULT 0 must pass. Any other FAULT names a broken variant that must be caught.

set -u
model=$1
fault=$2
build=$3
threads=$4
limit=$5
name=$(basename "$model" .m)_$fault

for tool in rumur cc timeout; do
    command -v "$tool" > /dev/null || { echo "$(basename "$model" .m): FAIL: $tool not found"; exit 1; }
done

mkdir -p "$build"

# The verifier takes no options, so the variant is set in a copy of the model
sed "s/^\(  FAULT *: *\)0;/\1$fault;/" "$model" > "$build/$name.m"
if ! grep -q "^  FAULT *: *$fault;" "$build/$name.m"; then
    echo "$name: FAIL: no FAULT constant in $model"
    exit 1
fi

rumur --quiet --threads "$threads" --deadlock-detection off --output "$build/$name.c" "$build/$name.m" || {
    echo "$name: FAIL: model does not translate"; exit 1; }
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || {
    echo "$name: FAIL: verifier does not compile"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
found=$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|read of undefined' \
    "$build/$name.log" | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL: stopped after $limit s"
    exit 1
elif [ "$fault" -eq 0 ] && [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: PASS: $states in $seconds s"
elif [ "$fault" -ne 0 ] && [ "$status" -eq 1 ] && [ -n "$found" ]; then
    echo "$name: caught: $found ($states in $seconds s)"
else
    echo "$name: FAIL: exit $status, see $build/$name.log"
    exit 1
fi
