#!/bin/sh
# Hand-off constraints against the sign-off constraints
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
block=${1:-}
handoff=${HANDOFF_DIR:-$root/build/handoff}
work=${WORK_DIR:-$root/build/checks/handoff_sdc}
# The hand-off file names one reference pin for both corners, the register nearest the mean arrival at both,
# while a session of one corner, as sign-off runs it, takes the register nearest that corner's own mean. The
# two pins' arrivals differ by up to 7 ps on the top (run r48), against 2 to 3 ns for a budget read from the
# clock pin.
tolerance=${TOLERANCE:-0.010}

fail() {
  echo "handoff_sdc_check: $1"
  echo "HANDOFF_SDC FAIL $block"
  exit 1
}

# Check the tools and the inputs
case "$block" in
  acq_channel|acq_top) ;;
  *) echo "usage: handoff_sdc_check.sh acq_channel|acq_top"; echo "HANDOFF_SDC FAIL"; exit 1 ;;
esac
for tool in sta awk; do
  command -v $tool > /dev/null 2>&1 || fail "$tool is not on PATH"
done
for mode in func shift; do
  sdc=$handoff/$block/$block.$mode.sdc
  [ -r "$sdc" ] || fail "$sdc is missing"
  grep -Eq '^[[:space:]]*source[[:space:]]' "$sdc" && fail "$sdc sources another file"
  grep -Eq 'at_mean_arrival|clock_arrival' "$sdc" && fail "$sdc calls the sign-off helper"
  grep -q -- '-reference_pin' "$sdc" || fail "$sdc sets no budget from a reference pin"
done
mkdir -p "$work"

# Time each mode and corner twice: the sign-off constraints with their helper, and the hand-off file alone
status=0
for mode in func shift; do
  for corner in slow fast; do
    run=$block.$mode.$corner
    echo "handoff_sdc_check: $run, sign-off constraints"
    cd "$root" && BLOCK=$block MODE=$mode CORNER=$corner SDC=$root/constraints/$block.$mode.sdc SIGNOFF_SESSION=1 \
      LIST_OUT=$work/$run.signoff.txt sta -no_init -exit scripts/port_slacks.tcl > "$work/$run.signoff.log" 2>&1 \
      || fail "the sign-off session of $run failed, see $work/$run.signoff.log"
    echo "handoff_sdc_check: $run, hand-off constraints in a plain session"
    cd "$root" && BLOCK=$block MODE=$mode CORNER=$corner SDC=$handoff/$block/$block.$mode.sdc \
      LIST_OUT=$work/$run.handoff.txt sta -no_init -exit scripts/port_slacks.tcl > "$work/$run.handoff.log" 2>&1 \
      || fail "the hand-off session of $run failed, see $work/$run.handoff.log"
    grep -Eq '^(Error|\[ERROR|Warning: .*(not found|no match))' "$work/$run.handoff.log" \
      && fail "the hand-off session of $run reported errors, see $work/$run.handoff.log"

    # Compare every port's setup and hold slack
    awk -v tolerance="$tolerance" -v run="$run" '
      function differs(a, b) {
        if (a == b) return 0
        if (a !~ /^-?[0-9.e+-]+$/ || b !~ /^-?[0-9.e+-]+$/) return 1
        if (a + 0 > 1e29 && b + 0 > 1e29) return 0
        return (a - b > tolerance || b - a > tolerance)
      }
      FNR == NR { setup[$1] = $3; hold[$1] = $4; reference++; next }
      {
        seen++
        if (!($1 in setup)) { printf "FAIL  %s: %s only in the hand-off session\n", run, $1; bad++; next }
        if ($3 ~ /^-?[0-9]/ && setup[$1] ~ /^-?[0-9]/ && $3 + 0 < 1e29) { d = $3 - setup[$1]; if (d < 0) d = -d; if (d > largest) largest = d }
        if ($4 ~ /^-?[0-9]/ && hold[$1] ~ /^-?[0-9]/ && $4 + 0 < 1e29) { d = $4 - hold[$1]; if (d < 0) d = -d; if (d > largest) largest = d }
        if (differs(setup[$1], $3) || differs(hold[$1], $4)) {
          if (shown++ < 10) printf "FAIL  %s: %s setup %s against %s, hold %s against %s\n", run, $1, $3, setup[$1], $4, hold[$1]
          bad++
        }
        if ($3 ~ /^-?[0-9]/ && $3 + 0 < 1e29 && (worst_setup == "" || $3 + 0 < worst_setup)) { worst_setup = $3 + 0; setup_port = $1 }
        if ($4 ~ /^-?[0-9]/ && $4 + 0 < 1e29 && (worst_hold == "" || $4 + 0 < worst_hold)) { worst_hold = $4 + 0; hold_port = $1 }
      }
      END {
        if (seen != reference) { printf "FAIL  %s: %d ports in the hand-off session, %d in the sign-off session\n", run, seen, reference; bad++ }
        if (bad) { printf "FAIL  %s: %d of %d ports differ by more than %s ns\n", run, bad, reference, tolerance; exit 1 }
        printf "PASS  %s: %d ports within %s ns (largest difference %.4f ns), worst setup %.3f ns (%s), worst hold %.3f ns (%s)\n", run, reference, tolerance, largest, worst_setup, setup_port, worst_hold, hold_port
      }' "$work/$run.signoff.txt" "$work/$run.handoff.txt" || status=1
  done
done
[ $status -eq 0 ] || fail "port slacks differ"
echo "HANDOFF_SDC PASS $block"
