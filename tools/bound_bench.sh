#!/usr/bin/env bash
# Usage: tools/bound_bench.sh TREE CHECKER OUT PERIOD_NS PLUSARGS...
# Runs the bench of a source tree in poppy with a checker file's modules and
# bind statements added, one run for each PLUSARGS entry, from the tree's root;
# fails where a run fails, stops with an error or ends without BENCH PASS.
set -euo pipefail

[ $# -ge 5 ] || { echo "usage: bound_bench.sh TREE CHECKER OUT PERIOD_NS PLUSARGS..." >&2; exit 2; }
tree=$(cd "$1" && pwd)
checker=$(realpath "$2")
out=$3
period=$4
shift 4
command -v poppy >/dev/null || { echo "bound_bench: poppy not found" >&2; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { echo "bound_bench: PDK_ROOT is not set" >&2; exit 1; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"
out=$(cd "$out" && pwd)
top=$(python3 - "$tree" "$out/files.f" "$checker" "$kit" <<'PYTHON'
import json
import sys
tree, listing, checker, kit = sys.argv[1:]
design = json.load(open(f"{tree}/design.json"))
models = [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
          f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
names = [f"{tree}/{name}" for name in design["files"]] + models
names += [f"{tree}/{name}" for name in design["bench"]["files"]] + [checker]
open(listing, "w").write("".join(name + "\n" for name in names))
print(design["bench"]["top"])
PYTHON
)

status=0
for plusargs in "$@"; do
    name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
    log=$out/$name.log
    # shellcheck disable=SC2086
    if (cd "$tree" && timeout 600 poppy sim -f "$out/files.f" --top "$top" --seed 1 $plusargs +period_ns="$period") \
        > "$log" 2>&1 && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "^ERROR" "$log"; then
        echo "PASS  $name"
    else
        echo "FAIL  $name"
        grep -m 3 "^ERROR" "$log" || tail -n 3 "$log"
        status=1
    fi
done
exit $status
