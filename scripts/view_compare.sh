#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
views=""
out=build/view_compare
table=""
gaps=scripts/view_compare_gaps.txt
jobs=3
modes=()
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --table) table=$2; shift 2 ;;
    --gaps) gaps=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --mode) modes+=("$2"); shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "view_compare: unknown option $1" >&2; exit 2 ;;
  esac
done
[ -n "$views" ] || views=$build/frm_lane/views
[ ${#modes[@]} -gt 0 ] || modes=(FUNC800 FUNC600 SCAN_SHIFT)
[ -n "$table" ] || table=$out/view_compare.rst
for tool in sta openroad python3; do
  command -v $tool >/dev/null || { echo "view_compare: FAIL ($tool not found)"; exit 1; }
done
for file in "$build/frm_top/6_final.odb" "$views/frm_lane_slow.lib" "$views/frm_lane_fast.lib" \
    "$views/frm_lane_slow_latency.txt" "$views/frm_lane_fast_latency.txt" "$gaps"; do
  [ -f "$file" ] || { echo "view_compare: FAIL (missing input $file)"; exit 1; }
done

# SELF-TEST
# The gaps file must pass its own check, and a copy whose first explanation has one term 10 ps off
# must fail it. Then a copy of the views whose setup arcs all read 50 ps better must fail on FUNC800.
if [ $self_test = 1 ]; then
  mkdir -p "$out/self_test"
  python3 scripts/view_compare_table.py --gaps "$gaps" --check-gaps || { echo "view_compare self-test: FAIL (gaps file)"; exit 1; }
  awk -F'|' '!done && !/^#/ && NF == 6 { match($5, /[-+][0-9]+\.[0-9]/)
      $5 = substr($5, 1, RSTART - 1) sprintf("%+.1f", substr($5, RSTART, RLENGTH) + 10) substr($5, RSTART + RLENGTH); done = 1 }
    { print }' OFS='|' "$gaps" > "$out/self_test/bad_gaps.txt"
  if python3 scripts/view_compare_table.py --gaps "$out/self_test/bad_gaps.txt" --check-gaps > "$out/self_test/bad_gaps.log" 2>&1 \
      || ! grep -q 'terms add up to' "$out/self_test/bad_gaps.log"; then
    echo "view_compare self-test: FAIL (an explanation whose terms miss its gap by 10 ps was taken)"
    exit 1
  fi
  echo "view_compare self-test: pass (a term 10 ps off is refused: $(sed 's/^FAIL //' "$out/self_test/bad_gaps.log"))"
  bad=$out/self_test/views
  mkdir -p "$bad"
  cp "$views"/frm_lane_fast.lib "$views"/frm_lane_*_latency.txt "$bad"/
  # Every value of a setup table moves, the rows after the first included, and its index stays.
  awk '/timing_type : setup_/ { setup = 1 } /timing\(\)/ { setup = 0 }
    setup && (/values\("/ || /^[ \t]*"/) { line = $0; text = ""
      while (match(line, /-?[0-9]+\.[0-9]+/)) {
        text = text substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) - 50); line = substr(line, RSTART + RLENGTH) }
      $0 = text line; moved++ }
    { print } END { if (!moved) exit 1 }' \
    "$views/frm_lane_slow.lib" > "$bad/frm_lane_slow.lib" || { echo "view_compare self-test: FAIL (no setup table to move)"; exit 1; }
  bash "$0" --build "$build" --views "$bad" --out "$out/self_test" --gaps "$gaps" --jobs "$jobs" --mode FUNC800 \
    > "$out/self_test/view_compare.log" 2>&1
  status=$?
  if [ $status = 1 ] && grep -q '^FAIL FUNC800 scan_in\[1\] setup' "$out/self_test/view_compare.log"; then
    echo "view_compare self-test: pass (setup arcs 50 ps better fail at scan_in[1])"
    exit 0
  fi
  echo "view_compare self-test: FAIL (views 50 ps better were not reported, status $status)"
  exit 1
fi

# SESSIONS
# One mode, corner and side a session: setup at SS, hold at FF, each flat and with the lane's views.
mkdir -p "$out/work"
session() {
  local side=$1 mode=$2 corner=$3
  local result=$out/work/${side}_${mode}_$corner.txt
  local start=$SECONDS
  rm -f "$result"
  if [ "$side" = flat ]; then
    set -- sta -no_init -no_splash -threads 1 -exit scripts/view_compare.tcl
  else
    set -- openroad -no_init -threads 1 -exit scripts/view_compare.tcl
  fi
  # The constraints read the partition's latency files from LANE_VIEWS where they need them.
  env COMPARE_SIDE=$side COMPARE_MODE=$mode COMPARE_CORNER=$corner COMPARE_RESULT="$result" \
    COMPARE_VIEWS="$views" COMPARE_BUILD="$build" LANE_VIEWS="$views" FLOW_THREADS=1 "$@" > "$out/work/${side}_${mode}_$corner.log" 2>&1
  echo "view_compare: $side $mode $corner $((SECONDS - start)) s: $(tail -n 1 "$result" 2>/dev/null || echo 'no result')"
}
for mode in "${modes[@]}"; do
  for corner in slow fast; do
    for side in flat views; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      session $side $mode $corner &
    done
  done
done
wait

# TABLE
python3 scripts/view_compare_table.py --work "$out/work" --gaps "$gaps" --table "$table" \
  --build "$build" --views "$views" --modes "${modes[@]}"
status=$?
echo "view_compare: $([ $status = 0 ] && echo pass || echo FAIL), table $table"
exit $status
