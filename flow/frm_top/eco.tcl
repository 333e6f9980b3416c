# SETUP BY THRESHOLD
# A few ps of setup on the odu_ready fan-out are cheapest as SLVT on the failing paths.
speed_up_failing_paths 5.0 15.0 6

# THRESHOLD SWAP
# Setup repair at global route leaves the top just above the specification's 28% SLVT share. SLVT cells
# with setup slack to spare go back to RVT, whose cells have the same footprint and pins, so the routing
# stands. Hold only gains from the slower cells. The candidates are chosen on one timing, then swapped.
set block [ord::get_db_block]
set spare_slack_ps 150.0
set candidates {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
  incr slvt
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set value [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq "" || $slack < $spare_slack_ps} continue
  lappend candidates $inst ${base}_ASAP7_75t_R
}
foreach {inst rvt} $candidates {
  $inst swapMaster [[ord::get_db] findMaster $rvt]
}
stage_log "ECO: [expr {[llength $candidates] / 2}] of $slvt SLVT cells swapped to RVT, each with at least $spare_slack_ps ps of setup slack"
report_worst_slack -max
report_worst_slack -min

# REPAIR WITH INCREMENTAL ROUTING
set_max_fanout 32 [current_design]
set eco_setup_margin 30
source flow/eco_repair.tcl
