source flow/clocks.tcl

# THRESHOLD SWAP
# Setup repair at global route leaves the top just above the specification's 28% SLVT share. SLVT cells
# with setup slack to spare go back to RVT, whose cells have the same footprint and pins, so the routing
# stands. Hold only gains from the slower cells. The candidates are chosen on one timing, then swapped.
# Hold cells keep SLVT, which the hold repair chose because its delay grows least from FF to SS: on a
# write path with several of them, each with slack to spare, the swap took 28 ps more than the path had.
set block [ord::get_db_block]
set spare_slack_ps 150.0
set candidates {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
  incr slvt
  if {[$master getName] in [concat $hold_buffers $hold_cell]} continue
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set value [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq "" || $slack < $spare_slack_ps} continue
  lappend candidates $inst ${base}_ASAP7_75t_R
}
foreach {inst rvt} $candidates {
  $inst swapMaster [[ord::get_db] findMaster $rvt]
}
stage_log "ECO: [expr {[llength $candidates] / 2}] of $slvt SLVT cells swapped to RVT, each with at least $spare_slack_ps ps of setup slack"
report_worst_slack -max
report_worst_slack -min

# SETUP BY THRESHOLD
# The swap above takes setup from paths whose cells each had slack to spare, and a few ps on the
# odu_ready fan-out are cheapest as SLVT on the failing paths.
speed_up_failing_paths 5.0 15.0 6

# LANE TREE LEVEL
# The tree levels the top's lane flops with the register files' write clocks, and both came out about 15 ps
# after the partitions' flops at SS once routed (top-route-19), with no balance buffer to take out. The port
# budgets then count from two means 15 ps apart, and the line inputs missed setup against the later one.
# The level buffers ahead of the flops' tree take SLVT, one at a time, while that brings the mean at the
# top's flops closer to the block's at both corners. The footprint stays, so the routing stands; taking a
# buffer out stopped the incremental global router (GRT-0703). The write pins' hold is repaired afterwards.
proc level_lane_tree {} {
  set block [ord::get_db_block]
  set spread [lane_tree_spread]
  set swapped 0
  foreach name [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match lane_level_buffer* [$inst getName]] ? [$inst getName] : [continue]}}]] {
    set buffer [$block findInst $name]
    set master [[$buffer getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
    $buffer swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    set trial [lane_tree_spread]
    if {[tcl::mathfunc::max {*}[lmap value $trial {expr {abs($value)}}]] \
        >= [tcl::mathfunc::max {*}[lmap value $spread {expr {abs($value)}}]]} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      break
    }
    set spread $trial
    incr swapped
  }
  stage_log [format "ECO: %d lane level buffers to SLVT, top flops %.1f and %.1f ps from the block's mean at SS and FF" \
    $swapped {*}$spread]
}

# The mean at the top's lane flops less the block's, in ps, at SS and at FF.
proc lane_tree_spread {} {
  lassign [block_mean_arrival CK_LF] name pins means block_means
  lmap corner {slow fast} {sta::time_sta_ui [expr {[dict get $means $corner] - [dict get $block_means $corner]}]}
}

level_lane_tree

# REPAIR WITH INCREMENTAL ROUTING
set_max_fanout 32 [current_design]
# Unbuffering is left out: with it, the incremental global router stopped with GRT-0703 on the first
# move, at a register file's write pin behind its chain of hold cells.
set eco_spef $build/reports/5_route.spef

set eco_edits {
  repair_design -slew_margin 40 -cap_margin 20
  repair_timing -setup -setup_margin 30 -sequence "sizeup,swap,buffer,vt_swap"
  repair_hold
}
source flow/eco_repair.tcl
