#!/usr/bin/env bash
set -euo pipefail

# register-by-register comparison of two netlists; writes the compare points that differ, one a line
golden=$1
candidate=$2
work=$3
points=$4
shift 4
libraries=("$@")

for path in "$golden" "$candidate" "${libraries[@]}"; do
  [[ -e $path ]] || { echo "changed_points: $path is missing" >&2; exit 1; }
done

# the checker refuses links in its path and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in" "$(dirname "$points")"
work=$(realpath "$work")
points=$(realpath "$points")

# scan outputs, which the RTL ties low, made inner wires on both sides
for side in golden candidate; do
  python3 - "${!side}" "$work/in/$side.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text, declared = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
if declared != 1:
    sys.exit("changed_points: no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ");" + rest)
PYTHON
done

lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$library")
done
cd "$work"
status=0
# the command line reports at most 16 differing points; a job file with MAX_DIFFERENCES set reports more
if [[ -n ${MAX_DIFFERENCES:-} ]]; then
  {
    echo "input_paths: [in/golden.v, in/candidate.v]"
    echo "verilog_design1_top: glv_datapath"
    echo "verilog_design2_top: glv_datapath"
    echo "liberty_files: [$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')]"
    echo "registers: paired"
    echo "clock: [core_clk, reg_clk]"
    echo "constants: {scan_en: 0}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "threads: ${THREADS:-8}"
    echo "budget_wall_s: 1200"
    echo "max_reported_differences: $MAX_DIFFERENCES"
  } > job.yaml
  eqcheck --config job.yaml > run.txt 2>&1 || status=$?
else
  eqcheck in/golden.v in/candidate.v --top glv_datapath --paired "${lib_words[@]}" --clock core_clk --clock reg_clk \
    --const scan_en=0 --report report.json --log eqcheck.log --threads "${THREADS:-8}" --wall 1200 > run.txt 2>&1 || status=$?
fi
cat run.txt
case $status in
  0) : > "$points" ;;
  1) sed -n 's/.*Found difference for PO: \(.*\) (index [0-9]*)$/\1/p' eqcheck.log > "$points"
     [[ -s $points ]] || { echo "changed_points: not equivalent, but no differing point in the log" >&2; exit 1; } ;;
  *) echo "changed_points: eqcheck exit $status, no answer" >&2; exit 1 ;;
esac
echo "changed_points: $(wc -l < "$points") differing compare points in $points"
