#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/own_checks/rate_switch
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
list=${1:-}
passed=0
failed=0
mkdir -p "$build"
rm -f "$build"/*.log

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

judge() {
  local name=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && grep -q "^RATE SWITCH PASS$" "$log" && ! grep -q "^FAIL" "$log"; then
    record "$name" 0 "$log"
  else
    record "$name" 1 "$log"
  fi
}

judge_bad() {
  local name=$1 log=$2 status=$3 pattern=$4
  if [ "$status" -ne 124 ] && grep -q "^FAIL .*$pattern" "$log" && ! grep -q "^RATE SWITCH PASS$" "$log"; then
    record "$name" 0 "$log"
  else
    record "$name" 1 "$log"
  fi
}

# TOOLS
tools=(iverilog vvp verilator)
[ -n "$list" ] || tools+=(python3)
for tool in "${tools[@]}"; do
  if ! command -v "$tool" > /dev/null; then
    record "tool $tool" 1 "not found"
  fi
done
if [ ! -d "$stdcell" ]; then
  record "kit cell models" 1 "$stdcell missing"
fi
if [ -n "$list" ] && [ ! -f "$list" ]; then
  record "design list" 1 "$list missing"
fi
[ "$failed" -eq 0 ] || finish

# DESIGN FILES
# A list holds one entry a line: a design file, +define+NAME=VALUE (for example the mux probe
# nets of a netlist) or a run plusarg (+sdf_top=FILE). Without a list the RTL of design.json is used.
sources=()
icarus_defines=()
verilator_defines=()
plusargs=()
if [ -n "$list" ]; then
  while read -r entry; do
    case "$entry" in
      '' | '#'*) ;;
      +define+*)
        verilator_defines+=("$entry")
        icarus_defines+=("-D${entry#+define+}")
        ;;
      +*) plusargs+=("$entry") ;;
      *) sources+=("$entry") ;;
    esac
  done < "$list"
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  sources+=(rtl/fakeregfile_64x64.sv)
fi
cells=()
for file in "$stdcell"/asap7sc7p5t_*.v; do
  cells+=("$file")
done

# With SDF only Icarus runs, and it runs every relock as well.
with_sdf=0
case " ${verilator_defines[*]:-} " in
  *+define+SDF_ANNOTATE*) with_sdf=1 ;;
esac

# ICARUS
# The kit's two negative-edge enable flops only keep their two stages in Icarus, so the pulse
# figures come from this run. It takes the switches without line traffic, which Icarus is too
# slow to run through 16 relocks.
specify=()
icarus_mode=(+no_traffic)
if [ "$with_sdf" -eq 1 ]; then
  specify=(-gspecify)
  icarus_mode=()
fi
icarus_cells=()
for file in "${cells[@]}"; do
  icarus_cells+=(-l "$file")
done
timeout 300 iverilog -g2012 "${specify[@]}" "${icarus_defines[@]}" -s rate_switch_tb -o "$build/icarus.vvp" \
  tests/rate_switch_tb.sv "${sources[@]}" "${icarus_cells[@]}" > "$build/icarus_build.log" 2>&1
record rate_switch_icarus_build $? "$build/icarus_build.log"
[ "$failed" -eq 0 ] || finish

icarus_time=$SECONDS
timeout 7200 vvp -n "$build/icarus.vvp" "${icarus_mode[@]}" "${plusargs[@]}" > "$build/icarus.log" 2>&1
judge rate_switch_icarus "$build/icarus.log" $?
icarus_time=$((SECONDS - icarus_time))

# A limit above the 444.4 ps half period of CK_LF must fail on the first CK_LF pulse.
timeout 300 vvp -n "$build/icarus.vvp" +no_traffic +min_pulse_ps=445 "${plusargs[@]}" \
  > "$build/icarus_limit_445.log" 2>&1
judge_bad rate_switch_icarus_limit_445 "$build/icarus_limit_445.log" $? "limit 445 ps"

# VERILATOR
# Relock, release and the first released frame after every switch.
verilator_time=$SECONDS
if [ "$with_sdf" -eq 0 ]; then
  verilator_cells=()
  for file in "${cells[@]}"; do
    verilator_cells+=(-v "$file")
  done
  rm -rf "$build/verilator"
  timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
    --top-module rate_switch_tb -Mdir "$build/verilator" "${verilator_defines[@]}" \
    tests/rate_switch_tb.sv "${sources[@]}" "${verilator_cells[@]}" > "$build/verilator_build.log" 2>&1
  record rate_switch_verilator_build $? "$build/verilator_build.log"
  simulator=$build/verilator/Vrate_switch_tb

  timeout 600 "$simulator" "${plusargs[@]}" > "$build/verilator.log" 2>&1
  judge rate_switch_verilator "$build/verilator.log" $?

  # Writing the rate under traffic, with enable set and no lane reset, leaves the framers on the
  # old traffic, which the FAS position check must catch.
  timeout 600 "$simulator" +no_procedure "${plusargs[@]}" > "$build/verilator_no_procedure.log" 2>&1
  judge_bad rate_switch_verilator_no_procedure "$build/verilator_no_procedure.log" $? "FAS position"
fi
verilator_time=$((SECONDS - verilator_time))

# FIGURES
grep -h "^PULSE .*switch" "$build/icarus.log"
grep -h "^RELOCK" "$build/verilator.log" "$build/icarus.log" 2> /dev/null
echo "FIGURE min_pulse_ps $(awk '$1 == "FIGURE" && $2 == "min_pulse_ps" { print $3 }' "$build/icarus.log")"
switch_logs=("$build/icarus.log")
[ "$with_sdf" -eq 1 ] || switch_logs+=("$build/verilator.log")
echo "FIGURE switches $(awk '$1 == "FIGURE" && $2 == "switches" { print $3 }' "${switch_logs[@]}" | sort -n | head -n 1)"
for log in "$build/icarus.log" "$build/verilator.log"; do
  [ -f "$log" ] || continue
  name=$(basename "$log" .log)
  awk -v name="$name" '$1 == "FIGURE" { print "FIGURE " $2 "_" name " " $3 }' "$log"
done
echo "FIGURE seconds_icarus $icarus_time"
echo "FIGURE seconds_verilator $verilator_time"

finish
