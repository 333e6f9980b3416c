#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
chain_tool=scripts/scan_shift_check.py

usage() {
  echo "usage: $0 frm_lane|frm_top [--build DIR] [--lane DIR] [--top DIR] [--out DIR] [--hold-clocks]"
  echo "         [--simulator both|icarus|verilator]"
  echo "       $0 --self-test [--build DIR] [--lane DIR]"
  exit 2
}

# OPTIONS
level=${1:-}
[ -n "$level" ] || usage
shift
build=build
lane=""
top=""
out=""
plusargs=()
simulator=both
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --hold-clocks) plusargs+=(+hold_clocks); shift ;;
    --simulator) simulator=$2; shift 2 ;;
    *) usage ;;
  esac
done
lane=${lane:-$build/frm_lane}
top=${top:-$build/frm_top}

# SELF-TEST
# Each case under tests/cases/scan edits a copy of the lane's netlist or chain list and names the
# lines that the run must print. A case passes only when the run fails and prints every one of them.
if [ "$level" = "--self-test" ]; then
  out=${out:-build/scan_sim/self_test}
  mkdir -p "$out"
  passed=0
  failed=0

  prepare_case() {
    local case_file=$1 directory=$2
    local input=$directory/input/frm_lane
    mkdir -p "$input"
    cp "$lane/6_final.v" "$lane/scan_chains.txt" "$input/" || return 1
    while read -r key value; do
      case "$key" in
        '' | '#'*) ;;
        level | simulator | expect) ;;
        netlist)
          python3 "$chain_tool" netlist "$input/6_final.v" "$input/edited.v" --chains "$input/scan_chains.txt" \
            --edit "$value" || return 1
          mv "$input/edited.v" "$input/6_final.v"
          ;;
        sed)
          sed -E -i "$value" "$input/6_final.v" || return 1
          ;;
        list)
          # shellcheck disable=SC2086
          python3 "$chain_tool" list "$input/scan_chains.txt" "$input/edited.txt" $value || return 1
          mv "$input/edited.txt" "$input/scan_chains.txt"
          ;;
        remove)
          rm -f "$input/$value"
          ;;
        *)
          echo "unknown directive '$key' in $case_file"
          return 1
          ;;
      esac
    done < "$case_file"
  }

  judge_case() {
    local name=$1 case_file=$2 log=$3 status=$4
    local missing=""
    if [ "$status" -eq 0 ] || [ "$status" -eq 124 ]; then
      missing="exit $status"
    fi
    while read -r key value; do
      [ "$key" = "expect" ] || continue
      grep -Eq -- "$value" "$log" || missing="$missing, no line like '$value'"
    done < "$case_file"
    if [ -z "$missing" ]; then
      echo "PASS self-test $name"
      passed=$((passed + 1))
    else
      echo "FAIL self-test $name (${missing#, }, $log)"
      failed=$((failed + 1))
    fi
  }

  cases=(tests/cases/scan/*.txt)
  if [ ! -f "${cases[0]}" ]; then
    echo "FAIL self-test (no cases under tests/cases/scan)"
    echo "scan shift self-test: 0 cases passed, 1 failed"
    exit 1
  fi

  # One case at a time, since a case may run both simulators side by side
  names=()
  for case_file in "${cases[@]}"; do
    name=$(basename "$case_file" .txt)
    directory=$out/$name
    rm -rf "$directory"
    mkdir -p "$directory"
    case_level=$(awk '$1 == "level" { print $2 }' "$case_file")
    case_simulator=$(awk '$1 == "simulator" { print $2 }' "$case_file")
    if prepare_case "$case_file" "$directory" > "$directory/prepare.log" 2>&1; then
      timeout 900 "$0" "${case_level:-frm_lane}" --lane "$directory/input/frm_lane" --top "$top" \
        --simulator "${case_simulator:-both}" --out "$directory/run" > "$directory/run.log" 2>&1
      echo $? > "$directory/status"
    else
      cat "$directory/prepare.log" > "$directory/run.log"
      echo 0 > "$directory/status"
    fi
    names+=("$name")
  done
  for name in "${names[@]}"; do
    judge_case "$name" "tests/cases/scan/$name.txt" "$out/$name/run.log" "$(cat "$out/$name/status")"
  done
  echo "scan shift self-test: $passed cases passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# LEVEL
case "$level" in
  frm_lane) chains=4; top_value=0 ;;
  frm_top) chains=20; top_value=1 ;;
  *) usage ;;
esac
case "$simulator" in
  both) engines=(icarus verilator) ;;
  icarus | verilator) engines=("$simulator") ;;
  *) usage ;;
esac
out=${out:-build/scan_sim/$level}
mkdir -p "$out"
rm -rf "$out"/*.log "$out"/*.mem "$out"/*.txt "$out"/*.v "$out"/*.vvp "$out/verilator"

give_up() {
  echo "FAIL $1"
  echo "scan shift: 0 chains passed, $chains failed"
  exit 1
}

# TOOLS AND INPUTS
tools=(python3)
for engine in "${engines[@]}"; do
  case "$engine" in
    icarus) tools+=(iverilog vvp) ;;
    verilator) tools+=(verilator make) ;;
  esac
done
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || give_up "tool $tool not found"
done
[ -d "$stdcell" ] || give_up "kit cell models $stdcell missing"
inputs=("$lane/6_final.v" "$lane/scan_chains.txt")
if [ "$level" = frm_top ]; then
  inputs+=("$top/6_final.v" "$top/scan_chains.txt" rtl/fakeregfile_64x64.sv)
fi
for file in "${inputs[@]}"; do
  [ -s "$file" ] || give_up "input $file missing"
done

# NETLIST COPIES
python3 "$chain_tool" netlist "$lane/6_final.v" "$out/frm_lane.v" || give_up "netlist copy of $lane/6_final.v"
sources=("$out/frm_lane.v")
netlists=(--netlist "$out/frm_lane.v")
chain_lists=(--chains "$lane/scan_chains.txt")
if [ "$level" = frm_top ]; then
  python3 "$chain_tool" netlist "$top/6_final.v" "$out/frm_top.v" || give_up "netlist copy of $top/6_final.v"
  sources=("$out/frm_top.v" "$out/frm_lane.v" rtl/fakeregfile_64x64.sv)
  netlists=(--netlist "$out/frm_top.v" --lane-netlist "$out/frm_lane.v")
  chain_lists=(--chains "$top/scan_chains.txt" --lane-chains "$lane/scan_chains.txt")
fi
echo "NOTE inputs ${inputs[*]}"

# PATTERNS AND PROBES
cycles=$(python3 "$chain_tool" patterns "$level" "${chain_lists[@]}" --target "$out/pattern.mem") \
  || give_up "patterns: $cycles"
[ "$(wc -l < "$out/pattern.mem")" -eq "$cycles" ] || give_up "pattern file $out/pattern.mem"
python3 "$chain_tool" probes "$level" "${chain_lists[@]}" "${netlists[@]}" --target "$out/probes.v" \
  || give_up "probes of the listed flops"
bench=(tests/scan_shift_tb.sv "$out/probes.v" "${sources[@]}")
shift_args=(+cycles="$cycles" +pattern="$out/pattern.mem" "${plusargs[@]}")

# A run that does not finish leaves no result, which fails every chain in the check.
finished() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ] && grep -q "^SCAN SHIFT DONE" "$out/$name.log"; then
    echo "NOTE $name: $(grep "^SCAN SHIFT DONE" "$out/$name.log")"
  else
    echo "FAIL $name simulation exit $status (log: $out/$name.log)"
    rm -f "$out/$name.result.txt"
  fi
}

# ICARUS
# Four states, with the kit's models for every cell read in place as libraries, so an unknown at
# scan_out is seen as such.
run_icarus() {
  local cells=() start status
  for file in "$stdcell"/asap7sc7p5t_*.v; do
    cells+=(-l "$file")
  done
  start=$SECONDS
  if ! timeout 600 iverilog -g2012 -Pscan_shift_tb.TOP=$top_value -s scan_shift_tb -o "$out/icarus.vvp" \
    "${bench[@]}" "${cells[@]}" > "$out/icarus_build.log" 2>&1; then
    echo "FAIL icarus build (log: $out/icarus_build.log)"
    return
  fi
  echo "NOTE icarus build $((SECONDS - start)) s"
  start=$SECONDS
  timeout 1800 vvp -n "$out/icarus.vvp" "${shift_args[@]}" +result="$out/icarus.result.txt" \
    +state="$out/icarus.state.txt" > "$out/icarus.log" 2>&1
  status=$?
  echo "NOTE icarus simulation $((SECONDS - start)) s"
  finished icarus "$status"
}

# VERILATOR
# Two states, twice, from different random initial states: an output that depended on a flop not
# flushed would differ from the pattern in one of them. Verilator cannot run the kit's sequential
# models (user-defined primitives), so every sequential cell in the netlists needs a model in
# scripts/scan_shift_cells.v.
run_verilator() {
  local cells=() start status seed missing
  missing=$(grep -ohE '^\s*(DFF|SDF|ICG|DHL|DLL)\w*_ASAP7_75t_R\b' "${sources[@]}" | awk '{ print $1 }' | sort -u \
    | comm -23 - <(awk '$1 == "module" { print $2 }' scripts/scan_shift_cells.v | sort -u))
  if [ -n "$missing" ]; then
    echo "FAIL verilator: no two-state model for $(echo $missing)"
    return
  fi
  for file in "$stdcell"/asap7sc7p5t_*.v; do
    cells+=(-v "$file")
  done
  start=$SECONDS
  if ! timeout 900 verilator --binary --timing -j "$verilator_jobs" -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
    --x-assign unique --x-initial unique -GTOP=$top_value --top-module scan_shift_tb -Mdir "$out/verilator" \
    "${bench[@]}" scripts/scan_shift_cells.v "${cells[@]}" > "$out/verilator_build.log" 2>&1; then
    echo "FAIL verilator build (log: $out/verilator_build.log)"
    return
  fi
  echo "NOTE verilator build $((SECONDS - start)) s"
  for seed in 1 2; do
    start=$SECONDS
    timeout 600 "$out/verilator/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed "${shift_args[@]}" \
      +result="$out/verilator_seed$seed.result.txt" +state="$out/verilator_seed$seed.state.txt" \
      > "$out/verilator_seed$seed.log" 2>&1
    status=$?
    echo "NOTE verilator seed $seed simulation $((SECONDS - start)) s"
    finished "verilator_seed$seed" "$status"
  done
}

# RUNS
# The two simulators run side by side, one thread each. Verilator alone builds on two.
verilator_jobs=$((3 - ${#engines[@]}))
runs=()
pids=()
for engine in "${engines[@]}"; do
  "run_$engine" > "$out/$engine.notes" 2>&1 &
  pids+=($!)
  case "$engine" in
    icarus) runs+=(--run icarus "$out/icarus.result.txt" "$out/icarus.state.txt") ;;
    verilator)
      for seed in 1 2; do
        runs+=(--run "verilator seed $seed" "$out/verilator_seed$seed.result.txt" "$out/verilator_seed$seed.state.txt")
      done
      ;;
  esac
done
wait "${pids[@]}"
for engine in "${engines[@]}"; do
  cat "$out/$engine.notes"
done

# CHECK
python3 "$chain_tool" check "$level" "${chain_lists[@]}" --pattern "$out/pattern.mem" "${runs[@]}"
