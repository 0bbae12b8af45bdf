#!/usr/bin/env bash
# Routed net differences between two DEFs
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
data=$root/tests/def_wire_diff
work=${WORK_DIR:-$root/build/tests/def_wire_diff}
script=${DIFF_SCRIPT:-$root/scripts/def_wire_diff.py}
mkdir -p "$work"

fail() {
  echo "def_wire_diff: $1"
  echo "DEF_WIRE_DIFF FAIL"
  exit 1
}

# Run the script on two DEFs, keeping its list and its messages
compare() {
  local name=$1 before=$2 after=$3
  echo "def_wire_diff: running python3 $script $data/$before $data/$after --out $work/$name.txt"
  set +e
  python3 "$script" "$data/$before" "$data/$after" --out "$work/$name.txt" > "$work/$name.log" 2>&1
  status=$?
  set -e
  cat "$work/$name.log"
}

# Check the inputs
[ -r "$script" ] || fail "missing $script"
for file in base same changed truncated bad_count garbage bad_point no_nets; do
  [ -r "$data/$file.def" ] || fail "missing $data/$file.def"
done

# Expect no difference between two spellings of the same wiring
compare same base.def same.def
[ "$status" -eq 0 ] || fail "same wiring: exit status $status"
grep -q "differing 0$" "$work/same.txt" || fail "same wiring: differences reported"
[ "$(grep -vc '^summary:' "$work/same.txt")" -eq 0 ] || fail "same wiring: list is not empty"
echo "def_wire_diff: same wiring, 0 differing nets"

# Expect exactly the rerouted, added and reconnected nets
compare changed base.def changed.def
[ "$status" -eq 0 ] || fail "changed wiring: exit status $status"
printf '%s\n' "only_after n3" "connections n2" "wiring n1" > "$work/changed.expected"
grep -v '^summary:' "$work/changed.txt" > "$work/changed.list" || true
diff "$work/changed.expected" "$work/changed.list" || fail "changed wiring: wrong list"
grep -q "only_before 0, only_after 1, connections 1, wiring 1, differing 3$" "$work/changed.txt" \
  || fail "changed wiring: wrong summary"
echo "def_wire_diff: changed wiring, n1 n2 n3 listed and nothing else"

# Expect a clear refusal of each bad input
for file in truncated bad_count garbage bad_point no_nets missing; do
  compare "bad_$file" base.def "$file.def"
  [ "$status" -ne 0 ] || fail "$file.def: accepted with exit status 0"
  grep -q "Traceback" "$work/bad_$file.log" && fail "$file.def: the script crashed instead of refusing"
  grep -q "^def_wire_diff: ERROR " "$work/bad_$file.log" || fail "$file.def: no error message"
  echo "def_wire_diff: $file.def refused with exit status $status, as it must be"
done

echo "DEF_WIRE_DIFF PASS"
