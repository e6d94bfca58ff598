#!/bin/sh
# Unit simulation of stap_part with Verilator on one thread.
# Usage: tb/unit/run_part.sh [mac_lanes] [seed]
# PART_BUILD overrides the build folder (default build/part).
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${1:-2}
seed=${2:-1}
build=${PART_BUILD:-$root/build/part}/unit_lanes$lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# The package is copied so that the lane count can be changed for this run only.
sed "s/localparam int MAC_LANES = [0-9]*;/localparam int MAC_LANES = $lanes;/" \
  "$root/rtl/stap_pkg.sv" > "$build/stap_pkg.sv"

# The kit's clock-gate model is built from primitives that Verilator does not
# take, so a behavioural latch and AND stand in for it.
cat > "$build/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

python3 "$root/tb/unit/part_vectors.py" "$build/part_vectors.hex"

verilator --binary --timing -j 1 --threads 1 -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  +define+FUNCTIONAL \
  --Mdir "$build/obj" --top-module stap_part_tb -o stap_part_tb \
  "$build/stap_pkg.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$build/sg13g2_slgcp_1.v" \
  "$root/rtl/stap_clock_gate.sv" \
  "$root/rtl/stap_sram_64x64.sv" \
  "$root/rtl/stap_sram_256x48.sv" \
  "$root/rtl/stap_mbist.sv" \
  "$root/rtl/stap_mul_pipe.sv" \
  "$root/rtl/stap_frame_seq.sv" \
  "$root/rtl/stap_tap_line.sv" \
  "$root/rtl/stap_weight_banks.sv" \
  "$root/rtl/stap_mac_lane.sv" \
  "$root/rtl/stap_cov_updater.sv" \
  "$root/rtl/stap_part.sv" \
  "$root/tb/unit/stap_part_tb.sv" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    exit 1
  }

"$build/obj/stap_part_tb" +vectors="$build/part_vectors.hex" \
  +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$build/sim.log"
grep -q "^PASS stap_part_tb" "$build/sim.log"
