source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $stage
set ::clock_tree_built 1

# EXTRACTED PARASITICS
# The SPEF is read ahead of the constraints, because the top's port reference is picked from the
# arrivals when the constraints are read.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
read_mode $mode "extracted parasitics"
# In shift, scan_en is left free: OpenSTA passes no clock through a clock gate whose test enable is held
# at 1, and the ring domain's registers behind its gates would go untimed here while sign-off times them.
if {$mode eq "SCAN_SHIFT"} {
  unset_case_analysis [get_ports scan_en]
}

# SUMMARY
foreach {corner side} {slow max fast min slow min fast max} {
  set scene [sta::find_scene $corner]
  stage_log [format "%s %s %s wns %.1f ps tns %.1f ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
stage_log "$mode max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"

# SLACK BY PIN
# Setup at SS and hold at both corners, the worst over the corners, for every signal pin of a cell.
if {[info exists ::env(SLACKS)]} {
  set channel [open $::env(SLACKS).tmp w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} continue
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$setup eq "INF" && $hold eq "INF"} continue
      puts $channel "$name $setup $hold"
    }
  }
  close $channel
  file rename -force $::env(SLACKS).tmp $::env(SLACKS)
}
