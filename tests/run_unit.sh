#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/model
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
passed=0
failed=0
mkdir -p "$build"

# RESULT LINES
record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 ($3)"
    failed=$((failed + 1))
  fi
}

# A run passes when it exits with 0 and prints its pass line.
run_check() {
  local name=$1 pass_line=$2 log=$build/$1.log
  shift 2
  timeout 900 "$@" > "$log" 2>&1
  local status=$?
  if [ -n "$pass_line" ]; then
    grep -q "^$pass_line" "$log" || status=1
  fi
  record "$name" "$status" "$log"
}

# A run on a bad input passes when it exits non-zero and prints its fail line.
run_expect_fail() {
  local name=$1 fail_line=$2 log=$build/$1.log
  shift 2
  timeout 900 "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q "$fail_line" "$log"; then
    record "$name" 0 "$log"
  else
    record "$name" 1 "$log"
  fi
}

# TOOLS
for tool in python3 verilator; do
  if ! command -v "$tool" > /dev/null; then
    record "tool $tool" 1 "not found"
  fi
done
if [ ! -d "$stdcell" ]; then
  record "kit cell models" 1 "$stdcell missing"
fi

# MODEL
run_check model_selftest "OK" python3 tests/test_model.py
run_check cases_current "" python3 -m model.gen cases --check

# EXPANDER
rm -rf "$build/expander" "$build/latency"
timeout 900 verilator --binary --timing -j 2 -Wno-fatal --top-module expander_tb -Mdir "$build/expander" \
  -y rtl +libext+.sv tests/expander_tb.sv > "$build/expander_build.log" 2>&1
record expander_build $? "$build/expander_build.log"
expander=$build/expander/Vexpander_tb
run_check expander "EXPANDER PASS" "$expander"
run_expect_fail expander_bad_word "word 1000 (frame 1 word 44): seen" "$expander" +corrupt_word=1000

# LATENCY
# The kit's cell models are read in place as library files.
cells=()
for file in "$stdcell"/asap7sc7p5t_*.v; do
  cells+=(-v "$file")
done
timeout 1200 verilator --binary --timing -j 2 -Wno-fatal --top-module latency_tb -Mdir "$build/latency" \
  -y rtl +libext+.sv tests/latency_tb.sv "${cells[@]}" > "$build/latency_build.log" 2>&1
record latency_build $? "$build/latency_build.log"
latency=$build/latency/Vlatency_tb
run_check latency_lane800 "LATENCY PASS" "$latency" +part=lane +case=latency800
run_check latency_lane600 "LATENCY PASS" "$latency" +part=lane +case=latency600
run_check latency_core "LATENCY PASS" "$latency" +part=core
run_expect_fail latency_lane_low_limit "over the limit" "$latency" +part=lane +case=latency800 +lane_limit=11
run_expect_fail latency_core_low_limit "over the limit" "$latency" +part=core +core_limit=1

# FIGURES
lane_worst=$(cat "$build/latency_lane800.log" "$build/latency_lane600.log" 2> /dev/null |
  awk '$1 == "FIGURE" && $2 == "latency_lane_cycles" { print $3 }' | sort -n | tail -n 1)
core_worst=$(awk '$1 == "FIGURE" && $2 == "latency_core_cycles" { print $3 }' "$build/latency_core.log" 2> /dev/null)
echo "FIGURE latency_lane_cycles ${lane_worst:-none}"
echo "FIGURE latency_core_cycles ${core_worst:-none}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
