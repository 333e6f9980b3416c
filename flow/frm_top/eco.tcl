# EXTRACTED PARASITICS
# Extraction runs in a session of its own, since it drops the router's patches from its database.
file mkdir $build/reports
exec -ignorestderr env LEVEL=$level STAGE=5_route openroad -no_init -no_splash -threads $::env(FLOW_THREADS) \
  -exit flow/extract.tcl > $build/logs/5_1_eco_extract.log
read_spef -corner slow $build/reports/5_route.spef
read_spef -corner fast $build/reports/5_route.spef
report_worst_slack -max
report_worst_slack -min

# SETUP BY THRESHOLD
# The routed top misses setup by a few ps on the odu_ready fan-out. Cells on the failing paths take
# SLVT, which keeps each cell's footprint and pins, so the routing stands; any other change would need
# the detailed router again, which lost port pins on this database. The resizer's own threshold swap
# crashed in the global router's callback here, so the swap is scripted. A cell with little hold slack
# keeps its threshold.
set block [ord::get_db_block]
set speed_margin_ps 5.0
set hold_guard_ps 15.0
for {set round 1} {$round <= 6} {incr round} {
  set faster {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slack_max] < $speed_margin_ps && [get_property $pin slack_min] >= $hold_guard_ps} {
        dict set faster [$inst getName] [list $inst ${base}_ASAP7_75t_SL]
      }
    }
  }
  if {![dict size $faster]} break
  dict for {name swap} $faster {
    [lindex $swap 0] swapMaster [[ord::get_db] findMaster [lindex $swap 1]]
  }
  stage_log "ECO: round $round, [dict size $faster] cells on failing paths to SLVT"
  report_worst_slack -max
}
report_worst_slack -min

# THRESHOLD SWAP
# Setup repair at global route leaves the top just above the specification's 28% SLVT share. SLVT cells
# with setup slack to spare go back to RVT, whose cells have the same footprint and pins, so the routing
# stands. Hold only gains from the slower cells. The candidates are chosen on one timing, then swapped.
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
