set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/setup.tcl

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# LIBRARIES
# The slow corner is first, so units and the default corner are the SS ones.
set vt_tags [lmap vt $vt_list {string map {VT ""} $vt}]

proc liberty_files {corner} {
  global platform vt_tags
  set dir $platform/lib/NLDM
  set files {}
  foreach tag [lmap vt $vt_tags {expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}}] {
    lappend files {*}[glob $dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib]
  }
  return $files
}

proc read_libraries {{corners {slow fast}}} {
  global platform
  set kit_corner [dict create slow SS fast FF typical TT]
  source $platform/liberty_suppressions.tcl
  # The FF SIMPLE library lacks a few arcs of the other corners; OpenSTA notes each one.
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files [dict get $kit_corner $corner]] {
      read_liberty -corner $corner $file
    }
    foreach file [macro_liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global platform vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach file [macro_lefs] {
    read_lef $file
  }
}

proc set_parasitic_estimates {} {
  global platform
  source $platform/setRC.tcl
  # Clock nets run on M5 and above, so estimate them with M5 rather than the platform's 51 ohm/um average.
  set_wire_rc -clock -layer M5
}

# STAGES
proc load_stage {name {corners {slow fast}}} {
  global build
  read_physical
  read_libraries $corners
  read_db $build/$name.odb
  set_parasitic_estimates
  set_routing_limits
  apply_dont_use
}

proc save_stage {name} {
  global build
  global_connect
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}

proc apply_dont_use {} {
  global dont_use_cells
  set_dont_use [get_lib_cells $dont_use_cells]
}

# One SDC per session; the flow times every mode in turn. The port budgets count from a register that
# the constraints pick by its clock arrival when they are read, so a session reads them once its
# parasitics are in, and its log names the parasitics that the pick rests on.
proc read_mode {mode parasitics} {
  global level
  read_sdc constraints/$level/$mode.sdc
  stage_log "constraints of $mode read on $parasitics"
}

# The stages read the main mode with scan_en left free, so that repair buffers its net and sees the
# paths from each scan flop to the next. test_mode keeps its functional value: left free, it would put
# the scan clock on every flop beside the functional clock, and the bounds between the two would stop
# hold repair on paths that no mode has. Shift mode gets a hold repair of its own after the tree.
proc read_flow_constraints {parasitics} {
  global main_mode
  read_mode $main_mode $parasitics
  unset_case_analysis [get_ports scan_en]
}

# Extracted parasitics of a routed stage at both corners, from the stage's SPEF.
proc read_extracted {stage {corners {slow fast}}} {
  global build
  foreach corner $corners {
    read_spef -corner $corner $build/reports/$stage.spef
  }
}

# Hold repair with the level's hold buffers only: their delay grows less from FF to SS than that of
# the other buffers, so a hold fix at FF costs setup at SS as little as possible.
# A level may give some input ports a margin of their own (port_hold_margins, port pattern and ps). Their
# paths are left out of the first repair and repaired alone to their margin afterwards.
proc repair_hold {} {
  global hold_margin hold_buffers port_hold_margins
  set others [get_lib_cells -quiet {BUF* HB*}]
  set_dont_use $others
  unset_dont_use [get_lib_cells $hold_buffers]
  set own_margins [expr {[info exists port_hold_margins] ? $port_hold_margins : {}}]
  dict for {pattern margin} $own_margins {
    set_false_path -hold -from [get_ports $pattern]
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  dict for {pattern margin} $own_margins {
    unset_path_exceptions -hold -from [get_ports $pattern]
    stage_log "hold repair of $pattern to $margin ps"
    repair_timing -hold -hold_margin [expr {min($margin, $hold_margin)}] -max_buffer_percent 40
  }
  unset_dont_use $others
  apply_dont_use
}

# Total area of the standard cells in the block, in square microns.
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc stage_log {text} {
  puts "\[FLOW\] $text"
}

proc set_routing_limits {} {
  global top_signal_layer place_layer_adjustment
  set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
  set_global_routing_layer_adjustment M2-$top_signal_layer $place_layer_adjustment
}
