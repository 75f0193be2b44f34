#!/bin/bash
# Runs every check of the project in order and ends with the count of passed and failed ones.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(${TEST_STEPS:-model signoff-ci xprop units pivot-latency pivot-latency-bad synth place check-floorplan check-floorplan-bad utilization utilization-bad scan-flush scan-flush-bad cts early grt route eco eco-rc check-clock check-clock-bad gds gds-bad equiv-final equiv-final-bad signoff-layout})
passed=0
failed=0

for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -n 30 "build/ci/$step.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
