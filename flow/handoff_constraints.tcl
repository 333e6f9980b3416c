source flow/common.tcl
set mode $::env(MODE)
set prefix $::env(CONSTRAINTS_PREFIX)

# The committed constraints of one mode, rewritten for an integrator. Each command runs as the flow
# runs it, on the final layout with its extracted parasitics, and is written out with its objects by
# name and its port delays as numbers, under the comments that give its reason.
read_physical
read_libraries
read_db $build/6_final.odb
set_parasitic_estimates
read_spef -corner slow $build/handoff/${design}_slow.spef
read_spef -corner fast $build/handoff/${design}_fast.spef
set ::clock_tree_built 1

namespace eval handoff {
  variable lines {slow {} fast {}}
  variable pending {}
  variable depth 0
  variable patterns [dict create]
  variable inline [dict create]
  variable noted {}
}

# OBJECT QUERIES
# A query's result is kept with the words that made it, so the output names objects as the source does.
foreach command {get_ports get_pins get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
  rename ::$command ::handoff::query_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [linsert $args 0 ::handoff::query_COMMAND]]
    if {[llength $result]} {
      dict set ::handoff::patterns $result [list COMMAND {*}$args]
    }
    return $result
  }]
}

proc handoff::word {text} {
  if {[regexp {^[A-Za-z0-9_./-]+$} $text]} {
    return $text
  }
  return "{$text}"
}

proc handoff::number {value} {
  if {[string is integer -strict $value] || ![string is double -strict $value]} {
    return $value
  }
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "-0" ? 0 : $text}]
}

proc handoff::render {value} {
  variable patterns
  if {[dict exists $patterns $value]} {
    set query [dict get $patterns $value]
    if {[llength $query] == 1} {
      return "\[[lindex $query 0]\]"
    }
    return "\[[lindex $query 0] [word [join [concat {*}[lrange $query 1 end]]]]\]"
  }
  if {[llength $value] && [lsearch -not -regexp $value {^_[0-9a-f]+_p_[A-Za-z]+$}] < 0} {
    set kind [lindex [split [lindex $value 0] _] end]
    set names [lsort -unique [lmap object $value {
      expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}
    }]]
    set query [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets} $kind]
    return "\[$query [word [join $names]]\]"
  }
  if {[string is double -strict $value]} {
    return [number $value]
  }
  return [word $value]
}

# PORT DELAYS
# A budget that counts from the mean clock arrival names a register's clock pin. The integrator's
# files count from the clock's edge at the block's own pin instead: the budget plus the arrival at that
# register, late for -max and early for -min. The arrival differs by corner, so each corner has a file.
proc handoff::arrival {pin clock side corner} {
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $edges $key]} {
    error "no $side arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $edges $key]]
}

proc handoff::port_delay {command arguments corner} {
  variable noted
  set reference [lsearch -exact $arguments -reference_pin]
  if {$reference < 0} {
    return $arguments
  }
  set pin [lindex $arguments $reference+1]
  set arguments [lreplace $arguments $reference $reference+1]
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  set side [expr {"-min" in $arguments ? "min" : "max"}]
  set arrival [arrival $pin $clock $side $corner]
  set position [expr {[llength $arguments] - 2}]
  set budget [lindex $arguments $position]
  set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
  if {[list $clock $pin $corner] ni $noted} {
    lappend noted [list $clock $pin $corner]
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    note $corner [format "Delays count from the %s edge at the %s pin and include the clock's arrival at the registers, %.1f ps late (max) and %.1f ps early (min)." \
      $clock $source [arrival $pin $clock max $corner] [arrival $pin $clock min $corner]]
  }
  return [lreplace $arguments $position $position [number $delay]]
}

# OUTPUT
# One list of lines per corner; only port delays and their notes differ between them.
proc handoff::flush {} {
  variable lines
  variable pending
  foreach line $pending {
    foreach corner {slow fast} {
      if {$line eq "" && ([llength [dict get $lines $corner]] == 0 || [lindex [dict get $lines $corner] end] eq "")} continue
      dict lappend lines $corner $line
    }
  }
  set pending {}
}

proc handoff::note {corner text} {
  variable lines
  flush
  dict lappend lines $corner "# $text"
}

proc handoff::emit {command arguments frame} {
  variable lines
  variable inline
  set source [regsub -all {\s+} [string trim [string map {"\\\n" " "} [dict get $frame cmd]]] " "]
  foreach corner {slow fast} {
    set written $arguments
    if {$command in {set_input_delay set_output_delay}} {
      set written [port_delay $command $arguments $corner]
    }
    flush
    set text [join [concat $command [lmap argument $written {render $argument}]]]
    if {[dict exists $inline $source]} {
      append text " ;# [dict get $inline $source]"
    }
    dict lappend lines $corner $text
  }
}

# COMMANDS WRITTEN OUT
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition \
    set_propagated_clock set_clock_groups set_sense set_case_analysis set_input_delay set_output_delay \
    set_driving_cell set_load set_input_transition set_max_transition set_max_capacitance set_max_fanout \
    set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
  rename ::$command ::handoff::command_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {!$::handoff::depth} {
      ::handoff::emit COMMAND $args [info frame -1]
    }
    incr ::handoff::depth
    try {
      uplevel 1 [linsert $args 0 ::handoff::command_COMMAND]
    } finally {
      incr ::handoff::depth -1
    }
  }]
}

# SOURCE FILES
# Comments and blank lines wait for the next command written out. Files of the project's constraints
# are read the same way; any other file (the sign-off command's helpers) runs without output.
proc handoff::read_constraints {file} {
  variable pending
  variable inline
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split [string map {"\\\n" " "} $text] \n] {
    if {[regexp {^(.*?);#\s*(.*)$} $line -> command comment]} {
      dict set inline [regsub -all {\s+} [string trim $command] " "] $comment
    }
  }
  set chunk ""
  foreach line [split $text \n] {
    append chunk $line \n
    if {![info complete $chunk]} continue
    set trimmed [string trim $chunk]
    set chunk ""
    if {$trimmed eq ""} {
      lappend pending ""
    } elseif {[string index $trimmed 0] eq "#"} {
      lappend pending $trimmed
    } elseif {[regexp {^source\s+(constraints/\S+)$} $trimmed -> included]} {
      read_constraints $included
    } else {
      uplevel #0 $trimmed
    }
  }
  if {$chunk ne ""} {
    error "$file ends inside a command"
  }
}

handoff::read_constraints constraints/$level/$mode.sdc

# CHECKS
# An exception without a comment above it or beside it has no written reason.
foreach {corner tag} {slow ss fast ff} {
  set previous ""
  foreach line [dict get $handoff::lines $corner] {
    if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_disable_timing|set_clock_groups)\s} $line]
        && ![string match "*;#*" $line] && ![string match "#*" $previous]} {
      error "exception without a reason: $line"
    }
    if {[regexp {\$|\[expr|reference_pin} $line] && ![string match "#*" $line]} {
      error "unresolved line: $line"
    }
    set previous $line
  }

  set file ${prefix}_$tag.sdc
  set channel [open $file w]
  puts $channel "# Generated by make handoff (flow/handoff_constraints.tcl) from constraints/$level/$mode.sdc on $build/6_final.odb, port delays at [string toupper $tag]."
  puts $channel ""
  puts $channel [join [dict get $handoff::lines $corner] \n]
  close $channel
  puts "constraints: [llength [dict get $handoff::lines $corner]] lines in $file"
}
