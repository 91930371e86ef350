#!/bin/bash
# no control output is unknown after reset, in a four-state simulation
# usage: check_xprop.sh [DESIGN_FILE ...]   (default: the RTL of rtl/files.f)
set -u
out=${XPROP_OUT:-build/xprop}
mkdir -p "$out"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
{
  if [ $# -gt 0 ]; then printf '%s\n' "$@"; else cat rtl/files.f; fi
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo tb/reset_xprop_tb.sv
} >"$out/files.f"
tools/fourstate_sim.sh "$out/files.f" reset_xprop_tb "$out/run.log"
status=$?
grep '^XPROP' "$out/run.log"
if [ $status -ne 0 ] || ! grep -q '^XPROP PASS' "$out/run.log"; then
  echo "check_xprop: FAIL (simulator exit $status, see $out/run.log)"
  exit 1
fi
echo "check_xprop: PASS"
