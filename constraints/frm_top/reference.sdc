# PORT REFERENCE
# Port budgets count from the mean clock arrival at all of the block's registers, the partitions'
# included, since that is the arrival an integrator balances the chip's tree to. The sign-off helper's
# own mean leaves hardened blocks out, so here each partition adds its registers at the arrival on its
# clock pin plus the mean latency behind that pin, from the latency file written with the partition's
# view. Flat, the partitions' registers are leaf cells and the two means are the same.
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

proc partition_latency {master corner clock} {
  global partition_views
  set file $partition_views/[partition_library $master $corner]_latency.txt
  if {![file exists $file]} {
    error "port reference: no latency file $file for $master at the $corner corner"
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      lassign $line name minimum mean maximum count
      return [list [expr {$mean * 1e-12}] $count]
    }
  }
  error "port reference: $file has no line for $clock"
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
        lassign [partition_latency $cell $corner $name] latency count
        dict set sums $corner [expr {[dict get $sums $corner] + $count * ($time + $latency)}]
        dict incr counts $corner $count
      }
    }
  }
  set block_means [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
  return [list $name $pins $means $block_means]
}

# The words '-clock CLOCK -reference_pin PIN' for the top register nearest the block's mean at every
# corner; '-clock CLOCK' before the tree. Both means are kept in ::port_reference for the reports.
# A session that has its own at_block_mean_arrival keeps it: the check of the port budgets against the
# sign-off helper's mean defines one first.
if {[info procs at_block_mean_arrival] eq ""} {
  proc at_block_mean_arrival {clock} {
    lassign [block_mean_arrival $clock] name pins means block_means
    if {![dict size $block_means]} {
      return [list -clock $name]
    }
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name]} continue
      set off 0
      dict for {corner time} [dict get $rising $name] {
        set off [expr {max($off, abs($time - [dict get $block_means $corner]))}]
      }
      lappend ranked [list $off [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
      error "at_block_mean_arrival: $name reaches no top register upright"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
    dict for {corner mean} $block_means {
      set ::port_reference($name,$corner) [list block [sta::time_sta_ui $mean] top [sta::time_sta_ui [dict get $means $corner]] \
        pin $label arrival [sta::time_sta_ui [dict get $arrivals $corner]]]
    }
    return [list -clock $name -reference_pin $pin]
  }
}
