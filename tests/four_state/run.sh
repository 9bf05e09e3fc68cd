#!/usr/bin/env bash
set -euo pipefail

# Usage: tests/four_state/run.sh BUILD_DIR [RTL files...]; the RTL defaults to design.json's.
build=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
if [ $# -eq 0 ]; then
  set -- $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
mkdir -p "$build"

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$build/sim" -s four_state_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$@" tests/four_state/four_state_tb.sv > "$build/compile.log" 2>&1
vvp -n "$build/sim" | tee "$build/run.log"
grep -q "^FOUR-STATE PASS" "$build/run.log"
