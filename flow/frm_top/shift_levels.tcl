source flow/common.tcl
source flow/clocks.tcl
load_stage 5_1_eco
set ::clock_tree_built 1

# EXTRACTED PARASITICS
file mkdir $build/reports
exec -ignorestderr env LEVEL=$level STAGE=5_1_eco openroad -no_init -no_splash -threads $::env(FLOW_THREADS) \
  -exit flow/extract.tcl > $build/logs/5_1_eco_levels_extract.log
read_extracted 5_1_eco
read_mode SCAN_SHIFT "extracted parasitics of 5_1_eco"
unset_case_analysis [get_ports scan_en]

# PARTITION SCAN CLOCKS
# The port budgets in shift count from the mean scan clock arrival at all of the block's registers, four
# fifths of which are the partitions'. The tree levels the partitions against the top's registers at FF
# from placement estimates, and routing moves them apart again: on one trunk net to all four pins the
# partitions came out 28 ps earlier than the top's registers at SS and 17 ps at FF (release-flat).
# Each partition's pin driver therefore gets delay cells ahead of it, chosen to bring its registers' mean
# closest to the mean of the top's registers at both corners, judged on the extracted layout. The driver
# beside the pin stays as built, so the four pins keep the same edge.
proc partition_scan_mean {k corner} {
  set pin [sta::find_pin u_lane$k/ck_scan]
  expr {[clock_latency_ps $pin CK_SCAN $corner] + [lindex [read_lane_latency $corner CK_SCAN $pin] 1]}
}

proc partition_scan_error {k top_means} {
  tcl::mathfunc::max {*}[lmap corner {slow fast} {expr {abs([partition_scan_mean $k $corner] - [dict get $top_means $corner])}}]
}

proc level_partition_scan_clocks {} {
  global level_cells
  set block [ord::get_db_block]
  set top_means [dict create]
  foreach corner {slow fast} {
    dict set top_means $corner [mean_clock_arrival CK_SCAN $corner]
  }
  set added 0
  foreach k {0 1 2 3} {
    set driver [$block findInst u_lane${k}_ck_scan_driver]
    if {$driver eq "NULL"} {
      error "u_lane$k/ck_scan has no driver of its own"
    }
    set input [$driver findITerm A]
    lassign [level_with_delay_cells $input [iterm_centre $input] u_lane${k}_scan_level_ $level_cells \
      [list partition_scan_error $k $top_means] 4] count error
    incr added $count
    stage_log [format "u_lane%d scan clock: %d delay cells, registers %+.1f and %+.1f ps from the top's mean at SS and FF" \
      $k $count {*}[lmap corner {slow fast} {expr {[partition_scan_mean $k $corner] - [dict get $top_means $corner]}}]]
  }
  stage_log [format "shift mode: top registers' mean %.1f ps at SS and %.1f ps at FF, %d delay cells at the partitions" \
    [dict get $top_means slow] [dict get $top_means fast] $added]
}

set eco_spef $build/reports/5_1_eco.spef
set eco_edits level_partition_scan_clocks
source flow/eco_repair.tcl

save_stage 5_1_eco
