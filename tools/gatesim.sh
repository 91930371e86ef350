#!/bin/bash
# gate-level simulation without cell timing: gatesim.sh FILELIST TOP LOG THREADS
set -u
list=$1
top=$2
log=$3
threads=${4:-1}
command -v poppy >/dev/null || { echo "simulator not found" >&2; exit 2; }
poppy sim -D FUNCTIONAL -nospecify -f "$list" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" >"$log" 2>&1
