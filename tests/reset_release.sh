#!/bin/sh
# Reset release per domain
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-rtl}
work=${WORK_DIR:-$root/build/checks/reset_release_$mode}
build=${BUILD_DIR:-$root/build}
rtl=${RTL_DIR:-$root/rtl}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "reset_release: FAIL, $1"
  echo "RESET_RELEASE FAIL $mode"
  exit 1
}

# Check the tools and the kit
for tool in iverilog vvp python3 perl timeout; do
  command -v $tool > /dev/null 2>&1 || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for model in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v; do
  [ -r "$kit/$model" ] || fail "kit model $kit/$model is missing"
done
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/sim.vvp" "$work/sim.log" "$work/compile.log" "$work/probes.svh" "$work/cells.v"

case $mode in
  rtl)
    limit=${TIME_LIMIT:-120}
    [ -r "$rtl/top/acq_top.sv" ] || fail "no RTL under $rtl"
    echo "reset_release: RTL from $rtl"

    # Compile the RTL with the kit's SRAM and cell models
    echo "reset_release: compiling"
    iverilog -g2012 -gsupported-assertions -gno-specify -o "$work/sim.vvp" -s reset_release_tb \
      -DFUNCTIONAL \
      "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
      "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
      $srams \
      "$rtl/common/acq_pkg.sv" \
      "$rtl"/common/[!a]*.sv \
      "$rtl"/channel/*.sv \
      "$rtl"/top/*.sv \
      "$root/tests/reset_release/reset_release_tb.sv" > "$work/compile.log" 2>&1 \
      || { grep -v "sorry:" "$work/compile.log" | head -n 20; fail "the RTL does not compile"; }
    ;;
  netlist)
    limit=${TIME_LIMIT:-600}
    channel_netlist=${CHANNEL_NETLIST:-$build/acq_channel/final.v}
    top_netlist=${TOP_NETLIST:-$build/acq_top/final.v}
    [ -r "$channel_netlist" ] || fail "partition netlist $channel_netlist is missing"
    [ -r "$top_netlist" ] || fail "top netlist $top_netlist is missing"
    echo "reset_release: partition netlist $channel_netlist"
    echo "reset_release: top netlist $top_netlist"

    # Delay each flop's output in the kit's models
    # With no delay on Q, a flop behind more clock buffers than the flop
    # that feeds it can take the new value in the same time step.
    models=$work/cells.v
    perl -pe 'if (/^module (\w+)/) { $flop = ($1 =~ /^sg13g2_s?df/) }
              if ($flop) { s/^(\s*)(buf|not) \((Q|Q_N), /$1$2 #1 ($3, / }' \
      "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$models" || fail "cannot read the kit's cell models"
    delayed=$(grep -c 'buf #1 (Q, ' "$models")
    [ "$delayed" -gt 0 ] || fail "no flop output found to delay in the kit's cell models"
    echo "reset_release: cell models with $delayed flop outputs delayed by 1 ns"

    # Find the probes in the netlists
    # No net keeps the name channel_rst_n[K] or control_rst_n[K], nor those of
    # the reset_sync outputs or of the FIFO and trigger link reset ports, so
    # the channel resets are taken at the partition's rst_n pin and at the
    # RESET_B pin of one flop of each consumer; the probe step lists them.
    echo "reset_release: finding probes"
    python3 "$root/tests/reset_release/probes.py" --channel "$channel_netlist" --top "$top_netlist" \
      --out "$work/probes.svh" || fail "probes not found in the netlists"

    # Compile both levels with the cell and SRAM models
    echo "reset_release: compiling"
    iverilog -g2012 -gno-specify -Wno-timescale -o "$work/sim.vvp" -s reset_release_tb \
      -DFUNCTIONAL -DNETLIST -I "$work" \
      "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$models" \
      $srams \
      "$channel_netlist" "$top_netlist" \
      "$root/tests/reset_release/reset_release_tb.sv" > "$work/compile.log" 2>&1 \
      || { grep -v "sorry:" "$work/compile.log" | head -n 20; fail "the netlists do not compile"; }
    ;;
  *)
    fail "unknown configuration $mode, give rtl or netlist"
    ;;
esac

# Simulate and read the verdict
echo "reset_release: simulating, at most $limit s"
start=$(date +%s)
timeout "$limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
echo "reset_release: simulation took $(( $(date +%s) - start )) s"
grep -E "^(PASS|FAIL|reset_release)" "$work/sim.log"
grep -A 1 "^ERROR" "$work/sim.log" | head -n 10
[ "$status" -eq 124 ] && fail "the simulation ran past $limit s"
[ "$status" -eq 0 ] || fail "the simulation exited with status $status"
grep -q "^reset_release: bench PASS" "$work/sim.log" || fail "the bench did not pass, see $work/sim.log"
grep -q "^FAIL" "$work/sim.log" && fail "the bench reported failures"
grep -q "^ERROR" "$work/sim.log" && fail "the simulation reported errors"
echo "RESET_RELEASE PASS $mode"
