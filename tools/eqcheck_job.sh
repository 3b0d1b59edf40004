#!/bin/sh
# Equivalence job of one level
# Usage: eqcheck_job.sh TOP FOLDER STAGES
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
reset: {rst_n: 0}
reset_cycles: 16
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['inputs/stages']
budget_wall_s: 3600
report_json: 'report.json'
JOB
