#!/usr/bin/env bash
# Usage: protocol/run_models.sh
# Environment: PROTOCOL_BUILD (output folder), PROTOCOL_THREADS (default 2),
# PROTOCOL_TIME_LIMIT (seconds a model may run, default 300).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${PROTOCOL_BUILD:-$root/build/protocol}
threads=${PROTOCOL_THREADS:-2}
time_limit=${PROTOCOL_TIME_LIMIT:-300}
models=(strip_ownership register_crossing)
cases_dir=$root/tests/cases/protocol

fail() {
    echo "run_models: $*" >&2
    exit 1
}

for tool in rumur cc timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found (rumur: apt-get install rumur)"
done
mkdir -p "$build"

# generate, compile and run one model; sets run_status and run_log
check() {
    local name=$1
    local source=$2
    local generated=$build/$name.c
    local binary=$build/$name
    run_log=$build/$name.log

    rumur --quiet --threads "$threads" --output "$generated" "$source" \
        || fail "$name: rumur failed"
    cc -std=gnu11 -O2 -mcx16 -o "$binary" "$generated" -lpthread \
        || fail "$name: compile failed"

    run_status=0
    timeout "$time_limit" "$binary" >"$run_log" 2>&1 || run_status=$?
    if [ "$run_status" -eq 124 ]; then
        fail "$name: time-out after $time_limit s (log $run_log)"
    fi
    if [ "$run_status" -gt 1 ]; then
        fail "$name: checker ended with status $run_status (log $run_log)"
    fi
}

state_count() {
    sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\.$/\1 states, \2 rules, \3 s/p' "$1"
}

# models
for name in "${models[@]}"; do
    source=$root/protocol/$name.m
    [ -f "$source" ] || fail "$source missing"
    check "$name" "$source"
    counts=$(state_count "$run_log")
    [ -n "$counts" ] || fail "$name: no state count in $run_log"
    if [ "$run_status" -ne 0 ] || ! grep -q "No error found" "$run_log"; then
        grep -m 3 -A 2 "error trace for the error" "$run_log" >&2 || true
        fail "$name: failed ($counts, log $run_log)"
    fi
    printf '%-20s pass  %s\n' "$name" "$counts"
done

# draft rules that must fail
shopt -s nullglob
cases=("$cases_dir"/*.case)
[ "${#cases[@]}" -gt 0 ] || fail "no cases in $cases_dir"
for case_file in "${cases[@]}"; do
    case_name=$(basename "$case_file" .case)
    model=
    expect=
    edits=()
    while read -r key rest; do
        case $key in
            model) model=$rest ;;
            set) edits+=("$rest") ;;
            expect) expect=$rest ;;
            '') ;;
            *) fail "$case_file: cannot read line '$key $rest'" ;;
        esac
    done <"$case_file"
    [ -n "$model" ] && [ -n "$expect" ] && [ "${#edits[@]}" -gt 0 ] \
        || fail "$case_file: needs model, set and expect lines"
    source=$root/protocol/$model.m
    [ -f "$source" ] || fail "$case_file: model $model missing"

    variant=$build/case_$case_name.m
    cp "$source" "$variant"
    for edit in "${edits[@]}"; do
        read -r constant value <<<"$edit"
        grep -q "^  $constant: .*;$" "$variant" || fail "$case_file: no constant $constant in $model"
        sed -i "s/^  $constant: .*;$/  $constant: $value;/" "$variant"
    done

    check "case_$case_name" "$variant"
    counts=$(state_count "$run_log")
    if [ "$run_status" -eq 0 ]; then
        fail "case $case_name: passed, expected '$expect' (log $run_log)"
    fi
    grep -qF "$expect" "$run_log" || fail "case $case_name: failed without '$expect' (log $run_log)"
    printf '%-45s fails as expected  %s\n' "case $case_name" "$counts"
done
