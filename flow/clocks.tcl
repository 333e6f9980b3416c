# CLOCK TREE PROCEDURES

# The nets that get a tree: each select's output and the outputs of the clock gates on it. The tree
# builder finds nets only by plain names, so a net named with a hierarchy (or after one of its loads)
# takes a plain name first: the select's own name for its output, the gate's output otherwise.
proc clock_tree_nets {selects} {
  set block [ord::get_db_block]
  set nets {}
  foreach {select name} $selects {
    set root [[[$block findInst "$select\\/u_out_nand"] findITerm Y] getNet]
    if {[$root getName] ne $name} {
      $root rename $name
    }
    lappend nets $root
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set gated [[$inst findITerm GCLK] getNet]
      set plain [string map {\\ {} / _ . _ [ _ ] _} [$gated getName]]
      if {[$gated getName] ne $plain} {
        $gated rename $plain
      }
      lappend nets $gated
    }
  }
  return $nets
}

proc new_clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set core [$block getCoreArea]
  set x [expr {min(max([ord::microns_to_dbu $x], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([ord::microns_to_dbu $y], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port's trunk to the four partitions and the top's own selects: a buffer at the port drives one
# buffer midway between the four partition pins and one buffer beside each select. From the middle an
# H of equal arms reaches a buffer between each pair of pins, and from there a driver of its own beside
# every pin, so that each pin sees the same cell over a wire of a few microns and every partition the
# same number of stages and the same wire length from the port. On one net to all four pins the edges
# were 14 to 65 ps at SS, and the partitions' scan clocks 30 ps apart (top-route-21).
# Returns the branches: "partitions" and each select's name, with the buffer that starts the branch.
proc build_trunk {port x master pin_master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set partition_pins {}
  set local_pins {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins [list $iterm [lindex [iterm_centre $iterm] 1]]
    } else {
      dict lappend local_pins [lindex [split [string map {\\ {}} [[$iterm getInst] getName]] /] 0] $iterm
    }
  }
  if {[llength $partition_pins] != 4} {
    error "$port reaches [llength $partition_pins] partition pins"
  }
  set partition_pins [lsort -real -index 1 $partition_pins]
  set ys [lmap pair $partition_pins {lindex $pair 1}]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_y [ord::dbu_to_microns [$box yMin]]

  set root_net [odb::dbNet_create $block ${port}_trunk_root]
  set centre_net [odb::dbNet_create $block ${port}_trunk]
  new_clock_buffer ${port}_trunk_root_buffer $master $x [expr {$port_y - 2.0}] $port_net $root_net
  set centre_y [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]
  set branches [dict create partitions [new_clock_buffer ${port}_trunk_buffer $master $x $centre_y $root_net $centre_net]]

  # H to the pin drivers
  foreach {arm first} {south 0 north 2} {
    set pair [lrange $partition_pins $first [expr {$first + 1}]]
    set arm_y [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
    set arm_net [odb::dbNet_create $block ${port}_trunk_$arm]
    new_clock_buffer ${port}_trunk_${arm}_buffer $master $x $arm_y $centre_net $arm_net
    foreach pin $pair {
      set iterm [lindex $pin 0]
      set partition [[$iterm getInst] getName]
      set pin_net [odb::dbNet_create $block ${partition}_$port]
      $iterm disconnect
      new_clock_buffer ${partition}_${port}_driver $pin_master $x [lindex $pin 1] $arm_net $pin_net
      $iterm connect $pin_net
    }
  }

  dict for {select pins} $local_pins {
    set local_net [odb::dbNet_create $block ${port}_trunk_$select]
    lassign [iterm_centre [lindex $pins 0]] local_x local_y
    dict set branches $select [new_clock_buffer ${port}_trunk_${select}_buffer $master $local_x $local_y $root_net $local_net]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $local_net
    }
  }
  stage_log [format "%s trunk: partition pins at y %s, centre buffer at y %.1f, arms at y %.1f and %.1f, %s beside each pin, branches to %s" \
    $port [join [lmap y $ys {format %.1f $y}] " "] $centre_y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}] \
    [expr {([lindex $ys 2] + [lindex $ys 3]) / 2}] $pin_master [join [lrange [dict keys $branches] 1 end] ", "]]
  return $branches
}

# A line clock's trunk to the four partitions and the top's lane clock mux, in inverters only, so that
# duty-cycle distortion cancels: a buffer's two internal stages do not, and two buffers on the old trunk
# took 9 to 11 ps off one phase at SS. Every path passes four inverters (A at the port, B midway to the
# partitions' centre, C at the centre and D at the end of its arm), each of which drives one segment of
# about 60 um and the next inverter, so that each inverter's rise and fall delays are matched by the
# next one's. One arm ends between the pins of u_lane0 and u_lane1, one between those of u_lane2 and
# u_lane3, and the top mux's arm runs as far north and back, so that its D drives a segment like theirs.
proc build_line_trunk {port x master first_master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set partition_pins {}
  set mux_pins {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins [list $iterm [lindex [iterm_centre $iterm] 1]]
    } else {
      lappend mux_pins $iterm
    }
  }
  if {[llength $partition_pins] != 4 || [llength $mux_pins] != 1} {
    error "$port reaches [llength $partition_pins] partition pins and [llength $mux_pins] other pins, not 4 and the top mux"
  }
  set partition_pins [lsort -real -index 1 $partition_pins]
  set ys [lmap pair $partition_pins {lindex $pair 1}]
  set mux_pin [lindex $mux_pins 0]
  lassign [iterm_centre $mux_pin] mux_x mux_y
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_y [expr {[ord::dbu_to_microns [$box yMin]] - 2.0}]
  set centre_y [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]
  set south_y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  set north_y [expr {([lindex $ys 2] + [lindex $ys 3]) / 2}]
  foreach pair $partition_pins {
    [lindex $pair 0] disconnect
  }
  $mux_pin disconnect

  set net_a [odb::dbNet_create $block ${port}_trunk_a]
  set net_b [odb::dbNet_create $block ${port}_trunk_b]
  new_clock_buffer ${port}_trunk_a_inverter $first_master $x $port_y $port_net $net_a
  new_clock_buffer ${port}_trunk_b_inverter $master $x [expr {($port_y + $centre_y) / 2}] $net_a $net_b
  set arms [list south $x $south_y [lmap pair [lrange $partition_pins 0 1] {lindex $pair 0}] \
    north $x $north_y [lmap pair [lrange $partition_pins 2 3] {lindex $pair 0}] \
    mux $mux_x [expr {$mux_y + $north_y - $centre_y}] [list $mux_pin]]
  foreach {arm arm_x arm_y loads} $arms {
    set net_c [odb::dbNet_create $block ${port}_trunk_${arm}_c]
    set net_d [odb::dbNet_create $block ${port}_trunk_$arm]
    new_clock_buffer ${port}_trunk_${arm}_c_inverter $master $x $centre_y $net_b $net_c
    new_clock_buffer ${port}_trunk_${arm}_d_inverter $master $arm_x $arm_y $net_c $net_d
    foreach iterm $loads {
      $iterm connect $net_d
    }
  }
  stage_log [format "%s trunk: inverters at y %.1f and %.1f, arms from y %.1f to %.1f, %.1f and %.1f" $port \
    $port_y [expr {($port_y + $centre_y) / 2}] $centre_y $south_y $north_y [expr {$mux_y + $north_y - $centre_y}]]
}

# Loads at the end of a clock net, past buffers and clock gates. The tree builder's dummy loads, which
# drive nothing, are left out.
proc tree_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Clock nets below a net that drive sinks directly: the tree's leaves.
proc tree_leaf_nets {net} {
  set leaves {}
  set direct 0
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      lappend leaves {*}[tree_leaf_nets [[$inst findITerm Y] getNet]]
    } else {
      set direct 1
    }
  }
  if {$direct} {
    lappend leaves $net
  }
  return $leaves
}

# A balanced binary tree of buffers at x over pins ordered by y: each buffer sits at the middle of its
# pins and drives two halves, down to groups of at most leaf_size pins. Returns the root buffer.
proc binary_clock_tree {name source pins x master leaf_size} {
  set pins [lsort -real -index 1 [lmap iterm $pins {list $iterm [lindex [iterm_centre $iterm] 1]}]]
  set ys [lmap pair $pins {lindex $pair 1}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  set buffer [new_clock_buffer ${name}_buffer $master $x $y $source $net]
  if {[llength $pins] <= $leaf_size} {
    foreach pair $pins {
      [lindex $pair 0] connect $net
    }
    return $buffer
  }
  set half [expr {[llength $pins] / 2}]
  binary_clock_tree ${name}_0 $net [lmap pair [lrange $pins 0 [expr {$half - 1}]] {lindex $pair 0}] $x $master $leaf_size
  binary_clock_tree ${name}_1 $net [lmap pair [lrange $pins $half end] {lindex $pair 0}] $x $master $leaf_size
  return $buffer
}

# Each clock pin gets a buffer of its own beside it, driven from the parent of the nearest leaf buffer
# of its old tree, so the pin sits as deep in the tree as the flops. A root that drives its sinks
# directly takes the pin as one more sink.
proc hang_on_leaves {pins} {
  set block [ord::get_db_block]
  foreach pair $pins {
    lassign $pair iterm root
    lassign [iterm_centre $iterm] x y
    set best ""
    foreach leaf [tree_leaf_nets $root] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [iterm_centre $driver] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $driver $distance]
      }
    }
    set leaf_buffer [[lindex $best 0] getInst]
    set label [string map {\\ {} / _ . _ [ _ ] _} "[$leaf_buffer getName]"]
    set name [string map {\\ {} / _ . _ [ _ ] _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      $iterm connect [[lindex $best 0] getNet]
      stage_log "$name on the root net [[[lindex $best 0] getNet] getName]"
      continue
    }
    set net [odb::dbNet_create $block ${name}_clock]
    new_clock_buffer ${name}_buffer [[$leaf_buffer getMaster] getName] $x $y [[$leaf_buffer findITerm A] getNet] $net
    $iterm connect $net
    stage_log [format "%s beside the pin, in parallel with %s (%.1f um away)" $name $label [lindex $best 1]]
  }
}

proc iterm_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latency of a clock's rising edge at a pin, in ps, midway between its early and late arrival at one corner.
# Where a clock stops at the pin (a partition's clock pin whose clock that mode does not use), the arrival
# is kept as data, so that one counts when the clock itself does not reach the pin.
proc clock_latency_ps {pin clock corner} {
  # Path iterators read stored arrivals; asking for the pin's arrival brings them up to date first.
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {clock {} data {}}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^( \(clock prop\))?} [$path tag] -> path_corner path_clock propagated] \
          && $path_corner eq $corner && $path_clock eq $clock} {
        dict lappend times [expr {$propagated eq "" ? "data" : "clock"}] [$path arrival]
      }
    }
    $paths finish
  }
  set values [dict get $times clock]
  if {![llength $values]} {
    set values [dict get $times data]
  }
  if {![llength $values]} {
    return ""
  }
  expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
}

# Minimum, mean and maximum latency in ps of a clock at a list of pins.
proc latency_spread {pins clock corner} {
  set values {}
  foreach pin $pins {
    set latency [clock_latency_ps $pin $clock $corner]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  if {![llength $values]} {
    error "$clock reaches none of [llength $pins] pins at $corner"
  }
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [llength $values]
}

# Transition in ps at a pin at one corner, the mean of its late rise and fall.
proc pin_transition_ps {pin corner} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  set total 0.0
  foreach rf {rise fall} {
    set total [expr {$total + [sta::time_ui_sta [sta::Vertex_slew_scenes_string $vertex $rf $scene max 0 5]]}]
  }
  expr {$total / 2 * 1e12}
}

# Minimum, mean and maximum latency in ps of a clock in a latency file of the lane's view run, at one
# pin transition. The file lists them at each step of the view's tables, and the figures between two
# steps are interpolated and beyond the last ones extrapolated, as the view's clock tree path tables are.
proc latency_at_transition {file clock transition} {
  set channel [open $file]
  set steps {}
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "transition" && [lindex $line 1] eq $clock} {
      lappend steps [lrange $line 2 5]
    }
  }
  close $channel
  if {[llength $steps] < 2} {
    error "no $clock latency over transition steps in $file"
  }
  set steps [lsort -real -index 0 $steps]
  set lower [lindex $steps 0]
  set upper [lindex $steps 1]
  foreach step [lrange $steps 2 end] {
    if {$transition <= [lindex $upper 0]} break
    set lower $upper
    set upper $step
  }
  set weight [expr {($transition - [lindex $lower 0]) / double([lindex $upper 0] - [lindex $lower 0])}]
  lmap low [lrange $lower 1 3] high [lrange $upper 1 3] {expr {$low + $weight * ($high - $low)}}
}

# Minimum, mean and maximum latency in ps of a lane clock behind the partition's pin, from the lane's view
# run: at the pin's own transition where a partition pin is given, else at the view's default edge.
proc read_lane_latency {corner clock {pin ""}} {
  set file build/frm_lane/views/frm_lane_${corner}_latency.txt
  if {$pin ne ""} {
    return [latency_at_transition $file $clock [pin_transition_ps $pin $corner]]
  }
  set channel [open $file]
  set found ""
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq $clock} {
      set found [lrange $line 1 3]
    }
  }
  close $channel
  if {$found eq ""} {
    error "no $clock latency in the lane's $corner view"
  }
  return $found
}

# Delay cells ahead of a clock pin, for a finer step than one balance buffer. Each round tries every
# candidate ahead of the pin in turn and keeps the one that leaves the smallest error, and the rounds
# stop when no candidate makes the error smaller. The error is a command that returns ps. It must not
# call estimate_parasitics: each trial cell is taken out by hand, and after a new estimate the resizer
# stops with EST-0104 on its next insertion. The resizer estimates the nets that it makes itself.
# Returns the count of cells kept and the error left.
proc level_with_delay_cells {iterm location prefix candidates error_command {limit 8}} {
  set error [uplevel #0 $error_command]
  for {set count 0} {$count < $limit} {incr count} {
    set best ""
    foreach master $candidates {
      insert_buffer -buffer_cell $master -load_pins [list [iterm_pin $iterm]] -location $location \
        -buffer_name ${prefix}$count -net_name ${prefix}net$count
      set trial [uplevel #0 $error_command]
      remove_delay_cell $iterm
      if {$best eq "" || $trial < [lindex $best 1]} {
        set best [list $master $trial]
      }
    }
    if {[lindex $best 1] >= $error} break
    insert_buffer -buffer_cell [lindex $best 0] -load_pins [list [iterm_pin $iterm]] -location $location \
      -buffer_name ${prefix}$count -net_name ${prefix}net$count
    set error [uplevel #0 $error_command]
  }
  list $count $error
}

# The cell that drives a pin comes out, and the pin goes back on the cell's input net. Done by hand:
# remove_buffers with a name that matches nothing removes every buffer.
proc remove_delay_cell {iterm} {
  set cell [[[$iterm getNet] getFirstOutput] getInst]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $iterm connect $input
}
