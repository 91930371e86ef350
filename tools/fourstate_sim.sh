#!/bin/bash
# four-state simulation of a file list: fourstate_sim.sh FILELIST TOP LOG
set -u
list=$1
top=$2
log=$3
command -v poppy >/dev/null || { echo "simulator not found" >&2; exit 2; }
poppy sim -D FUNCTIONAL -f "$list" --top "$top" --seed 1 >"$log" 2>&1
