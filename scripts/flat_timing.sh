#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
out=build/own_timing
corners=()
modes=()
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --corner) corners+=("$2"); shift 2 ;;
    --mode) modes+=("$2"); shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "flat_timing: unknown option $1" >&2; exit 2 ;;
  esac
done
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)
[ ${#modes[@]} -gt 0 ] || modes=(FUNC800 FUNC600 SCAN_SHIFT)
lane_views=${LANE_VIEWS:-$build/frm_lane/views}
mkdir -p "$out/logs" "$out/work"

# One design, mode and corner per session, two threads each; a report without its result line failed.
# The port sessions (--ports) read the top's database in OpenROAD, as sign-off does.
run_session() {
  local report=$1 log=$2
  shift 2
  local command=(sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl)
  if [ "${1:-}" = --ports ]; then
    command=(openroad -no_init -no_splash -threads 2 -exit scripts/port_reference.tcl)
    shift
  fi
  local start=$SECONDS
  env FLAT_BUILD="$build" LANE_VIEWS="$lane_views" FLOW_THREADS=2 FLAT_REPORT="$report" "$@" "${command[@]}" >"$log" 2>&1
  local status=$?
  if ! grep -q '^result ' "$report" 2>/dev/null; then
    {
      echo "FAIL session stopped with status $status: $(grep -m1 '^Error' "$log")"
      echo "result fail (session stopped)"
    } >>"$report"
  fi
  echo "$(basename "$report" .txt) $((SECONDS - start)) s: $(tail -n 1 "$report")"
}

# SELF-TEST
# Two flat sessions side by side: u_lane3 without its SPEF must fail the annotation check, and a
# 1 pF load on odu_valid must fail the capacitance check at the port's driver, which the other
# session must not list. Then three port sessions: CK_LF counted from the lane clock mux's enable
# flop, far ahead of the mean, must fail a port check that the sign-off helper's own reference
# passes, and a views folder without the lane's latency file must stop the session as a failure.
if [ $self_test = 1 ]; then
  mkdir -p "$out/self_test"
  spef_report=$out/self_test/flat_FUNC800_fast.txt
  load_report=$out/self_test/flat_FUNC800_fast_load.txt
  run_session "$spef_report" "$out/logs/self_test_flat.log" FLAT_MODE=FUNC800 FLAT_CORNER=fast FLAT_SKIP_SPEF=u_lane3 &
  run_session "$load_report" "$out/logs/self_test_flat_load.log" FLAT_MODE=FUNC800 FLAT_CORNER=fast \
    FLAT_TEST_LOAD="odu_valid 1000" &
  wait
  status=0

  limit=10
  missing=$(sed -n 's/^annotation u_lane3: \([0-9]*\) drivers.*/\1/p' "$spef_report")
  if grep -q '^result fail' "$spef_report" && grep -q '^FAIL annotation' "$spef_report" && [ "${missing:-0}" -gt $limit ]; then
    echo "flat_timing self-test: pass (u_lane3 without SPEF: $missing drivers not annotated, reported as a failure)"
  else
    echo "flat_timing self-test: FAIL (a missing SPEF for u_lane3 was not reported)"
    status=1
  fi

  driver=$(sed -n 's/^load of .* driven by \(\S*\) (self-test)$/\1/p' "$load_report")
  listed="electrical max_capacitance $driver "
  if [ -n "$driver" ] && grep -q '^result fail' "$load_report" && grep -q '^FAIL max_capacitance' "$load_report" &&
    grep -qF "$listed" "$load_report" && ! grep -qF "$listed" "$spef_report" &&
    grep -q '^electrical max_capacitance worst' "$spef_report"; then
    echo "flat_timing self-test: pass (1 pF on odu_valid: $(grep -F "$listed" "$load_report" | cut -d' ' -f3-))"
  else
    echo "flat_timing self-test: FAIL (a 1 pF load on odu_valid was not reported at its driver${driver:+ $driver})"
    status=1
  fi

  helper_report=$out/self_test/ports_helper_FUNC800_fast.txt
  moved_report=$out/self_test/ports_moved_FUNC800_fast.txt
  latency_report=$out/self_test/ports_no_latency_FUNC800_fast.txt
  moved_pin=u_lane_clk_mux/u_lf_sync0/CLK
  run_session "$helper_report" "$out/logs/self_test_ports_helper.log" --ports FLAT_MODE=FUNC800 FLAT_CORNER=fast \
    PORT_REFERENCE=helper &
  run_session "$moved_report" "$out/logs/self_test_ports_moved.log" --ports FLAT_MODE=FUNC800 FLAT_CORNER=fast \
    PORT_REFERENCE=helper PORT_TEST_REFERENCE="CK_LF $moved_pin" &
  wait
  mkdir -p "$out/self_test/no_views"
  run_session "$latency_report" "$out/logs/self_test_ports_no_latency.log" --ports FLAT_MODE=FUNC800 FLAT_CORNER=fast \
    PORT_REFERENCE=block LANE_VIEWS="$out/self_test/no_views"

  offset=$(sed -n "s/^reference CK_LF .* offset \(\S*\)$/\1/p" "$moved_report")
  failed=$(sed -n 's/^FAIL \(port \S* \S*\):.*/\1/p' "$moved_report" | head -n 1)
  if grep -qF "reference CK_LF $moved_pin " "$moved_report" && awk -v offset="${offset:-0}" 'BEGIN { exit !(offset < -100) }' &&
    [ -n "$failed" ] && grep -q '^result ' "$helper_report" && ! grep -q "^FAIL $failed:" "$helper_report"; then
    echo "flat_timing self-test: pass (CK_LF counted from $moved_pin, $offset ps from the mean: $(grep -m1 "^FAIL $failed:" "$moved_report" | cut -d' ' -f2-), which the helper's own reference passes)"
  else
    echo "flat_timing self-test: FAIL (a CK_LF reference ${offset:-?} ps from the mean was not reported as a port failure)"
    status=1
  fi

  if grep -q '^result fail (session stopped)' "$latency_report" && grep -q 'no latency file' "$latency_report"; then
    echo "flat_timing self-test: pass (no latency file: $(grep -m1 '^FAIL' "$latency_report" | cut -c1-160))"
  else
    echo "flat_timing self-test: FAIL (a views folder without the latency file did not stop the session)"
    status=1
  fi
  exit $status
fi

# RUNS
# The flat sessions run in turn beside the top's own: with the lane's views for comparison, then the
# port sessions against the block mean as committed and against the sign-off helper's top-only mean.
runs=()
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    runs+=("${mode}_$corner")
  done
done
for run in "${runs[@]}"; do
  run_session "$out/flat_$run.txt" "$out/logs/flat_$run.log" FLAT_MODE=${run%_*} FLAT_CORNER=${run##*_}
done | tee "$out/work/flat_times.txt" &
for run in "${runs[@]}"; do
  run_session "$out/work/top_$run.txt" "$out/logs/top_$run.log" FLAT_MODE=${run%_*} FLAT_CORNER=${run##*_} FLAT_VIEW=1
  for reference in block helper; do
    run_session "$out/ports_${reference}_$run.txt" "$out/logs/ports_${reference}_$run.log" --ports \
      FLAT_MODE=${run%_*} FLAT_CORNER=${run##*_} PORT_REFERENCE=$reference
  done
done | tee "$out/work/top_times.txt"
wait

# SUMMARY
summary=$out/flat_summary.txt
{
  echo "Flat timing of frm_top with four frm_lane netlists, against the top with the lane's Liberty views,"
  echo "and the top's port paths against both port references"
  echo "Inputs from $build. Slack in ps, from OpenSTA with each mode's constraints and one corner a session."
  echo
  printf '%-22s %-6s %9s %11s %8s %9s %11s %8s %8s\n' run check "flat wns" "flat tns" failing "top wns" "top tns" failing "delta"
  for run in "${runs[@]}"; do
    awk -v run="$run" '
      FILENAME ~ /(^|\/)flat_[^\/]*$/ && $1 == "figure" { flat[$2] = $4 " " $6 " " $8; order[++count] = $2 }
      FILENAME ~ /(^|\/)top_[^\/]*$/ && $1 == "figure" { top[$2] = $4 " " $6 " " $8 }
      END {
        if (count == 0) printf "%-22s %-6s %9s\n", run, "-", "no figures (session stopped)"
        for (i = 1; i <= count; i++) {
          check = order[i]
          split(flat[check], f, " ")
          if (check in top) { split(top[check], t, " "); delta = sprintf("%.1f", f[1] - t[1]) }
          else { t[1] = t[2] = t[3] = "-"; delta = "-" }
          printf "%-22s %-6s %9s %11s %8s %9s %11s %8s %8s\n", run, check, f[1], f[2], f[3], t[1], t[2], t[3], delta
        }
      }' "$out/flat_$run.txt" "$out/work/top_$run.txt"
  done
  echo
  echo "Worst slack by path group (flat, top with views)"
  for run in "${runs[@]}"; do
    awk -v run="$run" '
      FILENAME ~ /(^|\/)flat_[^\/]*$/ && $1 == "group" { key = $2 " " $3; flat[key] = $5; order[++count] = key }
      FILENAME ~ /(^|\/)top_[^\/]*$/ && $1 == "group" { top[$2 " " $3] = $5 }
      END {
        for (i = 1; i <= count; i++) {
          key = order[i]
          printf "%-22s %-24s %9s %9s\n", run, key, flat[key], (key in top) ? top[key] : "-"
        }
      }' "$out/flat_$run.txt" "$out/work/top_$run.txt"
  done
  echo
  echo "Registers that the port delays count from, with their arrival and the mean in ps (flat, top with views in OpenSTA)"
  for run in "${runs[@]}"; do
    awk -v run="$run" '
      FILENAME ~ /(^|\/)flat_[^\/]*$/ && $1 == "port" { flat[$3] = sprintf("%s %s (mean %s)", $4, $6, $8); order[++count] = $3 }
      FILENAME ~ /(^|\/)top_[^\/]*$/ && $1 == "port" { top[$3] = sprintf("%s %s (mean %s)", $4, $6, $8) }
      END {
        for (i = 1; i <= count; i++) {
          clock = order[i]
          printf "%-22s %-8s %s; %s\n", run, clock, flat[clock], (clock in top) ? top[clock] : "-"
        }
      }' "$out/flat_$run.txt" "$out/work/top_$run.txt"
  done
  echo
  echo "Port references of the top with the lane's views in OpenROAD: block mean as committed, sign-off helper's top-only mean"
  printf '%-22s %-8s %10s %10s  %s\n' run clock "block mean" "top mean" "block reference (arrival), helper reference (arrival)"
  for run in "${runs[@]}"; do
    awk -v run="$run" '
      FILENAME ~ /(^|\/)ports_block_[^\/]*$/ && $1 == "mean" { mean[$2] = sprintf("%10s %10s", $4, $6); order[++count] = $2 }
      FILENAME ~ /(^|\/)ports_block_[^\/]*$/ && $1 == "reference" { block[$2] = $3 " (" $5 ")" }
      FILENAME ~ /(^|\/)ports_helper_[^\/]*$/ && $1 == "reference" { helper[$2] = $3 " (" $5 ")" }
      END {
        if (count == 0) printf "%-22s no references (session stopped)\n", run
        for (i = 1; i <= count; i++) {
          clock = order[i]
          printf "%-22s %-8s %s  %s, %s\n", run, clock, mean[clock], block[clock], (clock in helper) ? helper[clock] : "-"
        }
      }' "$out/ports_block_$run.txt" "$out/ports_helper_$run.txt"
  done
  echo
  echo "Worst slack of the top's port paths in ps, failing endpoints in parentheses"
  printf '%-22s %-6s %-4s %14s %14s %8s\n' run check side block helper delta
  for run in "${runs[@]}"; do
    awk -v run="$run" '
      FILENAME ~ /(^|\/)ports_block_[^\/]*$/ && $1 == "port" { key = $2 " " $3; block[key] = $5 " " $7; order[++count] = key }
      FILENAME ~ /(^|\/)ports_helper_[^\/]*$/ && $1 == "port" { helper[$2 " " $3] = $5 " " $7 }
      END {
        if (count == 0) printf "%-22s no port figures (session stopped)\n", run
        for (i = 1; i <= count; i++) {
          key = order[i]
          split(key, part, " ")
          split(block[key], b, " ")
          if (key in helper) { split(helper[key], h, " "); other = sprintf("%s (%s)", h[1], h[2]); delta = sprintf("%.1f", h[1] - b[1]) }
          else { other = "-"; delta = "-" }
          printf "%-22s %-6s %-4s %14s %14s %8s\n", run, part[1], part[2], sprintf("%s (%s)", b[1], b[2]), other, delta
        }
      }' "$out/ports_block_$run.txt" "$out/ports_helper_$run.txt"
  done
  echo
  echo "Slew and capacitance (flat)"
  for run in "${runs[@]}"; do
    sed -n "s/^electrical /$run /p" "$out/flat_$run.txt"
  done
  echo
  echo "Worst five paths (flat)"
  for run in "${runs[@]}"; do
    sed -n "s/^path /$run /p" "$out/flat_$run.txt"
  done
  echo
  echo "Failures"
  for run in "${runs[@]}"; do
    sed -n "s/^FAIL /$run flat: /p" "$out/flat_$run.txt"
  done
  for reference in block helper; do
    for run in "${runs[@]}"; do
      sed -n "s/^FAIL /$run ports against the $reference reference: /p" "$out/ports_${reference}_$run.txt"
    done
  done
  for run in "${runs[@]}"; do
    sed -n "s/^FAIL /$run top with views (comparison only): /p" "$out/work/top_$run.txt"
  done
  echo
  echo "Run times"
  cat "$out/work/flat_times.txt" "$out/work/top_times.txt"
} >"$summary"
cat "$summary"

status=0
for run in "${runs[@]}"; do
  for report in "$out/flat_$run.txt" "$out/ports_block_$run.txt" "$out/ports_helper_$run.txt"; do
    grep -q '^result pass' "$report" || status=1
  done
done
echo "flat_timing: $([ $status = 0 ] && echo pass || echo FAIL)"
exit $status
