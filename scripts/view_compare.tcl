# SESSION
set side $::env(COMPARE_SIDE)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set result_file $::env(COMPARE_RESULT)
set lane_views $::env(COMPARE_VIEWS)

# FLAT
# The flat design loads as flat timing loads it, with the partitions' netlists and SPEF.
if {$side eq "flat"} {
  set ::env(FLAT_BUILD) $::env(COMPARE_BUILD)
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_REPORT) [file rootname $result_file].load.txt
  set ::env(FLAT_LOAD_ONLY) 1
  source scripts/flat_timing.tcl
  if {[llength $failures]} {
    error "flat load failed: [join $failures {; }]"
  }
  source flow/clocks.tcl
  set latency_corner default

  # The top stops a mode's unused clocks at the partitions' clock pins, which flat timing leaves out
  # because the pins are hierarchical. Here they stop at the cells that each pin drives, as with the
  # views, so that both sides time the same paths (flat alone timed rate_sel into the CK_LF enable
  # synchronizer in FUNC600 and shift, release-views).
  foreach sense $partition_senses {
    lassign $sense clocks pins
    set loads {}
    foreach pin $pins {
      set inside [lmap load [get_pins -quiet -of_objects [get_nets -quiet $pin]] {
        expr {[sta::Pin_is_leaf $load] && [get_property $load direction] eq "input"
          && [string match [file dirname $pin]/* [get_full_name $load]] ? $load : [continue]}
      }]
      if {![llength $inside]} {
        error "the clock stop at $pin reaches no cell inside its partition"
      }
      lappend loads {*}$inside
    }
    sdc_set_sense -type clock -stop_propagation -clocks [get_clocks $clocks] $loads
  }
}

# TOP WITH THE LANE'S VIEWS
# As sign-off reads the top: the top's database in OpenROAD, so that the port budgets' mean clock
# arrival leaves out the register files and the partitions, with the lane's Liberty view per corner.
if {$side eq "views"} {
  set ::env(LEVEL) frm_top
  source flow/common.tcl
  source flow/clocks.tcl
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  define_corners $corner
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  foreach file [concat [liberty_files $kit_corner] [list $platform/lib/NLDM/fakeregfile_64x64.lib \
      $lane_views/frm_lane_$corner.lib]] {
    read_liberty -corner $corner $file
  }
  read_db $::env(COMPARE_BUILD)/frm_top/6_final.odb
  read_spef -corner $corner $::env(COMPARE_BUILD)/frm_top/handoff/frm_top_$corner.spef
  set ::clock_tree_built 1
  read_mode $mode "the hand-off SPEF"
  set latency_corner $corner
}

# PORT GROUPS
# Each group's pins on all four partitions; a mode times the groups that carry a path in it.
set port_groups {
  {line bus} {line_data[*] line_valid line_fs}
  {buffer writes} {wr_data[*] wr_valid[*] wr_fs[*] wr_mfs[*] wr_lock[*] wr_mfas[*]}
  {map_apply} {map_apply}
  {ring in} {ring_in_data[*] ring_in_sop}
  {ring out} {ring_out_data[*] ring_out_sop}
  {scan_in[0]} {scan_in[0]}
  {scan_in[1]} {scan_in[1]}
  {scan_in[2]} {scan_in[2]}
  {scan_in[3]} {scan_in[3]}
  {scan_out[0]} {scan_out[0]}
  {scan_out[1]} {scan_out[1]}
  {scan_out[2]} {scan_out[2]}
  {scan_out[3]} {scan_out[3]}
  {rate_sel and resets} {rate_sel rst_lane_n rst_ring_n}
}
set mode_clocks [dict create FUNC800 {CK_LF CK_RING} FUNC600 {CK_LS CK_RING} SCAN_SHIFT {CK_SCAN}]

set channel [open $result_file w]
puts $channel "session $side $mode $corner"

# BUDGET REFERENCE
# A port budget counts from a register near the mean clock arrival, and the two sides can pick
# registers tens of ps apart (49 ps in shift at SS, release-views, where flat picked a partition
# flop). With the partitions as views the top's constraints also widen each budget to the block's
# mean, which flat needs no widening for. So the external delay's own arrival is read from the worst
# path, register and window together, and written beside its slack as the share of the slack that it
# makes, so that the table can take it out of the gap.
sta::set_report_path_format full_clock_expanded
proc reference_share {path check} {
  sta::redirect_string_begin
  sta::report_path_end $path
  set text [split [sta::redirect_string_end] "\n"]
  set edge ""
  foreach line $text {
    if {[regexp {([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      set edge $time
    } elseif {[regexp {([-0-9.]+)\s+(?:[v^]\s+)?(input|output) external delay} $line -> external direction]} {
      if {$edge eq ""} {
        return 0.0
      }
      set sign [expr {($direction eq "input") == ($check eq "setup") ? -1 : 1}]
      return [format %.1f [expr {$sign * ($external - $edge)}]]
    }
  }
  return 0.0
}

# BOUNDARY SLACK
# The worst path through any pin of the group. A view's input pin ends its paths, and a flat
# partition pin is hierarchical, so the same -through reads both.
set path_side [dict get {slow max fast min typical max} $corner]
set check [dict get {max setup min hold} $path_side]
sta::worst_slack_cmd $path_side
foreach {group patterns} $port_groups {
  set pins {}
  foreach k {0 1 2 3} {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet u_lane$k/$pattern]
    }
  }
  if {![llength $pins]} {
    error "port group $group matches no partition pin"
  }
  set worst ""
  set where ""
  foreach path [find_timing_paths -path_delay $path_side -through $pins -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
      set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  if {$worst eq ""} {
    puts $channel [join [list slack $group $check none] "\t"]
  } else {
    puts $channel [join [list slack $group $check [format %.1f $worst] $where [reference_share $worst_path $check]] "\t"]
  }
}

# INSERTION DELAY
# The mean latency at the partitions' flops: flat, at the flops themselves; with views, the arrival at
# each partition's pin plus the mean behind it that the view run measured at the pin's transition.
foreach clock [dict get $mode_clocks $mode] {
  set values {}
  set pin_name [string tolower [string map {CK_ ck_} $clock]]
  if {$side eq "flat"} {
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
      set name [get_full_name $pin]
      if {![string match u_lane* $name] || [string match u_lane?/u_lane_clk_mux/* $name]} continue
      set latency [clock_latency_ps $pin $clock $latency_corner]
      if {$latency ne ""} {
        lappend values $latency
      }
    }
  } else {
    foreach k {0 1 2 3} {
      set pin [sta::find_pin u_lane$k/$pin_name]
      set arrival [clock_latency_ps $pin $clock $latency_corner]
      if {$arrival eq ""} {
        error "$clock reaches no arrival at u_lane$k/$pin_name"
      }
      set inside [latency_at_transition $lane_views/frm_lane_${corner}_latency.txt $clock [pin_transition_ps $pin $latency_corner]]
      lappend values [expr {$arrival + [lindex $inside 1]}]
    }
  }
  if {![llength $values]} {
    error "$clock reaches no partition flop"
  }
  puts $channel [join [list latency $clock [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]] "\t"]
}

puts $channel "result done"
close $channel
