#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

database=build
levels=()
corners=(slow typical fast)
self_test=0
record=runs/liberty_check.rst
while [ $# -gt 0 ]; do
  case "$1" in
    --database) database=$2; shift 2 ;;
    --level) levels+=("$2"); shift 2 ;;
    --corner) corners=("$2"); shift 2 ;;
    --record) record=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "liberty_check: unknown option $1 (--database DIR, --level LEVEL, --corner CORNER, --record FILE, --self-test)"; exit 2 ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(frm_lane)
work=build/liberty_check
mkdir -p "$work"
python=${PYTHON:-python3}
command -v openroad > /dev/null || { echo "liberty_check: FAIL, openroad not found"; exit 1; }

# MEASUREMENT
# One OpenROAD session per level and corner, two at a time on one thread each.
measure() {
  local level=$1 corner=$2
  local handoff=$database/$level/handoff
  local loads
  loads=$("$python" scripts/liberty_check.py loads --liberty "$handoff/${level}_$corner.lib" --design "$level") || return 1
  local lane_views=()
  if [ "$level" = frm_top ]; then
    lane_views=(LANE_VIEWS="$database/frm_lane/views")
  fi
  env LEVEL="$level" CORNER="$corner" DATABASE="$database/$level" LOADS="$loads" "${lane_views[@]}" \
    OUTPUT="$work/${level}_$corner.tsv" FLOW_THREADS=1 \
    timeout 3600 openroad -no_init -no_splash -threads 1 -exit scripts/liberty_check.tcl > "$work/${level}_$corner.log" 2>&1 \
    || { echo "liberty_check: $level $corner: OpenROAD failed, see $work/${level}_$corner.log"; tail -n 5 "$work/${level}_$corner.log"; return 1; }
  # The session must reach its last report; a log with an error is no measurement.
  grep -q '^Clock ' "$work/${level}_$corner.tsv.latency" || { echo "liberty_check: $level $corner: no clock latency written"; return 1; }
  ! grep -q '^\[ERROR' "$work/${level}_$corner.log" || { echo "liberty_check: $level $corner: errors in the log"; return 1; }
}

compare() {
  local level=$1 corner=$2 liberty=$3 name=$4
  "$python" scripts/liberty_check.py compare --liberty "$liberty" --measured "$work/${level}_$corner.tsv" \
    --lef "$database/$level/handoff/$level.lef" --design "$level" --level "$level" --corner "$corner" \
    --table "$work/$name.txt" --summary "$work/$name.json"
}

# SELF-TEST
# One setup arc of the lane's slow view is shifted by 20 ps in a copy; the comparison must fail on
# exactly that arc and pass it in the released view.
if [ $self_test -eq 1 ]; then
  liberty=$database/frm_lane/handoff/frm_lane_slow.lib
  if ! grep -qs "from $database/frm_lane/handoff at" "$work/frm_lane_slow.tsv" || [ "$work/frm_lane_slow.tsv" -ot "$liberty" ]; then
    measure frm_lane slow
  else
    echo "liberty_check: self-test reads the measurement in $work/frm_lane_slow.tsv"
  fi
  arc=$("$python" scripts/liberty_check.py shift --liberty "$liberty" --output "$work/frm_lane_slow_shifted.lib")
  echo "liberty_check: self-test shifts $arc by 20 ps"
  compare frm_lane slow "$liberty" self_test_released > "$work/self_test_released.out" || true
  if compare frm_lane slow "$work/frm_lane_slow_shifted.lib" self_test_shifted > "$work/self_test_shifted.out"; then
    echo "liberty_check: self-test FAIL, the shifted view passed"
    exit 1
  fi
  "$python" - "$work/self_test_released.json" "$work/self_test_shifted.json" "$arc" <<'EOF'
import json
import sys
released, shifted, arc = json.load(open(sys.argv[1])), json.load(open(sys.argv[2])), sys.argv[3].split("\t")
def matches(row):
    return [row["pin"], row["related"], row["arc"], row["table"]] == arc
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
  exit $?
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
for ((i = 0; i < ${#pairs[@]}; i += 2)); do
  pids=()
  for pair in "${pairs[@]:i:2}"; do
    measure $pair &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
done

summaries=()
for pair in "${pairs[@]}"; do
  set -- $pair
  if [ -s "$work/${1}_$2.tsv" ]; then
    compare "$1" "$2" "$database/$1/handoff/${1}_$2.lib" "${1}_$2" || status=1
  else
    echo "liberty_check: $1 $2: no measurement" > /dev/stderr
    echo "{\"error\": \"$1 $2: no measurement\"}" > "$work/${1}_$2.json"
    status=1
  fi
  summaries+=("$work/${1}_$2.json")
done
elapsed=$(( $(date +%s) - start ))
"$python" scripts/liberty_check.py record --database "$database" --output "$record" --elapsed "$elapsed" "${summaries[@]}"
echo "liberty_check: $([ $status -eq 0 ] && echo PASS || echo FAIL) in $elapsed s, record $record"
exit $status
