#!/usr/bin/env bash
set -euo pipefail

usage="usage: mutant_proof.sh --patch FILE --work DIR --files LIST --top NAME --clock PORT... --reset PORT=0|1... --lib FILE...
  [--model FILE]... [--define NAME]... [--box MODULE]... [--hold PORT=0|1]... [--expect equal|different] [--budget SECONDS] [--threads N]"

patch_file=
work=
file_list=
top=
expect=equal
budget=600
threads=2
clocks=()
resets=()
libraries=()
models=()
defines=()
boxes=()
holds=()
while (( $# )); do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --files) file_list=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --reset) resets+=("$2"); shift 2 ;;
    --lib) libraries+=("$2"); shift 2 ;;
    --model) models+=("$(realpath "$2")"); shift 2 ;;
    --define) defines+=(-D "$2"); shift 2 ;;
    --box) boxes+=("$2"); shift 2 ;;
    --hold) holds+=("$2"); shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[[ -n $patch_file && -n $work && -n $file_list && -n $top && ${#clocks[@]} -gt 0 && ${#resets[@]} -gt 0 &&
   ${#libraries[@]} -gt 0 && $expect =~ ^(equal|different)$ ]] || { echo "$usage" >&2; exit 2; }

for program in gatesyn eqcheck patch; do
  command -v $program > /dev/null || { echo "mutant_proof: $program is not installed" >&2; exit 1; }
done
for path in "$patch_file" "$file_list" "${libraries[@]}" "${models[@]}"; do
  [[ -e $path ]] || { echo "mutant_proof: $path is missing" >&2; exit 1; }
done

name=$(basename "$patch_file" .patch)
patch_file=$(realpath "$patch_file")
mapfile -t sources < "$file_list"

# the checker refuses links in its path and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/original" "$work/mutant" "$work/in"
work=$(realpath "$work")
for source in "${sources[@]}"; do
  install -D -m 644 "$source" "$work/original/$source"
  install -D -m 644 "$source" "$work/mutant/$source"
done

patch -d "$work/mutant" -p1 --batch --forward --no-backup-if-mismatch < "$patch_file" > "$work/patch.log" 2>&1 ||
  { cat "$work/patch.log" >&2; echo "mutant_proof: $name does not apply to the RTL" >&2; exit 1; }
if diff -r -q "$work/original" "$work/mutant" > /dev/null; then
  echo "mutant_proof: $name changes nothing" >&2
  exit 1
fi

lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$library")
done
box_words=()
for box in "${boxes[@]}"; do
  box_words+=(--blackbox "$box")
done

# reference from the original RTL, the mutated RTL synthesized with its inner stages as hints
(cd "$work/original" && gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" "${defines[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${models[@]}" "${sources[@]}") > "$work/reference.log" 2>&1 ||
  { tail -20 "$work/reference.log" >&2; echo "mutant_proof: the reference of the original RTL failed" >&2; exit 1; }
(cd "$work/mutant" && gatesyn --top "$top" "${lib_words[@]}" "${box_words[@]}" "${defines[@]}" --threads "$threads" \
  --same-polarity --registers keep --dont-use 'sg13g2_sdf*' --dont-use sg13g2_lgcp_1 --dont-use sg13g2_slgcp_1 \
  ${models:+--mem-max-bits 1000000} --stages "$work/in/stages" -o "$work/in/netlist.v" "${models[@]}" "${sources[@]}") > "$work/synth.log" 2>&1 ||
  { tail -20 "$work/synth.log" >&2; echo "mutant_proof: synthesis of the mutated RTL failed" >&2; exit 1; }

yaml_list() { local items; items=$(printf "'%s', " "$@"); echo "[${items%, }]"; }
yaml_map() { local items; items=$(printf '%s, ' "${@/=/: }"); echo "{${items%, }}"; }
constants=
if (( ${#holds[@]} )); then
  constants="constants: $(yaml_map "${holds[@]}")"
fi

# reset held over one tick of each clock, then every input free
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(yaml_list "${libraries[@]}")
mode: reset
reset: $(yaml_map "${resets[@]}")
reset_cycles: 1
settle_on: each_clock
golden_x: free
coarse_cells: true
clock: $(yaml_list "${clocks[@]}")
control_rule: off
$constants
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
threads: $threads
budget_wall_s: $budget
EOF

cd "$work"
status=0
start=$SECONDS
timeout $(( budget + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
elapsed=$(( SECONDS - start ))
verdict=$(grep -o 'Verdict: .*' eqcheck.log 2>/dev/null | tail -1 || true)
echo "mutant_proof: $name eqcheck exit $status in $elapsed s"
echo "mutant_proof: ${verdict:-no verdict in $work/eqcheck.log}"

# a bad input passes only on a definite difference, never on a time-out or an undecided answer
if [[ $expect == equal && $status -eq 0 ]] && grep -q '^Verdict: EQUIVALENT (exit 0)' <<< "$verdict"; then
  echo "mutant_proof: PASS $name equals the original RTL from reset"
elif [[ $expect == different && $status -eq 1 ]] && grep -q '^Verdict: NOT-EQUIVALENT (exit 1)' <<< "$verdict"; then
  echo "mutant_proof: PASS $name differs from the original RTL"
else
  echo "mutant_proof: FAIL $name, expected $expect, log in $work/eqcheck.log" >&2
  exit 1
fi
