#!/usr/bin/env bash
# Continuous-integration checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one named check and count it
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# Find every tool that the checks call
tools_present() {
  local missing=0
  for tool in make signoff openroad verilator python3 $(make -s tool-commands); do
    if command -v "$tool" > /dev/null; then
      echo "$tool: $(command -v "$tool")"
    else
      echo "$tool: missing"
      missing=1
    fi
  done
  return $missing
}

check tools tools_present
check model_self_check scripts/run_model_check.sh
check reset_xcheck make reset-xcheck
check lock_design_bench_mutants_coverage signoff run signoff/fec_array.toml --only lock,design,bench,mutants,coverage -j 12 --out build/ci/signoff_bench
check tile_place make tile-place
check tile_checks make tile-check
check tile_equivalence make tile-equivalence
check tile_early signoff run signoff/fec_tile.toml --early build/fec_tile/3_place.def --out build/ci/early_tile
check tile_route make tile-gds tile-views
check scan_shift_tile make scan-shift-tile
check array_synth make array-synth
check array_early signoff run signoff/fec_array.toml --early build/fec_array/1_synth.v --out build/ci/early_array

echo "failed checks:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
