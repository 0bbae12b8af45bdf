#!/bin/sh
# Four-state check that no control output of acq_top is unknown after reset
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK_DIR:-$root/build/tests/x_after_reset}
rtl=${RTL_DIR:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Compile the RTL with the kit's SRAM and cell models
echo "x_after_reset: compiling with Icarus"
if ! iverilog -g2012 -gsupported-assertions -gno-specify -o "$work/sim.vvp" -s x_after_reset_tb \
    -DFUNCTIONAL \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$rtl/common/acq_pkg.sv" \
    "$rtl"/common/[!a]*.sv \
    "$rtl"/channel/*.sv \
    "$rtl"/top/*.sv \
    "$root/tests/x_after_reset/x_after_reset_tb.sv" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "x_after_reset: FAIL, the design does not compile"
  exit 1
fi

# Simulate and read the verdict
echo "x_after_reset: simulating"
vvp -n "$work/sim.vvp" "$@" > "$work/sim.log" 2>&1
cat "$work/sim.log"
if grep -q "^X_AFTER_RESET PASS" "$work/sim.log"; then
  echo "x_after_reset: PASS"
  exit 0
fi
echo "x_after_reset: FAIL"
exit 1
