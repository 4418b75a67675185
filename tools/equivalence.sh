#!/bin/bash
# Proves a layout netlist equal to the RTL with eqcheck.
# Usage: tools/equivalence.sh FOLDER NETLIST FILE_LIST STAGES TECH_SETUP
set -euo pipefail
folder=$1 netlist=$2 file_list=$3 stages=$4 tech_setup=$5
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

libs=$(tclsh <<EOT
source $tech_setup
puts [join [concat \$tech_libs_SS \$tech_macro_libs] " "]
EOT
)
lib_words=""
lib_list=""
for lib in $libs; do
    lib_words="$lib_words --lib $lib"
    lib_list="$lib_list'$lib', "
done

# The scan outputs are compared in no mode: the RTL ties them low and the
# chains drive them in the layout. They leave the reference as ports, and the
# netlist's copy keeps them as a plain wire.
gatesyn ref --top chambal_iecc $lib_words -f "$file_list" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" > "$work/ref.log" 2>&1
sed -e '/^\s*\(output\|wire\) \[15:0\] scan_out;/d' \
    -e 's/\bscan_out,\s*//' \
    -e 's/^\(\s*\)input \[15:0\] scan_in;/&\n\1wire [15:0] scan_out;/' \
    "$root/$netlist" > "$work/in/net.v"
if [ -n "${EQUIVALENCE_EDIT:-}" ]; then
    sed -i -f "$root/$EQUIVALENCE_EDIT" "$work/in/net.v"
fi
cp -r "$root/$stages" "$work/in/stages"

# Reads past the end of a memory of other than 2^n rows are x in the
# reference and any value in the netlist, so those findings need dont_care.
golden_x=free
if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

cat > "$work/job.yaml" <<EOT
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: chambal_iecc
verilog_design2_top: chambal_iecc
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, apb_pclk]
reset: {rst_n: 0, apb_presetn: 0}
reset_cycles: 3
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: 6
budget_wall_s: 1800
EOT

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
    echo "EQUIVALENCE FAIL: exit $status, see $work/eqcheck.log"
    exit $status
fi
echo "EQUIVALENCE PASS"
