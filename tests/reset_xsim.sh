#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/own_checks/reset_xsim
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

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# A run passes on its pass line. A bad run passes when it prints the expected failure and no pass line.
judge() {
  local name=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && grep -q "^X CHECK PASS$" "$log" && ! grep -q "^FAIL" "$log"; then
    record "$name" 0 "$log"
  else
    record "$name" 1 "$log"
  fi
}

judge_bad() {
  local name=$1 log=$2 status=$3
  if [ "$status" -ne 124 ] && grep -q "^FAIL .*after the power-up reset" "$log" && ! grep -q "^X CHECK PASS$" "$log"; then
    record "$name" 0 "$log"
  else
    record "$name" 1 "$log"
  fi
}

# TOOLS
for tool in iverilog vvp python3 yosys jq; do
  if ! command -v "$tool" > /dev/null; then
    record "tool $tool" 1 "not found"
  fi
done
if [ ! -d "$stdcell" ]; then
  record "kit cell models" 1 "$stdcell missing"
fi
[ "$failed" -eq 0 ] || finish

# SOURCES
# The kit's cell models are read in place as library files.
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources+=(rtl/fakeregfile_64x64.sv)
cells=()
for file in "$stdcell"/asap7sc7p5t_*.v; do
  cells+=(-l "$file")
done

# BUILD
for level in 0 1; do
  timeout 300 iverilog -g2012 -Preset_xsim_tb.LEVEL="$level" -s reset_xsim_tb -o "$build/level$level.vvp" \
    tests/reset_xsim_tb.sv "${sources[@]}" "${cells[@]}" > "$build/build_level$level.log" 2>&1
  record "reset_xsim_build_level$level" $? "$build/build_level$level.log"
done

# The lane partition also as generic gates, where an unknown select or enable gives an unknown output.
GATES_OUT=$build/frm_lane_gates.v timeout 600 yosys -q -c tests/reset_xsim_gates.tcl > "$build/synth_gates.log" 2>&1 &&
  timeout 300 iverilog -g2012 -DGATES -Preset_xsim_tb.LEVEL=1 -s reset_xsim_tb -o "$build/gates.vvp" \
    tests/reset_xsim_tb.sv "$build/frm_lane_gates.v" "${cells[@]}" > "$build/build_gates.log" 2>&1
record "reset_xsim_build_lane_gates" $? "$build/synth_gates.log, $build/build_gates.log"
[ "$failed" -eq 0 ] || finish

# RUNS
# Level 0 is frm_top and level 1 is frm_lane. Each run is one Icarus process.
timeout 900 vvp -n "$build/level0.vvp" > "$build/top.log" 2>&1 &
top_pid=$!
timeout 900 vvp -n "$build/level1.vvp" > "$build/lane.log" 2>&1
lane_status=$?
timeout 900 vvp -n "$build/level1.vvp" +stagger > "$build/lane_stagger.log" 2>&1
lane_stagger_status=$?
timeout 900 vvp -n "$build/gates.vvp" > "$build/lane_gates.log" 2>&1
lane_gates_status=$?
wait "$top_pid"
top_status=$?
judge reset_xsim_top "$build/top.log" "$top_status"
judge reset_xsim_lane "$build/lane.log" "$lane_status"
judge reset_xsim_lane_staggered "$build/lane_stagger.log" "$lane_stagger_status"
judge reset_xsim_lane_gates "$build/lane_gates.log" "$lane_gates_status"

# BAD INPUTS
# Without the ring reset the configuration reset never comes, so rate_sel and the lane clock stay unknown.
# Without the lane reset the slices keep unknown state.
timeout 300 vvp -n "$build/level0.vvp" +skip_reset=ring > "$build/top_no_ring_reset.log" 2>&1 &
bad_pid=$!
timeout 300 vvp -n "$build/level1.vvp" +skip_reset=lane > "$build/lane_no_lane_reset.log" 2>&1
lane_bad_status=$?
timeout 300 vvp -n "$build/gates.vvp" +skip_reset=lane > "$build/lane_gates_no_lane_reset.log" 2>&1
gates_bad_status=$?
wait "$bad_pid"
top_bad_status=$?
judge_bad reset_xsim_top_no_ring_reset "$build/top_no_ring_reset.log" "$top_bad_status"
judge_bad reset_xsim_lane_no_lane_reset "$build/lane_no_lane_reset.log" "$lane_bad_status"
judge_bad reset_xsim_lane_gates_no_lane_reset "$build/lane_gates_no_lane_reset.log" "$gates_bad_status"

# PER OUTPUT
for level in top lane lane_gates; do
  sed -n "s/^XCHECK /XCHECK $level /p" "$build/$level.log"
done

finish
