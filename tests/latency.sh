#!/bin/sh
# Cycles from a sample at the channel port to its bin write
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK_DIR:-$root/build/tests/latency}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Compile the RTL with the kit's SRAM and cell models
echo "latency: compiling with Icarus"
if ! iverilog -g2012 -gsupported-assertions -gno-specify -o "$work/sim.vvp" -s latency_tb \
    -DFUNCTIONAL \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$root/rtl/common/acq_pkg.sv" \
    "$root"/rtl/common/[!a]*.sv \
    "$root"/rtl/channel/*.sv \
    "$root/tests/latency/latency_tb.sv" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "latency: FAIL, the design does not compile"
  exit 1
fi

# Simulate and read the verdict
echo "latency: simulating"
vvp -n "$work/sim.vvp" "$@" > "$work/sim.log" 2>&1
cat "$work/sim.log"
if grep -q "^LATENCY PASS" "$work/sim.log"; then
  echo "latency: PASS"
  exit 0
fi
echo "latency: FAIL"
exit 1
