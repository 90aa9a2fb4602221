#!/bin/sh
# Job file for the equivalence check; arguments: top, the reference's findings, then the Liberty files
top=$1
findings=$2
shift 2
libs=$(printf "'%s', " "$@" | sed 's/, $//')

# Where the reference holds x (a read past the end of an array, an undriven net), the
# netlist may take any value there, as synthesis may.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$findings"; then golden_x=dont_care; fi

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_ahb']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
clock_gates: as_enables
hints: ['in/stages']
budget_wall_s: 3600
threads: 8
report_json: 'report.json'
JOB
