#!/usr/bin/env bash
set -euo pipefail

# Usage: tests/scan_shift/run.sh BENCH_TOP BUILD_DIR NETLIST...
bench=$1
build=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

iverilog -g2012 -DFUNCTIONAL -I tests/scan_shift -o "$build/sim" -s "$bench" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$@" "tests/scan_shift/$bench.sv" > "$build/compile.log" 2>&1
vvp -n "$build/sim" | tee "$build/run.log"
grep -q "^SCAN PASS" "$build/run.log"
