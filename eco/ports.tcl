source flow/common.tcl
load_stage 5_2_eco_setup
set ::clock_tree_built 1

# OUTPUT DRIVERS AT THEIR PINS
# A hand-off view's output table is its port driver's own table at lumped loads, plus the arrival at the
# pin with no load: the resistance of the port net between driver and pin is not in its load slope, and
# the Liberty check sets the port net aside. An output whose port wire is slower than port_wire_limit
# (the Liberty check's tolerance) has its driver moved to the pin's side of the nearest placeable area,
# so that the long wire is on the driver's input net, where the view times it at every load. Every other
# cell keeps its place, and only the moved drivers' nets are routed again.
set port_wire_limit 3.0
file mkdir $build/reports
exec -ignorestderr env LEVEL=$level STAGE=5_2_eco_setup openroad -no_init -no_splash -threads $::env(FLOW_THREADS) \
  -exit flow/extract.tcl > $build/logs/5_3_eco_ports_extract.log
exec -ignorestderr env LEVEL=$level STAGE=5_2_eco_setup PORT_WIRES=$build/reports/5_3_port_wires.txt \
  openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit eco/port_wires.tcl > $build/logs/5_3_eco_ports_wires.log
set slow_wires {}
set channel [open $build/reports/5_3_port_wires.txt]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] port driver delay
  if {$delay > $port_wire_limit} {
    dict set slow_wires $port $delay
  }
}
close $channel

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 1.2]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# The point of the core nearest a pin, pushed out of any macro and its halo across the nearest edge.
proc buffer_target {x y width height} {
  global core macro_boxes
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x0 - $width - $x}] 0] [list [expr {$x1 - $x}] 0] \
      [list 0 [expr {$y0 - $height - $y}]] [list 0 [expr {$y1 - $y}]]]
    set best ""
    foreach move $moves {
      lassign $move dx dy
      set nx [expr {$x + $dx}]
      set ny [expr {$y + $dy}]
      if {$nx < [$core xMin] || $nx + $width > [$core xMax] || $ny < [$core yMin] || $ny + $height > [$core yMax]} continue
      if {$best eq "" || abs($dx) + abs($dy) < [lindex $best 0]} {
        set best [list [expr {abs($dx) + abs($dy)}] $nx $ny]
      }
    }
    if {$best eq ""} {
      error "no placeable point beside the macro at $box"
    }
    lassign $best -> x y
  }
  list $x $y
}

set moves {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![dict exists $slow_wires $port]} continue
  set drivers [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set inst [[lindex $drivers 0] getInst]
  if {[llength $drivers] != 1 || [[$inst getMaster] isBlock]} {
    error "output $port with a slow port wire is not driven by one standard cell"
  }
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  lassign [buffer_target $px $py $width $height] x y
  dict set moves [$inst getName] [list $inst $x $y]
  stage_log [format "ECO: %s drives %s over %.2f um with %.3f ps of port wire; to (%.3f, %.3f)" [$inst getName] $port \
    [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]] \
    [dict get $slow_wires $port] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc move_port_buffers {moves} {
  dict for {name move} $moves {
    lassign $move inst x y
    $inst setLocation $x $y
  }
}

if {[dict size $moves]} {
  read_extracted 5_2_eco_setup
  read_flow_constraints "extracted parasitics of 5_2_eco_setup"
  report_worst_slack -max
  report_worst_slack -min
  set eco_spef $build/reports/5_2_eco_setup.spef
  set eco_edits {move_port_buffers $moves}
  source flow/eco_repair.tcl
  dict for {name move} $moves {
    set inst [lindex $move 0]
    set box [$inst getBBox]
    stage_log [format "ECO: %s placed at (%.3f, %.3f)" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  report_check_types -max_slew -max_capacitance -violators
}
stage_log "ECO: [dict size $moves] output drivers moved to their pins"
save_stage 5_3_eco_ports
