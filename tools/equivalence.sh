#!/usr/bin/env bash
set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4
file_list=$5
shift 5
libraries=("$@")

for path in "$netlist" "$stages" "$file_list" "${libraries[@]}"; do
  [[ -e $path ]] || { echo "equivalence: $path is missing" >&2; exit 1; }
done

# the checker refuses links in its path and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$library")
done

# reference from the RTL, without the scan outputs that the RTL ties low
mapfile -t sources < "$file_list"
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" "${sources[@]}"

# the netlist with its scan outputs made inner wires
python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text, declared = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
if declared != 1:
    sys.exit("equivalence: no scan_out output in the netlist")
open(sys.argv[2], "w").write(head + ");" + rest)
EOF

cp -r "$stages" "$work/in/stages"

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: 8
budget_wall_s: 1800
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [[ $status -ne 0 ]]; then
  echo "equivalence: FAIL, eqcheck exit $status (log in $work/eqcheck.log)" >&2
  exit 1
fi
echo "equivalence: PASS, $netlist equals the RTL with scan_en held at 0"
