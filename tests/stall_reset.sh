#!/bin/sh
# System resets behind a stalled stream
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK_DIR:-$root/build/checks/stall_reset}
rtl=${RTL_DIR:-$root/rtl}
design=$root/designs/acq_top.json
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
jobs=${JOBS:-4}
build_limit=${BUILD_LIMIT:-600}
limit=${TIME_LIMIT:-120}
tests="stall_header stall_restart"

fail() {
  echo "stall_reset: $1"
  echo "STALL_RESET FAIL $1"
  exit 1
}

# Check the tools, the kit and the sources
for tool in verilator patch python3 timeout; do
  command -v $tool > /dev/null 2>&1 || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
for file in $srams "$design" "$root/tb/acq_tb.sv" "$root/tb/acq_model_pkg.sv" \
    "$root/tb/patches/trig_out_any.patch" "$root/tb/patches/stall_reset.patch"; do
  [ -r "$file" ] || fail "$file is missing"
done
[ -d "$rtl" ] || fail "$rtl is missing"
echo "stall_reset: RTL from $rtl"

# Read the RTL list and the first clock period from the design, with rtl/ taken from RTL_DIR
files=$(python3 - "$design" "$rtl" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
print("period", design["clocks"][0]["period_ns"])
for pattern in design["files"]:
    if not pattern.startswith("rtl/"):
        sys.exit(f"{pattern} is not under rtl/")
    found = sorted(glob.glob(sys.argv[2] + "/" + pattern[len("rtl/"):]))
    if not found:
        sys.exit(f"no file matches {pattern}")
    for path in found:
        print("file", path)
EOF
) || fail "cannot read the RTL list of $design"
period=$(echo "$files" | awk '$1 == "period" { print $2 }')
sources=$(echo "$files" | awk '$1 == "file" { print $2 }')
[ -n "$period" ] && [ -n "$sources" ] || fail "no clock or RTL in $design"

# Copy the bench and apply the release's patches in order
rm -rf "$work/tb" "$work/obj" "$work"/*.log
mkdir -p "$work/tb" || fail "cannot make $work"
cp "$root/tb/acq_tb.sv" "$root/tb/acq_model_pkg.sv" "$work/tb/" || fail "cannot copy the bench to $work"
for name in trig_out_any stall_reset; do
  echo "stall_reset: applying tb/patches/$name.patch"
  patch -s -p1 -d "$work" < "$root/tb/patches/$name.patch" > "$work/patch_$name.log" 2>&1 \
    || fail "tb/patches/$name.patch does not apply; see $work/patch_$name.log"
done
find "$work/tb" -name "*.rej" | grep -q . && fail "a patch left rejects in $work/tb"

# Check that the resets run of the sign-off calls both cases ahead of test_resets
echo "stall_reset: checking the cases in the resets run"
python3 - "$work/tb/acq_tb.sv" <<'EOF' || fail "the resets run does not call test_stall_header, test_stall_restart and test_resets in turn"
import re, sys
text = open(sys.argv[1]).read()
block = re.search(r'^\s*"resets":\s*begin$(.*?)^\s*end$', text, re.S | re.M)
calls = re.findall(r'\b(test_\w+)\(\);', block.group(1)) if block else []
sys.exit(calls != ["test_stall_header", "test_stall_restart", "test_resets"])
EOF

# Model of the kit's clock gate cell
cat > "$work/cells.sv" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Build the bench. Its main process is one long coroutine, so C++ is compiled unoptimized to keep the build short.
echo "stall_reset: building the bench with Verilator, limit $build_limit s"
started=$(date +%s)
timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module acq_tb -o bench --Mdir "$work/obj" -j "$jobs" \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  $srams "$work/cells.sv" $sources "$work/tb/acq_model_pkg.sv" "$work/tb/acq_tb.sv" > "$work/build.log" 2>&1
status=$?
[ "$status" -ne 124 ] || fail "the build stopped after $build_limit s; see $work/build.log"
[ "$status" -eq 0 ] && [ -x "$work/obj/bench" ] || fail "the bench does not build; see $work/build.log"
echo "stall_reset: built in $(( $(date +%s) - started )) s"

# Run each case under a time limit and read its verdict
failed=""
for name in $tests; do
  log=$work/run_$name.log
  echo "stall_reset: running +test=$name, limit $limit s"
  (cd "$work" && timeout "$limit" "$work/obj/bench" "+test=$name" "+period_ns=$period") > "$log" 2>&1
  status=$?
  grep -E "BENCH FAIL |MISMATCH " "$log" | sed "s/^/stall_reset:   /"
  report=$(sed -n 's/^- Verilator: \$finish at \([^;]*\); walltime \([^;]*\);.*/\1 simulated in \2/p' "$log")
  if [ "$status" -eq 124 ]; then
    verdict="TIMEOUT after $limit s"
  elif grep -q "BENCH FAIL" "$log"; then
    verdict="FAIL"
  elif [ "$status" -ne 0 ] || grep -q "%Error" "$log"; then
    verdict="CRASH, status $status"
  elif grep -v "^- " "$log" | awk 'NF { last = $0 } END { exit last != "BENCH PASS" }'; then
    verdict="PASS"
  else
    verdict="NO VERDICT"
  fi
  echo "stall_reset: $name $verdict${report:+, $report}"
  [ "$verdict" = "PASS" ] || failed="$failed $name"
done
[ -z "$failed" ] || fail "no pass from$failed; see $work"
echo "STALL_RESET PASS"
