#!/usr/bin/env bash
# Unit check of the extrinsic unit against the reference model
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: run_extrinsic_unit.sh [--rtl FOLDER] [--bench FOLDER] [--seed N] [--pairs N]"
rtl=rtl
bench=tb
seed=1
pairs=300

fail() {
  echo "$1"
  echo "EXTRINSIC UNIT FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=${2:-}; shift 2 || shift ;;
    --bench) bench=${2:-}; shift 2 || shift ;;
    --seed) seed=${2:-}; shift 2 || shift ;;
    --pairs) pairs=${2:-}; shift 2 || shift ;;
    *) echo "$usage"; fail "unexpected argument $1" ;;
  esac
done
[[ "$seed" =~ ^[0-9]+$ ]] || { echo "$usage"; fail "bad seed '$seed'"; }
[[ "$pairs" =~ ^[0-9]+$ ]] && [ "$pairs" -gt 0 ] || { echo "$usage"; fail "bad pair count '$pairs'"; }
[ -n "$rtl" ] || { echo "$usage"; fail "no RTL folder given"; }
[ -n "${SIMULATOR:-}" ] || fail "no simulator command in SIMULATOR (run it through make extrinsic-unit)"

# Take relative folders from the project's root
case "$rtl" in
  /*) ;;
  *) rtl=$root/$rtl ;;
esac
case "$bench" in
  /*) ;;
  *) bench=$root/$bench ;;
esac
[ -d "$rtl" ] || fail "no RTL folder $rtl"
[ -d "$bench" ] || fail "no bench folder $bench"

build=${EXTRINSIC_BUILD:-$root/build/unit_sim}/extrinsic
rm -rf "$build"
mkdir -p "$build"
echo "extrinsic unit check in $build, RTL from $rtl, bench from $bench, seed $seed, $pairs pairs a mode"

# List the model, the unit and the bench
sources=("$bench/fec_model_pkg.sv" "$rtl/fec_extrinsic.sv" "$bench/fec_extrinsic_tb.sv")
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "no source $source"
done
{
  echo "+seed=$seed"
  echo "+pairs=$pairs"
  printf '%s\n' "${sources[@]}"
} > "$build/files.f"

# Simulate, showing the bench's progress and results
start=$SECONDS
sh -c "$SIMULATOR" simulator "$build/files.f" fec_extrinsic_tb 2>&1 | tee "$build/simulation.log" |
  grep --line-buffered -E '^(\[|LE_UNIT|BENCH)'
status=${PIPESTATUS[0]}
echo "simulated in $((SECONDS - start)) s, exit $status"

# The bench's own lines start with these words; its last one must be the pass
last=$(grep -E '^(\[|LE_UNIT|BENCH)' "$build/simulation.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  grep -iE 'error' "$build/simulation.log" | head -n 5
  fail "the bench did not pass (last line '$last')"
fi
echo "EXTRINSIC UNIT PASS: $(grep -c '^LE_UNIT' "$build/simulation.log") modes, RTL from $rtl"
