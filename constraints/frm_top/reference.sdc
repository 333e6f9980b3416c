# PORT REFERENCE
# Port budgets count from the mean clock arrival at all of the block's registers, the partitions'
# included, since that is the arrival an integrator balances the chip's tree to. The sign-off helper's
# own mean leaves hardened blocks out, so here each partition adds its registers at the arrival on its
# clock pin plus the mean latency behind that pin at the pin's transition, from the latency file written
# with the partition's view. Flat, the partitions' registers are leaf cells and the two means are the same.
# The reference pin is the top's register nearest that mean at every corner, as at_mean_arrival picks it.
set partition_clock_pins {CK_LF ck_lf CK_LS ck_ls CK_RING ck_ring CK_SCAN ck_scan}
set partition_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/frm_lane/views"}]

# The view's library is named after its corner. A session with one corner may call it otherwise
# (sign-off's is "default"), and then the one library of the partition that it read names it.
proc partition_library {master corner} {
  set names {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    set name [[$libraries next] name]
    if {[string match ${master}_* $name]} {
      lappend names $name
    }
  }
  $libraries finish
  if {"${master}_$corner" in $names} {
    return ${master}_$corner
  }
  if {[llength $names] == 1} {
    return [lindex $names 0]
  }
  error "port reference: no view of $master for the $corner corner among [join $names {, }]"
}

# The mean latency behind a partition's clock pin at the transition that the pin sees, between the steps
# that the view's latency file lists (the view's clock tree path tables use the same steps), and the
# count of registers behind the pin.
proc partition_latency {master corner clock pin} {
  global partition_views
  set file $partition_views/[partition_library $master $corner]_latency.txt
  if {![file exists $file]} {
    error "port reference: no latency file $file for $master at the $corner corner"
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set count ""
  set steps {}
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      set count [lindex $line 4]
    } elseif {[lindex $line 0] eq "transition" && [lindex $line 1] eq $clock} {
      lappend steps [list [lindex $line 2] [lindex $line 4]]
    }
  }
  if {$count eq "" || [llength $steps] < 2} {
    error "port reference: $file has no line for $clock or no transition steps"
  }
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  set transition 0.0
  foreach rf {rise fall} {
    set transition [expr {$transition + 0.5e12 * [sta::time_ui_sta [sta::Vertex_slew_scenes_string $vertex $rf $scene max 0 5]]}]
  }
  set steps [lsort -real -index 0 $steps]
  lassign [lrange $steps 0 1] lower upper
  foreach step [lrange $steps 2 end] {
    if {$transition <= [lindex $upper 0]} break
    set lower $upper
    set upper $step
  }
  lassign $lower low_transition low_mean
  lassign $upper high_transition high_mean
  set mean [expr {$low_mean + ($transition - $low_transition) / double($high_transition - $low_transition) * ($high_mean - $low_mean)}]
  return [list [expr {$mean * 1e-12}] $count]
}

proc block_mean_arrival {clock} {
  global partition_clock_pins
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list $name {} {} {}]
  }
  set sums [dict map {corner mean} $means {expr {0.0}}]
  set counts [dict map {corner mean} $means {expr {0}}]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
      dict incr counts $corner
    }
  }
  if {[dict exists $partition_clock_pins $name]} {
    set port [dict get $partition_clock_pins $name]
    foreach inst [get_cells -quiet -filter "ref_name == frm_lane" *] {
      if {[get_property $inst is_hierarchical]} continue
      set cell [get_property $inst ref_name]
      set pin [sta::find_pin [get_full_name $inst]/$port]
      if {$pin eq "NULL"} continue
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrivals $name]} continue
      dict for {corner time} [dict get $arrivals $name] {
        lassign [partition_latency $cell $corner $name $pin] latency count
        dict set sums $corner [expr {[dict get $sums $corner] + $count * ($time + $latency)}]
        dict incr counts $corner $count
      }
    }
  }
  set block_means [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
  return [list $name $pins $means $block_means]
}

# Widening of the port delays in ps, {early late}: the block's mean less the helper's, where it is earlier
# and where it is later, at the corners of the session. A check may time against one mean alone by
# setting port_window_reference to block or top, or define its own port_window ahead of the constraints.
# The flow's repair sessions hold the slow and the fast corner together, and the widest window of the two
# put the line inputs' hold at FF 7 ps under sign-off's, which times one corner at a time. There the
# setup side of a port's window (late for an input, early for an output) comes from the slow corner and
# the hold side from the fast one.
if {![info exists ::port_window_reference]} {
  set ::port_window_reference both
}
if {[info procs port_window] eq ""} {
  proc port_window {clock direction} {
    lassign [block_mean_arrival $clock] name pins means block_means
    set windows {}
    dict for {corner mean} $block_means {
      set difference [sta::time_sta_ui [expr {$mean - [dict get $means $corner]}]]
      switch $::port_window_reference {
        both {
          dict set windows $corner [list [expr {min(0.0, $difference)}] [expr {max(0.0, $difference)}]]
        }
        block {
          dict set windows $corner [list $difference $difference]
        }
        top {
          dict set windows $corner {0.0 0.0}
        }
        default {
          error "port_window_reference is both, block or top, not $::port_window_reference"
        }
      }
      set ::port_reference($name,$corner) [list block [sta::time_sta_ui $mean] top [sta::time_sta_ui [dict get $means $corner]]]
    }
    if {![dict size $windows]} {
      return {0.0 0.0}
    }
    if {[dict exists $windows slow] && [dict exists $windows fast]} {
      switch $direction {
        input {
          return [list [lindex [dict get $windows fast] 0] [lindex [dict get $windows slow] 1]]
        }
        output {
          return [list [lindex [dict get $windows slow] 0] [lindex [dict get $windows fast] 1]]
        }
        default {
          error "port_window: direction is input or output, not $direction"
        }
      }
    }
    list [tcl::mathfunc::min {*}[lmap window [dict values $windows] {lindex $window 0}]] \
      [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 1}]]
  }
}
