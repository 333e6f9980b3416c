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
    *) echo "clock_metrics: unknown option $1" >&2; exit 2 ;;
  esac
done
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)
[ ${#modes[@]} -gt 0 ] || modes=(FUNC800 FUNC600 SCAN_SHIFT)
mkdir -p "$out/logs" "$out/work"

# One mode and corner per OpenSTA session; a report without its result line failed.
run_session() {
  local report=$1 log=$2
  shift 2
  local start=$SECONDS
  env FLAT_BUILD="$build" FLAT_REPORT="$report" "$@" \
    sta -no_init -no_splash -threads 2 -exit scripts/clock_metrics.tcl >"$log" 2>&1
  local status=$?
  if ! grep -q '^result ' "$report" 2>/dev/null; then
    {
      echo "failure session stopped with status $status: $(grep -m1 '^Error' "$log")"
      echo "result fail (session stopped)"
    } >>"$report"
  fi
  echo "$(basename "$report" .txt) $((SECONDS - start)) s: $(tail -n 1 "$report")"
}

# SELF-TEST
# An insertion limit of 100 ps and a clock path slew limit of 1 ps must both be reported as misses.
if [ $self_test = 1 ]; then
  report=$out/self_test/clock_FUNC800_slow.txt
  mkdir -p "$out/self_test"
  run_session "$report" "$out/logs/self_test_clock.log" FLAT_MODE=FUNC800 FLAT_CORNER=slow \
    CLOCK_INSERTION_LIMIT=100 CLOCK_SELF_TEST_SLEW=1
  if grep -q '^result fail' "$report" && grep -q '^failure insertion delay .* limit 100 ps' "$report" \
      && grep -q '^failure clock path slew over 1 ps' "$report"; then
    echo "clock_metrics self-test: pass (insertion over 100 ps and clock slew over 1 ps reported as failures)"
    exit 0
  fi
  echo "clock_metrics self-test: FAIL (a tightened limit was not reported)"
  exit 1
fi

# RUNS
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    run_session "$out/work/clock_${mode}_$corner.txt" "$out/logs/clock_${mode}_$corner.log" \
      FLAT_MODE=$mode FLAT_CORNER=$corner
  done
done | tee "$out/work/clock_times.txt"
runs=()
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    runs+=("${mode}_$corner")
  done
done

# SUMMARY
summary=$out/clock_metrics.txt
{
  echo "Lane clock metrics of frm_top with four frm_lane netlists, flat, from $build"
  echo
  echo "Latency is the late (max) propagated arrival of the lane clock's rising edge at a sink's clock pin,"
  echo "from the clock port (ck_lf in FUNC800, ck_ls in FUNC600, ck_scan in SCAN_SHIFT) through the muxes,"
  echo "at one corner with the mode's constraints and derates. Sinks are the register clock pins and"
  echo "register file write clocks (wclk) below the five lane clock mux outputs. Skew is the largest minus"
  echo "the smallest latency over a set of sinks. SCAN_SHIFT figures are shown without a verdict."
  echo
  echo "Insertion delay and skew over all five trees (ps)"
  printf '%-10s %-6s %-7s %6s %8s %8s %6s %-4s %8s %6s %-4s\n' mode corner clock sinks min max limit "" skew limit ""
  for run in "${runs[@]}"; do
    sed -n 's/^row insertion //p' "$out/work/clock_$run.txt"
  done
  echo
  echo "Skew within each tree (ps); the limit applies inside the partitions"
  printf '%-10s %-6s %-8s %6s %8s %8s %8s %6s %-4s\n' mode corner tree sinks min max skew limit ""
  for run in "${runs[@]}"; do
    sed -n 's/^row tree //p' "$out/work/clock_$run.txt"
  done
  echo
  echo "Pulse width at each mux output u_out_nand/Y (ps). High and low take both edges from one side's"
  echo "arrivals; the OCV columns take the late opening and the early closing edge. Liberty high and low"
  echo "are the largest minimum pulse widths that the tree's sinks require, and sink slack is the worst"
  echo "of OpenSTA's pulse-width checks at those sinks over the number of sinks checked."
  printf '%-10s %-6s %-8s %8s %8s %8s %8s %7s %7s %8s %5s %5s %-4s\n' mode corner mux high low "high ocv" "low ocv" \
    "lib hi" "lib lo" "sink slk" sinks limit ""
  for run in "${runs[@]}"; do
    sed -n 's/^row pulse //p' "$out/work/clock_$run.txt"
  done
  echo
  echo "Clock path slew limits"
  for run in "${runs[@]}"; do
    sed -n 's/^row slew //p' "$out/work/clock_$run.txt"
  done
  echo
  echo "Failures"
  for run in "${runs[@]}"; do
    sed -n "s/^failure /$run: /p" "$out/work/clock_$run.txt"
  done
  echo
  echo "Run times"
  cat "$out/work/clock_times.txt"
} >"$summary"
cat "$summary"

status=0
for run in "${runs[@]}"; do
  grep -q '^result pass' "$out/work/clock_$run.txt" || status=1
done
echo "clock_metrics: $([ $status = 0 ] && echo pass || echo FAIL)"
exit $status
