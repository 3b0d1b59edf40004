#!/usr/bin/env bash
# Scan shift simulation of the gate-level netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: run_scan_shift.sh [--break swap|tie] tile|array"
break_kind=""
if [ "${1:-}" = "--break" ]; then
  break_kind=${2:-}
  shift 2 || true
fi
level=${1:-}

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL: ${level:-no level}"
  exit 1
}

case "$level" in
  tile) top=fec_tile; chains=8 ;;
  array) top=fec_array; chains=36 ;;
  *) echo "$usage"; fail "no level given" ;;
esac
case "$break_kind" in
  ""|swap|tie) ;;
  *) echo "$usage"; fail "unknown fault '$break_kind'" ;;
esac

# Check the inputs
tile_netlist=${SCAN_TILE_NETLIST:-$root/build/fec_tile/6_final.v}
array_netlist=${SCAN_ARRAY_NETLIST:-$root/build/fec_array/6_final.v}
netlists=("$tile_netlist")
if [ "$level" = array ]; then
  netlists=("$array_netlist" "$tile_netlist")
fi
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
[ -n "${SIMULATOR:-}" ] || fail "no simulator command in SIMULATOR (run it through make scan-shift-$level)"
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set"
cell_models=$PLATFORM_DIR/verilog/stdcell
[ -d "$cell_models" ] || fail "no cell models in $cell_models"

build=${SCAN_BUILD:-$root/build/scan_sim}/$level${break_kind:+_$break_kind}
rm -rf "$build"
mkdir -p "$build/cells"
echo "scan shift of $top in $build"
for netlist in "${netlists[@]}"; do
  echo "  netlist $netlist"
done

# Copy the kit's models for the L and SL flavours, which have none of their own
for model in "$cell_models"/asap7sc7p5t_*.v "$cell_models/empty.v"; do
  [ -f "$model" ] || fail "no cell model $model"
  name=$(basename "$model" .v)
  for flavour in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$build/cells/${name}_$flavour.v"
  done
done

# Trace the chains
trace=(python3 "$root/scripts/scan_chains.py" --top "$top" --lengths "$build/lengths.txt")
for netlist in "${netlists[@]}"; do
  trace+=(--netlist "$netlist")
done
# Spare flops stay off the chains until a fix takes them into use
trace+=(--allow 'spare_*')
if [ "$level" = array ]; then
  trace+=(--allow 'u_reset.u_sync[./]*')
fi
if [ -n "$break_kind" ]; then
  trace+=(--break "$break_kind" --broken-copy "$build/broken.v")
fi
"${trace[@]}" | tee "$build/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains do not trace"
lines=$(wc -l < "$build/lengths.txt")
[ "$lines" -eq "$chains" ] || fail "$lines chains traced, $chains expected"

# Simulate the cut copy in place of the netlist that it was made from
if [ -n "$break_kind" ]; then
  netlists[0]=$build/broken.v
fi

# Shift through every chain
{
  echo "+define+SCAN_TOP=$top"
  echo "+define+SCAN_CHAINS=$chains"
  echo "+lengths=$build/lengths.txt"
  echo "$root/tb/scan_shift_tb.sv"
  printf '%s\n' "${netlists[@]}"
  printf '%s\n' "$build"/cells/*.v
  echo "$root/models/fakeram_256x64.v"
  echo "$root/models/fakeram7_64x256.v"
} > "$build/files.f"
echo "simulating, log in $build/simulation.log"
start=$SECONDS
sh -c "$SIMULATOR" simulator "$build/files.f" scan_shift_tb 2>&1 | tee "$build/simulation.log" |
  grep --line-buffered -E '^(shifting|shifted|chain|SCAN)'
status=${PIPESTATUS[0]}
echo "simulated in $((SECONDS - start)) s, exit $status"
last=$(grep -E '^SCAN (PASS|FAIL)' "$build/simulation.log" | tail -n 1)
if [ "$status" -ne 0 ] || [[ "$last" != "SCAN PASS"* ]]; then
  grep -iE 'error' "$build/simulation.log" | head -n 5
  fail "the shift did not pass"
fi
echo "SCAN SHIFT PASS: $top, $chains chains, lengths $(cut -d' ' -f2 "$build/lengths.txt" | sort -n | uniq -c | awk '{printf "%s%s x %s", sep, $1, $2; sep=", "}')"
