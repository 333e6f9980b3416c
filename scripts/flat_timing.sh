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
mkdir -p "$out/logs" "$out/work"

# One design, mode and corner per OpenSTA session; a report without its result line failed.
run_session() {
  local report=$1 log=$2
  shift 2
  local start=$SECONDS
  env FLAT_BUILD="$build" FLAT_REPORT="$report" "$@" \
    sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl >"$log" 2>&1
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
# session must not list.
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
  exit $status
fi

# RUNS
runs=()
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    run_session "$out/work/top_${mode}_$corner.txt" "$out/logs/top_${mode}_$corner.log" \
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_VIEW=1
    run_session "$out/flat_${mode}_$corner.txt" "$out/logs/flat_${mode}_$corner.log" \
      FLAT_MODE=$mode FLAT_CORNER=$corner
  done
done | tee "$out/work/flat_times.txt"
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    runs+=("${mode}_$corner")
  done
done

# SUMMARY
summary=$out/flat_summary.txt
{
  echo "Flat timing of frm_top with four frm_lane netlists, against the top with the lane's Liberty views"
  echo "Inputs from $build. Slack in ps, from OpenSTA with each mode's constraints and one corner a session."
  echo
  printf '%-22s %-6s %9s %11s %8s %9s %11s %8s %8s\n' run check "flat wns" "flat tns" failing "top wns" "top tns" failing "delta"
  for run in "${runs[@]}"; do
    awk -v run="$run" '
      FILENAME ~ /flat_/ && $1 == "figure" { flat[$2] = $4 " " $6 " " $8; order[++count] = $2 }
      FILENAME ~ /top_/ && $1 == "figure" { top[$2] = $4 " " $6 " " $8 }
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
      FILENAME ~ /flat_/ && $1 == "group" { key = $2 " " $3; flat[key] = $5; order[++count] = key }
      FILENAME ~ /top_/ && $1 == "group" { top[$2 " " $3] = $5 }
      END {
        for (i = 1; i <= count; i++) {
          key = order[i]
          printf "%-22s %-24s %9s %9s\n", run, key, flat[key], (key in top) ? top[key] : "-"
        }
      }' "$out/flat_$run.txt" "$out/work/top_$run.txt"
  done
  echo
  echo "Registers that the port delays count from (flat, top with views)"
  for run in "${runs[@]}"; do
    awk -v run="$run" '
      FILENAME ~ /flat_/ && $1 == "port" { flat[$3] = $4; order[++count] = $3 }
      FILENAME ~ /top_/ && $1 == "port" { top[$3] = $4 }
      END {
        for (i = 1; i <= count; i++) {
          clock = order[i]
          printf "%-22s %-8s %s, %s%s\n", run, clock, flat[clock], (clock in top) ? top[clock] : "-",
            (flat[clock] == top[clock]) ? "" : " (differs)"
        }
      }' "$out/flat_$run.txt" "$out/work/top_$run.txt"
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
  for run in "${runs[@]}"; do
    sed -n "s/^FAIL /$run top with views (comparison only): /p" "$out/work/top_$run.txt"
  done
  echo
  echo "Run times"
  cat "$out/work/flat_times.txt"
} >"$summary"
cat "$summary"

status=0
for run in "${runs[@]}"; do
  grep -q '^result pass' "$out/flat_$run.txt" || status=1
done
echo "flat_timing: $([ $status = 0 ] && echo pass || echo FAIL)"
exit $status
