#!/usr/bin/env bash
set -euo pipefail

usage="usage: unit_proof.sh --unit FILE [--top NAME] --work DIR --rtl FILE... [--model FILE]... [--patch FILE [--rename MODULE]]
  [--engine 'abc pdr'] [--multiclock] [--define NAME]... [--timeout SECONDS] [--expect proved|failed]"

unit=
top=
work=
patch_file=
rename=
engine='abc pdr'
multiclock=off
time_limit=600
expect=proved
rtl=()
models=()
defines=()
while (( $# )); do
  case $1 in
    --unit) unit=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --rtl) rtl+=("$2"); shift 2 ;;
    --model) models+=("$2"); shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --rename) rename=$2; shift 2 ;;
    --engine) engine=$2; shift 2 ;;
    --multiclock) multiclock=on; shift ;;
    --define) defines+=("-D$2"); shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
mapfile -t rtl < <(printf '%s\n' "${rtl[@]}" | awk '!seen[$0]++')
mapfile -t models < <(printf '%s\n' "${models[@]}" | awk 'NF && !seen[$0]++')
top=${top:-$(basename "$unit" .sv)}
[[ -n $unit && -n $work && ${#rtl[@]} -gt 0 && $expect =~ ^(proved|failed)$ ]] || { echo "$usage" >&2; exit 2; }
[[ -z $rename || -n $patch_file ]] || { echo "$usage" >&2; exit 2; }

for program in sby yosys yosys-abc patch timeout; do
  command -v $program > /dev/null || { echo "unit_proof: $program is not installed" >&2; exit 1; }
done
for path in "$unit" "${rtl[@]}" "${models[@]}" ${patch_file:+"$patch_file"}; do
  [[ -f $path ]] || { echo "unit_proof: $path is missing" >&2; exit 1; }
done

name=$(basename "$unit" .sv)${patch_file:+_$(basename "$patch_file" .patch)}
rm -rf "$work"
mkdir -p "$work/original" "$work/patched"
for source in "${rtl[@]}" "${models[@]}" "$unit"; do
  install -D -m 644 "$source" "$work/original/$source"
  install -D -m 644 "$source" "$work/patched/$source"
done
work=$(realpath "$work")

# the patch must change a file of the unit, or the check would prove the original against itself
sources=("${rtl[@]}" "${models[@]}" "$unit")
if [[ -n $patch_file ]]; then
  patch -d "$work/patched" -p1 --batch --forward --no-backup-if-mismatch < "$patch_file" > "$work/patch.log" 2>&1 ||
    { cat "$work/patch.log" >&2; echo "unit_proof: $patch_file does not apply to the unit" >&2; exit 1; }
  if diff -r -q "$work/original" "$work/patched" > /dev/null; then
    echo "unit_proof: $patch_file changes nothing in the unit" >&2
    exit 1
  fi
fi

# original and mutated module side by side, the mutated one renamed
read_files=()
if [[ -n $rename ]]; then
  changed=$(grep -l -E "^module $rename\b" "${rtl[@]/#/$work/patched/}" || true)
  [[ $(wc -w <<< "$changed") -eq 1 ]] || { echo "unit_proof: module $rename is not in exactly one file" >&2; exit 1; }
  touched=$(cd "$work" && diff -r -q original patched | awk '{print $4}' || true)
  [[ $work/$touched == "$changed" ]] || { echo "unit_proof: $patch_file changes more than module $rename" >&2; exit 1; }
  sed -E "s/^module $rename\b/module ${rename}_mutant/" "$changed" > "$work/mutant_${rename}.sv"
  grep -q -E "^module ${rename}_mutant\b" "$work/mutant_${rename}.sv" || { echo "unit_proof: renaming $rename failed" >&2; exit 1; }
  read_files=("${sources[@]/#/original/}" "mutant_${rename}.sv")
else
  read_files=("${sources[@]/#/patched/}")
fi

cat > "$work/$name.sby" <<EOF
[options]
mode prove
multiclock $multiclock
timeout $time_limit

[engines]
$engine

[script]
read_slang ${defines[*]} --top $top ${read_files[*]##*/}
prep -top $top
check -assert
# an out-of-range part select reads as any value rather than x, which the AIGER writer refuses
techmap
setundef -anyseq

[files]
$(printf '%s\n' "${read_files[@]/#/$work/}")
EOF

cd "$work"
status=0
start=$SECONDS
# abc can hang on a long TMPDIR
TMPDIR=/tmp timeout $(( time_limit + 120 )) sby -f "$name.sby" > sby.log 2>&1 || status=$?
elapsed=$(( SECONDS - start ))
done_line=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' sby.log | tail -1 || true)
echo "unit_proof: $name sby exit $status in $elapsed s, ${done_line:-no result line in $work/sby.log}"
grep -E 'failed assertion|Assert failed|summary: engine_0' sby.log | head -5 | tr -d '\r' | sed 's/^/unit_proof:   /' || true

# only a definite answer counts; a time-out, an error or a missing line fails either way
if [[ $expect == proved && $status -eq 0 && $done_line == 'DONE (PASS, rc=0)' ]]; then
  echo "unit_proof: PASS $name proved"
elif [[ $expect == failed && $status -eq 2 && $done_line == 'DONE (FAIL, rc=2)' ]]; then
  echo "unit_proof: PASS $name fails as it must, trace in $work/$name/engine_0"
else
  echo "unit_proof: FAIL $name, expected $expect, log in $work/sby.log" >&2
  exit 1
fi
