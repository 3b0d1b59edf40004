#!/usr/bin/env bash
# Inputs and verdict of the idle power check
set -uo pipefail

usage() {
  echo "usage: $0 prepare DIR TILE_NETLIST ARRAY_NETLIST [INPUT...]"
  echo "       $0 report DIR LIMIT PARASITICS"
  exit 2
}

# Write the cell models of all three threshold flavours and the source list
prepare() {
  local dir=$1
  local tile_netlist=$2
  local array_netlist=$3
  shift 3
  local models=$PLATFORM_DIR/verilog/stdcell
  local bench=${BENCH_DIR:-tb}
  local missing=0

  # Check the later steps' inputs too, before the simulation spends its minutes
  for path in "$tile_netlist" "$array_netlist" "$models/empty.v" "$@"; do
    if [ ! -f "$path" ]; then
      echo "FAIL  missing $path"
      missing=1
    fi
  done
  [ "$missing" -eq 0 ] || exit 1
  mkdir -p "$dir/logs" "$dir/reports"

  # The kit models only the RVT cells, so copy each module under the LVT and SLVT
  # names too, and keep one copy of each primitive, which the files repeat.
  echo "writing cell models for R, L and SL cells to $dir/cells.v"
  awk '
    /^primitive / { name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1; primitive = 1 }
    primitive { if (keep) print; if ($1 == "endprimitive") primitive = 0; next }
    /^module / { inside = 1; head = $0; body = ""; next }
    inside {
      body = body $0 "\n"
      if ($1 == "endmodule") {
        inside = 0
        split("R L SL", flavours, " ")
        for (i = 1; i <= 3; i++) {
          line = head
          sub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavours[i], line)
          printf "%s\n%s", line, body
        }
      }
      next
    }
    { print }
  ' "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models/empty.v" > "$dir/cells.v" || exit 1
  echo "  $(grep -c '^module' "$dir/cells.v") cell modules"

  # List the sources in the order the simulator needs
  printf '%s\n' "$dir/cells.v" models/fakeram_256x64.v models/fakeram7_64x256.v \
    "$tile_netlist" "$array_netlist" "$bench"/fec_model_pkg.sv "$bench"/fec_array_tb.sv "$bench"/fec_idle_power_tb.sv \
    > "$dir/sources.f"
  echo "simulating $tile_netlist and $array_netlist"
}

# Add up the levels, compare idle with full load and print the verdict
report() {
  local dir=$1
  local limit=$2
  local parasitics=$3

  for level in fec_tile fec_array; do
    if [ ! -s "$dir/$level.figures" ]; then
      echo "FAIL  no figures of $level in $dir/$level.figures"
      exit 1
    fi
  done

  awk -v limit="$limit" -v parasitics="$parasitics" '
    FNR == 1 { level = (FILENAME ~ /fec_tile/) ? "tiles" : "top" }
    NF != 6 { print "FAIL  unparsed line in " FILENAME ": " $0; bad = 1; next }
    $3 != "Macro" {
      for (i = 0; i < 3; i++) {
        power[level, $2, i] += $(4 + i) * 1e3
        power["whole", $2, i] += $(4 + i) * 1e3
      }
      if ($3 == "Clock" || $3 == "Sequential") {
        clocked[level, $2] += ($4 + $5) * 1e3
        clocked["whole", $2] += ($4 + $5) * 1e3
      }
      seen[level, $2] = 1
    }
    END {
      if (bad)
        exit 1
      split("tiles top whole", levels, " ")
      split("viterbi turbo idle", windows, " ")
      for (w = 1; w <= 3; w++)
        if (!seen["tiles", windows[w]] || !seen["top", windows[w]]) {
          print "FAIL  no " windows[w] " window in the figures"
          exit 1
        }
      if (parasitics == "placement")
        print "ESTIMATE  placement parasitics and ideal clocks, so every figure below is an estimate"
      print "Standard-cell power at SS, 0.63 V, 100 C, clock 1111 ps, leakage included (mW)"
      printf "%-7s %-8s %9s %9s %9s %9s\n", "level", "window", "internal", "switching", "leakage", "total"
      for (l = 1; l <= 3; l++)
        for (w = 1; w <= 3; w++) {
          key = levels[l] SUBSEP windows[w]
          total[key] = power[key, 0] + power[key, 1] + power[key, 2]
          printf "%-7s %-8s %9.3f %9.3f %9.3f %9.3f\n", levels[l], windows[w], power[key, 0], power[key, 1], \
            power[key, 2], total[key]
        }

      # Take the lower of the two load windows as full load, which gives the higher ratio
      full = (total["whole" SUBSEP "turbo"] < total["whole" SUBSEP "viterbi"]) ? "turbo" : "viterbi"
      printf "Full load is the %s window, the lower of the two load windows\n", full
      for (l = 1; l <= 3; l++) {
        ratio[levels[l]] = total[levels[l] SUBSEP "idle"] / total[levels[l] SUBSEP full]
        printf "Idle over full load, %-5s %6.2f%%   (clock tree and flops while idle %.3f mW)\n", levels[l], \
          100 * ratio[levels[l]], clocked[levels[l], "idle"]
      }
      verdict = (ratio["whole"] <= limit) ? "PASS" : "FAIL"
      printf "%s  idle standard-cell power is %.2f%% of full load, limit %.1f%%%s\n", verdict, 100 * ratio["whole"], \
        100 * limit, (parasitics == "placement") ? " (estimate)" : ""
      exit (verdict == "PASS") ? 0 : 1
    }
  ' "$dir/fec_tile.figures" "$dir/fec_array.figures"
}

case "${1:-}" in
  prepare)
    [ $# -ge 4 ] || usage
    shift
    prepare "$@"
    ;;
  report)
    [ $# -eq 4 ] || usage
    report "$2" "$3" "$4"
    ;;
  *)
    usage
    ;;
esac
