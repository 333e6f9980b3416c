source flow/common.tcl
load_stage 5_15_recover
set ::clock_tree_built 1

# EXTRACTED PARASITICS
# The SPEF is read ahead of the constraints, because the top's port reference is picked from the arrivals.
file mkdir $build/reports
exec -ignorestderr env LEVEL=$level STAGE=5_15_recover openroad -no_init -no_splash -threads $::env(FLOW_THREADS) \
  -exit flow/extract.tcl > $build/logs/5_2_eco_setup_extract.log
read_extracted 5_15_recover
read_flow_constraints "extracted parasitics of 5_15_recover"
report_worst_slack -max
report_worst_slack -min

# SETUP BY THRESHOLD
# The repair judges rerouted nets by placement estimates, and sign-off read the top's line inputs 5 ps
# below them (-1.9 ps). Cells on paths with less than 10 ps take SLVT on the extracted layout, which
# keeps the routing. A cell with less than 10 ps of hold slack keeps its threshold.
set block [ord::get_db_block]
for {set round 1} {$round <= 4} {incr round} {
  set faster {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slack_max] < 10.0 && [get_property $pin slack_min] >= 10.0} {
        dict set faster [$inst getName] [list $inst ${base}_ASAP7_75t_SL]
      }
    }
  }
  if {![dict size $faster]} break
  dict for {name swap} $faster {
    [lindex $swap 0] swapMaster [[ord::get_db] findMaster [lindex $swap 1]]
  }
  stage_log "ECO: round $round, [dict size $faster] cells on paths under 10 ps to SLVT"
  report_worst_slack -max
}
report_worst_slack -min

# SLVT SHARE
# The ECO's threshold swap keeps hold cells SLVT, which left the top at 41% SLVT against the
# specification's 28%. SLVT cells with setup slack to spare go back to RVT in rounds, most slack first,
# with the timing updated between rounds; a cell of a round whose slack then falls under 15 ps takes
# SLVT again, so that a path with many swapped cells keeps its margin.
set logic_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr logic_cells
  }
}
proc slvt_cells {block} {
  lmap inst [$block getInsts] {
    expr {[regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base] && ![regexp {^(FILLER|DECAP|TAPCELL)} $base] ? $inst : [continue]}
  }
}
proc cell_setup_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set value [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}
set share_limit 0.26
foreach floor {400 300 220 160 120 90 70 50 40} {
  set slvt [slvt_cells $block]
  if {[llength $slvt] <= $share_limit * $logic_cells} break
  set swapped {}
  foreach inst $slvt {
    set slack [cell_setup_slack $inst]
    if {$slack eq "" || $slack < $floor} continue
    regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base
    lappend swapped $inst $base
  }
  foreach {inst base} $swapped {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  }
  set restored 0
  foreach {inst base} $swapped {
    if {[cell_setup_slack $inst] < 15.0} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      incr restored
    }
  }
  stage_log [format "ECO: %d SLVT cells with %d ps of setup slack to RVT, %d back to SLVT, %d of %d cells SLVT" \
    [expr {[llength $swapped] / 2}] $floor $restored [llength [slvt_cells $block]] $logic_cells]
  report_worst_slack -max
}
report_worst_slack -min

# CLOCK SINK SLEW
# The ECO's legalization left a few synchronizer flops far from their leaf buffer, and sign-off read
# 61.5 ps at their clock pins at TT against its 60 ps. Register clock pins over 62 ps at SS (about 54 ps
# at TT) get a buffer beside them on their leaf net, and only those nets are routed again.
set slow_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 62.0} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  dict lappend slow_sinks [[$iterm getNet] getName] [get_full_name $pin]
}
proc buffer_slow_sinks {slow_sinks} {
  set count 0
  dict for {net pins} $slow_sinks {
    set xs {}
    set ys {}
    foreach name $pins {
      set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name clock_sink_buffer$count -net_name clock_sink$count
    stage_log "ECO: [llength $pins] clock pins of $net behind clock_sink_buffer$count"
    incr count
  }
}
if {[dict size $slow_sinks]} {
  set eco_spef $build/reports/5_15_recover.spef
  set eco_edits {buffer_slow_sinks $slow_sinks}
  source flow/eco_repair.tcl
}

save_stage 5_2_eco_setup
