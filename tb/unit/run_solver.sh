#!/bin/sh
# Builds and runs the solver unit bench with Verilator, single thread
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/solver/solver_tb}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODEL=${GATE_MODEL:-$ROOT/build/solver/models/sg13g2_slgcp_1.v}
mkdir -p "$OUT"
verilator --binary --timing --threads 1 -j 2 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module stap_solver_tb -Mdir "$OUT/obj" \
  "$ROOT/rtl/stap_pkg.sv" "$ROOT/rtl/stap_solver_pkg.sv" "$ROOT/rtl/stap_clock_gate.sv" \
  "$ROOT/rtl/stap_solver_lane.sv" "$ROOT/rtl/stap_solver_adder.sv" "$ROOT/rtl/stap_solver_mac.sv" \
  "$ROOT/rtl/stap_solver_cov.sv" "$ROOT/rtl/stap_rsqrt.sv" \
  "$ROOT/rtl/stap_solver.sv" "$ROOT/rtl/stap_sram_256x48.sv" "$ROOT/rtl/stap_sram_256x32.sv" \
  "$GATE_MODEL" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$ROOT/tb/unit/stap_solver_tb.sv" > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }
cd "$ROOT"
"$OUT/obj/Vstap_solver_tb" +vectors=tests/cases/solver_vectors.hex +verilator+rand+reset+2 +verilator+seed+${SEED:-7} | tee "$OUT/run.log"
grep -q '^PASS' "$OUT/run.log"
