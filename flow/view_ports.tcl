# PORT TRANSITIONS
# A view's arcs are tables over the edges at its pins: the clock-to-output and clock tree path arcs
# over the clock pin's transition, and the setup and hold arcs over the clock pin's and the data pin's
# transition, at the steps below. The top reads them at the edges that it drives, so the four
# partitions may see different edges on one clock (ck_scan 14 to 65 ps at SS on the release 1.1 top).
# The figures here are the default edge, the mean over the four partitions of the release 1.0 top: the
# latency file's first columns are measured at it, and the limits' view term counts from it. The line
# clocks reach the pins through the inverter trunk at about 50 ps at SS and the ring clock at about
# 99 ps. The mean of the other inputs leaves out the unbuffered scan_in[1] of u_lane0 (346 ps) and
# scan_en, which is held in every mode.
proc set_port_transitions {corner} {
  global design
  if {$design ne "frm_lane"} {
    return
  }
  set port_transitions [dict create slow {50 99 94 12 44} typical {38 89 85 8 32} fast {32 84 80 7 26}]
  lassign [dict get $port_transitions $corner] lane_clock_transition ring_clock_transition scan_clock_transition \
    line_transition other_transition
  set_input_transition $lane_clock_transition [get_ports {ck_lf ck_ls}]
  set_input_transition $ring_clock_transition [get_ports ck_ring]
  set_input_transition $scan_clock_transition [get_ports ck_scan]
  set_input_transition $line_transition [get_ports {line_data[*] line_valid line_fs}]
  set_input_transition $other_transition [get_ports {map_apply ring_in_data[*] ring_in_sop scan_in[*] rate_sel rst_lane_n rst_ring_n test_mode scan_en}]
}

# INPUT TRANSITION LIMITS
# Every input pin gets the lower of two transitions: the one at which the cells on its net reach their
# own Liberty max_transition, less the slew that the partition's wire adds, and the one at which the
# worst setup or hold slack behind the pin, or a clock's mean latency at the flops, has moved by 5 ps
# from the default edge. The second term dates from scalar views written at one edge (scan_in[1] of
# u_lane0 read 42 ps better than flat behind a 340 ps top wire) and stays as a bound on the tables.
# On the release lane it binds at 30 to 32 ps on the line bus, 59 to 74 ps on the other data inputs,
# 74 ps on the line clocks, 145 ps on ck_ring and 129 ps on ck_scan at SS, and at 35 to 38, 44 to 61,
# 93 to 95 and 153 ps at FF. The wire term binds at 312 ps on test_mode, whose net to the clock selects
# adds 13 ps, at 319 ps on scan_en, and at 319 ps on ck_ring at FF.
set view_error_limit 5.0
set transition_steps {20 40 60 80 100 120 160 200 240 280 320}

# TABLE STEPS
# One list for the clock pins and one for the data pins. At each corner a list is cut at the largest
# limit of its pins, which ends the table there, and each pin's max_transition is its own limit or
# the table's end, whichever is lower.
set clock_table_steps {5 20 40 70 100 150}
set data_table_steps {5 20 40 75 150 320}

proc table_steps {steps limit} {
  set cut [lmap step $steps {expr {$step < $limit ? $step : [continue]}}]
  if {[llength $cut] < [llength $steps]} {
    lappend cut $limit
  }
  return $cut
}

proc input_port_nets {} {
  set nets {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set loads [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      expr {[get_property $pin direction] eq "input" ? $pin : [continue]}
    }]
    dict set nets $name $loads
  }
  return $nets
}

# Each port's worst slack on both sides, or for a clock port its mean latency at the flops.
proc port_timing {corner flop_pins ports} {
  set values {}
  foreach port $ports {
    set name [get_full_name $port]
    set clock [string toupper [string map {ck_ CK_} $name]]
    if {[llength [get_clocks -quiet $clock]]} {
      dict set values $name [list [lindex [latency_spread $flop_pins $clock $corner] 1]]
    } else {
      dict set values $name [lmap side {slack_max slack_min} {
        set slack [get_property $port $side]
        expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : ""}
      }]
    }
  }
  return $values
}

proc transition_limits {corner flop_pins} {
  global view_error_limit transition_steps
  set nets [input_port_nets]

  # Wire term: at 330 ps, just past the end of the kit's tables, every load with a 320 ps limit
  # is a violator, and the report gives its limit and slew.
  set probe 330.0
  set_input_transition $probe [all_inputs]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set load_limits {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      dict set load_limits $pin [list $limit $slew]
    }
  }
  if {![dict size $load_limits]} {
    error "no input load reported over its max_transition at $probe ps"
  }
  set wire_limits {}
  dict for {port loads} $nets {
    set wire_limit ""
    foreach pin $loads {
      set name [get_full_name $pin]
      if {![dict exists $load_limits $name]} continue
      lassign [dict get $load_limits $name] limit slew
      set value [expr {$limit - ($slew - $probe)}]
      if {$wire_limit eq "" || $value < $wire_limit} {
        set wire_limit $value
      }
    }
    dict set wire_limits $port $wire_limit
  }

  # View term: the step past which the error reaches its limit, interpolated linearly.
  set_port_transitions $corner
  set nominal [port_timing $corner $flop_pins [all_inputs]]
  set written {}
  set previous {}
  set error_limits {}
  foreach port [dict keys $nets] {
    set transition [get_property [get_ports $port] slew_max]
    dict set written $port $transition
    dict set previous $port [list $transition 0.0]
  }
  # The clocks and the data inputs are stepped apart, since a clock's edge moves every slack behind it.
  set clock_ports [get_ports {ck_lf ck_ls ck_ring ck_scan}]
  set data_ports [get_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^ck_(lf|ls|ring|scan)$}]]
  foreach ports [list $clock_ports $data_ports] {
    foreach step $transition_steps {
      set_port_transitions $corner
      set_input_transition $step $ports
      set timing [port_timing $corner $flop_pins $ports]
      foreach port [lmap port $ports {get_full_name $port}] {
        if {[dict exists $error_limits $port] || $step <= [dict get $written $port]} continue
        set error 0.0
        foreach value [dict get $timing $port] base [dict get $nominal $port] {
          if {$value ne "" && $base ne ""} {
            set error [expr {max($error, abs($value - $base))}]
          }
        }
        lassign [dict get $previous $port] last_step last_error
        if {$error >= $view_error_limit} {
          dict set error_limits $port [expr {$last_step + ($step - $last_step) * ($view_error_limit - $last_error) / ($error - $last_error)}]
        } else {
          dict set previous $port [list $step $error]
        }
      }
    }
  }
  set_port_transitions $corner

  set limits {}
  dict for {port loads} $nets {
    set bound [lindex $transition_steps end]
    set term table
    if {[dict exists $error_limits $port] && [dict get $error_limits $port] < $bound} {
      set bound [dict get $error_limits $port]
      set term view
    }
    set wire_limit [dict get $wire_limits $port]
    if {$wire_limit ne "" && $wire_limit < $bound} {
      set bound $wire_limit
      set term wire
    }
    dict set limits $port [list [expr {int(floor($bound))}] $term]
  }
  return $limits
}

# The limit goes on each input pin of the view, under its direction.
proc add_transition_limits {lib limits} {
  set channel [open $lib]
  set lines [split [read $channel] "\n"]
  close $channel
  set pin ""
  set written {}
  set output {}
  foreach line $lines {
    if {[regexp {^\s*(bus|pin)\("([^"]+)"\)} $line -> kind name]} {
      set pin [expr {$kind eq "pin" ? $name : ""}]
    }
    lappend output $line
    if {[string match "*direction : input;*" $line] && [dict exists $limits $pin]} {
      lappend output "[lindex [regexp -inline {^\s*} $line] 0]max_transition : [lindex [dict get $limits $pin] 0];"
      dict set written $pin 1
      set pin ""
    }
  }
  foreach port [dict keys $limits] {
    if {![dict exists $written $port]} {
      error "$lib has no input pin $port for its transition limit"
    }
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
}
