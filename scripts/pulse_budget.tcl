# FLAT DESIGN
set ::env(FLAT_LOAD_ONLY) 1
source scripts/flat_timing.tcl

# Data nets left unannotated do not touch the clock path: every clock pin of the path is checked below.
set load_failures $failures
set failures {}
foreach text $load_failures {
  if {[string match "annotation:*" $text]} {
    note "load: $text (the clock path is checked apart)"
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

if {$mode ne "FUNC800"} {
  error "the pulse budget is for FUNC800, not $mode"
}
set clock CK_LF
set period [get_property [get_clocks $clock] period]
set half [expr {$period / 2.0}]
set muxes {top u_lane_clk_mux u_lane0 u_lane0/u_lane_clk_mux u_lane1 u_lane1/u_lane_clk_mux
  u_lane2 u_lane2/u_lane_clk_mux u_lane3 u_lane3/u_lane_clk_mux}
if {[info exists ::env(PULSE_EXTRA_MUX)]} {
  lappend muxes extra $::env(PULSE_EXTRA_MUX)
}
note [format "clock %s, period %.1f ps, corner %s" $clock $period $corner]

# ARRIVALS
# Arrival in ps at the pin of the transition that one edge of the clock at its source makes there, late
# (max) or early (min), with its slew. The falling edge's arrival is taken less half a period, so that
# the two edges of a stage compare directly.
proc edge_arrival {pin side source_edge} {
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_clock edge]
          && $path_clock eq $::clock && $edge eq $source_edge} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$source_edge eq "v"} {
          set time [expr {$time - $::half}]
        }
        lappend found [list $transition $time]
      }
    }
    $paths finish
  }
  if {[llength [lsort -unique [lmap entry $found {lindex $entry 0}]]] != 1} {
    return ""
  }
  set transition [lindex $found 0 0]
  set time [tcl::mathfunc::$side {*}[lmap entry $found {lindex $entry 1}]]
  set slew [get_property $pin slew_${side}_$transition]
  list $transition $time $slew
}

# CLOCK PATH
# From the mux output back to the port, one clocked fan-in a pin: the enables and the unused branch are
# held by case analysis, so a second clocked fan-in is an error.
proc clock_path {output} {
  set path [list $output]
  set pin $output
  while 1 {
    set sources {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} continue
      set from [$edge from_pin]
      if {[edge_arrival $from max ^] ne ""} {
        lappend sources $from
      }
    }
    $edges finish
    set sources [lsort -unique $sources]
    if {[llength $sources] == 0} break
    if {[llength $sources] > 1} {
      error "[get_full_name $pin] has [llength $sources] clocked fan-ins: [join [lmap p $sources {get_full_name $p}] { }]"
    }
    set pin [lindex $sources 0]
    set path [linsert $path 0 $pin]
  }
  return $path
}

proc stage_name {from to} {
  set instance [$to instance]
  if {[$from instance] eq $instance && $instance ne "NULL"} {
    return [list cell [get_full_name $instance] [get_property $instance ref_name] \
      "[get_property $from lib_pin_name] to [get_property $to lib_pin_name]"]
  }
  set driver [expr {[get_ports -quiet [get_full_name $from]] ne "" ? [get_full_name $from] : [get_full_name [$from instance]]}]
  list wire [get_full_name [$to instance]] - "from $driver"
}

# STAGES
set phases {}
foreach {region mux} $muxes {
  set output [get_pins -quiet $mux/u_out_nand/Y]
  if {$output eq ""} {
    fail "$region: no mux output $mux/u_out_nand/Y"
    continue
  }
  if {[catch {clock_path $output} path]} {
    fail "$region: clock path not traced: $path"
    continue
  }
  set port [lindex $path 0]
  if {[get_ports -quiet [get_full_name $port]] eq "" || [get_full_name $port] ne "ck_lf"} {
    fail "$region: clock path starts at [get_full_name $port], not the port ck_lf"
    continue
  }
  set arrivals {}
  set complete 1
  foreach pin $path {
    foreach side {max min} {
      foreach edge {^ v} {
        set value [edge_arrival $pin $side $edge]
        if {$value eq ""} {
          fail "$region: no single $side arrival of $clock $edge at [get_full_name $pin]"
          set complete 0
        }
        dict set arrivals [get_full_name $pin] $side $edge $value
      }
    }
    if {[sta::Pin_is_driver $pin] && [dict exists $unannotated [get_full_name $pin]]} {
      fail "$region: clock net driven by [get_full_name $pin] is not fully annotated"
    }
  }
  if {!$complete} continue
  note "$region: [llength $path] pins from ck_lf to $mux/u_out_nand/Y"

  # The port's arrival is the driving cell's delay on the ideal edge; each later stage is the difference
  # of arrivals, late, for the rising and the falling edge at the port. A positive distortion widens
  # the phase that the port's high phase becomes at the stage's output.
  set previous ""
  set index 0
  foreach pin $path {
    set name [get_full_name $pin]
    lassign [dict get $arrivals $name max ^] rise_transition rise_time rise_slew
    lassign [dict get $arrivals $name max v] fall_transition fall_time fall_slew
    if {$previous eq ""} {
      set kind port
      set instance ck_lf
      set cell [get_property [lindex [get_lib_cells -quiet */BUFx2_ASAP7_75t_R] 0] name]
      set arc "driving cell model"
      set rise_delay $rise_time
      set fall_delay $fall_time
    } else {
      lassign [stage_name $previous $pin] kind instance cell arc
      set rise_delay [expr {$rise_time - [lindex [dict get $arrivals [get_full_name $previous] max ^] 1]}]
      set fall_delay [expr {$fall_time - [lindex [dict get $arrivals [get_full_name $previous] max v] 1]}]
    }
    lassign [dict get $arrivals $name min ^] - early_rise
    lassign [dict get $arrivals $name min v] - early_fall
    if {$previous eq ""} {
      set early_distortion [expr {$early_fall - $early_rise}]
    } else {
      set early_distortion [expr {$early_fall - $early_rise - [lindex [dict get $arrivals [get_full_name $previous] min v] 1] \
        + [lindex [dict get $arrivals [get_full_name $previous] min ^] 1]}]
    }
    set output_edges "$rise_transition/$fall_transition"
    note [format "row stage %s %s %d %s %s %s {%s} %s %.2f %.2f %.2f %.2f %.2f %.2f" $corner $region $index $kind $instance $cell \
      $arc $output_edges $rise_delay $fall_delay [expr {$fall_delay - $rise_delay}] $rise_slew $fall_slew $early_distortion]
    set previous $pin
    incr index
  }

  # PHASES
  # As the clock metrics take them: both edges from one side's arrivals, the narrower side judged.
  set out [get_full_name $output]
  set rise_late [lindex [dict get $arrivals $out max ^] 1]
  set fall_late [expr {[lindex [dict get $arrivals $out max v] 1] + $half}]
  set rise_early [lindex [dict get $arrivals $out min ^] 1]
  set fall_early [expr {[lindex [dict get $arrivals $out min v] 1] + $half}]
  set high [expr {min($fall_late - $rise_late, $fall_early - $rise_early)}]
  set low [expr {min($period + $rise_late - $fall_late, $period + $rise_early - $fall_early)}]
  note [format "row phase %s %s %.2f %.2f %.2f %.2f %.2f" $corner $region $rise_late $fall_late $high $low [expr {min($high, $low)}]]
  dict set phases $region [list $high $low]
}

note ""
foreach text $failures {
  note "failure $text"
}
note "result [expr {[llength $failures] ? "fail ([llength $failures] failures)" : "pass"}]"
close $channel
