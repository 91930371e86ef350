#!/usr/bin/env bash
# Usage: tools/bench_four_state.sh [--random-start] [--only NAME]
# Runs the bench's entries in the four-state simulator through
# scripts/run_bench.sh; --random-start starts the design from random state.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
command -v poppy >/dev/null || { echo "bench_four_state: poppy not found" >&2; exit 1; }

random=()
if [ "${1:-}" = "--random-start" ]; then
    random=(--two-state=random:7 --two-state-module glv_datapath)
    shift
fi

# called by run_bench.sh for one entry: file list, log, plusargs
if [ "${BENCH_FOUR_STATE_ENTRY:-}" = "1" ]; then
    list=$1
    log=$2
    shift 2
    timeout 1800 poppy sim -f "$list" --top glv_datapath_tb --seed 1 "${random[@]}" "$@" > "$log" 2>&1
    exit $?
fi

export BENCH_BUILD=${BENCH_BUILD:-$root/build/bench/four_state}
export BENCH_SIMULATE="env BENCH_FOUR_STATE_ENTRY=1 $0"
if [ ${#random[@]} -gt 0 ]; then
    BENCH_SIMULATE="$BENCH_SIMULATE --random-start"
fi
exec "$root/scripts/run_bench.sh" "$@"
