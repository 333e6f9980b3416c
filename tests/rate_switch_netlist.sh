#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

source_dir=build
build=build/rate_switch_gl
corners="slow fast"
switches=8
parts=2
jobs=4
time_limit=14400
self_test=0
judge_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --from) source_dir=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --switches) switches=$2; shift 2 ;;
    --parts) parts=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    --self-test) self_test=1; corners=slow; parts=1; time_limit=1800; shift ;;
    --judge) judge_only=1; shift ;;
    *)
      echo "usage: $0 [--from DIR] [--corners \"slow fast\"] [--switches N] [--parts N] [--jobs N]" \
        "[--time-limit SECONDS] [--self-test] [--judge]"
      exit 2
      ;;
  esac
done
if [ $((switches % parts)) -ne 0 ]; then
  echo "error: $switches switches each way do not split into $parts runs"
  exit 2
fi
[ "$self_test" -eq 0 ] || build=$build/self_test
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
passed=0
failed=0
started=$SECONDS
mkdir -p "$build"

# RESULT LINES
record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1 ($3)"
    passed=$((passed + 1))
  else
    echo "FAIL $1 ($3)"
    failed=$((failed + 1))
  fi
}

finish() {
  echo "FIGURE seconds_total $((SECONDS - started))"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# A file from the level's hand-off folder, else from the level's own folder (the snapshot layout).
level_file() {
  local level=$1 name=$2
  if [ -f "$source_dir/$level/handoff/$name" ]; then
    echo "$source_dir/$level/handoff/$name"
  else
    echo "$source_dir/$level/$name"
  fi
}

# SS takes each arc's max delay and FF its min. Progress, switch and lock lines get the wall time.
run_bench() {
  local corner=$1 log=$2
  shift 2
  timeout "$time_limit" vvp -n "$build/bench.vvp" -sdf-warn +sdf="$build/${corner}_icarus" "$@" 2>&1 \
    | gawk -v start="$(date +%s)" \
      '/^(SDF annotated|PROGRESS|SWITCH|LOCK)/ { $0 = $0 " (wall " systime() - start " s)" } { print; fflush() }' \
      > "$log"
  echo "${PIPESTATUS[0]}" > "$log.status"
}

# LOGS OF A CORNER
part_logs() {
  local corner=$1
  for part in $(seq 1 "$parts"); do
    echo "$build/${corner}_part$part.log"
  done
}

if [ "$judge_only" -eq 0 ]; then

  # TOOLS AND INPUTS
  for tool in sta iverilog vvp python3 gawk; do
    command -v "$tool" > /dev/null || record "tool $tool" 1 "not found"
  done
  [ -d "$stdcell" ] || record "kit cell models" 1 "$stdcell missing"
  lane_netlist=$source_dir/frm_lane/6_final.v
  top_netlist=$source_dir/frm_top/6_final.v
  top_sdc=$(level_file frm_top frm_top_FUNC800.sdc)
  inputs=("$lane_netlist" "$top_netlist" "$top_sdc")
  for corner in $corners; do
    inputs+=("$(level_file frm_lane "frm_lane_$corner.spef")" "$(level_file frm_top "frm_top_$corner.spef")")
  done
  for file in "${inputs[@]}"; do
    [ -f "$file" ] || record "input $file" 1 "missing"
  done
  [ "$failed" -eq 0 ] || finish
  rm -f "$build"/*.log "$build"/*.status

  # NETLIST
  # Physical cells are dropped, LVT and SLVT cells take the kit's RVT models, and the line clock
  # path into each mux takes the bench's own models (see scripts/rate_switch_prepare.py).
  timeout 600 python3 scripts/rate_switch_prepare.py netlist --lane "$lane_netlist" --top "$top_netlist" \
    --output "$build/netlist.v" --names "$build/names.txt" > "$build/prepare_netlist.log" 2>&1
  record rate_switch_gl_netlist $? "$(head -n 1 "$build/prepare_netlist.log")"
  [ "$failed" -eq 0 ] || finish

  cells=()
  for file in "$stdcell"/asap7sc7p5t_*.v; do
    cells+=(-l "$file")
  done
  timeout 900 iverilog -g2012 -gspecify -s rate_switch_netlist_tb -o "$build/bench.vvp" \
    tests/rate_switch_netlist_tb.sv tests/rate_switch_cells.v "$build/netlist.v" rtl/fakeregfile_64x64.sv \
    "${cells[@]}" > "$build/bench_build.log" 2>&1
  record rate_switch_gl_bench_build $? "$build/bench_build.log"
  [ "$failed" -eq 0 ] || finish

  # SDF PER CORNER
  # OpenSTA links both final netlists with their layouts' parasitics and writes one SDF of the
  # whole design, which the prepare step cuts into one file for the top and one per partition.
  for corner in $corners; do
    (
      CORNER=$corner LANE_NETLIST=$lane_netlist TOP_NETLIST=$top_netlist TOP_SDC=$top_sdc \
        LANE_SPEF=$(level_file frm_lane "frm_lane_$corner.spef") \
        TOP_SPEF=$(level_file frm_top "frm_top_$corner.spef") OUTPUT=$build/$corner.sdf \
        timeout 1200 sta -threads 1 -no_init -no_splash -exit scripts/rate_switch_sdf.tcl \
        > "$build/sdf_$corner.log" 2>&1 || exit 1
      side=$([ "$corner" = slow ] && echo max || echo min)
      timeout 900 python3 scripts/rate_switch_prepare.py sdf --sdf "$build/$corner.sdf" \
        --names "$build/names.txt" --side "$side" --output "$build/${corner}_icarus" \
        > "$build/prepare_sdf_$corner.log" 2>&1
    ) &
  done
  wait
  for corner in $corners; do
    unannotated=$(awk '$1 == "Found" && $3 == "unannotated" { print $2 }' "$build/sdf_$corner.log")
    partial=$(awk '$1 == "Found" && $3 == "partially" { print $2 }' "$build/sdf_$corner.log")
    if [ -s "$build/${corner}_icarus_u_lane3.sdf" ] && [ -n "$unannotated" ] && [ "$unannotated" -lt 1000 ]; then
      record "rate_switch_gl_${corner}_sdf" 0 "$unannotated drivers without parasitics, $partial in part"
    else
      record "rate_switch_gl_${corner}_sdf" 1 "$build/sdf_$corner.log, $build/prepare_sdf_$corner.log"
    fi
  done
  [ "$failed" -eq 0 ] || finish

  # SIMULATION
  # The bring-up lock comes 2282 ns after the first line words at SS, at FF and in RTL, so the
  # self-test allows 2800 ns for it and ends soon after the seven good slices have locked.
  if [ "$self_test" -eq 1 ]; then
    run_bench slow "$build/self_test.log" +switches=0 +glitch_mux=2 +bad_fas_slice=5 +lock_limit_ns=2800 \
      +timeout_us=10
  else

    # Icarus runs 150 to 290 ns of this design a wall minute, so one sequence of sixteen switches would
    # take over four hours. The switches of a corner are therefore split into runs that each start from
    # bring-up, and each switch keeps the traffic start that it has in the whole sequence.
    each=$((switches / parts))
    for corner in $corners; do
      for part in $(seq 1 "$parts"); do
        first=$(( (part - 1) * 2 * each + 1 ))
        echo "SPLIT $corner run $part of $parts: bring-up, then switches $first to $((first + 2 * each - 1))"
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
          wait -n
        done
        run_bench "$corner" "$build/${corner}_part$part.log" +switches="$each" +first_switch="$first" &
      done
    done
    wait
  fi
fi

for corner in $corners; do
  grep -h "^SDF" "$build/prepare_sdf_$corner.log" | sed "s/^SDF/SDF $corner/"
done

# SELF-TEST
# A forced short pulse at lane2's mux (under 400 ps, well apart from any duty-cycle figure) and a slice
# whose FAS never matches must both be reported.
if [ "$self_test" -eq 1 ]; then
  log=$build/self_test.log
  status=$(cat "$log.status" 2> /dev/null || echo 124)
  glitch=$(awk '$1 == "FAIL" && /mux lane2 high pulse of/ { for (i = 1; i < NF; i++) if ($i == "of") print $(i + 1) }' \
    "$log" | sort -n | head -n 1)
  if [ "$status" -ne 124 ] && [ -n "$glitch" ] && awk -v w="$glitch" 'BEGIN { exit !(w < 400.0) }' \
      && ! grep -q "^RATE SWITCH PASS$" "$log"; then
    record rate_switch_gl_self_test_short_pulse 0 "forced pulse reported at $glitch ps"
  else
    record rate_switch_gl_self_test_short_pulse 1 "$log"
  fi
  lost=$(grep -m 1 "^FAIL .*bring-up: wr_lock" "$log" | cut -d' ' -f4-)
  if [ "$status" -ne 124 ] && [ -n "$lost" ] && ! grep -q "^RATE SWITCH PASS$" "$log"; then
    record rate_switch_gl_self_test_lost_lock 0 "$lost"
  else
    record rate_switch_gl_self_test_lost_lock 1 "$log"
  fi
  finish
fi

# CHECKS PER CORNER
# Every run of a corner must end within its time limit and give the switches that it made, and the
# corner's figures are taken over all of them.
expected=$(awk '$1 == "NETLIST" && $6 == "design_instances" { print $7 }' "$build/prepare_netlist.log")
for corner in $corners; do
  mapfile -t logs < <(part_logs "$corner")
  status=0
  for log in "${logs[@]}"; do
    [ -f "$log" ] || touch "$log"
    run_status=$(cat "$log.status" 2> /dev/null || echo 124)
    [ "$run_status" -ne 124 ] || status=124
    made=$(awk '$1 == "FIGURE" && $2 == "switches" { count = $3; seen++ }
      END { if (seen == 1 && count ~ /^[0-9]+$/) print count }' "$log")
    echo "RUN $log: exit status $run_status, ${made:-no count} of $((2 * switches / parts)) switches," \
      "$(grep -c "^LOCK " "$log") locks, progress" \
      "$(grep "^PROGRESS" "$log" | tail -n 1 | sed 's/^PROGRESS \([0-9]* ns\), [0-9]* switches done/\1/')"
    [ -n "$made" ] || record "rate_switch_gl_$(basename "$log" .log)" 1 "$log gives no switch count"
  done

  # Every cell of the prepared SDF must be found, and the mux outputs must lag CK_LF.
  written=$(awk '$1 == "SDF" && $2 == "cells" { print $3 }' "$build/prepare_sdf_$corner.log")
  sdf_errors=$(cat "${logs[@]}" | grep -c "^SDF ERROR\|^SDF WARNING")
  insertion=$(awk -v runs="${#logs[@]}" '$2 ~ /^insertion_ps_/ { seen++; if (min == "" || $3 < min) min = $3 }
    END { print seen == 5 * runs ? min : "" }' "${logs[@]}")
  if [ "$status" -ne 124 ] && [ "$sdf_errors" -eq 0 ] && [ -n "$insertion" ] && [ -n "$written" ] \
      && [ -n "$expected" ] && [ "$written" -ge $((expected * 95 / 100)) ] \
      && awk -v i="$insertion" 'BEGIN { exit !(i > 50.0) }'; then
    record "rate_switch_gl_${corner}_delays" 0 \
      "$written of $expected instances annotated, no SDF error, mux insertion from ck_lf $insertion ps or more"
  else
    record "rate_switch_gl_${corner}_delays" 1 \
      "$sdf_errors SDF errors, ${written:-no} of ${expected:-unknown} instances, insertion ${insertion:-none} ps"
  fi

  short=$(awk -v runs="${#logs[@]}" '$2 ~ /^short_pulses_/ { total += $3; seen++ }
    END { print seen == 5 * runs ? total : "" }' "${logs[@]}")
  lowest=$(awk '$2 ~ /^min_(high|low)_ps_/ { if (min == "" || $3 < min) min = $3 } END { print min }' "${logs[@]}")
  windows=$(cat "${logs[@]}" | grep -c "^PULSE switch_600_to_800")
  if [ "$status" -ne 124 ] && [ "$short" = 0 ] && [ "$windows" -eq $((5 * parts)) ] && [ -n "$lowest" ] \
      && awk -v w="$lowest" 'BEGIN { exit !(w >= 444.0) }'; then
    record "rate_switch_gl_${corner}_pulses" 0 "shortest pulse $lowest ps at the five mux outputs"
  else
    record "rate_switch_gl_${corner}_pulses" 1 "${short:-unknown} pulses under 444 ps, shortest ${lowest:-none} ps"
  fi

  locks=$(cat "${logs[@]}" | grep -c "^LOCK ")
  done_switches=$(awk '$1 == "FIGURE" && $2 == "switches" { total += $3 } END { print total + 0 }' "${logs[@]}")
  others=$(cat "${logs[@]}" | grep "^FAIL " | grep -vc " pulse of ")
  if [ "$status" -ne 124 ] && [ "$locks" -eq $((2 * switches + parts)) ] && [ "$done_switches" -eq $((2 * switches)) ] \
      && [ "$others" -eq 0 ]; then
    record "rate_switch_gl_${corner}_lock" 0 \
      "$done_switches switches in $parts runs, frame lock found after each and at each bring-up"
  else
    record "rate_switch_gl_${corner}_lock" 1 \
      "$done_switches of $((2 * switches)) switches, $locks of $((2 * switches + parts)) locks, $others other failures"
  fi

  # FIGURES
  grep -h "^FAIL " "${logs[@]}" | grep -v " pulse of " | head -n 10 | sed "s/^FAIL/  $corner:/"
  grep -h "^PULSE\|^LOCK" "${logs[@]}" | sed "s/^/  $corner: /"
  awk -v corner="$corner" '$1 == "FIGURE" && $2 ~ /^lock_ns_max_/ { if ($3 > most[$2]) most[$2] = $3 }
    END { for (name in most) print "FIGURE " name "_" corner " " most[name] }' "${logs[@]}"
  echo "FIGURE shortest_pulse_ps_$corner ${lowest:-none}"
done

finish
