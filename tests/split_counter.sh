#!/bin/sh
# Drop counter saturation, clear and settling
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/tests/split_counter}
limit=${TIME_LIMIT:-120}
mkdir -p "$work"

fail() {
  echo "split_counter: $1"
  echo "SPLIT_COUNTER FAIL"
  exit 1
}

# Check the sources
for file in "$rtl/common/acq_pkg.sv" "$rtl/channel/split_counter.sv" "$root/tests/split_counter/split_counter_tb.sv"; do
  [ -r "$file" ] || fail "missing $file"
done
echo "split_counter: RTL from $rtl"

# Compile the counter alone
echo "split_counter: compiling with Icarus"
rm -f "$work/sim.vvp" "$work/sim.log"
if ! iverilog -g2012 -o "$work/sim.vvp" -s split_counter_tb \
    "$rtl/common/acq_pkg.sv" \
    "$rtl/channel/split_counter.sv" \
    "$root/tests/split_counter/split_counter_tb.sv" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  fail "the testbench does not compile"
fi

# Simulate under a time limit and read the verdict
echo "split_counter: simulating, limit $limit s"
timeout "$limit" vvp -n "$work/sim.vvp" "$@" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ "$status" -ne 124 ] || fail "simulation stopped after $limit s"
[ "$status" -eq 0 ] || fail "simulator exited with status $status"
grep -q "^SPLIT_COUNTER FAIL" "$work/sim.log" && fail "the testbench reports errors"
grep -q "^SPLIT_COUNTER PASS" "$work/sim.log" || fail "the testbench gave no verdict"
echo "SPLIT_COUNTER PASS"
