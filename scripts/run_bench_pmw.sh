#!/usr/bin/env bash
# Model and RTL at path-metric widths 10 and 13
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
tests=(viterbi metric_wires turbo)
passed=0
failed=0

for width in 10 13; do
  copy="$root/build/bench_pmw/$width"
  echo "PM_W $width: copying the RTL to $copy"
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$root"/rtl/*.sv "$copy/rtl/"

  # Set the default of PM_W in the top and the tile, and check that it took
  ok=1
  for file in fec_array.sv fec_tile.sv; do
    if [ ! -f "$copy/rtl/$file" ]; then
      echo "  rtl/$file is missing"
      ok=0
      continue
    fi
    sed -E -i "s/(parameter[[:space:]]+(int[[:space:]]+)?(unsigned[[:space:]]+)?PM_W[[:space:]]*=[[:space:]]*)[0-9]+/\1$width/" \
      "$copy/rtl/$file"
    if ! grep -Eq "PM_W[[:space:]]*=[[:space:]]*$width\b" "$copy/rtl/$file"; then
      echo "  no default of PM_W was found in rtl/$file"
      ok=0
    fi
  done
  if [ "$ok" -ne 1 ]; then
    failed=$((failed + ${#tests[@]}))
    continue
  fi

  # Build and run the subset with the model at the same width
  output=$(BENCH_RTL="$copy/rtl" BENCH_BUILD="$copy/bench" BENCH_PLUSARGS="+pm_w=$width" \
    "$root/scripts/run_bench.sh" "${tests[@]}" 2>&1)
  echo "$output" | sed 's/^/  /'
  summary=$(echo "$output" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -n 1)
  if [ -z "$summary" ]; then
    failed=$((failed + ${#tests[@]}))
  else
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
