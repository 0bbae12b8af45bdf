#!/bin/sh
# STATUS bit 5 (armed) at the register file alone
# Runs tests/status_armed/status_armed_tb.sv on apb_regs, driving armed and stopped independently, as the
# full bench cannot.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/tests/status_armed}
limit=${TIME_LIMIT:-120}
mkdir -p "$work"

fail() {
  echo "status_armed: $1"
  echo "STATUS_ARMED FAIL"
  exit 1
}

# Check the sources
for file in "$rtl/common/acq_pkg.sv" "$rtl/common/sync_2ff.sv" "$rtl/top/apb_regs.sv" \
    "$root/tests/status_armed/status_armed_tb.sv"; do
  [ -r "$file" ] || fail "missing $file"
done
grep -q "armed_sync" "$rtl/top/apb_regs.sv" || fail "$rtl/top/apb_regs.sv has no armed synchronizer"
echo "status_armed: RTL from $rtl"

# Compile the register file alone
echo "status_armed: compiling with Icarus"
rm -f "$work/sim.vvp" "$work/sim.log"
if ! iverilog -g2012 -o "$work/sim.vvp" -s status_armed_tb \
    "$rtl/common/acq_pkg.sv" \
    "$rtl/common/sync_2ff.sv" \
    "$rtl/top/apb_regs.sv" \
    "$root/tests/status_armed/status_armed_tb.sv" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  fail "the testbench does not compile"
fi

# Simulate under a time limit and read the verdict
echo "status_armed: simulating, limit $limit s"
timeout "$limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ "$status" -ne 124 ] || fail "simulation stopped after $limit s"
[ "$status" -eq 0 ] || fail "simulator exited with status $status"
grep -q "^STATUS_ARMED FAIL" "$work/sim.log" && fail "the testbench reports errors"
grep -q "^STATUS_ARMED PASS" "$work/sim.log" || fail "the testbench gave no verdict"
echo "STATUS_ARMED PASS"
