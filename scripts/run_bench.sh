#!/usr/bin/env bash
# Testbench runs of the array
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="${BENCH_BUILD:-$root/build/bench}"
rtl="${BENCH_RTL:-$root/rtl}"
period=1.111
all_tests=(workload zero_db metric_wires viterbi turbo reset stalls packets modes codes readback)
if [ $# -gt 0 ]; then
  tests=("$@")
else
  tests=("${all_tests[@]}")
fi
extra=${BENCH_PLUSARGS:-}

# Collect the sources
if [ ! -f "$rtl/fec_array.sv" ]; then
  echo "no $rtl/fec_array.sv, so the testbench cannot be built"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi
# Take the RTL in the design's own order, which puts packages first
mapfile -t design_files < <(python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)' "$root/designs/fec_array.json")
if [ ${#design_files[@]} -eq 0 ]; then
  echo "no file list in designs/fec_array.json"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi
sources=()
for name in "${design_files[@]}"; do
  sources+=("$rtl/${name#rtl/}")
done
sources+=("$root"/models/*.v "$root/tb/fec_model_pkg.sv" "$root/tb/fec_array_tb.sv")

# Build the bench
mkdir -p "$build"
echo "building the testbench in $build"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module fec_array_tb \
    -Mdir "$build/obj" "${sources[@]}" >"$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -n 20
  echo "the testbench did not build, see $build/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each test from the project root
passed=0
failed=0
failing=()
for test in "${tests[@]}"; do
  log="$build/$test.log"
  echo "running +test=$test"
  start=$(date +%s.%N)
  (cd "$root" && "$build/obj/Vfec_array_tb" +test="$test" $extra +period_ns=$period) >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  grep '^FIGURE' "$log" | grep -v '^FIGURE cycles' | sed 's/^/  /'
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '  %s passed in %.1f s\n' "$test" "$seconds"
  else
    failed=$((failed + 1))
    failing+=("$test")
    printf '  %s FAILED in %.1f s (exit %d), see %s\n' "$test" "$seconds" "$status" "$log"
    grep -E 'MISMATCH|pending' "$log" | head -n 5 | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failing: ${failing[*]}"
  exit 1
fi
