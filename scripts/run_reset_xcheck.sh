#!/usr/bin/env bash
# Four-state reset check of the array RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: run_reset_xcheck.sh [--reset-cycles N]"
reset_cycles=4
if [ "${1:-}" = "--reset-cycles" ]; then
  reset_cycles=${2:-}
  shift 2 || true
fi

fail() {
  echo "$1"
  echo "RESET X FAIL"
  exit 1
}

[[ "$reset_cycles" =~ ^[0-9]+$ ]] || { echo "$usage"; fail "bad reset length '$reset_cycles'"; }
[ $# -eq 0 ] || { echo "$usage"; fail "unexpected argument $1"; }
[ -n "${SIMULATOR:-}" ] || fail "no simulator command in SIMULATOR (run it through make reset-xcheck)"

design=${DESIGN_FILE:-designs/fec_array.json}
build=${RESET_BUILD:-$root/build/scan_sim}/reset_$reset_cycles
rm -rf "$build"
mkdir -p "$build"
echo "reset check of fec_array in $build, rst_n low for $reset_cycles edges"

# List the RTL in the design's order, with the models of the SRAMs and cells
if ! python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + name)' "$root/$design" "$root" > "$build/rtl.f"; then
  fail "cannot read the file list of $design"
fi
[ -s "$build/rtl.f" ] || fail "no RTL listed in $design"
while read -r source; do
  [ -f "$source" ] || fail "no source $source"
done < "$build/rtl.f"
{
  echo "+reset_cycles=$reset_cycles"
  echo "$root/tb/reset_xcheck_tb.sv"
  cat "$build/rtl.f"
  printf '%s\n' "$root"/models/*.v
} > "$build/files.f"
echo "$(wc -l < "$build/rtl.f") RTL files and $(ls "$root"/models/*.v | wc -l) models"

# Simulate from unknown state
start=$SECONDS
sh -c "$SIMULATOR" simulator "$build/files.f" reset_xcheck_tb 2>&1 | tee "$build/simulation.log" |
  grep --line-buffered -vE 'warning'
status=${PIPESTATUS[0]}
echo "simulated in $((SECONDS - start)) s, exit $status"
last=$(grep -E '^RESET X (PASS|FAIL)' "$build/simulation.log" | tail -n 1)
if [ "$status" -ne 0 ] || [[ "$last" != "RESET X PASS"* ]]; then
  fail "the check did not pass"
fi
echo "RESET X PASS: fec_array RTL, rst_n low for $reset_cycles edges"
