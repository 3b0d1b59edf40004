#!/usr/bin/env bash
# Reference model self-check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="${MODEL_BUILD:-$root/build/model/check}"
bench="$root/${BENCH_DIR:-tb}"
mkdir -p "$build"

# Build the bench
echo "building the model self-check in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module fec_model_check -Mdir "$build/obj" \
  "$bench/fec_model_pkg.sv" "$bench/fec_model_check.sv" >"$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "model self-check did not build"
  exit 1
}

# Run it, keeping the bench's own lines
echo "running"
set +e
"$build/obj/Vfec_model_check" +verilator+quiet | grep -v '^- ' | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e

last=$(tail -n 1 "$build/run.log")
if [ "$status" -ne 0 ] || [ "$last" != "MODEL PASS" ]; then
  echo "model self-check failed: last line \"$last\", simulator exit $status"
  exit 1
fi
