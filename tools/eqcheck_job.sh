#!/bin/sh
# Equivalence job of one level: TOP FOLDER STAGES
# The folder holds inputs/reference.v, inputs/reference.v.boxes and
# inputs/netlist.v; the synthesis stages are copied beside them as hints.
set -e
top=$1
folder=$2
stages=$3
rm -rf "$folder/inputs/stages"
cp -r "$stages" "$folder/inputs/stages"
libraries=""
for lib in $LIB_FILES $ADDITIONAL_LIBS; do
    libraries="$libraries'$lib', "
done
cat <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['inputs/stages']
budget_wall_s: 3600
report_json: 'report.json'
JOB
