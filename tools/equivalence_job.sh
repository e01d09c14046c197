#!/bin/sh
top=$1
liberty=$2
clocks=$3
threads=$4
wall=$5
cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(echo $liberty | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
JOB
# Several clocks leave glitches and crossings to the crossing checks.
case "$clocks" in
  *' '*) echo "control_rule: off" ;;
esac
