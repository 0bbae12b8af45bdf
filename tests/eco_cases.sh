#!/bin/sh
# Trigger output ECO cases against planted faults
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK_DIR:-$root/build/checks/eco_cases}
faults_dir=${FAULTS_DIR:-$root/eco/faults}
design=$root/designs/acq_top-eco.json
source=$root/build/eco/src
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
jobs=${JOBS:-4}
limit=${TIME_LIMIT:-300}

fail() {
  echo "eco_cases: $1"
  echo "ECO_CASES FAIL $1"
  exit 1
}

# Fault, the case that must name it, and the run that must show it
faults="
any_reset_high        trig_any_register   +test=test_mode
any_read_zero         trig_any_register   +test=triggers
any_ignores_strobe    trig_any_strobe     +test=triggers
any_written_anywhere  trig_any_strobe     +test=triggers
any_misses_channel3   trig_any_alone      +test=triggers
any_parity            trig_any_together   +test=triggers
set_over_ack          trig_any_in_flight  +test=triggers
any_sticky            trig_any_clear      +test=triggers
any_ignores_enable    trig_any_disabled   +test=triggers
any_lost_reset        trig_any_reset      +test=triggers
request_sync_reset    trig_any_reset      +test=triggers
restart_sends_start   trig_any_restart    +test=triggers
"
cases="trig_any_register trig_any_strobe trig_any_alone trig_any_together trig_any_in_flight trig_any_clear
trig_any_disabled trig_any_reset trig_any_restart"

# Check the tools, the kit and the sources
for tool in verilator make patch python3 timeout; do
  command -v $tool > /dev/null 2>&1 || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
for model in $srams; do
  [ -r "$model" ] || fail "kit model $model is missing"
done
[ -r "$design" ] || fail "$design is missing"
[ -r "$root/eco/tb.patch" ] || fail "eco/tb.patch is missing"
[ -f "$source/.patched" ] || fail "build/eco/src is missing; run make eco-sources"
(cd "$root" && make -s -q eco-sources) || fail "build/eco/src is out of date; run make eco-sources"
[ -d "$faults_dir" ] || fail "$faults_dir is missing"

# Check that the table and the fault folder agree, and that every case has a fault
listed=$(echo "$faults" | awk 'NF { print $1 }')
for name in $listed; do
  [ -r "$faults_dir/$name.patch" ] || fail "fault patch $faults_dir/$name.patch is missing"
done
for file in "$faults_dir"/*.patch; do
  [ -e "$file" ] || continue
  name=$(basename "$file" .patch)
  echo "$listed" | grep -qx "$name" || fail "$file is not listed in the fault table"
done
for case_name in $cases; do
  echo "$faults" | awk -v name="$case_name" '$2 == name { found = 1 } END { exit !found }' \
    || fail "no fault is listed for $case_name"
done

# Read the sources, timescale and first clock period from the design
files=$(cd "$root" && python3 - "$design" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print("top", bench["top"])
print("timescale", bench.get("timescale") or "1ns/1ps")
print("period", design["clocks"][0]["period_ns"])
for pattern in design["files"] + bench["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        sys.exit(f"no file matches {pattern}")
    for path in found:
        if not path.startswith("build/eco/src/"):
            sys.exit(f"{path} is not under build/eco/src")
        print("file", path[len("build/eco/src/"):])
EOF
) || fail "cannot read the sources of $design"
top=$(echo "$files" | awk '$1 == "top" { print $2 }')
timescale=$(echo "$files" | awk '$1 == "timescale" { print $2 }')
period=$(echo "$files" | awk '$1 == "period" { print $2 }')
sources=$(echo "$files" | awk '$1 == "file" { print $2 }')
[ -n "$top" ] && [ -n "$sources" ] || fail "no bench top or sources in $design"

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Model of the kit's clock gate cell
cat > "$work/cells.sv" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Copy the sources, apply a fault if one is named, and build the bench.
# The bench's main process is one long coroutine, so C++ is compiled unoptimized to keep builds short.
build() {
  folder=$work/$1
  mkdir -p "$folder"
  cp -r "$source/rtl" "$source/tb" "$folder/" || return 1
  # Reject a fault that applies only with an offset or fuzz, since it may no longer plant what its name says
  if [ -n "${2:-}" ]; then
    patch -s -p1 -d "$folder" < "$2" > "$folder/patch.log" 2>&1 || return 1
    find "$folder" -name "*.orig" -o -name "*.rej" | grep -q . && return 1
  fi
  list=""
  for path in $sources; do
    list="$list $folder/$path"
  done
  verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module "$top" -o bench --Mdir "$folder/obj" -j 2 \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    $srams "$work/cells.sv" $list > "$folder/build.log" 2>&1 || return 1
  [ -x "$folder/obj/bench" ]
}

# Run the bench once; print PASS, FAIL or the reason it gave no verdict
run() {
  log=$1/run.$(echo "$2" | tr -c 'A-Za-z0-9=_\n' '_').log
  (cd "$root" && timeout "$limit" "$1/obj/bench" $2 "+period_ns=$period") > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "TIMEOUT"
  elif grep -q "BENCH FAIL" "$log"; then
    echo "FAIL"
  elif [ "$status" -ne 0 ] || grep -q "%Error" "$log"; then
    echo "CRASH"
  elif grep -v "^- " "$log" | grep -v "^FIGURE " | awk 'NF { last = $0 } END { exit last != "BENCH PASS" }'; then
    echo "PASS"
  else
    echo "NOVERDICT"
  fi
}

# Build and run the bench without a fault
runs=$(echo "$faults" | awk 'NF { print $3 }' | sort -u)
echo "eco_cases: building the bench on the ECO sources"
build clean "" || fail "the bench does not build on build/eco/src; see $work/clean/build.log"
for args in $runs; do
  verdict=$(run "$work/clean" "$args")
  echo "eco_cases: no fault, $args: $verdict"
  [ "$verdict" = "PASS" ] || fail "the bench gives $verdict without a fault in $args; see $work/clean"
done

# Build and run the faults, a batch of jobs at a time
attempt() {
  name=$1
  case_name=$2
  args=$3
  folder=$work/$name
  if ! build "$name" "$faults_dir/$name.patch"; then
    echo "BROKEN" > "$work/$name.verdict"
    return
  fi
  verdict=$(run "$folder" "$args")
  if [ "$verdict" = "FAIL" ] && grep -q "BENCH FAIL $case_name:" "$folder"/run.*.log; then
    echo "CAUGHT" > "$work/$name.verdict"
  else
    echo "$verdict" > "$work/$name.verdict"
  fi
}

echo "$faults" | awk 'NF' > "$work/table"
count=0
while read -r name case_name args; do
  echo "eco_cases: $name, expecting $case_name in $args"
  attempt "$name" "$case_name" "$args" &
  count=$((count + 1))
  if [ "$count" -ge "$jobs" ]; then
    wait
    count=0
  fi
done < "$work/table"
wait

# Read the verdicts
missed=""
while read -r name case_name args; do
  verdict=$(cat "$work/$name.verdict" 2> /dev/null || echo "NONE")
  case $verdict in
    CAUGHT)
      echo "eco_cases: $name caught by $case_name" ;;
    BROKEN)
      echo "eco_cases: $name does not apply or build; see $work/$name"
      missed="$missed $name" ;;
    FAIL)
      echo "eco_cases: $name failed the bench without naming $case_name; see $work/$name"
      missed="$missed $name" ;;
    *)
      echo "eco_cases: $name not caught ($verdict); see $work/$name"
      missed="$missed $name" ;;
  esac
done < "$work/table"
[ -z "$missed" ] || fail "not caught:$missed"
echo "ECO_CASES PASS"
