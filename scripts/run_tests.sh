#!/bin/bash
# Runs every check of the project in order and ends with the count of passed and failed ones.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# The drop's steps follow the base's: its patches applied and its source
# checks, then its ECO on the base's routed database through detailed routing,
# the project's checks of that layout against the base's, and its equivalence.
base_steps="model signoff-ci xprop units pivot-latency pivot-latency-bad synth place check-floorplan check-floorplan-bad utilization utilization-bad scan-flush scan-flush-bad cts grt route eco eco-rc check-clock check-clock-bad gds gds-bad equiv-final equiv-final-bad signoff-layout"
drop_steps="r8-source r8-signoff-ci r8-merge-bad r8-layout r8-check-floorplan r8-utilization r8-utilization-bad r8-compare r8-compare-bad r8-equiv"
steps=(${TEST_STEPS:-$base_steps $drop_steps})
passed=0
failed=0
missed=0

# Listed misses: steps that fail for a reason on record. Such a step still
# runs, and a listed step that passes fails, so that the list stays true.
declare -A listed
[ -f tests/listed_misses.tsv ] || { echo "no tests/listed_misses.tsv"; exit 1; }
while IFS=$'\t' read -r name reason; do
  [ -n "$name" ] && [ "${name:0:1}" != "#" ] && listed[$name]=$reason
done < tests/listed_misses.tsv

for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"build/ci/$step.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  if [ -n "${listed[$step]+x}" ]; then
    if [ "$result" = FAIL ]; then
      result=MISS
      missed=$((missed + 1))
    else
      result="FAIL (a listed miss that passes: take it off tests/listed_misses.tsv)"
      failed=$((failed + 1))
    fi
  elif [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
  if [ "$result" != PASS ]; then
    [ "$result" = MISS ] && echo "  listed: ${listed[$step]}"
    tail -n 30 "build/ci/$step.log"
  fi
done

echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
