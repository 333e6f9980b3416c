#!/usr/bin/env bash
# The project's own checks on the final layouts, each in turn, each to its own log. A failing check
# does not stop the rest. The summary names each result and, for a failure, the signoff/pending row
# that lists it. Exit 0 when every check passed or every failure has its row ("OWN OPEN"), 1 when a
# failure has none, 2 for a bad argument. A check that cannot run (missing tool or file, crash,
# time-out) ends in a non-zero status and counts as a failure.
#   scripts/own_final.sh [--out DIR] [--build DIR] [--pending FILE] [--rate-switch-args "ARGS"] [--list FILE]
#   scripts/own_final.sh --self-test
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/own_final
build=build
pending=signoff/pending
rate_switch_args="--parts 8 --jobs 8"
list=
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --pending) pending=$2; shift 2 ;;
    --rate-switch-args) rate_switch_args=$2; shift 2 ;;
    --list) list=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "usage: $0 [--out DIR] [--build DIR] [--pending FILE] [--rate-switch-args ARGS] [--list FILE] | --self-test"; exit 2 ;;
  esac
done

if [ "$self_test" -eq 1 ]; then
  # A list with one passing and one failing check: the failure without a pending row must give exit 1,
  # with a row exit 0, and a check that is not found must fail too.
  dir=$(mktemp -d)
  printf 'good true\n&bad false\n' > "$dir/list"
  : > "$dir/pending_none"
  printf 'bad  listed for the self-test\n' > "$dir/pending_bad"
  printf 'good true\nmissing ./no_such_check_here\n' > "$dir/list_missing"
  status=0
  "$0" --out "$dir/a" --pending "$dir/pending_none" --list "$dir/list" > "$dir/a.txt" 2>&1
  [ $? -eq 1 ] && grep -q "^FAIL bad .*not listed" "$dir/a.txt" || { echo "FAIL own_final self-test: an unlisted failure did not fail"; status=1; }
  "$0" --out "$dir/b" --pending "$dir/pending_bad" --list "$dir/list" > "$dir/b.txt" 2>&1
  [ $? -eq 0 ] && grep -q "^OWN OPEN" "$dir/b.txt" || { echo "FAIL own_final self-test: a listed failure did not give OWN OPEN"; status=1; }
  "$0" --out "$dir/c" --pending "$dir/pending_none" --list "$dir/list_missing" > "$dir/c.txt" 2>&1
  [ $? -eq 1 ] && grep -q "^FAIL missing" "$dir/c.txt" || { echo "FAIL own_final self-test: a missing check did not fail"; status=1; }
  rm -rf "$dir"
  [ "$status" -eq 0 ] && echo "PASS own_final self-test (unlisted failure, listed failure, missing check)"
  exit $status
fi

# CHECKS
# Name, then the command. The names are the keys of the project's own rows in signoff/pending.
if [ -z "$list" ]; then
  list=$(mktemp)
  trap 'rm -f "$list"' EXIT
  cat > "$list" <<EOF
&rate_switch_netlist tests/rate_switch_netlist.sh --from $build $rate_switch_args
vt_share_lane python3 scripts/vt_share.py frm_lane $build/frm_lane/6_final.v
vt_share_top python3 scripts/vt_share.py frm_top $build/frm_top/6_final.v
scan_shift_lane scripts/scan_shift_sim.sh frm_lane --build $build
scan_shift_top scripts/scan_shift_sim.sh frm_top --build $build
scan_shift_self_test scripts/scan_shift_sim.sh --self-test --build $build
flat_timing scripts/flat_timing.sh --build $build
view_compare scripts/view_compare.sh --build $build
clock_metrics scripts/clock_metrics.sh --build $build
liberty_check scripts/liberty_check.sh --database $build --level frm_lane --level frm_top
lane_utilization python3 scripts/floorplan_check.py frm_lane $build/frm_lane/6_final.odb --final
EOF
fi

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/summary.txt

# A name that starts with & runs in the background from the start, beside the others in turn.
run_check() {
  local name=$1 command=$2 start status
  start=$(date +%s)
  bash -c "$command" > "$out/$name.log" 2>&1
  status=$?
  echo "$status $(( $(date +%s) - start ))" > "$out/$name.status"
}
names=()
background=()
while read -r name command; do
  [ -n "$name" ] || continue
  if [ "${name#&}" != "$name" ]; then
    name=${name#&}
    run_check "$name" "$command" &
    background+=($!)
  else
    run_check "$name" "$command"
  fi
  names+=("$name")
done < "$list"
[ ${#background[@]} -eq 0 ] || wait "${background[@]}"

unlisted=0
failed=0
passed=0
for name in "${names[@]}"; do
  if [ -f "$out/$name.status" ]; then
    read -r status wall < "$out/$name.status"
  else
    status=255 wall=0
  fi
  if [ "$status" -eq 0 ]; then
    line="PASS $name ($wall s)"
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    row=$(awk -v key="$name" '$1 == key {print; exit}' "$pending" 2>/dev/null)
    if [ -n "$row" ]; then
      line="FAIL $name ($wall s, exit $status, log $out/$name.log): listed in $pending"
    else
      line="FAIL $name ($wall s, exit $status, log $out/$name.log): not listed in $pending"
      unlisted=$((unlisted + 1))
    fi
  fi
  echo "$line" | tee -a "$out/summary.txt"
done

if [ "$passed" -eq 0 ] && [ "$failed" -eq 0 ]; then
  echo "OWN FAIL: no check ran" | tee -a "$out/summary.txt"
  exit 1
fi
if [ "$unlisted" -gt 0 ]; then
  echo "OWN FAIL: $passed passed, $failed failed, $unlisted of them not listed in $pending" | tee -a "$out/summary.txt"
  exit 1
fi
if [ "$failed" -gt 0 ]; then
  echo "OWN OPEN: $passed passed, $failed failed, each listed in $pending" | tee -a "$out/summary.txt"
  exit 0
fi
echo "OWN PASS: $passed passed" | tee -a "$out/summary.txt"
