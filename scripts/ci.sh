#!/usr/bin/env bash
# Continuous-integration checks

set -u
cd "$(dirname "$0")/.."
rm -rf build/ci/results
mkdir -p build/ci/results
start_all=$SECONDS

# Run one named check, and keep its verdict in a file of its own, since
# the two lanes below run side by side
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "$((SECONDS - start))" > build/ci/results/$name.passed
    echo "   $name passed in $((SECONDS - start)) s"
  else
    echo "$((SECONDS - start))" > build/ci/results/$name.failed
    echo "   $name FAILED in $((SECONDS - start)) s, last lines of $log:"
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

# Share the cores between the function checks and the flow
processors=$(nproc)
if [ "$processors" -ge 12 ]; then
  flow_cores=0-3
  flow_threads=4
  function_cores=4-$((processors - 1))
  function_jobs=$((processors - 4))
else
  flow_cores=0-$((processors - 1))
  flow_threads=$processors
  function_cores=$flow_cores
  function_jobs=$processors
fi

check tools tools_present
check eco_sources make eco-sources eco4-sources

# Function of the newest release, on the patched copies of the 1.0 sources:
# lock, design, bench, mutants and coverage of the 1.4 top and of the tile,
# whose RTL is that of 1.1. The 1.0 sources are locked, so their function
# checks run in a sign-off of 1.0 alone.
function_lane() {
  check fec_array_eco4_function taskset -c $function_cores signoff run signoff/fec_array-eco4.toml \
    --only lock,design,bench,mutants,coverage -j $function_jobs --out build/ci/function_fec_array_eco4
  check fec_tile_eco1_function taskset -c $function_cores signoff run signoff/fec_tile-eco1.toml \
    --only lock,design,bench,mutants,coverage -j $function_jobs --out build/ci/function_fec_tile_eco1
}

# The tile's flow through placement, its checks and equivalence, and the
# early sign-off of both levels. The top's early run takes a netlist
# synthesized with the tile as a black box, since the tile is not routed here.
flow_lane() {
  local settings="CORES=$flow_cores THREADS=$flow_threads"
  check model_self_check env BENCH_DIR=build/eco4/tb taskset -c $flow_cores scripts/run_model_check.sh
  check extrinsic_unit make $settings eco-check CHECK=extrinsic-unit
  check reset_xcheck make $settings reset-xcheck
  check tile_place make $settings tile-place
  check tile_checks make $settings tile-check
  check tile_equivalence make $settings tile-equivalence
  check scan_shift_tile_placed make $settings scan-shift-tile SCAN_STAGE=3_place
  check tile_early taskset -c $flow_cores signoff run signoff/fec_tile.toml --early build/fec_tile/3_place.def --out build/ci/early_tile
  check array_synth_early make $settings array-synth-early
  check array_early taskset -c $flow_cores signoff run signoff/fec_array.toml --early build/fec_array/early/1_synth.v --out build/ci/early_array
}

function_lane > build/ci/function_lane.txt 2>&1 &
function_pid=$!
flow_lane
wait $function_pid
cat build/ci/function_lane.txt

passed=$(ls build/ci/results | grep -c '\.passed$')
failed=$(ls build/ci/results | grep -c '\.failed$')
failures=$(ls build/ci/results | sed -n 's/\.failed$//p' | tr '\n' ' ')
echo "failed checks: ${failures:-none}"
echo "$passed passed, $failed failed in $((SECONDS - start_all)) s"
[ "$failed" -eq 0 ] && [ "$passed" -eq 14 ]
