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
# from placement estimates, and the routed top came out with the partitions 28 ps earlier at SS and 17 ps
# at FF, and 22 ps apart from each other at their pins, since one net reaches all four (release-flat).
# Each partition's scan clock pin therefore gets delay buffers beside it, as many as bring its registers'
# mean closest to the mean of the top's registers at both corners, judged on the extracted layout.
proc partition_scan_mean {k corner} {
  set pin_arrival [clock_latency_ps [sta::find_pin u_lane$k/ck_scan] CK_SCAN $corner]
  expr {$pin_arrival + [lindex [read_lane_latency $corner CK_SCAN] 1]}
}

# The last buffer comes out by hand: remove_buffers with a name that matches nothing removes every buffer.
proc undo_level_buffer {iterm} {
  set buffer [[lindex [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0] getInst]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $iterm connect $input
}

proc level_partition_scan_clocks {} {
  global balance_buffer
  set corners {slow fast}
  set top_means [lmap corner $corners {mean_clock_arrival CK_SCAN $corner}]
  set added 0
  foreach k {0 1 2 3} {
    set pin [sta::find_pin u_lane$k/ck_scan]
    set iterm [[[ord::get_db_block] findInst u_lane$k] findITerm ck_scan]
    lassign [iterm_centre $iterm] x y
    set gaps [lmap corner $corners top $top_means {expr {$top - [partition_scan_mean $k $corner]}}]
    set error [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
    set count 0
    while {$count < 8} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [list $pin] -location [list [expr {$x + 2.0}] $y] \
        -buffer_name u_lane${k}_scan_level_buffer$count -net_name u_lane${k}_scan_level$count
      set trial [lmap corner $corners top $top_means {expr {$top - [partition_scan_mean $k $corner]}}]
      set trial_error [tcl::mathfunc::max {*}[lmap gap $trial {expr {abs($gap)}}]]
      if {$trial_error >= $error} {
        undo_level_buffer $iterm
        break
      }
      set gaps $trial
      set error $trial_error
      incr count
    }
    incr added $count
    stage_log [format "u_lane%d scan clock: %d buffers, registers %.1f and %.1f ps from the top's mean at SS and FF" \
      $k $count {*}[lmap gap $gaps {expr {-$gap}}]]
  }
  stage_log [format "shift mode: top registers' mean %.1f ps at SS and %.1f ps at FF, %d buffers at the partitions" \
    {*}$top_means $added]
}

set eco_spef $build/reports/5_1_eco.spef
set eco_edits level_partition_scan_clocks
source flow/eco_repair.tcl

save_stage 5_1_eco
