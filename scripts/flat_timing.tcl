# SESSION
set build_root $::env(FLAT_BUILD)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set view_run [expr {[info exists ::env(FLAT_VIEW)] && $::env(FLAT_VIEW)}]
set report $::env(FLAT_REPORT)
set work [file rootname $report]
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
  format %.1f [sta::time_sta_ui $seconds]
}

# A hand-off folder holds the SPEF and a views folder the lane's Liberty; a snapshot keeps both in the
# level's own folder, which is looked at second.
proc build_file {level name folder} {
  set candidates [list $::build_root/$level/$folder/$name $::build_root/$level/$name]
  foreach path $candidates {
    if {[file exists $path]} {
      return $path
    }
  }
  error "missing input: none of [join $candidates {, }]"
}

note "[expr {$view_run ? {top with lane views} : {flat}}] $mode $corner"
note "inputs from $build_root"

# FLOW LIBRARY
# The flow's procs give the kit's Liberty lists and read a mode as the flow does. OpenSTA takes its
# thread count from the command line, so the flow's set_thread_count call is a no-op here.
set ::env(LEVEL) frm_top
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source flow/common.tcl

# LIBERTY
# As the platform's suppressions: output-pin timing groups, and the arcs that the FF SIMPLE library lacks.
# With the lane's views, the top's constraints read the lane's latency file by corner name, so the corner
# is named as in the flow. Flat, the corner keeps the default name that view_compare.tcl reads.
suppress_msg 1212 1111
if {$view_run} {
  define_corners $corner
}
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach file [liberty_files $kit_corner] {
  read_liberty $file
  note "liberty $file"
}

# The register file has a typical view only, so figures through it are estimates.
set register_file_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $register_file_liberty
note "liberty $register_file_liberty (typical only: figures through fakeregfile_64x64 are estimates)"

if {$view_run} {
  set lane_liberty [build_file frm_lane frm_lane_$corner.lib views]
  read_liberty $lane_liberty
  note "liberty $lane_liberty"
}

# NETLISTS
# Filler, decap and tap cells have no Liberty; they are linked as empty boxes and checked below.
suppress_msg 198
set top_netlist [build_file frm_top 6_final.v .]
if {!$view_run} {
  set lane_netlist [build_file frm_lane 6_final.v .]
  read_verilog $lane_netlist
  note "netlist $lane_netlist"
}
read_verilog $top_netlist
note "netlist $top_netlist"
if {![link_design frm_top]} {
  error "link of frm_top failed"
}

set bound {}
set unbound {}
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {![dict exists $bound $ref]} {
    set known [expr {[get_lib_cells -quiet */$ref] ne "" || (!$view_run && $ref eq "frm_lane")}]
    dict set bound $ref $known
    if {!$known && ![string match DECAP* $ref] && ![string match FILLER* $ref] && ![string match TAPCELL* $ref]} {
      lappend unbound $ref
    }
  }
}
if {[llength $unbound]} {
  fail "link: cells without Liberty or module: [join $unbound { }]"
}
foreach k {0 1 2 3} {
  set partition [get_cells -quiet u_lane$k]
  if {$partition eq "" || [get_property $partition ref_name] ne "frm_lane"} {
    fail "link: u_lane$k is missing or not a frm_lane"
  } elseif {!$view_run && [llength [get_cells -quiet u_lane$k/*]] == 0} {
    fail "link: u_lane$k has no contents, so the lane netlist did not bind"
  }
}
note "link: [dict size $bound] cell types, [llength [get_cells -hierarchical *]] instances"

# MODE SELECTION
# The sign-off helper picks the port reference on the annotated layout with the mode's constants in
# place, so the constants, the clock gates and the SPEF all come ahead of the SDC. The top's own
# constants are set here from its mode file, and the SDC sets them again.
proc case_lines {sdc} {
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  set found {}
  foreach line $lines {
    if {![regexp {^\s*set_case_analysis\s} $line]} continue
    if {[regexp {^\s*set_case_analysis\s+([01])\s+\[get_(pins|ports)\s+([^\s\]]+)\]\s*$} $line -> value kind pattern]} {
      lappend found [list $value $kind $pattern]
    } else {
      fail "unparsed case analysis in $sdc: $line"
    }
  }
  return $found
}

set top_sdc constraints/frm_top/$mode.sdc
foreach case [case_lines $top_sdc] {
  lassign $case value kind pattern
  set_case_analysis $value [get_$kind $pattern]
  note "applied ahead of the SDC: set_case_analysis $value on $kind $pattern, from $top_sdc"
}

# PARTITION MODE SELECTION
# The partitions' lane clock muxes take the case analysis of the partition's own constraints for the
# mode, which the top's constraints leave to the views. Constants on the partitions' ports must reach
# inside from the top's ports.
set lane_constants {}
if {!$view_run} {
  set lane_sdc constraints/frm_lane/$mode.sdc
  foreach case [case_lines $lane_sdc] {
    lassign $case value kind pattern
    if {$kind eq "ports"} {
      lappend lane_constants $pattern $value
      continue
    }
    foreach k {0 1 2 3} {
      set_case_analysis $value [get_pins u_lane$k/$pattern]
    }
    note "applied flat: set_case_analysis $value on u_lane0..3/$pattern, from $lane_sdc"
  }
}

# CLOCK GATES
# OpenSTA passes no rising clock edge through an integrated clock gate whose test enable is held at 1,
# which leaves the partitions' gated ring banks untimed in shift mode. Such a gate's test enable is set
# to 0 here with its enable left free, so that the gate passes the clock through the same arc; sign-off
# times the gates unaided. A generated clock at the gate's output served worse: OpenSTA then left the
# latency ahead of the gate out of its arrivals.
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set test_enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $test_enable] ne "1"} continue
  set_case_analysis 0 $test_enable
  note "changed: [get_full_name $gate] test enable taken as 0 so that the gate passes the clock"
}

# PARASITICS
# Where a SPEF gives a net the name of an instance, OpenSTA looks each of the net's nodes up as a pin
# of that instance and warns once a node. The annotation check below counts the nets left incomplete.
suppress_msg 1652
# A SPEF written more than a minute before its level's final netlist belongs to an earlier layout.
proc check_age {spef netlist} {
  if {[file mtime $spef] < [file mtime $netlist] - 60} {
    fail "stale input: $spef is older than $netlist"
  }
}

set top_spef [build_file frm_top frm_top_$corner.spef handoff]
check_age $top_spef $top_netlist
if {!$view_run} {
  set lane_spef [build_file frm_lane frm_lane_$corner.spef handoff]
  check_age $lane_spef $lane_netlist
}
set skipped [expr {[info exists ::env(FLAT_SKIP_SPEF)] ? $::env(FLAT_SKIP_SPEF) : ""}]
proc read_spefs {} {
  global top_spef lane_spef view_run skipped
  read_spef $top_spef
  note "spef $top_spef"
  if {$view_run} {
    return
  }
  foreach k {0 1 2 3} {
    if {"u_lane$k" eq $skipped} {
      note "spef for u_lane$k left out (self-test)"
      continue
    }
    read_spef -path u_lane$k $lane_spef
    note "spef $lane_spef as u_lane$k"
  }
}
read_spefs

# CONSTRAINTS
# The top's constraints stop a mode's unused clocks at the partitions' clock pins, for the views. Flat,
# those pins are hierarchical, which OpenSTA does not take, so such a command is recorded and left out,
# and the partitions' own mode selection above does its work.
set partition_senses {}
rename set_sense sdc_set_sense
proc set_sense {args} {
  set pins [lindex $args end]
  set hierarchical [lmap pin $pins {sta::Pin_is_hierarchical $pin}]
  if {[llength $pins] && 0 ni $hierarchical} {
    set clocks [lmap clock [lindex $args [expr {[lsearch -exact $args -clocks] + 1}]] {get_name $clock}]
    lappend ::partition_senses [list $clocks [lmap pin $pins {get_full_name $pin}]]
    return
  }
  sdc_set_sense {*}$args
}

# Clock path slew limits are kept for the clock metrics.
set clock_path_transitions {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_transitions $args
  }
  sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
read_mode $mode "extracted parasitics"
note "constraints constraints/frm_top/$mode.sdc, clocks propagated"
# Extra port load for the self-test
if {[info exists ::env(FLAT_TEST_LOAD)]} {
  lassign $::env(FLAT_TEST_LOAD) port load
  set_load $load [get_ports $port]
  set driver [lmap pin [get_pins -of_objects [get_nets $port]] {
    expr {[sta::Pin_is_driver $pin] && ![sta::Pin_is_hierarchical $pin] ? [get_full_name $pin] : [continue]}
  }]
  note "load of $load fF added at $port, driven by [join $driver { }] (self-test)"
}
foreach sense $partition_senses {
  note "not applied flat: set_sense -stop_propagation of [join [lindex $sense 0] {, }] at [join [lindex $sense 1] { }]"
}

# PORT REFERENCE
# Port delays count from the register nearest the sign-off helper's mean clock arrival, as the SDC picked
# it on the annotated layout, widened to the block's mean where that differs. Flat, the partitions'
# registers are leaf cells, so the two means are one.
set referenced {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  # Path iterators read stored arrivals; asking for the pin's arrival brings them up to date first.
  get_property $::clock_arrival::chosen($key) arrival_max_rise
  set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  set arrival [lindex [dict values [dict get $arrivals $clock]] 0]
  dict set referenced $clock [list $label [sta::time_sta_ui $arrival] [mean_clock_arrival $clock]]
}
foreach clock [lsort [dict keys $referenced]] {
  lassign [dict get $referenced $clock] label arrival mean
  set offset [expr {abs($arrival - $mean) < 0.05 ? 0.0 : $arrival - $mean}]
  note [format "port reference %s %s arrival %.1f mean %.1f offset %.1f" $clock $label $arrival $mean $offset]
}

# A load set after the SDC has asked for an arrival reaches the nets' reduced models only when the
# SPEF is read again, which sign-off does too. The top's nets cross into the partitions, so the
# partitions' SPEF is read again after it.
note "spef read again after the SDC"
read_spefs

# ANNOTATION
# Drivers without a load (the tree builder's dummy loads) need no parasitics.
set annotation_limit [expr {[info exists ::env(FLAT_ANNOTATION_LIMIT)] ? $::env(FLAT_ANNOTATION_LIMIT) : 10}]
report_parasitic_annotation -report_unannotated > $work.annotation
set file [open $work.annotation]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set kind ""
set missing {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    continue
  }
  if {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
    set pin [get_pins -quiet $name]
    if {$kind eq "unannotated" && $pin ne ""} {
      set net [$pin net]
      if {$net eq "NULL" || [llength [get_pins -of_objects $net]] < 2} continue
    }
    set region [expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : "top"}]
    dict lappend missing $region "$kind $name"
    continue
  }
  if {[regexp {^  \S+$} $line] && $kind eq "partially unannotated"} continue
  fail "annotation: unparsed line '$line'"
}
set missing_total 0
foreach region {top u_lane0 u_lane1 u_lane2 u_lane3} {
  set count [expr {[dict exists $missing $region] ? [llength [dict get $missing $region]] : 0}]
  incr missing_total $count
  note "annotation $region: $count drivers with loads not fully annotated"
  if {$count} {
    foreach entry [lrange [dict get $missing $region] 0 4] {
      note "  $entry"
    }
  }
}
if {$missing_total > $annotation_limit} {
  fail "annotation: $missing_total drivers with loads not fully annotated, limit $annotation_limit"
}

# CONSTRAINT CHECKS
sta::worst_slack_cmd max
foreach {port value} $lane_constants {
  foreach k {0 1 2 3} {
    set loads [lmap pin [get_pins -of_objects [get_nets u_lane$k/$port]] {
      expr {[sta::Pin_is_hierarchical $pin] || [sta::Pin_is_driver $pin] ? [continue] : $pin}
    }]
    set wrong [lmap pin $loads {expr {[sta::pin_sim_logic_value $pin] eq $value ? [continue] : [get_full_name $pin]}}]
    if {![llength $loads] || [llength $wrong]} {
      fail "u_lane$k/$port does not carry the partition's case value $value flat ([llength $wrong] of [llength $loads] loads)"
    }
  }
  note "checked flat: the top's constants give $port = $value inside every partition"
}

# OpenSTA's own multiple-clock check and all_registers -clock ignore case analysis, so each register's
# clocks are read at its pin.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] [lmap clock [get_property $pin clocks] {get_name $clock}]
}
set multiple [dict filter $register_clocks script {name clocks} {expr {[llength $clocks] > 1}}]
note "register clock pins [dict size $register_clocks], with more than one clock [dict size $multiple]"
if {[dict size $multiple]} {
  fail "[dict size $multiple] register clock pins with more than one clock, first: [lindex $multiple 0] ([lindex $multiple 1])"
}

# A clock that the top stops at a partition pin may reach only the partition's lane clock mux inside it.
foreach sense $partition_senses {
  lassign $sense stopped pins
  set stray {}
  dict for {name clocks} $register_clocks {
    if {[regexp {^(u_lane\d)/} $name -> lane] && ![string match $lane/u_lane_clk_mux/* $name]} {
      foreach clock $clocks {
        if {$clock in $stopped} {
          lappend stray "$clock $name"
        }
      }
    }
  }
  if {[llength $stray]} {
    fail "[llength $stray] partition registers take a clock that the top stops at their pins, first: [lindex $stray 0]"
  } else {
    note "checked flat: [join $stopped {, }] reach no partition register beyond the lane clock muxes"
  }
}

if {[info exists ::env(FLAT_LOAD_ONLY)] && $::env(FLAT_LOAD_ONLY)} {
  return
}

# ENDPOINTS
# OpenSTA lists an endpoint as unconstrained when no clocked check ends there. One that a max-delay
# bound reaches (a reset synchronizer's first stage) has a finite slack and counts as constrained.
check_setup -verbose -no_clock -loops -generated_clocks -unconstrained_endpoints > $work.check_setup
set file [open $work.check_setup]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set kind ""
set unconstrained {}
foreach line $lines {
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
    note "check_setup: $count $kind"
    if {![string match "unconstrained endpoint*" $kind]} {
      fail "check_setup: $count $kind"
    }
    continue
  }
  if {[regexp {^\s+(\S.*)$} $line -> name] && $kind ne ""} {
    if {[string match "unconstrained endpoint*" $kind]} {
      set slack [get_property [get_pins $name] slack_max]
      if {$slack eq "INF" || abs($slack) > 1e20} {
        lappend unconstrained $name
        note "  $name: no check"
      } else {
        note [format "  %s: bounded, slack %.1f ps" $name $slack]
      }
    } else {
      note "  $name"
    }
    continue
  }
  fail "check_setup: unparsed line '$line'"
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints"
}
note "endpoints [sta::endpoint_count], unconstrained [llength $unconstrained]"

# SLACK
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  note ""
  note "figure $check wns [ps $worst] tns [ps $total] failing $failing"
  if {$worst < 0} {
    fail "$check: wns [ps $worst] ps, $failing failing endpoints"
  }

  # OpenSTA groups paths by capture clock, with path delay and clock gating checks apart.
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {[$path is_path_delay]} {
      set group path_delay
    } elseif {[$path is_gated_clock]} {
      set group gated_clock
    } else {
      set group [get_name [get_property $path endpoint_clock]]
    }
    note [format "group %s %s wns %.1f" $check $group [get_property $path slack]]
  }

  # An unclocked start (a port under set_max_delay) gives a NULL clock object, not an empty string: the
  # top's shift session at SS stopped on it (own-top-1).
  set paths [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4]
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    note [format "path %s %.1f ps %s -> %s (%s to %s)" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [expr {$launch in {"" NULL} ? "none" : [get_name $launch]}] [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}]]
  }
}

# SLEW AND CAPACITANCE
# Every leaf pin is held to its Liberty pin limit or library default and to any SDC limit. Flat, a
# partition pin is hierarchical, so the limits that the lane's views give their pins do not apply.
note ""
set listed 10
report_check_types -max_slew -max_capacitance -violators -no_line_splits -max_count $listed > $work.electrical
set file [open $work.electrical]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set section ""
set rows {max_slew {} max_capacitance {}}
foreach line $lines {
  if {[regexp {^\s*$|^-+$|^Pin\s+Limit\s+\S+\s+Slack$} $line]} continue
  if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
    set section max_$kind
    continue
  }
  if {$section ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
    dict lappend rows $section [list $pin $limit $value $slack]
    continue
  }
  fail "electrical: unparsed line '$line'"
}
foreach {check unit} {max_slew ps max_capacitance fF} {
  set limit [sta::${check}_check_limit]
  set slack [sta::${check}_check_slack]
  set count [sta::${check}_violation_count]
  if {!($limit > 0 && $limit < 1e20)} {
    fail "$check: no limit on any pin, so nothing was checked"
    continue
  }
  note [format "electrical %s worst slack %.1f %s against %.1f %s, violations %d" $check $slack $unit $limit $unit $count]
  foreach row [dict get $rows $check] {
    lassign $row pin pin_limit value pin_slack
    note [format "electrical %s %s %.1f %s, limit %.1f, slack %.1f" $check $pin $value $unit $pin_limit $pin_slack]
  }
  if {[llength [dict get $rows $check]] != min($count, $listed)} {
    fail "$check: $count violations counted but [llength [dict get $rows $check]] listed"
  }
  if {$count > 0} {
    fail "$check: $count pins over their limit, worst slack [format %.1f $slack] $unit"
  }
}
close $channel

# PATHS
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay $side -fields {slew cap fanout} -digits 1 >> $report
}
report_check_types -max_fanout -violators -max_count 10 >> $report

set channel [open $report a]
note ""
note "result [expr {[llength $failures] ? "fail ([llength $failures] failures)" : "pass"}]"
close $channel
