# SESSION
set build_root $::env(FLAT_BUILD)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reference $::env(PORT_REFERENCE)
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set channel [open $report w]
set failures {}

proc note {text} {
  puts $::channel $text
  flush $::channel
}

proc fail {text} {
  lappend ::failures $text
  note "FAIL $text"
}

proc ps {seconds} {
  set value [format %.1f [sta::time_sta_ui $seconds]]
  expr {$value == 0 ? "0.0" : $value}
}

proc build_file {level name folder} {
  set candidates [list $::build_root/$level/$folder/$name $::build_root/$level/$name]
  foreach path $candidates {
    if {[file exists $path]} {
      return $path
    }
  }
  error "missing input: none of [join $candidates {, }]"
}

if {$reference ni {block helper}} {
  error "PORT_REFERENCE is block or helper, not $reference"
}
note "ports of frm_top with lane views $mode $corner, reference $reference"
note "inputs from $build_root"

# FLOW LIBRARY
set ::env(LEVEL) frm_top
source flow/common.tcl

# LIBERTY
# The top's constraints read the lane's latency file by corner name, so the corner is named as in the flow.
define_corners $corner
suppress_message STA 1212
suppress_message STA 1111
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach file [liberty_files $kit_corner] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
set lane_liberty [build_file frm_lane frm_lane_$corner.lib views]
read_liberty $lane_liberty
note "liberty $lane_liberty"

# LAYOUT
# The top's database is read in OpenROAD, as sign-off reads it, so that the sign-off helper's mean leaves
# out the partitions and register files, which are blocks there. OpenSTA alone counts them as registers.
set database [build_file frm_top 6_final.odb .]
read_db $database
note "database $database"

# PARASITICS
set spef [build_file frm_top frm_top_$corner.spef handoff]
if {[file mtime $spef] < [file mtime $database] - 60} {
  fail "stale input: $spef is older than $database"
}
read_spef $spef
note "spef $spef"

# REFERENCE
# The committed constraints widen each budget to hold against both means. This session times against one
# of them alone: the block's mean (block) or the sign-off helper's top-only mean (helper).
set ::port_window_reference [dict get {block block helper top} $reference]

# Self-test: one clock's port delays count from a named register instead, by a window that moves the
# helper's register to that register's arrival.
if {[info exists ::env(PORT_TEST_REFERENCE)]} {
  if {$reference ne "helper"} {
    error "PORT_TEST_REFERENCE needs PORT_REFERENCE=helper"
  }
  lassign $::env(PORT_TEST_REFERENCE) test_clock test_pin
  proc port_window {clock direction} {
    if {$clock ne $::test_clock} {
      return {0.0 0.0}
    }
    set pin [get_pins -quiet $::test_pin]
    if {[llength $pin] != 1} {
      error "self-test: no pin $::test_pin"
    }
    set words [at_mean_arrival $clock]
    set helper_arrival [dict get [::clock_arrival::at_vertex [lindex [[lindex $words 3] vertices] 0] rise 1] $clock]
    set test_arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set shift [sta::time_sta_ui [expr {[lindex [dict values $test_arrival] 0] - [lindex [dict values $helper_arrival] 0]}]]
    set ::test_shift $shift
    list $shift $shift
  }
  note "reference of $test_clock moved to $test_pin (self-test)"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_mode $mode "extracted parasitics"
note "constraints constraints/frm_top/$mode.sdc, clocks propagated"

# MEANS
# Both means and the helper's register as the constraints saw them, before the SPEF is read again. The
# offset is the register's arrival less the mean that the session times against, after the window.
set chosen {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  dict set chosen $clock $::clock_arrival::chosen($key)
}
if {![dict size $chosen]} {
  fail "no port delay counts from a register, so the constraints chose no reference"
}
foreach clock [lsort [dict keys $chosen]] {
  set pin [dict get $chosen $clock]
  lassign [block_mean_arrival $clock] name pins top_means block_means
  if {![dict size $block_means]} {
    fail "$clock: no mean, the clock has no propagated tree"
    continue
  }
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock $corner]
  set block_mean [dict get $block_means $corner]
  set top_mean [dict get $top_means $corner]
  set mean [expr {$reference eq "block" ? $block_mean : $top_mean}]
  set window [sta::time_sta_ui [expr {$reference eq "block" ? $block_mean - $top_mean : 0.0}]]
  if {[info exists ::test_shift] && $clock eq $::test_clock} {
    set window $::test_shift
  }
  note [format "mean %s block %s top %s" $clock [ps $block_mean] [ps $top_mean]]
  set label [get_full_name $pin]
  if {[info exists ::test_shift] && $clock eq $::test_clock} {
    set label $::test_pin
  }
  note [format "reference %s %s arrival %s offset %s" $clock $label \
    [format %.1f [expr {[sta::time_sta_ui $arrival] + $window}]] [format %.1f [expr {[sta::time_sta_ui [expr {$arrival - $mean}]] + $window}]]]
}

# The SDC's port loads reach the nets' reduced models only when the SPEF is read again, as sign-off does.
read_spef $spef

# PORT PATHS
# Every path from an input other than a clock, and to every output. A path under a set_max_delay bound
# (the resets) does not move with the reference and is left to the flat sessions.
proc clocked {paths} {
  lmap path $paths {expr {[$path is_path_delay] ? [continue] : $path}}
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach check {setup hold} {
  set side [dict get {setup max hold min} $check]
  foreach {direction option ports} [list in -from $inputs out -to $outputs] {
    set paths [clocked [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]]
    if {![llength $paths]} {
      fail "port $check $direction: no timed path"
      continue
    }
    # A new search frees the paths of the last one, so the worst path is read before the count.
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set capture [get_property $path endpoint_clock]
    set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
    set failing [llength [clocked [find_timing_paths $option $ports -path_delay $side -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]]
    note [format "port %s %s wns %.1f failing %d worst %s -> %s (%s)" $check $direction $slack $failing $start $end $capture]
    if {$slack < 0} {
      fail "port $check $direction: wns [format %.1f $slack] ps, $failing failing endpoints"
    }
  }
}

note ""
note "result [expr {[llength $failures] ? "fail ([llength $failures] failures)" : "pass"}]"
close $channel
