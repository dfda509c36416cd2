#!/bin/bash
# equivalence of a layout netlist with the RTL, for tools/tools.mk
# usage: equiv.sh TOP NETLIST STAGES_DIR WORK_DIR "CLOCKS" "BLACKBOXES" "LIBS" RTL_FILES...
set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4
clocks=$5
boxes=$6
libs=$7
shift 7

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in/stages"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_flags=()
lib_list=""
for lib in $libs; do
  lib_flags+=(--lib "$lib")
  lib_list+="'$lib', "
done
box_flags=()
for box in $boxes; do
  box_flags+=(--blackbox "$box")
done
clock_list=""
for clock in $clocks; do
  clock_list+="'$clock', "
done

gatesyn ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" "$@"

# several clocks, so glitches and crossings are left to other checks; scan held off
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: 4
EOF

cd "$work"
eqcheck --config job.yaml
