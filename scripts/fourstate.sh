#!/bin/bash
# Four-state (Icarus) reset check on the netlists of both levels.
# Usage: scripts/fourstate.sh [top netlist] [partition netlist]
set -euo pipefail
cd "$(dirname "$0")/.."

top=${1:-build/stap_top/synth.v}
part=${2:-build/stap_part/synth.v}
out=build/fourstate
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$top" "$part"; do
  [ -f "$file" ] || { echo "FOURSTATE FAIL: no netlist $file"; exit 1; }
done
chains=$(grep -m1 -o 'input \[[0-9]*:0\] scan_in' "$top" | grep -o '[0-9]*' | head -1)
[ -n "$chains" ] || { echo "FOURSTATE FAIL: no scan_in port in $top"; exit 1; }

mkdir -p $out
# The kit's timing checks are not simulated, so their delayed signals are
# plain copies (-gspecify); the SRAMs use their functional model.
iverilog -g2012 -gspecify -DFUNCTIONAL -s stap_fourstate_tb \
  -P stap_fourstate_tb.SCAN_CHAINS=$((chains + 1)) -o $out/sim \
  tb/stap_fourstate_tb.v "$top" "$part" \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  >$out/build.log 2>&1 || { grep -v -e ifnone -e 'Timing checks' $out/build.log | tail -20; echo "FOURSTATE FAIL: build"; exit 1; }
timeout 1200 vvp -n $out/sim | tee $out/run.log
grep -q '^FOURSTATE PASS' $out/run.log
