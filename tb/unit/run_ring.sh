#!/bin/sh
# Builds and runs the ring unit bench with Verilator, single thread
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/top/ring_tb}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODEL=${GATE_MODEL:-$ROOT/build/top/models/sg13g2_slgcp_1.v}
if [ ! -f "$GATE_MODEL" ]; then
  echo "FAIL: no simulation model of sg13g2_slgcp_1 at $GATE_MODEL (set GATE_MODEL)"
  exit 1
fi
mkdir -p "$OUT"
verilator --binary --timing --threads 1 -j 2 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module stap_ring_tb -Mdir "$OUT/obj" \
  "$ROOT/rtl/stap_pkg.sv" \
  "$ROOT/rtl/stap_reset_sync.sv" "$ROOT/rtl/stap_reset_request.sv" "$ROOT/rtl/stap_reset_control.sv" "$ROOT/rtl/stap_sync2.sv" \
  "$ROOT/rtl/stap_clock_gate.sv" "$ROOT/rtl/stap_gated_reg.sv" "$ROOT/rtl/stap_setting_reg.sv" \
  "$ROOT/rtl/stap_event_counter.sv" "$ROOT/rtl/stap_async_fifo.sv" "$ROOT/rtl/stap_ring_node.sv" \
  "$ROOT/rtl/stap_reg_block.sv" "$ROOT/rtl/stap_steer_store.sv" "$ROOT/rtl/stap_sram_256x32.sv" \
  "$GATE_MODEL" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$ROOT/tb/unit/stap_ring_tb.sv" > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }
"$OUT/obj/Vstap_ring_tb" | tee "$OUT/run.log"
grep -q '^PASS' "$OUT/run.log"
