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

# The RTL ties the scan outputs low. The netlist's copy gets the same ties in
# place of its chain ends, which keeps the ports of the synthesis stages, so
# that they serve as hints.
gatesyn ref --top chambal_iecc $lib_words -f "$file_list" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" > "$work/ref.log" 2>&1
sed -e 's/(scan_out\[\([0-9]*\)\])/(scan_chain_end[\1])/g' \
    -e 's/^\(\s*\)output \[15:0\] scan_out;/&\n\1wire [15:0] scan_chain_end;\n\1assign scan_out = 16'"'"'b0;/' \
    "$root/$netlist" > "$work/in/net.v"
cp -r "$root/$stages" "$work/in/stages"

cat > "$work/job.yaml" <<EOT
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: chambal_iecc
verilog_design2_top: chambal_iecc
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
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
eqcheck --config job.yaml
