source flow/common.tcl
load_stage 5_1_eco
set ::clock_tree_built 1
set threads $::env(FLOW_THREADS)
file mkdir $build/reports $build/recover

# EXTRACTED PARASITICS
# Extraction runs in a session of its own, since it drops the router's patches from its database. The
# SPEF is read ahead of the constraints, because the top's port reference is picked from the arrivals.
exec -ignorestderr env LEVEL=$level STAGE=5_1_eco openroad -no_init -no_splash -threads $threads \
  -exit flow/extract.tcl > $build/logs/5_15_recover_extract.log
set spef $build/reports/5_1_eco.spef
read_extracted 5_1_eco
read_flow_constraints "extracted parasitics of 5_1_eco"

# MARGINS
# A move is kept while every pin that it touches keeps the final ECO's 10 ps of setup at SS and the
# level's hold margin at FF and SS in every mode. A pin already under a margin may not lose more.
set setup_margin 10.0
set modes {FUNC800 FUNC600 SCAN_SHIFT}

# SLACK IN EVERY MODE
# One OpenSTA session holds one mode's constraints, so each mode is timed in a session of its own on the
# saved database, and the sessions write every pin's setup and hold slack.
proc mode_slacks {stage spef tag} {
  global level build modes threads
  set jobs {}
  foreach mode $modes {
    set log $build/logs/5_15_recover_${tag}_$mode.log
    set command [list env LEVEL=$level STAGE=$stage MODE=$mode SPEF=$spef SLACKS=$build/recover/${tag}_$mode.txt \
      FLOW_THREADS=1 openroad -no_init -no_splash -threads 1 -exit flow/recover_mode.tcl >& $log]
    lappend jobs [open |$command w] $log
    # Three sessions of one thread each keep to the flow's thread count.
    if {[llength $jobs] / 2 >= $threads} {
      foreach {job log} $jobs { close_job $job $log }
      set jobs {}
    }
  }
  foreach {job log} $jobs { close_job $job $log }
  set slacks {}
  foreach mode $modes {
    set channel [open $build/recover/${tag}_$mode.txt]
    while {[gets $channel line] >= 0} {
      dict set slacks $mode [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    set channel [open $build/logs/5_15_recover_${tag}_$mode.log]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\[FLOW\] (.*)$} $line -> text]} {
        stage_log "recovery: $tag $text"
      }
    }
    close $channel
  }
  return $slacks
}

proc close_job {job log} {
  if {[catch {close $job} message]} {
    error "recovery: mode session failed, see $log: $message"
  }
}

# LEAKAGE BY MASTER
# The state-independent leakage of each master at SS, in pW, from the kit's Liberty files.
proc leakage_table {} {
  set table {}
  foreach file [liberty_files SS] {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
      set text [zlib gunzip [read $channel]]
    } else {
      set text [read $channel]
    }
    close $channel
    set cell ""
    set group 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set group 0
      } elseif {[regexp {^\s*leakage_power\s*\(\s*\)} $line]} {
        set group 1
        set value ""
        set conditional 0
      } elseif {$group && [regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value]} {
      } elseif {$group && [regexp {^\s*when\s*:} $line]} {
        set conditional 1
      } elseif {$group && [regexp {^\s*related_pg_pin\s*:\s*VDD} $line]} {
        if {!$conditional && $value ne ""} {
          dict set table $cell $value
        }
      } elseif {$group && [regexp {^\s*\}} $line]} {
        set group 0
      }
    }
  }
  return $table
}

# CANDIDATES
# Clock tree cells, the level and balance buffers and the clock muxes and selects set the clock arrivals
# that the port budgets and the skew targets count from, so they keep their cells. The hold cells of the
# register files' writes and of the ring are data cells and are judged like any other.
proc fixed_cell {inst} {
  if {[regexp {level_buffer|balance_buffer|scan_level|lane_level|clock_sink_buffer|clk_mux|clk_sel|trunk} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# A partition's port paths are budgeted by the top, which sees its own wire in them: the lane's scan_in[1]
# had 165 ps of setup in the lane and 28 ps at the top, and its hold cells taken to RVT cost the top
# 60 ps there. So in a partition the cells between an input port and the first register, and between the
# last register and an output port, keep their threshold.
proc port_path_cells {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend nets [list $net [$bterm getIoType]]
  }
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net direction
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $found [$inst getName]] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
          || [[$inst getMaster] isBlock]} continue
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        dict set found [$inst getName] 1
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [list [$other getNet] INPUT]
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        dict set found [$inst getName] 1
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [list [$other getNet] OUTPUT]
          }
        }
      }
    }
  }
  return $found
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# The pins that a move can slow: the cell's own outputs, which carry every path through it, and the
# drivers of its input nets, whose other loads see the new input capacitance.
proc checked_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
      }
    }
  }
  return [lsort -unique $pins]
}

proc slack_pair {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return {INF INF}
  }
  list [get_property $pin slack_max] [get_property $pin slack_min]
}

# A pin passes when the main mode's live slack and each other mode's slack, less what the main mode lost
# at that pin, keep the margins or lose nothing where they were under them. The other modes are checked
# again on the saved database.
proc pin_passes {name} {
  global base_slack mode_slack setup_margin hold_margin main_mode
  lassign [slack_pair $name] setup hold
  if {![dict exists $base_slack $name]} {
    dict set base_slack $name [list $setup $hold]
    return 1
  }
  lassign [dict get $base_slack $name] base_setup base_hold
  if {$setup ne "INF" && $setup < min($setup_margin, $base_setup eq "INF" ? $setup_margin : $base_setup)} {
    return 0
  }
  if {$hold ne "INF" && $hold < min($hold_margin, $base_hold eq "INF" ? $hold_margin : $base_hold)} {
    return 0
  }
  set setup_loss [expr {$setup eq "INF" || $base_setup eq "INF" ? "" : $base_setup - $setup}]
  set hold_loss [expr {$hold eq "INF" || $base_hold eq "INF" ? "" : $base_hold - $hold}]
  dict for {mode slacks} $mode_slack {
    if {$mode eq $main_mode || ![dict exists $slacks $name]} continue
    lassign [dict get $slacks $name] mode_setup mode_hold
    # A pin that the main mode does not time gets a 50 ps allowance in the others.
    set setup_guard [expr {$setup_loss eq "" ? 50.0 : max(0.0, $setup_loss)}]
    set hold_guard [expr {$hold_loss eq "" ? 50.0 : max(0.0, $hold_loss)}]
    if {$mode_setup ne "INF" && $setup_guard > 0 && $mode_setup - $setup_guard < min($setup_margin, $mode_setup)} {
      return 0
    }
    if {$mode_hold ne "INF" && $hold_guard > 0 && $mode_hold - $hold_guard < min($hold_margin, $mode_hold)} {
      return 0
    }
  }
  return 1
}

proc move_passes {pins} {
  foreach name $pins {
    if {![pin_passes $name]} {
      return 0
    }
  }
  return 1
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# THRESHOLD MOVES
# A chunk of cells takes RVT at once, and every cell whose pins then fail goes back to its own master,
# until the chunk passes. The cells that went back try LVT the same way.
proc swap_chunk {chunk} {
  global moves
  set db [ord::get_db]
  set electrical [electrical_violations]
  foreach tag {R L} {
    set trial {}
    foreach {inst base pins} $chunk {
      if {[dict exists $::removal_tried $inst] || [dict exists $moves [$inst getName]]} continue
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_$tag]
      lappend trial $inst $base $pins
    }
    for {set pass 0} {[llength $trial] && $pass < 6} {incr pass} {
      set kept {}
      set failed 0
      foreach {inst base pins} $trial {
        if {[move_passes $pins]} {
          lappend kept $inst $base $pins
        } else {
          $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
          incr failed
        }
      }
      set trial $kept
      if {!$failed} break
    }
    if {[electrical_violations] > $electrical} {
      foreach {inst base pins} $trial {
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
      }
      set trial {}
    }
    foreach {inst base pins} $trial {
      dict set moves [$inst getName] [list vt_$tag ${base}_ASAP7_75t_SL]
    }
  }
}

# BUFFER REMOVAL
# A hold buffer comes out when its driver and its loads keep their margins without it. A buffer that
# fails is put back at its own place, with its own master and output net.
proc remove_buffer {inst pins} {
  global moves
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set output [[$inst findITerm Y] getNet]
  set output_name [$output getName]
  set loads [lmap iterm [$output getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  if {![llength $loads] || [llength [$output getBTerms]]} {
    return 0
  }
  set input_pins [lmap iterm [[[$inst findITerm A] getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  set electrical [electrical_violations]
  dict set ::removal_tried $inst 1
  remove_buffers [get_cells $name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    return 0
  }
  if {[move_passes [concat $input_pins $loads]] && [electrical_violations] <= $electrical} {
    dict set moves $name [list removed $master $location $orient $output_name $loads]
    unroute [load_net [lindex $loads 0]]
    return 1
  }
  set buffer [restore_buffer $name $master $location $orient $output_name $loads]
  unroute [[$buffer findITerm A] getNet]
  unroute [[$buffer findITerm Y] getNet]
  return 0
}

proc load_net {name} {
  [sta::sta_to_db_pin [sta::find_pin $name]] getNet
}

# NETS TO ROUTE AGAIN
# The incremental global router stops with GRT-0703 when a routed net gains or loses the pins of a
# removed buffer inside its window. Such nets lose their wires and guides before the window, and inside
# it each is made again under its own name, which the router then routes as a new net.
proc unroute {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  dict set ::unrouted [$net getName] 1
}

proc remake_unrouted_nets {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::unrouted] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach bterm $bterms {
      $bterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
  }
  stage_log "recovery: [dict size $::unrouted] nets made again for routing"
  set ::unrouted {}
}

proc restore_buffer {name master location orient output_name loads} {
  lassign $location x y
  insert_buffer -buffer_cell $master -load_pins [lmap load $loads {sta::find_pin $load}] -buffer_name $name -net_name $output_name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set pin [sta::find_pin [lindex $loads 0]]
  set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ORDER OF LEAKAGE SAVED
proc recover_leakage {} {
  global moves candidates
  set chunk {}
  set chunk_size 200
  foreach entry $candidates {
    lassign $entry saving kind inst base pins
    if {$kind eq "vt"} {
      lappend chunk $inst $base $pins
      if {[llength $chunk] / 3 >= $chunk_size} {
        swap_chunk $chunk
        set chunk {}
      }
      continue
    }
    if {[llength $chunk]} {
      swap_chunk $chunk
      set chunk {}
    }
    remove_buffer $inst $pins
  }
  if {[llength $chunk]} {
    swap_chunk $chunk
  }
}

proc report_cells {label} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  stage_log [format "recovery: %s %d placed cells, %d SLVT (%.1f%%)" $label $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

proc report_power_figures {stage spef} {
  global level build threads
  set log $build/logs/5_15_recover_power_$stage.log
  exec -ignorestderr env LEVEL=$level STAGE=$stage SPEF=$spef FLOW_THREADS=$threads openroad -no_init -no_splash \
    -threads $threads -exit flow/power.tcl >& $log
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\[FLOW\] (power .*)$} $line -> text]} {
      stage_log "recovery: $text"
    }
  }
  close $channel
}

# BEFORE
report_cells before
report_power_figures 5_1_eco $spef
set mode_slack [mode_slacks 5_1_eco $spef before]
set base_slack {}
set leakage [leakage_table]
set block [ord::get_db_block]
set hold_buffer_removal 0
set candidates {}
set port_cells [expr {$level eq "frm_lane" ? [port_path_cells] : {}}]
stage_log "recovery: [dict size $port_cells] cells on the partition's port paths keep their threshold"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master] || [$inst isDoNotTouch] \
      || [fixed_cell $inst] || [dict exists $port_cells [$inst getName]]} continue
  set pins [checked_pins $inst]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base] && [dict exists $leakage $master] \
      && [dict exists $leakage ${base}_ASAP7_75t_R]} {
    lappend candidates [list [expr {[dict get $leakage $master] - [dict get $leakage ${base}_ASAP7_75t_R]}] vt $inst $base $pins]
  }
  # Hold buffers from the repair, with their name's number only. Removal is off for now: putting back a
  # buffer that failed a check after routing stopped the session with signal 11 in the router's window.
  if {$hold_buffer_removal && [regexp {^hold[0-9]+$} [$inst getName]] && [dict exists $leakage $master]} {
    set margin_left 1
    dict for {mode slacks} $mode_slack {
      set output "[$inst getName]/Y"
      if {[dict exists $slacks $output] && [lindex [dict get $slacks $output] 1] ne "INF" \
          && [lindex [dict get $slacks $output] 1] < $hold_margin + 12.0} {
        set margin_left 0
      }
    }
    if {$margin_left} {
      lappend candidates [list [dict get $leakage $master] remove $inst $master $pins]
    }
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
foreach inst [$block getInsts] {
  foreach name [signal_pins $inst] {
    dict set base_slack $name [slack_pair $name]
  }
}
stage_log "recovery: [llength $candidates] candidate moves"

# MOVES
# Nets that a removal changes are estimated from placement, every other net keeps its extracted
# parasitics.
set moves {}
set removal_tried {}
set unrouted {}
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
recover_leakage
set kinds {}
dict for {name move} $moves {
  dict incr kinds [lindex $move 0]
}
stage_log "recovery: moves before routing [join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }]"

# INCREMENTAL ROUTING
set eco_spef $spef
set eco_edits remake_unrouted_nets
source flow/eco_repair.tcl
save_stage 5_15_recover

# CHECK IN EVERY MODE
# The saved and extracted database is timed in each mode. Every moved cell with a pin under its margin,
# against the slack before the stage, goes back, and the check runs again until every mode passes.
proc failing_moves {after} {
  global mode_slack moves setup_margin hold_margin
  set block [ord::get_db_block]
  set failing {}
  dict for {name move} $moves {
    set inst [$block findInst $name]
    set pins [expr {$inst eq "NULL" ? [lindex $move 5] : [checked_pins $inst]}]
    foreach pin $pins {
      dict for {mode slacks} $after {
        if {![dict exists $slacks $pin]} continue
        lassign [dict get $slacks $pin] setup hold
        set before [expr {[dict exists $mode_slack $mode $pin] ? [dict get $mode_slack $mode $pin] : {INF INF}}]
        lassign $before base_setup base_hold
        set setup_floor [expr {$base_setup eq "INF" ? $setup_margin : min($setup_margin, $base_setup)}]
        set hold_floor [expr {$base_hold eq "INF" ? $hold_margin : min($hold_margin, $base_hold)}]
        if {($setup ne "INF" && $setup < $setup_floor) || ($hold ne "INF" && $hold < $hold_floor)} {
          dict set failing $name $mode
        }
      }
    }
  }
  return $failing
}

set check_spef $build/reports/5_15_recover.spef
for {set round 1} {$round <= 4} {incr round} {
  exec -ignorestderr env LEVEL=$level STAGE=5_15_recover openroad -no_init -no_splash -threads $threads \
    -exit flow/extract.tcl > $build/logs/5_15_recover_extract_$round.log
  set after [mode_slacks 5_15_recover $check_spef check$round]
  set failing [failing_moves $after]
  if {![dict size $failing]} break
  set removed {}
  dict for {name mode} $failing {
    set move [dict get $moves $name]
    if {[lindex $move 0] eq "removed"} {
      lappend removed [lrange $move 1 end] $name
    } else {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $move 1]]
    }
    dict unset moves $name
  }
  stage_log "recovery: check $round, [dict size $failing] moves back ([llength [lsort -unique [dict values $failing]]] modes), [expr {[llength $removed] / 2}] of them buffers"
  if {[llength $removed]} {
    # The parasitics are set up as for the first moves; after detailed routing the router's window
    # otherwise stops with EST-0104.
    estimate_parasitics -placement
    read_spef -corner slow $check_spef
    read_spef -corner fast $check_spef
    foreach {move name} $removed {
      lassign $move master location orient output_name loads
      set buffer [restore_buffer $name $master $location $orient $output_name $loads]
      unroute [[$buffer findITerm A] getNet]
      unroute [[$buffer findITerm Y] getNet]
    }
    set eco_spef $check_spef
    set eco_edits remake_unrouted_nets
    source flow/eco_repair.tcl
  }
  save_stage 5_15_recover
}
if {[dict size $failing]} {
  error "recovery: [dict size $failing] moves still fail after four checks"
}

# SUMMARY
set kinds {}
dict for {name move} $moves {
  dict incr kinds [lindex $move 0]
}
stage_log "recovery: moves kept [join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }]"
report_cells after
report_power_figures 5_15_recover $check_spef
