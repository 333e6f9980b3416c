#!/usr/bin/env bash
# Runs the CI steps, two groups side by side, and prints one closing line with the counts.
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-4}
# The top's placement in CI reads lane views from the placed lane, so CI routes no lane.
export LANE_VIEW_STAGE=3_place
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name $(( $(date +%s) - start )) s" | tee "$logs/$name.result"
  else
    echo "FAIL $name $(( $(date +%s) - start )) s (log: $logs/$name.log)" | tee "$logs/$name.result"
    tail -n 40 "$logs/$name.log"
  fi
}

# FUNCTION GROUP
function_group() {
  step docs make docs
  step model python3 -m unittest discover -s tests -p 'test_*.py'
  step unit tests/run_unit.sh
  step pin_order make pin-order-check
  step own_checks tests/own_checks.sh
  step own_final_self_test scripts/own_final.sh --self-test
  step bench_lane make bench-lane
  step bench_top make bench-top
  step bench_faults make bench-faults
  step bench_faults_self_test make bench-faults-self-test
  step mutants_lane make mutants-lane
  step mutants_top make mutants-top
}

# FLOW GROUP
flow_group() {
  step place_lane make flow-ci
  step early_lane make early-lane
  step synth_top make synth-top
  step floorplan make floorplan-check
  step floorplan_bad make floorplan-check-bad
  step early_top make early-top
}

function_group &
function_pid=$!
flow_group &
flow_pid=$!
wait "$function_pid" "$flow_pid"

passed=$(cat "$logs"/*.result | grep -c '^PASS')
failed=$(cat "$logs"/*.result | grep -c '^FAIL')
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
