#!/bin/sh
# Scan shift through every chain of the gate-level netlists
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK_DIR:-$root/build/checks/scan_shift}
build=${BUILD_DIR:-$root/build}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
levels=${LEVELS:-"acq_channel acq_top"}
mkdir -p "$work"

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

# Pick each level's netlist
# The final netlist is used once it exists, and until then one written from the placed database
netlist() {
  block=$1
  given=$2
  if [ -n "$given" ]; then
    [ -r "$given" ] || fail "netlist $given is missing"
    echo "$given"
  elif [ -r "$build/$block/final.v" ]; then
    echo "$build/$block/final.v"
  elif [ -r "$build/$block/place.odb" ]; then
    echo "read_db $build/$block/place.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $work/${block}_place.v" \
      > "$work/write_$block.tcl"
    openroad -no_init -no_splash -exit "$work/write_$block.tcl" > "$work/write_$block.log" 2>&1 \
      || fail "cannot write the netlist of $build/$block/place.odb"
    echo "$work/${block}_place.v"
  else
    fail "$block has neither final.v nor place.odb under $build"
  fi
}
channel_netlist=$(netlist acq_channel "${CHANNEL_NETLIST:-}") || { echo "$channel_netlist"; exit 1; }
echo "scan_shift: partition netlist $channel_netlist"

# Delay each flop's output in the kit's models
# With no delay on Q, a flop behind more clock buffers than its neighbour in the chain can take the
# neighbour's new value in the same time step and lose a bit
models=$work/cells.v
perl -pe 'if (/^module (\w+)/) { $flop = ($1 =~ /^sg13g2_s?df/) }
          if ($flop) { s/^(\s*)(buf|not) \((Q|Q_N), /$1$2 #1 ($3, / }' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$models" || fail "cannot read the kit's cell models"
delayed=$(grep -c 'buf #1 (Q, ' "$models")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the kit's cell models"
echo "scan_shift: cell models with $delayed flop outputs delayed by 1 ns"

failed=0
for block in $levels; do
  case $block in
    acq_channel) chains=2; netlists="$channel_netlist" ;;
    acq_top)
      chains=10
      top_netlist=$(netlist acq_top "${TOP_NETLIST:-}") || { echo "$top_netlist"; exit 1; }
      echo "scan_shift: top netlist $top_netlist"
      netlists="$channel_netlist $top_netlist" ;;
    *) fail "unknown level $block" ;;
  esac
  level_dir=$work/$block
  mkdir -p "$level_dir"

  # Trace the chains in the netlist
  echo "scan_shift: $block, tracing $chains chains"
  python3 "$root/tests/scan_shift/chains.py" --top "$block" --chains "$chains" \
    --ports "$level_dir/ports.svh" --order "$level_dir/order.txt" $netlists || fail "$block chains cannot be traced"
  lengths=$(awk '{ printf "+length%d=%d ", $2, $3 }' "$level_dir/order.txt")
  [ "$(wc -l < "$level_dir/order.txt")" -eq "$chains" ] || fail "$block order lists $(wc -l < "$level_dir/order.txt") of $chains chains"

  # Compile the netlists with the cell and SRAM models
  echo "scan_shift: $block, compiling with Icarus"
  if ! iverilog -g2012 -gno-specify -Wno-timescale -o "$level_dir/sim.vvp" -s scan_shift_tb \
      -DFUNCTIONAL -DCHAINS=$chains -DDUT=$block -I "$level_dir" \
      "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$models" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
      $netlists "$root/tests/scan_shift/scan_shift_tb.sv" > "$level_dir/compile.log" 2>&1; then
    tail -n 20 "$level_dir/compile.log"
    fail "$block does not compile"
  fi

  # Shift and read the verdict
  echo "scan_shift: $block, shifting ($lengths)"
  vvp -n "$level_dir/sim.vvp" $lengths > "$level_dir/sim.log" 2>&1
  grep -E "^(PASS|FAIL|scan_shift)" "$level_dir/sim.log"
  if grep -q "^SCAN_SHIFT PASS" "$level_dir/sim.log" && ! grep -q "^FAIL" "$level_dir/sim.log"; then
    echo "scan_shift: $block PASS"
  else
    echo "scan_shift: $block FAIL"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ] || { echo "scan_shift: FAIL, $failed levels"; exit 1; }
echo "scan_shift: PASS"
