#!/bin/sh
# Continuous integration stages
set -u
make_cmd=${MAKE:-make}
passed=0
failed=0
failures=""

# Run one stage and count it
stage() {
  echo "ci: stage $1"
  if $make_cmd --no-print-directory "$1"; then
    passed=$((passed + 1))
    echo "ci: stage $1 passed"
  else
    failed=$((failed + 1))
    failures="$failures $1"
    echo "ci: stage $1 FAILED"
  fi
}

stage ci-function-channel
stage ci-function-top
stage acq_channel-place
stage check-floorplan
stage early-acq_channel
stage acq_top-synth
stage early-acq_top
stage test-x-after-reset
stage test-split-counter
stage test-latency
stage test-status-armed
stage test-stall-reset
stage test-def-wire-diff

[ -n "$failures" ] && echo "ci: failed stages:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
