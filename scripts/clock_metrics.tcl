# FLAT DESIGN
set ::env(FLAT_LOAD_ONLY) 1
source scripts/flat_timing.tcl

# Data nets left unannotated do not touch the clock figures: those nets are checked below, and every
# other failure of the load stands.
set load_failures $failures
set failures {}
foreach text $load_failures {
  if {[string match "annotation:*" $text]} {
    note "load: $text (the clock nets are checked apart)"
  } else {
    fail "load: $text"
  }
}
set unannotated {}
dict for {region entries} $missing {
  foreach entry $entries {
    dict set unannotated [lindex $entry end] 1
  }
}

# LIMITS
proc limit {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set insertion_limit [limit CLOCK_INSERTION_LIMIT 600]
set skew_limit [limit CLOCK_SKEW_LIMIT 100]
set partition_skew_limit [limit CLOCK_PARTITION_SKEW_LIMIT 80]
set pulse_limit [limit CLOCK_PULSE_LIMIT 444]

# The self-test puts a clock path slew limit that no tree meets.
if {[limit CLOCK_SELF_TEST_SLEW 0]} {
  set_max_transition -clock_path 1 [all_clocks]
}

# Scan shift runs at 100 MHz, and the specification's limits are for the line clocks, so its
# figures are shown without a verdict.
set lane_clock [dict get {FUNC800 CK_LF FUNC600 CK_LS SCAN_SHIFT CK_SCAN} $mode]
set judged [expr {$mode ne "SCAN_SHIFT"}]
set period [get_property [get_clocks $lane_clock] period]
set muxes {top u_lane_clk_mux u_lane0 u_lane0/u_lane_clk_mux u_lane1 u_lane1/u_lane_clk_mux
  u_lane2 u_lane2/u_lane_clk_mux u_lane3 u_lane3/u_lane_clk_mux}
note ""
note [format "lane clock %s, period %.1f ps, %s" $lane_clock $period [expr {$judged ? "judged" : "shown without verdict"}]]

proc verdict {value rule limit} {
  if {!$::judged} {
    return "-"
  }
  set held [dict get [list under [expr {$value < $limit}] within [expr {$value <= $limit}] at_least [expr {$value >= $limit}]] $rule]
  expr {$held ? "pass" : "FAIL"}
}

# CLOCK TREES
# The network below a pin, along wires and through buffers, inverters, gates and muxes as far as a
# clock propagates. Sinks are the input pins where it stops; an output that drives nothing (the tree
# builder's dummy loads) is no sink.
proc clock_network {root} {
  set pins [dict create [get_full_name $root] $root]
  set pending [list $root]
  set sinks {}
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set onward 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} continue
      set next [$edge to_pin]
      if {![sta::is_clock $next]} continue
      set onward 1
      set name [get_full_name $next]
      if {![dict exists $pins $name]} {
        dict set pins $name $next
        lappend pending $next
      }
    }
    $edges finish
    if {!$onward && $pin ne $root && ![sta::Pin_is_driver $pin]} {
      lappend sinks $pin
    }
  }
  list $pins $sinks
}

# Arrival in ps of the pin's rise or fall from one edge of the clock at its source, early (min) or
# late (max), from the propagated clock paths.
proc clock_arrival {pin transition side clock source_edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_clock edge]
        && $path_clock eq $clock && $edge eq $source_edge} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  tcl::mathfunc::$side {*}$found
}

sta::worst_slack_cmd max
set latencies {}
set tree_sinks {}
foreach {region mux} $muxes {
  set output [get_pins -quiet $mux/u_out_nand/Y]
  if {$output eq ""} {
    fail "$region: no lane clock mux output $mux/u_out_nand/Y"
    continue
  }
  lassign [clock_network $output] pins sinks
  dict for {name pin} $pins {
    if {[sta::Pin_is_driver $pin] && [dict exists $unannotated $name]} {
      fail "$region: clock net driven by $name is not fully annotated"
    }
  }

  set flops 0
  set macros 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $register_clocks $name]} {
      incr flops
    } elseif {[get_property [$pin instance] ref_name] eq "fakeregfile_64x64" && [get_property $pin lib_pin_name] eq "wclk"} {
      incr macros
    } else {
      fail "$region: clock sink $name is neither a register nor a register file write clock"
      continue
    }
    set latency [clock_arrival $pin rise max $lane_clock ^]
    if {$latency eq ""} {
      fail "$region: no arrival of $lane_clock's rising edge at $name"
      continue
    }
    dict set latencies $region $name $latency
  }
  dict set tree_sinks $region $sinks
  note "$region tree below $mux/u_out_nand/Y: [dict size $pins] pins, $flops register clock pins, $macros register file write clocks"
}

# INSERTION AND SKEW
# Latency is the late arrival of the clock's rising edge at the sink's clock pin, propagated from the
# clock port through the mux, at this corner with the mode's derates. Skew is the largest minus the
# smallest latency over a set of sinks.
proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
}
set all_latencies {}
dict for {region values} $latencies {
  lappend all_latencies {*}[dict values $values]
}
if {[llength $all_latencies]} {
  lassign [spread $all_latencies] low high count
  set skew [expr {$high - $low}]
  note [format "row insertion %-10s %-6s %-7s %6d %8.1f %8.1f %6s %-4s %8.1f %6s %-4s" $mode $corner $lane_clock $count \
    $low $high "<$insertion_limit" [verdict $high under $insertion_limit] $skew $skew_limit [verdict $skew within $skew_limit]]
  if {$judged && $high >= $insertion_limit} {
    fail [format "insertion delay %.1f ps, limit %s ps" $high $insertion_limit]
  }
  if {$judged && $skew > $skew_limit} {
    fail [format "skew over the five trees %.1f ps, limit %s ps" $skew $skew_limit]
  }
}
dict for {region values} $latencies {
  lassign [spread [dict values $values]] low high count
  set skew [expr {$high - $low}]
  set limit [expr {$region eq "top" ? "-" : $partition_skew_limit}]
  set status [expr {$region eq "top" ? "-" : [verdict $skew within $partition_skew_limit]}]
  note [format "row tree %-10s %-6s %-8s %6d %8.1f %8.1f %8.1f %6s %-4s" $mode $corner $region $count $low $high $skew $limit $status]
  if {$judged && $region ne "top" && $skew > $partition_skew_limit} {
    fail [format "%s skew %.1f ps, limit %s ps" $region $skew $partition_skew_limit]
  }
}

# PULSE WIDTH AT THE MUX OUTPUTS
# Both edges run through the same cells, so each width is taken from one side's arrivals (both late, or
# both early) and the narrower is judged. The width with the late opening and early closing edge, as
# OpenSTA's own check takes it, is shown beside it.
set widths {}
foreach {region mux} $muxes {
  set output [get_pins -quiet $mux/u_out_nand/Y]
  if {$output eq ""} continue
  set arrivals {}
  foreach {key transition side edge} {rise_max rise max ^ rise_min rise min ^ fall_max fall max v fall_min fall min v} {
    dict set arrivals $key [clock_arrival $output $transition $side $lane_clock $edge]
  }
  if {"" in [dict values $arrivals]} {
    fail "$region: $lane_clock does not reach $mux/u_out_nand/Y upright on both edges"
    continue
  }
  set rise_late [dict get $arrivals rise_max]
  set rise_early [dict get $arrivals rise_min]
  set fall_late [dict get $arrivals fall_max]
  set fall_early [dict get $arrivals fall_min]
  set high [expr {min($fall_late - $rise_late, $fall_early - $rise_early)}]
  set low [expr {min($period + $rise_late - $fall_late, $period + $rise_early - $fall_early)}]
  set high_ocv [expr {$fall_early - $rise_late}]
  set low_ocv [expr {$period + $rise_early - $fall_late}]
  dict set widths $region [list $high $low $high_ocv $low_ocv]
}

# The sinks' Liberty minimum pulse widths, as OpenSTA checks them at the clock pins. OpenSTA reports no
# pulse-width check for a clock that a path exception starts from, so the crossing exceptions are
# removed first; clock arrivals do not depend on them.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      unset_path_exceptions -from $launch -to $capture
    }
  }
}
report_check_types -min_pulse_width -max_count 10000000 > $work.pulse
set file [open $work.pulse]
set lines [split [read $file] "\n"]
close $file
set sink_checks {}
foreach line $lines {
  if {[regexp {^(\S+) \((high|low)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} $line -> name level required actual slack]} {
    dict set sink_checks $name $level [list $required $actual $slack]
  } elseif {[string trim $line] ni {"" "Required  Actual" "Pin                                    Width   Width   Slack"}
            && ![regexp {^-+$} $line]} {
    fail "pulse width report: unparsed line '$line'"
  }
}
note "sink pulse-width checks read: [dict size $sink_checks] pins"

foreach {region mux} $muxes {
  if {![dict exists $widths $region]} continue
  lassign [dict get $widths $region] high low high_ocv low_ocv
  set required {high 0 low 0}
  set worst_slack ""
  set checked 0
  foreach pin [dict get $tree_sinks $region] {
    set name [get_full_name $pin]
    if {![dict exists $sink_checks $name]} continue
    incr checked
    dict for {level values} [dict get $sink_checks $name] {
      lassign $values need actual slack
      dict set required $level [expr {max([dict get $required $level], $need)}]
      set worst_slack [expr {$worst_slack eq "" ? $slack : min($worst_slack, $slack)}]
    }
  }
  set liberty_high [dict get $required high]
  set liberty_low [dict get $required low]
  set floor [expr {max($pulse_limit, $liberty_high, $liberty_low)}]
  set status [verdict [expr {min($high, $low)}] at_least $floor]
  note [format "row pulse %-10s %-6s %-8s %8.1f %8.1f %8.1f %8.1f %7.1f %7.1f %8s %5d %5s %-4s" $mode $corner $region \
    $high $low $high_ocv $low_ocv $liberty_high $liberty_low [expr {$worst_slack eq "" ? "-" : [format %.1f $worst_slack]}] \
    $checked $pulse_limit $status]
  if {$judged} {
    foreach {level width} [list high $high low $low] {
      if {$width < $pulse_limit} {
        fail [format "%s %s pulse %.1f ps at %s/u_out_nand/Y, limit %s ps" $region $level $width $mux $pulse_limit]
      }
      if {$width < [dict get $required $level]} {
        fail [format "%s %s pulse %.1f ps at %s/u_out_nand/Y, below its sinks' Liberty minimum %.1f ps" $region $level $width $mux [dict get $required $level]]
      }
    }
    if {$worst_slack ne "" && $worst_slack < 0} {
      fail "$region: a sink misses its Liberty minimum pulse width (slack $worst_slack ps)"
    }
  }
  if {$checked == 0} {
    fail "$region: no sink of the tree has a pulse-width check"
  }
}

# CLOCK PATH SLEW
if {![llength $clock_path_transitions]} {
  note "row slew $mode $corner: no constraint of this mode sets set_max_transition -clock_path"
}
foreach call $clock_path_transitions {
  set objects [lindex $call end]
  set value [lindex [lmap word [lrange $call 0 end-1] {expr {[string match -* $word] ? [continue] : $word}}] 0]
  set count 0
  set over {}
  foreach clock $objects {
    foreach source [get_property $clock sources] {
      lassign [clock_network $source] pins sinks
      dict for {name pin} $pins {
        incr count
        set slew [get_property $pin slew_max]
        if {$slew > $value} {
          lappend over [format "%s %.1f" $name $slew]
        }
      }
    }
  }
  note "row slew $mode $corner: set_max_transition [join [lrange $call 0 end-1] { }] on [join [lmap clock $objects {get_name $clock}] {, }]: $count clock pins, [llength $over] over"
  foreach entry [lrange $over 0 9] {
    note "  over $entry"
  }
  if {[llength $over]} {
    fail "clock path slew over $value ps at [llength $over] pins, first: [lindex $over 0]"
  }
}

note ""
foreach text $failures {
  note "failure $text"
}
note "result [expr {[llength $failures] ? "fail ([llength $failures] failures)" : "pass"}]"
close $channel
