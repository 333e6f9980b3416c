#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

database=build
views=
levels=()
corners=(slow typical fast)
self_test=0
record=runs/liberty_check.rst
while [ $# -gt 0 ]; do
  case "$1" in
    --database) database=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --level) levels+=("$2"); shift 2 ;;
    --corner) corners=("$2"); shift 2 ;;
    --record) record=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "liberty_check: unknown option $1 (--database DIR, --views DIR, --level LEVEL, --corner CORNER, --record FILE, --self-test)"; exit 2 ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(frm_lane)
work=build/liberty_check
mkdir -p "$work"
python=${PYTHON:-python3}

# The views under check are the hand-off views unless --views names another folder of one level's views.
view_dir() {
  if [ -n "$views" ]; then echo "$views"; else echo "$database/$1/handoff"; fi
}
command -v openroad > /dev/null || { echo "liberty_check: FAIL, openroad not found"; exit 1; }

# MEASUREMENT
# Per level and corner, OpenROAD sessions for the input constraints, then one session per load of the
# view's tables for the outputs and the clock insertion, on one thread each. A view with tables over
# transitions has its inputs timed at three points of its grid: the first clock and data step, the last
# clock step with the first data step, and the last of both. Its outputs and insertion are timed at
# every clock step.
session() {
  local level=$1 corner=$2 output=$3
  shift 3
  local lane_views=()
  if [ "$level" = frm_top ]; then
    lane_views=(LANE_VIEWS="$database/frm_lane/views")
  fi
  env LEVEL="$level" CORNER="$corner" DATABASE="$database/$level" "$@" "${lane_views[@]}" \
    OUTPUT="$output" FLOW_THREADS=1 \
    timeout 3600 openroad -no_init -no_splash -threads 1 -exit scripts/liberty_check.tcl > "$output.log" 2>&1 \
    || { echo "liberty_check: $level $corner $*: OpenROAD failed, see $output.log"; tail -n 5 "$output.log"; return 1; }
  # A log with an error is no measurement.
  ! grep -q '^\[ERROR' "$output.log" || { echo "liberty_check: $level $corner: errors in $output.log"; return 1; }
}

measure() {
  local level=$1 corner=$2
  local output=$work/${level}_$corner.tsv
  local liberty loads steps points
  liberty=$(view_dir "$level")/${level}_$corner.lib
  loads=$("$python" scripts/liberty_check.py loads --liberty "$liberty" --design "$level") || return 1
  steps=$("$python" scripts/liberty_check.py steps --liberty "$liberty" --design "$level") || return 1
  points=$("$python" scripts/liberty_check.py points --liberty "$liberty" --design "$level") || return 1
  rm -f "$output" "$output".* "$output"_*
  local status=0 pids=() point count=0
  for point in $points; do
    if [ "$point" = - ]; then
      session "$level" "$corner" "${output}_in$count" &
    else
      session "$level" "$corner" "${output}_in$count" CLOCK_TRANSITION="${point%/*}" DATA_TRANSITION="${point#*/}" &
    fi
    pids+=($!)
    count=$((count + 1))
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  [ $status -eq 0 ] || return 1
  cp "${output}_in0" "$output"
  cp "${output}_in0.combinational" "$output.combinational"
  for ((index = 1; index < count; index++)); do
    grep -v '^#\|^clock	\|^capacitance	' "${output}_in$index" >> "$output"
  done
  pids=()
  local load
  for load in $loads; do
    session "$level" "$corner" "${output}_load$load" LOAD="$load" CLOCK_STEPS="$steps" &
    pids+=($!)
    if [ ${#pids[@]} -eq 3 ]; then
      for pid in "${pids[@]}"; do
        wait "$pid" || status=1
      done
      pids=()
    fi
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  [ $status -eq 0 ] || return 1
  for load in $loads; do
    grep -v '^#\|^clock	' "${output}_load$load" >> "$output" || { echo "liberty_check: $level $corner: no outputs timed at $load fF"; return 1; }
  done
  local latency
  for latency in "${output}_load${loads%% *}".latency*; do
    cp "$latency" "$output${latency#${output}_load${loads%% *}}"
    grep -q '^Clock ' "$latency" || { echo "liberty_check: $level $corner: no clock latency in $latency"; return 1; }
  done
  echo "$points" > "$output.points"
}

compare() {
  local level=$1 corner=$2 liberty=$3 name=$4
  "$python" scripts/liberty_check.py compare --liberty "$liberty" --measured "$work/${level}_$corner.tsv" \
    --points "$(cat "$work/${level}_$corner.tsv.points")" \
    --lef "$(view_dir "$level")/$level.lef" --design "$level" --level "$level" --corner "$corner" \
    --table "$work/$name.txt" --summary "$work/$name.json"
}

# SELF-TEST
# One setup arc and one early clock-to-output arc of the lane's view at the first corner are shifted
# by 20 ps, each in a copy of its own; the comparison must fail on exactly that arc and pass it in the
# view under check.
if [ $self_test -eq 1 ]; then
  corner=${corners[0]}
  liberty=$(view_dir frm_lane)/frm_lane_$corner.lib
  if ! grep -qs "from $database/frm_lane/handoff at" "$work/frm_lane_$corner.tsv" || [ "$work/frm_lane_$corner.tsv" -ot "$liberty" ]; then
    measure frm_lane "$corner"
  else
    echo "liberty_check: self-test reads the measurement in $work/frm_lane_$corner.tsv"
  fi
  compare frm_lane "$corner" "$liberty" self_test_released > "$work/self_test_released.out" || true
  status=0
  for kind in setup early; do
    shifted=$work/frm_lane_${corner}_shifted_$kind.lib
    arc=$("$python" scripts/liberty_check.py shift --arc $kind --liberty "$liberty" --output "$shifted")
    echo "liberty_check: self-test shifts $arc by 20 ps"
    if compare frm_lane "$corner" "$shifted" self_test_shifted_$kind > "$work/self_test_shifted_$kind.out"; then
      echo "liberty_check: self-test FAIL, the view with a shifted $kind arc passed"
      status=1
      continue
    fi
    "$python" - "$work/self_test_released.json" "$work/self_test_shifted_$kind.json" "$arc" <<'EOF' || status=1
import json
import sys
released, shifted, arc = json.load(open(sys.argv[1])), json.load(open(sys.argv[2])), sys.argv[3].split("\t")
def matches(row):
    return [row["pin"], row["related"], row["arc"], row["table"], row["load"]] == arc
before = [row for row in released["failing"] if matches(row)]
after = [row for row in shifted["failing"] if matches(row)]
extra = len(shifted["failing"]) - len(released["failing"])
if before or len(after) != 1 or extra != 1:
    print(f"liberty_check: self-test FAIL, {len(before)} failing before, {len(after)} after, {extra} more failing arcs")
    sys.exit(1)
row = after[0]
print(f"liberty_check: self-test PASS, {' '.join(arc)} fails by {row['difference']:.3f} ps "
      f"(Liberty {row['liberty']:.3f}, STA {row['sta']:.3f}), and no other arc changes")
EOF
  done
  exit $status
fi

# CHECK
start=$(date +%s)
status=0
pairs=()
for level in "${levels[@]}"; do
  for corner in "${corners[@]}"; do
    pairs+=("$level $corner")
  done
done
for pair in "${pairs[@]}"; do
  measure $pair || { status=1; rm -f "$work/${pair// /_}.tsv"; }
done

summaries=()
for pair in "${pairs[@]}"; do
  set -- $pair
  if [ -s "$work/${1}_$2.tsv" ]; then
    compare "$1" "$2" "$(view_dir "$1")/${1}_$2.lib" "${1}_$2" || status=1
  else
    echo "liberty_check: $1 $2: no measurement" > /dev/stderr
    echo "{\"error\": \"$1 $2: no measurement\"}" > "$work/${1}_$2.json"
    status=1
  fi
  summaries+=("$work/${1}_$2.json")
done
elapsed=$(( $(date +%s) - start ))
"$python" scripts/liberty_check.py record --database "$database" --views "$(view_dir "${levels[0]}")" --output "$record" --elapsed "$elapsed" "${summaries[@]}"
echo "liberty_check: $([ $status -eq 0 ] && echo PASS || echo FAIL) in $elapsed s, record $record"
exit $status
