#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/own_checks
passed=0
failed=0
mkdir -p "$build"

# Each script prints PASS and FAIL lines of its own. A script that ends in error without a
# FAIL line, such as one that crashed or timed out, counts as one more failure.
for script in tests/reset_xsim.sh tests/rate_switch.sh; do
  name=$(basename "$script" .sh)
  log=$build/$name.log
  timeout 3600 bash "$script" > "$log" 2>&1
  status=$?
  grep -v "passed, .* failed$" "$log"
  script_passed=$(grep -c "^PASS " "$log")
  script_failed=$(grep -c "^FAIL " "$log")
  if [ "$status" -ne 0 ] && [ "$script_failed" -eq 0 ]; then
    echo "FAIL $name (exit $status, $log)"
    script_failed=1
  fi
  if [ "$status" -eq 0 ] && [ "$script_passed" -eq 0 ]; then
    echo "FAIL $name (no result lines, $log)"
    script_failed=1
  fi
  passed=$((passed + script_passed))
  failed=$((failed + script_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
