#!/usr/bin/env bash
# Usage: scripts/run_bench.sh [--random-start] [--only NAME] [--run PLUSARGS] [--list-only]
# Environment: BENCH_BUILD (default build/bench), BENCH_THREADS (default 4),
# BENCH_SIMULATE (a command that runs one entry instead: it gets the file list,
# the log and the plusargs), BENCH_SOURCE (the tree with rtl/ and tb/, default
# the project's), BENCH_TIMEOUT (seconds a run, default 600), PDK_ROOT.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${BENCH_SOURCE:-$root}" && pwd)
build=${BENCH_BUILD:-$root/build/bench}
threads=${BENCH_THREADS:-4}
run_timeout=${BENCH_TIMEOUT:-600}
simulate=${BENCH_SIMULATE:-}
random_start=0
only=""
single=""
list_only=0

while [ $# -gt 0 ]; do
    case $1 in
        --random-start) random_start=1 ;;
        --only) only=$2; shift ;;
        --run) single=$2; shift ;;
        --list-only) list_only=1 ;;
        *) echo "run_bench: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done

fail() {
    echo "run_bench: $*" >&2
    exit 1
}

# the plusargs entries, one run each, as sign-off runs them
runs=(
    "+test=workload"
    "+test=underrun +seed=2"
    "+test=early +seed=3"
    "+test=framing +seed=4"
    "+test=enable +seed=5"
    "+test=tables +seed=6"
    "+test=core_reset +seed=7"
    "+test=reg_reset +seed=8"
    "+test=both_resets +seed=9"
    "+test=registers +seed=10"
)

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
            "$source_root/rtl/files.f" "$source_root/tb/glv_bench_pkg.sv" "$source_root/tb/glv_datapath_tb.sv"; do
    [ -f "$file" ] || fail "missing $file"
done

# file list with the kit's models, paths resolved here
mkdir -p "$build"
list=$build/files.f
{
    echo "+define+FUNCTIONAL"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    sed "s|^|$source_root/|" "$source_root/rtl/files.f"
    echo "$source_root/tb/glv_bench_pkg.sv"
    echo "$source_root/tb/glv_datapath_tb.sv"
} > "$list"
while read -r line; do
    case $line in
        +*) ;;
        *) [ -f "$line" ] || fail "missing $line (from rtl/files.f)" ;;
    esac
done < "$list"
if [ "$list_only" -eq 1 ]; then
    echo "$list"
    exit 0
fi

cd "$root"
python3 scripts/gen_vectors.py --check || fail "tb/vectors out of date: run scripts/gen_vectors.py"

if [ -z "$simulate" ]; then
    for tool in verilator timeout bc; do
        command -v "$tool" >/dev/null || fail "$tool not found"
    done
    flags=(--binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN
           --top-module glv_datapath_tb --Mdir "$build/obj" -o glv_bench)
    if [ "$random_start" -eq 1 ]; then
        flags+=(--x-initial unique --x-assign unique)
    fi
    timeout 1200 verilator "${flags[@]}" -f "$list" > "$build/verilate.log" 2>&1 \
        || fail "verilator failed (log $build/verilate.log)"
fi

# one run; sets run_passed and run_seconds
run() {
    local entry=$1
    local log=$2
    local start
    local last
    start=$(date +%s.%N)
    : > "$log"
    if [ -n "$simulate" ]; then
        # shellcheck disable=SC2086
        $simulate "$list" "$log" $entry +period_ns=8.68 || true
    else
        extra=()
        if [ "$random_start" -eq 1 ]; then
            extra=(+verilator+rand+reset+2 +verilator+seed+7)
        fi
        # shellcheck disable=SC2086
        timeout "$run_timeout" "$build/obj/glv_bench" "${extra[@]}" $entry +period_ns=8.68 > "$log" 2>&1 || true
    fi
    run_seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1 || true)
    run_passed=0
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed\|ERROR" "$log"; then
        run_passed=1
    fi
}

# a run that is not one of sign-off's
if [ -n "$single" ]; then
    runs=("$single")
    only=${single%% *}
    only=${only#+test=}
fi

status=0
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    if [ -n "$only" ] && [ "${name%%,*}" != "test=$only" ]; then
        continue
    fi
    log=$build/${name//[=,]/_}.log
    run "$entry" "$log"
    if [ "$run_passed" -eq 1 ]; then
        printf "pass  %-28s %6.1f s\n" "$name" "$run_seconds"
    else
        printf "FAIL  %-28s %6.1f s  (log %s)\n" "$name" "$run_seconds" "$log"
        status=1
    fi
done

# the bench must fail when one expected code is wrong
if [ -z "$only" ]; then
    log=$build/bad_input.log
    run "+test=workload +workload_frames=tests/cases/bench/workload_frames_one_code_off.hex" "$log"
    if [ "$run_passed" -eq 0 ] && grep -q "workload frame 100: codes digest" "$log"; then
        printf "pass  %-28s %6.1f s  (fails as it should)\n" "bad input" "$run_seconds"
    else
        printf "FAIL  %-28s %6.1f s  (a wrong expected code went unseen, log %s)\n" "bad input" \
            "$run_seconds" "$log"
        status=1
    fi
fi
exit $status
